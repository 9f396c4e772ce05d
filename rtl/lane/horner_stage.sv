module horner_stage
  import lane_arith_pkg::*;
#(
  parameter int P_W = 20,
  parameter int C_W = 20,
  parameter int SHIFT = 10,
  parameter longint ROUND = 512,
  parameter int LIMIT_W = 64,
  localparam int SUM_W = signed_width((longint'(1) <<< (P_W + 8)) + ROUND + (longint'(1) <<< (C_W + 9))),
  localparam int OUT_W = (SUM_W - SHIFT < LIMIT_W) ? SUM_W - SHIFT : LIMIT_W
) (
  input  logic                    clk,
  input  logic signed [P_W-1:0]   value,
  input  logic signed [9:0]       offset,
  input  logic signed [C_W-1:0]   addend,
  output logic signed [OUT_W-1:0] result
);

  // (value * offset + ROUND + addend * 1024) >>> SHIFT, saturated to LIMIT_W bits
  // the addend belongs to the sample that entered one cycle earlier

  // partial products of the offset's two halves
  // the low five bits of the low product never carry into the result, so they are not kept
  logic signed [P_W+5:0] low_full;
  logic signed [P_W-1:0] low_product;
  logic signed [P_W+4:0] high_product;

  assign low_full = value * $signed({1'b0, offset[4:0]});

  always_ff @(posedge clk) begin
    low_product <= P_W'(low_full >>> 5);
    high_product <= value * $signed(offset[9:5]);
  end

  // sum, shift and limit, counted in units of 32 (ROUND is a multiple of 32)
  logic signed [SUM_W-6:0] total;
  logic signed [SUM_W-SHIFT-1:0] shifted;
  logic signed [OUT_W-1:0] limited;

  assign total = (SUM_W - 5)'(high_product) + (SUM_W - 5)'(low_product) + (SUM_W - 5)'(ROUND >>> 5) + ((SUM_W - 5)'(addend) <<< 5);
  assign shifted = (SUM_W - SHIFT)'(total >>> (SHIFT - 5));

  saturate #(
    .IN_W(SUM_W - SHIFT),
    .OUT_W(OUT_W)
  ) u_limit (
    .value(shifted),
    .result(limited)
  );

  always_ff @(posedge clk) begin
    result <= limited;
  end

endmodule
