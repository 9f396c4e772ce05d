module saturate #(
  parameter int IN_W = 20,
  parameter int OUT_W = 16
) (
  input  logic signed [IN_W-1:0]  value,
  output logic signed [OUT_W-1:0] result
);

  if (IN_W > OUT_W) begin : clip
    localparam logic signed [OUT_W-1:0] HIGH = {1'b0, {(OUT_W - 1){1'b1}}};
    localparam logic signed [OUT_W-1:0] LOW = {1'b1, {(OUT_W - 1){1'b0}}};

    logic above;
    logic below;

    assign above = value > IN_W'(HIGH);
    assign below = value < IN_W'(LOW);
    assign result = above ? HIGH : (below ? LOW : value[OUT_W-1:0]);
  end else begin : extend
    assign result = OUT_W'(value);
  end

endmodule
