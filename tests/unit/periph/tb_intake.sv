`timescale 1ns / 1ps

module tb_intake;

  localparam real CORE_HALF = 6.1035;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        in_valid = 1'b0;
  logic        in_sync = 1'b0;
  logic [31:0] in_data = '0;
  logic        intake_valid;
  logic [15:0] intake_chip;
  logic [31:0] intake_data;
  logic        intake_accept = 1'b0;
  logic        intake_written = 1'b0;
  logic [15:0] intake_written_chip = '0;
  logic [15:0] write_count;
  logic [12:0] stored_count;

  int errors = 0;
  int checks = 0;

  always #(CORE_HALF) clk = ~clk;

  sic_intake u_dut (.*);

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // reference chip numbering
  bit          aligned = 1'b0;
  logic [15:0] next_chip = '0;
  logic [15:0] expected_chip [$];
  logic [31:0] expected_data [$];
  int          words_out = 0;

  task automatic send_word(input bit sync, input bit valid);
    @(posedge clk);
    #1;
    in_valid = valid;
    in_sync = sync;
    in_data = $urandom;
    if (valid && (sync || aligned)) begin
      if (sync) begin
        next_chip = 16'd0;
      end
      aligned = 1'b1;
      expected_chip.push_back(next_chip);
      expected_data.push_back(in_data);
      next_chip = next_chip + 16'd1;
    end
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    in_sync = $urandom;
    in_data = $urandom;
  endtask

  // the scheduler takes the head word when its bank is free
  int accept_percent = 100;
  int refusals = 0;

  always @(posedge clk) begin
    if (intake_valid && intake_accept && rst_n) begin
      words_out++;
      if (expected_chip.size() == 0) begin
        check(1'b0, "word delivered that was not expected");
      end else begin
        check(intake_chip == expected_chip.pop_front(), $sformatf("intake chip %0d", intake_chip));
        check(intake_data == expected_data.pop_front(), "intake data");
      end
    end
    refusals = (intake_valid && !intake_accept) ? refusals + 1 : 0;
    #1;
    // a busy bank holds the head word for at most 8 cycles, except where a test stops it on purpose
    intake_accept = ($urandom % 100) < accept_percent || (accept_percent > 0 && refusals >= 8);
  end

  task automatic stream(input int words, input int sync_at, input int gap_min, input int gap_max);
    for (int i = 0; i < words; i++) begin
      send_word(i == sync_at, 1'b1);
      repeat (gap_min - 2 + $urandom % (gap_max - gap_min + 1)) @(posedge clk);
    end
    repeat (20) @(posedge clk);
    check(expected_chip.size() == 0, $sformatf("%0d words stuck in the skid", expected_chip.size()));
  endtask

  task automatic written(input logic [15:0] chip);
    @(posedge clk);
    #1;
    intake_written = 1'b1;
    intake_written_chip = chip;
    @(posedge clk);
    #1;
    intake_written = 1'b0;
    intake_written_chip = $urandom;
  endtask

  initial begin
    #30;
    rst_n = 1'b1;

    $display("alignment");
    // words before the first in_sync are discarded, and in_sync without in_valid is ignored
    stream(5, -1, 10, 30);
    check(words_out == 0, "words before in_sync delivered");
    send_word(1'b1, 1'b0);
    stream(5, -1, 10, 30);
    check(words_out == 0, "in_sync without in_valid aligned the count");
    stream(300, 0, 10, 30);
    check(words_out == 300, "aligned words");
    stream(100, 37, 10, 30);
    stream(70000, 20000, 10, 12);
    check(words_out == 70400, $sformatf("%0d words delivered", words_out));

    $display("skid under a busy bank");
    accept_percent = 20;
    stream(2000, 3, 10, 20);
    accept_percent = 0;
    send_word(1'b0, 1'b1);
    repeat (9) @(posedge clk);
    send_word(1'b0, 1'b1);
    repeat (10) @(posedge clk);
    check(u_dut.head_valid && u_dut.tail_valid, "skid holds two words");
    accept_percent = 100;
    repeat (10) @(posedge clk);
    check(expected_chip.size() == 0, "skid words lost");

    $display("reset");
    send_word(1'b0, 1'b1);
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b0;
    expected_chip.delete();
    expected_data.delete();
    aligned = 1'b0;
    repeat (3) @(posedge clk);
    check(!intake_valid && write_count == 0 && stored_count == 0, "state in reset");
    #1;
    rst_n = 1'b1;
    // a word with in_sync in the first cycle out of reset
    #1;
    in_valid = 1'b1;
    in_sync = 1'b1;
    in_data = 32'h1234_5678;
    expected_chip.push_back(16'd0);
    expected_data.push_back(32'h1234_5678);
    aligned = 1'b1;
    next_chip = 16'd1;
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    repeat (10) @(posedge clk);
    check(expected_chip.size() == 0, "first word after reset not taken");

    $display("write and stored counts");
    for (int c = 0; c < 5000; c++) begin
      written(16'(c));
      check(write_count == 16'(c + 1), "write count");
      check(stored_count == 13'((c + 1 > 4096) ? 4096 : c + 1), $sformatf("stored count %0d", stored_count));
    end
    written(16'd0);
    check(stored_count == 1 && write_count == 1, "realignment restarts the stored count");
    written(16'd1);
    written(16'd2);
    check(stored_count == 3, "stored count after realignment");
    written(16'd9);
    check(stored_count == 1 && write_count == 10, "a gap restarts the stored count");
    for (int c = 10; c < 65536 + 20; c++) begin
      written(16'(c));
    end
    check(stored_count == 4096 && write_count == 16'd20, "stored count through the wrap of the chip count");

    $display("tb_intake: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS tb_intake");
    end else begin
      $display("FAIL tb_intake");
    end
    $finish;
  end

endmodule
