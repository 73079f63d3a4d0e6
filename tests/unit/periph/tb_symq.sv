`timescale 1ns / 1ps

module tb_symq;

  localparam real CORE_HALF = 6.1035;
  localparam real CORE_RESET_LENGTH = 200.0;
  localparam int RECORDS = 40;

  logic clk = 1'b0;
  logic rst_n_pin = 1'b1;
  logic rst_n;

  logic         sym_valid = 1'b0;
  logic         sym_last = 1'b0;
  logic [31:0]  sym_data = '0;
  logic         sym_ready;
  logic         rec_valid;
  logic         rec_type;
  logic [15:0]  rec_start;
  logic [10:0]  rec_beats;
  logic [15:0]  rec_seed;
  logic [11:0]  rec_freq;
  logic [1:0]   rec_phase;
  logic [127:0] rec_symbols;
  logic         rec_take = 1'b0;
  logic [5:0]   queue_level;
  logic         format_event;
  logic         lost_event;

  int errors = 0;
  int checks = 0;

  always #(CORE_HALF) clk = ~clk;

  sic_rstsync u_core_rstsync (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  sic_symq u_dut (.*);

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // records as the decoder sends them
  typedef struct {
    logic [31:0] words [8];
    int          length;
  } record_t;

  typedef struct {
    logic [31:0] words [6];
  } queued_t;

  queued_t expected [$];
  int      format_expected = 0;
  int      lost_expected = 0;
  int      format_seen = 0;
  int      lost_seen = 0;
  int      taken = 0;
  int      accepted_words = 0;

  function automatic record_t make_record(input int kind, input int length);
    record_t r;
    for (int i = 0; i < 8; i++) begin
      r.words[i] = $urandom;
    end
    r.words[0][31:30] = 2'(kind);
    r.length = length;
    return r;
  endfunction

  function automatic bit record_good(input record_t r);
    return (r.words[0][31:30] == 2'd0 && r.length == 6) || (r.words[0][31:30] == 2'd1 && r.length == 1);
  endfunction

  int gap_limit = 0;

  // one word, held until it is accepted
  task automatic send_word(input logic [31:0] data, input logic last);
    if (gap_limit > 0) begin
      repeat ($urandom % (gap_limit + 1)) @(posedge clk);
    end
    #1;
    sym_valid = 1'b1;
    sym_data = data;
    sym_last = last;
    do begin
      @(posedge clk);
    end while (!sym_ready);
    accepted_words++;
    #1;
    sym_valid = 1'b0;
    sym_data = $urandom;
    sym_last = $urandom;
  endtask

  task automatic send_record(input record_t r, input bit counted);
    queued_t q;
    for (int i = 0; i < r.length; i++) begin
      send_word(r.words[i], i == r.length - 1);
    end
    if (counted) begin
      if (record_good(r)) begin
        for (int i = 0; i < 6; i++) begin
          q.words[i] = r.words[i];
        end
        expected.push_back(q);
      end else begin
        format_expected++;
      end
    end
  endtask

  // every record taken is compared with the reference queue
  int take_percent = 0;
  bit take_every = 1'b0;

  bit counting = 1'b0;

  always @(posedge clk) begin
    queued_t q;
    if (format_event && counting) begin
      format_seen++;
    end
    if (lost_event && counting) begin
      lost_seen++;
    end
    if (rec_take && rec_valid) begin
      taken++;
      if (expected.size() == 0) begin
        check(1'b0, "record taken that was never queued");
      end else begin
        q = expected.pop_front();
        check(rec_type == q.words[0][30], "rec_type");
        check(rec_start == q.words[0][15:0], $sformatf("rec_start %04x, expected %04x", rec_start, q.words[0][15:0]));
        if (rec_type) begin
          check(rec_beats == q.words[0][26:16], "rec_beats");
        end else begin
          check(rec_seed == q.words[1][15:0], "rec_seed");
          check(rec_freq == q.words[1][27:16], "rec_freq");
          check(rec_phase == q.words[1][29:28], "rec_phase");
          check(rec_symbols == {q.words[5], q.words[4], q.words[3], q.words[2]}, "rec_symbols");
        end
      end
    end
    #1;
    rec_take = rec_valid && (take_every || ($urandom % 100) < take_percent);
  end

  always @(posedge clk) begin
    if (rst_n) begin
      check(queue_level <= 6'(RECORDS), "queue level above 40");
    end
    check(u_dut.u_buffer.u_macro.u_model.conflicts == 0, "read and write of one buffer word in a cycle");
  end

  task automatic core_reset();
    rst_n_pin = 1'b0;
    #(CORE_RESET_LENGTH);
    rst_n_pin = 1'b1;
    @(posedge rst_n);
  endtask

  // wait until every record sent has been taken
  task automatic drain(input int limit);
    int cycles = 0;
    while ((expected.size() != 0 || rec_valid) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(expected.size() == 0 && !rec_valid, $sformatf("queue not drained, %0d records left", expected.size()));
    repeat (4) @(posedge clk);
  endtask

  task automatic check_events(input string where);
    repeat (4) @(posedge clk);
    check(format_seen == format_expected, $sformatf("%s: %0d format events, expected %0d", where, format_seen,
                                                    format_expected));
    check(lost_seen == lost_expected, $sformatf("%s: %0d lost events, expected %0d", where, lost_seen,
                                                lost_expected));
  endtask

  task automatic resync();
    record_t r;
    r = make_record(1, 1);
    send_record(r, 1'b0);
    lost_expected++;
  endtask

  initial begin
    record_t r;
    int first_ready;

    #1;
    rst_n_pin = 1'b0;
    #(CORE_RESET_LENGTH);
    rst_n_pin = 1'b1;
    check(sym_ready === 1'b0, "sym_ready during reset");

    // the first edge after the release of the synchronized reset at which a word can be accepted
    @(posedge rst_n);
    counting = 1'b1;
    first_ready = 0;
    while (!sym_ready) begin
      @(posedge clk);
      first_ready++;
    end
    $display("FIGURE symq_first_accepting_edge_after_release %0d", first_ready);

    // after reset everything up to a sym_last is discarded
    $display("resync at power-up");
    r = make_record(0, 6);
    send_record(r, 1'b0);
    lost_expected++;
    check_events("power-up");
    check(queue_level == 0 && !rec_valid, "discarded record queued");

    $display("framing");
    take_percent = 100;
    send_record(make_record(0, 6), 1'b1);
    send_record(make_record(1, 1), 1'b1);
    send_record(make_record(0, 5), 1'b1);
    send_record(make_record(0, 1), 1'b1);
    send_record(make_record(0, 7), 1'b1);
    send_record(make_record(0, 6), 1'b1);
    send_record(make_record(1, 2), 1'b1);
    send_record(make_record(1, 6), 1'b1);
    send_record(make_record(1, 8), 1'b1);
    send_record(make_record(2, 6), 1'b1);
    send_record(make_record(3, 1), 1'b1);
    send_record(make_record(2, 1), 1'b1);
    send_record(make_record(1, 1), 1'b1);
    send_record(make_record(0, 6), 1'b1);
    drain(2000);
    check_events("framing");

    // every length from 1 to 8 of every type
    for (int kind = 0; kind < 4; kind++) begin
      for (int length = 1; length <= 8; length++) begin
        send_record(make_record(kind, length), 1'b1);
        send_record(make_record(kind % 2, kind % 2 ? 1 : 6), 1'b1);
      end
    end
    drain(5000);
    check_events("lengths");

    $display("queue full");
    take_percent = 0;
    accepted_words = 0;
    fork
      begin
        for (int i = 0; i < RECORDS + 5; i++) begin
          send_record(make_record(i % 3 == 0, i % 3 == 0 ? 1 : 6), 1'b1);
        end
      end
      begin
        repeat (40 * 6 * 3) @(posedge clk);
      end
    join_any
    repeat (20) @(posedge clk);
    check(queue_level == 6'(RECORDS), $sformatf("queue level %0d when full", queue_level));
    check(!sym_ready, "sym_ready while full");
    // the first word of record 41 waits in the pin register
    check(expected.size() == RECORDS, $sformatf("%0d records complete when full", expected.size()));
    check(accepted_words == 14 * 1 + 26 * 6 + 1, $sformatf("%0d words accepted when full", accepted_words));
    // back-to-back takes
    take_every = 1'b1;
    wait fork;
    drain(5000);
    take_every = 1'b0;
    check_events("queue full");

    $display("back-to-back takes");
    take_percent = 0;
    for (int i = 0; i < 12; i++) begin
      send_record(make_record(i % 2, i % 2 ? 1 : 6), 1'b1);
    end
    repeat (40) @(posedge clk);
    begin
      int run = 0;
      take_every = 1'b1;
      @(posedge clk);
      while (rec_valid && rec_take) begin
        run++;
        @(posedge clk);
      end
      $display("FIGURE symq_back_to_back_takes %0d", run);
      check(run >= 2, "two records could not be taken in consecutive cycles");
    end
    drain(2000);
    take_every = 1'b0;

    $display("resync after a core reset at each word position");
    take_percent = 100;
    for (int position = 0; position < 6; position++) begin
      for (int kind = 0; kind < 2; kind++) begin
        r = make_record(0, 6);
        for (int i = 0; i < position; i++) begin
          send_word(r.words[i], 1'b0);
        end
        core_reset();
        expected.delete();
        format_seen = 0;
        lost_seen = 0;
        format_expected = 0;
        lost_expected = 0;
        // the decoder finishes the record it had started, or resynchronizes with a single word
        if (kind == 0) begin
          for (int i = position; i < 6; i++) begin
            send_word(r.words[i], i == 5);
          end
          lost_expected++;
        end else begin
          resync();
        end
        send_record(make_record(0, 6), 1'b1);
        send_record(make_record(1, 1), 1'b1);
        drain(2000);
        check_events($sformatf("resync at position %0d", position));
      end
    end

    $display("random traffic");
    gap_limit = 3;
    take_percent = 2;
    for (int i = 0; i < 3000; i++) begin
      int kind;
      int length;
      kind = ($urandom % 10 < 8) ? ($urandom % 2) : ($urandom % 4);
      length = ($urandom % 10 < 8) ? (kind == 0 ? 6 : (kind == 1 ? 1 : 6)) : (1 + $urandom % 9);
      send_record(make_record(kind, length), 1'b1);
      if (i % 500 == 250) begin
        take_percent = 40;
      end else if (i % 500 == 0) begin
        take_percent = 2;
      end
    end
    take_percent = 50;
    drain(20000);
    check_events("random traffic");
    $display("FIGURE symq_records_taken %0d", taken);

    $display("tb_symq: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS tb_symq");
    end else begin
      $display("FAIL tb_symq");
    end
    $finish;
  end

  initial begin
    #(50_000_000);
    $display("FAIL tb_symq: time-out");
    $finish;
  end

endmodule
