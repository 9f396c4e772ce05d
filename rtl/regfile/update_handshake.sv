module update_handshake (
  input  logic            hclk,
  input  logic            ahb_hresetn,
  input  logic            update_write,
  input  logic [7:0]      update_mask,
  input  logic [8*50-1:0] shadow,
  input  logic            half_reset,
  input  logic            half_tick,
  output logic            update_pending,

  input  logic            clk_half,
  input  logic            rst_half_n,
  output logic [7:0]      lane_apply,
  output logic [8*7-1:0]  lane_delay,
  output logic [8*10-1:0] lane_frac,
  output logic [8*16-1:0] lane_coef_i,
  output logic [8*16-1:0] lane_coef_q,
  output logic [7:0]      lane_enable
);

  localparam int CONFIG_W = 50;
  localparam logic [CONFIG_W-1:0] CONFIG_RESET = {1'b0, 16'h0000, 16'h4000, 10'd0, 7'd0};

  logic [8*CONFIG_W-1:0] holding;
  logic [7:0]            holding_mask;
  logic [8*CONFIG_W-1:0] held;
  logic [7:0]            held_mask;
  logic                  loaded;
  logic                  held_valid;
  logic                  apply_all;
  logic                  launch;
  logic                  request;
  logic                  ack_seen;
  logic                  done;
  logic                  cut;
  logic                  settled;
  logic [2:0]            settle_count;
  logic                  holding_free;
  logic                  write_now;
  logic                  all_now;
  logic                  load;
  logic                  issue;
  logic [7:0]            load_mask;

  logic                  request_seen;
  logic                  ack;
  logic                  capture;
  logic [CONFIG_W-1:0]   applied [8];

  // hclk end

  // writes while the clk_half domain is in reset are covered by the apply-all after it
  assign write_now = update_write && (update_mask != 8'd0) && !half_reset;
  assign all_now = apply_all && !half_reset;

  // holding is free once the last request was acknowledged and the handshake has settled
  assign holding_free = settled && !launch && !request;

  assign load = holding_free && (write_now || all_now || held_valid);

  always_comb begin
    load_mask = 8'd0;
    if (loaded) begin
      load_mask = holding_mask;
    end
    if (held_valid) begin
      load_mask = load_mask | held_mask;
    end
    if (write_now) begin
      load_mask = load_mask | update_mask;
    end
    if (all_now) begin
      load_mask = 8'hff;
    end
  end

  assign issue = loaded && !load && holding_free && !ack_seen && !half_reset;
  assign done = request && ack_seen;
  assign cut = request && !ack_seen && half_reset;

  // no reset: an ahb reset must not change values that clk_half may be sampling
  always_ff @(posedge hclk) begin
    if (load) begin
      holding_mask <= load_mask;
      if (write_now || all_now) begin
        holding <= shadow;
      end else begin
        holding <= held;
      end
    end
  end

  // update written while the holding registers are busy
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      held <= {8{CONFIG_RESET}};
      held_mask <= 8'd0;
    end else if (write_now && !holding_free) begin
      held <= shadow;
      if (held_valid) begin
        held_mask <= held_mask | update_mask;
      end else begin
        held_mask <= update_mask;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      loaded <= 1'b0;
      held_valid <= 1'b0;
      apply_all <= 1'b0;
    end else if (half_reset) begin
      loaded <= 1'b0;
      held_valid <= 1'b0;
      apply_all <= 1'b1;
    end else if (load) begin
      loaded <= 1'b1;
      held_valid <= 1'b0;
      apply_all <= 1'b0;
    end else begin
      if (issue) begin
        loaded <= 1'b0;
      end
      if (write_now) begin
        held_valid <= 1'b1;
      end
    end
  end

  // request rises one cycle after the holding registers are loaded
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
    end else if (cut) begin
      settled <= 1'b0;
      settle_count <= 3'd0;
    end else if (!settled) begin
      if (ack_seen) begin
        settle_count <= 3'd0;
      end else if (half_tick) begin
        settle_count <= settle_count + 3'd1;
        if (settle_count == 3'd7) begin
          settled <= 1'b1;
        end
      end
    end
  end

  assign update_pending = launch || request || loaded || held_valid || apply_all;

  sync_bit u_ack_sync (
    .clk(hclk),
    .rst_n(ahb_hresetn),
    .d(ack),
    .q(ack_seen)
  );

  // clk_half end

  sync_bit u_request_sync (
    .clk(clk_half),
    .rst_n(rst_half_n),
    .d(request),
    .q(request_seen)
  );

  assign capture = request_seen && !ack;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      ack <= 1'b0;
      lane_apply <= 8'd0;
    end else begin
      if (capture) begin
        ack <= 1'b1;
        lane_apply <= holding_mask;
      end else begin
        lane_apply <= 8'd0;
        if (!request_seen) begin
          ack <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      for (int i = 0; i < 8; i++) begin
        applied[i] <= CONFIG_RESET;
      end
    end else if (capture) begin
      for (int i = 0; i < 8; i++) begin
        if (holding_mask[i]) begin
          applied[i] <= holding[i*CONFIG_W +: CONFIG_W];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_delay[i*7 +: 7] = applied[i][6:0];
      lane_frac[i*10 +: 10] = applied[i][16:7];
      lane_coef_i[i*16 +: 16] = applied[i][32:17];
      lane_coef_q[i*16 +: 16] = applied[i][48:33];
      lane_enable[i] = applied[i][49];
    end
  end

endmodule
