module farrow
  import lane_arith_pkg::*;
#(
  parameter int TAPS = ttd_pkg::FARROW_TAPS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] sample [2],
  input  logic               valid,
  input  logic               enable,
  input  logic signed [9:0]  offset,
  input  logic signed [15:0] coef [2],
  output logic signed [15:0] result [2],
  output logic               result_valid,
  output logic               result_enable,
  output logic signed [15:0] result_coef [2]
);

  // sub-filter outputs, c_l = rnd(sum_k H_l[k] x(n-k), 12)
  localparam int C3_W = signed_width(fir_bound(farrow_row(TAPS, 3), TAPS, 0, 16) + 2048) - 12;
  localparam int C2_W = signed_width(fir_bound(farrow_row(TAPS, 2), TAPS, 0, 16) + 2048) - 12;
  localparam int C1_W = signed_width(fir_bound(farrow_row(TAPS, 1), TAPS, 0, 16) + 2048) - 12;
  localparam int C0_W = signed_width(fir_bound(farrow_row(TAPS, 0), TAPS, 0, 16) + 2048) - 12;

  // horner words, each step (p * U + 512 + c * 1024) >>> 10 and the last with rnd(., 2) folded in
  localparam int P2_W = signed_width((longint'(1) <<< (C3_W + 8)) + 512 + (longint'(1) <<< (C2_W + 9))) - 10;
  localparam int P1_W = signed_width((longint'(1) <<< (P2_W + 8)) + 512 + (longint'(1) <<< (C1_W + 9))) - 10;

  // sub-filters and horner steps take two cycles each, and a step reads its c_l in its second cycle
  logic signed [9:0]  offset_delay [6];
  logic               valid_delay [8];
  logic               enable_delay [8];
  logic signed [15:0] coef_delay [2][8];

  for (genvar part = 0; part < 2; part++) begin : per_part
    logic signed [C3_W-1:0] c3;
    logic signed [C2_W-1:0] c2;
    logic signed [C1_W-1:0] c1;
    logic signed [C0_W-1:0] c0;
    logic signed [P2_W-1:0] p2;
    logic signed [P1_W-1:0] p1;
    logic signed [15:0] delayed [5];

    // input delay for the later orders
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delayed <= '{default: '0};
      end else begin
        delayed[0] <= sample[part];
        for (int i = 1; i < 5; i++) begin
          delayed[i] <= delayed[i - 1];
        end
      end
    end

    // sub-filters
    transposed_fir #(
      .TAPS(TAPS),
      .COEF(farrow_row(TAPS, 3)),
      .SHIFT(12)
    ) u_order3 (
      .clk(clk),
      .rst_n(rst_n),
      .sample(sample[part]),
      .result(c3)
    );

    transposed_fir #(
      .TAPS(TAPS),
      .COEF(farrow_row(TAPS, 2)),
      .SHIFT(12)
    ) u_order2 (
      .clk(clk),
      .rst_n(rst_n),
      .sample(delayed[0]),
      .result(c2)
    );

    transposed_fir #(
      .TAPS(TAPS),
      .COEF(farrow_row(TAPS, 1)),
      .SHIFT(12)
    ) u_order1 (
      .clk(clk),
      .rst_n(rst_n),
      .sample(delayed[2]),
      .result(c1)
    );

    transposed_fir #(
      .TAPS(TAPS),
      .COEF(farrow_row(TAPS, 0)),
      .SHIFT(12)
    ) u_order0 (
      .clk(clk),
      .rst_n(rst_n),
      .sample(delayed[4]),
      .result(c0)
    );

    // horner steps
    horner_stage #(
      .P_W(C3_W),
      .C_W(C2_W),
      .SHIFT(10),
      .ROUND(512)
    ) u_horner2 (
      .clk(clk),
      .value(c3),
      .offset(offset_delay[1]),
      .addend(c2),
      .result(p2)
    );

    horner_stage #(
      .P_W(P2_W),
      .C_W(C1_W),
      .SHIFT(10),
      .ROUND(512)
    ) u_horner1 (
      .clk(clk),
      .value(p2),
      .offset(offset_delay[3]),
      .addend(c1),
      .result(p1)
    );

    horner_stage #(
      .P_W(P1_W),
      .C_W(C0_W),
      .SHIFT(12),
      .ROUND(2560),
      .LIMIT_W(16)
    ) u_horner0 (
      .clk(clk),
      .value(p1),
      .offset(offset_delay[5]),
      .addend(c0),
      .result(result[part])
    );
  end

  // sample configuration, carried beside the data
  // no reset on the offsets and horner words: a sample in flight at reset carries a zero coefficient
  always_ff @(posedge clk) begin
    offset_delay[0] <= offset;
    for (int i = 1; i < 6; i++) begin
      offset_delay[i] <= offset_delay[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '{default: 1'b0};
      enable_delay <= '{default: 1'b0};
      coef_delay <= '{default: '{default: '0}};
    end else begin
      valid_delay[0] <= valid;
      enable_delay[0] <= enable;
      coef_delay[0][0] <= coef[0];
      coef_delay[1][0] <= coef[1];
      for (int i = 1; i < 8; i++) begin
        valid_delay[i] <= valid_delay[i - 1];
        enable_delay[i] <= enable_delay[i - 1];
        coef_delay[0][i] <= coef_delay[0][i - 1];
        coef_delay[1][i] <= coef_delay[1][i - 1];
      end
    end
  end

  assign result_valid = valid_delay[7];
  assign result_enable = enable_delay[7];
  assign result_coef[0] = coef_delay[0][7];
  assign result_coef[1] = coef_delay[1][7];

endmodule
