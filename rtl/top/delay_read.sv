module delay_read (
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic [5:0]  write_pointer,
  input  logic [63:0] write_word,
  input  logic        write_valid,
  input  logic [63:0] flags,
  input  logic [63:0] bypass_word,
  input  logic        apply,
  input  logic [6:0]  delay,
  input  logic [9:0]  frac,
  input  logic [15:0] coef_i,
  input  logic [15:0] coef_q,
  input  logic        enable,
  output logic [63:0] next_data,
  output logic        next_valid,
  output logic [63:0] rd_data,
  output logic        rd_valid,
  output logic        rd_update,
  output logic [9:0]  cfg_frac_delay,
  output logic        cfg_odd,
  output logic [15:0] cfg_coef_i,
  output logic [15:0] cfg_coef_q,
  output logic        cfg_enable
);

  logic [5:0]  read_pointer;
  logic        bypass;
  logic        update_read;
  logic        update_data;
  logic        take_bypass;
  logic        take_memory;
  logic [63:0] read_data;

  // read pointer
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      read_pointer <= 6'd0;
      bypass <= 1'b1;
      update_read <= 1'b0;
    end else begin
      update_read <= apply;
      if (apply) begin
        read_pointer <= write_pointer + 6'd1 - delay[6:1];
        bypass <= (delay[6:1] == 6'd0);
      end else begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  // buffer memory
  // a read of the address being written is undefined, so the lane then takes the bypass word instead
  sram_rf_64x64 u_sram (
    .clk(clk_half),
    .write_enable(1'b1),
    .write_addr(write_pointer),
    .write_data(write_word),
    .read_enable(~bypass),
    .read_addr(read_pointer),
    .read_data(read_data)
  );

  // selects, aligned with the read data
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      take_bypass <= 1'b0;
      take_memory <= 1'b0;
      update_data <= 1'b0;
    end else begin
      take_bypass <= bypass & write_valid;
      take_memory <= ~bypass & flags[read_pointer];
      update_data <= update_read;
    end
  end

  // words without a flag are zero, also those never written since reset
  assign next_data = ({64{take_bypass}} & bypass_word) | ({64{take_memory}} & read_data);
  assign next_valid = take_bypass | take_memory;

  // lane port registers
  always_ff @(posedge clk_half) begin
    rd_data <= next_data;
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      rd_valid <= 1'b0;
      rd_update <= 1'b0;
      cfg_odd <= 1'b0;
      cfg_enable <= 1'b0;
    end else begin
      rd_valid <= next_valid;
      rd_update <= update_data;
      if (update_data) begin
        cfg_odd <= delay[0];
        cfg_enable <= enable;
      end
    end
  end

  // sampled two cycles after the apply, so the register file must hold its applied values that long
  always_ff @(posedge clk_half) begin
    if (update_data) begin
      cfg_frac_delay <= frac;
      cfg_coef_i <= coef_i;
      cfg_coef_q <= coef_q;
    end
  end

endmodule
