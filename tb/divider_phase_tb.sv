`timescale 1ns / 1ps

module divider_phase_tb;

  localparam int RELEASES = 6;

  logic clk_dac = 1'b0;
  logic clk_obs = 1'b0;
  logic clk_thru = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_dac_n = 1'b0;
  logic rst_thru_n = 1'b1;
  logic clk_dac_gated;
  logic clk_half;
  logic clk_qtr;
  logic clk_obs_muxed;
  logic clk_thru_muxed;
  logic hclk_muxed;
  logic rst_half_n;
  logic rst_qtr_n;
  logic rst_thru_sync_n;

  clocks dut (
    .clk_dac(clk_dac),
    .clk_obs(clk_obs),
    .clk_thru(clk_thru),
    .hclk(hclk),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_dac_n(rst_dac_n),
    .rst_thru_n(rst_thru_n),
    .clk_dac_gated(clk_dac_gated),
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .clk_obs_muxed(clk_obs_muxed),
    .clk_thru_muxed(clk_thru_muxed),
    .hclk_muxed(hclk_muxed),
    .rst_half_n(rst_half_n),
    .rst_qtr_n(rst_qtr_n),
    .rst_thru_sync_n(rst_thru_sync_n)
  );

  int errors = 0;
  realtime half_period = 0.471;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $realtime, message);
  endfunction

  initial begin
    real period_ns;
    period_ns = 0.941176;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
  end

  initial begin
    #0.05;
    forever #(half_period) clk_dac = ~clk_dac;
  end

  // edge times of the three clocks
  int dac_edges = 0;
  realtime dac_rise;
  realtime dac_fall;
  realtime half_rise = -1.0;
  realtime half_fall = -1.0;
  realtime qtr_rise = -1.0;
  realtime qtr_fall = -1.0;
  int half_rises = 0;
  int qtr_rises = 0;
  int half_expected = 0;
  int qtr_expected = 0;

  always @(posedge clk_dac) begin
    dac_edges++;
    dac_rise = $realtime;
  end
  always @(negedge clk_dac) dac_fall = $realtime;
  always @(posedge clk_half) begin
    half_rise = $realtime;
    half_rises++;
  end
  always @(negedge clk_half) half_fall = $realtime;
  always @(posedge clk_qtr) begin
    qtr_rise = $realtime;
    qtr_rises++;
  end
  always @(negedge clk_qtr) qtr_fall = $realtime;

  // the clk_dac edge index on which the divided clocks start, -1 while the divider is held
  int first_edge = -1;
  int half_resets_seen = 0;
  int qtr_resets_seen = 0;

  // every clk_half and clk_qtr edge must see its synchronized reset low at least twice after a release
  always @(posedge clk_half) if (rst_half_n === 1'b0) half_resets_seen++;
  always @(posedge clk_qtr) if (rst_qtr_n === 1'b0) qtr_resets_seen++;

  // levels and edge times in each clk_dac cycle: high phase just after the rising edge, low phase
  // just after the falling edge; the gates' latches hold no value until clk_dac has been low once
  initial begin
    int n;
    bit half_due;
    bit qtr_due;
    repeat (2) @(posedge clk_dac);
    half_rises = 0;
    qtr_rises = 0;
    forever begin
      @(posedge clk_dac);
      #0.1;
      n = dac_edges;
      half_due = first_edge >= 0 && n >= first_edge && (n - first_edge) % 2 == 0;
      qtr_due = first_edge >= 0 && n >= first_edge && (n - first_edge) % 4 == 0;
      if (half_due) half_expected++;
      if (qtr_due) qtr_expected++;
      if (clk_dac_gated !== 1'b1) fail("clk_dac_gated low in the high phase of clk_dac");
      if (clk_half !== half_due)
        fail($sformatf("clk_half %b at clk_dac edge %0d, expected %b (first divided edge %0d)", clk_half, n, half_due, first_edge));
      if (clk_qtr !== qtr_due)
        fail($sformatf("clk_qtr %b at clk_dac edge %0d, expected %b (first divided edge %0d)", clk_qtr, n, qtr_due, first_edge));
      if (half_due && half_rise != dac_rise) fail("clk_half rises apart from clk_dac");
      if (qtr_due && qtr_rise != dac_rise) fail("clk_qtr rises apart from clk_dac");
      @(negedge clk_dac);
      #0.05;
      if (clk_dac_gated !== 1'b0) fail("clk_dac_gated high in the low phase of clk_dac");
      if (clk_half !== 1'b0 || clk_qtr !== 1'b0) fail($sformatf("divided clocks high in the low phase after clk_dac edge %0d", n));
      if (half_due && half_fall != dac_fall) fail("clk_half falls apart from clk_dac");
      if (qtr_due && qtr_fall != dac_fall) fail("clk_qtr falls apart from clk_dac");
    end
  end

  // releases at several phases of the clk_dac cycle; the counter's two-stage synchronizer releases on
  // the second rising edge E after the pin, and the first divided edges coincide with the next one
  initial begin
    static real phases [RELEASES] = '{0.13, 0.31, 0.52, 0.69, 0.88, 0.40};
    int release_edge;
    #20.0;
    for (int r = 0; r < RELEASES; r++) begin
      @(posedge clk_dac);
      #(2.0 * half_period * phases[r]);
      release_edge = dac_edges;
      half_resets_seen = 0;
      qtr_resets_seen = 0;
      rst_dac_n = 1'b1;
      first_edge = release_edge + 3;
      repeat (40 + 3 * r) @(posedge clk_dac);
      if (half_resets_seen < 2 || qtr_resets_seen < 2)
        fail($sformatf("after release %0d, clk_half saw %0d and clk_qtr %0d edges in reset", r, half_resets_seen, qtr_resets_seen));
      #(2.0 * half_period * (1.0 - phases[(r + 2) % RELEASES]));
      rst_dac_n = 1'b0;
      first_edge = -1;
      #0.01;
      if (rst_half_n !== 1'b0 || rst_qtr_n !== 1'b0) fail("rst_dac_n does not assert the divided clocks' resets at once");
      repeat (7) @(posedge clk_dac);
    end
    #5.0;
    if (half_rises != half_expected || qtr_rises != qtr_expected)
      fail($sformatf("clk_half rose %0d times and clk_qtr %0d, expected %0d and %0d", half_rises, qtr_rises, half_expected, qtr_expected));
    $display("%0d releases, %0d clk_half and %0d clk_qtr edges checked", RELEASES, half_rises, qtr_rises);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000.0;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
