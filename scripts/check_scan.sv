`timescale 1ns / 1ps

module check_scan_tb;

  localparam int CHAINS = 8;
  localparam int HALF_PERIOD = 20;

  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [CHAINS-1:0] chain_clock;
  int length [CHAINS];
  bit invert [CHAINS];
  int errors [CHAINS];
  int finished = 0;

  // clocks, port ties, chain lengths and the design under test
  `include "check_scan_dut.svh"

  // each chain shifts a pseudo-random pattern of twice its length and compares what leaves scan_out
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    initial begin : shift
      bit pattern [$];
      logic [31:0] state;
      int cycles;
      #1;
      state = 32'h9e3779b9 ^ (k * 32'h01000193);
      cycles = 2 * length[k] + 32;
      for (int i = 0; i < cycles; i++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern.push_back(state[0]);
      end
      errors[k] = 0;
      scan_in[k] = pattern[0];
      for (int i = 1; i <= cycles; i++) begin
        @(negedge chain_clock[k]);
        if (i >= length[k] && scan_out[k] !== (pattern[i - length[k]] ^ invert[k])) begin
          if (errors[k] < 5) begin
            $display("chain %0d: shift %0d gave %b, expected %b", k, i, scan_out[k],
                     pattern[i - length[k]] ^ invert[k]);
          end
          errors[k] = errors[k] + 1;
        end
        if (i < cycles) begin
          scan_in[k] = pattern[i];
        end
      end
      $display("chain %0d length %0d shifts %0d errors %0d", k, length[k], cycles, errors[k]);
      finished = finished + 1;
    end
  end

  initial begin : verdict
    int total;
    wait (finished == CHAINS);
    total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      total = total + errors[k];
    end
    if (total == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL %0d errors", total);
    end
    $finish;
  end

endmodule
