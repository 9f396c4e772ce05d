module clocks (
  input  logic clk_dac,
  input  logic clk_obs,
  input  logic clk_thru,
  input  logic hclk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_dac_n,
  input  logic rst_thru_n,
  output logic clk_dac_gated,
  output logic clk_half,
  output logic clk_qtr,
  output logic clk_obs_muxed,
  output logic clk_thru_muxed,
  output logic hclk_muxed,
  output logic rst_half_n,
  output logic rst_qtr_n,
  output logic rst_thru_sync_n
);

  logic dac_source;
  logic half_source;
  logic qtr_source;

  // test multiplexers, ahead of the divider gates
  clock_mux u_mux_dac (
    .clk_func(clk_dac),
    .clk_test(test_clk),
    .select_test(test_mode),
    .clk_out(dac_source)
  );

  clock_mux u_mux_half (
    .clk_func(clk_dac),
    .clk_test(test_clk),
    .select_test(test_mode),
    .clk_out(half_source)
  );

  clock_mux u_mux_qtr (
    .clk_func(clk_dac),
    .clk_test(test_clk),
    .select_test(test_mode),
    .clk_out(qtr_source)
  );

  clock_mux u_mux_obs (
    .clk_func(clk_obs),
    .clk_test(test_clk),
    .select_test(test_mode),
    .clk_out(clk_obs_muxed)
  );

  clock_mux u_mux_thru (
    .clk_func(clk_thru),
    .clk_test(test_clk),
    .select_test(test_mode),
    .clk_out(clk_thru_muxed)
  );

  clock_mux u_mux_hclk (
    .clk_func(hclk),
    .clk_test(test_clk),
    .select_test(test_mode),
    .clk_out(hclk_muxed)
  );

  // divider
  clock_divider u_divider (
    .dac_source(dac_source),
    .half_source(half_source),
    .qtr_source(qtr_source),
    .rst_dac_n(rst_dac_n),
    .scan_en(scan_en),
    .clk_dac_gated(clk_dac_gated),
    .clk_half(clk_half),
    .clk_qtr(clk_qtr)
  );

  // reset synchronizers
  // the divided clocks stand still while rst_dac_n is low, so these release only once the divider runs again
  reset_sync u_reset_half (
    .clk(clk_half),
    .arst_n(rst_dac_n),
    .rst_n(rst_half_n)
  );

  reset_sync u_reset_qtr (
    .clk(clk_qtr),
    .arst_n(rst_dac_n),
    .rst_n(rst_qtr_n)
  );

  reset_sync u_reset_thru (
    .clk(clk_thru_muxed),
    .arst_n(rst_thru_n),
    .rst_n(rst_thru_sync_n)
  );

endmodule
