module halfband_interpolator
  import lane_arith_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] sample [2],
  input  logic               valid,
  input  logic               enable,
  output logic signed [11:0] even [2],
  output logic signed [11:0] odd [2],
  output logic               result_valid,
  output logic               result_enable
);

  localparam int ODD_W = signed_width(fir_bound(halfband_row(), 16, 0, 16) + (longint'(1) <<< 18)) - 19;

  // the odd output is two registers behind its input, and the even output takes z(m-8)
  localparam int EVEN_DELAY = 10;

  logic               valid_delay [EVEN_DELAY];
  logic               enable_delay [EVEN_DELAY];

  for (genvar part = 0; part < 2; part++) begin : per_part
    logic signed [ODD_W-1:0] odd_sum;
    logic signed [16:0]      even_total;
    logic signed [12:0]      even_shifted;
    logic signed [11:0]      even_limited;
    logic signed [11:0]      even_delay [EVEN_DELAY];

    // odd phase, sum_k B[k] z(m-k)
    transposed_fir #(
      .TAPS(16),
      .COEF(halfband_row()),
      .SHIFT(19)
    ) u_odd (
      .clk(clk),
      .rst_n(rst_n),
      .sample(sample[part]),
      .result(odd_sum)
    );

    saturate #(
      .IN_W(ODD_W),
      .OUT_W(12)
    ) u_odd_limit (
      .value(odd_sum),
      .result(odd[part])
    );

    // even phase, rnd(32768 z, 19) is rnd(z, 4)
    assign even_total = 17'(sample[part]) + 17'sd8;
    assign even_shifted = 13'(even_total >>> 4);

    saturate #(
      .IN_W(13),
      .OUT_W(12)
    ) u_even_limit (
      .value(even_shifted),
      .result(even_limited)
    );

    always_ff @(posedge clk) begin
      even_delay[0] <= even_limited;
      for (int i = 1; i < EVEN_DELAY; i++) begin
        even_delay[i] <= even_delay[i - 1];
      end
    end

    assign even[part] = even_delay[EVEN_DELAY - 1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '{default: 1'b0};
      enable_delay <= '{default: 1'b0};
    end else begin
      valid_delay[0] <= valid;
      enable_delay[0] <= enable;
      for (int i = 1; i < EVEN_DELAY; i++) begin
        valid_delay[i] <= valid_delay[i - 1];
        enable_delay[i] <= enable_delay[i - 1];
      end
    end
  end

  assign result_valid = valid_delay[EVEN_DELAY - 1];
  assign result_enable = enable_delay[EVEN_DELAY - 1];

endmodule
