module clock_divider (
  input  logic dac_source,
  input  logic half_source,
  input  logic qtr_source,
  input  logic rst_dac_n,
  input  logic scan_en,
  output logic clk_dac_gated,
  output logic clk_half,
  output logic clk_qtr
);

  logic       rst_n;
  logic [1:0] count;
  logic       half_enable;
  logic       qtr_enable;

  reset_sync u_reset_sync (
    .clk(dac_source),
    .arst_n(rst_dac_n),
    .rst_n(rst_n)
  );

  always_ff @(posedge dac_source) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'd1;
    end
  end

  // enables include rst_n, so both divided clocks pulse on the first edge after release
  assign half_enable = rst_n & ~count[0];
  assign qtr_enable = rst_n & (count == 2'd0);

  // three identical gates
  clock_gate u_gate_dac (
    .clk(dac_source),
    .enable(1'b1),
    .test_enable(scan_en),
    .gclk(clk_dac_gated)
  );

  clock_gate u_gate_half (
    .clk(half_source),
    .enable(half_enable),
    .test_enable(scan_en),
    .gclk(clk_half)
  );

  clock_gate u_gate_qtr (
    .clk(qtr_source),
    .enable(qtr_enable),
    .test_enable(scan_en),
    .gclk(clk_qtr)
  );

endmodule
