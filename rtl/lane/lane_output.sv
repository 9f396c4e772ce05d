module lane_output (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] even [2],
  input  logic signed [11:0] odd [2],
  input  logic               valid,
  input  logic               enable,
  output logic [47:0]        dac_data,
  output logic               dac_valid
);

  // a disabled sample leaves as zero and not valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dac_data <= '0;
      dac_valid <= 1'b0;
    end else begin
      dac_data <= enable ? {odd[1], odd[0], even[1], even[0]} : '0;
      dac_valid <= enable & valid;
    end
  end

endmodule
