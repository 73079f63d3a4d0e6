`timescale 1ns / 1ps

module tb_readout;
  import sic_pkg::*;

  localparam real CORE_HALF = 6.1035;
  localparam int LATENCY = RO_LATENCY;
  localparam int DEPTH = 1 << $clog2(LATENCY + 2);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic        ro_start = 1'b0;
  logic [15:0] ro_chip = '0;
  logic [10:0] ro_beats = '0;
  logic        ro_reject = 1'b0;
  logic        ro_request;
  logic [15:0] ro_request_chip;
  logic        ro_grant;
  logic        ro_overrun;
  logic [63:0] ro_data = '0;
  logic        ro_data_valid = 1'b0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready = 1'b0;
  logic        ro_busy;
  logic        ro_pending;
  logic [15:0] ro_next_chip;
  logic        overrun_event;

  int errors = 0;
  int checks = 0;

  always #(CORE_HALF) clk = ~clk;

  sic_readout u_dut (.*);

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // beats granted and not yet in the output register, at the width of the pointers
  function automatic int owed();
    logic [$clog2(DEPTH):0] difference;
    difference = u_dut.grant_pointer - u_dut.read_pointer;
    return int'(difference);
  endfunction

  function automatic logic [31:0] chip_word(input logic [15:0] chip);
    return {chip ^ 16'ha5c3, chip};
  endfunction

  // scheduler and spine model
  int          grant_percent = 100;
  int          overrun_percent = 0;
  int          ready_percent = 100;
  bit          grant_now = 1'b0;
  bit          overrun_now = 1'b0;
  int          cycle = 0;
  logic        return_valid [0:1023];
  logic [15:0] return_chip [0:1023];

  assign ro_grant = ro_request && grant_now;
  assign ro_overrun = ro_grant && overrun_now;

  logic [63:0] expected [$];
  int          zero_expected = 0;
  int          zero_seen = 0;
  int          beats_out = 0;
  int          in_flight_worst = 0;
  bit          counting = 1'b0;

  always @(posedge clk) begin
    int in_flight;
    if (ro_grant) begin
      check(ro_request_chip == ro_next_chip, "ro_next_chip differs from the requested chip");
      if (ro_overrun) begin
        expected.push_back(64'd0);
        zero_expected++;
      end else begin
        expected.push_back({chip_word(ro_request_chip + 16'd1), chip_word(ro_request_chip)});
        return_valid[(cycle + LATENCY) % 1024] = 1'b1;
        return_chip[(cycle + LATENCY) % 1024] = ro_request_chip;
      end
    end
    if (overrun_event && counting) begin
      zero_seen++;
    end

    // output beats in order, held while not accepted
    if (res_valid && res_ready) begin
      beats_out++;
      if (expected.size() == 0) begin
        check(1'b0, "beat delivered that was never issued");
      end else begin
        check(res_data == expected.pop_front(), $sformatf("beat %0d data %016x", beats_out, res_data));
      end
    end

    in_flight = owed();
    if (counting && in_flight > in_flight_worst) begin
      in_flight_worst = in_flight;
    end
    check(!counting || in_flight <= DEPTH, "more beats owed than the FIFO holds");

    cycle <= cycle + 1;
    #1;
    ro_data_valid = return_valid[(cycle) % 1024] === 1'b1;
    ro_data = ro_data_valid ? {chip_word(return_chip[cycle % 1024] + 16'd1), chip_word(return_chip[cycle % 1024])}
                            : 64'($urandom);
    return_valid[cycle % 1024] = 1'b0;
    grant_now = ($urandom % 100) < grant_percent;
    overrun_now = ($urandom % 100) < overrun_percent;
  end

  // output held stable under backpressure
  logic        held_valid = 1'b0;
  logic [63:0] held_data;

  always @(posedge clk) begin
    if (held_valid && counting) begin
      check(res_valid && res_data == held_data, "residual beat changed before it was accepted");
    end
    held_valid = res_valid && !res_ready;
    held_data = res_data;
    #1;
    res_ready = ($urandom % 100) < ready_percent;
  end

  task automatic start_readout(input logic [15:0] chip, input int beats, input bit reject, input bit wait_done);
    @(posedge clk);
    #1;
    ro_start = 1'b1;
    ro_chip = chip;
    ro_beats = 11'(beats);
    ro_reject = reject;
    if (reject) begin
      repeat (beats) begin
        expected.push_back(64'd0);
        zero_expected++;
      end
    end
    @(posedge clk);
    #1;
    ro_start = 1'b0;
    ro_reject = $urandom;
    ro_chip = $urandom;
    @(posedge clk);
    check(ro_busy == (beats != 0), "ro_busy after the start");
    while (ro_busy && wait_done) @(posedge clk);
  endtask

  task automatic drain();
    int cycles = 0;
    while ((expected.size() != 0 || res_valid) && cycles < 100000) begin
      @(posedge clk);
      cycles++;
    end
    check(expected.size() == 0 && !res_valid, $sformatf("%0d beats not delivered", expected.size()));
    repeat (LATENCY + 4) @(posedge clk);
    check(zero_seen == zero_expected, $sformatf("%0d overrun events, expected %0d", zero_seen, zero_expected));
  endtask

  // gated clock edges while idle
  int gated_edges = 0;

  always @(posedge u_dut.gated_clk) begin
    gated_edges++;
  end

  initial begin
    int start_cycle;
    int beats;

    for (int i = 0; i < 1024; i++) begin
      return_valid[i] = 1'b0;
    end
    #30;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    counting = 1'b1;

    $display("full rate");
    start_cycle = cycle;
    beats = beats_out;
    start_readout(16'hfff0, 512, 1'b0, 1'b1);
    drain();
    $display("FIGURE readout_cycles_per_beat %.3f", real'(cycle - start_cycle) / real'(beats_out - beats));
    check(real'(cycle - start_cycle) < 512.0 + 4 * LATENCY + 20, "read-out slower than one beat a cycle");
    $display("FIGURE readout_beats_owed_worst %0d of %0d", in_flight_worst, DEPTH);

    $display("zero beats and an idle clock");
    start_readout(16'h1234, 0, 1'b0, 1'b1);
    repeat (5) @(posedge clk);
    gated_edges = 0;
    repeat (50) @(posedge clk);
    check(gated_edges == 0, $sformatf("read-out clock ran %0d edges while idle", gated_edges));
    check(!res_valid && beats_out == 512, "a read-out of zero beats delivered something");
    scan_en = 1'b1;
    repeat (5) @(posedge clk);
    check(gated_edges >= 4, "scan enable does not open the read-out clock");
    scan_en = 1'b0;

    $display("rejected read-out");
    start_readout(16'h0100, 37, 1'b1, 1'b1);
    drain();

    $display("random grants, overruns and backpressure");
    for (int i = 0; i < 300; i++) begin
      grant_percent = 10 + $urandom % 91;
      overrun_percent = ($urandom % 4 == 0) ? $urandom % 50 : 0;
      ready_percent = ($urandom % 3 == 0) ? 5 + $urandom % 30 : 50 + $urandom % 51;
      start_readout(16'($urandom), ($urandom % 8 == 0) ? 0 : 1 + $urandom % 40, $urandom % 10 == 0, 1'b1);
      if (i % 10 == 9) begin
        drain();
      end
    end
    ready_percent = 100;
    drain();

    $display("long stall");
    ready_percent = 0;
    grant_percent = 100;
    start_readout(16'h8000, 64, 1'b0, 1'b0);
    repeat (200) @(posedge clk);
    check(ro_busy && res_valid, "stalled read-out");
    check(owed() == DEPTH, $sformatf("stalled read-out owes %0d beats", owed()));
    check(!ro_request, "request raised with a full FIFO");
    ready_percent = 100;
    drain();
    $display("FIGURE readout_beats_delivered %0d", beats_out);

    $display("tb_readout: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS tb_readout");
    end else begin
      $display("FAIL tb_readout");
    end
    $finish;
  end

  initial begin
    #(50_000_000);
    $display("FAIL tb_readout: time-out");
    $finish;
  end

endmodule
