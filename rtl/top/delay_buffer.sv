module delay_buffer (
  input  logic         clk_half,
  input  logic         rst_half_n,
  input  logic [63:0]  write_word,
  input  logic         write_valid,
  input  logic [7:0]   lane_apply,
  input  logic [55:0]  lane_delay,
  input  logic [79:0]  lane_frac,
  input  logic [127:0] lane_coef_i,
  input  logic [127:0] lane_coef_q,
  input  logic [7:0]   lane_enable,
  input  logic [2:0]   obs_ref_lane,
  output logic [511:0] rd_data,
  output logic [7:0]   rd_valid,
  output logic [7:0]   rd_update,
  output logic [79:0]  cfg_frac_delay,
  output logic [7:0]   cfg_odd,
  output logic [127:0] cfg_coef_i,
  output logic [127:0] cfg_coef_q,
  output logic [7:0]   cfg_enable,
  output logic [63:0]  ref_word,
  output logic         ref_valid
);

  logic [5:0]        write_pointer;
  logic [63:0]       flags;
  logic [63:0]       bypass_word;
  logic [7:0][63:0]  next_data;
  logic [7:0]        next_valid;

  // write side
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      write_pointer <= 6'd0;
      flags <= '0;
    end else begin
      write_pointer <= write_pointer + 6'd1;
      flags[write_pointer] <= write_valid;
    end
  end

  // word written this cycle
  always_ff @(posedge clk_half) begin
    bypass_word <= write_word;
  end

  // read side
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    delay_read u_read (
      .clk_half(clk_half),
      .rst_half_n(rst_half_n),
      .write_pointer(write_pointer),
      .write_word(write_word),
      .write_valid(write_valid),
      .flags(flags),
      .bypass_word(bypass_word),
      .apply(lane_apply[lane]),
      .delay(lane_delay[lane*7 +: 7]),
      .frac(lane_frac[lane*10 +: 10]),
      .coef_i(lane_coef_i[lane*16 +: 16]),
      .coef_q(lane_coef_q[lane*16 +: 16]),
      .enable(lane_enable[lane]),
      .next_data(next_data[lane]),
      .next_valid(next_valid[lane]),
      .rd_data(rd_data[lane*64 +: 64]),
      .rd_valid(rd_valid[lane]),
      .rd_update(rd_update[lane]),
      .cfg_frac_delay(cfg_frac_delay[lane*10 +: 10]),
      .cfg_odd(cfg_odd[lane]),
      .cfg_coef_i(cfg_coef_i[lane*16 +: 16]),
      .cfg_coef_q(cfg_coef_q[lane*16 +: 16]),
      .cfg_enable(cfg_enable[lane])
    );
  end

  // reference lane for the observation path, in step with the lane ports
  always_ff @(posedge clk_half) begin
    ref_word <= next_data[obs_ref_lane];
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      ref_valid <= 1'b0;
    end else begin
      ref_valid <= next_valid[obs_ref_lane];
    end
  end

endmodule
