`timescale 1ns / 1ps

module tb_ring;

  localparam real CORE_HALF = 6.1035;
  localparam real RING_PERIOD = 50.0;
  localparam real CORE_RESET_LENGTH = 200.0;
  localparam real RING_RESET_LENGTH = 400.0;
  localparam int AGE_LIMIT = 24;
  localparam int LATENCY_LIMIT = 12;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n_pin = 1'b1;
  logic ring_rst_n_pin = 1'b1;
  logic test_mode = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;
  logic       cfg_run;
  logic       cfg_subtract;

  logic       drop_event = 1'b0;
  logic       format_event = 1'b0;
  logic       lost_event = 1'b0;
  logic       overrun_event = 1'b0;
  logic       expired_event = 1'b0;
  logic [1:0] expired_count_increment = 2'd0;
  logic [5:0] queue_level = 6'd0;
  logic [15:0] write_count = 16'd0;

  int errors = 0;
  int checks = 0;
  real ring_phase;

  initial begin
    ring_phase = 3.0 + ($urandom % 4000) / 100.0;
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always #(CORE_HALF) clk = ~clk;

  sic_rstsync u_core_rstsync (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  sic_rstsync u_ring_rstsync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n_pin),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  sic_ring u_dut (
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_rst_n),
    .clk                     (clk),
    .rst_n                   (rst_n),
    .test_mode               (test_mode),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .cfg_run                 (cfg_run),
    .cfg_subtract            (cfg_subtract),
    .drop_event              (drop_event),
    .format_event            (format_event),
    .lost_event              (lost_event),
    .overrun_event           (overrun_event),
    .expired_event           (expired_event),
    .expired_count_increment (expired_count_increment),
    .queue_level             (queue_level),
    .write_count             (write_count)
  );

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // ring monitor: latency, pass-through and the response of each frame
  int          ring_cycle = 0;
  logic        in_valid_history [0:3];
  logic [7:0]  in_data_history [0:3];
  int          out_index = 0;
  logic [7:0]  out_frame [0:2];
  logic [7:0]  last_response [0:2];
  int          responses = 0;
  real         response_time;
  int          in_index = 0;
  logic [7:0]  in_header = 8'd0;
  logic [7:0]  expected_out [0:3];
  logic        expected_known [0:3];
  bit          monitor_on = 1'b0;
  int          in_frames = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    for (int i = 3; i > 0; i--) begin
      in_valid_history[i] = in_valid_history[i-1];
      in_data_history[i] = in_data_history[i-1];
      expected_out[i] = expected_out[i-1];
      expected_known[i] = expected_known[i-1];
    end
    in_valid_history[0] = ring_in_valid;
    in_data_history[0] = ring_in_data;
    expected_known[0] = 1'b1;
    expected_out[0] = ring_in_data;
    if (!ring_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        in_valid_history[i] = 1'b0;
      end
      in_index = 0;
      in_frames = responses;
    end else if (!ring_in_valid) begin
      in_index = 0;
    end else begin
      if (in_index == 0) begin
        in_header = ring_in_data;
        if (!ring_in_data[7]) begin
          expected_out[0] = (ring_in_data[5:0] == 6'd0) ? 8'h80 : {ring_in_data[7:6], ring_in_data[5:0] - 6'd1};
        end
      end else if (in_index == 2 && in_header[7:6] == 2'd1 && in_header[5:0] == 6'd0) begin
        expected_known[0] = 1'b0;
      end
      if (in_index == 2) begin
        in_frames = in_frames + 1;
      end
      in_index = (in_index == 2) ? 0 : in_index + 1;
    end

    if (monitor_on && ring_rst_n) begin
      check(ring_out_valid === in_valid_history[2], "ring output valid is not two cycles after the input");
      if (ring_out_valid && in_valid_history[2] && expected_known[2]) begin
        check(ring_out_data === expected_out[2], $sformatf("ring output byte %02x, expected %02x", ring_out_data,
                                                           expected_out[2]));
      end
    end
    // the first edge only settles the random start state of a two-state simulator
    if (!ring_rst_n && ring_cycle > 1) begin
      check(ring_out_valid === 1'b0, "ring output valid during ring reset");
    end

    if (ring_out_valid) begin
      out_frame[out_index] = ring_out_data;
      if (out_index == 2) begin
        for (int i = 0; i < 3; i++) begin
          last_response[i] = out_frame[i];
        end
        responses <= responses + 1;
        response_time = $realtime;
      end
      out_index = (out_index == 2) ? 0 : out_index + 1;
    end else begin
      out_index = 0;
    end
  end

  // ring stimulus
  task automatic ring_bytes(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2, input int length);
    logic [7:0] bytes [0:2];
    bytes[0] = b0;
    bytes[1] = b1;
    bytes[2] = b2;
    for (int i = 0; i < length; i++) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    #1;
  endtask

  // byte 2 reaches the west register at this time
  real byte2_time;

  task automatic drain();
    while (in_frames != responses) @(posedge ring_clk);
    #1;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [7:0] value);
    int seen_before;
    drain();
    seen_before = responses;
    ring_bytes(8'h00, address, value, 3);
    byte2_time = $realtime - 1.0 - RING_PERIOD;
    while (responses == seen_before) @(posedge ring_clk);
    check(last_response[0] == 8'h80 && last_response[1] == address && last_response[2] == value,
          $sformatf("write response %02x %02x %02x", last_response[0], last_response[1], last_response[2]));
    #1;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [7:0] value);
    int seen_before;
    drain();
    seen_before = responses;
    ring_bytes(8'h40, address, 8'h00, 3);
    while (responses == seen_before) @(posedge ring_clk);
    check(last_response[0] == 8'h80 && last_response[1] == address, "read response header");
    value = last_response[2];
    #1;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [7:0] expected, input string name);
    logic [7:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("%s reads %02x, expected %02x", name, value, expected));
  endtask

  // core events
  task automatic core_pulse(input int which, input int count);
    repeat (count) begin
      @(posedge clk);
      #1;
      case (which)
        0: drop_event = 1'b1;
        1: format_event = 1'b1;
        2: lost_event = 1'b1;
        3: overrun_event = 1'b1;
        default: begin
          expired_event = 1'b1;
          expired_count_increment = 2'd1;
        end
      endcase
      @(posedge clk);
      #1;
      drop_event = 1'b0;
      format_event = 1'b0;
      lost_event = 1'b0;
      overrun_event = 1'b0;
      expired_event = 1'b0;
      expired_count_increment = 2'd0;
    end
  endtask

  // settle long enough for a fresh snapshot
  task automatic settle();
    ring_idle(AGE_LIMIT + 2);
  endtask

  // configuration value seen by the core, with a history of what it took
  logic [1:0] cfg_value;
  assign cfg_value = {cfg_subtract, cfg_run};

  int  cfg_seen [0:3];
  bit  cfg_watch = 1'b0;

  always @(posedge clk) begin
    if (cfg_watch) begin
      cfg_seen[cfg_value] <= cfg_seen[cfg_value] + 1;
    end
  end

  task automatic clear_cfg_seen();
    for (int i = 0; i < 4; i++) begin
      cfg_seen[i] = 0;
    end
  endtask

  // the time that the core shadow takes a value
  task automatic wait_cfg(input logic [1:0] value, input real limit, output real taken);
    real start;
    start = $realtime;
    taken = -1.0;
    while ($realtime - start < limit) begin
      if (cfg_value === value) begin
        taken = $realtime - start;
        break;
      end
      @(posedge clk);
    end
  endtask

  // four-state check of every output and of the handshake state
  bit four_state_on = 1'b0;

  always @(posedge clk) begin
    if (four_state_on) begin
      // an unknown bit makes the reduction unknown
      check((^{cfg_run, cfg_subtract, ring_out_valid, ring_out_data}) !== 1'bx, "unknown output");
      check((^{u_dut.update_ack, u_dut.snapshot_ack, u_dut.core_alive, u_dut.clear_apply}) !== 1'bx,
            "unknown core handshake state");
      check((^{u_dut.update_request, u_dut.snapshot_request, u_dut.config_dirty, u_dut.core_reset_status,
               u_dut.core_down_record}) !== 1'bx, "unknown ring handshake state");
    end
  end

  // resets at their minimum length
  task automatic pulse_core_reset(input real length);
    rst_n_pin = 1'b0;
    #(length);
    rst_n_pin = 1'b1;
  endtask

  task automatic pulse_ring_reset(input real length);
    ring_rst_n_pin = 1'b0;
    #(length);
    ring_rst_n_pin = 1'b1;
  endtask

  // first ring cycle in which a frame can start after a ring reset
  task automatic wait_ring_out_of_reset();
    if (!ring_rst_n) begin
      @(posedge ring_rst_n);
    end
    #1;
  endtask

  task automatic test_frames();
    logic [7:0] value;
    int seen_before;
    $display("frames");

    // hop count above zero: forwarded with one hop less and not executed
    write_register(8'h01, 8'h03);
    seen_before = responses;
    ring_bytes(8'h05, 8'h01, 8'h00, 3);
    while (responses == seen_before) @(posedge ring_clk);
    check(last_response[0] == 8'h04 && last_response[1] == 8'h01 && last_response[2] == 8'h00, "forwarded write");
    seen_before = responses;
    ring_bytes(8'h7f, 8'h02, 8'h55, 3);
    while (responses == seen_before) @(posedge ring_clk);
    check(last_response[0] == 8'h7e && last_response[2] == 8'h55, "forwarded read keeps its data");
    ring_idle(2);
    expect_register(8'h01, 8'h03, "CTRL after a forwarded write");

    // responses and reserved frames pass unchanged
    seen_before = responses;
    ring_bytes(8'h80, 8'h01, 8'h00, 3);
    while (responses == seen_before) @(posedge ring_clk);
    check(last_response[0] == 8'h80 && last_response[2] == 8'h00, "response passes");
    seen_before = responses;
    ring_bytes(8'hc0, 8'h01, 8'h00, 3);
    while (responses == seen_before) @(posedge ring_clk);
    check(last_response[0] == 8'hc0 && last_response[2] == 8'h00, "reserved frame passes");
    ring_idle(2);
    expect_register(8'h01, 8'h03, "CTRL after a reserved frame");

    // a cut write is passed on and not executed, and the next byte starts a frame
    ring_bytes(8'h00, 8'h01, 8'h00, 2);
    ring_bytes(8'h00, 8'h01, 8'h00, 1);
    ring_idle(4);
    expect_register(8'h01, 8'h03, "CTRL after cut writes");

    // two frames without an idle cycle between them
    drain();
    seen_before = responses;
    for (int i = 0; i < 6; i++) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = (i == 0 || i == 3) ? 8'h40 : (i == 4) ? 8'h01 : 8'h00;
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    while (responses < seen_before + 1) @(posedge ring_clk);
    check(last_response[0] == 8'h80 && last_response[2] == 8'h5c, "first of two frames without a gap");
    @(posedge ring_clk);
    while (responses < seen_before + 2) @(posedge ring_clk);
    check(last_response[0] == 8'h80 && last_response[1] == 8'h01 && last_response[2] == 8'h03,
          "second of two frames without a gap");
    ring_idle(2);
  endtask

  task automatic test_registers();
    $display("registers");
    expect_register(8'h00, 8'h5c, "ID");
    write_register(8'h00, 8'h12);
    expect_register(8'h00, 8'h5c, "ID after a write");
    expect_register(8'h01, 8'h03, "CTRL reset value");
    write_register(8'h01, 8'h01);
    expect_register(8'h01, 8'h01, "CTRL");
    ring_idle(LATENCY_LIMIT);
    check(cfg_value == 2'b01, "core configuration after CTRL write 01");
    write_register(8'h01, 8'hfe);
    expect_register(8'h01, 8'h02, "CTRL keeps bits 1:0");
    ring_idle(LATENCY_LIMIT);
    check(cfg_value == 2'b10, "core configuration after CTRL write fe");
    write_register(8'h01, 8'h03);
    for (int a = 11; a < 256; a += 23) begin
      write_register(8'(a), 8'hff);
      expect_register(8'(a), 8'h00, "unused address");
    end
    expect_register(8'hff, 8'h00, "address ff");

    // status, counters, level and write count
    write_register(8'h02, 8'hff);
    for (int k = 3; k <= 7; k++) begin
      write_register(8'(k), 8'h00);
    end
    settle();
    expect_register(8'h02, 8'h00, "STATUS cleared");
    core_pulse(0, 3);
    core_pulse(1, 4);
    core_pulse(2, 5);
    core_pulse(3, 6);
    core_pulse(4, 7);
    @(posedge clk);
    #1;
    expired_event = 1'b1;
    expired_count_increment = 2'd2;
    @(posedge clk);
    #1;
    expired_event = 1'b0;
    expired_count_increment = 2'd0;
    queue_level = 6'd40;
    write_count = 16'hbeef;
    settle();
    expect_register(8'h02, 8'h1f, "STATUS after events");
    expect_register(8'h03, 8'd3, "DROP_COUNT");
    expect_register(8'h04, 8'd4, "FORMAT_COUNT");
    expect_register(8'h05, 8'd5, "LOST_COUNT");
    expect_register(8'h06, 8'd6, "OVERRUN_COUNT");
    expect_register(8'h07, 8'd9, "EXPIRED_COUNT");
    expect_register(8'h08, 8'd40, "QUEUE_LEVEL");
    expect_register(8'h09, 8'hef, "WRITE_COUNT_LO");
    expect_register(8'h0a, 8'hbe, "WRITE_COUNT_HI");
    write_register(8'h08, 8'h00);
    write_register(8'h09, 8'h00);
    settle();
    expect_register(8'h08, 8'd40, "QUEUE_LEVEL ignores writes");
    expect_register(8'h09, 8'hef, "WRITE_COUNT_LO ignores writes");

    // write one to clear, one bit at a time
    write_register(8'h02, 8'h05);
    settle();
    expect_register(8'h02, 8'h1a, "STATUS after clearing bits 0 and 2");
    write_register(8'h02, 8'hda);
    settle();
    expect_register(8'h02, 8'h00, "STATUS after clearing the rest");
    expect_register(8'h03, 8'd3, "DROP_COUNT kept by a STATUS clear");
    write_register(8'h04, 8'h77);
    settle();
    expect_register(8'h04, 8'd0, "FORMAT_COUNT cleared by a write");
    expect_register(8'h05, 8'd5, "LOST_COUNT kept");

    // saturation
    core_pulse(0, 260);
    repeat (130) begin
      @(posedge clk);
      #1;
      expired_event = 1'b1;
      expired_count_increment = 2'd2;
    end
    @(posedge clk);
    #1;
    expired_event = 1'b0;
    expired_count_increment = 2'd0;
    settle();
    expect_register(8'h03, 8'd255, "DROP_COUNT saturates");
    expect_register(8'h07, 8'd255, "EXPIRED_COUNT saturates");
    queue_level = 6'd0;
  endtask

  // an event in the cycle of its clear sets the bit again, and a counter keeps that event
  task automatic test_set_wins();
    int pulses;
    $display("set wins");
    write_register(8'h02, 8'hff);
    write_register(8'h03, 8'h00);
    settle();
    core_pulse(0, 2);
    settle();
    expect_register(8'h02, 8'h01, "DROP seen_before the clear");
    expect_register(8'h03, 8'd2, "DROP_COUNT seen_before the clear");

    // clear both, and pulse drop_event in the cycle that the core applies the clear
    ring_bytes(8'h00, 8'h02, 8'h01, 3);
    pulses = 0;
    // the event is raised in the cycle in which the core applies the clear
    @(posedge u_dut.clear_apply);
    #1;
    check(u_dut.clear_apply === 1'b1, "clear apply pulse");
    drop_event = 1'b1;
    @(posedge clk);
    #1;
    drop_event = 1'b0;
    settle();
    expect_register(8'h02, 8'h01, "DROP set again by an event in the cycle of its clear");
    ring_bytes(8'h00, 8'h03, 8'h00, 3);
    // the event is raised in the cycle in which the core applies the clear
    @(posedge u_dut.clear_apply);
    #1;
    check(u_dut.clear_apply === 1'b1, "clear apply pulse");
    drop_event = 1'b1;
    @(posedge clk);
    #1;
    drop_event = 1'b0;
    settle();
    expect_register(8'h03, 8'd1, "DROP_COUNT counts an event in the cycle of its clear");

    // bit 6 decodes to the kept clear and reads 0
    pulses = 0;
    ring_bytes(8'h00, 8'h02, 8'h40, 3);
    repeat (LATENCY_LIMIT * 5) begin
      @(posedge clk);
      if (u_dut.clamp_clear === 1'b1) begin
        pulses++;
      end
    end
    check(pulses == 1, $sformatf("clamp clear pulsed %0d times", pulses));
    expect_register(8'h02, 8'h01, "STATUS bit 6 reads 0");
    write_register(8'h02, 8'hff);
    write_register(8'h03, 8'h00);
  endtask

  // clears and CTRL writes reach the core in time, also behind a transfer in progress
  task automatic test_latency();
    real taken;
    real worst = 0.0;
    real start;
    logic [1:0] value;
    $display("clear and CTRL latency");
    for (int trial = 0; trial < 80; trial++) begin
      value = 2'(trial);
      if (value == cfg_value) begin
        value = ~value;
      end
      drain();
      if (trial % 2 == 1) begin
        // a first write right ahead, so that the second waits for the transfer of the first
        ring_bytes(8'h00, 8'h01, {6'd0, ~value}, 3);
        ring_idle((trial / 2) % 10);
      end
      ring_bytes(8'h00, 8'h01, {6'd0, value}, 3);
      start = $realtime - 1.0 - RING_PERIOD;
      while (cfg_value !== value && $realtime - start < 30.0 * RING_PERIOD) @(posedge clk);
      taken = $realtime - start;
      if (taken > worst) begin
        worst = taken;
      end
      check(taken <= LATENCY_LIMIT * RING_PERIOD, $sformatf("CTRL write reached the core after %.1f ns", taken));
      ring_idle(trial % 7);
    end

    for (int trial = 0; trial < 40; trial++) begin
      core_pulse(trial % 5, 1);
      settle();
      if (trial % 2 == 1) begin
        ring_bytes(8'h00, 8'h01, 8'h03, 3);
        ring_idle(trial % 4);
      end
      write_register(8'h02, 8'(1 << (trial % 5)));
      start = byte2_time;
      while (u_dut.core_status[trial % 5] !== 1'b0 && $realtime - start < 30.0 * RING_PERIOD) @(posedge clk);
      taken = $realtime - start;
      if (taken > worst) begin
        worst = taken;
      end
      check(taken <= LATENCY_LIMIT * RING_PERIOD, $sformatf("clear reached the core after %.1f ns", taken));
      write_register(8'(3 + trial % 5), 8'h00);
      start = byte2_time;
      while (u_dut.core_count[trial % 5] !== 8'd0 && $realtime - start < 30.0 * RING_PERIOD) @(posedge clk);
      taken = $realtime - start;
      if (taken > worst) begin
        worst = taken;
      end
      check(taken <= LATENCY_LIMIT * RING_PERIOD, $sformatf("counter clear reached the core after %.1f ns", taken));
    end
    $display("FIGURE ring_update_latency_cycles %.2f", worst / RING_PERIOD);
  endtask

  // every read of a counter returns a value that the core held within the last 24 ring cycles
  real count_since [0:255];
  real count_until [0:255];

  task automatic test_snapshot_age();
    logic [7:0] value;
    real age;
    real worst = 0.0;
    int  now;
    $display("snapshot age");
    write_register(8'h03, 8'h00);
    settle();
    for (int v = 0; v < 256; v++) begin
      count_since[v] = -1.0;
      count_until[v] = 1.0e12;
    end
    count_since[0] = 0.0;
    fork
      begin
        for (int v = 1; v < 250; v++) begin
          repeat (3 + $urandom % 60) @(posedge clk);
          #1;
          drop_event = 1'b1;
          @(posedge clk);
          count_until[v-1] = $realtime;
          count_since[v] = $realtime;
          #1;
          drop_event = 1'b0;
        end
      end
      begin
        for (int r = 0; r < 120; r++) begin
          read_register(8'h03, value);
          now = int'(value);
          // a value is as old as the moment that the core left it
          age = (count_until[now] > response_time) ? 0.0 : response_time - count_until[now];
          if (age > worst) begin
            worst = age;
          end
          check(count_since[now] >= 0.0 && count_since[now] <= response_time, "snapshot value from the future");
          check(age <= AGE_LIMIT * RING_PERIOD, $sformatf("DROP_COUNT %0d read %.1f ns after it changed", now, age));
          ring_idle($urandom % 4);
        end
      end
    join
    $display("FIGURE ring_snapshot_age_cycles %.2f", worst / RING_PERIOD);
  endtask

  // reset sweeps
  int scenario = 0;

  task automatic setup_known(input logic [1:0] value);
    write_register(8'h01, {6'd0, value});
    write_register(8'h02, 8'hff);
    for (int k = 3; k <= 7; k++) begin
      write_register(8'(k), 8'h00);
    end
    core_pulse(0, 5);
    settle();
    expect_register(8'h03, 8'd5, "DROP_COUNT seen_before the reset");
    expect_register(8'h02, 8'h01, "STATUS seen_before the reset");
  endtask

  // which: 0 core alone, 1 ring alone, 2 both, 3 core inside ring; transfer: 0 update, 1 snapshot
  task automatic reset_case(input int which, input int transfer, input real offset);
    logic [1:0] previous_value;
    logic [1:0] written;
    bit         pending;
    real        taken;
    logic [7:0] value;
    previous_value = 2'b01;
    written = 2'b10;
    scenario++;
    setup_known(previous_value);
    clear_cfg_seen();
    cfg_watch = 1'b1;

    if (transfer == 0) begin
      ring_bytes(8'h00, 8'h01, {6'd0, written}, 3);
      @(posedge u_dut.update_request);
    end else begin
      @(posedge u_dut.snapshot_request);
    end
    #(offset);
    pending = u_dut.update_request || u_dut.update_ack;

    case (which)
      0: pulse_core_reset(CORE_RESET_LENGTH);
      1: begin
        // bytes during a ring reset are ignored
        fork
          pulse_ring_reset(RING_RESET_LENGTH);
          ring_bytes(8'h00, 8'h01, 8'h00, 3);
        join
      end
      2: begin
        fork
          pulse_core_reset(RING_RESET_LENGTH);
          pulse_ring_reset(RING_RESET_LENGTH);
        join
      end
      default: begin
        // a core reset that starts and ends inside a ring reset
        fork
          pulse_ring_reset(RING_RESET_LENGTH + CORE_RESET_LENGTH);
          begin
            #(RING_PERIOD);
            pulse_core_reset(CORE_RESET_LENGTH);
          end
        join
      end
    endcase

    if (which == 0) begin
      check(cfg_value == 2'b11, "core configuration in reset");
      // the shadows are reloaded from the register file once the core is out of reset
      wait_cfg(transfer == 0 ? written : previous_value, 40.0 * RING_PERIOD, taken);
      check(taken >= 0.0, $sformatf("case %0d: no reload after the core reset", scenario));
      settle();
      expect_register(8'h01, {6'd0, transfer == 0 ? written : previous_value}, "CTRL after a core reset");
      check(cfg_value == (transfer == 0 ? written : previous_value), "core configuration after the reload");
      expect_register(8'h02, 8'h20, "STATUS after a core reset");
      expect_register(8'h03, 8'd0, "DROP_COUNT after a core reset");
    end else begin
      // a frame in the first cycle out of ring reset
      wait_ring_out_of_reset();
      expect_register(8'h01, 8'h03, "CTRL in the first frame after a ring reset");
      wait_cfg(2'b11, 40.0 * RING_PERIOD, taken);
      check(taken >= 0.0, $sformatf("case %0d: reset values not loaded after the ring reset", scenario));
      settle();
      check(cfg_value == 2'b11, "core configuration after the ring reset");
      if (which == 1) begin
        expect_register(8'h02, 8'h01, "STATUS after a ring reset");
        expect_register(8'h03, 8'd5, "DROP_COUNT kept through a ring reset");
        if (transfer == 0 && pending) begin
          check(cfg_seen[written] > 0, $sformatf("case %0d: pending transfer did not complete", scenario));
        end
      end else begin
        expect_register(8'h02, 8'h20, which == 2 ? "STATUS after both resets" : "STATUS after a nested core reset");
        expect_register(8'h03, 8'd0, "DROP_COUNT after both resets");
      end
    end
    cfg_watch = 1'b0;
    for (int v = 0; v < 4; v++) begin
      if (v != int'(previous_value) && v != int'(written) && v != 3) begin
        check(cfg_seen[v] == 0, $sformatf("case %0d: core configuration took %0d", scenario, v));
      end
    end

    // the crossing still works afterwards
    write_register(8'h01, 8'h00);
    wait_cfg(2'b00, LATENCY_LIMIT * RING_PERIOD, taken);
    check(taken >= 0.0, $sformatf("case %0d: CTRL write lost after the reset", scenario));
    write_register(8'h02, 8'h20);
    read_register(8'h02, value);
    check(value[5] == 1'b0, "CORE_RESET clears at once");
  endtask

  task automatic test_resets(input real step, input int offsets);
    $display("reset sweeps, %0d offsets of %.2f ns", offsets, step);
    for (int which = 0; which < 4; which++) begin
      for (int transfer = 0; transfer < 2; transfer++) begin
        for (int i = 0; i < offsets; i++) begin
          reset_case(which, transfer, i * step);
        end
      end
    end
  endtask

  initial begin
    int offsets;
    real step;
    if (!$value$plusargs("offsets=%d", offsets)) begin
      offsets = 72;
    end
    step = 2.0 * CORE_HALF * 0.5;

    // power-up with both resets
    #1;
    rst_n_pin = 1'b0;
    ring_rst_n_pin = 1'b0;
    #(RING_RESET_LENGTH);
    rst_n_pin = 1'b1;
    ring_rst_n_pin = 1'b1;
    wait_ring_out_of_reset();
    repeat (4) @(posedge clk);
    four_state_on = 1'b1;
    monitor_on = 1'b1;
    check(cfg_value == 2'b11, "configuration at power-up");
    settle();
    expect_register(8'h02, 8'h20, "STATUS at power-up");
    write_register(8'h02, 8'h20);
    expect_register(8'h02, 8'h00, "STATUS after clearing CORE_RESET");

    test_frames();
    test_registers();
    test_set_wins();
    test_latency();
    test_snapshot_age();
    test_resets(step, offsets);

    $display("tb_ring: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS tb_ring");
    end else begin
      $display("FAIL tb_ring");
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL tb_ring: time-out");
    $finish;
  end

endmodule
