module obs_path (
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        clk_obs,
  input  logic        rst_obs_arst_n,
  input  logic [63:0] obs_data,
  input  logic        obs_valid,
  input  logic [63:0] ref_word,
  input  logic        ref_valid,
  input  logic        obs_start,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  obs_ref_lane,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        obs_align_enable,
  input  logic [3:0]  obs_passes,
  input  logic [4:0]  obs_step_shift,
  input  logic [11:0] obs_offset,
  input  logic [11:0] obs_tol,
  input  logic        win_req,
  input  logic        win_write,
  input  logic        win_select,
  input  logic [7:0]  win_addr,
  input  logic [63:0] win_wdata,
  output logic        win_ack,
  output logic [63:0] win_rdata,
  output logic        obs_busy,
  output logic        obs_done,
  output logic        obs_invalid,
  output logic        obs_overflow,
  output logic        obs_converged,
  output logic        obs_written_back,
  output logic [4:0]  corr_lag,
  output logic [25:0] corr_peak_i,
  output logic [25:0] corr_peak_q,
  output logic [31:0] align_pos,
  output logic [7:0]  align_loop
);

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    CORRELATE,
    ALIGN
  } phase_t;

  phase_t      phase;
  logic        run_start;
  logic        capture_done;
  logic        correlate_start;
  logic        correlate_done;
  logic        align_start;
  logic        align_done;
  logic        run_end;

  logic        flush;
  logic        pop_valid;
  logic [63:0] pop_data;
  logic        fifo_overflow;
  logic        writer_reset;

  logic        reference_enable;
  logic        reference_write;
  logic [7:0]  reference_addr;
  logic [63:0] reference_wdata;
  logic [63:0] reference_rdata;
  logic        feedback_enable;
  logic        feedback_write;
  logic [7:0]  feedback_addr;
  logic [63:0] feedback_wdata;
  logic [63:0] feedback_rdata;

  logic        capture_reference_enable;
  logic        capture_reference_write;
  logic [7:0]  capture_reference_addr;
  logic [63:0] capture_reference_wdata;
  logic        capture_feedback_enable;
  logic        capture_feedback_write;
  logic [7:0]  capture_feedback_addr;
  logic [63:0] capture_feedback_wdata;
  logic        correlator_reference_enable;
  logic [7:0]  correlator_reference_addr;
  logic        correlator_feedback_enable;
  logic [7:0]  correlator_feedback_addr;
  logic        aligner_reference_enable;
  logic [7:0]  aligner_reference_addr;
  logic        aligner_feedback_enable;
  logic        aligner_feedback_write;
  logic [7:0]  aligner_feedback_addr;
  logic [63:0] aligner_feedback_wdata;

  // run sequence: capture, correlation, alignment
  assign run_start = obs_start && phase == IDLE;
  assign correlate_start = phase == CAPTURE && capture_done && !obs_invalid;
  assign align_start = phase == CORRELATE && correlate_done && obs_align_enable;
  assign run_end = (phase == CAPTURE && capture_done && obs_invalid)
                || (phase == CORRELATE && correlate_done && !obs_align_enable)
                || (phase == ALIGN && align_done);

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      phase <= IDLE;
    end else if (run_start) begin
      phase <= CAPTURE;
    end else if (correlate_start) begin
      phase <= CORRELATE;
    end else if (align_start) begin
      phase <= ALIGN;
    end else if (run_end) begin
      phase <= IDLE;
    end
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      obs_busy <= 1'b0;
      obs_done <= 1'b0;
    end else if (run_start) begin
      obs_busy <= 1'b1;
      obs_done <= 1'b0;
    end else if (run_end) begin
      obs_busy <= 1'b0;
      obs_done <= 1'b1;
    end
  end

  obs_fifo u_fifo (
    .clk_obs(clk_obs),
    .rst_obs_arst_n(rst_obs_arst_n),
    .obs_data(obs_data),
    .obs_valid(obs_valid),
    .clk_half(clk_half),
    .rst_half_n(rst_half_n),
    .flush(flush),
    .pop_valid(pop_valid),
    .pop_data(pop_data),
    .overflow(fifo_overflow),
    .writer_reset(writer_reset)
  );

  capture u_capture (
    .clk(clk_half),
    .rst_n(rst_half_n),
    .start(run_start),
    .busy(obs_busy),
    .offset(obs_offset),
    .ref_word(ref_word),
    .ref_valid(ref_valid),
    .flush(flush),
    .pop_valid(pop_valid),
    .pop_data(pop_data),
    .fifo_overflow(fifo_overflow),
    .writer_reset(writer_reset),
    .done(capture_done),
    .invalid(obs_invalid),
    .overflow(obs_overflow),
    .win_req(win_req),
    .win_write(win_write),
    .win_select(win_select),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .win_ack(win_ack),
    .win_rdata(win_rdata),
    .reference_enable(capture_reference_enable),
    .reference_write(capture_reference_write),
    .reference_addr(capture_reference_addr),
    .reference_wdata(capture_reference_wdata),
    .reference_rdata(reference_rdata),
    .feedback_enable(capture_feedback_enable),
    .feedback_write(capture_feedback_write),
    .feedback_addr(capture_feedback_addr),
    .feedback_wdata(capture_feedback_wdata),
    .feedback_rdata(feedback_rdata)
  );

  correlator u_correlator (
    .clk(clk_half),
    .rst_n(rst_half_n),
    .clear(run_start),
    .start(correlate_start),
    .reference_enable(correlator_reference_enable),
    .reference_addr(correlator_reference_addr),
    .reference_rdata(reference_rdata),
    .feedback_enable(correlator_feedback_enable),
    .feedback_addr(correlator_feedback_addr),
    .feedback_rdata(feedback_rdata),
    .done(correlate_done),
    .lag(corr_lag),
    .peak_i(corr_peak_i),
    .peak_q(corr_peak_q)
  );

  aligner u_aligner (
    .clk(clk_half),
    .rst_n(rst_half_n),
    .clear(run_start),
    .start(align_start),
    .lag(corr_lag),
    .peak_i(corr_peak_i),
    .peak_q(corr_peak_q),
    .passes(obs_passes),
    .step_shift(obs_step_shift),
    .tol(obs_tol),
    .reference_enable(aligner_reference_enable),
    .reference_addr(aligner_reference_addr),
    .reference_rdata(reference_rdata),
    .feedback_enable(aligner_feedback_enable),
    .feedback_write(aligner_feedback_write),
    .feedback_addr(aligner_feedback_addr),
    .feedback_wdata(aligner_feedback_wdata),
    .feedback_rdata(feedback_rdata),
    .done(align_done),
    .converged(obs_converged),
    .written_back(obs_written_back),
    .position(align_pos),
    .loop_max(align_loop)
  );

  // window ports by phase
  always_comb begin
    case (phase)
      CORRELATE: begin
        reference_enable = correlator_reference_enable;
        reference_write = 1'b0;
        reference_addr = correlator_reference_addr;
        feedback_enable = correlator_feedback_enable;
        feedback_write = 1'b0;
        feedback_addr = correlator_feedback_addr;
        feedback_wdata = capture_feedback_wdata;
      end
      ALIGN: begin
        reference_enable = aligner_reference_enable;
        reference_write = 1'b0;
        reference_addr = aligner_reference_addr;
        feedback_enable = aligner_feedback_enable;
        feedback_write = aligner_feedback_write;
        feedback_addr = aligner_feedback_addr;
        feedback_wdata = aligner_feedback_wdata;
      end
      default: begin
        reference_enable = capture_reference_enable;
        reference_write = capture_reference_write;
        reference_addr = capture_reference_addr;
        feedback_enable = capture_feedback_enable;
        feedback_write = capture_feedback_write;
        feedback_addr = capture_feedback_addr;
        feedback_wdata = capture_feedback_wdata;
      end
    endcase
  end

  assign reference_wdata = capture_reference_wdata;

  sram_sp_256x64 u_reference_window (
    .clk(clk_half),
    .enable(reference_enable),
    .write_enable(reference_write),
    .addr(reference_addr),
    .write_data(reference_wdata),
    .read_data(reference_rdata)
  );

  sram_sp_256x64 u_feedback_window (
    .clk(clk_half),
    .enable(feedback_enable),
    .write_enable(feedback_write),
    .addr(feedback_addr),
    .write_data(feedback_wdata),
    .read_data(feedback_rdata)
  );

endmodule
