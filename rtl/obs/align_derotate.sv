module align_derotate (
  input  logic               clk,
  input  logic [31:0]        sample,
  input  logic               part,
  input  logic signed [14:0] rot_i,
  input  logic signed [14:0] rot_q,
  input  logic signed [15:0] rot_q_neg,
  output logic signed [15:0] g
);

  logic signed [15:0] f_i;
  logic signed [15:0] f_q;
  logic signed [15:0] first;
  logic signed [15:0] second;
  logic signed [15:0] second_coef;
  logic signed [30:0] product_a;
  logic signed [31:0] product_b;
  logic signed [16:0] rounded;

  assign f_i = sample[15:0];
  assign f_q = sample[31:16];

  // g_i = f_i q_i + f_q q_q, then g_q = f_q q_i - f_i q_q in the next cycle
  always_comb begin
    if (part) begin
      first = f_q;
      second = f_i;
      second_coef = rot_q_neg;
    end else begin
      first = f_i;
      second = f_q;
      second_coef = 16'(rot_q);
    end
    product_a = first * rot_i;
    product_b = second * second_coef;
  end

  // round by 15, saturate to 16 bits
  always_ff @(posedge clk) begin
    rounded <= 17'((32'(product_a) + product_b + 32'sd16384) >>> 15);
  end

  always_comb begin
    if (rounded > 17'sd32767) begin
      g = 16'sh7fff;
    end else if (rounded < -17'sd32768) begin
      g = 16'sh8000;
    end else begin
      g = rounded[15:0];
    end
  end

endmodule
