`timescale 1ns/1ps

module sic_tb;

  localparam int AGE_LIMIT = 3968;
  localparam int EXPIRY_AGE = 4064;
  localparam int WINDOW_CHIPS = 4096;
  localparam int QUEUE_RECORDS = 40;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] DROP_COUNT = 8'h03;
  localparam logic [7:0] FORMAT_COUNT = 8'h04;
  localparam logic [7:0] LOST_COUNT = 8'h05;
  localparam logic [7:0] OVERRUN_COUNT = 8'h06;
  localparam logic [7:0] EXPIRED_COUNT = 8'h07;
  localparam logic [7:0] QUEUE_LEVEL = 8'h08;
  localparam logic [7:0] WRITE_COUNT_LO = 8'h09;
  localparam logic [7:0] WRITE_COUNT_HI = 8'h0A;

  localparam logic [7:0] DROP = 8'h01;
  localparam logic [7:0] FORMAT = 8'h02;
  localparam logic [7:0] LOST = 8'h04;
  localparam logic [7:0] OVERRUN = 8'h08;
  localparam logic [7:0] EXPIRED = 8'h10;
  localparam logic [7:0] CORE_RESET = 8'h20;

  localparam logic [7:0] BLOCK_ID = 8'h5C;
  localparam logic [7:0] CTRL_RESET = 8'h03;

  localparam real RING_PERIOD = 50.0;

  localparam real RELOAD_RING_CYCLES = 40.0;

  // the bench's own allowances, since the specification bounds neither the cycles from a record's eligibility to
  // its first beat nor the beats that a held read-out reads beyond the one it presents
  localparam int DEQUEUE_ALLOWANCE = 64;
  localparam int READ_AHEAD = 8;

  // clocks

  real clock_period = 12.207;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 12.207;
    forever #(clock_period / 2.0) clk = ~clk;
  end

  initial begin
    #(7.3);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // device

  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_sync = 1'b0;
  logic [31:0] in_data = '0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready = 1'b0;
  logic        sym_valid = 1'b0;
  logic        sym_last = 1'b0;
  logic [31:0] sym_data = '0;
  logic        sym_ready;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  sic_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_sync(in_sync),
    .in_data(in_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .sym_valid(sym_valid),
    .sym_last(sym_last),
    .sym_data(sym_data),
    .sym_ready(sym_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // checks

  string test_name = "workload";
  int unsigned seed = 1;
  int checks = 0;
  int failures = 0;
  string first_failure = "";
  longint cycle = 0;
  longint ring_cycle = 0;

  function automatic void fail(string what);
    failures++;
    if (failures <= 200)
      $display("CHECK FAIL at cycle %0d (ring cycle %0d, %0t ps): %s", cycle, ring_cycle, $time, what);
    if (failures == 1)
      first_failure = $sformatf("cycle %0d: %s", cycle, what);
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok)
      fail(what);
  endfunction

  function automatic void check_equal(longint got, longint expected, string what);
    checks++;
    if (got != expected)
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, expected));
  endfunction

  task automatic finish_run(string reason = "");
    $display("checks %0d, failed %0d", checks, failures);
    if (reason != "")
      $display("BENCH FAIL: %s", reason);
    else if (failures > 0)
      $display("BENCH FAIL: %0d of %0d checks failed, first at %s", failures, checks, first_failure);
    else if (checks == 0)
      $display("BENCH FAIL: no check was made");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // random numbers

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic logic [31:0] hash_word(int epoch, int chip);
    logic [31:0] x;
    x = (32'(chip) + 32'h1) * 32'h9E37_79B9 ^ 32'(epoch) * 32'h85EB_CA6B;
    x ^= x >> 15;
    x *= 32'h2C1B_3C6D;
    x ^= x >> 12;
    x *= 32'h297A_2D39;
    x ^= x >> 15;
    if (x == 32'h0)
      x = 32'h0101_0101;
    return x;
  endfunction

  function automatic int age16(int write_count, int chip);
    return (write_count - chip) & 16'hFFFF;
  endfunction

  // core domain timing

  event core_tick;
  event ring_tick;
  longint core_negedge = 0;
  longint ring_negedge = 0;
  longint core_release_cycle = -100;
  longint core_release_negedge = -100;
  realtime core_reset_time = 0;
  longint ring_release_negedge = -100;
  int core_resets = 0;
  int ring_resets = 0;

  logic edge_sym_valid = 1'b0;
  logic edge_sym_ready = 1'b0;
  logic edge_res_valid = 1'b0;
  logic edge_res_ready = 1'b0;
  logic [63:0] edge_res_data = '0;
  bit edge_quiet = 1'b1;

  always @(posedge clk) begin
    cycle = cycle + 1;
    edge_sym_valid = sym_valid;
    edge_sym_ready = sym_ready;
    edge_res_valid = res_valid;
    edge_res_ready = res_ready;
    edge_res_data = res_data;
    edge_quiet = !rst_n || (!test_mode && cycle <= core_release_cycle + 2);
  end

  always @(posedge ring_clk)
    ring_cycle = ring_cycle + 1;

  function automatic bit core_live();
    return rst_n && core_negedge >= core_release_negedge + 2;
  endfunction

  function automatic bit ring_live();
    return ring_rst_n && ring_negedge >= ring_release_negedge + 2;
  endfunction

  // intake

  bit intake_on = 1'b0;
  int intake_gap = 10;
  int intake_countdown = 0;
  bit intake_sync_pending = 1'b0;
  int intake_junk = 0;
  bit intake_force = 1'b0;
  bit intake_aligned = 1'b0;
  int intake_chip = 0;
  int intake_epoch = 1;
  int intake_ignored = 0;
  bit intake_from_file = 1'b0;
  int file_word_count = 0;
  logic [31:0] file_words [0:65535];
  logic [31:0] window_model [0:65535];
  realtime chip_time [0:65535];
  realtime alignment_time = 0;

  function automatic logic [31:0] intake_word(int chip);
    if (intake_from_file && chip < file_word_count)
      return file_words[chip];
    return hash_word(intake_epoch, chip);
  endfunction

  function automatic void drive_intake();
    bit live;
    in_valid = 1'b0;
    in_sync = random_word() % 2;
    in_data = random_word();
    if (intake_countdown > 0)
      intake_countdown--;
    if (!(intake_on || intake_force) || (intake_countdown > 0 && !intake_force))
      return;
    if (intake_countdown > 0)
      fail("bench fault: forced intake word closer than the minimum spacing");
    intake_force = 1'b0;
    intake_countdown = intake_gap;
    live = core_live();
    in_valid = 1'b1;
    if (!live) begin
      in_sync = 1'b1;
      in_data = random_word();
      intake_ignored++;
      return;
    end
    in_sync = 1'b0;
    if (intake_junk > 0) begin
      intake_junk--;
      in_data = random_word();
      return;
    end
    if (intake_sync_pending) begin
      intake_sync_pending = 1'b0;
      intake_aligned = 1'b1;
      intake_chip = 0;
      intake_epoch++;
      in_sync = 1'b1;
      alignment_time = $realtime + clock_period / 2.0;
    end
    if (!intake_aligned) begin
      in_data = random_word();
      return;
    end
    in_data = intake_word(intake_chip);
    window_model[intake_chip & 16'hFFFF] = in_data;
    chip_time[intake_chip & 16'hFFFF] = $realtime + clock_period / 2.0;
    intake_chip++;
  endfunction

  // chips since alignment that had arrived by a time
  function automatic int sent_by(realtime when);
    int low = 0;
    int high = intake_chip;
    if (!intake_aligned || when < alignment_time)
      return 0;
    while (low < high) begin
      int middle = (low + high) / 2;
      if (chip_time[middle & 16'hFFFF] <= when)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // symbol port

  typedef struct {
    logic [31:0] word;
    bit last;
    int record;
  } word_t;

  word_t sym_queue[$];
  bit sym_presenting = 1'b0;
  int sym_gap_percent = 0;
  int words_accepted = 0;
  int records_accepted = 0;
  int record_count = 0;
  realtime record_accept_time [int];
  longint record_accept_cycle [int];

  function automatic void monitor_symbols();
    if (edge_quiet) begin
      if (edge_sym_ready)
        fail("sym_ready high while the core is in reset");
      return;
    end
    if (edge_sym_valid && edge_sym_ready) begin
      word_t item;
      if (!sym_presenting || sym_queue.size() == 0) begin
        fail("bench fault: symbol word accepted with none presented");
        return;
      end
      item = sym_queue.pop_front();
      sym_presenting = 1'b0;
      words_accepted++;
      if (item.last) begin
        records_accepted++;
        record_accept_time[item.record] = $realtime - clock_period / 2.0;
        record_accept_cycle[item.record] = cycle;
        if (readout_info.exists(item.record))
          readout_info[item.record].submit_time = $realtime - clock_period / 2.0;
      end
    end
  endfunction

  function automatic void drive_symbols();
    if (!sym_presenting && sym_queue.size() > 0 && (sym_gap_percent == 0 || random_range(0, 99) >= sym_gap_percent))
      sym_presenting = 1'b1;
    sym_valid = sym_presenting;
    if (sym_presenting) begin
      sym_data = sym_queue[0].word;
      sym_last = sym_queue[0].last;
    end else begin
      sym_data = random_word();
      sym_last = random_word() % 2;
    end
  endfunction

  // residual port

  localparam int BEAT_WINDOW = 0;
  localparam int BEAT_MODEL = 1;
  localparam int BEAT_STALE = 2;

  typedef struct {
    int readout;
    int index;
    int kind;
    logic [63:0] data;
    bit presented;
    realtime present_time;
  } beat_t;

  typedef struct {
    int start;
    int beats;
    bit model;
    realtime submit_time;
    bit resolved;
    bit accepted;
    bit ambiguous;
    int zero_beats;
    int data_beats;
    int delivered;
    longint first_cycle;
    realtime first_time;
    longint last_cycle;
  } readout_t;

  beat_t beat_queue[$];
  readout_t readout_info [int];
  realtime accept_times [int][$];
  int hold_readout = -1;
  int hold_index = 0;
  int hold_limit = 0;
  int hold_count = 0;
  int res_ready_percent = 100;
  bit res_hold_pending = 1'b0;
  logic [63:0] res_hold_data = '0;
  bit unexpected_reported = 1'b0;
  int zero_beats_total = 0;
  int beats_total = 0;

  function automatic bit readout_accepts(int start, int length, int write_count);
    int stored = write_count < WINDOW_CHIPS ? write_count : WINDOW_CHIPS;
    int limit = stored < AGE_LIMIT ? stored : AGE_LIMIT;
    int age = age16(write_count, start);
    return length <= age && age <= limit;
  endfunction

  // earliest read of a beat
  function automatic realtime earliest_read(int id, int index);
    int ahead = index - READ_AHEAD - 1;
    if (ahead >= 0 && accept_times.exists(id) && accept_times[id].size() > ahead)
      return accept_times[id][ahead];
    return readout_info[id].submit_time;
  endfunction

  function automatic void judge_window_beat(ref beat_t beat, input logic [63:0] got);
    readout_t info = readout_info[beat.readout];
    int low = sent_by(info.submit_time - 8.0 * clock_period);
    int high = sent_by(beat.present_time);
    int read_low = sent_by(earliest_read(beat.readout, beat.index) - 8.0 * clock_period);
    int first = info.start + 2 * beat.index;
    bit may_data;
    bit may_zero;
    logic [63:0] expected;
    if (!info.resolved) begin
      bit any_accept = 1'b0;
      bit any_reject = 1'b0;
      for (int w = low; w <= high; w++) begin
        if (readout_accepts(info.start, 2 * info.beats, w))
          any_accept = 1'b1;
        else
          any_reject = 1'b1;
      end
      info.ambiguous = any_accept && any_reject;
      info.accepted = any_accept;
      info.resolved = !info.ambiguous;
    end
    may_data = info.accepted && age16(read_low, first) <= EXPIRY_AGE && first + 1 < intake_chip;
    may_zero = !info.accepted || info.ambiguous || age16(high, first) > EXPIRY_AGE;
    expected = {window_model[(first + 1) & 16'hFFFF], window_model[first & 16'hFFFF]};
    checks++;
    if (may_data && got == expected) begin
      info.data_beats++;
      if (info.ambiguous) begin
        info.ambiguous = 1'b0;
        info.resolved = 1'b1;
      end
    end else if (may_zero && got == 64'h0) begin
      info.zero_beats++;
      zero_beats_total++;
      if (info.ambiguous && age16(high, first) <= EXPIRY_AGE) begin
        info.ambiguous = 1'b0;
        info.accepted = 1'b0;
        info.resolved = 1'b1;
      end
    end else begin
      fail($sformatf("read-out %0d beat %0d (chips %0d and %0d): got 0x%016h, expected %s%s",
                     beat.readout, beat.index, first, first + 1, got,
                     may_data ? $sformatf("0x%016h", expected) : "",
                     may_zero ? (may_data ? " or zero" : "zero") : ""));
    end
    readout_info[beat.readout] = info;
  endfunction

  // a beat that may have been read before the chip count moved on, else zero, and never data after a zero beat
  function automatic void judge_stale_beat(ref beat_t beat, input logic [63:0] got);
    checks++;
    if (got == 64'h0) begin
      readout_info[beat.readout].zero_beats++;
      zero_beats_total++;
    end else if (got != beat.data || readout_info[beat.readout].zero_beats > 0) begin
      fail($sformatf("read-out %0d beat %0d: got 0x%016h, expected zero%s", beat.readout, beat.index, got,
                     readout_info[beat.readout].zero_beats > 0 ? " after a zero beat" :
                     $sformatf(" or 0x%016h, read before the count moved on", beat.data)));
    end
  endfunction

  function automatic void monitor_residual();
    if (edge_quiet) begin
      if (edge_res_valid)
        fail("res_valid high while the core is in reset");
      res_hold_pending = 1'b0;
      return;
    end
    if (res_hold_pending) begin
      checks++;
      if (!edge_res_valid)
        fail("res_valid fell before its beat was accepted");
      else if (edge_res_data != res_hold_data)
        fail($sformatf("res_data changed from 0x%016h to 0x%016h before acceptance", res_hold_data, edge_res_data));
    end
    res_hold_pending = edge_res_valid && !edge_res_ready;
    res_hold_data = edge_res_data;
    if (!edge_res_valid)
      return;
    if (beat_queue.size() == 0) begin
      if (!unexpected_reported)
        fail($sformatf("residual beat 0x%016h with no read-out outstanding", edge_res_data));
      unexpected_reported = 1'b1;
      return;
    end
    if (!beat_queue[0].presented) begin
      beat_queue[0].presented = 1'b1;
      beat_queue[0].present_time = $realtime - clock_period / 2.0;
      if (beat_queue[0].index == 0) begin
        readout_info[beat_queue[0].readout].first_cycle = cycle;
        readout_info[beat_queue[0].readout].first_time = beat_queue[0].present_time;
      end
    end
    if (edge_res_ready) begin
      beat_t beat = beat_queue.pop_front();
      beats_total++;
      accept_times[beat.readout].push_back($realtime - clock_period / 2.0);
      if (beat.kind == BEAT_MODEL) begin
        check_equal(edge_res_data, beat.data,
                    $sformatf("read-out %0d beat %0d against the model", beat.readout, beat.index));
        if (edge_res_data == 64'h0) begin
          readout_info[beat.readout].zero_beats++;
          zero_beats_total++;
        end
      end else if (beat.kind == BEAT_STALE) begin
        judge_stale_beat(beat, edge_res_data);
      end else begin
        judge_window_beat(beat, edge_res_data);
      end
      readout_info[beat.readout].delivered++;
      readout_info[beat.readout].last_cycle = cycle;
    end
  endfunction

  function automatic void drive_residual();
    bit held = hold_readout >= 0 && beat_queue.size() > 0 && beat_queue[0].readout == hold_readout &&
               beat_queue[0].index == hold_index;
    if (held && hold_limit > 0 && beat_queue[0].presented) begin
      hold_count++;
      if (hold_count > hold_limit) begin
        $display("read-out %0d held at beat %0d for %0d cycles", hold_readout, hold_index, hold_limit);
        hold_readout = -1;
        held = 1'b0;
      end
    end
    res_ready = !held && (res_ready_percent >= 100 || random_range(0, 99) < res_ready_percent);
  endfunction

  always @(negedge clk) begin
    core_negedge = core_negedge + 1;
    monitor_residual();
    monitor_symbols();
    drive_intake();
    drive_symbols();
    drive_residual();
    -> core_tick;
  end

  // configuration ring

  typedef struct {
    bit valid;
    logic [7:0] data;
  } ring_byte_t;

  typedef struct {
    bit valid;
    logic [7:0] data;
    bit capture;
  } ring_expect_t;

  typedef struct {
    logic [7:0] data;
    realtime when;
    longint at_ring_cycle;
  } ring_capture_t;

  ring_byte_t ring_send_queue[$];
  ring_expect_t ring_pipe[$];
  ring_capture_t ring_captures[$];
  int ring_position = 0;
  logic [1:0] ring_operation = 2'd0;
  bit ring_local = 1'b0;
  bit ring_busy = 1'b0;
  int ring_bytes_checked = 0;
  realtime last_byte2_time = 0;
  longint last_byte2_ring_cycle = 0;

  function automatic ring_expect_t ring_transform(bit valid, logic [7:0] data);
    ring_expect_t expect_byte = '{default: 0};
    if (!valid) begin
      ring_position = 0;
      return expect_byte;
    end
    expect_byte.valid = 1'b1;
    expect_byte.data = data;
    case (ring_position)
      0: begin
        ring_operation = data[7:6];
        ring_local = 1'b0;
        if (data[7:6] <= 2'd1) begin
          ring_local = data[5:0] == 6'd0;
          expect_byte.data = ring_local ? 8'h80 : {data[7:6], data[5:0] - 6'd1};
        end
        ring_position = 1;
      end
      1: ring_position = 2;
      default: begin
        if (ring_local && ring_operation == 2'd1)
          expect_byte.capture = 1'b1;
        ring_position = 0;
      end
    endcase
    return expect_byte;
  endfunction

  function automatic void monitor_ring();
    ring_expect_t expect_byte = ring_pipe.pop_front();
    checks++;
    ring_bytes_checked++;
    if (ring_out_valid !== expect_byte.valid) begin
      fail($sformatf("ring_out_valid is %b two ring cycles after input valid %b", ring_out_valid, expect_byte.valid));
      return;
    end
    if (!expect_byte.valid)
      return;
    if (expect_byte.capture) begin
      ring_capture_t item;
      item.data = ring_out_data;
      item.when = $realtime;
      item.at_ring_cycle = ring_cycle;
      ring_captures.push_back(item);
    end else if (ring_out_data !== expect_byte.data) begin
      fail($sformatf("ring byte: got 0x%02h, expected 0x%02h", ring_out_data, expect_byte.data));
    end
  endfunction

  function automatic void drive_ring();
    ring_byte_t next = '{default: 0};
    ring_expect_t expect_byte;
    if (ring_send_queue.size() > 0)
      next = ring_send_queue.pop_front();
    ring_in_valid = next.valid;
    ring_in_data = next.valid ? next.data : 8'(random_word());
    if (!ring_live()) begin
      ring_position = 0;
      ring_pipe.push_back('{default: 0});
      return;
    end
    expect_byte = ring_transform(next.valid, next.data);
    if (next.valid && ring_position == 0) begin
      last_byte2_time = $realtime + RING_PERIOD / 2.0;
      last_byte2_ring_cycle = ring_cycle + 1;
    end
    ring_pipe.push_back(expect_byte);
  endfunction

  initial begin
    ring_pipe.push_back('{default: 0});
    ring_pipe.push_back('{default: 0});
  end

  always @(negedge ring_clk) begin
    ring_negedge = ring_negedge + 1;
    monitor_ring();
    drive_ring();
    -> ring_tick;
  end

  // waiting

  task automatic core_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic wait_chips(int count);
    while (intake_chip < count)
      @(core_tick);
  endtask

  task automatic settle();
    core_cycles(32);
    ring_cycles(26);
  endtask

  // ring access

  task automatic ring_acquire();
    while (ring_busy)
      @(ring_tick);
    ring_busy = 1'b1;
  endtask

  task automatic ring_release();
    ring_busy = 1'b0;
  endtask

  task automatic ring_push(bit valid, logic [7:0] data);
    ring_byte_t item;
    item.valid = valid;
    item.data = data;
    ring_send_queue.push_back(item);
  endtask

  task automatic ring_frame(logic [7:0] byte0, logic [7:0] address, logic [7:0] data);
    ring_push(1'b1, byte0);
    ring_push(1'b1, address);
    ring_push(1'b1, data);
  endtask

  task automatic ring_drain();
    while (ring_send_queue.size() > 0)
      @(ring_tick);
    ring_cycles(3);
  endtask

  task automatic ring_read_at(input logic [7:0] address, output logic [7:0] value, output realtime when);
    ring_capture_t item;
    int captured = ring_captures.size();
    ring_acquire();
    ring_frame(8'h40, address, 8'(random_word()));
    ring_push(1'b0, 8'h0);
    ring_drain();
    ring_release();
    if (ring_captures.size() != captured + 1) begin
      fail($sformatf("no response to a read of register 0x%02h", address));
      value = 8'hxx;
      when = $realtime;
      ring_captures.delete();
      return;
    end
    item = ring_captures.pop_back();
    value = item.data;
    when = item.when;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    realtime when;
    ring_read_at(address, value, when);
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] data);
    ring_acquire();
    ring_frame(8'h00, address, data);
    ring_push(1'b0, 8'h0);
    ring_drain();
    ring_release();
  endtask

  task automatic expect_register(logic [7:0] address, logic [7:0] expected, string what);
    logic [7:0] value;
    ring_read(address, value);
    check_equal(value, expected, $sformatf("%s (register 0x%02h)", what, address));
  endtask

  task automatic set_ctrl(logic [7:0] value);
    ring_write(CTRL, value);
    ring_cycles(13);
  endtask

  task automatic clear_all();
    ring_write(STATUS, 8'hFF);
    for (int address = 3; address <= 7; address++)
      ring_write(8'(address), 8'h00);
    ring_cycles(13);
    zero_beats_total = 0;
  endtask

  task automatic expect_counters(logic [7:0] status, int drops, int formats, int lost, int overruns, int expired,
                                 string what);
    expect_register(STATUS, status, {what, ", STATUS"});
    expect_register(DROP_COUNT, 8'(drops > 255 ? 255 : drops), {what, ", DROP_COUNT"});
    expect_register(FORMAT_COUNT, 8'(formats > 255 ? 255 : formats), {what, ", FORMAT_COUNT"});
    expect_register(LOST_COUNT, 8'(lost > 255 ? 255 : lost), {what, ", LOST_COUNT"});
    expect_register(OVERRUN_COUNT, 8'(overruns > 255 ? 255 : overruns), {what, ", OVERRUN_COUNT"});
    expect_register(EXPIRED_COUNT, 8'(expired > 255 ? 255 : expired), {what, ", EXPIRED_COUNT"});
  endtask

  // records

  function automatic int push_record(logic [31:0] words[$]);
    int id = ++record_count;
    foreach (words[n]) begin
      word_t item;
      item.word = words[n];
      item.last = n == words.size() - 1;
      item.record = id;
      sym_queue.push_back(item);
    end
    return id;
  endfunction

  function automatic int push_words(logic [31:0] words[$], bit last_on_final);
    int id = ++record_count;
    foreach (words[n]) begin
      word_t item;
      item.word = words[n];
      item.last = last_on_final && n == words.size() - 1;
      item.record = id;
      sym_queue.push_back(item);
    end
    return id;
  endfunction

  function automatic logic [31:0] readout_word(int start, int beats);
    return {2'd1, 3'd0, 11'(beats), 16'(start)};
  endfunction

  function automatic void burst_words(output logic [31:0] words[$], input int start, int code_seed, int frequency,
                                      int phase);
    words.delete();
    words.push_back({2'd0, 3'd0, 11'd0, 16'(start)});
    words.push_back({2'd0, 2'(phase), 12'(frequency), 16'(code_seed)});
    for (int n = 0; n < 4; n++)
      words.push_back(random_word());
  endfunction

  function automatic int expect_readout(int id, int start, int beats);
    readout_t info = '{default: 0};
    info.start = start;
    info.beats = beats;
    if (record_accept_time.exists(id))
      info.submit_time = record_accept_time[id];
    readout_info[id] = info;
    for (int k = 0; k < beats; k++) begin
      beat_t beat = '{default: 0};
      beat.readout = id;
      beat.index = k;
      beat.kind = BEAT_WINDOW;
      beat_queue.push_back(beat);
    end
    return id;
  endfunction

  function automatic int send_readout(int start, int beats);
    logic [31:0] words[$];
    int id;
    words.push_back(readout_word(start, beats));
    id = push_record(words);
    return expect_readout(id, start, beats);
  endfunction

  function automatic int send_burst(int start, int code_seed, int frequency, int phase);
    logic [31:0] words[$];
    burst_words(words, start, code_seed, frequency, phase);
    return push_record(words);
  endfunction

  task automatic wait_accepted(int id);
    while (!record_accept_cycle.exists(id))
      @(core_tick);
  endtask

  task automatic wait_readout(int id);
    while (!readout_info.exists(id) || readout_info[id].delivered < readout_info[id].beats)
      @(core_tick);
  endtask

  task automatic wait_symbols_sent();
    while (sym_queue.size() > 0)
      @(core_tick);
  endtask

  task automatic wait_beats_drained();
    while (beat_queue.size() > 0)
      @(core_tick);
  endtask

  task automatic resync();
    logic [31:0] words[$];
    int id;
    words.push_back(random_word());
    id = push_record(words);
    wait_accepted(id);
  endtask

  function automatic void check_readout(int id, int data_beats, int zero_beats, string what);
    check_equal(readout_info[id].data_beats, data_beats, {what, ", beats with data"});
    check_equal(readout_info[id].zero_beats, zero_beats, {what, ", beats delivered as zero"});
  endfunction

  // resets

  function automatic void flush_core_expectations();
    beat_queue.delete();
    res_hold_pending = 1'b0;
    intake_aligned = 1'b0;
    intake_chip = 0;
  endfunction

  task automatic core_reset_begin(bit keep_words = 1'b0);
    rst_n = 1'b0;
    core_reset_time = $realtime;
    core_resets++;
    flush_core_expectations();
    if (!keep_words) begin
      sym_queue.delete();
      sym_presenting = 1'b0;
    end
  endtask

  // 17 cycles fall half a nanosecond short of the minimum of 208 ns, so the release waits for the rest
  task automatic core_reset_end();
    if ($realtime < core_reset_time + 208.0)
      #(core_reset_time + 208.0 - $realtime);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    core_release_negedge = core_negedge;
  endtask

  task automatic ring_reset_begin();
    ring_rst_n = 1'b0;
    ring_resets++;
    foreach (ring_pipe[n])
      ring_pipe[n] = '{default: 0};
    ring_send_queue.delete();
    ring_captures.delete();
    ring_position = 0;
    ring_busy = 1'b0;
  endtask

  task automatic ring_reset_end();
    ring_send_queue.delete();
    ring_rst_n = 1'b1;
    ring_release_negedge = ring_negedge;
  endtask

  task automatic core_reset_pulse();
    intake_on = 1'b0;
    core_cycles(2);
    core_reset_begin();
    core_cycles(17);
    core_reset_end();
    core_cycles(2);
  endtask

  // both resets at once, each released in its own domain after 400 ns
  task automatic both_reset_pulse();
    realtime start;
    intake_on = 1'b0;
    core_cycles(2);
    start = $realtime;
    core_reset_begin();
    ring_reset_begin();
    fork
      begin
        while ($realtime < start + 400.0)
          @(core_tick);
        core_reset_end();
      end
      begin
        while ($realtime < start + 400.0)
          @(ring_tick);
        ring_reset_end();
      end
    join
    core_cycles(2);
    ring_cycles(2);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_resets++;
    ring_resets++;
    #(450.0);
    @(ring_tick);
    ring_reset_end();
    @(core_tick);
    core_reset_end();
    core_cycles(3);
    ring_cycles(3);
  endtask

  task automatic start_intake(int gap, int junk);
    intake_gap = gap;
    intake_junk = junk;
    intake_sync_pending = 1'b1;
    intake_on = 1'b1;
  endtask

  task automatic pause_intake();
    intake_on = 1'b0;
    core_cycles(12);
  endtask

  // a one-beat read-out behind earlier records, to know that their passes have ended
  task automatic fence();
    int id = send_readout(intake_chip - 4, 1);
    wait_readout(id);
  endtask

  task automatic count_offers(int count, output int offered);
    offered = 0;
    repeat (count) begin
      @(core_tick);
      if (res_valid)
        offered++;
    end
  endtask

  // returns once byte 2 is on the ring input
  task automatic ring_write_nowait(logic [7:0] address, logic [7:0] data);
    ring_acquire();
    ring_frame(8'h00, address, data);
    ring_push(1'b0, 8'h0);
    while (ring_send_queue.size() > 1)
      @(ring_tick);
    ring_release();
  endtask

  // vector cases

  localparam logic [7:0] ENTRY_LAST = 8'h01;
  localparam logic [7:0] ENTRY_MEASURE_START = 8'h02;
  localparam logic [7:0] ENTRY_MEASURE_END = 8'h04;
  localparam logic [7:0] ENTRY_CONTROL = 8'h08;
  localparam logic [7:0] ENTRY_POWER = 8'h10;
  localparam logic [7:0] ENTRY_FIRST = 8'h20;

  localparam int CONTROL_CTRL = 1;
  localparam int CONTROL_GAP = 2;
  localparam int CONTROL_DRAIN = 3;
  localparam int CONTROL_READY = 4;
  localparam int CONTROL_HOLD = 5;
  localparam int CONTROL_WAIT = 6;

  logic [63:0] file_entries [0:16383];
  logic [63:0] file_beats [0:65535];
  logic [31:0] file_registers [0:15];
  int file_entry_count = 0;
  int file_beat_count = 0;
  int file_beat_next = 0;
  int case_done = 0;
  int case_measure_start = -1;
  int case_measure_end = -1;
  int case_bursts = 0;
  int case_power_readouts[$];
  logic [1:0] case_record_type = 2'd0;

  task automatic load_case(string name);
    logic [31:0] words [0:65536];
    string path;
    path = $sformatf("tests/cases/%s_intake.hex", name);
    $readmemh(path, words);
    file_word_count = int'(words[0]);
    for (int n = 0; n < file_word_count; n++)
      file_words[n] = words[n + 1];
    path = $sformatf("tests/cases/%s_records.hex", name);
    $readmemh(path, file_entries);
    file_entry_count = int'(file_entries[0]);
    path = $sformatf("tests/cases/%s_beats.hex", name);
    $readmemh(path, file_beats);
    file_beat_count = int'(file_beats[0]);
    file_beat_next = 1;
    path = $sformatf("tests/cases/%s_registers.hex", name);
    $readmemh(path, file_registers);
    if (file_word_count == 0 || file_entry_count == 0)
      finish_run($sformatf("vector case %s is missing or empty", name));
    $display("case %s: %0d intake words, %0d entries, %0d beats", name, file_word_count, file_entry_count,
             file_beat_count);
  endtask

  task automatic run_case_entries();
    int id = 0;
    bit hold_pending = 1'b0;
    int hold_at = 0;
    int hold_for = 0;
    for (int n = 1; n <= file_entry_count; n++) begin
      logic [63:0] entry = file_entries[n];
      logic [7:0] flags = entry[63:56];
      int release_chip = int'(entry[55:32]);
      logic [31:0] word = entry[31:0];
      wait_chips(release_chip);
      if (flags & ENTRY_CONTROL) begin
        case (int'(word[31:24]))
          CONTROL_CTRL: set_ctrl(word[7:0]);
          CONTROL_GAP: intake_gap = int'(word[7:0]);
          CONTROL_DRAIN: begin
            wait_symbols_sent();
            wait_beats_drained();
          end
          CONTROL_READY: res_ready_percent = int'(word[7:0]);
          CONTROL_HOLD: begin
            hold_pending = 1'b1;
            hold_at = int'(word[23:12]);
            hold_for = int'(word[11:0]);
          end
          CONTROL_WAIT: core_cycles(int'(word[23:0]));
          default: fail($sformatf("bench fault: unknown control entry 0x%08h", word));
        endcase
        continue;
      end
      if (flags & ENTRY_FIRST) begin
        id = ++record_count;
        case_record_type = word[31:30];
      end
      begin
        word_t item;
        item.word = word;
        item.last = (flags & ENTRY_LAST) != 0;
        item.record = id;
        sym_queue.push_back(item);
      end
      if (flags & ENTRY_MEASURE_START)
        case_measure_start = id;
      if ((flags & ENTRY_LAST) && case_record_type == 2'd0)
        case_bursts++;
      if ((flags & ENTRY_LAST) && (flags & ENTRY_FIRST) && word[31:30] == 2'd1) begin
        int beats = int'(word[26:16]);
        readout_t info = '{default: 0};
        info.start = int'(word[15:0]);
        info.beats = beats;
        info.model = 1'b1;
        readout_info[id] = info;
        if (hold_pending) begin
          hold_beat(id, hold_at, hold_for);
          hold_pending = 1'b0;
        end
        for (int k = 0; k < beats; k++) begin
          beat_t beat = '{default: 0};
          beat.readout = id;
          beat.index = k;
          beat.kind = BEAT_MODEL;
          if (file_beat_next > file_beat_count)
            fail("bench fault: the vector case has fewer beats than its read-outs");
          beat.data = file_beats[file_beat_next++];
          beat_queue.push_back(beat);
        end
        if (flags & ENTRY_MEASURE_END)
          case_measure_end = id;
        if (flags & ENTRY_POWER)
          case_power_readouts.push_back(id);
      end
    end
    case_done = 1;
  endtask

  int readout_order[$];

  function automatic int readout_index(int id);
    foreach (readout_order[n])
      if (readout_order[n] == id)
        return n;
    return 0;
  endfunction

  function automatic real sample_power(logic [31:0] word);
    real total = 0.0;
    for (int s = 0; s < 4; s++) begin
      int value = int'($signed(word[8 * s +: 8]));
      total += real'(value * value);
    end
    return total / 2.0;
  endfunction

  function automatic real readout_power(int id, bit after);
    real total = 0.0;
    int beats = readout_info[id].beats;
    int start = readout_info[id].start;
    int offset = 1;
    if (beats == 0)
      return 0.0;
    for (int n = 0; n < readout_index(id); n++)
      offset += readout_info[readout_order[n]].beats;
    for (int k = 0; k < beats; k++) begin
      if (after) begin
        total += sample_power(file_beats[offset + k][31:0]);
        total += sample_power(file_beats[offset + k][63:32]);
      end else begin
        total += sample_power(window_model[(start + 2 * k) & 16'hFFFF]);
        total += sample_power(window_model[(start + 2 * k + 1) & 16'hFFFF]);
      end
    end
    return total / real'(2 * beats);
  endfunction

  task automatic check_case_registers(string what);
    settle();
    expect_register(STATUS, file_registers[1][7:0], {what, ", STATUS"});
    expect_register(DROP_COUNT, file_registers[2][7:0], {what, ", DROP_COUNT"});
    expect_register(FORMAT_COUNT, file_registers[3][7:0], {what, ", FORMAT_COUNT"});
    expect_register(LOST_COUNT, file_registers[4][7:0], {what, ", LOST_COUNT"});
    expect_register(OVERRUN_COUNT, file_registers[5][7:0], {what, ", OVERRUN_COUNT"});
    expect_register(EXPIRED_COUNT, file_registers[6][7:0], {what, ", EXPIRED_COUNT"});
  endtask

  // case runner shared by the vector tests
  task automatic run_vector_case(string name, int gap);
    load_case(name);
    intake_from_file = 1'b1;
    power_up();
    resync();
    start_intake(gap, 3);
    fork
      run_case_entries();
    join_none
    while (!case_done)
      @(core_tick);
    wait_symbols_sent();
    wait_beats_drained();
    foreach (readout_info[id])
      if (readout_info[id].model)
        readout_order.push_back(id);
    readout_order.sort();
  endtask

  // tests

  task automatic test_workload();
    longint start_cycle;
    longint end_cycle;
    real per_burst;
    int readouts = 0;
    int beats = 0;
    longint busy = 0;
    run_vector_case("workload", 20);
    if (case_measure_start < 0 || case_measure_end < 0 || !record_accept_cycle.exists(case_measure_start) ||
        readout_info[case_measure_end].delivered == 0) begin
      fail("workload: the measured records were not seen");
      return;
    end
    start_cycle = record_accept_cycle[case_measure_start];
    end_cycle = readout_info[case_measure_end].first_cycle;
    per_burst = real'(end_cycle - start_cycle) / real'(case_bursts);
    $display("workload: %0d bursts from cycle %0d (first burst queued) to cycle %0d (first beat behind the last burst)",
             case_bursts, start_cycle, end_cycle);
    $display("FIGURE cycles_per_burst %0d", int'($ceil(per_burst)));
    check(case_bursts >= 16, "workload: at least 16 bursts");
    check(per_burst <= 1100.0, $sformatf("workload: %0.1f cycles per burst against the limit of 1,100", per_burst));
    foreach (readout_info[id]) begin
      if (!readout_info[id].model || readout_info[id].beats == 0)
        continue;
      readouts++;
      beats += readout_info[id].beats;
      busy += readout_info[id].last_cycle - readout_info[id].first_cycle + 1;
    end
    $display("workload: %0d read-outs, %0d beats, %0.3f beats per cycle while a read-out runs, %0.3f overall",
             readouts, beats, real'(beats) / real'(busy), real'(beats) / real'(end_cycle - start_cycle));
    $display("FIGURE readout_beats_per_kcycle %0d", int'(1000.0 * real'(beats) / real'(busy)));
    $display("FIGURE power_from_ns %0d", int'(record_accept_time[case_measure_start]));
    $display("FIGURE power_to_ns %0d", int'($realtime));
    check_case_registers("workload");
  endtask

  task automatic test_dsp();
    real before_total = 0.0;
    real after_total = 0.0;
    run_vector_case("dsp", 10);
    foreach (case_power_readouts[n]) begin
      int id = case_power_readouts[n];
      real power_before = readout_power(id, 1'b0);
      real power_after = readout_power(id, 1'b1);
      $display("dsp: read-out %0d over chips %0d to %0d, power %0.1f before and %0.2f after, %0.1f dB", id,
               readout_info[id].start, readout_info[id].start + 2 * readout_info[id].beats - 1, power_before,
               power_after, 10.0 * $log10(power_before / (power_after > 0.0 ? power_after : 1.0e-3)));
      before_total += power_before;
      after_total += power_after;
    end
    check(case_power_readouts.size() > 0, "dsp: some read-outs carry a power figure");
    if (after_total > 0.0)
      $display("FIGURE residual_reduction_centibel %0d", int'(100.0 * $log10(before_total / after_total)));
    check_case_registers("dsp");
  endtask

  task automatic test_ring();
    logic [7:0] value;
    realtime when;
    int id;
    int offered;
    int hops[$] = '{1, 2, 5, 31, 32, 62, 63};
    int reserved[$] = '{8'h0B, 8'h0C, 8'h0F, 8'h10, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFE, 8'hFF};
    logic [7:0] ctrl_values[$] = '{8'h00, 8'h01, 8'h02, 8'hFC, 8'hFF, 8'h03};

    power_up();
    resync();
    settle();
    expect_register(ID, BLOCK_ID, "ID after power-up");
    expect_register(CTRL, CTRL_RESET, "CTRL after power-up");
    expect_counters(CORE_RESET | LOST, 0, 0, 1, 0, 0, "after power-up and one resync word");
    expect_register(QUEUE_LEVEL, 8'h00, "QUEUE_LEVEL after power-up");
    expect_register(WRITE_COUNT_LO, 8'h00, "WRITE_COUNT_LO before intake");
    expect_register(WRITE_COUNT_HI, 8'h00, "WRITE_COUNT_HI before intake");

    // reserved and read-only addresses
    foreach (reserved[n])
      expect_register(8'(reserved[n]), 8'h00, "reserved address");
    ring_write(8'h0B, 8'hA5);
    ring_write(8'hFF, 8'h5A);
    ring_write(8'h40, 8'hFF);
    expect_register(8'h0B, 8'h00, "reserved address after a write");
    expect_register(8'hFF, 8'h00, "reserved address after a write");
    ring_write(ID, 8'h00);
    expect_register(ID, BLOCK_ID, "ID after a write");
    ring_write(QUEUE_LEVEL, 8'h11);
    ring_write(WRITE_COUNT_LO, 8'h22);
    ring_write(WRITE_COUNT_HI, 8'h33);
    settle();
    expect_register(QUEUE_LEVEL, 8'h00, "QUEUE_LEVEL after a write");
    expect_register(WRITE_COUNT_LO, 8'h00, "WRITE_COUNT_LO after a write");
    expect_register(WRITE_COUNT_HI, 8'h00, "WRITE_COUNT_HI after a write");
    expect_register(CTRL, CTRL_RESET, "CTRL after writes elsewhere");
    expect_register(STATUS, CORE_RESET | LOST, "STATUS after writes elsewhere");

    // CTRL holds its two bits
    foreach (ctrl_values[n]) begin
      ring_write(CTRL, ctrl_values[n]);
      expect_register(CTRL, ctrl_values[n] & 8'h03, $sformatf("CTRL after writing 0x%02h", ctrl_values[n]));
    end

    // frames for other stops leave with one hop less and are not executed
    foreach (hops[n]) begin
      ring_acquire();
      ring_frame({2'd0, 6'(hops[n])}, CTRL, 8'h00);
      ring_frame({2'd1, 6'(hops[n])}, ID, 8'h77);
      ring_frame({2'd0, 6'(hops[n])}, STATUS, 8'hFF);
      ring_push(1'b0, 8'h0);
      ring_drain();
      ring_release();
    end
    expect_register(CTRL, CTRL_RESET, "CTRL after frames for other stops");
    expect_register(STATUS, CORE_RESET | LOST, "STATUS after frames for other stops");

    // responses and reserved frames pass unchanged
    ring_acquire();
    ring_frame(8'h80, CTRL, 8'h00);
    ring_frame(8'h85, STATUS, 8'hFF);
    ring_frame(8'hBF, 8'h33, 8'h44);
    ring_frame(8'hC0, CTRL, 8'h00);
    ring_frame(8'hC0, STATUS, 8'hFF);
    ring_frame(8'hFF, CTRL, 8'h00);
    ring_push(1'b0, 8'h0);
    ring_drain();
    ring_release();
    expect_register(CTRL, CTRL_RESET, "CTRL after responses and reserved frames");
    expect_register(STATUS, CORE_RESET | LOST, "STATUS after responses and reserved frames");

    // cut frames pass and are not executed
    ring_acquire();
    ring_push(1'b1, 8'h00);
    ring_push(1'b1, CTRL);
    ring_push(1'b0, 8'h0);
    ring_push(1'b1, 8'h00);
    ring_push(1'b0, 8'h0);
    ring_push(1'b1, 8'h05);
    ring_push(1'b1, CTRL);
    ring_push(1'b0, 8'h0);
    ring_push(1'b1, 8'h40);
    ring_push(1'b1, ID);
    ring_push(1'b0, 8'h0);
    ring_push(1'b1, 8'h00);
    ring_push(1'b1, STATUS);
    ring_push(1'b0, 8'h0);
    ring_drain();
    ring_release();
    expect_register(CTRL, CTRL_RESET, "CTRL after cut write frames");
    expect_register(STATUS, CORE_RESET | LOST, "STATUS after a cut write frame");

    // a complete frame followed by one or two bytes of another
    ring_acquire();
    ring_frame(8'h00, CTRL, 8'h02);
    ring_push(1'b1, 8'h00);
    ring_push(1'b0, 8'h0);
    ring_frame(8'h00, CTRL, 8'h01);
    ring_push(1'b1, 8'h00);
    ring_push(1'b1, CTRL);
    ring_push(1'b0, 8'h0);
    ring_drain();
    ring_release();
    expect_register(CTRL, 8'h01, "CTRL after a frame followed by a cut frame");

    // back-to-back frames, with a write read back at once
    ring_acquire();
    ring_frame(8'h00, CTRL, 8'h02);
    ring_frame(8'h40, CTRL, 8'h00);
    ring_frame(8'h03, CTRL, 8'h00);
    ring_frame(8'h00, CTRL, 8'h03);
    ring_frame(8'h40, CTRL, 8'h00);
    ring_frame(8'h40, ID, 8'h00);
    ring_push(1'b0, 8'h0);
    ring_drain();
    ring_release();
    check_equal(ring_captures.size(), 3, "responses to back-to-back reads");
    if (ring_captures.size() == 3) begin
      check_equal(ring_captures[0].data, 8'h02, "CTRL read right behind its write");
      check_equal(ring_captures[1].data, 8'h03, "CTRL read right behind its second write");
      check_equal(ring_captures[2].data, BLOCK_ID, "ID read in a run of frames");
    end
    ring_captures.delete();

    // W1C, with CORE_RESET cleared at once
    ring_write(STATUS, CORE_RESET);
    expect_register(STATUS, LOST, "STATUS at once after clearing CORE_RESET");
    ring_write(STATUS, 8'h00);
    settle();
    expect_register(STATUS, LOST, "STATUS after writing zero");
    ring_write(STATUS, LOST);
    ring_cycles(13);
    settle();
    expect_register(STATUS, 8'h00, "STATUS after clearing LOST");
    ring_write(LOST_COUNT, 8'h77);
    ring_cycles(13);
    settle();
    expect_register(LOST_COUNT, 8'h00, "LOST_COUNT after a write of 0x77");

    // the write count, live and at rest
    start_intake(10, 2);
    wait_chips(40);
    for (int n = 0; n < 24; n++) begin
      int low;
      int high;
      ring_read_at(WRITE_COUNT_LO, value, when);
      low = sent_by(when - 25.0 * RING_PERIOD - 8.0 * clock_period);
      high = sent_by(when);
      check(((int'(value) - low) & 8'hFF) <= ((high - low) & 8'hFF),
            $sformatf("WRITE_COUNT_LO 0x%02h outside the chips written, %0d to %0d", value, low, high));
      ring_cycles(random_range(0, 7));
    end
    wait_chips(300);
    pause_intake();
    settle();
    expect_register(WRITE_COUNT_LO, 8'(intake_chip), "WRITE_COUNT_LO at rest");
    expect_register(WRITE_COUNT_HI, 8'(intake_chip >> 8), "WRITE_COUNT_HI at rest");
    intake_on = 1'b1;
    wait_chips(520);
    pause_intake();
    settle();
    expect_register(WRITE_COUNT_LO, 8'(intake_chip), "WRITE_COUNT_LO at rest past 256 chips");
    expect_register(WRITE_COUNT_HI, 8'(intake_chip >> 8), "WRITE_COUNT_HI at rest past 256 chips");
    intake_on = 1'b1;

    // a RUN clear reaches the core within 12 ring cycles
    begin
      logic [31:0] words[$];
      realtime byte2;
      int start = intake_chip - 64;
      ring_write_nowait(CTRL, 8'h02);
      byte2 = last_byte2_time;
      while ($realtime < byte2 + 12.0 * RING_PERIOD)
        @(core_tick);
      words.push_back(readout_word(start, 8));
      id = push_record(words);
      wait_accepted(id);
      check($realtime - byte2 < 12.0 * RING_PERIOD + 8.0 * clock_period, "bench fault: the record came late");
      settle();
      expect_register(QUEUE_LEVEL, 8'h01, "QUEUE_LEVEL with RUN clear");
      count_offers(2000, offered);
      check_equal(offered, 0, "cycles with res_valid while RUN is clear");
      void'(expect_readout(id, start, 8));
      ring_write(CTRL, 8'h03);
      wait_readout(id);
      check_readout(id, 8, 0, "read-out released by RUN");
      settle();
      expect_register(QUEUE_LEVEL, 8'h00, "QUEUE_LEVEL after RUN is set");
    end

    // a RUN clear lets the running read-out finish and holds the record behind it
    begin
      int running;
      int waiting;
      int delivered;
      wait_chips(intake_chip + 600);
      res_ready_percent = 40;
      running = send_readout(intake_chip - 640, 300);
      waiting = send_readout(intake_chip - 40, 4);
      while (readout_info[running].delivered < 20)
        @(core_tick);
      settle();
      expect_register(QUEUE_LEVEL, 8'h01, "QUEUE_LEVEL with a read-out queued behind a running one");
      set_ctrl(8'h02);
      delivered = readout_info[running].delivered;
      for (int n = 0; n < 3000 && readout_info[running].delivered < 300; n++)
        @(core_tick);
      check(delivered < 300, "bench fault: the read-out ended before RUN was clear");
      check_readout(running, 300, 0, "read-out running when RUN was cleared");
      count_offers(1500, offered);
      check_equal(offered, 0, "cycles with res_valid for the record behind it while RUN is clear");
      settle();
      expect_register(QUEUE_LEVEL, 8'h01, "QUEUE_LEVEL with the record behind it");
      res_ready_percent = 100;
      set_ctrl(8'h03);
      wait_readout(waiting);
      check_readout(waiting, 4, 0, "read-out released when RUN is set again");
    end

    // queue level with several records waiting
    set_ctrl(8'h02);
    for (int n = 0; n < 5; n++)
      id = send_readout(intake_chip - 200 + 16 * n, 4);
    wait_symbols_sent();
    settle();
    expect_register(QUEUE_LEVEL, 8'h05, "QUEUE_LEVEL with five records waiting");
    set_ctrl(8'h03);
    wait_readout(id);
    settle();
    expect_register(QUEUE_LEVEL, 8'h00, "QUEUE_LEVEL after the five read-outs");

    // a clear reaches the core within 12 ring cycles, and a snapshot is at most 24 ring cycles old
    begin
      logic [31:0] words[$];
      realtime event_time;
      words.push_back(32'h8000_0000);
      id = push_record(words);
      wait_accepted(id);
      settle();
      expect_register(FORMAT_COUNT, 8'h01, "FORMAT_COUNT after one reserved record");
      ring_write(FORMAT_COUNT, 8'h00);
      ring_write_nowait(STATUS, FORMAT);
      event_time = last_byte2_time;
      while ($realtime < event_time + 12.0 * RING_PERIOD)
        @(core_tick);
      id = push_record(words);
      wait_accepted(id);
      event_time = record_accept_time[id];
      for (int n = 0; n < 12; n++) begin
        ring_read_at(FORMAT_COUNT, value, when);
        if (when > event_time + 24.0 * RING_PERIOD + 32.0 * clock_period)
          check_equal(value, 8'h01, "FORMAT_COUNT read 24 ring cycles after the event");
        else
          check(value == 8'h00 || value == 8'h01, $sformatf("FORMAT_COUNT 0x%02h within the snapshot age", value));
      end
      expect_register(STATUS, FORMAT, "STATUS with an event after the clear had arrived");
    end
    pause_intake();
    ring_cycles(20);
    $display("ring: %0d ring bytes compared", ring_bytes_checked);
  endtask

  task automatic format_case(logic [31:0] words[$], string what, ref int formats);
    int id;
    void'(push_words(words, 1'b1));
    formats++;
    id = send_readout(intake_chip - 100, 3);
    wait_readout(id);
    check_readout(id, 3, 0, {"read-out after ", what});
  endtask

  task automatic test_records();
    int formats = 0;
    int id;
    int first;
    int offered;
    int held;
    int blocked;
    int beats_before;
    logic [31:0] words[$];
    logic [7:0] count;

    power_up();
    resync();
    res_ready_percent = 80;
    start_intake(10, 4);
    wait_chips(1200);

    // format errors, each followed by a good read-out
    words = '{32'h8000_0100};
    format_case(words, "a one-word record of type 2", formats);
    words = '{32'hC000_0100, 32'h0, 32'h1, 32'h2, 32'h3, 32'h4};
    format_case(words, "a six-word record of type 3", formats);
    words = '{32'h8000_0000, 32'h0, 32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6, 32'h7};
    format_case(words, "a nine-word record of type 2", formats);
    words = '{32'h0000_0010};
    format_case(words, "a one-word burst", formats);
    words = '{32'h0000_0010, 32'h0001_1234, 32'h0, 32'h0, 32'h0};
    format_case(words, "a five-word burst", formats);
    words = '{readout_word(intake_chip - 50, 2), 32'h0};
    format_case(words, "a two-word read-out", formats);
    words = '{readout_word(intake_chip - 50, 2), 32'h0, 32'h1, 32'h2, 32'h3, 32'h4};
    format_case(words, "a six-word read-out", formats);
    words = '{32'h0000_0010, 32'h0001_1234, 32'h0, 32'h1, 32'h2, 32'h3, 32'h4};
    format_case(words, "a seven-word burst", formats);
    words = '{32'h0000_0010, 32'h0001_1234, 32'h0, 32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6, 32'h7, 32'h8, 32'h9};
    format_case(words, "a twelve-word burst", formats);
    words = '{readout_word(intake_chip - 50, 2), 32'h0, 32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6};
    format_case(words, "an eight-word read-out", formats);
    settle();
    expect_counters(CORE_RESET | LOST | FORMAT, 0, formats, 1, 0, 0, "after the format errors");

    // reserved bits are ignored
    set_ctrl(8'h01);
    words = '{{2'd1, 3'd7, 11'd4, 16'(intake_chip - 40)}};
    id = push_record(words);
    void'(expect_readout(id, intake_chip - 40, 4));
    burst_words(words, intake_chip - 1100, 16'hACE1, -300, 2);
    words[0][29:27] = 3'd5;
    words[1][31:30] = 2'd3;
    void'(push_record(words));
    fence();
    check_readout(id, 4, 0, "read-out with reserved bits set");
    settle();
    expect_counters(CORE_RESET | LOST | FORMAT, 0, formats, 1, 0, 0, "after records with reserved bits set");
    set_ctrl(8'h03);

    // queue full, forty records wait with RUN clear, the word right behind them is taken into the input
    // register, and the record after that is held by the decoder
    set_ctrl(8'h02);
    first = record_count + 1;
    beats_before = beats_total;
    for (int n = 0; n < QUEUE_RECORDS; n++)
      id = send_readout(intake_chip - 300 + 6 * n, 3);
    held = send_readout(intake_chip - 60, 5);
    blocked = send_readout(intake_chip - 80, 2);
    while (!record_accept_cycle.exists(id)) begin
      @(core_tick);
      if (!record_accept_cycle.exists(id))
        check(sym_ready == 1'b1, $sformatf("sym_ready high with %0d records queued", records_accepted - first + 2));
    end
    check(sym_ready == 1'b1, "sym_ready high in the first cycle after the fortieth record is queued");
    @(core_tick);
    check(record_accept_cycle.exists(held) && record_accept_cycle[held] == record_accept_cycle[id] + 1,
          "the word offered right behind the fortieth record is taken into the input register");
    check(sym_ready == 1'b0, "sym_ready low in the second cycle after the fortieth record is queued");
    core_cycles(300);
    check(!record_accept_cycle.exists(blocked), $sformatf("the record after a full queue is held while RUN is clear%s",
          record_accept_cycle.exists(blocked) ? $sformatf(", taken at cycle %0d", record_accept_cycle[blocked]) : ""));
    settle();
    expect_register(QUEUE_LEVEL, 8'd40, "QUEUE_LEVEL with the queue full and a word in the input register");
    check_equal(beats_total, beats_before, "beats while RUN is clear");
    set_ctrl(8'h03);
    wait_readout(blocked);
    for (int n = first; n <= blocked; n++)
      check_readout(n, n == blocked ? 2 : n == held ? 5 : 3, 0, $sformatf("read-out %0d of the full queue", n - first));
    settle();
    expect_register(QUEUE_LEVEL, 8'd0, "QUEUE_LEVEL after the queue drained");

    // empty queue: nothing is offered and only the intake writes the window
    count_offers(3000, offered);
    check_equal(offered, 0, "cycles with res_valid while the queue is empty");
    id = send_readout(intake_chip - 700, 320);
    wait_readout(id);
    check_readout(id, 320, 0, "read-out after the queue stood empty");

    // zero beats and one beat
    void'(send_readout(intake_chip - 20, 0));
    id = send_readout(intake_chip - 20, 1);
    wait_readout(id);
    check_readout(id, 1, 0, "one-beat read-out behind a zero-beat read-out");

    // W1C and counter clears
    settle();
    expect_register(STATUS, CORE_RESET | LOST | FORMAT, "STATUS before the clears");
    ring_write(STATUS, FORMAT);
    ring_cycles(13);
    settle();
    expect_register(STATUS, CORE_RESET | LOST, "STATUS after clearing FORMAT");
    ring_write(STATUS, CORE_RESET);
    expect_register(STATUS, LOST, "STATUS at once after clearing CORE_RESET");
    ring_write(STATUS, DROP | OVERRUN | EXPIRED);
    ring_cycles(13);
    settle();
    expect_register(STATUS, LOST, "STATUS after clearing bits that were clear");
    ring_write(FORMAT_COUNT, 8'h3C);
    ring_write(LOST_COUNT, 8'hFF);
    ring_cycles(13);
    settle();
    expect_counters(LOST, 0, 0, 0, 0, 0, "after clearing the counters");

    // counters saturate
    for (int n = 0; n < 300; n++) begin
      words = '{32'hC000_0000 | 32'(n)};
      void'(push_words(words, 1'b1));
    end
    wait_symbols_sent();
    id = send_readout(intake_chip + 100, 300);
    wait_readout(id);
    check_readout(id, 0, 300, "read-out of chips not yet written");
    settle();
    expect_counters(LOST | FORMAT | OVERRUN, 0, 255, 0, 255, 0, "after 300 format errors and 300 zero beats");

    // a clear during a run of events leaves the bit set
    clear_all();
    settle();
    expect_register(STATUS, 8'h00, "STATUS after clearing everything");
    for (int n = 0; n < 400; n++) begin
      words = '{32'h8000_0000 | 32'(n)};
      void'(push_words(words, 1'b1));
    end
    core_cycles(150);
    ring_write(STATUS, FORMAT);
    ring_write(FORMAT_COUNT, 8'h00);
    wait_symbols_sent();
    settle();
    expect_register(STATUS, FORMAT, "STATUS after a clear during a run of format errors");
    ring_read(FORMAT_COUNT, count);
    check(count > 0 && count < 255, $sformatf("FORMAT_COUNT 0x%02h counts only the errors after its clear", count));
    ring_write(STATUS, FORMAT);
    ring_cycles(13);
    settle();
    expect_register(STATUS, 8'h00, "STATUS after a clear with no event");

    // DROP_COUNT saturates, and the beat count uses all of its 11 bits
    clear_all();
    for (int n = 0; n < 260; n++)
      void'(send_burst(intake_chip + 50, n, 0, n % 4));
    id = send_readout(intake_chip + 10, 2047);
    wait_readout(id);
    check_readout(id, 0, 2047, "read-out of 2,047 beats of chips not yet written");
    settle();
    expect_counters(DROP | OVERRUN, 255, 0, 0, 255, 0, "after 260 dropped bursts and 2,047 zero beats");
    clear_all();

    // an in_sync away from count zero realigns the count and restarts the stored count
    wait_chips(1500);
    intake_sync_pending = 1'b1;

    // the chip count is already past 300, so the wait below starts only once the sync word has been sent
    while (intake_sync_pending)
      @(core_tick);
    wait_chips(300);
    pause_intake();
    settle();
    expect_register(WRITE_COUNT_LO, 8'(intake_chip), "WRITE_COUNT_LO after a realignment");
    expect_register(WRITE_COUNT_HI, 8'(intake_chip >> 8), "WRITE_COUNT_HI after a realignment");
    id = send_readout(0, 150);
    wait_readout(id);
    check_readout(id, 150, 0, "read-out from the realigned chip 0");
    id = send_readout(-20, 40);
    wait_readout(id);
    check_readout(id, 0, 40, "read-out reaching back past the realignment");
    settle();
    expect_counters(OVERRUN, 0, 0, 0, 40, 0, "after the realignment");
  endtask

  task automatic boundary_readout(int age, int length, bit accept, string what);
    int id = send_readout(intake_chip - age, length / 2);
    wait_readout(id);
    check_readout(id, accept ? length / 2 : 0, accept ? 0 : length / 2, what);
  endtask

  task automatic test_age();
    int id;

    load_case("age");
    intake_from_file = 1'b1;
    power_up();
    resync();
    start_intake(10, 2);

    // the age rule at its edges, with the write count at rest
    wait_chips(1500);
    pause_intake();
    boundary_readout(16, 16, 1'b1, "read-out ending at the last chip written");
    boundary_readout(15, 16, 1'b0, "read-out reaching one chip past the write count");
    boundary_readout(intake_chip, 16, 1'b1, "read-out starting at the aligned chip");
    boundary_readout(intake_chip + 1, 16, 1'b0, "read-out starting before the aligned chip");
    boundary_readout(-5, 16, 1'b0, "read-out of chips not yet written");
    set_ctrl(8'h01);
    void'(send_burst(intake_chip - 1024, 16'h1D2B, 120, 1));
    void'(send_burst(intake_chip - 1023, 16'h0F0F, -120, 3));
    void'(send_burst(0, 16'h5555, 0, 0));
    fence();
    set_ctrl(8'h03);
    void'(send_burst(-1, 16'h5556, 0, 0));
    id = send_readout(0, 700);
    wait_readout(id);
    check_readout(id, 700, 0, "chips under bursts that were dropped or did not subtract");
    settle();
    expect_counters(CORE_RESET | LOST | DROP | OVERRUN, 2, 0, 1, 24, 0, "after the early edges");
    clear_all();

    intake_on = 1'b1;
    wait_chips(4300);
    pause_intake();
    boundary_readout(AGE_LIMIT, 16, 1'b1, "read-out aged 3,968 chips");
    boundary_readout(AGE_LIMIT + 1, 16, 1'b0, "read-out aged 3,969 chips");
    boundary_readout(4050, 16, 1'b0, "read-out aged 4,050 chips");
    boundary_readout(3900, 3800, 1'b1, "read-out of 1,900 beats");
    set_ctrl(8'h01);
    void'(send_burst(intake_chip - AGE_LIMIT, 16'h2222, 700, 2));
    fence();
    set_ctrl(8'h03);
    void'(send_burst(intake_chip - AGE_LIMIT - 12, 16'h3333, -700, 1));
    id = send_readout(intake_chip - AGE_LIMIT + 8, 480);
    wait_readout(id);
    check_readout(id, 480, 0, "chips of a burst dropped at 3,980 chips");
    settle();
    expect_counters(DROP | OVERRUN, 1, 0, 0, 16, 0, "after the edges with the stored count saturated");
    clear_all();

    // forty queued records with a burst aged 5,200 chips, then a read-out behind 39 bursts
    intake_on = 1'b1;
    fork
      run_case_entries();
    join_none
    while (records_accepted < 1 || !case_done || sym_queue.size() > 0)
      @(core_tick);
    wait_beats_drained();
    check_case_registers("forty queued records");
    clear_all();

    // a read-out of an overwritten range
    id = send_readout(intake_chip - 4500, 64);
    wait_readout(id);
    check_readout(id, 0, 64, "read-out of overwritten chips");
    settle();
    expect_counters(OVERRUN, 0, 0, 0, 64, 0, "after the read-out of overwritten chips");
    pause_intake();
  endtask

  function automatic void hold_beat(int id, int index, int limit);
    hold_readout = id;
    hold_index = index;
    hold_limit = limit;
    hold_count = 0;
  endfunction

  function automatic int send_held_readout(int start, int beats, int index);
    hold_beat(record_count + 1, index, 0);
    return send_readout(start, beats);
  endfunction

  // ordering case 2, each read-out presents its first beat at an age of about 3,930 chips and stalls until the
  // intake word arrives that makes the first chip it cannot have read ahead 4,065 chips old, then runs at full
  // rate from each cycle offset within a 20-cycle intake word
  task automatic expiring_readouts();
    for (int offset = 0; offset < 20; offset++) begin
      int start = 8192 + 152 * offset;
      int boundary = start + EXPIRY_AGE + 2 * (READ_AHEAD + 1);
      int id;
      intake_gap = 10;
      wait_chips(start + 3930);
      id = send_held_readout(start, 64, 0);
      wait_chips(boundary - 16);
      intake_gap = 20;
      wait_chips(boundary + 1);
      core_cycles(offset);
      hold_readout = -1;
      wait_readout(id);
    end
    intake_gap = 10;
    $display("expiry: 20 read-outs raised at the expiry age gave %0d zero beats", zero_beats_total);
    settle();
    expect_counters(zero_beats_total > 0 ? OVERRUN : 8'h00, 0, 0, 0, zero_beats_total, 0,
                    "after the read-outs at the expiry age");
    clear_all();
  endtask

  // ordering case 1, a read-out of 520 beats stalls at its third beat and holds the subtraction pass of a burst
  // four chips on, until the burst's first chip that the read-out cannot have read ahead is 4,064 chips old (at a
  // cycle offset within a 20-cycle intake word) or, late, until the first nine chips of the burst have been
  // overwritten
  task automatic expiring_pass(int start, int offset, bit late, bit subtract, string what);
    int readout;
    int burst;
    int id;
    int lower = 0;
    int upper = 0;
    int written_low;
    int written_high;
    logic [7:0] value;
    if (!subtract)
      set_ctrl(8'h01);
    intake_gap = 10;
    readout = send_held_readout(start, 520, 2);
    burst = send_burst(start + 4, 16'(random_word()) | 16'h1, random_range(-1500, 1500), random_range(0, 3));
    wait_chips(start + 4040);
    intake_gap = 20;
    if (late) begin
      wait_chips(start + 4109);
      core_cycles(9);
    end else begin
      wait_chips(start + 4 + EXPIRY_AGE + 2 * (READ_AHEAD + 1));
      core_cycles(offset);
    end
    hold_readout = -1;
    wait_readout(readout);
    intake_gap = 10;

    // the burst has written back its last chip once the next read-out starts
    id = send_readout(intake_chip - 4, 1);
    wait_readout(id);
    written_high = sent_by(readout_info[id].first_time);
    for (int chip = start + 4; chip < start + 1028; chip++) begin
      written_low = sent_by(earliest_read(readout, (chip - start) / 2) - 8.0 * clock_period);
      if (subtract && age16(written_low, chip) > EXPIRY_AGE)
        lower++;
      if (subtract && age16(written_high, chip) > EXPIRY_AGE)
        upper++;
    end

    wait_chips(start + WINDOW_CHIPS + 72);
    id = send_readout(start + WINDOW_CHIPS, 32);
    wait_readout(id);
    check_readout(id, 32, 0, {what, ", intake words in the places of the burst's first chips"});
    settle();
    ring_read(EXPIRED_COUNT, value);
    $display("expiry: %s, EXPIRED_COUNT %0d (bounds %0d to %0d), %0d zero beats", what, value, lower, upper,
             zero_beats_total);
    check(value >= lower && value <= upper, $sformatf("%s: EXPIRED_COUNT %0d, expected %0d to %0d", what, value,
                                                      lower, upper));
    expect_register(STATUS, (zero_beats_total > 0 ? OVERRUN : 8'h00) | (value > 0 ? EXPIRED : 8'h00),
                    {what, ", STATUS"});
    expect_register(OVERRUN_COUNT, 8'(zero_beats_total > 255 ? 255 : zero_beats_total), {what, ", OVERRUN_COUNT"});
    expect_register(DROP_COUNT, 8'h00, {what, ", DROP_COUNT"});
    if (!subtract)
      set_ctrl(8'h03);
    clear_all();
  endtask

  task automatic test_expiry();
    int stalled;
    int burst;
    int id;
    int lead = 64;
    int held_start;
    int zero_beats;

    power_up();
    resync();
    start_intake(10, 2);
    wait_chips(4010);

    // a read-out stalled for 26,000 cycles holds a subtraction pass over its chips
    res_ready_percent = 0;
    held_start = intake_chip - 3925;
    stalled = send_readout(held_start, 560);
    burst = send_burst(held_start + lead, 16'h6A5C, 250, 2);
    wait_accepted(burst);
    core_cycles(200);
    check(res_valid == 1'b1, "the first beat of the stalled read-out is offered");
    core_cycles(25800);
    check_equal(readout_info[stalled].delivered, 0, "beats delivered while res_ready is low");
    res_ready_percent = 100;
    wait_readout(stalled);
    zero_beats = readout_info[stalled].zero_beats;
    $display("expiry: the stalled read-out gave %0d beats with data and %0d as zero", readout_info[stalled].data_beats,
             zero_beats);
    check(readout_info[stalled].data_beats >= 1, "the beat offered before the stall carries data");
    check(zero_beats >= 500, "beats read after the stall are zero");
    fence();
    id = send_readout(held_start + lead + WINDOW_CHIPS, 512);
    wait_readout(id);
    check_readout(id, 512, 0, "chips that took the places of the held burst's chips");
    settle();
    expect_counters(CORE_RESET | LOST | OVERRUN | EXPIRED, 0, 0, 1, zero_beats, 1024, "after the held pass");
    clear_all();

    expiring_readouts();
    for (int n = 0; n < 22; n++)
      expiring_pass(12288 + 1032 * n, n, n == 20, n != 21,
                    n == 21 ? "held pass with SUBTRACT clear" : n == 20 ? "held pass raised late" :
                    $sformatf("held pass raised at offset %0d", n));

    // after a core reset, a burst that reaches back before the first in_sync is dropped
    core_reset_pulse();
    resync();
    start_intake(10, 5);
    wait_chips(1300);
    pause_intake();
    set_ctrl(8'h01);
    void'(send_burst(0, 16'h7777, -50, 0));
    fence();
    set_ctrl(8'h03);
    void'(send_burst(-200, 16'h7778, 50, 3));
    id = send_readout(0, 600);
    wait_readout(id);
    check_readout(id, 600, 0, "chips after the sync under a dropped burst");
    settle();
    expect_counters(CORE_RESET | LOST | DROP, 1, 0, 1, 0, 0, "after a burst reaching back past the sync");
  endtask

  task automatic expect_after_core_reset(string what);
    settle();
    expect_counters(CORE_RESET | LOST, 0, 0, 1, 0, 0, what);
    expect_register(QUEUE_LEVEL, 8'h00, {what, ", QUEUE_LEVEL"});
  endtask

  // a read-out runs and the intake is live when rst_n falls with word `position` of a burst waiting
  // a register read sent in the first ring cycle after ring_rst_n ends
  task automatic first_ring_read(logic [7:0] address, logic [7:0] expected, string name, string after);
    ring_cycles(1);
    ring_acquire();
    ring_frame(8'h40, address, 8'h00);
    ring_push(1'b0, 8'h0);
    ring_drain();
    ring_release();
    check_equal(ring_captures.size(), 1, {"response to a frame in the first ring cycle after ", after});
    if (ring_captures.size() > 0)
      check_equal(ring_captures.pop_front().data, expected, {name, " read in the first ring cycle after ", after});
  endtask

  // the sync word offered in the first cycle after rst_n has been seen high on two edges, with a symbol word waiting
  task automatic first_core_cycle(int kept_words, string after);
    @(core_tick);
    intake_sync_pending = 1'b1;
    intake_force = 1'b1;
    intake_on = 1'b1;
    @(core_tick);
    check(sym_ready == 1'b0, {"sym_ready low in the first cycle after ", after});
    check_equal(intake_chip, 1, {"bench fault: the sync word was not offered in the first cycle after ", after});
    @(core_tick);
    check(sym_ready == 1'b1, {"sym_ready high in the second cycle after ", after});
    check_equal(sym_queue.size(), kept_words, {"symbol words taken in the first cycle after ", after});
    @(core_tick);
    check_equal(sym_queue.size(), kept_words - 1, {"symbol word offered in the second cycle after ", after, " is taken"});
  endtask

  task automatic core_reset_at_word(int position);
    logic [31:0] words[$];
    int id;
    int target;
    int kept_words;
    intake_on = 1'b1;
    wait_chips(intake_chip + random_range(30, 60));
    void'(send_readout(intake_chip - 600, 300));
    wait_symbols_sent();
    core_cycles(random_range(5, 40));
    burst_words(words, intake_chip - 1500 > 0 ? intake_chip - 1500 : 0, 16'h1357, 33, position % 4);
    id = push_words(words, 1'b1);
    target = words_accepted + position;
    sym_gap_percent = 30;
    while (words_accepted < target)
      @(core_tick);
    sym_gap_percent = 0;

    // no transfer is taken during the reset
    core_reset_begin(1'b1);
    kept_words = sym_queue.size();
    core_cycles(8);
    intake_on = 1'b0;
    if (position % 2 == 1) begin
      sym_queue.delete();
      sym_presenting = 1'b0;
      words = '{32'hDEAD_0000 | 32'(position)};
      id = push_words(words, 1'b1);
      kept_words = 1;
    end
    core_cycles(9);
    check_equal(sym_queue.size(), kept_words, "symbol words taken during rst_n");
    core_reset_end();

    // first accesses in the first cycle after rst_n has been seen on two edges
    first_core_cycle(kept_words, "rst_n");
    wait_symbols_sent();
    wait_chips(40);
    id = send_readout(0, 16);
    wait_readout(id);
    check_readout(id, 16, 0, $sformatf("chips from the sync word of the first cycle after rst_n at word %0d",
                                       position));
    expect_after_core_reset($sformatf("after rst_n at word %0d", position));
    clear_all();
  endtask

  // intake words in the synchronizer cycles are ignored
  task automatic core_reset_ignores_intake();
    intake_on = 1'b0;
    core_cycles(12);
    core_reset_begin();
    core_cycles(7);
    intake_force = 1'b1;
    core_cycles(10);
    core_reset_end();
    intake_force = 1'b1;
    begin
      int ignored = intake_ignored;
      core_cycles(2);
      check_equal(intake_ignored, ignored + 1, "bench fault: no intake word on the second synchronizer edge");
    end
    resync();
    settle();
    expect_register(WRITE_COUNT_LO, 8'h00, "WRITE_COUNT_LO after words offered during rst_n");
    expect_register(WRITE_COUNT_HI, 8'h00, "WRITE_COUNT_HI after words offered during rst_n");
    start_intake(10, 0);
    wait_chips(30);
    clear_all();
  endtask

  task automatic ring_reset_in_traffic();
    logic [31:0] words[$];
    int background;
    int offered;
    words = '{32'h8000_0000};
    for (int n = 0; n < 3; n++)
      void'(push_words(words, 1'b1));
    set_ctrl(8'h02);
    background = send_readout(intake_chip - 400, 200);
    settle();
    expect_register(QUEUE_LEVEL, 8'h01, "QUEUE_LEVEL before the ring reset");
    fork
      begin
        ring_acquire();
        for (int n = 0; n < 10; n++)
          ring_frame(8'h00, CTRL, 8'h00);
        ring_release();
      end
    join_none
    ring_cycles(random_range(3, 12));
    ring_reset_begin();
    for (int n = 0; n < 3; n++)
      ring_frame(8'h00, CTRL, 8'h00);
    fork
      count_offers(int'(8.0 * RING_PERIOD / clock_period), offered);
    join_none
    ring_cycles(8);
    ring_reset_end();
    check_equal(offered, 0, "cycles with res_valid during ring_rst_n with RUN clear in the core");
    first_ring_read(FORMAT_COUNT, 8'h03, "FORMAT_COUNT", "ring_rst_n");
    expect_register(CTRL, CTRL_RESET, "CTRL after ring_rst_n");
    expect_register(STATUS, FORMAT, "STATUS after ring_rst_n");
    wait_readout(background);
    check_readout(background, 200, 0, "read-out released by the reload after ring_rst_n");
    clear_all();
  endtask

  task automatic both_resets_in_traffic();
    logic [31:0] words[$];
    int id;
    void'(send_readout(intake_chip - 500, 250));
    words = '{32'h8000_0000};
    void'(push_words(words, 1'b1));
    core_cycles(random_range(20, 200));
    both_reset_pulse();
    settle();
    expect_register(CTRL, CTRL_RESET, "CTRL after both resets");
    expect_counters(CORE_RESET, 0, 0, 0, 0, 0, "after both resets, before the resync word");
    resync();
    start_intake(10, 1);
    wait_chips(100);
    id = send_readout(10, 40);
    wait_readout(id);
    check_readout(id, 40, 0, "read-out after both resets");
    clear_all();
  endtask

  // both resets fall with a read-out running and SUBTRACT clear, and each domain is used in its first cycle
  task automatic both_resets_first_cycle();
    logic [31:0] words[$];
    realtime start;
    int id;
    intake_on = 1'b1;
    set_ctrl(8'h01);
    id = send_readout(intake_chip - 600, 300);
    while (readout_info[id].delivered < 20)
      @(core_tick);
    core_cycles(random_range(0, 40));

    // a resync word waits through the resets
    start = $realtime;
    core_reset_begin(1'b1);
    ring_reset_begin();
    intake_on = 1'b0;
    sym_queue.delete();
    sym_presenting = 1'b0;
    words = '{32'hDEAD_0100};
    void'(push_words(words, 1'b1));
    fork
      begin
        while ($realtime < start + 400.0)
          @(core_tick);
        check_equal(sym_queue.size(), 1, "symbol words taken during both resets");
        core_reset_end();
        first_core_cycle(1, "both resets");
      end
      begin
        while ($realtime < start + 400.0)
          @(ring_tick);
        ring_reset_end();
        first_ring_read(CTRL, CTRL_RESET, "CTRL", "both resets");
      end
    join

    wait_chips(40);
    id = send_readout(0, 16);
    wait_readout(id);
    check_readout(id, 16, 0, "chips from the sync word of the first cycle after both resets");
    expect_after_core_reset("after both resets with accesses in their first cycles");
    expect_register(CTRL, CTRL_RESET, "CTRL after both resets with accesses in their first cycles");
    clear_all();
  endtask

  string reset_kinds[3] = '{"rst_n", "ring_rst_n", "both resets"};

  // each reset in each ring cycle of a CTRL write on its way to the core
  task automatic reset_in_ctrl_transfer(int kind, int offset);
    int background;
    int id;
    int offered;
    realtime release_time;
    longint release_cycle;
    int reload_cycles;
    string where = $sformatf("%s at ring cycle %0d of a CTRL transfer", reset_kinds[kind], offset);
    wait_chips(400);
    set_ctrl(kind == 0 ? 8'h02 : 8'h00);
    background = send_readout(intake_chip - 300, 20);
    wait_symbols_sent();
    if (kind != 1)
      intake_on = 1'b0;
    core_cycles(30);
    ring_write_nowait(CTRL, kind == 0 ? 8'h00 : 8'h02);
    while (ring_cycle < last_byte2_ring_cycle + offset)
      @(ring_tick);
    if (kind == 0) begin
      core_reset_begin();
      core_cycles(17);
      core_reset_end();
      release_time = $realtime;
      core_cycles(2);
      start_intake(10, 0);
      resync();

      // a record that becomes eligible 40 ring cycles after the release must find CTRL reloaded
      while ($realtime < release_time + RELOAD_RING_CYCLES * RING_PERIOD)
        @(core_tick);
      id = send_readout(4, 5);
      count_offers(300, offered);
      check_equal(offered, 0, {"cycles with res_valid, CTRL 0x00 reloaded after ", where});
      expect_register(CTRL, 8'h00, {"CTRL read back after ", where});
      ring_write(CTRL, 8'h03);
      wait_readout(id);
      check_readout(id, 5, 0, {"read-out after the reload, ", where});
      expect_register(STATUS, CORE_RESET | LOST, {"STATUS after ", where});
    end else if (kind == 1) begin
      ring_reset_begin();
      fork
        count_offers(int'(8.0 * RING_PERIOD / clock_period), offered);
      join_none
      ring_cycles(8);
      ring_reset_end();
      release_cycle = cycle;
      check_equal(offered, 0, {"cycles with res_valid during ", where});
      wait_readout(background);
      check_readout(background, 20, 0, {"read-out released by the reset values after ", where});
      reload_cycles = int'($ceil(RELOAD_RING_CYCLES * RING_PERIOD / clock_period));
      check(readout_info[background].first_cycle <= release_cycle + reload_cycles + DEQUEUE_ALLOWANCE,
            $sformatf("first beat %0d cycles after %s, against %0d for the reload and %0d for the dequeue",
                      readout_info[background].first_cycle - release_cycle, where, reload_cycles,
                      DEQUEUE_ALLOWANCE));
      expect_register(CTRL, CTRL_RESET, {"CTRL after ", where});
    end else begin
      ring_reset_begin();
      core_reset_begin();
      fork
        begin
          core_cycles(33);
          core_reset_end();
        end
      join_none
      ring_cycles(8);
      ring_reset_end();
      core_cycles(36);
      resync();
      start_intake(10, 0);
      wait_chips(20);
      id = send_readout(4, 5);
      wait_readout(id);
      check_readout(id, 5, 0, {"read-out after ", where});
      expect_register(CTRL, CTRL_RESET, {"CTRL after ", where});
      expect_register(STATUS, CORE_RESET | LOST, {"STATUS after ", where});
    end
    clear_all();
  endtask

  // each reset in each ring cycle while a snapshot carries a new count
  task automatic reset_in_snapshot(int kind, int offset);
    logic [31:0] words[$];
    logic [7:0] value;
    realtime when;
    realtime event_time;
    int id;
    string where = $sformatf("%s %0d ring cycles after a count", reset_kinds[kind], offset);
    words = '{32'h8000_0000};
    for (int n = 0; n < 4; n++)
      void'(push_words(words, 1'b1));
    wait_symbols_sent();
    settle();
    expect_register(FORMAT_COUNT, 8'h04, {"FORMAT_COUNT before ", where});
    if (kind != 1)
      intake_on = 1'b0;
    id = push_words(words, 1'b1);
    wait_accepted(id);
    event_time = record_accept_time[id];
    ring_cycles(offset);
    if (kind == 0) begin
      core_reset_begin();
      fork
        begin
          core_cycles(17);
          core_reset_end();
        end
      join_none
      for (int n = 0; n < 4; n++) begin
        ring_read_at(FORMAT_COUNT, value, when);
        check(value == 8'h04 || value == 8'h05 || value == 8'h00,
              $sformatf("FORMAT_COUNT 0x%02h read across %s", value, where));
      end
      resync();
      start_intake(10, 0);
      settle();
      expect_register(FORMAT_COUNT, 8'h00, {"FORMAT_COUNT after ", where});
      expect_register(STATUS, CORE_RESET | LOST, {"STATUS after ", where});
    end else if (kind == 1) begin
      ring_reset_begin();
      ring_cycles(8);
      ring_reset_end();
      ring_cycles(1);
      ring_read_at(FORMAT_COUNT, value, when);
      if (when > event_time + 24.0 * RING_PERIOD + 32.0 * clock_period)
        check_equal(value, 8'h05, {"FORMAT_COUNT read in the first cycle after ", where});
      else
        check(value == 8'h04 || value == 8'h05,
              $sformatf("FORMAT_COUNT 0x%02h read in the first cycle after %s", value, where));
      settle();
      expect_register(FORMAT_COUNT, 8'h05, {"FORMAT_COUNT after ", where});
    end else begin
      both_reset_pulse();
      resync();
      start_intake(10, 0);
      settle();
      expect_counters(CORE_RESET | LOST, 0, 0, 1, 0, 0, {"after ", where});
    end
    clear_all();
  endtask

  // the vector case restart is replayed from chip 0 after each core reset, and each reset cuts short the passes
  // of a burst over the same chips, so that state left behind by a cut pass would show in the next residual
  task automatic bursts_after_cut_passes();
    int cuts[16] = '{4, 180, 360, 512, 522, 532, 542, 556, 570, 760, 950, 1082, 1090, 1098, 1106, 1114};
    int start;
    int id;
    load_case("restart");
    start = int'(file_entries[1][15:0]);
    intake_from_file = 1'b1;
    for (int n = seed % 2; ; n += 2) begin
      core_reset_pulse();
      resync();
      start_intake(20, 0);
      file_beat_next = 1;
      run_case_entries();
      wait_symbols_sent();
      wait_beats_drained();
      if (n >= $size(cuts))
        break;

      // a burst over the same chips, cut by the next reset
      id = send_burst(start, 16'(random_word()) | 16'h1, random_range(-2048, 2047), random_range(0, 3));
      wait_accepted(id);
      core_cycles(cuts[n] + random_range(0, 7));
    end
    settle();
    expect_counters(CORE_RESET | LOST, 0, 0, 1, 0, 0, "after the bursts behind cut passes");
    clear_all();
    intake_from_file = 1'b0;
  endtask

  task automatic test_resets();
    random_state ^= seed * 32'h9E37_79B9;
    res_ready_percent = 90;
    power_up();
    resync();
    settle();
    expect_counters(CORE_RESET | LOST, 0, 0, 1, 0, 0, "after power-up");
    clear_all();
    start_intake(10, 3);
    wait_chips(700);

    for (int position = 0; position < 6; position++)
      core_reset_at_word(position);
    core_reset_ignores_intake();
    wait_chips(700);
    ring_reset_in_traffic();
    both_resets_in_traffic();
    both_resets_first_cycle();

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= 13; offset++)
        reset_in_ctrl_transfer(kind, offset);

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= 26; offset += kind == 1 ? 1 : 3)
        reset_in_snapshot(kind, offset);

    // a CORE_RESET clear while rst_n is low does not stick
    intake_on = 1'b0;
    core_cycles(12);
    core_reset_begin();
    ring_write(STATUS, CORE_RESET);
    core_cycles(17);
    core_reset_end();
    resync();
    settle();
    expect_register(STATUS, CORE_RESET | LOST, "STATUS after a CORE_RESET clear during rst_n");
    bursts_after_cut_passes();
    resets_in_test_mode();
  endtask

  // with test_mode high the reset synchronizers are bypassed, so sym_ready rises two cycles earlier than in
  // operation, and the block otherwise works as in operation
  task automatic resets_in_test_mode();
    realtime start;
    int id;
    logic [7:0] value;
    intake_on = 1'b0;
    core_cycles(12);
    start = $realtime;
    core_reset_begin();
    ring_reset_begin();
    test_mode = 1'b1;
    fork
      begin
        while ($realtime < start + 400.0)
          @(core_tick);
        core_reset_end();
        @(core_tick);
        @(core_tick);
        check(sym_ready == 1'b1, "sym_ready high in the first cycle after rst_n was seen on two edges in test mode");
      end
      begin
        while ($realtime < start + 400.0)
          @(ring_tick);
        ring_reset_end();
      end
    join
    ring_cycles(2);
    resync();
    start_intake(10, 0);
    wait_chips(60);
    id = send_readout(4, 20);
    wait_readout(id);
    check_readout(id, 20, 0, "read-out in test mode");
    ring_read(ID, value);
    check_equal(value, BLOCK_ID, "ID read in test mode");
    settle();
    expect_counters(CORE_RESET | LOST, 0, 0, 1, 0, 0, "after both resets in test mode");
  endtask

  // chip count moved on under records in flight

  task automatic wait_presented(int id);
    while (!(beat_queue.size() > 0 && beat_queue[0].readout == id && beat_queue[0].presented))
      @(core_tick);
  endtask

  task automatic realign_count();
    intake_sync_pending = 1'b1;
    while (intake_sync_pending)
      @(core_tick);
  endtask

  // a read-out record whose beats the caller queues
  function automatic int push_readout(int start, int beats);
    logic [31:0] words[$];
    readout_t info = '{default: 0};
    int id;
    words.push_back(readout_word(start, beats));
    id = push_record(words);
    info.start = start;
    info.beats = beats;
    readout_info[id] = info;
    return id;
  endfunction

  // held at its first beat, which is presented before the count moves on, so the beats read ahead may carry the
  // chips as they were then and every later beat must be zero
  function automatic int send_stale_readout(int start, int beats);
    int id;
    hold_beat(record_count + 1, 0, 0);
    id = push_readout(start, beats);
    for (int k = 0; k < beats; k++) begin
      beat_t beat = '{default: 0};
      int first = start + 2 * k;
      beat.readout = id;
      beat.index = k;
      beat.kind = k == 0 || k > READ_AHEAD ? BEAT_MODEL : BEAT_STALE;
      if (k <= READ_AHEAD)
        beat.data = {window_model[(first + 1) & 16'hFFFF], window_model[first & 16'hFFFF]};
      beat_queue.push_back(beat);
    end
    return id;
  endfunction

  // The offsets follow the design's timing, which the ports do not show. The subtraction read of chip 0 comes 595
  // cycles after the burst record is taken, a read-out's read of chips 0 and 1 comes 20 cycles after its record,
  // and the in_sync word is written 4 cycles after it arrives. The write then falls from 11 cycles before the pass
  // read to 12 after it, and from 13 before the read-out's read to 18 after it.
  localparam int PASS_FIRST = 580;
  localparam int PASS_LAST = 603;
  localparam int READOUT_FIRST = 3;
  localparam int READOUT_LAST = 34;

  // the word with in_sync sent a given number of cycles after a record's last word is taken, with the intake paused
  task automatic realign_after_record(int record, int offset);
    wait_accepted(record);
    core_cycles(offset - 3);
    intake_sync_pending = 1'b1;
    intake_force = 1'b1;
    intake_on = 1'b1;
    while (intake_sync_pending)
      @(core_tick);
    check_equal(longint'((alignment_time - record_accept_time[record]) / clock_period + 0.5), offset,
                "bench fault: cycles from the record to the in_sync word");
  endtask

  function automatic logic [31:0] negated_word(logic [31:0] word);
    logic [31:0] result;
    for (int n = 0; n < 4; n++)
      result[8 * n +: 8] = word[8 * n +: 8] == 8'h80 ? 8'h7F : -word[8 * n +: 8];
    return result;
  endfunction

  // a burst over chips 0 to 1,023, with the in_sync word of the next alignment written into the same window word
  // near the subtraction read of old chip 0
  task automatic realign_under_pass(logic [31:0] record[$], int offset);
    int burst;
    int id;
    int reads;
    int expired;
    logic [7:0] value;
    string what = $sformatf("in_sync %0d cycles after a burst over chip 0", offset);

    wait_chips(1032);
    intake_on = 1'b0;
    burst = push_record(record);

    // the next alignment carries the same chips negated, so every new chip differs from the old one and still
    // holds the burst
    for (int chip = 0; chip < 1032; chip++)
      file_words[chip] = negated_word(file_words[chip]);
    realign_after_record(burst, offset);

    // subtraction reads up to the latest write of the in_sync word, at two chips a cycle after the 512 cycles of
    // the estimation pass
    reads = 2 * (offset + 8 - 512 + 1);
    expired = 1024 - (reads > 0 ? reads : 0);

    wait_chips(472);
    id = send_readout(0, 200);
    wait_readout(id);
    check_readout(id, 200, 0, {what, ", new chips 0 to 399"});
    settle();
    ring_read(EXPIRED_COUNT, value);
    check(value >= (expired > 255 ? 255 : expired),
          $sformatf("%s: EXPIRED_COUNT %0d, expected %0d or more", what, value, expired > 255 ? 255 : expired));

    // bit 6 is left out, because revision B1 sets it on a clamp and the bench does not model this burst
    ring_read(STATUS, value);
    check_equal(value & 8'hBF, EXPIRED, {what, ", STATUS"});
    expect_register(DROP_COUNT, 8'h00, {what, ", DROP_COUNT"});
    expect_register(OVERRUN_COUNT, 8'h00, {what, ", OVERRUN_COUNT"});
    clear_all();
  endtask

  // a read-out of chips 0 to 127, with the in_sync word of the next alignment written near the read-out's start and
  // its read of chips 0 and 1
  task automatic realign_under_readout(int offset);
    int id;
    int readable = 0;
    int zero_beats;
    realtime written;
    string what = $sformatf("in_sync %0d cycles after a read-out of chip 0", offset);

    wait_chips(136);
    intake_on = 1'b0;
    core_cycles(intake_gap);
    id = push_readout(0, 64);
    for (int k = 0; k < 64; k++) begin
      beat_t beat = '{default: 0};
      beat.readout = id;
      beat.index = k;
      beat.kind = BEAT_STALE;
      beat.data = {window_model[2 * k + 1], window_model[2 * k]};
      beat_queue.push_back(beat);
    end
    realign_after_record(id, offset);
    wait_readout(id);

    // only a beat read up to the latest write of the in_sync word may carry data
    written = alignment_time + 8.0 * clock_period;
    for (int k = 0; k < 64; k++)
      if (earliest_read(id, k) <= written)
        readable++;
    zero_beats = readout_info[id].zero_beats;
    check(64 - zero_beats <= readable,
          $sformatf("%s: %0d beats with data, %0d read before the realignment at the most", what, 64 - zero_beats,
                    readable));
    settle();
    expect_counters(zero_beats > 0 ? OVERRUN : 8'h00, 0, 0, 0, zero_beats, 0, what);
    clear_all();
  endtask

  task automatic realign_near_chip_zero();
    logic [31:0] record[$];
    string failed;
    int failures_seen;

    // the first burst of the vector case workload, at chip 0, over the intake words of the case
    load_case("workload");
    for (int n = 1; n <= file_entry_count && record.size() < 6; n++)
      if (record.size() > 0 || ((file_entries[n][63:56] & ENTRY_FIRST) && file_entries[n][31:0] == 32'h0))
        record.push_back(file_entries[n][31:0]);
    check(record.size() == 6, "bench fault: no burst at chip 0 in the vector case workload");
    intake_from_file = 1'b1;
    clear_all();
    start_intake(10, 0);

    // write-backs near new chip 0
    failed = "";
    for (int offset = PASS_FIRST; offset <= PASS_LAST; offset++) begin
      failures_seen = failures;
      realign_under_pass(record, offset);
      if (failures > failures_seen)
        failed = {failed, $sformatf(" %0d", offset)};
    end
    $display("realign: in_sync %0d to %0d cycles after a burst over chip 0, failed at%s", PASS_FIRST, PASS_LAST,
             failed == "" ? " none" : failed);

    // read-out beats near new chip 0, over hashed words, which differ in every alignment
    intake_from_file = 1'b0;
    failed = "";
    for (int offset = READOUT_FIRST; offset <= READOUT_LAST; offset++) begin
      failures_seen = failures;
      realign_under_readout(offset);
      if (failures > failures_seen)
        failed = {failed, $sformatf(" %0d", offset)};
    end
    $display("realign: in_sync %0d to %0d cycles after a read-out of chip 0, failed at%s", READOUT_FIRST,
             READOUT_LAST, failed == "" ? " none" : failed);
    pause_intake();
  endtask

  task automatic test_realign();
    int burst;
    int stale;
    int id;

    power_up();
    resync();
    clear_all();
    start_intake(10, 2);

    // burst dequeued, then the count realigned before its subtraction pass
    wait_chips(1214);
    burst = send_burst(30, 16'h4B1D, 380, 1);
    wait_accepted(burst);
    core_cycles(DEQUEUE_ALLOWANCE);
    realign_count();
    wait_chips(1200);
    id = send_readout(0, 200);
    wait_readout(id);
    check_readout(id, 200, 0, "chips written after the realignment, under a burst dequeued before it");
    settle();
    expect_counters(EXPIRED, 0, 0, 0, 0, 1024, "after a burst dequeued before the realignment");
    clear_all();

    // read-out held across a realignment, clear of the chips under the burst
    stale = send_stale_readout(120, 100);
    wait_presented(stale);
    core_cycles(2000);
    realign_count();
    wait_chips(400);
    hold_readout = -1;
    wait_readout(stale);
    $display("realign: read-out held across the realignment gave %0d zero beats of 100",
             readout_info[stale].zero_beats);
    settle();
    expect_counters(OVERRUN, 0, 0, 0, readout_info[stale].zero_beats, 0,
                    "after a read-out held across the realignment");
    clear_all();

    // a read-out and the burst behind it wait while the count goes once round, and the burst's subtraction pass,
    // released at chip 330 of the next turn, meets chips with its own numbers
    wait_chips(1400);
    stale = send_stale_readout(270, 200);
    void'(send_burst(290, 16'h3C5A, -620, 3));
    wait_presented(stale);
    wait_chips(65536 + 330);
    hold_readout = -1;
    wait_readout(stale);
    $display("realign: read-out held over a turn of the count gave %0d zero beats of 200",
             readout_info[stale].zero_beats);
    fence();
    wait_chips(65536 + 1400);
    id = send_readout(65536 + 100, 600);
    wait_readout(id);
    check_readout(id, 600, 0, "chips of the next turn, under a burst held over the turn");
    settle();
    expect_counters(OVERRUN | EXPIRED, 0, 0, 0, readout_info[stale].zero_beats, 1024,
                    "after a read-out and a burst held over a turn of the count");
    pause_intake();

    realign_near_chip_zero();
  endtask

  // the frames queued so far sent, then a ring reset of the minimum length, offset ns after the edge at which the
  // last of them takes effect, and the reload
  task automatic ring_reset_after_frames(int offset);
    realtime effect;
    ring_push(1'b0, 8'h0);
    while (ring_send_queue.size() > 1)
      @(ring_tick);
    ring_release();
    effect = last_byte2_time + RING_PERIOD;
    #(effect + real'(offset) - $realtime);
    ring_reset_begin();
    #(400.0);
    ring_reset_end();

    ring_cycles(int'(RELOAD_RING_CYCLES));
    settle();
  endtask

  // ring reset right after a clear that waits behind another transfer
  task automatic clear_behind_transfer(bit behind_ctrl, int offset);
    logic [31:0] words[$];
    int id;
    string ahead = "STATUS";
    string where;
    if (behind_ctrl)
      ahead = "CTRL";
    where = $sformatf("ring_rst_n %0d ns after a FORMAT_COUNT clear behind a %s write", offset, ahead);
    ring_write(FORMAT_COUNT, 8'h00);
    ring_write(STATUS, FORMAT);
    ring_cycles(13);
    words = '{32'h8000_0000};
    id = push_words(words, 1'b1);
    wait_accepted(id);
    settle();
    expect_register(FORMAT_COUNT, 8'h01, {"FORMAT_COUNT before ", where});

    // back-to-back frames, the reset timed from the edge at which the second takes effect
    ring_acquire();
    if (behind_ctrl)
      ring_frame(8'h00, CTRL, 8'h01);
    else
      ring_frame(8'h00, STATUS, FORMAT);
    ring_frame(8'h00, FORMAT_COUNT, 8'h00);
    ring_reset_after_frames(offset);
    expect_register(FORMAT_COUNT, 8'h00, {"FORMAT_COUNT after ", where});
    expect_register(STATUS, behind_ctrl ? FORMAT : 8'h00, {"STATUS after ", where});
    expect_register(CTRL, CTRL_RESET, {"CTRL after ", where});
  endtask

  // rst_n is released at a phase of ring_clk, and the clear takes effect at the first edge 32 clk cycles past the
  // format event, so that the event has reached the counter before the clear can
  task automatic clear_behind_reload(real phase, int offset);
    logic [31:0] words[$];
    int id;
    string where = $sformatf("ring_rst_n %0d ns after a FORMAT_COUNT clear behind the reload, %0.1f ns phase",
                             offset, phase);
    intake_on = 1'b0;
    core_cycles(4);
    core_reset_begin();
    core_cycles(18);
    @(ring_tick);
    #(phase);
    core_reset_end();
    words = '{32'h1234_5678};
    void'(push_words(words, 1'b1));
    words = '{32'h8000_0000};
    id = push_words(words, 1'b1);
    wait_accepted(id);

    ring_acquire();
    @(ring_tick);
    while ($realtime + 4.5 * RING_PERIOD < record_accept_time[id] + 32.0 * clock_period)
      @(ring_tick);
    ring_frame(8'h00, FORMAT_COUNT, 8'h00);
    ring_reset_after_frames(offset);
    expect_register(FORMAT_COUNT, 8'h00, {"FORMAT_COUNT after ", where});
    expect_register(LOST_COUNT, 8'h01, {"LOST_COUNT after ", where});
    expect_register(CTRL, CTRL_RESET, {"CTRL after ", where});
  endtask

  task automatic test_clear_reset();
    power_up();
    resync();
    clear_all();
    for (int offset = 1; offset <= 196; offset += 5) begin
      clear_behind_transfer(1'b0, offset);
      clear_behind_transfer(1'b1, offset);
    end
    for (int step = 0; step < 20; step++)
      for (int offset = 1; offset <= 76; offset += 25)
        clear_behind_reload(2.5 * step, offset);
  endtask

  // read-out waiting behind the beats of the one ahead

  // every beat must carry the words sent, also for chips that have not arrived yet
  function automatic int send_intake_readout(int start, int beats);
    int id = push_readout(start, beats);
    for (int k = 0; k < beats; k++) begin
      beat_t beat = '{default: 0};
      beat.readout = id;
      beat.index = k;
      beat.kind = BEAT_MODEL;
      beat.data = {intake_word(start + 2 * k + 1), intake_word(start + 2 * k)};
      beat_queue.push_back(beat);
    end
    return id;
  endfunction

  task automatic test_held();
    int ahead;
    int behind;
    int offered;

    power_up();
    resync();
    clear_all();
    start_intake(10, 2);
    wait_chips(1500);

    // RUN cleared while the beats ahead wait keeps the next read-out queued
    ahead = send_held_readout(intake_chip - 300, 4, 0);
    behind = send_readout(intake_chip - 200, 4);
    wait_presented(ahead);
    core_cycles(300);
    set_ctrl(8'h02);
    hold_readout = -1;
    wait_readout(ahead);
    count_offers(1500, offered);
    check_equal(offered, 0, "cycles with res_valid after the last beat ahead, with RUN clear");
    settle();
    expect_register(QUEUE_LEVEL, 8'h01, "QUEUE_LEVEL with RUN cleared while the beats ahead waited");
    set_ctrl(8'h03);
    wait_readout(behind);
    check_readout(ahead, 4, 0, "read-out ahead when RUN was cleared");
    check_readout(behind, 4, 0, "read-out released when RUN is set again");
    settle();
    expect_register(QUEUE_LEVEL, 8'h00, "QUEUE_LEVEL after RUN is set again");
    expect_counters(8'h00, 0, 0, 0, 0, 0, "after the read-out held by RUN");

    // the read-out behind reaches 60 chips past the write count while the beats ahead wait, and ends 240 chips
    // behind it once they have been accepted
    for (int beats = 40; beats < 60; beats++) begin
      ahead = send_held_readout(intake_chip - 200, 4, 0);
      behind = send_intake_readout(intake_chip + 60 - 2 * beats, beats);
      wait_presented(ahead);
      core_cycles(3000);
      hold_readout = -1;
      wait_readout(behind);
      check_readout(ahead, 4, 0, $sformatf("read-out ahead of one of %0d beats", beats));
      check_equal(readout_info[behind].zero_beats, 0,
                  $sformatf("zero beats of a read-out of %0d beats behind one whose beats waited", beats));
      settle();
      expect_register(OVERRUN_COUNT, 8'h00, $sformatf("OVERRUN_COUNT after a read-out of %0d beats", beats));
    end
    expect_counters(8'h00, 0, 0, 0, 0, 0, "after the read-outs behind waiting beats");
    pause_intake();
  endtask

  // sequencer

  bit test_started = 1'b0;

  initial begin
    realtime limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= seed * 32'h85EB_CA6B;
    if (random_state == 0)
      random_state = 32'h1;
    #(1.0);
    case (test_name)
      "workload": limit = 110000.0 * clock_period;
      "records": limit = 60000.0 * clock_period;
      "age": limit = 200000.0 * clock_period;
      "expiry": limit = 700000.0 * clock_period;
      "resets": limit = 600000.0 * clock_period;
      "ring": limit = 40000.0 * clock_period;
      "dsp": limit = 400000.0 * clock_period;
      "realign": limit = 1200000.0 * clock_period;
      "clear_reset": limit = 150000.0 * clock_period;
      "held": limit = 120000.0 * clock_period;
      default: finish_run({"unknown test ", test_name});
    endcase
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clock_period);
    fork
      begin
        #(limit);
        finish_run($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
      end
    join_none
    test_started = 1'b1;
  end

  task automatic end_test();
    core_cycles(20);
    check(beat_queue.size() == 0, $sformatf("%0d beats still outstanding at the end", beat_queue.size()));
    $display("%0d beats, %0d zero, %0d core resets, %0d ring resets, %0d intake words ignored", beats_total,
             zero_beats_total, core_resets, ring_resets, intake_ignored);
    finish_run();
  endtask

  // one process for each test, which keeps each simulation coroutine small enough to compile quickly
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "records") begin
      test_records();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "age") begin
      test_age();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "expiry") begin
      test_expiry();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring") begin
      test_ring();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "dsp") begin
      test_dsp();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "realign") begin
      test_realign();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "clear_reset") begin
      test_clear_reset();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "held") begin
      test_held();
      end_test();
    end
  end

endmodule
