module passthru (
  input  logic         clk_thru,
  input  logic         rst_thru_n,
  input  logic [255:0] thru_in,
  output logic [255:0] thru_out
);

  logic [255:0] stage;

  // both stages clear, so nothing taken before the release reaches thru_out
  always_ff @(posedge clk_thru) begin
    if (!rst_thru_n) begin
      stage <= '0;
      thru_out <= '0;
    end else begin
      stage <= thru_in;
      thru_out <= stage;
    end
  end

endmodule
