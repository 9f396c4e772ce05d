`timescale 1ns / 1ps

// stands for the clocks module in the divider phase simulation, around the whole top
module clocks (
  input  logic clk_dac,
  input  logic clk_obs,
  input  logic clk_thru,
  input  logic hclk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_dac_n,
  input  logic rst_thru_n,
  output logic clk_dac_gated,
  output logic clk_half,
  output logic clk_qtr,
  output logic clk_obs_muxed,
  output logic clk_thru_muxed,
  output logic hclk_muxed,
  output logic rst_half_n,
  output logic rst_qtr_n,
  output logic rst_thru_sync_n
);

  logic [383:0] dac_data;
  logic [7:0]   dac_valid;
  logic [7:0]   dac_clk_out;
  logic         beam_clk_qtr;
  logic [255:0] thru_out;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  logic         counter_run;
  logic         counter_was_running = 1'b0;
  bit           release_due = 1'b0;
  int           releases = 0;

  // the other resets are held, and the data inputs idle
  ttd_top top (
    .clk_dac(clk_dac),
    .dac_data(dac_data),
    .dac_valid(dac_valid),
    .dac_clk_out(dac_clk_out),
    .beam_data(128'd0),
    .beam_valid(1'b0),
    .beam_clk_qtr(beam_clk_qtr),
    .clk_thru(clk_thru),
    .thru_in(256'd0),
    .thru_out(thru_out),
    .thru_clk_out(clk_thru_muxed),
    .clk_obs(clk_obs),
    .obs_data(64'd0),
    .obs_valid(1'b0),
    .hclk(hclk),
    .ahb_hresetn(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .rst_dac_n(rst_dac_n),
    .rst_obs_n(1'b0),
    .rst_thru_n(rst_thru_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // the flattened netlist keeps the divider's instance names; the synchronizers' flops have only QN
  assign clk_dac_gated = top.\u_clocks.u_divider.u_gate_dac.u_icg .GCLK;
  assign clk_half = top.\u_clocks.u_divider.u_gate_half.u_icg .GCLK;
  assign clk_qtr = top.\u_clocks.u_divider.u_gate_qtr.u_icg .GCLK;
  assign rst_half_n = ~top.\u_clocks.u_reset_half.stage2$_DFF_PN0_ .QN;
  assign rst_qtr_n = ~top.\u_clocks.u_reset_qtr.stage2$_DFF_PN0_ .QN;
  assign counter_run = ~top.\u_clocks.u_divider.u_reset_sync.stage2$_DFF_PN0_ .QN;
  assign clk_obs_muxed = 1'b0;
  assign hclk_muxed = 1'b0;
  assign rst_thru_sync_n = 1'b0;

  // the divided clocks rise on the clk_dac edge after the one that releases the counter's synchronizer
  always @(posedge clk_dac) begin
    #0.1;
    if (release_due) begin
      release_due = 1'b0;
      if (clk_half !== 1'b1 || clk_qtr !== 1'b1)
        $error("clk_half %b and clk_qtr %b on the clk_dac edge after the counter's release", clk_half, clk_qtr);
      else
        $display("release %0d: counter synchronizer released, clk_half and clk_qtr rose on the next clk_dac edge", releases);
    end
    if (counter_run === 1'b1 && counter_was_running !== 1'b1) begin
      releases++;
      release_due = 1'b1;
      if (clk_half !== 1'b0 || clk_qtr !== 1'b0)
        $error("divided clocks high on the clk_dac edge that releases the counter");
    end
    counter_was_running = counter_run;
  end

endmodule
