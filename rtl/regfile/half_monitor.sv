module half_monitor (
  input  logic hclk,
  input  logic ahb_hresetn,
  input  logic clk_half,
  input  logic rst_half_n,
  output logic half_reset,
  output logic half_stopped,
  output logic half_tick
);

  logic [2:0] half_count;
  logic       toggle_seen;
  logic       toggle_last;
  logic       half_running;
  logic [2:0] quiet_count;

  // toggle source on clk_half
  // bit 2 flips every fourth cycle, so each level lasts longer than an hclk period and none is missed
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      half_count <= 3'd0;
    end else begin
      half_count <= half_count + 3'd1;
    end
  end

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_toggle_sync (
    .clk(hclk),
    .rst_n(ahb_hresetn),
    .d(half_count[2]),
    .q(toggle_seen)
  );

  // reads as running after an ahb reset, so that this reset alone starts no apply-all
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_reset_sync (
    .clk(hclk),
    .rst_n(ahb_hresetn),
    .d(rst_half_n),
    .q(half_running)
  );

  assign half_reset = ~half_running;

  // change detection
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
    end
  end

  assign half_tick = toggle_seen ^ toggle_last;

  // stopped after eight hclk cycles without a change
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      quiet_count <= 3'd0;
      half_stopped <= 1'b0;
    end else if (half_tick) begin
      quiet_count <= 3'd0;
      half_stopped <= 1'b0;
    end else if (quiet_count == 3'd7) begin
      half_stopped <= 1'b1;
    end else begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

endmodule
