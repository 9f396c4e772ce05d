package ttd_pkg;

  // sizing parameter: length of every farrow sub-filter (accepted 4 to 8)
  localparam int FARROW_TAPS = 6;

  // sample widths
  localparam int SAMPLE_W = 16;
  localparam int DAC_W = 12;
  localparam int NUM_LANES = 8;

  // delay buffer
  localparam int DBUF_ADDR_W = 6;
  localparam int DBUF_WORD_W = 64;

  // observation windows
  localparam int WIN_ADDR_W = 8;
  localparam int CORR_LAGS = 32;
  localparam int CORR_W = 26;

endpackage
