module align_differentiator (
  input  logic               clk,
  input  logic               load,
  input  logic [31:0]        sample,
  output logic signed [15:0] center,
  output logic signed [15:0] d
);

  localparam int TAPS = 9;
  localparam int PAIRS = 4;
  localparam int ROUND_SHIFT = 14;

  // exact width of the rounded sum
  function automatic int rounded_width();
    longint bound;
    int width;
    bound = 64'd1 << (ROUND_SHIFT - 1);
    for (int i = 0; i < TAPS; i++) begin
      if (ttd_coef_pkg::DIFF_R[i] < 0) begin
        bound = bound - 32768 * longint'(ttd_coef_pkg::DIFF_R[i]);
      end else begin
        bound = bound + 32768 * longint'(ttd_coef_pkg::DIFF_R[i]);
      end
    end
    width = 1;
    while ((64'd1 << (width - 1)) <= bound) begin
      width++;
    end
    return width - ROUND_SHIFT;
  endfunction

  localparam int RW = rounded_width();

  logic signed [15:0] line [2 * TAPS - 1];
  logic signed [15:0] q_stage;
  logic signed [32:0] pair_term [PAIRS];
  logic signed [31:0] center_term;
  logic signed [RW-1:0] rounded;

  // half samples, I then Q, shift every cycle; the part in hand then always sits at the even
  // places, line[0] holding r(n+4) and line[16] holding r(n-4)
  always_ff @(posedge clk) begin
    if (load) begin
      line[0] <= sample[15:0];
      q_stage <= sample[31:16];
    end else begin
      line[0] <= q_stage;
    end
    for (int i = 1; i < 2 * TAPS - 1; i++) begin
      line[i] <= line[i - 1];
    end
  end

  // taps m and -m share one multiplier when their coefficients are opposite
  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    localparam logic signed [15:0] NEAR = ttd_coef_pkg::DIFF_R[i];
    localparam logic signed [15:0] FAR = ttd_coef_pkg::DIFF_R[TAPS - 1 - i];

    if (int'(FAR) == -int'(NEAR)) begin : g_odd
      assign pair_term[i] = NEAR * (33'(line[2 * i]) - 33'(line[2 * (TAPS - 1 - i)]));
    end else begin : g_any
      assign pair_term[i] = NEAR * line[2 * i] + FAR * line[2 * (TAPS - 1 - i)];
    end
  end

  assign center_term = ttd_coef_pkg::DIFF_R[PAIRS] * line[2 * PAIRS];

  // r(n) one cycle on, beside the rounded sum
  assign center = line[2 * PAIRS + 1];

  // round by 14, saturate to 16 bits
  always_ff @(posedge clk) begin
    rounded <= RW'((35'(pair_term[0]) + 35'(pair_term[1]) + 35'(pair_term[2]) + 35'(pair_term[3])
                    + 35'(center_term) + 35'(1 << (ROUND_SHIFT - 1))) >>> ROUND_SHIFT);
  end

  always_ff @(posedge clk) begin
    if (32'(rounded) > 32'sd32767) begin
      d <= 16'sh7fff;
    end else if (32'(rounded) < -32'sd32768) begin
      d <= 16'sh8000;
    end else begin
      d <= 16'(rounded);
    end
  end

endmodule
