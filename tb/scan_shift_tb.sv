`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 16;
  localparam int WINDOW = 96;
  localparam int MARGIN = 64;
  localparam realtime HALF_PERIOD = 5.0;

  logic                  test_clock = 1'b0;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic [383:0] dac_data;
  logic [7:0]   dac_valid;
  logic [7:0]   dac_clk_out;
  logic         beam_clk_qtr;
  logic [255:0] thru_out;
  logic         thru_clk_out;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // functional clocks stand still at 0; test_mode selects test_clk in every domain
  ttd_top dut (
    .clk_dac(1'b0),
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
    .ahb_hresetn(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .rst_dac_n(1'b1),
    .rst_obs_n(1'b1),
    .rst_thru_n(1'b1),
    .test_clk(test_clock),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  logic [47:0] dac_data;
  logic        dac_valid;
  logic        dac_clk_out;

  // in shift mode the top's clock multiplexers drive both lane clocks from test_clk,
  // so the lane alone takes the test clock on clk_dac and clk_half together
  ttd_lane dut (
    .clk_dac(test_clock),
    .clk_half(test_clock),
    .lane_rst_n(1'b1),
    .rd_data(64'd0),
    .rd_valid(1'b0),
    .rd_update(1'b0),
    .cfg_frac_delay(10'd0),
    .cfg_odd(1'b0),
    .cfg_coef_i(16'd0),
    .cfg_coef_q(16'd0),
    .cfg_enable(1'b0),
    .dac_data(dac_data),
    .dac_valid(dac_valid),
    .dac_clk_out(dac_clk_out),
    .scan_en(1'b1),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  assign scan_out[MAX_CHAINS-1:4] = '0;
`endif

  int chains = 0;
  int length [MAX_CHAINS];
  int inverting [MAX_CHAINS];
  int cycles = 0;
  bit pattern [MAX_CHAINS][];
  logic observed [MAX_CHAINS][];
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s", message);
  endfunction

  // expected lengths and polarities, traced from the netlist
  initial begin
    int longest;
    int shortest;
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("SCAN FAIL: no chain count given");
      $fatal(1);
    end
    longest = 0;
    shortest = 1 << 30;
    for (int c = 0; c < chains; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("inverting%0d=%%d", c), inverting[c])) begin
        $display("SCAN FAIL: no expected length or polarity for chain %0d", c);
        $fatal(1);
      end
      if (length[c] > longest) longest = length[c];
      if (length[c] < shortest) shortest = length[c];
    end
    cycles = longest + WINDOW + MARGIN;

    // one pseudo-random sequence per chain, seeded apart so that swapped chains show
    for (int c = 0; c < chains; c++) begin
      logic [15:0] lfsr;
      lfsr = 16'hace1 ^ (16'(c) * 16'h1f35);
      pattern[c] = new[cycles];
      observed[c] = new[cycles];
      for (int t = 0; t < cycles; t++) begin
        pattern[c][t] = lfsr[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
      end
    end

    // shift: inputs change with the falling edge, outputs are read just before the rising edge
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < chains; c++) scan_in[c] = pattern[c][t];
      #(HALF_PERIOD - 1.0);
      for (int c = 0; c < chains; c++) observed[c][t] = scan_out[c];
      #1.0;
      test_clock = 1'b1;
      #(HALF_PERIOD);
      test_clock = 1'b0;
    end

    for (int c = 0; c < chains; c++) check_chain(c);
    if (errors == 0)
      $display("SCAN PASS %0d chains of %0d to %0d flops, %0d shift cycles at 100 MHz", chains, shortest, longest, cycles);
    else
      $display("SCAN FAIL %0d errors in %0d chains", errors, chains);
    $finish;
  end

  // the chain's contents start unknown, so the first known output marks its length; the
  // sequence is then sought at every lag in both polarities and must appear once, where expected
  task automatic check_chain(int c);
    int first_known;
    int hits;
    int found_lag;
    int found_inverting;
    int wrong;
    first_known = -1;
    for (int t = 0; t < cycles && first_known < 0; t++)
      if (!$isunknown(observed[c][t])) first_known = t;

    hits = 0;
    found_lag = -1;
    found_inverting = -1;
    for (int lag = 0; lag + WINDOW <= cycles; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit same;
        same = 1'b1;
        for (int i = 0; i < WINDOW && same; i++)
          if (observed[c][lag + i] !== (pattern[c][i] ^ polarity[0])) same = 1'b0;
        if (same) begin
          hits++;
          found_lag = lag;
          found_inverting = polarity;
        end
      end
    end

    wrong = 0;
    for (int t = length[c]; t < cycles; t++)
      if (observed[c][t] !== (pattern[c][t - length[c]] ^ inverting[c][0])) wrong++;

    $display("chain %0d: expected %0d flops, %s; first known output after %0d cycles; sequence found %0d times, at lag %0d, %s; %0d of %0d bits wrong",
             c, length[c], inverting[c] ? "inverting" : "non-inverting", first_known, hits, found_lag,
             found_inverting == 1 ? "inverted" : found_inverting == 0 ? "not inverted" : "-", wrong, cycles - length[c]);
    if (first_known != length[c]) fail($sformatf("chain %0d: first known output after %0d cycles, expected %0d", c, first_known, length[c]));
    if (hits != 1) fail($sformatf("chain %0d: sequence found %0d times", c, hits));
    else if (found_lag != length[c] || found_inverting != inverting[c])
      fail($sformatf("chain %0d: sequence at lag %0d polarity %0d, expected lag %0d polarity %0d", c, found_lag, found_inverting, length[c], inverting[c]));
    if (wrong != 0) fail($sformatf("chain %0d: %0d bits wrong after the expected delay", c, wrong));
  endtask

endmodule
