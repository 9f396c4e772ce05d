module ttd_lane (
  input  logic        clk_dac,
  input  logic        clk_half,
  input  logic        lane_rst_n,
  input  logic [63:0] rd_data,
  input  logic        rd_valid,
  input  logic        rd_update,
  input  logic [9:0]  cfg_frac_delay,
  input  logic        cfg_odd,
  input  logic [15:0] cfg_coef_i,
  input  logic [15:0] cfg_coef_q,
  input  logic        cfg_enable,
  output logic [47:0] dac_data,
  output logic        dac_valid,
  output logic        dac_clk_out,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // resets
  // the clk_dac side is released only after the clk_half side, because clk_half is stopped
  // during reset and its registers must see their reset edges before the gearbox reads them
  logic rst_dac_n;
  logic rst_half_n;

  reset_sync u_reset_half (
    .clk(clk_half),
    .arst_n(lane_rst_n),
    .rst_n(rst_half_n)
  );

  reset_sync u_reset_dac (
    .clk(clk_dac),
    .arst_n(rst_half_n),
    .rst_n(rst_dac_n)
  );

  // port registers on clk_half
  logic [63:0] word;
  logic        word_valid;
  logic        word_update;
  logic [9:0]  word_frac;
  logic        word_odd;
  logic [15:0] word_coef_i;
  logic [15:0] word_coef_q;
  logic        word_enable;
  logic        half_toggle;

  lane_port_regs u_ports (
    .clk(clk_half),
    .rst_n(rst_half_n),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .rd_update(rd_update),
    .cfg_frac_delay(cfg_frac_delay),
    .cfg_odd(cfg_odd),
    .cfg_coef_i(cfg_coef_i),
    .cfg_coef_q(cfg_coef_q),
    .cfg_enable(cfg_enable),
    .word(word),
    .word_valid(word_valid),
    .word_update(word_update),
    .frac(word_frac),
    .odd(word_odd),
    .coef_i(word_coef_i),
    .coef_q(word_coef_q),
    .enable(word_enable),
    .toggle(half_toggle)
  );

  // odd shift and gearbox to clk_dac
  logic signed [15:0] x [2];
  logic               x_valid;
  logic               x_enable;
  logic signed [9:0]  x_offset;
  logic signed [15:0] x_coef [2];

  lane_gearbox u_gearbox (
    .clk(clk_dac),
    .rst_n(rst_dac_n),
    .word(word),
    .word_valid(word_valid),
    .word_update(word_update),
    .frac(word_frac),
    .odd(word_odd),
    .coef_i(word_coef_i),
    .coef_q(word_coef_q),
    .enable(word_enable),
    .toggle(half_toggle),
    .sample(x),
    .sample_valid(x_valid),
    .sample_enable(x_enable),
    .sample_offset(x_offset),
    .sample_coef(x_coef)
  );

  // fractional delay
  logic signed [15:0] y [2];
  logic               y_valid;
  logic               y_enable;
  logic signed [15:0] y_coef [2];

  farrow u_farrow (
    .clk(clk_dac),
    .rst_n(rst_dac_n),
    .sample(x),
    .valid(x_valid),
    .enable(x_enable),
    .offset(x_offset),
    .coef(x_coef),
    .result(y),
    .result_valid(y_valid),
    .result_enable(y_enable),
    .result_coef(y_coef)
  );

  // gain and phase trim
  logic signed [15:0] z [2];
  logic               z_valid;
  logic               z_enable;

  complex_gain u_gain (
    .clk(clk_dac),
    .rst_n(rst_dac_n),
    .sample(y),
    .valid(y_valid),
    .enable(y_enable),
    .coef(y_coef),
    .result(z),
    .result_valid(z_valid),
    .result_enable(z_enable)
  );

  // 2x interpolation
  logic signed [11:0] w_even [2];
  logic signed [11:0] w_odd [2];
  logic               w_valid;
  logic               w_enable;

  halfband_interpolator u_halfband (
    .clk(clk_dac),
    .rst_n(rst_dac_n),
    .sample(z),
    .valid(z_valid),
    .enable(z_enable),
    .even(w_even),
    .odd(w_odd),
    .result_valid(w_valid),
    .result_enable(w_enable)
  );

  // output registers
  lane_output u_output (
    .clk(clk_dac),
    .rst_n(rst_dac_n),
    .even(w_even),
    .odd(w_odd),
    .valid(w_valid),
    .enable(w_enable),
    .dac_data(dac_data),
    .dac_valid(dac_valid)
  );

  // forwarded clock, built from the output registers' tree by the layout
  assign dac_clk_out = clk_dac;

  // the chains are stitched after placement
  assign scan_out = 4'b0000;

endmodule
