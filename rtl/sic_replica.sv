module sic_replica
  import sic_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 pass_begin,
  input  logic                 pass_subtract,
  input  logic [15:0]          seed,
  input  logic [1:0]           phase,
  input  logic [127:0]         symbols,
  input  logic                 ahead_advance,
  output logic [LANES*16-1:0]  replica
);

  localparam int CHIPS = LANES / 2;
  localparam int WINDOW = CHIPS + 5;

  typedef struct packed {
    logic present;
    logic negative_i;
    logic negative_q;
  } chip_t;

  localparam logic signed [7:0] TAPS [4][2][6] = '{
    '{'{-8'sd1, 8'sd3, -8'sd5, 8'sd64, -8'sd5, 8'sd3},
      '{8'sd1, -8'sd8, 8'sd36, 8'sd36, -8'sd8, 8'sd1}},
    '{'{-8'sd1, 8'sd2, 8'sd2, 8'sd62, -8'sd9, 8'sd4},
      '{8'sd3, -8'sd10, 8'sd47, 8'sd24, -8'sd5, 8'sd0}},
    '{'{-8'sd1, -8'sd1, 8'sd12, 8'sd56, -8'sd11, 8'sd4},
      '{8'sd4, -8'sd11, 8'sd56, 8'sd12, -8'sd1, -8'sd1}},
    '{'{8'sd0, -8'sd5, 8'sd24, 8'sd47, -8'sd10, 8'sd3},
      '{8'sd4, -8'sd9, 8'sd62, 8'sd2, 8'sd2, -8'sd1}}
  };

  function automatic logic [15:0] lfsr_steps(input logic [15:0] state, input int count);
    logic [15:0] next;
    next = state;
    for (int n = 0; n < count; n++) begin
      next = {next[0] ^ next[2] ^ next[3] ^ next[5], next[15:1]};
    end
    return next;
  endfunction

  function automatic chip_t make_chip(input logic code, input logic [1:0] symbol, input logic present);
    chip_t chip;
    chip.present = present;
    chip.negative_i = code ^ symbol[0];
    chip.negative_q = code ^ symbol[1];
    return chip;
  endfunction

  // clock gate
  logic gated_clk;

  sic_clkgate u_clkgate (
    .clk         (clk),
    .enable      (pass_begin | ahead_advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // prime control
  // An estimation pass holds the generator for its first two prime advances, because its rotated replica leaves
  // the lanes two stages earlier than the subtraction product does.
  logic [1:0] skip_count;
  logic       front_advance;

  assign front_advance = ahead_advance & (skip_count == 2'd0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= 2'd0;
    end else if (pass_begin) begin
      skip_count <= pass_subtract ? 2'd0 : 2'd2;
    end else if (ahead_advance && skip_count != 2'd0) begin
      skip_count <= skip_count - 2'd1;
    end
  end

  // code and symbol generator
  // The window starts one advance early (chips 0 to 2 at its top), so the first advance yields the window of
  // pair 0.
  logic [15:0]  lfsr;
  logic [10:0]  next_chip;
  logic [127:0] symbol_queue;
  logic [1:0]   phase_register;
  chip_t        window [WINDOW];
  chip_t        next_window [WINDOW];
  logic [10:0]  advanced_chip;

  assign advanced_chip = next_chip + 11'(CHIPS);

  always_comb begin
    for (int w = 0; w < WINDOW - CHIPS; w++) begin
      next_window[w] = window[w + CHIPS];
    end
    for (int i = 0; i < CHIPS; i++) begin
      logic        next_symbol;
      logic [1:0]  symbol;
      logic [10:0] chip_index;
      chip_index = next_chip + 11'(i);
      next_symbol = {1'b0, next_chip[3:0]} + 5'(i) >= 5'd16;
      symbol = next_symbol ? symbol_queue[3:2] : symbol_queue[1:0];
      next_window[WINDOW - CHIPS + i] = make_chip(lfsr[i], symbol, chip_index < 11'(BURST_CHIPS));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pass_begin) begin
      lfsr <= lfsr_steps(seed, 3);
      next_chip <= 11'd3;
      symbol_queue <= symbols;
      phase_register <= phase;
      for (int w = 0; w < WINDOW - 3; w++) begin
        window[w] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        window[WINDOW - 3 + i] <= make_chip(seed[i], symbols[1:0], 1'b1);
      end
    end else if (front_advance) begin
      lfsr <= lfsr_steps(lfsr, CHIPS);
      next_chip <= advanced_chip;
      if (advanced_chip[10:4] != next_chip[10:4]) begin
        symbol_queue <= {2'b00, symbol_queue[127:2]};
      end
      window <= next_window;
    end
  end

  // polyphase filter
  logic signed [7:0] sample_i [LANES];
  logic signed [7:0] sample_q [LANES];
  logic              sample_present [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [7:0] sum_i;
      logic signed [7:0] sum_q;
      sum_i = '0;
      sum_q = '0;
      for (int k = 0; k < 6; k++) begin
        chip_t             chip;
        logic signed [7:0] tap;
        chip = window[l / 2 + 5 - k];
        tap = TAPS[phase_register][l % 2][k];
        if (chip.present) begin
          sum_i = sum_i + (chip.negative_i ? -tap : tap);
          sum_q = sum_q + (chip.negative_q ? -tap : tap);
        end
      end
      sample_i[l] = sum_i;
      sample_q[l] = sum_q;
    end
  end

  // With six lanes the last advance carries samples past the burst, which must be zero rather than the filter
  // tail.
  if (BURST_CHIPS % CHIPS == 0) begin : g_whole
    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        sample_present[l] = 1'b1;
      end
    end
  end else begin : g_partial
    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        sample_present[l] = next_chip + 11'(l / 2) < 11'(BURST_CHIPS + 3 + CHIPS);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (front_advance) begin
      for (int l = 0; l < LANES; l++) begin
        replica[16*l +: 16] <= sample_present[l] ? {sample_q[l], sample_i[l]} : 16'd0;
      end
    end
  end

endmodule
