`timescale 1ns / 1ps

module divider_timed_tb;

  localparam int PHASES = 8;

  logic         clk_dac = 1'b0;
  logic         rst_dac_n = 1'b0;
  logic [383:0] dac_data;
  logic [7:0]   dac_valid;
  logic [7:0]   dac_clk_out;
  logic         beam_clk_qtr;
  logic [255:0] thru_out;
  logic         thru_clk_out;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  // the other clocks stand still and their resets are held
  ttd_top top (
    .clk_dac(clk_dac),
    .dac_data(dac_data),
    .dac_valid(dac_valid),
    .dac_clk_out(dac_clk_out),
    .beam_data(128'd0),
    .beam_valid(1'b0),
    .beam_clk_qtr(beam_clk_qtr),
    .clk_thru(1'b0),
    .thru_in(256'd0),
    .thru_out(thru_out),
    .thru_clk_out(thru_clk_out),
    .clk_obs(1'b0),
    .obs_data(64'd0),
    .obs_valid(1'b0),
    .hclk(1'b0),
    .ahb_hresetn(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .rst_dac_n(rst_dac_n),
    .rst_obs_n(1'b0),
    .rst_thru_n(1'b0),
    .test_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // the divider's gate outputs and the counter's synchronizer in the flattened netlist
  wire dac_gate = top.\u_clocks.u_divider.u_gate_dac.u_icg .GCLK;
  wire half_gate = top.\u_clocks.u_divider.u_gate_half.u_icg .GCLK;
  wire qtr_gate = top.\u_clocks.u_divider.u_gate_qtr.u_icg .GCLK;
  wire counter_run = ~top.\u_clocks.u_divider.u_reset_sync.stage2$_DFF_PN0_ .QN;

  int errors = 0;
  realtime half_period;
  int tolerance_ps = 0;

  initial begin
    real period_ns;
    period_ns = 0.941176;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("tolerance_ps=%d", tolerance_ps) || tolerance_ps <= 0)
      $fatal(1, "no +tolerance_ps given");
    half_period = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
  end

  // clk_dac at the pin, stopped low while clock_on is low
  bit clock_on = 1'b1;
  initial begin
    #0.05;
    forever begin
      wait (clock_on);
      #(half_period) clk_dac = 1'b1;
      #(half_period) clk_dac = 1'b0;
    end
  end

  // every gate edge belongs to the last clk_dac edge at the pin before it
  int pin_edges = 0;
  realtime pin_rise [int];

  realtime dac_rise [int];
  realtime dac_fall [int];
  realtime half_rise [int];
  realtime half_fall [int];
  realtime qtr_rise [int];
  realtime qtr_fall [int];
  bit gates_known = 1'b0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  function automatic void record(string name, logic level, logic last, ref realtime rises [int], ref realtime falls [int]);
    if (!gates_known) return;
    if (level !== 1'b0 && level !== 1'b1) fail($sformatf("%s unknown after clk_dac edge %0d", name, pin_edges));
    else if (level === 1'b1 && last === 1'b0) begin
      if (rises.exists(pin_edges)) fail($sformatf("%s rose twice after clk_dac edge %0d", name, pin_edges));
      rises[pin_edges] = $realtime;
    end else if (level === 1'b0 && last === 1'b1) falls[pin_edges] = $realtime;
  endfunction

  logic dac_last = 1'bx;
  logic half_last = 1'bx;
  logic qtr_last = 1'bx;
  always @(dac_gate) begin
    record("clk_dac gate", dac_gate, dac_last, dac_rise, dac_fall);
    dac_last = dac_gate;
  end
  always @(half_gate) begin
    record("clk_half gate", half_gate, half_last, half_rise, half_fall);
    half_last = half_gate;
  end
  always @(qtr_gate) begin
    record("clk_qtr gate", qtr_gate, qtr_last, qtr_rise, qtr_fall);
    qtr_last = qtr_gate;
  end

  // the counter's release edge E, the last clk_dac edge at the pin before the synchronizer's output rose
  int release_edge = -1;
  realtime release_delay [$];
  always @(posedge counter_run) if (counter_run === 1'b1 && gates_known) begin
    release_edge = pin_edges;
    release_delay.push_back($realtime - pin_rise[pin_edges]);
  end

  // the clk_dac edges between which the divided clocks must run
  int first_edge = -1;
  int last_edge = -1;
  int half_checked = 0;
  int qtr_checked = 0;
  int worst_skew = 0;
  realtime latency_low = 1.0e6;
  realtime latency_high = 0.0;

  // gaps in whole picoseconds, the simulation's step
  function automatic int apart_ps(realtime early, realtime late);
    return $rtoi((late > early ? late - early : early - late) * 1000.0 + 0.5);
  endfunction

  function automatic void skew(string what, realtime early, realtime late, int number);
    if (apart_ps(early, late) > worst_skew) worst_skew = apart_ps(early, late);
    if (apart_ps(early, late) > tolerance_ps)
      fail($sformatf("%s %0d ps apart at clk_dac edge %0d", what, apart_ps(early, late), number));
  endfunction

  // an edge is judged one clk_dac cycle later, when every gate has had its pulse
  task automatic judge(int number);
    bit half_due;
    bit qtr_due;
    half_due = first_edge >= 0 && number >= first_edge && number <= last_edge && (number - first_edge) % 2 == 0;
    qtr_due = first_edge >= 0 && number >= first_edge && number <= last_edge && (number - first_edge) % 4 == 0;
    if (!dac_rise.exists(number) || !dac_fall.exists(number)) begin
      fail($sformatf("no clk_dac gate pulse for clk_dac edge %0d", number));
      return;
    end
    if (dac_rise[number] - pin_rise[number] < latency_low) latency_low = dac_rise[number] - pin_rise[number];
    if (dac_rise[number] - pin_rise[number] > latency_high) latency_high = dac_rise[number] - pin_rise[number];
    if (half_rise.exists(number) != half_due)
      fail($sformatf("clk_half %s at clk_dac edge %0d, first divided edge %0d", half_due ? "missing" : "rose", number, first_edge));
    if (qtr_rise.exists(number) != qtr_due)
      fail($sformatf("clk_qtr %s at clk_dac edge %0d, first divided edge %0d", qtr_due ? "missing" : "rose", number, first_edge));
    if (half_rise.exists(number)) begin
      half_checked++;
      skew("clk_half and clk_dac rises", dac_rise[number], half_rise[number], number);
      if (half_fall.exists(number)) skew("clk_half and clk_dac falls", dac_fall[number], half_fall[number], number);
      else fail($sformatf("clk_half did not fall after clk_dac edge %0d", number));
    end
    if (qtr_rise.exists(number)) begin
      qtr_checked++;
      if (!half_rise.exists(number)) fail($sformatf("clk_qtr rose without clk_half at clk_dac edge %0d", number));
      else skew("clk_qtr and clk_half rises", half_rise[number], qtr_rise[number], number);
      skew("clk_qtr and clk_dac rises", dac_rise[number], qtr_rise[number], number);
      if (qtr_fall.exists(number)) skew("clk_qtr and clk_dac falls", dac_fall[number], qtr_fall[number], number);
      else fail($sformatf("clk_qtr did not fall after clk_dac edge %0d", number));
    end
  endtask

  bit judging = 1'b0;
  int judge_from = 1 << 30;
  always @(posedge clk_dac) begin
    pin_edges++;
    pin_rise[pin_edges] = $realtime;
    if (judging && pin_edges - 1 >= judge_from) judge(pin_edges - 1);
  end

  // after a release: the divider runs for a while and is stopped again half a cycle after a clk_dac
  // edge, so the divided clocks must stand still from the next edge on
  task automatic run_and_stop(int pin_edge, int cycles, string label);
    int waited;
    waited = 0;
    while (release_edge < 0 && waited < 8) begin
      @(posedge clk_dac);
      waited++;
    end
    if (release_edge < 0) begin
      fail($sformatf("%s: the counter's synchronizer did not release", label));
      return;
    end
    first_edge = release_edge + 1;
    last_edge = 1 << 30;
    $display("%s: released after clk_dac edge %0d, synchronizer out on edge %0d (+%0d), divided clocks from edge %0d",
             label, pin_edge, release_edge, release_edge - pin_edge, first_edge);
    repeat (cycles) @(posedge clk_dac);
    #(half_period * 1.1);
    rst_dac_n = 1'b0;
    last_edge = pin_edges;
    release_edge = -1;
    #1.0;
    if (counter_run !== 1'b0) fail($sformatf("%s: rst_dac_n did not assert the counter's synchronizer within 1 ns", label));
    repeat (6) @(posedge clk_dac);
  endtask

  initial begin
    static real phases [PHASES] = '{0.02, 0.14, 0.27, 0.39, 0.52, 0.64, 0.77, 0.89};
    int pin_edge;
    int restart_edge;

    // the gates' latches hold nothing until clk_dac has been low once
    #20.0;
    @(negedge clk_dac);
    gates_known = 1'b1;
    judge_from = pin_edges + 1;
    judging = 1'b1;
    repeat (6) @(posedge clk_dac);

    // releases at phases across one clk_dac cycle
    for (int r = 0; r < PHASES; r++) begin
      @(posedge clk_dac);
      #(2.0 * half_period * phases[r]);
      pin_edge = pin_edges;
      rst_dac_n = 1'b1;
      run_and_stop(pin_edge, 21 + r, $sformatf("release at phase %0.2f", phases[r]));
    end

    // With clk_dac stopped the release meets no clock edge, so the first two edges after the restart
    // must release the synchronizer and the third must start the divided clocks.
    @(negedge clk_dac);
    judging = 1'b0;
    clock_on = 1'b0;
    #5.0;
    rst_dac_n = 1'b1;
    #5.0;
    restart_edge = pin_edges;
    judge_from = restart_edge + 1;
    clock_on = 1'b1;
    judging = 1'b1;
    @(posedge clk_dac);
    @(posedge clk_dac);
    @(posedge clk_dac);
    if (release_edge != restart_edge + 2)
      fail($sformatf("with clk_dac stopped at release, the synchronizer released on edge %0d, expected %0d", release_edge, restart_edge + 2));
    run_and_stop(restart_edge, 20, "release with clk_dac stopped");

    @(posedge clk_dac);
    judging = 1'b0;
    foreach (release_delay[i])
      if (apart_ps(release_delay[0], release_delay[i]) > tolerance_ps)
        fail($sformatf("the synchronizer released %0.3f ns after its clk_dac edge at release %0d, %0.3f ns at the first",
                       release_delay[i], i, release_delay[0]));
    if (release_delay.size() != PHASES + 1) fail($sformatf("%0d releases seen, expected %0d", release_delay.size(), PHASES + 1));
    $display("%0d releases, %0d clk_half and %0d clk_qtr rises checked, synchronizer out %0.3f ns after its clk_dac edge",
             release_delay.size(), half_checked, qtr_checked, release_delay[0]);
    $display("clk_dac gate %0.3f to %0.3f ns after the pin, widest gap between gate edges %0d ps, tolerance %0d ps",
             latency_low, latency_high, worst_skew, tolerance_ps);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000.0;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
