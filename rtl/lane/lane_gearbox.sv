module lane_gearbox (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [63:0]        word,
  input  logic               word_valid,
  input  logic               word_update,
  input  logic [9:0]         frac,
  input  logic               odd,
  input  logic [15:0]        coef_i,
  input  logic [15:0]        coef_q,
  input  logic               enable,
  input  logic               toggle,
  output logic signed [15:0] sample [2],
  output logic               sample_valid,
  output logic               sample_enable,
  output logic signed [9:0]  sample_offset,
  output logic signed [15:0] sample_coef [2]
);

  // clk_half to clk_dac crossing
  // clk_half registers are read one clk_dac period after their edge, through one gate at most
  logic [63:0] word_q;
  logic        word_valid_q;
  logic        word_update_q;
  logic [9:0]  frac_q;
  logic        odd_q;
  logic [15:0] coef_i_q;
  logic [15:0] coef_q_q;
  logic        enable_q;
  logic        toggle_q;
  logic        first;

  always_ff @(posedge clk) begin
    word_q <= word;
    frac_q <= frac;
    odd_q <= odd;
    coef_i_q <= coef_i;
    coef_q_q <= coef_q;
    enable_q <= enable;
  end

  // a toggle change marks the first clk_dac cycle of a word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_update_q <= 1'b0;
      toggle_q <= 1'b0;
      first <= 1'b0;
    end else begin
      word_valid_q <= word_valid;
      word_update_q <= word_update;
      toggle_q <= toggle;
      first <= toggle ^ toggle_q;
    end
  end

  // configuration of the current word
  logic        update;
  logic        held_odd;
  logic [9:0]  held_frac;
  logic [15:0] held_coef_i;
  logic [15:0] held_coef_q;
  logic        held_enable;
  logic        word_odd;
  logic [9:0]  word_frac;
  logic [15:0] word_coef_i;
  logic [15:0] word_coef_q;
  logic        word_enable;

  assign update = word_update_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_odd <= 1'b0;
      held_frac <= '0;
      held_coef_i <= '0;
      held_coef_q <= '0;
      held_enable <= 1'b0;
    end else if (update) begin
      held_odd <= odd_q;
      held_frac <= frac_q;
      held_coef_i <= coef_i_q;
      held_coef_q <= coef_q_q;
      held_enable <= enable_q;
    end
  end

  assign word_odd = update ? odd_q : held_odd;
  assign word_frac = update ? frac_q : held_frac;
  assign word_coef_i = update ? coef_i_q : held_coef_i;
  assign word_coef_q = update ? coef_q_q : held_coef_q;
  assign word_enable = update ? enable_q : held_enable;

  // odd shift
  // sample 1 of the previous word is kept for an odd delay, zero after reset
  logic [31:0] previous;
  logic        previous_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous <= '0;
      previous_valid <= 1'b0;
    end else if (first) begin
      previous <= word_q[63:32];
      previous_valid <= word_valid_q;
    end
  end

  // one sample per clk_dac cycle, the earlier first
  logic [31:0] chosen;
  logic        chosen_valid;

  always_comb begin
    if (first) begin
      chosen = word_odd ? previous : word_q[31:0];
      chosen_valid = word_odd ? previous_valid : word_valid_q;
    end else begin
      chosen = word_odd ? word_q[31:0] : word_q[63:32];
      chosen_valid = word_valid_q;
    end
  end

  // offset U = F - 512
  always_ff @(posedge clk) begin
    sample_offset <= {~word_frac[9], word_frac[8:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample <= '{default: '0};
      sample_valid <= 1'b0;
      sample_enable <= 1'b0;
      sample_coef <= '{default: '0};
    end else begin
      sample[0] <= chosen[15:0];
      sample[1] <= chosen[31:16];
      sample_valid <= chosen_valid;
      sample_enable <= word_enable;
      sample_coef[0] <= word_coef_i;
      sample_coef[1] <= word_coef_q;
    end
  end

endmodule
