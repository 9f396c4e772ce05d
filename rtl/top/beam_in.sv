module beam_in (
  input  logic         clk_qtr,
  input  logic         rst_qtr_n,
  input  logic         clk_half,
  input  logic         rst_half_n,
  input  logic [127:0] beam_data,
  input  logic         beam_valid,
  output logic [63:0]  word,
  output logic         word_valid
);

  logic [127:0] beam_word;
  logic         beam_word_valid;
  logic         toggle;
  logic         toggle_seen;
  logic         first_half;

  // port registers
  always_ff @(posedge clk_qtr) begin
    beam_word <= beam_data;
  end

  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      beam_word_valid <= 1'b0;
      toggle <= 1'b0;
    end else begin
      beam_word_valid <= beam_valid;
      toggle <= ~toggle;
    end
  end

  // phase from the qtr toggle
  // the qtr registers are read one clk_half period after their edge, and again on the next qtr edge before they change
  assign first_half = toggle ^ toggle_seen;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      toggle_seen <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      toggle_seen <= toggle;
      word_valid <= beam_word_valid;
    end
  end

  // samples 0 and 1, then 2 and 3
  always_ff @(posedge clk_half) begin
    if (!beam_word_valid) begin
      word <= '0;
    end else if (first_half) begin
      word <= beam_word[63:0];
    end else begin
      word <= beam_word[127:64];
    end
  end

endmodule
