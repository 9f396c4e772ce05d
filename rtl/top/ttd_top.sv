module ttd_top (
  input  logic         clk_dac,
  output logic [383:0] dac_data,
  output logic [7:0]   dac_valid,
  output logic [7:0]   dac_clk_out,
  input  logic [127:0] beam_data,
  input  logic         beam_valid,
  output logic         beam_clk_qtr,
  input  logic         clk_thru,
  input  logic [255:0] thru_in,
  output logic [255:0] thru_out,
  output logic         thru_clk_out,
  input  logic         clk_obs,
  input  logic [63:0]  obs_data,
  input  logic         obs_valid,
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         rst_dac_n,
  input  logic         rst_obs_n,
  input  logic         rst_thru_n,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic clk_dac_gated;
  logic clk_half;
  logic clk_qtr;
  logic clk_obs_muxed;
  logic clk_thru_muxed;
  logic hclk_muxed;
  logic rst_half_n;
  logic rst_qtr_n;
  logic rst_thru_sync_n;

  logic [63:0] write_word;
  logic        write_valid;

  logic [7:0]   lane_apply;
  logic [55:0]  lane_delay;
  logic [79:0]  lane_frac;
  logic [127:0] lane_coef_i;
  logic [127:0] lane_coef_q;
  logic [7:0]   lane_enable;

  logic [511:0] rd_data;
  logic [7:0]   rd_valid;
  logic [7:0]   rd_update;
  logic [79:0]  cfg_frac_delay;
  logic [7:0]   cfg_odd;
  logic [127:0] cfg_coef_i;
  logic [127:0] cfg_coef_q;
  logic [7:0]   cfg_enable;
  logic [31:0]  lane_scan_in;
  logic [31:0]  lane_scan_out;

  logic [63:0] ref_word;
  logic        ref_valid;

  logic        obs_start;
  logic [2:0]  obs_ref_lane;
  logic        obs_align_enable;
  logic [3:0]  obs_passes;
  logic [4:0]  obs_step_shift;
  logic [11:0] obs_offset;
  logic [11:0] obs_tol;

  logic        win_req;
  logic        win_write;
  logic        win_select;
  logic [7:0]  win_addr;
  logic [63:0] win_wdata;
  logic        win_ack;
  logic [63:0] win_rdata;

  logic        obs_busy;
  logic        obs_done;
  logic        obs_invalid;
  logic        obs_overflow;
  logic        obs_converged;
  logic        obs_written_back;
  logic [4:0]  corr_lag;
  logic [25:0] corr_peak_i;
  logic [25:0] corr_peak_q;
  logic [31:0] align_pos;
  logic [7:0]  align_loop;

  // clocks and resets
  clocks u_clocks (
    .clk_dac(clk_dac),
    .clk_obs(clk_obs),
    .clk_thru(clk_thru),
    .hclk(hclk),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_dac_n(rst_dac_n),
    .rst_thru_n(rst_thru_n),
    .clk_dac_gated(clk_dac_gated),
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .clk_obs_muxed(clk_obs_muxed),
    .clk_thru_muxed(clk_thru_muxed),
    .hclk_muxed(hclk_muxed),
    .rst_half_n(rst_half_n),
    .rst_qtr_n(rst_qtr_n),
    .rst_thru_sync_n(rst_thru_sync_n)
  );

  // forwarded clocks
  assign beam_clk_qtr = clk_qtr;
  assign thru_clk_out = clk_thru_muxed;

  // transmit path
  beam_in u_beam_in (
    .clk_qtr(clk_qtr),
    .rst_qtr_n(rst_qtr_n),
    .clk_half(clk_half),
    .rst_half_n(rst_half_n),
    .beam_data(beam_data),
    .beam_valid(beam_valid),
    .word(write_word),
    .word_valid(write_valid)
  );

  delay_buffer u_delay_buffer (
    .clk_half(clk_half),
    .rst_half_n(rst_half_n),
    .write_word(write_word),
    .write_valid(write_valid),
    .lane_apply(lane_apply),
    .lane_delay(lane_delay),
    .lane_frac(lane_frac),
    .lane_coef_i(lane_coef_i),
    .lane_coef_q(lane_coef_q),
    .lane_enable(lane_enable),
    .obs_ref_lane(obs_ref_lane),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .rd_update(rd_update),
    .cfg_frac_delay(cfg_frac_delay),
    .cfg_odd(cfg_odd),
    .cfg_coef_i(cfg_coef_i),
    .cfg_coef_q(cfg_coef_q),
    .cfg_enable(cfg_enable),
    .ref_word(ref_word),
    .ref_valid(ref_valid)
  );

  // scan chains through the lanes
  assign lane_scan_in[3:0] = {lane_scan_out[2], scan_in[1], lane_scan_out[0], scan_in[0]};
  assign scan_out[1:0] = {lane_scan_out[3], lane_scan_out[1]};

  assign lane_scan_in[7:4] = {lane_scan_out[6], scan_in[3], lane_scan_out[4], scan_in[2]};
  assign scan_out[3:2] = {lane_scan_out[7], lane_scan_out[5]};

  assign lane_scan_in[11:8] = {lane_scan_out[10], scan_in[5], lane_scan_out[8], scan_in[4]};
  assign scan_out[5:4] = {lane_scan_out[11], lane_scan_out[9]};

  assign lane_scan_in[15:12] = {lane_scan_out[14], scan_in[7], lane_scan_out[12], scan_in[6]};
  assign scan_out[7:6] = {lane_scan_out[15], lane_scan_out[13]};

  assign lane_scan_in[19:16] = {lane_scan_out[18], scan_in[9], lane_scan_out[16], scan_in[8]};
  assign scan_out[9:8] = {lane_scan_out[19], lane_scan_out[17]};

  assign lane_scan_in[23:20] = {lane_scan_out[22], scan_in[11], lane_scan_out[20], scan_in[10]};
  assign scan_out[11:10] = {lane_scan_out[23], lane_scan_out[21]};

  assign lane_scan_in[27:24] = {lane_scan_out[26], scan_in[13], lane_scan_out[24], scan_in[12]};
  assign scan_out[13:12] = {lane_scan_out[27], lane_scan_out[25]};

  assign lane_scan_in[31:28] = {lane_scan_out[30], scan_in[15], lane_scan_out[28], scan_in[14]};
  assign scan_out[15:14] = {lane_scan_out[31], lane_scan_out[29]};

  // element lanes
  ttd_lane u_lane0 (
    .clk_dac(clk_dac_gated),
    .clk_half(clk_half),
    .lane_rst_n(rst_dac_n),
    .rd_data(rd_data[63:0]),
    .rd_valid(rd_valid[0]),
    .rd_update(rd_update[0]),
    .cfg_frac_delay(cfg_frac_delay[9:0]),
    .cfg_odd(cfg_odd[0]),
    .cfg_coef_i(cfg_coef_i[15:0]),
    .cfg_coef_q(cfg_coef_q[15:0]),
    .cfg_enable(cfg_enable[0]),
    .dac_data(dac_data[47:0]),
    .dac_valid(dac_valid[0]),
    .dac_clk_out(dac_clk_out[0]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[3:0]),
    .scan_out(lane_scan_out[3:0])
  );

  ttd_lane u_lane1 (
    .clk_dac(clk_dac_gated),
    .clk_half(clk_half),
    .lane_rst_n(rst_dac_n),
    .rd_data(rd_data[127:64]),
    .rd_valid(rd_valid[1]),
    .rd_update(rd_update[1]),
    .cfg_frac_delay(cfg_frac_delay[19:10]),
    .cfg_odd(cfg_odd[1]),
    .cfg_coef_i(cfg_coef_i[31:16]),
    .cfg_coef_q(cfg_coef_q[31:16]),
    .cfg_enable(cfg_enable[1]),
    .dac_data(dac_data[95:48]),
    .dac_valid(dac_valid[1]),
    .dac_clk_out(dac_clk_out[1]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[7:4]),
    .scan_out(lane_scan_out[7:4])
  );

  ttd_lane u_lane2 (
    .clk_dac(clk_dac_gated),
    .clk_half(clk_half),
    .lane_rst_n(rst_dac_n),
    .rd_data(rd_data[191:128]),
    .rd_valid(rd_valid[2]),
    .rd_update(rd_update[2]),
    .cfg_frac_delay(cfg_frac_delay[29:20]),
    .cfg_odd(cfg_odd[2]),
    .cfg_coef_i(cfg_coef_i[47:32]),
    .cfg_coef_q(cfg_coef_q[47:32]),
    .cfg_enable(cfg_enable[2]),
    .dac_data(dac_data[143:96]),
    .dac_valid(dac_valid[2]),
    .dac_clk_out(dac_clk_out[2]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[11:8]),
    .scan_out(lane_scan_out[11:8])
  );

  ttd_lane u_lane3 (
    .clk_dac(clk_dac_gated),
    .clk_half(clk_half),
    .lane_rst_n(rst_dac_n),
    .rd_data(rd_data[255:192]),
    .rd_valid(rd_valid[3]),
    .rd_update(rd_update[3]),
    .cfg_frac_delay(cfg_frac_delay[39:30]),
    .cfg_odd(cfg_odd[3]),
    .cfg_coef_i(cfg_coef_i[63:48]),
    .cfg_coef_q(cfg_coef_q[63:48]),
    .cfg_enable(cfg_enable[3]),
    .dac_data(dac_data[191:144]),
    .dac_valid(dac_valid[3]),
    .dac_clk_out(dac_clk_out[3]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[15:12]),
    .scan_out(lane_scan_out[15:12])
  );

  ttd_lane u_lane4 (
    .clk_dac(clk_dac_gated),
    .clk_half(clk_half),
    .lane_rst_n(rst_dac_n),
    .rd_data(rd_data[319:256]),
    .rd_valid(rd_valid[4]),
    .rd_update(rd_update[4]),
    .cfg_frac_delay(cfg_frac_delay[49:40]),
    .cfg_odd(cfg_odd[4]),
    .cfg_coef_i(cfg_coef_i[79:64]),
    .cfg_coef_q(cfg_coef_q[79:64]),
    .cfg_enable(cfg_enable[4]),
    .dac_data(dac_data[239:192]),
    .dac_valid(dac_valid[4]),
    .dac_clk_out(dac_clk_out[4]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[19:16]),
    .scan_out(lane_scan_out[19:16])
  );

  ttd_lane u_lane5 (
    .clk_dac(clk_dac_gated),
    .clk_half(clk_half),
    .lane_rst_n(rst_dac_n),
    .rd_data(rd_data[383:320]),
    .rd_valid(rd_valid[5]),
    .rd_update(rd_update[5]),
    .cfg_frac_delay(cfg_frac_delay[59:50]),
    .cfg_odd(cfg_odd[5]),
    .cfg_coef_i(cfg_coef_i[95:80]),
    .cfg_coef_q(cfg_coef_q[95:80]),
    .cfg_enable(cfg_enable[5]),
    .dac_data(dac_data[287:240]),
    .dac_valid(dac_valid[5]),
    .dac_clk_out(dac_clk_out[5]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[23:20]),
    .scan_out(lane_scan_out[23:20])
  );

  ttd_lane u_lane6 (
    .clk_dac(clk_dac_gated),
    .clk_half(clk_half),
    .lane_rst_n(rst_dac_n),
    .rd_data(rd_data[447:384]),
    .rd_valid(rd_valid[6]),
    .rd_update(rd_update[6]),
    .cfg_frac_delay(cfg_frac_delay[69:60]),
    .cfg_odd(cfg_odd[6]),
    .cfg_coef_i(cfg_coef_i[111:96]),
    .cfg_coef_q(cfg_coef_q[111:96]),
    .cfg_enable(cfg_enable[6]),
    .dac_data(dac_data[335:288]),
    .dac_valid(dac_valid[6]),
    .dac_clk_out(dac_clk_out[6]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[27:24]),
    .scan_out(lane_scan_out[27:24])
  );

  ttd_lane u_lane7 (
    .clk_dac(clk_dac_gated),
    .clk_half(clk_half),
    .lane_rst_n(rst_dac_n),
    .rd_data(rd_data[511:448]),
    .rd_valid(rd_valid[7]),
    .rd_update(rd_update[7]),
    .cfg_frac_delay(cfg_frac_delay[79:70]),
    .cfg_odd(cfg_odd[7]),
    .cfg_coef_i(cfg_coef_i[127:112]),
    .cfg_coef_q(cfg_coef_q[127:112]),
    .cfg_enable(cfg_enable[7]),
    .dac_data(dac_data[383:336]),
    .dac_valid(dac_valid[7]),
    .dac_clk_out(dac_clk_out[7]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[31:28]),
    .scan_out(lane_scan_out[31:28])
  );

  // register file
  regfile u_regfile (
    .hclk(hclk_muxed),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .clk_half(clk_half),
    .rst_half_n(rst_half_n),
    .lane_apply(lane_apply),
    .lane_delay(lane_delay),
    .lane_frac(lane_frac),
    .lane_coef_i(lane_coef_i),
    .lane_coef_q(lane_coef_q),
    .lane_enable(lane_enable),
    .obs_start(obs_start),
    .obs_ref_lane(obs_ref_lane),
    .obs_align_enable(obs_align_enable),
    .obs_passes(obs_passes),
    .obs_step_shift(obs_step_shift),
    .obs_offset(obs_offset),
    .obs_tol(obs_tol),
    .win_req(win_req),
    .win_write(win_write),
    .win_select(win_select),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .win_ack(win_ack),
    .win_rdata(win_rdata),
    .obs_busy(obs_busy),
    .obs_done(obs_done),
    .obs_invalid(obs_invalid),
    .obs_overflow(obs_overflow),
    .obs_converged(obs_converged),
    .obs_written_back(obs_written_back),
    .corr_lag(corr_lag),
    .corr_peak_i(corr_peak_i),
    .corr_peak_q(corr_peak_q),
    .align_pos(align_pos),
    .align_loop(align_loop)
  );

  // observation path
  obs_path u_obs_path (
    .clk_half(clk_half),
    .rst_half_n(rst_half_n),
    .clk_obs(clk_obs_muxed),
    .rst_obs_arst_n(rst_obs_n),
    .obs_data(obs_data),
    .obs_valid(obs_valid),
    .ref_word(ref_word),
    .ref_valid(ref_valid),
    .obs_start(obs_start),
    .obs_ref_lane(obs_ref_lane),
    .obs_align_enable(obs_align_enable),
    .obs_passes(obs_passes),
    .obs_step_shift(obs_step_shift),
    .obs_offset(obs_offset),
    .obs_tol(obs_tol),
    .win_req(win_req),
    .win_write(win_write),
    .win_select(win_select),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .win_ack(win_ack),
    .win_rdata(win_rdata),
    .obs_busy(obs_busy),
    .obs_done(obs_done),
    .obs_invalid(obs_invalid),
    .obs_overflow(obs_overflow),
    .obs_converged(obs_converged),
    .obs_written_back(obs_written_back),
    .corr_lag(corr_lag),
    .corr_peak_i(corr_peak_i),
    .corr_peak_q(corr_peak_q),
    .align_pos(align_pos),
    .align_loop(align_loop)
  );

  // pass-through
  passthru u_passthru (
    .clk_thru(clk_thru_muxed),
    .rst_thru_n(rst_thru_sync_n),
    .thru_in(thru_in),
    .thru_out(thru_out)
  );

endmodule
