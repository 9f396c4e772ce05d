module transposed_fir
  import lane_arith_pkg::*;
#(
  parameter int TAPS = 6,
  parameter coef_row_t COEF = '{default: '0},
  parameter int IN_W = 16,
  parameter int SHIFT = 12,
  localparam int OUT_W = signed_width(fir_bound(COEF, TAPS, 0, IN_W) + (longint'(1) <<< (SHIFT - 1))) - SHIFT
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic signed [IN_W-1:0]  sample,
  output logic signed [OUT_W-1:0] result
);

  localparam longint ROUND = longint'(1) <<< (SHIFT - 1);

  // constant products, registered
  // taps whose coefficients have one magnitude share the product of the last of them
  // registers leave out the low bits that the coefficients make zero
  // no reset: the sample is zero after the first edge of reset, so the products are zero after the second
  for (genvar k = 0; k < TAPS; k++) begin : multiply
    localparam int OWNER = product_owner(COEF, TAPS, k);
    localparam int ZEROS = trailing_zeros(COEF[OWNER]);
    localparam logic signed [15:0] C = COEF[OWNER] >>> ZEROS;
    localparam int PRODUCT_W = signed_width(fir_bound(COEF, OWNER + 1, OWNER, IN_W) >>> ZEROS);

    logic signed [PRODUCT_W-1:0] value;

    if (OWNER == k) begin : own
      always_ff @(posedge clk) begin
        value <= PRODUCT_W'(sample) * PRODUCT_W'(C);
      end
    end else begin : shared
      assign value = multiply[OWNER].value;
    end
  end

  // partial sums, the last tap first
  // each register holds sum_{j>=k} COEF[j] * x(n-j+k) without the low bits that are always zero
  for (genvar k = TAPS - 1; k >= 1; k--) begin : tap
    localparam int ZEROS = common_zeros(COEF, TAPS, k);
    localparam int W = signed_width(fir_bound(COEF, TAPS, k, IN_W) >>> ZEROS);
    localparam int VALUE_SHIFT = trailing_zeros(COEF[k]) - ZEROS;
    localparam bit SAME = (COEF[k] == COEF[product_owner(COEF, TAPS, k)]);

    logic signed [W-1:0] partial;
    logic signed [W-1:0] term;

    assign term = W'(multiply[k].value) <<< VALUE_SHIFT;

    if (k == TAPS - 1) begin : last
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          partial <= '0;
        end else begin
          partial <= term;
        end
      end
    end else begin : inner
      localparam int NEXT_SHIFT = common_zeros(COEF, TAPS, k + 1) - ZEROS;

      logic signed [W-1:0] next;

      assign next = W'(tap[k + 1].partial) <<< NEXT_SHIFT;

      if (SAME) begin : add
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            partial <= '0;
          end else begin
            partial <= next + term;
          end
        end
      end else begin : subtract
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            partial <= '0;
          end else begin
            partial <= next - term;
          end
        end
      end
    end
  end

  // first tap with the rounding constant, low bits dropped
  localparam int SUM_W = OUT_W + SHIFT;
  localparam bit FIRST_SAME = (COEF[0] == COEF[product_owner(COEF, TAPS, 0)]);

  logic signed [SUM_W-1:0] next_sum;
  logic signed [SUM_W-1:0] first_term;
  logic signed [SUM_W-1:0] total;

  assign next_sum = SUM_W'(tap[1].partial) <<< common_zeros(COEF, TAPS, 1);
  assign first_term = SUM_W'(multiply[0].value) <<< trailing_zeros(COEF[0]);

  if (FIRST_SAME) begin : add_first
    assign total = next_sum + first_term + SUM_W'(ROUND);
  end else begin : subtract_first
    assign total = next_sum - first_term + SUM_W'(ROUND);
  end

  // no reset: a sample in flight at reset carries a zero configuration, which clears it further on
  always_ff @(posedge clk) begin
    result <= OUT_W'(total >>> SHIFT);
  end

endmodule
