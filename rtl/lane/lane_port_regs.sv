module lane_port_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] rd_data,
  input  logic        rd_valid,
  input  logic        rd_update,
  input  logic [9:0]  cfg_frac_delay,
  input  logic        cfg_odd,
  input  logic [15:0] cfg_coef_i,
  input  logic [15:0] cfg_coef_q,
  input  logic        cfg_enable,
  output logic [63:0] word,
  output logic        word_valid,
  output logic        word_update,
  output logic [9:0]  frac,
  output logic        odd,
  output logic [15:0] coef_i,
  output logic [15:0] coef_q,
  output logic        enable,
  output logic        toggle
);

  // the word and its flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      word_valid <= 1'b0;
      word_update <= 1'b0;
      toggle <= 1'b0;
    end else begin
      word <= rd_data;
      word_valid <= rd_valid;
      word_update <= rd_update;
      toggle <= ~toggle;
    end
  end

  // configuration, read only beside word_update
  always_ff @(posedge clk) begin
    frac <= cfg_frac_delay;
    odd <= cfg_odd;
    coef_i <= cfg_coef_i;
    coef_q <= cfg_coef_q;
    enable <= cfg_enable;
  end

endmodule
