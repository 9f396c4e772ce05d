module complex_gain (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] sample [2],
  input  logic               valid,
  input  logic               enable,
  input  logic signed [15:0] coef [2],
  output logic signed [15:0] result [2],
  output logic               result_valid,
  output logic               result_enable
);

  // products of each sample part with the signed high and the unsigned low byte of each coefficient part
  // index [sample part][coefficient part]
  logic signed [8:0]  coef_low [2];
  logic signed [7:0]  coef_high [2];
  logic signed [23:0] low_product [2][2];
  logic signed [23:0] high_product [2][2];
  logic               valid_q;
  logic               enable_q;

  for (genvar part = 0; part < 2; part++) begin : split
    assign coef_low[part] = $signed({1'b0, coef[part][7:0]});
    assign coef_high[part] = coef[part][15:8];
  end

  // no reset: the carried coefficient is zero after the first edge of reset, so the products are zero when the result leaves reset
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 2; c++) begin
        low_product[s][c] <= sample[s] * coef_low[c];
        high_product[s][c] <= sample[s] * coef_high[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      valid_q <= valid;
      enable_q <= enable;
    end
  end

  // z_I = y_I G_I - y_Q G_Q and z_Q = y_I G_Q + y_Q G_I, then rnd(., 14) and sat(., 16)
  logic signed [32:0] total [2];

  assign total[0] = ((33'(high_product[0][0]) - 33'(high_product[1][1])) <<< 8) + 33'(low_product[0][0]) - 33'(low_product[1][1]) + 33'sd8192;
  assign total[1] = ((33'(high_product[0][1]) + 33'(high_product[1][0])) <<< 8) + 33'(low_product[0][1]) + 33'(low_product[1][0]) + 33'sd8192;

  for (genvar part = 0; part < 2; part++) begin : combine
    logic signed [18:0] shifted;
    logic signed [15:0] limited;

    assign shifted = 19'(total[part] >>> 14);

    saturate #(
      .IN_W(19),
      .OUT_W(16)
    ) u_limit (
      .value(shifted),
      .result(limited)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result[part] <= '0;
      end else begin
        result[part] <= limited;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_enable <= 1'b0;
    end else begin
      result_valid <= valid_q;
      result_enable <= enable_q;
    end
  end

endmodule
