module regfile (
  input  logic            hclk,
  input  logic            ahb_hresetn,
  input  logic            ahb_hsel,
  input  logic [15:0]     ahb_haddr,
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic [31:0]     ahb_hrdata,
  output logic            ahb_hreadyout,
  output logic            ahb_hresp,

  input  logic            clk_half,
  input  logic            rst_half_n,
  output logic [7:0]      lane_apply,
  output logic [8*7-1:0]  lane_delay,
  output logic [8*10-1:0] lane_frac,
  output logic [8*16-1:0] lane_coef_i,
  output logic [8*16-1:0] lane_coef_q,
  output logic [7:0]      lane_enable,
  output logic            obs_start,
  output logic [2:0]      obs_ref_lane,
  output logic            obs_align_enable,
  output logic [3:0]      obs_passes,
  output logic [4:0]      obs_step_shift,
  output logic [11:0]     obs_offset,
  output logic [11:0]     obs_tol,
  output logic            win_req,
  output logic            win_write,
  output logic            win_select,
  output logic [7:0]      win_addr,
  output logic [63:0]     win_wdata,
  input  logic            win_ack,
  input  logic [63:0]     win_rdata,
  input  logic            obs_busy,
  input  logic            obs_done,
  input  logic            obs_invalid,
  input  logic            obs_overflow,
  input  logic            obs_converged,
  input  logic            obs_written_back,
  input  logic [4:0]      corr_lag,
  input  logic [25:0]     corr_peak_i,
  input  logic [25:0]     corr_peak_q,
  input  logic [31:0]     align_pos,
  input  logic [7:0]      align_loop
);

  logic            half_reset;
  logic            half_stopped;
  logic            half_tick;

  logic            shadow_write;
  logic [2:0]      shadow_lane;
  logic [1:0]      shadow_field;
  logic [31:0]     shadow_read_data;
  logic [8*50-1:0] shadow;
  logic            update_write;
  logic            update_pending;

  logic            access_issue;
  logic [1:0]      access_kind;
  logic [9:0]      access_addr;
  logic [63:0]     access_data;
  logic            access_idle;
  logic            access_done;
  logic            access_cut;
  logic [31:0]     access_read_data;
  logic            abandoned;
  logic            engine_busy;

  half_monitor u_half_monitor (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .clk_half(clk_half),
    .rst_half_n(rst_half_n),
    .half_reset(half_reset),
    .half_stopped(half_stopped),
    .half_tick(half_tick)
  );

  ahb_slave u_ahb_slave (
    .hclk(hclk),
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
    .shadow_write(shadow_write),
    .shadow_lane(shadow_lane),
    .shadow_field(shadow_field),
    .shadow_read_data(shadow_read_data),
    .update_write(update_write),
    .update_pending(update_pending),
    .access_issue(access_issue),
    .access_kind(access_kind),
    .access_addr(access_addr),
    .access_data(access_data),
    .access_idle(access_idle),
    .access_done(access_done),
    .access_cut(access_cut),
    .access_read_data(access_read_data),
    .abandoned(abandoned),
    .engine_busy(engine_busy),
    .half_reset(half_reset),
    .half_stopped(half_stopped)
  );

  lane_shadow u_lane_shadow (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .write(shadow_write),
    .lane(shadow_lane),
    .field(shadow_field),
    .write_data(ahb_hwdata),
    .read_data(shadow_read_data),
    .shadow(shadow)
  );

  update_handshake u_update_handshake (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .update_write(update_write),
    .update_mask(ahb_hwdata[7:0]),
    .shadow(shadow),
    .half_reset(half_reset),
    .half_tick(half_tick),
    .update_pending(update_pending),
    .clk_half(clk_half),
    .rst_half_n(rst_half_n),
    .lane_apply(lane_apply),
    .lane_delay(lane_delay),
    .lane_frac(lane_frac),
    .lane_coef_i(lane_coef_i),
    .lane_coef_q(lane_coef_q),
    .lane_enable(lane_enable)
  );

  access_handshake u_access_handshake (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .issue(access_issue),
    .issue_kind(access_kind),
    .issue_addr(access_addr),
    .issue_data(access_data),
    .half_reset(half_reset),
    .half_stopped(half_stopped),
    .half_tick(half_tick),
    .idle(access_idle),
    .done(access_done),
    .cut(access_cut),
    .read_data(access_read_data),
    .abandoned(abandoned),
    .engine_busy(engine_busy),
    .clk_half(clk_half),
    .rst_half_n(rst_half_n),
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

endmodule
