module lane_shadow (
  input  logic           hclk,
  input  logic           ahb_hresetn,
  input  logic           write,
  input  logic [2:0]     lane,
  input  logic [1:0]     field,
  input  logic [31:0]    write_data,
  output logic [31:0]    read_data,
  output logic [8*50-1:0] shadow
);

  localparam logic [1:0] FIELD_DELAY = 2'd0;
  localparam logic [1:0] FIELD_COEF = 2'd1;
  localparam logic [1:0] FIELD_CTRL = 2'd2;

  logic [6:0]  delay [8];
  logic [9:0]  frac [8];
  logic [15:0] coef_i [8];
  logic [15:0] coef_q [8];
  logic        enable [8];

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      for (int i = 0; i < 8; i++) begin
        delay[i] <= 7'd0;
        frac[i] <= 10'd0;
        coef_i[i] <= 16'h4000;
        coef_q[i] <= 16'h0000;
        enable[i] <= 1'b0;
      end
    end else if (write) begin
      case (field)
        FIELD_DELAY: begin
          delay[lane] <= write_data[6:0];
          frac[lane] <= write_data[25:16];
        end
        FIELD_COEF: begin
          coef_i[lane] <= write_data[15:0];
          coef_q[lane] <= write_data[31:16];
        end
        FIELD_CTRL: begin
          enable[lane] <= write_data[0];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    case (field)
      FIELD_DELAY: read_data = {6'd0, frac[lane], 9'd0, delay[lane]};
      FIELD_COEF: read_data = {coef_q[lane], coef_i[lane]};
      FIELD_CTRL: read_data = {31'd0, enable[lane]};
      default: read_data = 32'd0;
    endcase
  end

  // lane i: delay, frac, coef_i, coef_q, enable from bit 0 up
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      shadow[i*50 +: 50] = {enable[i], coef_q[i], coef_i[i], frac[i], delay[i]};
    end
  end

endmodule
