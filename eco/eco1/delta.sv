// the time-out as a change to release 1.2's next-state logic: each changed register takes its old
// input, masked or replaced where the time-out acts, so that the old logic stays in place
module eco1_delta (
  // register outputs of the start layout, inverted as its flops give them
  input  logic        qn_reset_half,
  input  logic        qn_obs_start,
  input  logic [1:0]  qn_phase,
  input  logic        qn_active,
  input  logic        qn_reference_full,
  input  logic        qn_feedback_full,
  input  logic        qn_feedback_wait,
  input  logic        qn_feedback_taking,
  input  logic [11:0] qn_wait_count,
  input  logic [7:0]  qn_feedback_count,
  input  logic        qn_pop_valid,
  input  logic        qn_read_run,
  input  logic        qn_overflow_sync,
  input  logic        qn_cleared_sync,
  input  logic        qn_write_run_sync,
  input  logic        qn_timeout,
  input  logic [1:0]  qn_half_state,
  input  logic        qn_request_seen,
  input  logic [1:0]  qn_request_kind,
  input  logic [2:0]  qn_request_addr,

  // old inputs of the changed registers
  input  logic        old_reference_delay,
  input  logic        old_reference_open,
  input  logic [7:0]  old_reference_count,
  input  logic        old_feedback_wait,
  input  logic        old_feedback_taking,
  input  logic [7:0]  old_feedback_count,
  input  logic [11:0] old_wait_count,
  input  logic        old_active,
  input  logic        old_done,
  input  logic        old_invalid,
  input  logic        old_overflow,
  input  logic        old_status_bit,

  // their new inputs
  output logic        new_reference_delay,
  output logic        new_reference_open,
  output logic [7:0]  new_reference_count,
  output logic        new_feedback_wait,
  output logic        new_feedback_taking,
  output logic [7:0]  new_feedback_count,
  output logic [11:0] new_wait_count,
  output logic        new_active,
  output logic        new_done,
  output logic        new_invalid,
  output logic        new_overflow,
  output logic        new_timeout,
  output logic        new_status_bit
);

  logic        rst_n;
  logic        start;
  logic        active;
  logic        waiting;
  logic        taking;
  logic [11:0] count;
  logic [7:0]  taken;
  logic        open;
  logic        take;
  logic        fifo_overflow;
  logic        writer_reset;
  logic        cut;
  logic        finish;
  logic        expire;
  logic        extra;
  logic        counting;
  logic        status_read;

  // register values
  assign rst_n = !qn_reset_half;
  assign start = !qn_obs_start && qn_phase == 2'b11;
  assign active = !qn_active;
  assign waiting = !qn_feedback_wait;
  assign taking = !qn_feedback_taking;
  assign count = ~qn_wait_count;
  assign taken = ~qn_feedback_count;

  // capture's own terms, as release 1.2 forms them
  assign open = taking || (waiting && count == '0);
  assign take = open && !qn_pop_valid;
  assign fifo_overflow = !qn_read_run && !qn_overflow_sync;
  assign writer_reset = !qn_read_run && !(!qn_cleared_sync && !qn_write_run_sync);
  assign cut = open && (fifo_overflow || writer_reset);
  assign finish = active && (cut || (!qn_reference_full && !qn_feedback_full));

  // the time-out, and the run's end that it adds
  assign expire = taking && count == 12'd1 && !(take && taken == 8'd255);
  assign extra = active && expire;

  // every register that the run's end clears
  assign new_reference_delay = old_reference_delay && !extra;
  assign new_reference_open = old_reference_open && !extra;
  assign new_reference_count = old_reference_count & {8{!extra}};
  assign new_feedback_wait = old_feedback_wait && !extra;
  assign new_feedback_taking = old_feedback_taking && !extra;
  assign new_feedback_count = old_feedback_count & {8{!extra}};

  // the wait counter runs on through the open window
  assign counting = rst_n && !finish && !start && (waiting || taking);
  assign new_wait_count = extra ? 12'd0 : (counting ? count - 12'd1 : old_wait_count);

  assign new_active = old_active && !(extra && !start);
  assign new_done = old_done || (rst_n && extra);

  // status of the run
  assign new_invalid = old_invalid || (rst_n && !start && extra);
  assign new_overflow = old_overflow && !(rst_n && !start && extra && !cut);
  assign new_timeout = rst_n && !start && (extra || !qn_timeout);

  // OBS_STATUS[6] in a status read of address 0
  assign status_read = qn_half_state == 2'b11 && !qn_request_seen && qn_request_kind == 2'b11;
  assign new_status_bit = old_status_bit || (status_read && qn_request_addr == 3'b111 && !qn_timeout);

endmodule
