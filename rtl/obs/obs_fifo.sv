module obs_fifo (
  input  logic        clk_obs,
  input  logic        rst_obs_arst_n,
  input  logic [63:0] obs_data,
  input  logic        obs_valid,
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        flush,
  output logic        pop_valid,
  output logic [63:0] pop_data,
  output logic        overflow,
  output logic        writer_reset
);

  localparam int DEPTH = 16;
  localparam int PTR_W = 5;

  logic [63:0]      mem [DEPTH];

  logic             rst_obs_n;
  logic [63:0]      in_data;
  logic             in_valid;
  logic             half_run_sync;
  logic             clear_req_sync;
  logic [PTR_W-1:0] rd_gray_sync;
  logic             wr_cleared;
  logic             wr_run;
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] wr_ptr_next;
  logic [PTR_W-1:0] wr_gray;
  logic             wr_full;
  logic             wr_push;
  logic             wr_overflow;

  logic             clear_req;
  logic             rd_run;
  logic             cleared_sync;
  logic             wr_run_sync;
  logic             writer_held;
  logic             writer_acked;
  logic             writer_running;
  logic             overflow_sync;
  logic [PTR_W-1:0] wr_gray_sync;
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] rd_ptr_next;
  logic [PTR_W-1:0] rd_gray;
  logic             rd_pop;

  // write side on clk_obs

  reset_sync u_obs_reset (
    .clk(clk_obs),
    .arst_n(rst_obs_arst_n),
    .rst_n(rst_obs_n)
  );

  always_ff @(posedge clk_obs) begin
    in_data <= obs_data;
  end

  always_ff @(posedge clk_obs) begin
    if (!rst_obs_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= obs_valid;
    end
  end

  sync_bit u_half_run_sync (
    .clk(clk_obs),
    .rst_n(rst_obs_n),
    .d(rst_half_n),
    .q(half_run_sync)
  );

  sync_bit u_clear_req_sync (
    .clk(clk_obs),
    .rst_n(rst_obs_n),
    .d(clear_req),
    .q(clear_req_sync)
  );

  for (genvar i = 0; i < PTR_W; i++) begin : g_rd_gray_sync
    sync_bit u_sync (
      .clk(clk_obs),
      .rst_n(rst_obs_n),
      .d(rd_gray[i]),
      .q(rd_gray_sync[i])
    );
  end

  // clear handshake, write side
  // held 00, acknowledged 10, running 11: one bit changes per step, except in reset
  always_ff @(posedge clk_obs) begin
    if (!rst_obs_n || !half_run_sync) begin
      wr_cleared <= 1'b0;
      wr_run <= 1'b0;
    end else if (clear_req_sync) begin
      wr_cleared <= 1'b1;
      wr_run <= 1'b0;
    end else if (wr_cleared) begin
      wr_run <= 1'b1;
    end
  end

  assign wr_full = wr_gray == {~rd_gray_sync[PTR_W-1:PTR_W-2], rd_gray_sync[PTR_W-3:0]};
  assign wr_push = in_valid && wr_run && !wr_full;
  assign wr_ptr_next = wr_ptr + PTR_W'(1);

  always_ff @(posedge clk_obs) begin
    if (!rst_obs_n || !wr_run) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  always_ff @(posedge clk_obs) begin
    if (wr_push) begin
      mem[wr_ptr[PTR_W-2:0]] <= in_data;
    end
  end

  // sticky until the next clear
  always_ff @(posedge clk_obs) begin
    if (!rst_obs_n || !wr_run) begin
      wr_overflow <= 1'b0;
    end else if (in_valid && wr_full) begin
      wr_overflow <= 1'b1;
    end
  end

  // read side on clk_half

  sync_bit u_cleared_sync (
    .clk(clk_half),
    .rst_n(rst_half_n),
    .d(wr_cleared),
    .q(cleared_sync)
  );

  sync_bit u_wr_run_sync (
    .clk(clk_half),
    .rst_n(rst_half_n),
    .d(wr_run),
    .q(wr_run_sync)
  );

  sync_bit u_overflow_sync (
    .clk(clk_half),
    .rst_n(rst_half_n),
    .d(wr_overflow),
    .q(overflow_sync)
  );

  for (genvar i = 0; i < PTR_W; i++) begin : g_wr_gray_sync
    sync_bit u_sync (
      .clk(clk_half),
      .rst_n(rst_half_n),
      .d(wr_gray[i]),
      .q(wr_gray_sync[i])
    );
  end

  assign writer_held = !cleared_sync && !wr_run_sync;
  assign writer_acked = cleared_sync && !wr_run_sync;
  assign writer_running = cleared_sync && wr_run_sync;

  // clear handshake, read side
  // request until acknowledged, then wait with both low until the write side runs
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      clear_req <= 1'b1;
      rd_run <= 1'b0;
    end else if (flush || (rd_run && !writer_running)) begin
      clear_req <= 1'b1;
      rd_run <= 1'b0;
    end else if (clear_req) begin
      if (writer_acked) begin
        clear_req <= 1'b0;
      end
    end else if (!rd_run) begin
      if (writer_running) begin
        rd_run <= 1'b1;
      end else if (writer_held) begin
        clear_req <= 1'b1;
      end
    end
  end

  // a writer reset moves its pointer on the edge where its run bit falls, and the two synchronizers
  // may part by a cycle: no pop in a cycle that sees the writer stopped
  assign rd_pop = rd_run && writer_running && rd_gray != wr_gray_sync;
  assign rd_ptr_next = rd_ptr + PTR_W'(1);

  always_ff @(posedge clk_half) begin
    if (!rst_half_n || !rd_run) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= rd_pop && !flush;
    end
  end

  always_ff @(posedge clk_half) begin
    if (rd_pop) begin
      pop_data <= mem[rd_ptr[PTR_W-2:0]];
    end
  end

  assign overflow = rd_run && overflow_sync;

  // the write side left its run state, which only its own reset does while this side runs
  assign writer_reset = rd_run && !writer_running;

endmodule
