module aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [4:0]  lag,
  input  logic [25:0] peak_i,
  input  logic [25:0] peak_q,
  input  logic [3:0]  passes,
  input  logic [4:0]  step_shift,
  input  logic [11:0] tol,
  output logic        reference_enable,
  output logic [7:0]  reference_addr,
  input  logic [63:0] reference_rdata,
  output logic        feedback_enable,
  output logic        feedback_write,
  output logic [7:0]  feedback_addr,
  output logic [63:0] feedback_wdata,
  input  logic [63:0] feedback_rdata,
  output logic        done,
  output logic        converged,
  output logic        written_back,
  output logic [31:0] position,
  output logic [7:0]  loop_max
);

  localparam int N = ttd_pkg::FARROW_TAPS;
  localparam int WARMUP = 8;
  localparam logic [3:0] LAST_BLOCK = 4'd13;
  localparam logic [8:0] FIRST_OUTPUT = 9'd16;
  localparam logic [8:0] BLOCK_LAST_SLOT = 9'(WARMUP + 32 - 1);
  localparam logic [8:0] WRITE_LAST_SLOT = 9'(WARMUP + 448 - 1);
  localparam logic [8:0] FEEDBACK_BIAS = 9'(N / 2 - WARMUP - 1);
  localparam logic [8:0] REFERENCE_BIAS = 9'(-4);

  typedef enum logic [2:0] {
    IDLE,
    SCALE,
    PREP,
    ISSUE,
    WAIT,
    CHECK,
    FINISH
  } state_t;

  typedef struct packed {
    logic live;
    logic part;
    logic acc;
    logic first;
    logic last;
    logic store;
    logic odd;
  } tag_t;

  state_t              state;
  logic                write_back;
  logic [3:0]          block;
  logic [3:0]          pass_count;
  logic [8:0]          block_base;
  logic signed [25:0]  scale_i;
  logic signed [25:0]  scale_q;
  logic signed [15:0]  rot_q_neg;
  logic signed [11:0]  adapt;
  logic signed [11:0]  pass_start;
  logic signed [16:0]  current_position;
  logic signed [9:0]   u;
  logic [8:0]          slot;
  logic [8:0]          last_slot;
  logic                part;
  logic [8:0]          f_index;
  logic [8:0]          r_index;
  logic                f_select;
  logic                r_select;
  tag_t                issue;
  tag_t                tag [1:9];
  logic                feedback_read;
  logic                store_word;
  logic [31:0]         f_sample;
  logic signed [15:0]  g;
  logic signed [23:0]  y_round;
  logic signed [15:0]  y_sat;
  logic signed [15:0]  r_center;
  logic signed [15:0]  d;
  logic signed [16:0]  e;
  logic signed [32:0]  gradient;
  logic signed [39:0]  acc;
  logic signed [39:0]  shifted;
  logic signed [12:0]  step;
  logic signed [13:0]  moved;
  logic signed [11:0]  adapt_next;
  logic signed [12:0]  pass_move;
  logic [12:0]         pass_move_abs;
  logic                pass_within;
  logic                finished;
  logic [7:0]          loop_count;
  logic [31:0]         hold_even;
  logic [15:0]         hold_odd;
  logic [7:0]          store_addr;

  // bits 25 to 14 all equal the sign
  function automatic logic fits_15(logic [11:0] top);
    return top == '0 || top == '1;
  endfunction

  // P = 1024 K + A
  assign current_position = signed'({2'b00, lag, 10'd0}) + 17'(adapt);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_back <= 1'b0;
      block <= '0;
      pass_count <= '0;
      adapt <= '0;
      pass_start <= '0;
      slot <= '0;
      part <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCALE;
            write_back <= 1'b0;
            block <= '0;
            pass_count <= 4'd1;
            adapt <= '0;
          end
        end
        SCALE: begin
          if (fits_15(scale_i[25:14]) && fits_15(scale_q[25:14])) begin
            state <= PREP;
          end
        end
        PREP: begin
          state <= ISSUE;
          slot <= '0;
          part <= 1'b0;
          if (block == '0) begin
            pass_start <= adapt;
          end
        end
        ISSUE: begin
          part <= !part;
          if (part) begin
            slot <= slot + 9'd1;
            if (slot == last_slot) begin
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (write_back) begin
            if (tag[8].last) begin
              state <= FINISH;
            end
          end else if (tag[9].last) begin
            adapt <= adapt_next;
            if (block != LAST_BLOCK) begin
              state <= PREP;
              block <= block + 4'd1;
            end else if (pass_count >= passes) begin
              state <= CHECK;
            end else begin
              state <= PREP;
              pass_count <= pass_count + 4'd1;
              block <= '0;
            end
          end
        end
        CHECK: begin
          if (pass_within && pass_move_abs <= {1'b0, tol}) begin
            state <= PREP;
            write_back <= 1'b1;
          end else begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign last_slot = write_back ? WRITE_LAST_SLOT : BLOCK_LAST_SLOT;

  // first output of the stream: 16 + 32 b, or 16 for the write-back
  assign block_base = write_back ? FIRST_OUTPUT : {block, 5'd16};

  // rotation: the least shift that brings both parts of C(K) into 15 bits
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      scale_i <= signed'(peak_i);
      scale_q <= signed'(peak_q);
    end else if (state == SCALE && !(fits_15(scale_i[25:14]) && fits_15(scale_q[25:14]))) begin
      scale_i <= scale_i >>> 1;
      scale_q <= scale_q >>> 1;
    end
  end

  always_ff @(posedge clk) begin
    rot_q_neg <= -16'(signed'(scale_q[14:0]));
  end

  // block set-up; u = F - 512 is 512 - Pf modulo 1024, also for Pf = 0
  always_ff @(posedge clk) begin
    if (state == PREP) begin
      u <= 10'd512 - current_position[9:0];
      f_index <= block_base + 9'(signed'(current_position[16:10])) + 9'(|current_position[9:0]) + FEEDBACK_BIAS;
      r_index <= block_base + REFERENCE_BIAS;
    end else begin
      if (feedback_read) begin
        f_index <= f_index + 9'd1;
      end
      if (reference_enable) begin
        r_index <= r_index + 9'd1;
      end
    end
  end

  // tags follow each half sample down the pipeline; tag k describes the register loaded k cycles
  // after issue: 1 sample, 2 derotation, 3 sub-filters, 4 to 6 horner, 7 error, 8 block sum, 9 A
  always_comb begin
    issue.live = state == ISSUE;
    issue.part = part;
    issue.acc = !write_back && slot >= 9'(WARMUP);
    issue.first = !write_back && slot == 9'(WARMUP) && !part;
    issue.last = slot == last_slot && part;
    issue.store = write_back && slot >= 9'(WARMUP);
    issue.odd = slot[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 1; i <= 9; i++) begin
        tag[i] <= '0;
      end
    end else begin
      tag[1] <= issue.live ? issue : '0;
      for (int i = 2; i <= 9; i++) begin
        tag[i] <= tag[i - 1];
      end
    end
  end

  // feedback read, one word per sample, in the cycle of its I half
  assign feedback_read = issue.live && !issue.part;

  always_ff @(posedge clk) begin
    if (feedback_read) begin
      f_select <= f_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (tag[1].live && !tag[1].part) begin
      f_sample <= f_select ? feedback_rdata[63:32] : feedback_rdata[31:0];
    end
  end

  // reference read, four cycles behind, so that r(n) meets y(n) and d(n) follows a cycle later
  assign reference_enable = tag[4].live && !tag[4].part && !write_back;
  assign reference_addr = r_index[8:1];

  always_ff @(posedge clk) begin
    if (reference_enable) begin
      r_select <= r_index[0];
    end
  end

  align_derotate u_derotate (
    .clk(clk),
    .sample(f_sample),
    .part(tag[2].part),
    .rot_i(scale_i[14:0]),
    .rot_q(scale_q[14:0]),
    .rot_q_neg(rot_q_neg),
    .g(g)
  );

  align_farrow u_farrow (
    .clk(clk),
    .x(g),
    .u(u),
    .y_round(y_round)
  );

  align_differentiator u_differentiator (
    .clk(clk),
    .load(tag[5].live && !tag[5].part),
    .sample(r_select ? reference_rdata[63:32] : reference_rdata[31:0]),
    .center(r_center),
    .d(d)
  );

  // error, or y itself in the write-back pass
  always_comb begin
    if (y_round > 24'sd32767) begin
      y_sat = 16'sh7fff;
    end else if (y_round < -24'sd32768) begin
      y_sat = 16'sh8000;
    end else begin
      y_sat = y_round[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (tag[7].store) begin
      e <= 17'(y_sat);
    end else begin
      e <= 17'(y_sat) - 17'(r_center);
    end
  end

  // gradient sum of the block
  assign gradient = e * d;

  always_ff @(posedge clk) begin
    if (tag[8].acc) begin
      if (tag[8].first) begin
        acc <= 40'(gradient);
      end else begin
        acc <= acc + 40'(gradient);
      end
    end
  end

  // update: A - (sum >>> S), clipped to -2048..2047
  always_comb begin
    shifted = acc >>> step_shift;
    if (shifted > 40'sd4095) begin
      step = 13'sd4095;
    end else if (shifted < -40'sd4096) begin
      step = -13'sd4096;
    end else begin
      step = shifted[12:0];
    end
    moved = 14'(adapt) - 14'(step);
    if (moved > 14'sd2047) begin
      adapt_next = 12'sd2047;
    end else if (moved < -14'sd2048) begin
      adapt_next = -12'sd2048;
    end else begin
      adapt_next = moved[11:0];
    end
  end

  // convergence: every A of the last pass within tol of the A it started from; each new A is
  // checked in the cycle after its update
  assign pass_move = 13'(adapt) - 13'(pass_start);
  assign pass_move_abs = pass_move < 0 ? 13'(-pass_move) : 13'(pass_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_within <= 1'b0;
    end else if (state == PREP && !write_back) begin
      if (block == '0) begin
        pass_within <= 1'b1;
      end else if (pass_move_abs > {1'b0, tol}) begin
        pass_within <= 1'b0;
      end
    end
  end

  // loop latency: from the read of the block's last feedback word to the write of A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_count <= '0;
    end else if (feedback_read && slot == last_slot && !write_back) begin
      loop_count <= 8'd1;
    end else if (loop_count != '1) begin
      loop_count <= loop_count + 8'd1;
    end
  end

  // write-back: y(n) and y(n+1) go out as one word in the Q cycle of y(n+1), which no read uses
  assign store_word = tag[8].store && tag[8].odd && tag[8].part;

  always_ff @(posedge clk) begin
    if (tag[8].store && !tag[8].odd) begin
      if (tag[8].part) begin
        hold_even[31:16] <= e[15:0];
      end else begin
        hold_even[15:0] <= e[15:0];
      end
    end
    if (tag[8].store && tag[8].odd && !tag[8].part) begin
      hold_odd <= e[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREP) begin
      store_addr <= 8'(FIRST_OUTPUT >> 1);
    end else if (store_word) begin
      store_addr <= store_addr + 8'd1;
    end
  end

  assign feedback_enable = feedback_read || store_word;
  assign feedback_write = store_word;
  assign feedback_addr = store_word ? store_addr : f_index[8:1];
  assign feedback_wdata = {e[15:0], hold_odd, hold_even};

  // results; lag and A hold after the run until the next start
  assign position = finished ? 32'(current_position) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      done <= 1'b0;
      finished <= 1'b0;
      converged <= 1'b0;
      written_back <= 1'b0;
      loop_max <= '0;
    end else begin
      done <= state == FINISH;
      if (state == FINISH) begin
        finished <= 1'b1;
        converged <= write_back;
        written_back <= write_back;
      end
      if (state == WAIT && !write_back && tag[9].last && loop_count > loop_max) begin
        loop_max <= loop_count;
      end
    end
  end

endmodule
