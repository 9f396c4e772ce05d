module align_farrow (
  input  logic               clk,
  input  logic signed [15:0] x,
  input  logic signed [9:0]  u,
  output logic signed [23:0] y_round
);

  localparam int N = ttd_pkg::FARROW_TAPS;
  localparam int ROUND_SHIFT = 12;

  // picks by comparison, because a constant index into the package's three-dimensional array
  // does not elaborate in every simulator
  function automatic logic signed [15:0] coef(int l, int k);
    logic signed [15:0] value;
    value = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < N; j++) begin
        if (i == l && j == k) begin
          value = ttd_coef_pkg::FARROW_H[N][i][j];
        end
      end
    end
    return value;
  endfunction

  // exact width of a chain register that holds taps k to N-1 of sub-filter l and the rounding constant
  function automatic int chain_width(int l, int k);
    longint bound;
    int width;
    bound = 64'd1 << (ROUND_SHIFT - 1);
    for (int j = k; j < N; j++) begin
      if (coef(l, j) < 0) begin
        bound = bound - 32768 * longint'(coef(l, j));
      end else begin
        bound = bound + 32768 * longint'(coef(l, j));
      end
    end
    width = 1;
    while ((64'd1 << (width - 1)) <= bound) begin
      width++;
    end
    return width;
  endfunction

  function automatic int coef_width();
    int width;
    width = 0;
    for (int l = 0; l < 4; l++) begin
      if (chain_width(l, 0) - ROUND_SHIFT > width) begin
        width = chain_width(l, 0) - ROUND_SHIFT;
      end
    end
    return width;
  endfunction

  localparam int CW = coef_width();
  localparam int CW0 = chain_width(0, 0) - ROUND_SHIFT;
  localparam int CW1 = chain_width(1, 0) - ROUND_SHIFT;
  localparam int PW = CW + 1;
  localparam int HW = PW + 11;

  logic signed [CW-1:0]  coef_term [4];
  logic signed [CW1-1:0] c1_delay;
  logic signed [CW0-1:0] c0_delay [2];
  logic signed [PW-1:0] p2;
  logic signed [PW-1:0] p1;
  logic signed [HW-1:0] horner [3];
  logic signed [PW-1:0] y_full;

  // sub-filters in transposed form; I and Q alternate, so every delay holds two registers
  for (genvar l = 0; l < 4; l++) begin : g_sub
    for (genvar k = N - 1; k >= 0; k--) begin : g_tap
      localparam int W = chain_width(l, k);
      localparam logic signed [15:0] COEF = coef(l, k);

      if (k == 0) begin : g_out
        logic signed [W-ROUND_SHIFT-1:0] coef_out;

        // rounding constant is already in the chain
        always_ff @(posedge clk) begin
          coef_out <= (W-ROUND_SHIFT)'((x * COEF + W'(g_tap[1].g_delay.stage_b)) >>> ROUND_SHIFT);
        end
      end else begin : g_delay
        logic signed [W-1:0] stage_a;
        logic signed [W-1:0] stage_b;

        if (k == N - 1) begin : g_end
          always_ff @(posedge clk) begin
            stage_a <= x * COEF + W'(1 << (ROUND_SHIFT - 1));
          end
        end else begin : g_link
          always_ff @(posedge clk) begin
            stage_a <= x * COEF + W'(g_tap[k + 1].g_delay.stage_b);
          end
        end

        always_ff @(posedge clk) begin
          stage_b <= stage_a;
        end
      end
    end

    assign coef_term[l] = CW'(g_tap[0].g_out.coef_out);
  end

  // horner: p2 = rnd(c3 u, 10) + c2, p1 = rnd(p2 u, 10) + c1, y = rnd(rnd(p1 u, 10) + c0, 2)
  always_comb begin
    horner[0] = coef_term[3] * u + (HW'(coef_term[2]) <<< 10) + HW'(512);
    horner[1] = p2 * u + (HW'(c1_delay) <<< 10) + HW'(512);
    horner[2] = p1 * u + (HW'(c0_delay[1]) <<< 10) + HW'(2560);
  end

  always_ff @(posedge clk) begin
    c1_delay <= CW1'(coef_term[1]);
    c0_delay[0] <= CW0'(coef_term[0]);
    c0_delay[1] <= c0_delay[0];
    p2 <= PW'(horner[0] >>> 10);
    p1 <= PW'(horner[1] >>> 10);
    y_full <= PW'(horner[2] >>> 12);
  end

  assign y_round = 24'(y_full);

endmodule
