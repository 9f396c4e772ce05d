module access_handshake (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        issue,
  input  logic [1:0]  issue_kind,
  input  logic [9:0]  issue_addr,
  input  logic [63:0] issue_data,
  input  logic        half_reset,
  input  logic        half_stopped,
  input  logic        half_tick,
  output logic        idle,
  output logic        done,
  output logic        cut,
  output logic [31:0] read_data,
  output logic        abandoned,
  output logic        engine_busy,

  input  logic        clk_half,
  input  logic        rst_half_n,
  output logic        obs_start,
  output logic [2:0]  obs_ref_lane,
  output logic        obs_align_enable,
  output logic [3:0]  obs_passes,
  output logic [4:0]  obs_step_shift,
  output logic [11:0] obs_offset,
  output logic [11:0] obs_tol,
  output logic        win_req,
  output logic        win_write,
  output logic        win_select,
  output logic [7:0]  win_addr,
  output logic [63:0] win_wdata,
  input  logic        win_ack,
  input  logic [63:0] win_rdata,
  input  logic        obs_busy,
  input  logic        obs_done,
  input  logic        obs_invalid,
  input  logic        obs_overflow,
  input  logic        obs_converged,
  input  logic        obs_written_back,
  input  logic [4:0]  corr_lag,
  input  logic [25:0] corr_peak_i,
  input  logic [25:0] corr_peak_q,
  input  logic [31:0] align_pos,
  input  logic [7:0]  align_loop
);

  localparam logic [1:0] KIND_STATUS = 2'd0;
  localparam logic [1:0] KIND_COMMAND = 2'd1;
  localparam logic [1:0] KIND_WINDOW_WRITE = 2'd3;

  localparam logic [1:0] HALF_IDLE = 2'd0;
  localparam logic [1:0] HALF_WINDOW = 2'd1;
  localparam logic [1:0] HALF_ACK = 2'd2;

  logic [1:0]  request_kind;
  logic [9:0]  request_addr;
  logic [63:0] request_data;
  logic        launch;
  logic        request;
  logic        ack_seen;
  logic        settled;
  logic [2:0]  settle_count;

  logic        request_seen;
  logic [1:0]  half_state;
  logic        ack;
  logic        withdrawn;
  logic        high_half;
  logic        execute;
  logic        start_now;
  logic        busy_flag;
  logic [31:0] status_word;
  logic [31:0] half_read_data;
  logic [3:0]  passes;

  // hclk end

  // no reset: an ahb reset must not change values that clk_half may be sampling
  always_ff @(posedge hclk) begin
    if (issue) begin
      request_kind <= issue_kind;
      request_addr <= issue_addr;
      request_data <= issue_data;
    end
  end

  assign done = request && ack_seen;
  assign cut = request && !ack_seen && (half_reset || half_stopped);

  // request rises one cycle after its fields
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      launch <= 1'b0;
      request <= 1'b0;
    end else begin
      launch <= issue;
      if (launch) begin
        request <= 1'b1;
      end else if (done || cut) begin
        request <= 1'b0;
      end
    end
  end

  // settling after a reset or a cut request
  // the clk_half end may still act on the old request, so the next one waits until clk_half has run
  // eight toggles with no acknowledge
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      settled <= 1'b0;
      settle_count <= 3'd0;
      abandoned <= 1'b0;
    end else if (cut) begin
      settled <= 1'b0;
      settle_count <= 3'd0;
      abandoned <= 1'b1;
    end else if (!settled) begin
      if (ack_seen) begin
        settle_count <= 3'd0;
      end else if (half_tick) begin
        settle_count <= settle_count + 3'd1;
        if (settle_count == 3'd7) begin
          settled <= 1'b1;
          abandoned <= 1'b0;
        end
      end
    end
  end

  assign idle = settled && !launch && !request && !ack_seen;

  // read data is stable while the acknowledge is high
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      read_data <= 32'd0;
    end else if (done) begin
      read_data <= half_read_data;
    end
  end

  sync_bit u_ack_sync (
    .clk(hclk),
    .rst_n(ahb_hresetn),
    .d(ack),
    .q(ack_seen)
  );

  sync_bit u_busy_sync (
    .clk(hclk),
    .rst_n(ahb_hresetn),
    .d(busy_flag),
    .q(engine_busy)
  );

  // clk_half end

  sync_bit u_request_sync (
    .clk(clk_half),
    .rst_n(rst_half_n),
    .d(request),
    .q(request_seen)
  );

  assign execute = (half_state == HALF_IDLE) && request_seen;
  assign start_now = execute && (request_kind == KIND_COMMAND) && request_data[37];

  always_comb begin
    case (request_addr[2:0])
      3'd0: status_word = {26'd0, obs_written_back, obs_converged, obs_overflow, obs_invalid, obs_done, obs_busy};
      3'd1: status_word = {27'd0, corr_lag};
      3'd2: status_word = {{6{corr_peak_i[25]}}, corr_peak_i};
      3'd3: status_word = {{6{corr_peak_q[25]}}, corr_peak_q};
      3'd4: status_word = align_pos;
      3'd5: status_word = {24'd0, align_loop};
      default: status_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      half_state <= HALF_IDLE;
      ack <= 1'b0;
      withdrawn <= 1'b0;
      win_req <= 1'b0;
      win_write <= 1'b0;
      win_select <= 1'b0;
      win_addr <= 8'd0;
      win_wdata <= 64'd0;
      high_half <= 1'b0;
    end else begin
      win_req <= 1'b0;
      case (half_state)
        HALF_IDLE: begin
          if (request_seen) begin
            if (request_kind == KIND_STATUS || request_kind == KIND_COMMAND) begin
              ack <= 1'b1;
              half_state <= HALF_ACK;
            end else begin
              win_req <= 1'b1;
              win_write <= (request_kind == KIND_WINDOW_WRITE);
              win_select <= request_addr[9];
              win_addr <= request_addr[8:1];
              win_wdata <= request_data;
              high_half <= request_addr[0];
              withdrawn <= 1'b0;
              half_state <= HALF_WINDOW;
            end
          end
        end
        // a request dropped during the window access gets no acknowledge
        HALF_WINDOW: begin
          if (!request_seen) begin
            withdrawn <= 1'b1;
          end
          if (win_ack) begin
            if (withdrawn || !request_seen) begin
              half_state <= HALF_IDLE;
            end else begin
              ack <= 1'b1;
              half_state <= HALF_ACK;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            ack <= 1'b0;
            half_state <= HALF_IDLE;
          end
        end
      endcase
    end
  end

  // no reset, for the same reason as the request fields
  always_ff @(posedge clk_half) begin
    if (execute && request_kind == KIND_STATUS) begin
      half_read_data <= status_word;
    end else if (half_state == HALF_WINDOW && win_ack) begin
      half_read_data <= high_half ? win_rdata[63:32] : win_rdata[31:0];
    end
  end

  // command fields, held until the next start
  assign passes = request_data[7:4];

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      obs_start <= 1'b0;
      obs_ref_lane <= 3'd0;
      obs_align_enable <= 1'b0;
      obs_passes <= 4'd1;
      obs_step_shift <= 5'd10;
      obs_offset <= 12'd0;
      obs_tol <= 12'd0;
    end else begin
      obs_start <= start_now;
      if (start_now) begin
        obs_ref_lane <= request_data[2:0];
        obs_align_enable <= request_data[3];
        obs_passes <= (passes == 4'd0) ? 4'd1 : passes;
        obs_step_shift <= request_data[12:8];
        obs_offset <= request_data[24:13];
        obs_tol <= request_data[36:25];
      end
    end
  end

  // busy as seen by hclk, high from the cycle that raises the start's acknowledge
  // obs_start covers the cycle before obs_busy follows it
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      busy_flag <= 1'b0;
    end else begin
      busy_flag <= obs_busy || start_now || obs_start;
    end
  end

endmodule
