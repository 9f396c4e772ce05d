module correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  output logic        reference_enable,
  output logic [7:0]  reference_addr,
  input  logic [63:0] reference_rdata,
  output logic        feedback_enable,
  output logic [7:0]  feedback_addr,
  input  logic [63:0] feedback_rdata,
  output logic        done,
  output logic [4:0]  lag,
  output logic [ttd_pkg::CORR_W-1:0] peak_i,
  output logic [ttd_pkg::CORR_W-1:0] peak_q
);

  // a lag reads 241 feedback words from word k/2 and reference words 0 to 239,
  // the reference one read behind, and pairs each reference word with two feedback samples
  localparam logic [7:0] LAST_READ = 8'd240;
  localparam int W = ttd_pkg::CORR_W;
  localparam logic [4:0] LAST_LAG = 5'(ttd_pkg::CORR_LAGS - 1);

  typedef enum logic [2:0] {
    IDLE,
    STREAM,
    DRAIN,
    MAGNITUDE,
    COMPARE,
    FINISH
  } state_t;

  state_t              state;
  logic [4:0]          lag_index;
  logic [7:0]          read_count;
  logic                read_valid;
  logic                read_first;
  logic                read_last;
  logic                sum_valid;
  logic                sum_first;
  logic                sum_last;
  logic [63:0]         feedback_previous;
  logic [31:0]         feedback_sample [2];
  logic [31:0]         reference_sample [2];
  logic signed [17:0]  term_i [2];
  logic signed [17:0]  term_q [2];
  logic signed [18:0]  sum_i;
  logic signed [18:0]  sum_q;
  logic signed [W-1:0] acc_i;
  logic signed [W-1:0] acc_q;
  logic [W:0]          magnitude;
  logic [W:0]          best;

  // lag sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      lag_index <= '0;
      read_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= STREAM;
            lag_index <= '0;
            read_count <= '0;
          end
        end
        STREAM: begin
          read_count <= read_count + 8'd1;
          if (read_count == LAST_READ) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (sum_last) begin
            state <= MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          state <= COMPARE;
        end
        COMPARE: begin
          read_count <= '0;
          lag_index <= lag_index + 5'd1;
          if (lag_index == LAST_LAG) begin
            state <= FINISH;
          end else begin
            state <= STREAM;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign feedback_enable = state == STREAM;
  assign feedback_addr = read_count + {4'd0, lag_index[4:1]};
  assign reference_enable = state == STREAM && read_count != '0;
  assign reference_addr = read_count - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      read_valid <= reference_enable;
      read_first <= reference_enable && read_count == 8'd1;
      read_last <= reference_enable && read_count == LAST_READ;
      sum_valid <= read_valid;
      sum_first <= read_first;
      sum_last <= read_last;
    end
  end

  // sample pairs: even lags take the previous feedback word, odd lags straddle two words
  always_ff @(posedge clk) begin
    feedback_previous <= feedback_rdata;
  end

  always_comb begin
    reference_sample[0] = reference_rdata[31:0];
    reference_sample[1] = reference_rdata[63:32];
    if (lag_index[0]) begin
      feedback_sample[0] = feedback_previous[63:32];
      feedback_sample[1] = feedback_rdata[31:0];
    end else begin
      feedback_sample[0] = feedback_previous[31:0];
      feedback_sample[1] = feedback_previous[63:32];
    end
  end

  // sign data times feedback, conjugate of the reference sign
  for (genvar s = 0; s < 2; s++) begin : g_terms
    logic signed [15:0] f_i;
    logic signed [15:0] f_q;
    logic               neg_i;
    logic               neg_q;

    assign f_i = feedback_sample[s][15:0];
    assign f_q = feedback_sample[s][31:16];
    assign neg_i = reference_sample[s][15];
    assign neg_q = reference_sample[s][31];

    always_comb begin
      term_i[s] = (neg_i ? -18'(f_i) : 18'(f_i)) + (neg_q ? -18'(f_q) : 18'(f_q));
      term_q[s] = (neg_i ? -18'(f_q) : 18'(f_q)) - (neg_q ? -18'(f_i) : 18'(f_i));
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= 19'(term_i[0]) + 19'(term_i[1]);
    sum_q <= 19'(term_q[0]) + 19'(term_q[1]);
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (sum_first) begin
        acc_i <= W'(sum_i);
        acc_q <= W'(sum_q);
      end else begin
        acc_i <= acc_i + W'(sum_i);
        acc_q <= acc_q + W'(sum_q);
      end
    end
  end

  // peak search, lowest lag wins a tie
  always_ff @(posedge clk) begin
    if (state == MAGNITUDE) begin
      magnitude <= (W + 1)'(acc_i < 0 ? -acc_i : acc_i) + (W + 1)'(acc_q < 0 ? -acc_q : acc_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      best <= '0;
      lag <= '0;
      peak_i <= '0;
      peak_q <= '0;
    end else if (state == COMPARE && (lag_index == '0 || magnitude > best)) begin
      best <= magnitude;
      lag <= lag_index;
      peak_i <= acc_i;
      peak_q <= acc_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= state == FINISH;
    end
  end

endmodule
