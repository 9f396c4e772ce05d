module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        busy,
  input  logic [11:0] offset,
  input  logic [63:0] ref_word,
  input  logic        ref_valid,
  output logic        flush,
  input  logic        pop_valid,
  input  logic [63:0] pop_data,
  input  logic        fifo_overflow,
  input  logic        writer_reset,
  output logic        done,
  output logic        invalid,
  output logic        overflow,
  input  logic        win_req,
  input  logic        win_write,
  input  logic        win_select,
  input  logic [7:0]  win_addr,
  input  logic [63:0] win_wdata,
  output logic        win_ack,
  output logic [63:0] win_rdata,
  output logic        reference_enable,
  output logic        reference_write,
  output logic [7:0]  reference_addr,
  output logic [63:0] reference_wdata,
  input  logic [63:0] reference_rdata,
  output logic        feedback_enable,
  output logic        feedback_write,
  output logic [7:0]  feedback_addr,
  output logic [63:0] feedback_wdata,
  input  logic [63:0] feedback_rdata
);

  logic        active;
  logic [63:0] reference_hold;
  logic        reference_delay;
  logic        reference_open;
  logic [7:0]  reference_count;
  logic        reference_full;
  logic        feedback_wait;
  logic [11:0] feedback_wait_count;
  logic        feedback_taking;
  logic        feedback_open;
  logic        feedback_take;
  logic [7:0]  feedback_count;
  logic        feedback_full;
  logic        cut;
  logic        finish;
  logic        access;
  logic        read_select;

  // reference word, zero when the delay buffer flags it invalid
  always_ff @(posedge clk) begin
    reference_hold <= ref_valid ? ref_word : '0;
  end

  // reference window: words of the 256 cycles after the start
  always_ff @(posedge clk) begin
    if (!rst_n || finish) begin
      reference_delay <= 1'b0;
      reference_open <= 1'b0;
      reference_count <= '0;
    end else if (start) begin
      reference_delay <= 1'b1;
      reference_open <= 1'b0;
      reference_count <= '0;
    end else if (reference_delay) begin
      reference_delay <= 1'b0;
      reference_open <= 1'b1;
    end else if (reference_open) begin
      reference_count <= reference_count + 8'd1;
      if (reference_count == 8'd255) begin
        reference_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      reference_full <= 1'b0;
    end else if (reference_open && reference_count == 8'd255) begin
      reference_full <= 1'b1;
    end
  end

  // feedback window: opens offset cycles after the reference window
  assign feedback_open = feedback_taking || (feedback_wait && feedback_wait_count == '0);
  assign feedback_take = feedback_open && pop_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || finish) begin
      feedback_wait <= 1'b0;
      feedback_wait_count <= '0;
      feedback_taking <= 1'b0;
      feedback_count <= '0;
    end else if (start) begin
      feedback_wait <= 1'b1;
      feedback_wait_count <= offset;
      feedback_taking <= 1'b0;
      feedback_count <= '0;
    end else begin
      if (feedback_wait) begin
        if (feedback_wait_count == '0) begin
          feedback_wait <= 1'b0;
          feedback_taking <= 1'b1;
        end else begin
          feedback_wait_count <= feedback_wait_count - 12'd1;
        end
      end
      if (feedback_take) begin
        feedback_count <= feedback_count + 8'd1;
        if (feedback_count == 8'd255) begin
          feedback_taking <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      feedback_full <= 1'b0;
    end else if (feedback_take && feedback_count == 8'd255) begin
      feedback_full <= 1'b1;
    end
  end

  assign flush = start;

  // an overflow or a writer reset in the open feedback window ends the run at once
  assign cut = feedback_open && (fifo_overflow || writer_reset);
  assign finish = active && (cut || (reference_full && feedback_full));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (start) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      invalid <= 1'b0;
      overflow <= 1'b0;
    end else if (active && cut) begin
      invalid <= 1'b1;
      overflow <= fifo_overflow;
    end
  end

  // window access, served only while idle
  assign access = win_req && !busy && !start;

  // the window holds its read data until its next access, and nothing else reads it while idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_ack <= 1'b0;
    end else begin
      win_ack <= win_req;
    end
  end

  always_ff @(posedge clk) begin
    read_select <= win_select;
  end

  assign win_rdata = read_select ? feedback_rdata : reference_rdata;

  // sram ports
  always_comb begin
    reference_enable = reference_open || (access && !win_select);
    reference_write = reference_open || win_write;
    reference_addr = reference_open ? reference_count : win_addr;
    reference_wdata = reference_open ? reference_hold : win_wdata;
    feedback_enable = (active && feedback_take) || (access && win_select);
    feedback_write = active || win_write;
    feedback_addr = active ? feedback_count : win_addr;
    feedback_wdata = active ? pop_data : win_wdata;
  end

endmodule
