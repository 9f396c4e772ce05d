`timescale 1ns / 1ps

module ttd_tb;

  localparam int LANES = 8;
  localparam int VECTOR_WORDS = 65536;
  localparam int COMMON_WORDS = 8192;
  localparam int MAX_SAMPLES = 65536;
  localparam int HISTORY = 4096;
  localparam int MAX_RECORDS = 4;
  localparam int MAX_CANDIDATES = 128;
  localparam int MAX_SEGMENTS = 8;
  localparam int MAX_EPOCHS = 4;
  localparam int OBS_LOG = 65536;
  localparam int RING = 512;
  localparam int PERIOD_WORDS = 48;
  localparam int OWN_WORDS = 256;
  localparam longint HASH_PRIME = 64'h100000001B3;

  // stage counts of the specification, in clk_half cycles
  localparam int ALIGN_LOOP_CYCLES = 10;
  localparam int ALIGN_LOOP_LIMIT = 14;
  localparam real TX_LATENCY_LIMIT = 24.0;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_UPDATE = 16'h0008;
  localparam logic [15:0] REG_OBS_CTRL = 16'h0010;
  localparam logic [15:0] REG_OBS_OFFSET = 16'h0014;
  localparam logic [15:0] REG_OBS_TOL = 16'h0018;
  localparam logic [15:0] REG_OBS_CMD = 16'h001C;
  localparam logic [15:0] REG_OBS_STATUS = 16'h0020;
  localparam logic [15:0] REG_CORR_LAG = 16'h0024;
  localparam logic [15:0] REG_CORR_PEAK_I = 16'h0028;
  localparam logic [15:0] REG_CORR_PEAK_Q = 16'h002C;
  localparam logic [15:0] REG_ALIGN_POS = 16'h0030;
  localparam logic [15:0] REG_ALIGN_LOOP = 16'h0034;
  localparam logic [15:0] REF_WINDOW = 16'h1000;
  localparam logic [15:0] FB_WINDOW = 16'h1800;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  // parameter slots written by the vector generator
  localparam int P_TAPS = 0;
  localparam int P_EPOCHS = 1;
  localparam int P_LOOP_LANE = 2;
  localparam int P_OBS_SOURCE = 3;
  localparam int P_PATH_COS = 4;
  localparam int P_PATH_SIN = 5;
  localparam int P_LOOP_DELAY = 6;
  localparam int P_OBS_CTRL = 8;
  localparam int P_OBS_TOL = 9;
  localparam int P_POS_TOL = 10;
  localparam int P_RESIDUAL = 11;
  localparam int P_CLOCK_START = 12;
  localparam int P_OBS_GAP = 13;

  localparam int OBS_LOOPBACK = 1;
  localparam int OBS_PATTERN = 2;
  localparam int OBS_ZERO = 3;

  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_WAIT_Q = 3;
  localparam int OP_EPOCH_START = 4;
  localparam int OP_EPOCH_END = 5;
  localparam int OP_WAIT_APPLIED = 6;
  localparam int OP_CALL = 7;
  localparam int OP_BURST = 8;

  // design ports
  logic         clk_dac = 1'b0;
  logic [383:0] dac_data;
  logic [7:0]   dac_valid;
  logic [7:0]   dac_clk_out;
  logic [127:0] beam_data = '0;
  logic         beam_valid = 1'b0;
  logic         beam_clk_qtr;
  logic         clk_thru = 1'b0;
  logic [255:0] thru_in = '0;
  logic [255:0] thru_out;
  logic         thru_clk_out;
  logic         clk_obs = 1'b0;
  logic [63:0]  obs_data = '0;
  logic         obs_valid = 1'b0;
  logic         hclk = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         rst_dac_n;
  logic         rst_obs_n;
  logic         rst_thru_n;
  logic         test_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // single slave: the bus returns the slave's own ready
  assign ahb_hready = ahb_hreadyout;

  // the asynchronous resets fall at power-up, so they act even where no clock runs yet
  initial begin
    rst_dac_n = 1'b1;
    rst_obs_n = 1'b1;
    rst_thru_n = 1'b1;
    #0.001;
    rst_dac_n = 1'b0;
    rst_obs_n = 1'b0;
    rst_thru_n = 1'b0;
  end

  ttd_top dut (
    .clk_dac(clk_dac),
    .dac_data(dac_data),
    .dac_valid(dac_valid),
    .dac_clk_out(dac_clk_out),
    .beam_data(beam_data),
    .beam_valid(beam_valid),
    .beam_clk_qtr(beam_clk_qtr),
    .clk_thru(clk_thru),
    .thru_in(thru_in),
    .thru_out(thru_out),
    .thru_clk_out(thru_clk_out),
    .clk_obs(clk_obs),
    .obs_data(obs_data),
    .obs_valid(obs_valid),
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
    .rst_dac_n(rst_dac_n),
    .rst_obs_n(rst_obs_n),
    .rst_thru_n(rst_thru_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control and failure reporting

  string test_name;
  int errors = 0;
  int max_errors = 10;
  initial void'($value$plusargs("max_errors=%d", max_errors));

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $realtime, message);
    if (errors >= max_errors) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // vectors

  logic [63:0] vec [VECTOR_WORDS];
  logic [63:0] com [COMMON_WORDS];
  longint params [16];
  int ops_base;
  int op_pc;
  int taps;
  longint farrow_h [4][8];
  longint diff_r [9];
  logic [127:0] beam_table [PERIOD_WORDS];
  int align_case_base [4];
  int align_cases = 0;

  int epoch_count = 0;
  int epoch_words [MAX_EPOCHS];
  int epoch_samples [MAX_EPOCHS];
  int epoch_segment_count [MAX_EPOCHS];
  int epoch_segment_first [MAX_EPOCHS][MAX_SEGMENTS];
  int epoch_segment_last [MAX_EPOCHS][MAX_SEGMENTS];
  int expect_base [MAX_EPOCHS][LANES];
  int expect_length [MAX_EPOCHS][LANES];
  int record_count [MAX_EPOCHS][LANES];
  int record_base [MAX_EPOCHS][LANES][MAX_RECORDS];

  // beam words of an epoch in place of the common table
  logic [127:0] own_word [OWN_WORDS];
  int own_total = 0;
  int own_base [MAX_EPOCHS];
  int own_first [MAX_EPOCHS] = '{default: 0};
  int own_count [MAX_EPOCHS] = '{default: 0};

  function automatic bit is_header(logic [63:0] word);
    return word[63:56] == 8'hC5;
  endfunction

  task automatic load_vectors();
    string path;
    int i;
    int kind;
    int arg;
    int length;
    int e;
    int lane;

    for (int k = 0; k < VECTOR_WORDS; k++) vec[k] = '0;
    for (int k = 0; k < COMMON_WORDS; k++) com[k] = '0;
    $readmemh("tests/cases/common.hex", com);
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, vec);

    i = 0;
    forever begin
      if (!is_header(com[i])) begin
        fail("common vectors unreadable");
        return;
      end
      kind = int'(com[i][55:48]);
      arg = int'(com[i][47:32]);
      length = int'(com[i][31:0]);
      if (kind == 8'hFF) break;
      if (kind == 8'h10) begin
        for (int w = 0; w < PERIOD_WORDS; w++) beam_table[w] = {com[i + 2 + 2 * w], com[i + 1 + 2 * w]};
      end else if (kind == 8'h11) begin
        taps = arg;
        for (int l = 0; l < 4; l++)
          for (int k = 0; k < taps; k++) farrow_h[l][k] = longint'(com[i + 1 + l * taps + k]);
        for (int k = 0; k < 9; k++) diff_r[k] = longint'(com[i + 1 + 4 * taps + k]);
      end else if (kind == 8'h12) begin
        align_case_base[align_cases] = i + 1;
        align_cases++;
      end
      i += 1 + length;
    end

    i = 0;
    forever begin
      if (!is_header(vec[i])) begin
        fail({"vectors of ", test_name, " unreadable"});
        return;
      end
      kind = int'(vec[i][55:48]);
      arg = int'(vec[i][47:32]);
      length = int'(vec[i][31:0]);
      if (kind == 8'hFF) break;
      case (kind)
        8'h01: for (int k = 0; k < 16; k++) params[k] = longint'(vec[i + 1 + k]);
        8'h02: ops_base = i + 1;
        8'h03: begin
          e = arg;
          epoch_words[e] = int'(vec[i + 1][63:32]);
          epoch_samples[e] = int'(vec[i + 1][31:0]);
          epoch_segment_count[e] = int'(vec[i + 2]);
          for (int s = 0; s < epoch_segment_count[e]; s++) begin
            epoch_segment_first[e][s] = int'(vec[i + 3 + s][63:32]);
            epoch_segment_last[e][s] = int'(vec[i + 3 + s][31:0]);
          end
          for (int l = 0; l < LANES; l++) record_count[e][l] = 0;
          if (e + 1 > epoch_count) epoch_count = e + 1;
        end
        8'h04: begin
          e = arg >> 8;
          lane = arg & 8'hFF;
          expect_base[e][lane] = i + 1;
          expect_length[e][lane] = length;
        end
        8'h05: begin
          e = arg >> 8;
          lane = arg & 8'hFF;
          record_base[e][lane][record_count[e][lane]] = i + 1;
          record_count[e][lane]++;
        end
        8'h06: begin
          e = arg;
          own_first[e] = int'(vec[i + 1]);
          own_count[e] = (length - 1) / 2;
          own_base[e] = own_total;
          if (own_total + own_count[e] > OWN_WORDS) fail("more beam words of its own than the bench stores");
          for (int w = 0; w < own_count[e] && own_total < OWN_WORDS; w++) begin
            own_word[own_total] = {vec[i + 3 + 2 * w], vec[i + 2 + 2 * w]};
            own_total++;
          end
        end
        default: ;
      endcase
      i += 1 + length;
    end
    op_pc = ops_base;

    if (params[P_EPOCHS] != longint'(epoch_count)) fail("run vectors incomplete");
    if (params[P_TAPS] != longint'(taps))
      fail($sformatf("run vectors written for %0d Farrow taps, common vectors for %0d", params[P_TAPS], taps));
  endtask

  // clocks

  int dac_half_ps = 471;
  int obs_half_ps = 942;
  bit dac_run = 1'b1;
  realtime dac_period;

  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    period_ns = 0.941176;
    void'($value$plusargs("period_ns=%f", period_ns));
    dac_half_ps = int'(period_ns * 500.0 + 0.5);
    dac_period = 2.0 * dac_half_ps / 1000.0;
    load_vectors();
    obs_half_ps = 2 * dac_half_ps;
    if (params[P_CLOCK_START] != 0) dac_run = 1'b0;
  end

  task automatic obs_speed(int ppm);
    obs_half_ps = int'(2.0 * dac_half_ps * (1.0 - ppm / 1.0e6) + 0.5);
  endtask

  // clk_dac stops low, so a stop never shortens a high phase
  initial begin
    #0.05;
    forever begin
      #(dac_half_ps / 1000.0);
      if (dac_run || clk_dac) clk_dac = ~clk_dac;
    end
  end

  // the other clocks also stop low, so that test_mode can change while every clock is quiet
  bit others_run = 1'b1;
  bit test_run = 1'b1;

  initial begin
    #1.3;
    forever begin
      #2.0;
      if (others_run || hclk) hclk = ~hclk;
    end
  end

  initial begin
    #0.28;
    forever begin
      #(obs_half_ps / 1000.0);
      if (others_run || clk_obs) clk_obs = ~clk_obs;
    end
  end

  initial begin
    #0.61;
    forever begin
      #0.941;
      if (others_run || clk_thru) clk_thru = ~clk_thru;
    end
  end

  // test_clk runs at its scan shift period, also while test_mode is low
  initial begin
    #2.2;
    forever begin
      #5.0;
      if (test_run || test_clk) test_clk = ~test_clk;
    end
  end

  // watchdog in simulated time
  initial begin
    #100000;
    fail("watchdog: the run did not end within 100 us");
    finish_run();
  end

  // reset state seen by the monitors
  bit judge_dac = 1'b0;
  bit judge_ahb = 1'b0;
  bit judge_thru = 1'b0;
  realtime dac_reset_time = -1.0;
  bit dac_in_reset = 1'b0;

  // clk_dac domain: beam source, output monitors and the loop's sample history

  int cdac = 0;
  bit epoch_active = 1'b0;
  int epoch_index = -1;
  bit start_request = 1'b0;
  int presented_q = -1;
  int beam_q = -1;
  int epoch_c0 = 0;
  bit epoch_cut = 1'b0;
  realtime epoch_cut_time;
  bit offset_known = 1'b0;
  int out_offset = 0;
  bit epoch_done = 1'b0;

  logic [49:0] expect_value [LANES][MAX_SAMPLES];
  int first_valid [LANES];
  logic [48:0] history [LANES][HISTORY];
  int history_count = 0;

  // candidate records of the open epoch
  int rec_low [LANES][MAX_RECORDS];
  int rec_high [LANES][MAX_RECORDS];
  int rec_tau [LANES][MAX_RECORDS];
  int rec_count [LANES][MAX_RECORDS];
  int rec_event [LANES][MAX_RECORDS];
  int rec_new [LANES][MAX_RECORDS];
  int rec_list [LANES][MAX_RECORDS];
  int rec_total [LANES];
  bit cand_alive [LANES][MAX_CANDIDATES];
  longint unsigned cand_hash [LANES][MAX_CANDIDATES];
  int event_word [64][LANES];
  bit event_seen [64][LANES] = '{default: '{default: 1'b0}};
  bit event_expected [64][LANES] = '{default: '{default: 1'b0}};
  int event_first_word [64][LANES];
  logic [MAX_CANDIDATES-1:0] event_alive [64][LANES];

  // throughput
  int valid_cycles [LANES];
  int span_first [LANES];
  int span_last [LANES];

  // loop history
  realtime ring_time [RING];
  logic signed [11:0] ring_i [RING];
  logic signed [11:0] ring_q [RING];
  int ring_m [RING];
  int ring_count = 0;

  function automatic logic [127:0] beam_word(int q);
    if (epoch_index >= 0 && q >= own_first[epoch_index] && q < own_first[epoch_index] + own_count[epoch_index])
      return own_word[own_base[epoch_index] + q - own_first[epoch_index]];
    return beam_table[q % PERIOD_WORDS];
  endfunction

  function automatic bit beam_word_valid(int e, int q);
    for (int s = 0; s < epoch_segment_count[e]; s++)
      if (q >= epoch_segment_first[e][s] && q < epoch_segment_last[e][s]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic decode_epoch(int e);
    int p;
    int m;
    logic [63:0] code;
    int count;
    int distance;

    if (epoch_samples[e] > MAX_SAMPLES) fail($sformatf("epoch %0d holds %0d samples, more than the bench stores", e, epoch_samples[e]));
    for (int l = 0; l < LANES; l++) begin
      p = expect_base[e][l];
      m = 0;
      for (int c = 0; c < expect_length[e][l]; c++) begin
        code = vec[p + c];
        if (code[63:62] == 2'd0) begin
          if (m < MAX_SAMPLES) expect_value[l][m] = code[49:0];
          m++;
        end else begin
          distance = int'(code[47:32]);
          count = int'(code[31:0]);
          for (int k = 0; k < count && m < MAX_SAMPLES; k++) begin
            expect_value[l][m] = expect_value[l][m - distance];
            m++;
          end
        end
      end
      if (m != epoch_samples[e]) fail($sformatf("epoch %0d lane %0d decodes to %0d samples", e, l, m));
      first_valid[l] = -1;
      for (int k = 0; k < m && k < MAX_SAMPLES; k++)
        if (expect_value[l][k][48] && first_valid[l] < 0) first_valid[l] = k;
      rec_total[l] = record_count[e][l];
      for (int r = 0; r < record_count[e][l]; r++) begin
        p = record_base[e][l][r];
        rec_low[l][r] = int'(vec[p][63:32]);
        rec_high[l][r] = int'(vec[p][31:0]);
        rec_count[l][r] = int'(vec[p + 1][63:48]);
        rec_tau[l][r] = int'(vec[p + 1][47:32]);
        rec_event[l][r] = int'(vec[p + 1][31:0]);
        rec_new[l][r] = p + 2;
        rec_list[l][r] = p + 2 + (rec_high[l][r] - rec_low[l][r]);
        event_expected[rec_event[l][r]][l] = 1'b1;
      end
      valid_cycles[l] = 0;
      span_first[l] = -1;
      span_last[l] = -1;
    end
  endtask

  function automatic string show(logic [48:0] value);
    return $sformatf("valid %b data %012h", value[48], value[47:0]);
  endfunction

  // compares one output sample of a lane against the open epoch
  function automatic void compare(int l, int m, logic [48:0] got);
    logic [49:0] want;
    int r;
    int begin_m;
    logic [48:0] fresh;
    int alive;
    int first_alive;
    logic [MAX_CANDIDATES-1:0] alive_set;

    if (m < 0) begin
      if (got !== 49'd0) fail($sformatf("lane %0d before the epoch's output: %s, expected zero and invalid", l, show(got)));
      return;
    end
    if (m >= epoch_samples[epoch_index]) begin
      if (got !== 49'd0) fail($sformatf("lane %0d after the epoch's output: %s, expected zero and invalid", l, show(got)));
      return;
    end

    if (got[48] === 1'b1) begin
      valid_cycles[l]++;
      if (span_first[l] < 0) span_first[l] = m;
      span_last[l] = m;
    end

    r = -1;
    for (int k = 0; k < rec_total[l]; k++)
      if (m >= rec_low[l][k] && m < rec_high[l][k]) r = k;

    if (r >= 0) begin
      if (m == rec_low[l][r])
        for (int c = 0; c < rec_count[l][r]; c++) begin
          cand_alive[l][c] = 1'b1;
          cand_hash[l][c] = 0;
        end
      fresh = vec[rec_new[l][r] + m - rec_low[l][r]][48:0];
      for (int c = 0; c < rec_count[l][r]; c++) begin
        if (!cand_alive[l][c]) continue;
        begin_m = int'(vec[rec_list[l][r] + 2 * c]);
        if (m < begin_m) begin
          if (got !== expect_value[l][m][48:0]) cand_alive[l][c] = 1'b0;
        end else if (m < begin_m + rec_tau[l][r]) begin
          if ($isunknown(got)) cand_alive[l][c] = 1'b0;
          cand_hash[l][c] = (cand_hash[l][c] * HASH_PRIME) ^ longint'(got);
          if (m == begin_m + rec_tau[l][r] - 1 && cand_hash[l][c] != vec[rec_list[l][r] + 2 * c + 1])
            cand_alive[l][c] = 1'b0;
        end else begin
          if (got !== fresh) cand_alive[l][c] = 1'b0;
        end
      end
      if (m == rec_high[l][r] - 1) begin
        alive = 0;
        first_alive = -1;
        alive_set = '0;
        for (int c = 0; c < rec_count[l][r]; c++)
          if (cand_alive[l][c]) begin
            alive++;
            alive_set[c] = 1'b1;
            if (first_alive < 0) first_alive = c;
          end
        event_alive[rec_event[l][r]][l] = alive_set;
        event_first_word[rec_event[l][r]][l] = int'(vec[rec_list[l][r]]) / 2;
        if (alive == 0) begin
          fail($sformatf("lane %0d update %0d: the output matches no update applied at one word boundary in samples %0d to %0d",
                         l, rec_event[l][r], rec_low[l][r], rec_high[l][r]));
        end else begin
          event_word[rec_event[l][r]][l] = int'(vec[rec_list[l][r] + 2 * first_alive]) / 2;
          event_seen[rec_event[l][r]][l] = 1'b1;
        end
      end
      return;
    end

    want = expect_value[l][m];
    if (got[48] !== want[48] || (!want[49] && got[47:0] !== want[47:0]))
      fail($sformatf("lane %0d sample %0d (cycle %0d): got %s, expected %s", l, m, cdac, show(got), show(want[48:0])));
  endfunction

  function automatic void idle_check(int l, logic [48:0] got);
    if (got !== 49'd0) fail($sformatf("lane %0d with no traffic: %s, expected zero and invalid", l, show(got)));
  endfunction

  int trace_lane = -1;
  int trace_from = 0;
  initial begin
    void'($value$plusargs("trace_lane=%d", trace_lane));
    void'($value$plusargs("trace_from=%d", trace_from));
  end

  task automatic sample_point();
    bit qtr_edge;
    logic [48:0] got [LANES];
    int k;
    int m;
    int slot;
    bit in_reset_window;

    qtr_edge = (beam_clk_qtr === 1'b1);
    for (int l = 0; l < LANES; l++) got[l] = {dac_valid[l], dac_data[48 * l +: 48]};

    // forwarded clocks are high in the high phase
    if (judge_dac && dac_clk_out !== 8'hFF) fail($sformatf("dac_clk_out %b in the high phase of clk_dac", dac_clk_out));

    // beam source
    if (qtr_edge) begin
      if (epoch_active && presented_q >= 0) begin
        beam_q = presented_q;
        if (presented_q == 0) epoch_c0 = cdac;
      end
      if (start_request) begin
        start_request = 1'b0;
        epoch_active = 1'b1;
        presented_q = 0;
      end else if (epoch_active && presented_q >= 0) begin
        presented_q++;
      end
      if (epoch_active && presented_q >= 0) begin
        beam_data = beam_word(presented_q);
        beam_valid = (presented_q < epoch_words[epoch_index]) && beam_word_valid(epoch_index, presented_q);
      end else begin
        beam_data = {$urandom, $urandom, $urandom, $urandom};
        beam_valid = 1'b0;
      end
    end

    // outputs during and after rst_dac_n
    in_reset_window = 1'b0;
    if (dac_reset_time >= 0.0 && $realtime >= dac_reset_time) begin
      if ($realtime < dac_reset_time + 2.0 * dac_period) begin
        in_reset_window = 1'b1;
      end else if (dac_in_reset) begin
        for (int l = 0; l < LANES; l++)
          if (got[l] !== 49'd0) fail($sformatf("lane %0d during rst_dac_n: %s, expected zero and invalid", l, show(got[l])));
        in_reset_window = 1'b1;
      end
    end

    // output comparison
    if (!in_reset_window && judge_dac) begin
      if (epoch_active && beam_q >= 0 && !(epoch_cut && $realtime >= epoch_cut_time) && !epoch_done) begin
        k = cdac - epoch_c0;
        if (trace_lane >= 0 && k >= trace_from && k < trace_from + 40) $display("trace k %0d lane %0d %s", k, trace_lane, show(got[trace_lane]));
        if (!offset_known) begin
          if (k < HISTORY) begin
            for (int l = 0; l < LANES; l++) history[l][k] = got[l];
            history_count = k + 1;
          end
          for (int l = 0; l < LANES; l++)
            if (!offset_known && got[l][48] === 1'b1 && first_valid[l] >= 0) begin
              out_offset = k - first_valid[l];
              offset_known = 1'b1;
            end
          if (offset_known) begin
            for (int j = 0; j < history_count; j++)
              for (int l = 0; l < LANES; l++) compare(l, j - out_offset, history[l][j]);
          end else if (k >= HISTORY - 1) begin
            fail("no lane produced a valid output");
            epoch_done = 1'b1;
          end
        end else begin
          m = k - out_offset;
          for (int l = 0; l < LANES; l++) compare(l, m, got[l]);
          if (m >= epoch_samples[epoch_index] - 1) epoch_done = 1'b1;
        end
      end else begin
        for (int l = 0; l < LANES; l++) idle_check(l, got[l]);
      end
    end

    // loop history of the observed lane
    if (params[P_LOOP_LANE] < LANES) begin
      slot = ring_count % RING;
      ring_time[slot] = $realtime - dac_period / 4.0;
      ring_i[slot] = got[params[P_LOOP_LANE]][11:0];
      ring_q[slot] = got[params[P_LOOP_LANE]][23:12];
      ring_m[slot] = (epoch_active && offset_known && beam_q >= 0) ? (cdac - epoch_c0 - out_offset) : -1000000;
      ring_count++;
    end
  endtask

  initial begin
    forever begin
      @(posedge clk_dac);
      cdac++;
      #(dac_period / 4.0);
      sample_point();
    end
  end

  initial begin
    forever begin
      @(negedge clk_dac);
      #(dac_period / 4.0);
      if (judge_dac && dac_clk_out !== 8'h00) fail($sformatf("dac_clk_out %b in the low phase of clk_dac", dac_clk_out));
    end
  end

  // observation source: loopback of one lane or a logged pattern

  logic [63:0] obs_log_word [OBS_LOG];
  int obs_log_m [OBS_LOG];
  realtime obs_log_time [OBS_LOG];
  int obs_count = 0;
  int obs_cycle = 0;
  int obs_source = 0;
  initial #0.02 obs_source = int'(params[P_OBS_SOURCE]);
  longint unsigned pattern_state = 64'h9E3779B97F4A7C15;

  function automatic logic [15:0] saturate16(longint value);
    if (value > 32767) return 16'sd32767;
    if (value < -32768) return -16'sd32768;
    return value[15:0];
  endfunction

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  // the dac sample in force at time t, through the modelled path
  function automatic logic [31:0] loop_sample(realtime t, output int m);
    int slot;
    longint i;
    longint q;
    longint c;
    longint s;
    m = -1000000;
    if (ring_count == 0) return 32'd0;
    for (int back = 0; back < RING - 1 && back < ring_count; back++) begin
      slot = (ring_count - 1 - back) % RING;
      if (ring_time[slot] <= t) begin
        i = longint'(ring_i[slot]);
        q = longint'(ring_q[slot]);
        c = params[P_PATH_COS];
        s = params[P_PATH_SIN];
        m = ring_m[slot];
        return {saturate16(rnd(i * s + q * c, 10)), saturate16(rnd(i * c - q * s, 10))};
      end
    end
    return 32'd0;
  endfunction

  initial begin
    int m0;
    int m1;
    realtime t0;
    logic [31:0] s0;
    logic [31:0] s1;
    logic [63:0] word;
    bit valid;
    forever begin
      @(negedge clk_obs);
      obs_cycle++;
      valid = 1'b1;
      if (params[P_OBS_GAP] > 0 && obs_cycle % int'(params[P_OBS_GAP]) == 0) valid = 1'b0;
      if (obs_source == OBS_ZERO) begin
        word = 64'd0;
        m0 = -1000000;
      end else if (obs_source == OBS_LOOPBACK) begin
        t0 = $realtime + obs_half_ps / 1000.0 - (params[P_LOOP_DELAY] + 0.5) * dac_period;
        s0 = loop_sample(t0, m0);
        s1 = loop_sample(t0 + obs_half_ps / 1000.0, m1);
        word = {s1, s0};
      end else begin
        pattern_state ^= pattern_state << 13;
        pattern_state ^= pattern_state >> 7;
        pattern_state ^= pattern_state << 17;
        word = pattern_state;
        m0 = -1000000;
      end
      obs_data = word;
      obs_valid = valid && obs_source != 0;
      if (obs_valid && obs_count < OBS_LOG) begin
        obs_log_word[obs_count] = word;
        obs_log_m[obs_count] = m0;
        obs_log_time[obs_count] = $realtime;
        obs_count++;
      end
    end
  end

  // pass-through: random words in, the same words two clk_thru edges later out

  logic [255:0] thru_sent [4];
  int thru_edges = 0;
  int thru_state = 1;
  int thru_release_edge = -1;
  int thru_assert_edge = 0;
  realtime thru_assert_time = -1.0;
  realtime thru_release_time = -1.0;

  initial begin
    logic [255:0] expected;
    forever begin
      @(posedge clk_thru);
      thru_edges++;
      thru_sent[thru_edges % 4] = thru_in;
      if (thru_assert_time >= 0.0 && thru_assert_edge < 0 && $realtime > thru_assert_time) thru_assert_edge = thru_edges;
      if (thru_release_time >= 0.0 && thru_release_edge < 0 && $realtime > thru_release_time) thru_release_edge = thru_edges;
      @(negedge clk_thru);
      expected = thru_sent[(thru_edges + 3) % 4];
      if (judge_thru) begin
        case (thru_state)
          // running
          0: if (thru_out !== expected)
               fail($sformatf("thru_out after clk_thru edge %0d is not thru_in of the edge before", thru_edges));
          // reset asserted: zero from the second edge after the pin
          1: if (thru_assert_edge >= 0 && thru_edges >= thru_assert_edge + 1 && thru_out !== '0)
               fail("thru_out not zero during rst_thru_n");
          // released: zero until the words after release come through, then exact
          2: begin
            if (thru_out === expected && expected !== '0) begin
              thru_state = 0;
            end else if (thru_out !== '0) begin
              fail("thru_out neither zero nor the delayed thru_in after rst_thru_n");
            end else if (thru_release_edge >= 0 && thru_edges > thru_release_edge + 4) begin
              fail("thru_out still zero four clk_thru edges after rst_thru_n was released");
              thru_state = 0;
            end
          end
          default: ;
        endcase
      end
      thru_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  initial begin
    forever begin
      @(posedge clk_thru);
      #0.47;
      if (judge_thru && thru_clk_out !== 1'b1) fail("thru_clk_out low in the high phase of clk_thru");
      @(negedge clk_thru);
      #0.47;
      if (judge_thru && thru_clk_out !== 1'b0) fail("thru_clk_out high in the low phase of clk_thru");
    end
  end

  // clk_half edges, from the clk_qtr edges seen on beam_clk_qtr; a stop or a reset of the divider
  // restarts the count
  realtime qtr_edge_time = -1.0;
  realtime half_steady_since = 1.0e9;
  initial begin
    forever begin
      @(posedge clk_dac);
      #0.01;
      if (beam_clk_qtr === 1'b1) begin
        if (qtr_edge_time < 0.0 || $realtime - 0.01 - qtr_edge_time > 4.0 * dac_period + 0.01)
          half_steady_since = $realtime - 0.01;
        qtr_edge_time = $realtime - 0.01;
      end
    end
  end

  // time from an hclk edge to the first clk_half edge after it
  function automatic real half_phase(realtime raised);
    realtime next_edge;
    if (qtr_edge_time < 0.0) return -1.0;
    next_edge = qtr_edge_time;
    while (next_edge > raised) next_edge -= 4.0 * dac_period;
    while (next_edge <= raised) next_edge += 2.0 * dac_period;
    return next_edge - raised;
  endfunction

  // AHB-Lite master

  int xfer_write [32];
  logic [15:0] xfer_addr [32];
  logic [31:0] xfer_wdata [32];
  logic [2:0] xfer_size [32];
  logic [31:0] xfer_rdata [32];
  int xfer_resp [32];
  int xfer_waits [32];
  realtime xfer_time [32];  // the hclk edge that takes the address phase
  realtime xfer_end [32];
  int wait_limit = 64;

  initial begin
    forever begin
      @(negedge hclk);
      if (judge_ahb && $isunknown({ahb_hreadyout, ahb_hresp}))
        fail("AHB response signals unknown");
    end
  end

  // the one process that drives the bus: transfers 0 to count-1 on consecutive cycles, each ending
  // OKAY, ERROR or aborted by ahb_hresetn
  int request_count = 0;
  bit request_now = 1'b0;
  bit request_pending = 1'b0;

  task automatic ahb_run(int count, bit now = 1'b0);
    request_count = count;
    request_now = now;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  // the bus is sampled 0.1 ns before each rising edge of hclk and driven 0.1 ns after it
  task automatic ahb_serve(int count, bit now);
    int next;
    int address_phase;
    int data_phase;
    int waits;
    bit error_first;
    bit ready;

    next = 0;
    address_phase = -1;
    data_phase = -1;
    waits = 0;
    error_first = 1'b0;
    if (!now) @(negedge hclk);
    if (count > 0) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = xfer_addr[0];
      ahb_hwrite = xfer_write[0][0];
      ahb_hsize = xfer_size[0];
      address_phase = 0;
      next = 1;
    end
    #1.9;
    forever begin
      if (ahb_hresetn !== 1'b1) begin
        for (int k = 0; k < count; k++) if (k >= next || k == address_phase || k == data_phase) xfer_resp[k] = RESP_ABORTED;
        @(posedge hclk);
        #0.1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        return;
      end

      ready = (ahb_hreadyout === 1'b1);
      if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) fail("ahb_hreadyout unknown");
      if (data_phase >= 0) begin
        if (ready) begin
          if (ahb_hresp === 1'b1) begin
            if (!error_first) fail($sformatf("ERROR response to 0x%04h without its first cycle", xfer_addr[data_phase]));
            xfer_resp[data_phase] = RESP_ERROR;
          end else begin
            if (error_first) fail($sformatf("ERROR response to 0x%04h ends with OKAY", xfer_addr[data_phase]));
            if (ahb_hresp !== 1'b0) fail("ahb_hresp unknown");
            xfer_resp[data_phase] = RESP_OKAY;
          end
          xfer_rdata[data_phase] = ahb_hrdata;
          xfer_waits[data_phase] = waits;
          xfer_end[data_phase] = $realtime;
          data_phase = -1;
          waits = 0;
          error_first = 1'b0;
        end else begin
          if (ahb_hresp === 1'b1) begin
            if (error_first) fail("ERROR response longer than two cycles");
            error_first = 1'b1;
          end else if (error_first) begin
            fail("ERROR response withdrawn");
          end
          waits++;
          if (waits > wait_limit) begin
            fail($sformatf("AHB transfer to 0x%04h still waiting after %0d cycles", xfer_addr[data_phase], waits));
            xfer_resp[data_phase] = RESP_ABORTED;
            @(posedge hclk);
            #0.1;
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            return;
          end
        end
      end

      @(posedge hclk);
      #0.1;
      if (ready) begin
        data_phase = address_phase;
        if (data_phase >= 0) begin
          ahb_hwdata = xfer_wdata[data_phase];
          xfer_time[data_phase] = $realtime - 0.1;
        end
        if (next < count) begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr = xfer_addr[next];
          ahb_hwrite = xfer_write[next][0];
          ahb_hsize = xfer_size[next];
          address_phase = next;
          next++;
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          address_phase = -1;
        end
      end
      if (data_phase < 0 && address_phase < 0) return;
      #3.8;
    end
  endtask

  initial begin
    forever begin
      wait (request_pending);
      ahb_serve(request_count, request_now);
      request_pending = 1'b0;
    end
  end

  realtime handshake_end = -1.0e6;  // the hclk edge that ends the last access through the handshake
  bit check_waits = 1'b1;
  int window_waits [16] = '{default: 0};
  int status_waits [16] = '{default: 0};
  int phase_judged = 0;

  // the handshake is free again two hclk edges after the edge that ends the previous access's wait
  // states, or three when the first clk_half edge after it comes later than 4 ns less two clk_half
  // periods; phases within 20 ps of that bound or of an edge give no exact answer
  function automatic realtime handshake_free(output bit doubtful);
    realtime last_wait;
    real delta;
    real bound;
    last_wait = handshake_end - 4.0;
    delta = half_phase(last_wait);
    bound = 4.0 - 4.0 * dac_period;
    doubtful = delta < 0.02 || delta > 2.0 * dac_period - 0.02 || (delta > bound - 0.02 && delta < bound + 0.02)
               || last_wait - 4.0 < half_steady_since;
    return last_wait + (delta < bound ? 8.0 : 12.0);
  endfunction

  // an access raises its request two hclk edges after the later of its address phase and the free edge.
  // a window access then takes 4 more wait states when the next clk_half edge follows within 8 ns less
  // four clk_half periods, else 5, and a status access 3 within 4 ns less two periods, else 4
  function automatic int exact_waits(bit window, bit low_half, realtime address, output bit doubtful);
    realtime free;
    realtime raised;
    real delta;
    real bound;
    doubtful = 1'b0;
    free = -1.0e6;
    if (handshake_end + 8.0 > address - 4.0) free = handshake_free(doubtful);
    if (low_half) return free <= address - 4.0 ? 0 : int'((free + 4.0 - address) / 4.0);
    raised = (free > address ? free : address) + 8.0;
    delta = half_phase(raised);
    bound = window ? 8.0 - 8.0 * dac_period : 4.0 - 4.0 * dac_period;
    if (delta < 0.02 || delta > 2.0 * dac_period - 0.02 || (delta > bound - 0.02 && delta < bound + 0.02)
        || raised - 4.0 < half_steady_since)
      doubtful = 1'b1;
    return int'((raised - address) / 4.0) + (window ? 4 : 3) + (delta < bound ? 0 : 1);
  endfunction

  task automatic ahb_access(bit write, logic [15:0] addr, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output int resp);
    xfer_write[0] = write;
    xfer_addr[0] = addr;
    xfer_wdata[0] = wdata;
    xfer_size[0] = size;
    ahb_run(1);
    rdata = xfer_rdata[0];
    resp = xfer_resp[0];
    wait_rule(0);
  endtask

  // wait states with clk_half running, by the gap in hclk cycles after the last access through the
  // handshake: a window read or high-half write takes 6 or 7 plus what the gap falls short of 2, a status
  // read or OBS_CMD write one less, and a low-half write 0 after a gap of 3 and one more for each cycle less
  function automatic void wait_rule(int k);
    bit status;
    bit window;
    bit low_half;
    bit doubtful;
    int waits;
    int gap;
    int least;
    int most;
    int exact;
    string what;
    logic [15:0] addr;
    addr = xfer_addr[k];
    waits = xfer_waits[k];
    status = xfer_write[k][0] ? addr == REG_OBS_CMD : addr >= REG_OBS_STATUS && addr <= REG_ALIGN_LOOP;
    window = addr >= REF_WINDOW && addr < 16'h2000;
    low_half = window && xfer_write[k][0] && addr[2] == 1'b0;
    if (xfer_size[k] != 3'd2 || xfer_resp[k] != RESP_OKAY || !(status || window)) return;

    gap = int'((xfer_time[k] - handshake_end) / 4.0);
    if (gap > 100) gap = 100;
    if (low_half) begin
      least = gap >= 2 ? 0 : 2 - gap;
      most = gap >= 3 ? 0 : 3 - gap;
      what = "low-half window write";
    end else begin
      least = (window ? 6 : 5) + (gap >= 2 ? 0 : 2 - gap);
      most = least + 1;
      what = window ? "window access" : "status access";
    end
    if (check_waits) begin
      if (waits < least || waits > most)
        fail($sformatf("%s to 0x%04h %0d hclk cycles after the last handshake: %0d wait states, expected %0d%s",
                       what, addr, gap, waits, least, least == most ? "" : $sformatf(" or %0d", most)));
      exact = exact_waits(window, low_half, xfer_time[k], doubtful);
      if (!doubtful) begin
        phase_judged++;
        if (waits != exact)
          fail($sformatf("%s to 0x%04h %0d hclk cycles after the last handshake: %0d wait states, the clk_half phases give %0d",
                         what, addr, gap, waits, exact));
      end
      if (window && !low_half) window_waits[waits > 15 ? 15 : waits]++;
      if (status) status_waits[waits > 15 ? 15 : waits]++;
    end
    if (!low_half) handshake_end = xfer_end[k] + 0.1;
  endfunction

  task automatic ahb_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    int resp;
    ahb_access(1'b1, addr, data, 3'd2, unused, resp);
    if (resp != RESP_OKAY) fail($sformatf("write 0x%08h to 0x%04h: response %0d, expected OKAY", data, addr, resp));
  endtask

  task automatic ahb_read(logic [15:0] addr, output logic [31:0] data);
    int resp;
    ahb_access(1'b0, addr, 32'd0, 3'd2, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("read of 0x%04h: response %0d, expected OKAY", addr, resp));
    else if ($isunknown(data)) fail($sformatf("read of 0x%04h returns unknown bits", addr));
  endtask

  task automatic ahb_expect(logic [15:0] addr, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, want, mask));
  endtask

  task automatic ahb_expect_error(bit write, logic [15:0] addr, logic [31:0] wdata, logic [2:0] size, string what);
    logic [31:0] data;
    int resp;
    ahb_access(write, addr, wdata, size, data, resp);
    if (resp != RESP_ERROR) fail($sformatf("%s: access to 0x%04h ends with response %0d, expected ERROR", what, addr, resp));
    else if (xfer_waits[0] > 1) fail($sformatf("%s: ERROR to 0x%04h after %0d wait states, expected at once", what, addr, xfer_waits[0]));
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(REG_STATUS, status);
  endtask

  task automatic wait_half_running(int limit, string what);
    logic [31:0] status;
    for (int k = 0; k < limit; k++) begin
      read_status(status);
      if (status[1:0] == 2'b00 && status[3] == 1'b0) return;
    end
    fail($sformatf("%s: STATUS still shows the clk_half domain in reset, stopped or abandoned", what));
  endtask

  task automatic wait_applied(int limit);
    logic [31:0] status;
    for (int k = 0; k < limit; k++) begin
      read_status(status);
      if (!status[2]) return;
    end
    fail("STATUS.update_pending still high");
  endtask

  // window words as two halves
  task automatic window_read(logic [15:0] base, int j, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    ahb_read(base + 16'(8 * j), low);
    ahb_read(base + 16'(8 * j + 4), high);
    word = {high, low};
  endtask

  // both halves on consecutive cycles, so the second arrives while the first's handshake finishes
  task automatic window_read_pair(logic [15:0] base, int j, output logic [63:0] word);
    for (int k = 0; k < 2; k++) begin
      xfer_write[k] = 0;
      xfer_addr[k] = base + 16'(8 * j + 4 * k);
      xfer_size[k] = 3'd2;
    end
    ahb_run(2);
    for (int k = 0; k < 2; k++) begin
      wait_rule(k);
      if (xfer_resp[k] != RESP_OKAY) fail($sformatf("read of 0x%04h: response %0d, expected OKAY", xfer_addr[k], xfer_resp[k]));
    end
    word = {xfer_rdata[1], xfer_rdata[0]};
  endtask

  task automatic window_write(logic [15:0] base, int j, logic [63:0] word);
    ahb_write(base + 16'(8 * j), word[31:0]);
    ahb_write(base + 16'(8 * j + 4), word[63:32]);
  endtask

  // operation list written by the generator

  task automatic wait_q(int q);
    if (beam_q > q + 1) fail($sformatf("schedule overrun: beam word %0d already passed at word %0d", q, beam_q));
    while (beam_q < q) @(negedge hclk);
  endtask

  task automatic epoch_start(int e);
    decode_epoch(e);
    epoch_index = e;
    epoch_done = 1'b0;
    epoch_cut = 1'b0;
    beam_q = -1;
    presented_q = -1;
    history_count = 0;
    start_request = 1'b1;
    while (beam_q < 0) @(negedge clk_dac);
  endtask

  task automatic epoch_end();
    while (!epoch_done) @(negedge hclk);
    epoch_active = 1'b0;
    presented_q = -1;
  endtask

  // returns the argument of the next call, or -1 at the end of the list
  task automatic run_ops(output int call);
    logic [63:0] w0;
    logic [63:0] w1;
    logic [63:0] w2;
    int kind;
    int arg;
    int count;
    forever begin
      w0 = vec[op_pc];
      w1 = vec[op_pc + 1];
      w2 = vec[op_pc + 2];
      op_pc += 3;
      kind = int'(w0[63:56]);
      arg = int'(w0[31:0]);
      case (kind)
        OP_END: begin
          call = -1;
          return;
        end
        OP_WRITE: ahb_write(w1[47:32], w1[31:0]);
        OP_READ: ahb_expect(w1[47:32], w1[31:0], w2[63:32], "register");
        OP_WAIT_Q: wait_q(arg);
        OP_EPOCH_START: epoch_start(arg);
        OP_EPOCH_END: epoch_end();
        OP_WAIT_APPLIED: wait_applied(200);
        OP_CALL: begin
          call = arg;
          return;
        end
        OP_BURST: begin
          count = arg;
          for (int k = 0; k < count; k++) begin
            xfer_write[k] = 1;
            xfer_addr[k] = vec[op_pc + 3 * k + 1][47:32];
            xfer_wdata[k] = vec[op_pc + 3 * k + 1][31:0];
            xfer_size[k] = 3'd2;
          end
          op_pc += 3 * count;
          ahb_run(count);
          for (int k = 0; k < count; k++) begin
            if (xfer_resp[k] != RESP_OKAY) fail($sformatf("burst write to 0x%04h: response %0d", xfer_addr[k], xfer_resp[k]));
            wait_rule(k);
          end
        end
        default: fail($sformatf("unknown operation %0d", kind));
      endcase
    end
  endtask

  task automatic expect_call(int want);
    int call;
    run_ops(call);
    if (call != want) fail($sformatf("vectors out of step with the bench: call %0d, expected %0d", call, want));
  endtask

  // correlator and aligner of the specification, on windows the bench knows sample by sample

  longint ref_s [512][2];
  longint fb_s [512][2];
  longint corr [32][2];
  longint sub_c [4][512][2];
  longint win_out [512][2];
  int model_lag;
  longint model_peak_i;
  longint model_peak_q;
  longint model_position;
  bit model_converged;
  int model_shift;

  function automatic longint sat_value(longint value, int width);
    longint top;
    top = (longint'(1) << (width - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic longint abs_value(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic void correlator_body();
    longint si;
    longint sq;
    longint best;
    longint size;
    for (int k = 0; k < 32; k++) begin
      corr[k][0] = 0;
      corr[k][1] = 0;
      for (int n = 0; n < 480; n++) begin
        si = ref_s[n][0] >= 0 ? 1 : -1;
        sq = ref_s[n][1] >= 0 ? 1 : -1;
        corr[k][0] += si * fb_s[n + k][0] + sq * fb_s[n + k][1];
        corr[k][1] += si * fb_s[n + k][1] - sq * fb_s[n + k][0];
      end
    end
    best = -1;
    model_lag = 0;
    for (int k = 0; k < 32; k++) begin
      size = abs_value(corr[k][0]) + abs_value(corr[k][1]);
      if (size > best) begin
        best = size;
        model_lag = k;
      end
    end
    model_peak_i = corr[model_lag][0];
    model_peak_q = corr[model_lag][1];
  endfunction

  function automatic void horner_at(int point, int frac, output longint yi, output longint yq);
    longint u;
    longint p;
    u = longint'(frac) - 512;
    for (int part = 0; part < 2; part++) begin
      p = sub_c[3][point][part];
      for (int l = 2; l >= 0; l--) p = rnd(p * u, 10) + sub_c[l][point][part];
      if (part == 0) yi = sat_value(rnd(p, 2), 16);
      else yq = sat_value(rnd(p, 2), 16);
    end
  endfunction

  function automatic void interpolate_at(longint position, int n, output longint yi, output longint yq);
    longint whole;
    int part;
    int base;
    int frac;
    whole = position >>> 10;
    part = int'(position & 1023);
    base = int'(whole) + taps / 2 - 1;
    frac = 0;
    if (part != 0) begin
      base++;
      frac = 1024 - part;
    end
    horner_at(n + base, frac, yi, yq);
  endfunction

  function automatic void aligner_body(int passes, int step, int tol);
    longint g [512][2];
    longint d [512][2];
    longint qi;
    longint qq;
    longint total;
    longint adaptive;
    longint pass_start;
    longint moved;
    longint yi;
    longint yq;
    longint acc;
    int shift;

    shift = 0;
    while (!((model_peak_i >>> shift) >= -16384 && (model_peak_i >>> shift) <= 16383 &&
             (model_peak_q >>> shift) >= -16384 && (model_peak_q >>> shift) <= 16383)) shift++;
    model_shift = shift;
    qi = model_peak_i >>> shift;
    qq = model_peak_q >>> shift;
    for (int n = 0; n < 512; n++) begin
      g[n][0] = sat_value(rnd(fb_s[n][0] * qi + fb_s[n][1] * qq, 15), 16);
      g[n][1] = sat_value(rnd(fb_s[n][1] * qi - fb_s[n][0] * qq, 15), 16);
    end
    for (int n = 0; n < 512; n++)
      for (int part = 0; part < 2; part++) begin
        d[n][part] = 0;
        if (n >= 4 && n < 508) begin
          acc = 0;
          for (int m = -4; m <= 4; m++) acc += diff_r[m + 4] * ref_s[n - m][part];
          d[n][part] = sat_value(rnd(acc, 14), 16);
        end
      end
    for (int n = 0; n < 512; n++)
      for (int l = 0; l < 4; l++)
        for (int part = 0; part < 2; part++) begin
          acc = 0;
          for (int k = 0; k < taps; k++) if (n - k >= 0) acc += farrow_h[l][k] * g[n - k][part];
          sub_c[l][n][part] = rnd(acc, 12);
        end

    if (passes == 0) passes = 1;
    adaptive = 0;
    moved = 0;
    for (int pass = 0; pass < passes; pass++) begin
      pass_start = adaptive;
      moved = 0;
      for (int block = 0; block < 14; block++) begin
        total = 0;
        for (int j = 0; j < 32; j++) begin
          int n;
          n = 16 + 32 * block + j;
          interpolate_at(1024 * longint'(model_lag) + adaptive, n, yi, yq);
          total += (yi - ref_s[n][0]) * d[n][0] + (yq - ref_s[n][1]) * d[n][1];
        end
        adaptive = adaptive - (total >>> step);
        if (adaptive < -2048) adaptive = -2048;
        if (adaptive > 2047) adaptive = 2047;
        if (abs_value(adaptive - pass_start) > moved) moved = abs_value(adaptive - pass_start);
      end
    end
    model_converged = moved <= longint'(tol);
    model_position = 1024 * longint'(model_lag) + adaptive;
    for (int n = 0; n < 512; n++) begin
      win_out[n][0] = fb_s[n][0];
      win_out[n][1] = fb_s[n][1];
    end
    if (model_converged)
      for (int n = 16; n < 464; n++) begin
        interpolate_at(model_position, n, yi, yq);
        win_out[n][0] = yi;
        win_out[n][1] = yq;
      end
  endfunction

  // one process runs the correlator and aligner, so their code is not repeated at every call
  bit model_request = 1'b0;
  int model_mode = 0;
  int model_passes;
  int model_step;
  int model_tol;

  initial begin
    forever begin
      wait (model_request);
      if (model_mode == 0) correlator_body();
      else aligner_body(model_passes, model_step, model_tol);
      model_request = 1'b0;
    end
  end

  task automatic run_correlator();
    model_mode = 0;
    model_request = 1'b1;
    wait (!model_request);
  endtask

  task automatic run_aligner(int passes, int step, int tol);
    model_mode = 1;
    model_passes = passes;
    model_step = step;
    model_tol = tol;
    model_request = 1'b1;
    wait (!model_request);
  endtask

  function automatic void unpack_word(logic [63:0] word, int n, bit feedback);
    longint i0;
    longint q0;
    longint i1;
    longint q1;
    i0 = longint'(signed'(word[15:0]));
    q0 = longint'(signed'(word[31:16]));
    i1 = longint'(signed'(word[47:32]));
    q1 = longint'(signed'(word[63:48]));
    if (feedback) begin
      fb_s[n][0] = i0;
      fb_s[n][1] = q0;
      fb_s[n + 1][0] = i1;
      fb_s[n + 1][1] = q1;
    end else begin
      ref_s[n][0] = i0;
      ref_s[n][1] = q0;
      ref_s[n + 1][0] = i1;
      ref_s[n + 1][1] = q1;
    end
  endfunction

  function automatic logic [31:0] pack_sample(longint i, longint q);
    return {q[15:0], i[15:0]};
  endfunction

  // the bench's correlator and aligner must reproduce the model's cases
  task automatic self_test();
    int base;
    longint unsigned window_hash;
    for (int c = 0; c < align_cases; c++) begin
      base = align_case_base[c];
      for (int j = 0; j < 256; j++) begin
        unpack_word(com[base + 10 + j], 2 * j, 1'b0);
        unpack_word(com[base + 266 + j], 2 * j, 1'b1);
      end
      run_correlator();
      run_aligner(int'(com[base]), int'(com[base + 1]), int'(com[base + 2]));
      window_hash = 0;
      for (int n = 0; n < 512; n++) window_hash = (window_hash * HASH_PRIME) ^ longint'(pack_sample(win_out[n][0], win_out[n][1]));
      if (model_lag != int'(com[base + 3]) || model_peak_i != longint'(com[base + 4]) ||
          model_peak_q != longint'(com[base + 5]) || model_position != longint'(com[base + 6]) ||
          model_converged != com[base + 7][0] || model_shift != int'(com[base + 8]) || window_hash != com[base + 9])
        fail($sformatf("bench correlator and aligner disagree with the model on case %0d", c));
    end
  endtask

  // observation runs

  int lane_delay_of [LANES];
  int lane_frac_of [LANES];
  int capture_lane;
  int capture_offset;
  realtime fresh_after = 0.0;
  realtime start_time;
  int start_obs;
  int start_word;
  int aligner_loop_max = -1;

  function automatic logic [15:0] lane_register(int lane, int offset);
    return 16'h0100 + 16'(16 * lane + offset);
  endfunction

  // the word written into the delay buffer at write cycle t of the open epoch
  function automatic logic [63:0] written_word(int t);
    if (t < 0 || epoch_index < 0) return 64'd0;
    if (t / 2 >= epoch_words[epoch_index] || !beam_word_valid(epoch_index, t / 2)) return 64'd0;
    return (t % 2 == 0) ? beam_word(t / 2)[63:0] : beam_word(t / 2)[127:64];
  endfunction

  // the selected lane's shadow registers hold its applied configuration whenever this is called
  task automatic obs_setup(int offset);
    logic [31:0] value;
    capture_lane = int'(params[P_OBS_CTRL][2:0]);
    capture_offset = offset;
    ahb_read(lane_register(capture_lane, 0), value);
    lane_delay_of[capture_lane] = int'(value[6:0]);
    lane_frac_of[capture_lane] = int'(value[25:16]);
    ahb_write(REG_OBS_CTRL, 32'(params[P_OBS_CTRL]));
    ahb_write(REG_OBS_TOL, 32'(params[P_OBS_TOL]));
    ahb_write(REG_OBS_OFFSET, 32'(offset));
  endtask

  task automatic obs_start(bit now = 1'b0);
    xfer_write[0] = 1;
    xfer_addr[0] = REG_OBS_CMD;
    xfer_wdata[0] = 32'd1;
    xfer_size[0] = 3'd2;
    start_time = $realtime;
    start_obs = obs_count;
    start_word = 2 * beam_q;
    ahb_run(1, now);
    wait_rule(0);
    if (xfer_resp[0] != RESP_OKAY) fail($sformatf("OBS_CMD start: response %0d, expected OKAY", xfer_resp[0]));
  endtask

  task automatic obs_wait(int limit, output logic [31:0] status);
    for (int k = 0; k < limit; k++) begin
      hclk_cycles(8);
      ahb_read(REG_OBS_STATUS, status);
      if (!status[0]) return;
    end
    fail("OBS_STATUS.busy still high");
  endtask

  // result registers that must read zero
  task automatic results_zero(bit correlation, string what);
    if (correlation) begin
      ahb_expect(REG_CORR_LAG, 32'h0, 32'hFFFFFFFF, {"CORR_LAG ", what});
      ahb_expect(REG_CORR_PEAK_I, 32'h0, 32'hFFFFFFFF, {"CORR_PEAK_I ", what});
      ahb_expect(REG_CORR_PEAK_Q, 32'h0, 32'hFFFFFFFF, {"CORR_PEAK_Q ", what});
    end
    ahb_expect(REG_ALIGN_POS, 32'h0, 32'hFFFFFFFF, {"ALIGN_POS ", what});
    ahb_expect(REG_ALIGN_LOOP, 32'h0, 32'hFFFFFFFF, {"ALIGN_LOOP ", what});
  endtask

  // offset that leaves about the given residual lag for the loopback lane
  function automatic int loop_offset(int residual);
    return (out_offset + int'(params[P_LOOP_DELAY]) + 11 + taps / 2 - residual) / 2;
  endfunction

  // feedback window word 0 among the words sent since the start; with loop data, which repeats, the
  // one nearest the programmed offset
  task automatic find_feedback(logic [63:0] word, int predicted, output int found);
    int hits;
    found = -1;
    hits = 0;
    for (int o = (start_obs > 4 ? start_obs - 4 : 0); o < start_obs + capture_offset + 400 && o < obs_count; o++)
      if (obs_log_word[o] === word) begin
        if (obs_source != OBS_LOOPBACK) begin
          hits++;
          found = o;
        end else if (o - predicted <= 40 && predicted - o <= 40) begin
          hits++;
          found = o;
        end
      end
    if (hits != 1) begin
      fail($sformatf("feedback window word 0 (%016h) matches %0d words sent after the start", word, hits));
      found = -1;
    end else if (obs_log_time[found] < start_time - 1.0) begin
      fail("feedback window word 0 was sent before the capture started");
    end else if (obs_log_time[found] < fresh_after) begin
      fail("feedback window word 0 was sent before rst_obs_n was released");
    end
  endtask

  // the whole feedback window against the obs words from fb_start; every third word is read after an idle
  // gap and every third as one burst of both halves, so the accesses meet the handshake idle and busy
  task automatic feedback_sweep(int fb_start);
    logic [63:0] word;
    int wrong;
    wrong = 0;
    for (int j = 0; j < 256; j++) begin
      case (j % 3)
        0: begin
          hclk_cycles(12);
          window_read(FB_WINDOW, j, word);
        end
        1: window_read(FB_WINDOW, j, word);
        default: window_read_pair(FB_WINDOW, j, word);
      endcase
      if (word !== obs_log_word[fb_start + j]) begin
        wrong++;
        if (wrong <= 4) fail($sformatf("feedback window word %0d is %016h, expected the obs word %016h", j, word, obs_log_word[fb_start + j]));
      end
    end
    if (wrong > 4) fail($sformatf("%0d feedback window words differ from the obs words", wrong));
  endtask

  // checks a finished run from the windows and result registers; returns the lag between the windows in samples
  task automatic obs_check(bit reference, bit align, bit physical, output int lag_samples, input bit whole = 1'b0);
    logic [31:0] status;
    logic [31:0] lag;
    logic [31:0] peak_i;
    logic [31:0] peak_q;
    logic [31:0] position;
    logic [31:0] loop;
    logic [63:0] word;
    logic [63:0] want;
    int ref_start;
    int fb_start;
    int hits;
    int d;
    longint truth;
    int spots [8];

    lag_samples = 0;
    ahb_read(REG_OBS_STATUS, status);
    ahb_read(REG_CORR_LAG, lag);
    ahb_read(REG_CORR_PEAK_I, peak_i);
    ahb_read(REG_CORR_PEAK_Q, peak_q);
    ahb_read(REG_ALIGN_POS, position);
    ahb_read(REG_ALIGN_LOOP, loop);
    if (status[2:0] !== 3'b010) begin
      fail($sformatf("OBS_STATUS 0x%02h after the run: expected busy 0, done 1, invalid 0", status));
      return;
    end
    d = lane_delay_of[capture_lane];

    // the rd_data words held by the reference window
    ref_start = -1000000;
    if (reference) begin
      window_read(REF_WINDOW, 0, word);
      hits = 0;
      for (int t = start_word - 4; t < start_word + 80; t++)
        if (written_word(t - d / 2) === word && word !== 64'd0) begin
          hits++;
          ref_start = t;
        end
      if (hits != 1) begin
        fail($sformatf("reference window word 0 (%016h) matches %0d read words near the start", word, hits));
        return;
      end
      spots = '{1, 2, 77, 128, 200, 255, 255, 255};
      for (int s = 0; s < 6; s++) begin
        window_read(REF_WINDOW, spots[s], word);
        want = written_word(ref_start + spots[s] - d / 2);
        if (word !== want) fail($sformatf("reference window word %0d is %016h, expected %016h", spots[s], word, want));
      end
    end

    // the obs words held by the feedback window
    window_read(FB_WINDOW, 0, word);
    find_feedback(word, start_obs + (reference ? ref_start - start_word : 2) + capture_offset - 2, fb_start);
    if (fb_start < 0) return;
    if (fb_start + 256 > obs_count) begin
      fail("feedback window reaches beyond the words sent");
      return;
    end
    if (whole) begin
      feedback_sweep(fb_start);
    end else begin
      spots = '{1, 3, 7, 232, 240, 255, 255, 255};
      for (int s = 0; s < 6; s++) begin
        window_read(FB_WINDOW, spots[s], word);
        if (word !== obs_log_word[fb_start + spots[s]])
          fail($sformatf("feedback window word %0d is %016h, expected the obs word %016h", spots[s], word, obs_log_word[fb_start + spots[s]]));
      end
    end
    if (!reference) begin
      if (!align && (position !== 32'h0 || loop !== 32'h0))
        fail($sformatf("ALIGN_POS %0d and ALIGN_LOOP %0d with alignment off, expected zero", $signed(position), loop));
      return;
    end

    for (int j = 0; j < 256; j++) begin
      unpack_word(written_word(ref_start + j - d / 2), 2 * j, 1'b0);
      unpack_word(obs_log_word[fb_start + j], 2 * j, 1'b1);
    end

    // correlator
    run_correlator();
    if (lag[4:0] !== 5'(model_lag) || peak_i !== 32'(model_peak_i) || peak_q !== 32'(model_peak_q))
      fail($sformatf("correlator: lag %0d peak (%0d, %0d), expected lag %0d peak (%0d, %0d)",
                     lag[4:0], $signed(peak_i), $signed(peak_q), model_lag, model_peak_i, model_peak_q));

    // aligner
    if (align) begin
      run_aligner(int'(params[P_OBS_CTRL][19:16]), int'(params[P_OBS_CTRL][28:24]), int'(params[P_OBS_TOL]));
      if ($signed(position) != model_position)
        fail($sformatf("ALIGN_POS %0d, expected %0d", $signed(position), model_position));
      if (status[4] !== model_converged || status[5] !== model_converged)
        fail($sformatf("converged %b written_back %b, expected %b", status[4], status[5], model_converged));
      spots = '{8, 9, 60, 115, 170, 230, 231, 231};
      for (int s = 0; s < 7; s++) begin
        window_read(FB_WINDOW, spots[s], word);
        want = {pack_sample(win_out[2 * spots[s] + 1][0], win_out[2 * spots[s] + 1][1]),
                pack_sample(win_out[2 * spots[s]][0], win_out[2 * spots[s]][1])};
        if (word !== want) fail($sformatf("feedback window word %0d after alignment is %016h, expected %016h", spots[s], word, want));
      end
      if (int'(loop[7:0]) > aligner_loop_max) aligner_loop_max = int'(loop[7:0]);
      if (loop !== 32'(ALIGN_LOOP_CYCLES))
        fail($sformatf("ALIGN_LOOP %0d, expected the %0d clk_half cycles of the loop's stages (limit %0d)",
                       loop, ALIGN_LOOP_CYCLES, ALIGN_LOOP_LIMIT));
    end

    if (!align && (position !== 32'h0 || loop !== 32'h0))
      fail($sformatf("ALIGN_POS %0d and ALIGN_LOOP %0d with alignment off, expected zero", $signed(position), loop));

    // the loop's known delay: sample r(0) left the beam input as sample 2(t - D/2), f(0) the lane as output m
    lag_samples = obs_log_m[fb_start] - 2 * (ref_start - d / 2);
    if (physical) begin
      truth = 1024 * longint'(2 * (ref_start - d / 2) - obs_log_m[fb_start] + 8 + taps / 2 - 1 + d) + lane_frac_of[capture_lane];
      $display("loop: lag %0d, ALIGN_POS %0d, known delay %0d/1024 samples, %0d samples from the lane's read to obs_data",
               lag[4:0], $signed(position), truth, out_offset + int'(params[P_LOOP_DELAY]));
      if (abs_value(1024 * longint'(lag[4:0]) - truth) >= 1024)
        fail($sformatf("correlator lag %0d is a sample or more from the known delay %0d/1024", lag[4:0], truth));
      if (align && abs_value(longint'($signed(position)) - truth) > params[P_POS_TOL])
        fail($sformatf("ALIGN_POS %0d differs from the known delay %0d by more than %0d/1024", $signed(position), truth, params[P_POS_TOL]));
    end
  endtask

  // common start of every run

  task automatic power_up();
    fork
      begin
        #7.3 judge_dac = (params[P_CLOCK_START] == 0);
      end
      begin
        @(posedge clk_thru);
        @(posedge clk_thru);
        #0.1 judge_thru = 1'b1;
      end
      begin
        @(posedge hclk);
        #0.1 judge_ahb = 1'b1;
      end
    join
    #22.0;
    rst_thru_n = 1'b1;
    thru_release_time = $realtime;
    thru_state = 2;
    #0.83 rst_obs_n = 1'b1;
    #1.17 rst_dac_n = 1'b1;
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    hclk_cycles(2);
    ahb_expect(REG_ID, 32'h47540001, 32'hFFFFFFFF, "ID");
    if (params[P_CLOCK_START] == 0) wait_half_running(64, "after power-up");
  endtask

  // sample 3 of beam word q stands for the even output of model cycle m = 4q + 3 + D + N/2 - 1 + 8, which
  // leaves on clk_dac edge c0 + out_offset + m, c0 being the clk_qtr edge that registered word 0
  function automatic void tx_latency();
    real measured;
    real stages;
    measured = (out_offset + 3 + taps / 2 - 1 + 8) / 2.0;
    stages = 4.0 + 1.0 + 11.5 + (taps / 2 - 1) / 2.0 + 0.5;
    $display("FIGURE tx_latency_half_cycles %0.1f", measured);
    if (measured != stages || measured > TX_LATENCY_LIMIT)
      fail($sformatf("transmit latency %0.1f clk_half cycles, expected the %0.1f of the stage count (limit %0.1f)",
                     measured, stages, TX_LATENCY_LIMIT));
  endfunction

  // every lane of one update takes its new configuration on the same word; the vectors must pin each
  // lane's word to one candidate, so that the comparison is exact
  function automatic void same_word();
    logic [MAX_CANDIDATES-1:0] common;
    int base;
    int lanes;
    int word;
    string names;
    for (int e = 0; e < 64; e++) begin
      common = '1;
      base = -1;
      lanes = 0;
      names = "";
      for (int l = 0; l < LANES; l++) begin
        if (!event_expected[e][l]) continue;
        if (!event_seen[e][l]) begin
          fail($sformatf("lane %0d: update %0d not seen", l, e));
          continue;
        end
        if (base < 0) base = event_first_word[e][l];
        if (event_first_word[e][l] != base) fail($sformatf("update %0d: candidate words differ between lanes", e));
        if ($countones(event_alive[e][l]) != 1)
          fail($sformatf("lane %0d: update %0d fits %0d word boundaries", l, e, $countones(event_alive[e][l])));
        common &= event_alive[e][l];
        lanes++;
        names = {names, $sformatf(" %0d", l)};
      end
      if (lanes == 0) continue;
      if (common == '0) begin
        names = "";
        for (int l = 0; l < LANES; l++)
          if (event_expected[e][l] && event_seen[e][l]) names = {names, $sformatf(" %0d", event_word[e][l])};
        fail($sformatf("update %0d: its lanes took it on different words:%s", e, names));
      end else begin
        word = 0;
        while (!common[word]) word++;
        $display("update %0d: lanes%s took it on word %0d", e, names, base + word);
      end
    end
  endfunction

  // runs

  task automatic run_workload();
    int lag;
    logic [31:0] status;
    real least;
    real rate;

    expect_call(1);
    obs_setup(loop_offset(int'(params[P_RESIDUAL])));
    obs_start();
    obs_wait(2000, status);
    obs_check(1'b1, 1'b1, 1'b1, lag);
    expect_call(2);

    least = 2.0;
    for (int l = 0; l < LANES; l++) begin
      if (span_first[l] < 0) begin
        fail($sformatf("lane %0d produced no valid output", l));
        least = 0.0;
      end else begin
        rate = 2.0 * valid_cycles[l] / (span_last[l] - span_first[l] + 1);
        if (rate < least) least = rate;
      end
    end
    $display("FIGURE lane_samples_per_cycle %0.3f", least);
  endtask

  task automatic run_plain();
    expect_call(-1);
  endtask

  task automatic run_steps();
    expect_call(-1);
    for (int l = 0; l < LANES; l++)
      if (!event_seen[l < 4 ? 0 : 1][l]) fail($sformatf("lane %0d: no update seen", l));
  endtask

  task automatic run_updates();
    int backlog;
    int obs_words_then;
    int dac_cycles_then;
    int call;
    int first_lag;
    int later_lag;
    logic [31:0] status;
    int a;
    int held;

    expect_call(1);
    obs_setup(loop_offset(int'(params[P_RESIDUAL])));
    obs_start();

    run_ops(call);
    if ((call & 8'hFF) != 2) fail("vectors out of step with the bench in updates");
    a = (call >> 8) & 8'hFF;
    held = (call >> 16) & 8'hFF;
    if (!event_seen[a][0] || !event_seen[held][1] || !event_seen[held][2]) begin
      fail("updates: an update was not seen on its lane");
    end else begin
      $display("updates applied at words %0d, %0d and %0d", event_word[a][0], event_word[held][1], event_word[held][2]);
      if (event_word[held][1] <= event_word[a][0])
        fail($sformatf("held update applied at word %0d, not after the first at word %0d", event_word[held][1], event_word[a][0]));
      if (event_word[held][2] < event_word[held][1])
        fail($sformatf("merged update reached lane 2 at word %0d, before lane 1 at word %0d", event_word[held][2], event_word[held][1]));
    end

    obs_wait(2000, status);
    obs_check(1'b1, 1'b0, 1'b0, first_lag);

    // clk_obs 3% fast until the fifo holds ten words more than before, short of full
    backlog = 0;
    obs_words_then = obs_cycle;
    dac_cycles_then = cdac;
    obs_speed(30000);
    while (backlog < 10) begin
      @(negedge clk_obs);
      backlog = (obs_cycle - obs_words_then) - (cdac - dac_cycles_then) / 2;
    end
    obs_speed(0);
    obs_start();
    obs_wait(2000, status);
    obs_check(1'b1, 1'b0, 1'b0, later_lag);
    if (status[3] !== 1'b0) fail("OBS_STATUS.overflow set though the fifo never filled");
    $display("feedback lag %0d samples at the first capture and %0d with ten stale words in the fifo", first_lag, later_lag);
    if (later_lag - first_lag > 2 || first_lag - later_lag > 2)
      fail($sformatf("feedback window moved from lag %0d to %0d samples between captures", first_lag, later_lag));

    // clk_obs 10% fast: the fifo overflows inside the feedback window
    obs_speed(100000);
    obs_start();
    obs_wait(2000, status);
    obs_speed(0);
    if (status[5:0] !== 6'b001110)
      fail($sformatf("OBS_STATUS 0x%02h after an overflow in the feedback window: expected done, invalid and overflow", status));
    results_zero(1'b1, "after an overflow");
    expect_call(-1);
  endtask

  task automatic run_resets_dac();
    logic [31:0] status;
    int lag;
    realtime released;

    // a capture in progress when rst_dac_n comes
    expect_call(1);
    obs_setup(20);
    obs_start();

    expect_call(2);
    #0.37;
    rst_dac_n = 1'b0;
    dac_reset_time = $realtime;
    dac_in_reset = 1'b1;
    epoch_cut = 1'b1;
    epoch_cut_time = $realtime;
    begin
      logic [31:0] seen;
      for (int k = 0; k < 8; k++) begin
        read_status(seen);
        if (seen[0]) break;
      end
      if (!seen[0]) fail("STATUS.half_reset not set during rst_dac_n");
    end
    ahb_expect_error(1'b0, REF_WINDOW + 16'h10, 0, 3'd2, "window read as soon as STATUS shows rst_dac_n");
    ahb_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.half_reset during rst_dac_n");
    ahb_expect_error(1'b0, REG_OBS_STATUS, 0, 3'd2, "OBS_STATUS during rst_dac_n");
    ahb_expect_error(1'b1, REG_OBS_CMD, 1, 3'd2, "OBS_CMD during rst_dac_n");
    ahb_expect_error(1'b1, FB_WINDOW + 16'h4, 32'h12345678, 3'd2, "window write during rst_dac_n");

    // lane configuration written during the reset
    expect_call(3);
    ahb_expect(REG_STATUS, 32'h5, 32'h5, "STATUS with an update written during rst_dac_n");
    epoch_active = 1'b0;
    presented_q = -1;
    #40.11;
    rst_dac_n = 1'b1;
    released = $realtime;
    dac_in_reset = 1'b0;

    // word 0 of the next epoch is taken on the fourth clk_qtr edge, one after the first that beam_in takes
    // out of reset, so valid words reach the lanes ahead of the shadow values applied after the release
    repeat (3) @(posedge beam_clk_qtr);
    expect_call(4);

    // the first accesses once the domain is out of reset, with words in the obs fifo from before
    for (int k = 0; k < 64; k++) begin
      read_status(status);
      if (status[1:0] == 2'b00) break;
    end
    ahb_read(REG_OBS_STATUS, status);
    if (status[5:0] !== 6'd0)
      fail($sformatf("OBS_STATUS 0x%02h after rst_dac_n cut a run: expected all clear", status));
    results_zero(1'b1, "after rst_dac_n cut a run");
    capture_offset = 20;
    capture_lane = 1;
    obs_start();
    if ($realtime - released > 400.0) fail("clk_half domain took more than 400 ns to leave reset");

    obs_wait(2000, status);
    obs_check(1'b0, 1'b0, 1'b0, lag);
    expect_call(-1);
  endtask

  task automatic run_resets_obs();
    logic [31:0] status;
    int lag;
    bit ended;

    // rst_obs_n while the feedback window is open
    expect_call(1);
    obs_setup(30);
    obs_start();
    #300.23;
    rst_obs_n = 1'b0;
    ended = 1'b0;
    for (int k = 0; k < 40; k++) begin
      hclk_cycles(8);
      ahb_read(REG_OBS_STATUS, status);
      if (!status[0]) begin
        ended = 1'b1;
        break;
      end
    end
    #1.9 rst_obs_n = 1'b1;
    if (!ended) obs_wait(2000, status);
    if (status[5:0] !== 6'b000110)
      fail($sformatf("OBS_STATUS 0x%02h after rst_obs_n cut the feedback window: expected done and invalid only", status));
    results_zero(1'b1, "after a run cut by rst_obs_n");

    // rst_obs_n with words in the fifo, then a capture in the first cycle after release
    expect_call(2);
    obs_setup(30);
    #0.71 rst_obs_n = 1'b0;
    #53.3;
    @(negedge hclk);
    rst_obs_n = 1'b1;
    obs_start(1'b1);
    obs_wait(2000, status);
    obs_check(1'b1, 1'b0, 1'b0, lag);

    // rst_obs_n during the reference window, before the feedback window opens: the run stays valid and
    // the feedback holds only words sent after the release
    expect_call(3);
    obs_setup(300);
    obs_start();
    #100.3 rst_obs_n = 1'b0;
    #61.1 rst_obs_n = 1'b1;
    fresh_after = $realtime;
    obs_wait(2000, status);
    obs_check(1'b1, 1'b0, 1'b0, lag);
    fresh_after = 0.0;
    expect_call(-1);
  endtask

  task automatic run_resets_other();
    logic [31:0] lane_before;
    logic [31:0] status;
    logic [63:0] word;
    int lag;
    int resp;

    // rst_thru_n alone
    expect_call(1);
    #0.53;
    thru_state = 1;
    thru_assert_edge = -1;
    thru_assert_time = $realtime;
    rst_thru_n = 1'b0;
    #31.7;
    thru_release_edge = -1;
    thru_release_time = $realtime;
    thru_state = 2;
    rst_thru_n = 1'b1;

    // responses of the register file
    ahb_read(lane_register(2, 0), lane_before);
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, 32'h47540001, 32'hFFFFFFFF, "ID after a write to a read-only register");
    ahb_expect(REG_UPDATE, 32'h0, 32'hFFFFFFFF, "write-only UPDATE");
    ahb_expect(REG_OBS_CMD, 32'h0, 32'hFFFFFFFF, "write-only OBS_CMD");
    ahb_expect_error(1'b0, REG_ID, 0, 3'd1, "halfword read");
    ahb_expect_error(1'b1, REG_OBS_CTRL, 32'h1D08_0107, 3'd0, "byte write");
    ahb_expect_error(1'b1, REG_OBS_TOL, 32'h0000_0FFF, 3'd1, "halfword write");
    ahb_expect_error(1'b1, lane_register(2, 0), 32'h0155_007F, 3'd0, "byte write to a lane register");
    ahb_expect_error(1'b1, 16'h0180, 0, 3'd2, "write outside the map");
    ahb_expect_error(1'b0, 16'h0800, 0, 3'd2, "read outside the map");

    // a transfer that ends with ERROR writes nothing
    ahb_expect(REG_OBS_CTRL, 32'h0A01_0000, 32'hFFFF_FFFF, "OBS_CTRL after a byte write ended with ERROR");
    ahb_expect(REG_OBS_TOL, 32'h0, 32'hFFFF_FFFF, "OBS_TOL after a halfword write ended with ERROR");
    ahb_expect(lane_register(2, 0), lane_before, 32'hFFFF_FFFF, "LANE_DELAY after a byte write ended with ERROR");
    ahb_expect(lane_register(3, 4), 32'h00004000, 32'hFFFFFFFF, "LANE_COEF of an unused lane");
    ahb_write(REG_UPDATE, 32'h0);
    ahb_expect(REG_STATUS, 32'h0, 32'h4, "STATUS.update_pending after an UPDATE with no lanes");
    ahb_write(REG_OBS_CMD, 32'h0);
    ahb_expect(REG_OBS_STATUS, 32'h0, 32'h1, "OBS_STATUS.busy after OBS_CMD with bit 0 clear");
    ahb_write(REG_CORR_LAG, 32'h1F);
    window_write(REF_WINDOW, 3, 64'h0123_4567_89AB_CDEF);
    ahb_write(REF_WINDOW + 16'd32, 32'h5555_AAAA);
    ahb_write(REF_WINDOW + 16'd36, 32'h3333_CCCC);
    window_read(REF_WINDOW, 3, word);
    if (word !== 64'h0123_4567_89AB_CDEF) fail($sformatf("reference window word 3 reads %016h", word));
    window_read(REF_WINDOW, 4, word);
    if (word !== 64'h3333_CCCC_5555_AAAA) fail($sformatf("reference window word 4 reads %016h", word));

    // ahb_hresetn alone, during a wait state and a capture
    expect_call(2);
    obs_setup(0);
    obs_start();
    ahb_write(lane_register(5, 0), 32'h0007_0011);
    fork
      begin
        xfer_write[0] = 0;
        xfer_addr[0] = REG_OBS_STATUS;
        xfer_size[0] = 3'd2;
        ahb_run(1);
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        #0.3 ahb_hresetn = 1'b0;
      end
    join
    hclk_cycles(3);

    // released with a write and a read on the first two cycles
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    xfer_write[0] = 1;
    xfer_addr[0] = lane_register(6, 0);
    xfer_wdata[0] = 32'h00D2_0015;
    xfer_size[0] = 3'd2;
    xfer_write[1] = 0;
    xfer_addr[1] = lane_register(6, 0);
    xfer_size[1] = 3'd2;
    ahb_run(2, 1'b1);
    if (xfer_resp[0] != RESP_OKAY || xfer_resp[1] != RESP_OKAY || xfer_rdata[1] !== 32'h00D2_0015)
      fail($sformatf("first write and read after ahb_hresetn: responses %0d %0d, read 0x%08h", xfer_resp[0], xfer_resp[1], xfer_rdata[1]));

    // the documents allow this first clk_half access either wait states or ERROR, never the data of the
    // OBS_STATUS read that the reset cut
    check_waits = 1'b0;
    ahb_access(1'b0, REG_ALIGN_LOOP, 0, 3'd2, status, resp);
    check_waits = 1'b1;
    if (resp == RESP_OKAY && status !== 32'h0)
      fail($sformatf("first clk_half access after ahb_hresetn: ALIGN_LOOP reads 0x%08h with alignment off", status));
    if (resp == RESP_ABORTED) fail("first clk_half access after ahb_hresetn did not end");
    ahb_expect(lane_register(5, 0), 32'h0, 32'hFFFFFFFF, "LANE_DELAY of lane 5 after ahb_hresetn");
    ahb_expect(lane_register(6, 4), 32'h00004000, 32'hFFFFFFFF, "LANE_COEF of lane 6 after ahb_hresetn");
    ahb_expect(lane_register(6, 8), 32'h0, 32'hFFFFFFFF, "LANE_CTRL of lane 6 after ahb_hresetn");
    ahb_expect(REG_OBS_CTRL, 32'h0A010000, 32'hFFFFFFFF, "OBS_CTRL after ahb_hresetn");
    ahb_expect(REG_OBS_OFFSET, 32'h0, 32'hFFFFFFFF, "OBS_OFFSET after ahb_hresetn");
    ahb_expect(REG_OBS_TOL, 32'h0, 32'hFFFFFFFF, "OBS_TOL after ahb_hresetn");
    ahb_expect(REG_STATUS, 32'h0, 32'h4, "STATUS.update_pending after ahb_hresetn");
    ahb_write(lane_register(6, 8), 32'h1);

    // the run in progress finishes; accesses may end with ERROR until the old handshake is idle
    expect_call(3);
    check_waits = 1'b0;
    for (int k = 0; k < 2000; k++) begin
      ahb_access(1'b0, REG_OBS_STATUS, 0, 3'd2, status, resp);
      if (resp == RESP_OKAY && !status[0]) break;
      hclk_cycles(4);
    end
    check_waits = 1'b1;
    obs_check(1'b1, 1'b0, 1'b0, lag);
    expect_call(-1);
    test_mode_thru();
  endtask

  // test_mode with scan_en low: test_clk drives every clock root, the pass-through included
  task automatic test_mode_thru();
    logic [255:0] sent [4];
    int edges;

    judge_dac = 1'b0;
    judge_thru = 1'b0;
    dac_run = 1'b0;
    others_run = 1'b0;
    test_run = 1'b0;
    #12.0;
    test_mode = 1'b1;
    #3.0;
    test_run = 1'b1;
    edges = 0;
    repeat (12) begin
      @(posedge test_clk);
      edges++;
      sent[edges % 4] = thru_in;
      #1.0;
      if (thru_clk_out !== 1'b1) fail("thru_clk_out low in the high phase of test_clk with test_mode high");
      if (edges >= 3 && thru_out !== sent[(edges + 3) % 4])
        fail($sformatf("thru_out after test_clk edge %0d is not thru_in of the edge before", edges));
      thru_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      @(negedge test_clk);
      #1.0;
      if (thru_clk_out !== 1'b0) fail("thru_clk_out high in the low phase of test_clk with test_mode high");
      if (edges >= 3 && thru_out !== sent[(edges + 3) % 4])
        fail($sformatf("thru_out changed in the low phase of test_clk after edge %0d", edges));
    end
  endtask

  task automatic run_clock_stop();
    logic [31:0] status;
    logic [63:0] word;

    // before clk_dac starts
    expect_call(1);
    ahb_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.half_reset before clk_dac starts");
    ahb_expect_error(1'b0, REF_WINDOW, 0, 3'd2, "window read before clk_dac starts");
    ahb_expect_error(1'b1, REG_OBS_CMD, 1, 3'd2, "OBS_CMD before clk_dac starts");
    expect_call(2);
    ahb_expect(REG_STATUS, 32'h4, 32'h4, "STATUS.update_pending with clk_dac not started");
    dac_run = 1'b1;
    repeat (3) @(posedge clk_dac);
    #0.1 judge_dac = 1'b1;
    wait_half_running(64, "after clk_dac starts");

    // known words in the reference window
    expect_call(3);
    window_write(REF_WINDOW, 5, 64'hAAAA_5555_0F0F_F0F0);
    window_write(REF_WINDOW, 9, 64'h1234_5678_9ABC_DEF0);
    window_read(REF_WINDOW, 5, word);
    if (word !== 64'hAAAA_5555_0F0F_F0F0) fail($sformatf("reference window word 5 reads %016h", word));

    // a window read whose request is still in the synchronizer when clk_dac stops; the bound is the
    // 8 hclk cycles of a stopped toggle, its two-stage synchronizer and the two ERROR cycles, with margin
    expect_call(4);
    xfer_write[0] = 0;
    xfer_addr[0] = REF_WINDOW + 16'd40;
    xfer_size[0] = 3'd2;
    wait_limit = 16;
    fork
      ahb_run(1);
      begin
        @(posedge hclk);
        @(posedge hclk);
        #0.2 dac_run = 1'b0;
      end
    join
    wait_limit = 64;
    if (xfer_resp[0] != RESP_ERROR) fail($sformatf("window read as clk_dac stops: response %0d, expected ERROR", xfer_resp[0]));
    hclk_cycles(16);
    ahb_expect(REG_STATUS, 32'hA, 32'hA, "STATUS.half_stopped and abandoned with clk_dac stopped");
    ahb_expect_error(1'b0, REF_WINDOW + 16'd72, 0, 3'd2, "window read with clk_dac stopped");
    ahb_expect_error(1'b0, REG_OBS_STATUS, 0, 3'd2, "OBS_STATUS with clk_dac stopped");
    ahb_expect(REG_OBS_CMD, 32'h0, 32'hFFFFFFFF, "OBS_CMD read with clk_dac stopped");
    ahb_write(REG_CORR_LAG, 32'h1F);

    // configuration written while stopped, applied after the clock returns
    expect_call(5);
    ahb_expect(REG_STATUS, 32'h4, 32'h4, "STATUS.update_pending with clk_dac stopped");
    ahb_expect(lane_register(4, 0), 32'h03E8_001F, 32'hFFFFFFFF, "LANE_DELAY written with clk_dac stopped");
    #97.0;
    dac_run = 1'b1;
    ahb_expect_error(1'b0, REF_WINDOW + 16'd72, 0, 3'd2, "window read as clk_dac returns, with the abandoned handshake not yet idle");
    for (int k = 0; k < 64; k++) begin
      read_status(status);
      if (status[3] == 1'b0 && status[1] == 1'b0) break;
    end
    if (status[3] !== 1'b0 || status[1] !== 1'b0) fail($sformatf("STATUS 0x%h long after clk_dac returned", status));
    window_read(REF_WINDOW, 9, word);
    if (word !== 64'h1234_5678_9ABC_DEF0) fail($sformatf("after the abandoned read, reference window word 9 reads %016h", word));
    window_read(REF_WINDOW, 5, word);
    if (word !== 64'hAAAA_5555_0F0F_F0F0) fail($sformatf("reference window word 5 reads %016h", word));

    // an all-zero feedback ties every lag, and the lowest wins
    expect_call(6);
    obs_source = OBS_ZERO;
    obs_setup(10);
    obs_start();
    obs_wait(2000, status);
    if (status[5:0] !== 6'b000010) fail($sformatf("OBS_STATUS 0x%02h after a capture of zeros, expected done only", status));
    results_zero(1'b1, "after a capture of an all-zero feedback");
    window_read(FB_WINDOW, 100, word);
    if (word !== 64'd0) fail($sformatf("feedback window word 100 is %016h after a capture of zeros", word));
    expect_call(-1);
  endtask

  // a status read, a window read or a low-half window write after a window read, with none to three ID
  // reads between, each sequence after an idle gap of its own length so that every phase of clk_half is met
  task automatic handshake_gaps();
    int case_index;
    int gap;
    int count;
    for (int r = 0; r < 64; r++) begin
      case_index = r % 8;
      gap = case_index < 3 ? case_index : case_index == 3 ? 2 : case_index - 4;
      hclk_cycles(5 + r / 8);
      count = 0;
      xfer_write[count] = 0;
      xfer_addr[count] = REF_WINDOW + 16'(8 * r);
      xfer_size[count] = 3'd2;
      count++;
      repeat (gap) begin
        xfer_write[count] = 0;
        xfer_addr[count] = REG_ID;
        xfer_size[count] = 3'd2;
        count++;
      end
      xfer_write[count] = case_index > 3;
      xfer_addr[count] = case_index < 3 ? REG_OBS_STATUS + 16'(4 * (r % 6)) : REF_WINDOW + 16'(8 * r + (case_index == 3 ? 4 : 0));
      xfer_wdata[count] = 32'(r);
      xfer_size[count] = 3'd2;
      count++;
      ahb_run(count);
      for (int k = 0; k < count; k++) begin
        if (xfer_resp[k] != RESP_OKAY) fail($sformatf("access to 0x%04h: response %0d, expected OKAY", xfer_addr[k], xfer_resp[k]));
        wait_rule(k);
      end
    end
  endtask

  task automatic run_observe();
    logic [31:0] status;
    int lag;
    expect_call(1);
    obs_setup(loop_offset(int'(params[P_RESIDUAL])));
    obs_start();
    obs_wait(3000, status);
    obs_check(1'b1, 1'b1, 1'b1, lag);
    expect_call(-1);

    // a capture of the logged pattern with alignment off, its feedback window read back whole
    obs_source = OBS_PATTERN;
    obs_setup(20);
    ahb_write(REG_OBS_CTRL, 32'(params[P_OBS_CTRL]) & ~32'h100);
    obs_start();
    obs_wait(3000, status);
    obs_check(1'b0, 1'b0, 1'b0, lag, 1'b1);

    handshake_gaps();
    $display("window access wait states: 6: %0d, 7: %0d, 8: %0d, 9: %0d, 10: %0d",
             window_waits[6], window_waits[7], window_waits[8], window_waits[9], window_waits[10]);
    $display("status access wait states: 5: %0d, 6: %0d, 7: %0d, 8: %0d, 9: %0d; %0d accesses judged by phase",
             status_waits[5], status_waits[6], status_waits[7], status_waits[8], status_waits[9], phase_judged);
    for (int w = 6; w <= 9; w++)
      if (window_waits[w] == 0) fail($sformatf("no window access took %0d wait states", w));
    for (int w = 5; w <= 8; w++)
      if (status_waits[w] == 0) fail($sformatf("no status access took %0d wait states", w));
  endtask

  // main sequence

  initial begin
    #0.01;
    self_test();
    power_up();
    case (test_name)
      "workload": run_workload();
      "delays": run_plain();
      "steps": run_steps();
      "updates": run_updates();
      "resets_dac": run_resets_dac();
      "resets_obs": run_resets_obs();
      "resets_other": run_resets_other();
      "clock_stop": run_clock_stop();
      "observe": run_observe();
      default: fail({"unknown test ", test_name});
    endcase
    same_word();
    if (aligner_loop_max >= 0) $display("FIGURE aligner_loop_half_cycles %0d", aligner_loop_max);
    if (offset_known) tx_latency();
    else fail("no transmit latency measured");
    finish_run();
  end

endmodule
