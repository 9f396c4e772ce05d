module ahb_slave (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        shadow_write,
  output logic [2:0]  shadow_lane,
  output logic [1:0]  shadow_field,
  input  logic [31:0] shadow_read_data,
  output logic        update_write,
  input  logic        update_pending,

  output logic        access_issue,
  output logic [1:0]  access_kind,
  output logic [9:0]  access_addr,
  output logic [63:0] access_data,
  input  logic        access_idle,
  input  logic        access_done,
  input  logic        access_cut,
  input  logic [31:0] access_read_data,
  input  logic        abandoned,
  input  logic        engine_busy,
  input  logic        half_reset,
  input  logic        half_stopped
);

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h4754_0001;

  localparam logic [3:0] WORD_ID = 4'd0;
  localparam logic [3:0] WORD_STATUS = 4'd1;
  localparam logic [3:0] WORD_UPDATE = 4'd2;
  localparam logic [3:0] WORD_OBS_CTRL = 4'd4;
  localparam logic [3:0] WORD_OBS_OFFSET = 4'd5;
  localparam logic [3:0] WORD_OBS_TOL = 4'd6;
  localparam logic [3:0] WORD_OBS_CMD = 4'd7;
  localparam logic [3:0] WORD_OBS_STATUS = 4'd8;
  localparam logic [3:0] WORD_ALIGN_LOOP = 4'd13;

  localparam logic [1:0] KIND_STATUS = 2'd0;
  localparam logic [1:0] KIND_COMMAND = 2'd1;
  localparam logic [1:0] KIND_WINDOW_READ = 2'd2;
  localparam logic [1:0] KIND_WINDOW_WRITE = 2'd3;

  localparam logic [2:0] STATE_READY = 3'd0;
  localparam logic [2:0] STATE_ERROR = 3'd1;
  localparam logic [2:0] STATE_ERROR_END = 3'd2;
  localparam logic [2:0] STATE_QUEUE = 3'd3;
  localparam logic [2:0] STATE_WAIT = 3'd4;
  localparam logic [2:0] STATE_DONE = 3'd5;

  logic        start;
  logic        size_ok;
  logic [3:0]  word;
  logic        low_block;
  logic        lane_block;
  logic        window;
  logic        low_mapped;
  logic        mapped;
  logic        half_read;
  logic        command;
  logic        needs_half;
  logic        busy_rule;
  logic        window_low_write;
  logic [1:0]  kind;
  logic        half_blocked;

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        local_next;
  logic        local_access;
  logic        write_phase;
  logic        low_phase;
  logic        lane_phase;
  logic        window_phase;
  logic [9:0]  addr_phase;
  logic [1:0]  kind_phase;
  logic        queued_low_write;
  logic        window_low_load;

  logic [2:0]  obs_ref_lane;
  logic        obs_align_enable;
  logic [3:0]  obs_passes;
  logic [4:0]  obs_step_shift;
  logic [11:0] obs_offset;
  logic [11:0] obs_tol;
  logic [31:0] window_low;
  logic [31:0] status_value;
  logic [31:0] local_read_data;
  logic        local_write;

  // address phase decode
  assign start = ahb_hsel && ahb_hready && (ahb_htrans == TRANS_NONSEQ || ahb_htrans == TRANS_SEQ);
  assign size_ok = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign word = ahb_haddr[5:2];
  assign low_block = (ahb_haddr[15:6] == 10'd0);
  assign lane_block = (ahb_haddr[15:7] == 9'd2) && (ahb_haddr[3:2] != 2'd3);
  assign window = (ahb_haddr[15:12] == 4'd1);
  assign low_mapped = low_block && (word != 4'd3) && (word <= WORD_ALIGN_LOOP);
  assign mapped = low_mapped || lane_block || window;

  assign half_read = low_block && !ahb_hwrite && (word >= WORD_OBS_STATUS) && (word <= WORD_ALIGN_LOOP);
  assign command = low_block && ahb_hwrite && (word == WORD_OBS_CMD);
  assign needs_half = half_read || command || window;
  assign busy_rule = command || window;
  assign window_low_write = window && ahb_hwrite && !ahb_haddr[2];

  always_comb begin
    if (command) begin
      kind = KIND_COMMAND;
    end else if (window && ahb_hwrite) begin
      kind = KIND_WINDOW_WRITE;
    end else if (window) begin
      kind = KIND_WINDOW_READ;
    end else begin
      kind = KIND_STATUS;
    end
  end

  assign half_blocked = half_reset || half_stopped || abandoned;

  // transfer sequencing
  // engine_busy is trusted only while the handshake is idle, because the start that set it
  // may still be on its way back
  always_comb begin
    state_next = state;
    local_next = 1'b0;
    access_issue = 1'b0;
    queued_low_write = 1'b0;
    case (state)
      STATE_ERROR: begin
        state_next = STATE_ERROR_END;
      end
      STATE_QUEUE: begin
        if (half_blocked) begin
          state_next = STATE_ERROR;
        end else if (access_idle) begin
          if (kind_phase != KIND_STATUS && engine_busy) begin
            state_next = STATE_ERROR;
          end else if (kind_phase == KIND_WINDOW_WRITE && !addr_phase[0]) begin
            queued_low_write = 1'b1;
            state_next = STATE_DONE;
          end else begin
            access_issue = 1'b1;
            state_next = STATE_WAIT;
          end
        end
      end
      STATE_WAIT: begin
        if (access_done) begin
          state_next = STATE_DONE;
        end else if (access_cut) begin
          state_next = STATE_ERROR;
        end
      end
      default: begin
        state_next = STATE_READY;
        if (start) begin
          if (!size_ok || !mapped) begin
            state_next = STATE_ERROR;
          end else if (!needs_half) begin
            local_next = 1'b1;
          end else if (half_blocked || (busy_rule && access_idle && engine_busy)) begin
            state_next = STATE_ERROR;
          end else if (window_low_write && access_idle) begin
            local_next = 1'b1;
          end else begin
            state_next = STATE_QUEUE;
          end
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      state <= STATE_READY;
      local_access <= 1'b0;
    end else begin
      state <= state_next;
      local_access <= local_next;
    end
  end

  // address phase registers
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      write_phase <= 1'b0;
      low_phase <= 1'b0;
      lane_phase <= 1'b0;
      window_phase <= 1'b0;
      addr_phase <= 10'd0;
      kind_phase <= KIND_STATUS;
    end else if (start && ahb_hreadyout) begin
      write_phase <= ahb_hwrite;
      low_phase <= low_block;
      lane_phase <= lane_block;
      window_phase <= window;
      addr_phase <= ahb_haddr[11:2];
      kind_phase <= kind;
    end
  end

  assign ahb_hreadyout = (state == STATE_READY) || (state == STATE_ERROR_END) || (state == STATE_DONE);
  assign ahb_hresp = (state == STATE_ERROR) || (state == STATE_ERROR_END);

  // data phase writes
  assign local_write = local_access && write_phase;
  assign shadow_write = local_write && lane_phase;
  assign shadow_lane = addr_phase[4:2];
  assign shadow_field = addr_phase[1:0];
  assign update_write = local_write && low_phase && (addr_phase[3:0] == WORD_UPDATE);
  assign window_low_load = (local_write && window_phase) || queued_low_write;

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      obs_ref_lane <= 3'd0;
      obs_align_enable <= 1'b0;
      obs_passes <= 4'd1;
      obs_step_shift <= 5'd10;
      obs_offset <= 12'd0;
      obs_tol <= 12'd0;
    end else if (local_write && low_phase) begin
      case (addr_phase[3:0])
        WORD_OBS_CTRL: begin
          obs_ref_lane <= ahb_hwdata[2:0];
          obs_align_enable <= ahb_hwdata[8];
          obs_passes <= ahb_hwdata[19:16];
          obs_step_shift <= ahb_hwdata[28:24];
        end
        WORD_OBS_OFFSET: begin
          obs_offset <= ahb_hwdata[11:0];
        end
        WORD_OBS_TOL: begin
          obs_tol <= ahb_hwdata[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      window_low <= 32'd0;
    end else if (window_low_load) begin
      window_low <= ahb_hwdata;
    end
  end

  // handshake request fields, taken in the data phase
  assign access_kind = kind_phase;
  assign access_addr = addr_phase;

  always_comb begin
    if (kind_phase == KIND_COMMAND) begin
      access_data = {26'd0, ahb_hwdata[0], obs_tol, obs_offset, obs_step_shift, obs_passes, obs_align_enable, obs_ref_lane};
    end else begin
      access_data = {ahb_hwdata, window_low};
    end
  end

  // read data
  assign status_value = {28'd0, abandoned, update_pending, half_stopped, half_reset};

  always_comb begin
    local_read_data = 32'd0;
    if (lane_phase) begin
      local_read_data = shadow_read_data;
    end else if (low_phase) begin
      case (addr_phase[3:0])
        WORD_ID: local_read_data = ID_VALUE;
        WORD_STATUS: local_read_data = status_value;
        WORD_OBS_CTRL: local_read_data = {3'd0, obs_step_shift, 4'd0, obs_passes, 7'd0, obs_align_enable, 5'd0, obs_ref_lane};
        WORD_OBS_OFFSET: local_read_data = {20'd0, obs_offset};
        WORD_OBS_TOL: local_read_data = {20'd0, obs_tol};
        default: local_read_data = 32'd0;
      endcase
    end
  end

  assign ahb_hrdata = (state == STATE_DONE) ? access_read_data : local_read_data;

endmodule
