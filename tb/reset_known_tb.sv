`timescale 1ns / 1ps

module reset_known_tb;

  localparam realtime DAC_HALF = 0.4706;
  localparam realtime OBS_HALF = 0.9412;
  localparam realtime THRU_HALF = 0.9412;
  localparam realtime HCLK_HALF = 2.0;
  localparam realtime RESET_TIME = 100.0;
  localparam realtime SETTLE_TIME = 100.0;
  localparam realtime WATCH_TIME = 400.0;
  localparam realtime STEP = 0.05;

  logic clk_dac = 1'b0;
  logic clk_obs = 1'b0;
  logic clk_thru = 1'b0;
  logic hclk = 1'b0;
  logic rst_dac_n;
  logic rst_obs_n;
  logic rst_thru_n;
  logic ahb_hresetn;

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

  ttd_top dut (
    .clk_dac(clk_dac),
    .dac_data(dac_data),
    .dac_valid(dac_valid),
    .dac_clk_out(dac_clk_out),
    .beam_data(128'd0),
    .beam_valid(1'b0),
    .beam_clk_qtr(beam_clk_qtr),
    .clk_thru(clk_thru),
    .thru_in(256'd0),
    .thru_out(thru_out),
    .thru_clk_out(thru_clk_out),
    .clk_obs(clk_obs),
    .obs_data(64'd0),
    .obs_valid(1'b0),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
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
    .rst_obs_n(rst_obs_n),
    .rst_thru_n(rst_thru_n),
    .test_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // four unrelated clocks, started at different phases
  initial begin
    #0.11;
    forever #(DAC_HALF) clk_dac = ~clk_dac;
  end
  initial begin
    #0.37;
    forever #(OBS_HALF) clk_obs = ~clk_obs;
  end
  initial begin
    #0.73;
    forever #(THRU_HALF) clk_thru = ~clk_thru;
  end
  initial begin
    #1.3;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // outputs by group: control outputs, outputs that the specification clears in reset, and
  // data outputs without a reset value, which are only reported
  logic [23:0]  control;
  logic [639:0] cleared;
  logic [47:0]  other;

  assign control = {dac_valid, dac_clk_out, beam_clk_qtr, thru_clk_out, ahb_hreadyout, ahb_hresp, 4'd0};
  assign cleared = {dac_data, thru_out};
  assign other = {ahb_hrdata, scan_out};

  int errors = 0;
  int samples = 0;

  function automatic string unknown_names();
    string names;
    names = "";
    for (int i = 0; i < 8; i++) if ($isunknown(dac_valid[i])) names = {names, $sformatf(" dac_valid[%0d]", i)};
    for (int i = 0; i < 8; i++) if ($isunknown(dac_clk_out[i])) names = {names, $sformatf(" dac_clk_out[%0d]", i)};
    if ($isunknown(beam_clk_qtr)) names = {names, " beam_clk_qtr"};
    if ($isunknown(thru_clk_out)) names = {names, " thru_clk_out"};
    if ($isunknown(ahb_hreadyout)) names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp)) names = {names, " ahb_hresp"};
    for (int lane = 0; lane < 8; lane++)
      if ($isunknown(dac_data[48 * lane +: 48])) names = {names, $sformatf(" dac_data[%0d:%0d]", 48 * lane + 47, 48 * lane)};
    if ($isunknown(thru_out)) names = {names, " thru_out"};
    return names;
  endfunction

  // every output sampled every 50 ps over a window
  task automatic watch(string phase, realtime span);
    realtime stop;
    int control_bad;
    int cleared_bad;
    int other_bad;
    realtime first_bad;
    string first_names;
    control_bad = 0;
    cleared_bad = 0;
    other_bad = 0;
    first_bad = -1.0;
    first_names = "";
    stop = $realtime + span;
    while ($realtime < stop) begin
      #(STEP);
      samples++;
      if ($isunknown(control)) control_bad++;
      if ($isunknown(cleared)) cleared_bad++;
      if ($isunknown(other)) other_bad++;
      if (($isunknown(control) || $isunknown(cleared)) && first_bad < 0.0) begin
        first_bad = $realtime;
        first_names = unknown_names();
      end
    end
    $display("%s: %0d samples from %0.1f to %0.1f ns; unknown in %0d control, %0d cleared, %0d other (reported only)",
             phase, $rtoi(span / STEP), stop - span, stop, control_bad, cleared_bad, other_bad);
    if (first_bad >= 0.0) begin
      errors++;
      $display("ERROR %s: first unknown output at %0.2f ns:%s", phase, first_bad, first_names);
    end
  endtask

  // the resets start unknown like everything else and are asserted after a nanosecond, so that
  // the asynchronous ones see an edge; each is then released in its own way
  initial begin
    #1.0;
    rst_dac_n = 1'b0;
    rst_obs_n = 1'b0;
    rst_thru_n = 1'b0;
    ahb_hresetn = 1'b0;
    #(RESET_TIME / 2.0 - 1.0);
    watch("in reset", RESET_TIME / 2.0);

    rst_thru_n = 1'b1;
    #3.1;
    rst_obs_n = 1'b1;
    #2.3;
    rst_dac_n = 1'b1;
    @(negedge hclk);
    ahb_hresetn = 1'b1;

    #(SETTLE_TIME);
    watch("after release", WATCH_TIME);

    $display("dac_valid %b, ahb_hreadyout %b, ahb_hresp %b, ahb_hrdata %h, scan_out %h",
             dac_valid, ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out);
    if (errors == 0)
      $display("RESET PASS no control output unknown in reset or after release, %0d samples", samples);
    else
      $display("RESET FAIL %0d windows with unknown outputs", errors);
    $finish;
  end

endmodule
