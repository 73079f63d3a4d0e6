package sic_pkg;

  // window
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 512;
  localparam int WINDOW_CHIPS = 4096;

  // bursts and queue
  localparam int BURST_CHIPS = 1024;
  localparam int SEGMENTS = 16;
  localparam int QUEUE_RECORDS = 40;

  // age rule
  localparam int AGE_MARGIN = 128;
  localparam int MAX_AGE = WINDOW_CHIPS - AGE_MARGIN;
  localparam int EXPIRE_AGE = 4064;

  // pipeline
  localparam int HAZARD_CYCLES = 8;
  localparam int AHEAD = 6;
  localparam int RO_LATENCY = 5;

  // lanes 2i and 2i+1 take one chip word, so a pass cycle covers LANES/2 chips
  function automatic int pass_cycles(input int lanes);
    return (2 * BURST_CHIPS + lanes - 1) / lanes;
  endfunction

endpackage
