# the delta's ports in the start layout: a register's output pin, a changed register's old input
# (the net on its D pin before the patch), or the input that a new output drives
# port                      kind      register                                              pin  bits
qn_reset_half               output    u_clocks.u_reset_half.stage2                          QN
qn_obs_start                output    u_regfile.u_access_handshake.obs_start                QN
qn_phase[*]                 output    u_obs_path.phase[*]                                   QN   2
qn_active                   output    u_obs_path.u_capture.active                           QN
qn_reference_full           output    u_obs_path.u_capture.reference_full                   QN
qn_feedback_full            output    u_obs_path.u_capture.feedback_full                    QN
qn_feedback_wait            output    u_obs_path.u_capture.feedback_wait                    QN
qn_feedback_taking          output    u_obs_path.u_capture.feedback_taking                  QN
qn_wait_count[*]            output    u_obs_path.u_capture.feedback_wait_count[*]           QN   12
qn_feedback_count[*]        output    u_obs_path.u_capture.feedback_count[*]                QN   8
qn_pop_valid                output    u_obs_path.u_fifo.pop_valid                           QN
qn_read_run                 output    u_obs_path.u_fifo.rd_run                              QN
qn_overflow_sync            output    u_obs_path.u_fifo.u_overflow_sync.stage2              QN
qn_cleared_sync             output    u_obs_path.u_fifo.u_cleared_sync.stage2               QN
qn_write_run_sync           output    u_obs_path.u_fifo.u_wr_run_sync.stage2                QN
qn_timeout                  output    u_obs_path.u_capture.timeout                          QN
qn_half_state[*]            output    u_regfile.u_access_handshake.half_state[*]            QN   2
qn_request_seen             output    u_regfile.u_access_handshake.u_request_sync.stage2    QN
qn_request_kind[*]          output    u_regfile.u_access_handshake.request_kind[*]          QN   2
qn_request_addr[*]          output    u_regfile.u_access_handshake.request_addr[*]          QN   3
old_reference_delay         old       u_obs_path.u_capture.reference_delay                  D
old_reference_open          old       u_obs_path.u_capture.reference_open                   D
old_reference_count[*]      old       u_obs_path.u_capture.reference_count[*]               D    8
old_feedback_wait           old       u_obs_path.u_capture.feedback_wait                    D
old_feedback_taking         old       u_obs_path.u_capture.feedback_taking                  D
old_feedback_count[*]       old       u_obs_path.u_capture.feedback_count[*]                D    8
old_wait_count[*]           old       u_obs_path.u_capture.feedback_wait_count[*]           D    12
old_active                  old       u_obs_path.u_capture.active                           D
old_done                    old       u_obs_path.u_capture.done                             D
old_invalid                 old       u_obs_path.u_capture.invalid                          D
old_overflow                old       u_obs_path.u_capture.overflow                         D
old_status_bit              old       u_regfile.u_access_handshake.half_read_data[6]        D
new_reference_delay         new       u_obs_path.u_capture.reference_delay                  D
new_reference_open          new       u_obs_path.u_capture.reference_open                   D
new_reference_count[*]      new       u_obs_path.u_capture.reference_count[*]               D    8
new_feedback_wait           new       u_obs_path.u_capture.feedback_wait                    D
new_feedback_taking         new       u_obs_path.u_capture.feedback_taking                  D
new_feedback_count[*]       new       u_obs_path.u_capture.feedback_count[*]                D    8
new_wait_count[*]           new       u_obs_path.u_capture.feedback_wait_count[*]           D    12
new_active                  new       u_obs_path.u_capture.active                           D
new_done                    new       u_obs_path.u_capture.done                             D
new_invalid                 new       u_obs_path.u_capture.invalid                          D
new_overflow                new       u_obs_path.u_capture.overflow                         D
new_timeout                 new       u_obs_path.u_capture.timeout                          D
new_status_bit              new       u_regfile.u_access_handshake.half_read_data[6]        D
