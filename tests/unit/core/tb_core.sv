`timescale 1ns / 1ps

`ifdef TOP
`define SCHED u_top.u_sched
`define BANK u_top.g_bank
`else
`define SCHED u_sched
`define BANK g_bank
`endif

module tb_core;
  import sic_pkg::*;

  parameter int LANES = 4;
  parameter int PRIME = AHEAD;
  localparam int CHIPS = LANES / 2;
  localparam int SLOTS = (CHIPS + 1) / 2;
  localparam int PASS_CYCLES = pass_cycles(LANES);

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #6.1035 clk = !clk;

  // pins
  logic        in_valid = 1'b0;
  logic        in_sync = 1'b0;
  logic [31:0] in_data = '0;
  logic        sym_valid = 1'b0;
  logic        sym_last = 1'b0;
  logic [31:0] sym_data = '0;
  logic        sym_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready = 1'b1;

`ifdef TOP
  logic ring_clk = 1'b0;

  always #25 ring_clk = !ring_clk;

  sic_top #(.LANES(LANES)) u_top (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_sync        (in_sync),
    .in_data        (in_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .sym_valid      (sym_valid),
    .sym_last       (sym_last),
    .sym_data       (sym_data),
    .sym_ready      (sym_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  wire                 cfg_run = u_top.cfg_run;
  wire                 cfg_subtract = u_top.cfg_subtract;
  wire                 intake_valid = u_top.intake_valid;
  wire                 intake_accept = u_top.intake_accept;
  wire [15:0]          write_count = u_top.write_count;
  wire [12:0]          stored_count = u_top.stored_count;
  wire                 rec_valid = u_top.rec_valid;
  wire [15:0]          rec_start = u_top.rec_start;
  wire                 rec_take = u_top.rec_take;
  wire                 rec_type = u_top.rec_type;
  wire [5:0]           queue_level = u_top.queue_level;
  wire                 pass_begin = u_top.pass_begin;
  wire                 pass_subtract = u_top.pass_subtract;
  wire                 ahead_advance = u_top.ahead_advance;
  wire                 issue = u_top.issue;
  wire                 pass_end = u_top.pass_end;
  wire                 fit_done = u_top.fit_done;
  wire                 ro_start = u_top.ro_start;
  wire [15:0]          ro_chip = u_top.ro_chip;
  wire [10:0]          ro_beats = u_top.ro_beats;
  wire                 ro_reject = u_top.ro_reject;
  wire                 ro_request = u_top.ro_request;
  wire [15:0]          ro_request_chip = u_top.ro_request_chip;
  wire                 ro_grant = u_top.ro_grant;
  wire                 ro_overrun = u_top.ro_overrun;
  wire                 ro_busy = u_top.ro_busy;
  wire                 lane_window_valid = u_top.lane_window_valid;
  wire [LANES*16-1:0]  lane_window = u_top.lane_window;
  wire                 drop_event = u_top.drop_event;
  wire                 overrun_event = u_top.overrun_event;
  wire [1:0]           expired_count_increment = u_top.expired_count_increment;

`else
  logic        cfg_run = 1'b1;
  logic        cfg_subtract = 1'b1;

  // intake
  logic        intake_valid;
  logic [15:0] intake_chip;
  logic [31:0] intake_data;
  logic        intake_accept;
  logic        intake_written;
  logic [15:0] intake_written_chip;
  logic [15:0] write_count;
  logic [12:0] stored_count;

  sic_intake u_intake (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (in_valid),
    .in_sync             (in_sync),
    .in_data             (in_data),
    .intake_valid        (intake_valid),
    .intake_chip         (intake_chip),
    .intake_data         (intake_data),
    .intake_accept       (intake_accept),
    .intake_written      (intake_written),
    .intake_written_chip (intake_written_chip),
    .write_count         (write_count),
    .stored_count        (stored_count)
  );

  // symbol queue
  logic         rec_valid;
  logic         rec_type;
  logic [15:0]  rec_start;
  logic [10:0]  rec_beats;
  logic [15:0]  rec_seed;
  logic [11:0]  rec_freq;
  logic [1:0]   rec_phase;
  logic [127:0] rec_symbols;
  logic         rec_take;
  logic [5:0]   queue_level;
  logic         format_event;
  logic         lost_event;

  sic_symq u_symq (
    .clk          (clk),
    .rst_n        (rst_n),
    .sym_valid    (sym_valid),
    .sym_last     (sym_last),
    .sym_data     (sym_data),
    .sym_ready    (sym_ready),
    .rec_valid    (rec_valid),
    .rec_type     (rec_type),
    .rec_start    (rec_start),
    .rec_beats    (rec_beats),
    .rec_seed     (rec_seed),
    .rec_freq     (rec_freq),
    .rec_phase    (rec_phase),
    .rec_symbols  (rec_symbols),
    .rec_take     (rec_take),
    .queue_level  (queue_level),
    .format_event (format_event),
    .lost_event   (lost_event)
  );

  // scheduler
  logic                        pass_begin;
  logic                        pass_subtract;
  logic                        ahead_advance;
  logic                        issue;
  logic                        pass_end;
  logic                        fit_done = 1'b0;
  logic                        ro_start;
  logic [15:0]                 ro_chip;
  logic [10:0]                 ro_beats;
  logic                        ro_reject;
  logic                        ro_request;
  logic [15:0]                 ro_request_chip;
  logic                        ro_grant;
  logic                        ro_overrun;
  logic                        ro_busy;
  logic                        ro_pending;
  logic [15:0]                 ro_next_chip;
  logic [63:0]                 ro_data;
  logic                        ro_data_valid;
  logic [1:0][SLOTS-1:0]       read_valid;
  logic [1:0][SLOTS-1:0][1:0]  read_bank;
  logic [1:0][SLOTS-1:0][8:0]  read_address;
  logic [1:0]                  ro_read_valid;
  logic [1:0][1:0]             ro_read_bank;
  logic [1:0][8:0]             ro_read_address;
  logic                        window_valid;
  logic                        window_parity;
  logic                        ro_return_valid;
  logic                        ro_return_parity;
  logic [1:0][SLOTS-1:0]       write_valid;
  logic [1:0][SLOTS-1:0][1:0]  write_bank;
  logic [1:0][SLOTS-1:0][8:0]  write_address;
  logic                        write_parity;
  logic                        drop_event;
  logic                        expired_event;
  logic [1:0]                  expired_count_increment;

  sic_sched #(.LANES(LANES), .PRIME_CYCLES(PRIME)) u_sched (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .cfg_run                 (cfg_run),
    .cfg_subtract            (cfg_subtract),
    .rec_valid               (rec_valid),
    .rec_type                (rec_type),
    .rec_start               (rec_start),
    .rec_beats               (rec_beats),
    .rec_take                (rec_take),
    .intake_valid            (intake_valid),
    .intake_chip             (intake_chip),
    .intake_accept           (intake_accept),
    .intake_written          (intake_written),
    .intake_written_chip     (intake_written_chip),
    .write_count             (write_count),
    .stored_count            (stored_count),
    .pass_begin              (pass_begin),
    .pass_subtract           (pass_subtract),
    .ahead_advance           (ahead_advance),
    .issue                   (issue),
    .pass_end                (pass_end),
    .fit_done                (fit_done),
    .ro_start                (ro_start),
    .ro_chip                 (ro_chip),
    .ro_beats                (ro_beats),
    .ro_reject               (ro_reject),
    .ro_request              (ro_request),
    .ro_request_chip         (ro_request_chip),
    .ro_grant                (ro_grant),
    .ro_overrun              (ro_overrun),
    .ro_busy                 (ro_busy),
    .ro_pending              (ro_pending),
    .ro_next_chip            (ro_next_chip),
    .read_valid              (read_valid),
    .read_bank               (read_bank),
    .read_address            (read_address),
    .ro_read_valid           (ro_read_valid),
    .ro_read_bank            (ro_read_bank),
    .ro_read_address         (ro_read_address),
    .window_valid            (window_valid),
    .window_parity           (window_parity),
    .ro_return_valid         (ro_return_valid),
    .ro_return_parity        (ro_return_parity),
    .write_valid             (write_valid),
    .write_bank              (write_bank),
    .write_address           (write_address),
    .write_parity            (write_parity),
    .drop_event              (drop_event),
    .expired_event           (expired_event),
    .expired_count_increment (expired_count_increment)
  );

  // read-out
  sic_readout u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .ro_start        (ro_start),
    .ro_chip         (ro_chip),
    .ro_beats        (ro_beats),
    .ro_reject       (ro_reject),
    .ro_request      (ro_request),
    .ro_request_chip (ro_request_chip),
    .ro_grant        (ro_grant),
    .ro_overrun      (ro_overrun),
    .ro_data         (ro_data),
    .ro_data_valid   (ro_data_valid),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .ro_busy         (ro_busy),
    .ro_pending      (ro_pending),
    .ro_next_chip    (ro_next_chip),
    .overrun_event   (overrun_event)
  );

  logic overrun_event;

  // spine and banks
  logic [BANKS-1:0][SLOTS-1:0][31:0] pass_chain;
  logic [BANKS-1:0][31:0]            ro_chain;
  logic [1:0][SLOTS-1:0][31:0]       pass_word;
  logic [1:0][31:0]                  ro_word;
  logic [LANES*16-1:0]          lane_window;
  logic                         lane_window_valid;
  logic [LANES*16-1:0]          lane_result;
  logic [1:0][SLOTS-1:0][31:0]  write_data;
  logic [1:0]                   intake_bus_valid;
  logic [1:0][1:0]              intake_bus_bank;
  logic [1:0][8:0]              intake_bus_address;
  logic [1:0][15:0]             intake_bus_data;

  sic_spine #(.LANES(LANES)) u_spine (
    .clk                (clk),
    .rst_n              (rst_n),
    .pass_word          (pass_word),
    .ro_word            (ro_word),
    .window_valid       (window_valid),
    .window_parity      (window_parity),
    .ro_return_valid    (ro_return_valid),
    .ro_return_parity   (ro_return_parity),
    .lane_window        (lane_window),
    .lane_window_valid  (lane_window_valid),
    .ro_data            (ro_data),
    .ro_data_valid      (ro_data_valid),
    .lane_result        (lane_result),
    .write_parity       (write_parity),
    .write_data         (write_data),
    .intake_accept      (intake_accept),
    .intake_chip        (intake_chip[11:0]),
    .intake_data        (intake_data),
    .intake_bus_valid   (intake_bus_valid),
    .intake_bus_bank    (intake_bus_bank),
    .intake_bus_address (intake_bus_address),
    .intake_bus_data    (intake_bus_data)
  );

  assign pass_word[0] = pass_chain[BANKS - 2];
  assign pass_word[1] = pass_chain[1];
  assign ro_word[0] = ro_chain[BANKS - 2];
  assign ro_word[1] = ro_chain[1];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [SLOTS-1:0][31:0] pass_chain_in;
    logic [31:0]            ro_chain_in;
    logic [31:0]            read_word;
    logic [SLOTS-1:0]       read_pass;
    logic                   read_ro;
    logic        csb0;
    logic        web0;
    logic [3:0]  wmask0;
    logic [8:0]  addr0;
    logic [31:0] din0;
    logic [31:0] dout0;
    logic        csb1;
    logic [8:0]  addr1;
    logic [31:0] dout1;

    if (k == 0 || k == BANKS - 1) begin : g_chain_end
      assign pass_chain_in = '0;
      assign ro_chain_in = '0;
    end else if (k % 2 == 0) begin : g_chain_west
      assign pass_chain_in = pass_chain[k - 2];
      assign ro_chain_in = ro_chain[k - 2];
    end else begin : g_chain_east
      assign pass_chain_in = pass_chain[k + 2];
      assign ro_chain_in = ro_chain[k + 2];
    end

    sic_bankport #(.SLOTS(SLOTS), .INDEX(k / 2)) u_port (
      .clk             (clk),
      .rst_n           (rst_n),
      .read_valid      (read_valid[k % 2]),
      .read_bank       (read_bank[k % 2]),
      .read_address    (read_address[k % 2]),
      .ro_read_valid   (ro_read_valid[k % 2]),
      .ro_read_bank    (ro_read_bank[k % 2]),
      .ro_read_address (ro_read_address[k % 2]),
      .read_word       (read_word),
      .read_pass       (read_pass),
      .read_ro         (read_ro),
      .write_valid     (write_valid[k % 2]),
      .write_bank      (write_bank[k % 2]),
      .write_address   (write_address[k % 2]),
      .write_data      (write_data[k % 2]),
      .intake_valid    (intake_bus_valid[k % 2]),
      .intake_bank     (intake_bus_bank[k % 2]),
      .intake_address  (intake_bus_address[k % 2]),
      .intake_data     (intake_bus_data[k % 2]),
      .csb0            (csb0),
      .web0            (web0),
      .wmask0          (wmask0),
      .addr0           (addr0),
      .din0            (din0),
      .csb1            (csb1),
      .addr1           (addr1),
      .dout1           (dout1)
    );

    sic_sram512 u_sram (
      .clk    (clk),
      .csb0   (csb0),
      .web0   (web0),
      .wmask0 (wmask0),
      .addr0  (addr0),
      .din0   (din0),
      .dout0  (dout0),
      .csb1   (csb1),
      .addr1  (addr1),
      .dout1  (dout1)
    );

    // bank select in the strip above the bank's channels, so that only this bank's word leaves them
    sic_bankselect #(.SLOTS(SLOTS)) u_select (
      .read_word      (read_word),
      .read_pass      (read_pass),
      .read_ro        (read_ro),
      .pass_chain_in  (pass_chain_in),
      .ro_chain_in    (ro_chain_in),
      .pass_chain_out (pass_chain[k]),
      .ro_chain_out   (ro_chain[k])
    );
  end

  // datapath stand-in

  always_ff @(posedge clk) begin
    for (int j = 0; j < CHIPS; j++) begin
      lane_result[32*j +: 32] <= bump(lane_window[32*j +: 32]);
    end
  end

  int fit_delay = 52;
  int fit_timer = -1;

  always @(posedge clk) begin
    fit_done <= 1'b0;
    if (pass_end && !pass_subtract) begin
      fit_timer <= fit_delay - 1;
    end else if (fit_timer > 0) begin
      fit_timer <= fit_timer - 1;
    end else if (fit_timer == 0) begin
      fit_done <= 1'b1;
      fit_timer <= -1;
    end
  end

`endif

  // bookkeeping

// the stand-in lanes add one to every window byte
  function automatic logic [31:0] bump(input logic [31:0] word);
    return {word[31:24] + 8'd1, word[23:16] + 8'd1, word[15:8] + 8'd1, word[7:0] + 8'd1};
  endfunction

`ifdef TOP
  localparam bit MODEL = 1'b0;
`else
  localparam bit MODEL = 1'b1;
`endif

  int  errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // expected window, indexed by chip[11:0]
  logic [31:0] model_word [WINDOW_CHIPS];
  bit          model_known [WINDOW_CHIPS];
  longint      arrival_cycle [WINDOW_CHIPS];
  int          expired_expected = 0;
  int          expired_counted = 0;
  int          drops = 0;
  int          overruns = 0;

  always @(posedge clk) begin
    if (drop_event) drops++;
    if (overrun_event) overruns++;
    expired_counted += int'(expired_count_increment);
  end

  // intake driver: one word every intake_period cycles while intake_on

  bit          intake_on = 1'b0;
  int          intake_period = 10;
  bit          sync_next = 1'b1;
  logic [15:0] intake_next_chip = '0;
  int          intake_words = 0;

  function automatic logic [31:0] chip_pattern(input logic [15:0] chip, input int salt);
    logic [31:0] value;
    value = {chip, chip ^ 16'(salt * 40503)} * 32'd2654435761;
    return value & 32'h7f7f7f7f;
  endfunction

  int intake_salt = 1;

  initial begin
    int gap;
    gap = 0;
    forever begin
      @(negedge clk);
      in_valid = 1'b0;
      in_sync = 1'b0;
      if (gap > 0) begin
        gap--;
      end else if (intake_on && rst_n) begin
        if (sync_next) begin
          intake_next_chip = '0;
        end
        in_valid = 1'b1;
        in_sync = sync_next;
        in_data = chip_pattern(intake_next_chip, intake_salt);
        model_word[intake_next_chip[11:0]] = in_data;
        model_known[intake_next_chip[11:0]] = 1'b1;
        arrival_cycle[intake_next_chip[11:0]] = cycle;
        sync_next = 1'b0;
        intake_next_chip = intake_next_chip + 16'd1;
        intake_words++;
        gap = intake_period - 1;
      end
    end
  end

  // symbol driver

  logic [31:0] sym_words [$];
  bit          sym_lasts [$];

  initial begin
    forever begin
      @(negedge clk);
      if (sym_valid && sym_ready_sampled) begin
        void'(sym_words.pop_front());
        void'(sym_lasts.pop_front());
      end
      sym_valid = sym_words.size() != 0 && rst_n;
      if (sym_valid) begin
        sym_data = sym_words[0];
        sym_last = sym_lasts[0];
      end
    end
  end

  bit sym_ready_sampled = 1'b0;

  always @(posedge clk) sym_ready_sampled <= sym_ready;

  typedef struct {
    bit          readout;
    logic [15:0] start;
    int          beats;
  } record_t;

  record_t records [$];

  task automatic send_burst(input logic [15:0] start);
    record_t r;
    sym_words.push_back({16'd0, start});
    sym_lasts.push_back(1'b0);
    sym_words.push_back({2'b00, 2'(start), 12'(start * 7), start ^ 16'h1234});
    sym_lasts.push_back(1'b0);
    for (int w = 0; w < 4; w++) begin
      sym_words.push_back($urandom);
      sym_lasts.push_back(w == 3);
    end
    r.readout = 1'b0;
    r.start = start;
    r.beats = 0;
    bursts_sent++;
    records.push_back(r);
  endtask

  int bursts_sent = 0;
  int readout_bursts_before [$];

  task automatic send_readout(input logic [15:0] start, input int beats);
    record_t r;
    readout_bursts_before.push_back(bursts_sent);
    sym_words.push_back({2'b01, 3'b000, 11'(beats), start});
    sym_lasts.push_back(1'b1);
    r.readout = 1'b1;
    r.start = start;
    r.beats = beats;
    records.push_back(r);
  endtask

  // datapath contract

  typedef enum {DP_IDLE, DP_PRIME, DP_ISSUE, DP_DONE} dp_state_t;

  dp_state_t   dp_state = DP_IDLE;
  int          dp_primes;
  int          dp_issues;
  bit          dp_subtract;
  longint      dp_last_issue;
  int          bursts_subtracted = 0;
  longint      first_estimation = -1;
  longint      last_subtraction_end = -1;
  longint      estimation_begin [$];
  logic [15:0] estimation_starts [$];

  always @(posedge clk) begin
    if (rst_n) begin
      dp_state_t next;
      next = dp_state;
      if (issue && !ahead_advance) fail("issue without ahead_advance");
      case (dp_state)
        DP_PRIME: begin
          if (issue) begin
            if (dp_primes != PRIME) fail($sformatf("issue after %0d primes", dp_primes));
            next = DP_ISSUE;
            dp_issues = 1;
            dp_last_issue = cycle;
          end else if (ahead_advance) begin
            dp_primes++;
          end
          if (pass_end) fail("pass_end during the prime");
        end
        DP_ISSUE: begin
          if (ahead_advance && !issue) fail("advance without issue after the prime");
          if (issue) begin
            dp_issues++;
            dp_last_issue = cycle;
          end
          if (pass_end) begin
            if (dp_issues != PASS_CYCLES) fail($sformatf("pass ended after %0d issues", dp_issues));
            if (dp_last_issue != cycle - 1) fail("pass_end not in the cycle after the last issue");
            next = DP_DONE;
            if (dp_subtract) begin
              bursts_subtracted++;
              last_subtraction_end = cycle;
            end
          end
        end
        default: begin
          if (!pass_begin && (issue || ahead_advance)) fail("issue or advance outside a pass");
          if (pass_end) fail("pass_end outside a pass");
        end
      endcase
      if (pass_begin) begin
        if (next == DP_PRIME || next == DP_ISSUE) fail("pass_begin inside a pass");
        if (ahead_advance) fail("advance in the pass_begin cycle");
        next = DP_PRIME;
        dp_primes = 0;
        dp_issues = 0;
        dp_subtract = pass_subtract;
        if (!pass_subtract) begin
          if (first_estimation < 0) first_estimation = cycle;
          estimation_begin.push_back(cycle);
          estimation_starts.push_back(rec_start);
        end
      end
      dp_state = next;
    end
  end

  // read-out beats zeroed exactly when the first chip has expired
  always @(posedge clk) begin
    if (rst_n && ro_grant && !ro_reject) begin
      if ((age_of(ro_request_chip) > 16'(EXPIRE_AGE)) != ro_overrun) begin
        fail($sformatf("read-out chip %0d of age %0d granted with overrun %0b", ro_request_chip,
                       age_of(ro_request_chip), ro_overrun));
      end
    end
  end

  // window samples at the lanes, against the expected window

  logic [15:0] window_start;
  bit          window_subtract;

  // the pass whose samples are at the lanes begins three cycles before its first sample
  logic [15:0] pass_start_line [$];
  bit          pass_subtract_line [$];

  always @(posedge clk) begin
    if (pass_begin) begin
      pass_start_line.push_back(rec_start);
      pass_subtract_line.push_back(pass_subtract);
    end
  end

  int lane_pair = 0;

  always @(posedge clk) begin
    if (rst_n && lane_window_valid) begin
      logic [15:0] chip;
      logic [15:0] age;
      if (lane_pair == 0) begin
        window_start = pass_start_line.pop_front();
        window_subtract = pass_subtract_line.pop_front();
      end
      for (int j = 0; j < CHIPS; j++) begin
        chip = window_start + 16'(CHIPS * lane_pair + j);
        if (CHIPS * lane_pair + j < BURST_CHIPS) begin
          if (MODEL && lane_window[32*j +: 32] !== model_word[chip[11:0]]) begin
            fail($sformatf("%s chip %0d read %h, expected %h", window_subtract ? "subtraction" : "estimation",
                           chip, lane_window[32*j +: 32], model_word[chip[11:0]]));
          end
          if (window_subtract && cfg_subtract) begin
            age = write_count - chip;
            if (age > 16'(EXPIRE_AGE)) begin
              expired_expected++;
            end else if (MODEL) begin
              model_word[chip[11:0]] = bump(model_word[chip[11:0]]);
            end
          end
        end else if (lane_window[32*j +: 32] !== '0) begin
          fail("chip beyond the burst read");
        end
      end
      lane_pair = (lane_pair == PASS_CYCLES - 1) ? 0 : lane_pair + 1;
    end
  end

  // bank ports: cycle table, collisions and intake latency

  longint pass_read_cycle [BANKS][BANK_WORDS];
  longint subtraction_read_cycle [BANKS][BANK_WORDS];
  bit     write_back_tag [BANKS];
  int     write_backs = 0;
  int     intake_writes = 0;
  int     worst_intake_latency = 0;
  int     intake_waits = 0;
  int     hazard_holds = 0;
  int     order_holds = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (intake_valid && !intake_accept && `SCHED.intake_busy) intake_waits++;
      if (`SCHED.state == 2'd2 && `SCHED.hazard) hazard_holds++;
      if (`SCHED.state == 2'd2 && `SCHED.subtracting && `SCHED.order_hold && !`SCHED.hazard) begin
        order_holds++;
      end
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_watch
    always @(posedge clk) begin
      if (rst_n) begin
        if (!`BANK[k].csb1 && `BANK[k].u_port.owner_pass != '0) begin
          if (cycle - subtraction_read_cycle[k][`BANK[k].addr1] <= longint'(HAZARD_CYCLES)) begin
            fail($sformatf("bank %0d word %0d read %0d cycles after its subtraction read", k, `BANK[k].addr1,
                           cycle - subtraction_read_cycle[k][`BANK[k].addr1]));
          end
          pass_read_cycle[k][`BANK[k].addr1] = cycle;
          if (pass_subtract) subtraction_read_cycle[k][`BANK[k].addr1] = cycle;
        end
        if (!`BANK[k].csb0 && !`BANK[k].csb1 && `BANK[k].addr0 == `BANK[k].addr1) begin
          fail($sformatf("bank %0d word %0d read and written in one cycle", k, `BANK[k].addr0));
        end
        if (!`BANK[k].csb0) begin
          if (write_back_tag[k]) begin
            write_backs++;
            if (cycle - pass_read_cycle[k][`BANK[k].addr0] != 5) begin
              fail($sformatf("bank %0d word %0d written %0d cycles after its read", k, `BANK[k].addr0,
                             cycle - pass_read_cycle[k][`BANK[k].addr0]));
            end
          end else begin
            int index;
            index = {`BANK[k].addr0, 3'(k)};
            intake_writes++;
            if (`BANK[k].din0 !== model_word[index]) begin
              fail($sformatf("intake chip %0d wrote %h, expected %h", index, `BANK[k].din0, model_word[index]));
            end
            if (cycle - arrival_cycle[index] > 8) begin
              fail($sformatf("intake chip %0d written %0d cycles after arrival", index,
                             cycle - arrival_cycle[index]));
            end
            if (cycle - arrival_cycle[index] > worst_intake_latency) begin
              worst_intake_latency = int'(cycle - arrival_cycle[index]);
            end
          end
        end
        write_back_tag[k] = `BANK[k].u_port.write_match != '0;
      end
    end
  end

  // read-out beats against a copy of the window taken when the read-out starts

  logic [31:0] readout_expected [$];
  bit          readout_zero [$];
  logic [15:0] readout_chips [$];
  bit          readout_last [$];
  int          beats_zero = 0;
  int          beats_checked = 0;
  int          readouts_finished = 0;

  always @(posedge clk) begin
    if (rst_n && ro_start) begin
      logic [15:0] age;
      int bursts_ahead;
      bursts_ahead = readout_bursts_before.pop_front();
      if (drops + bursts_subtracted < bursts_ahead || cycle - last_subtraction_end < 4) begin
        fail("read-out started before the last write-back of the burst ahead of it");
      end
      age = write_count - ro_chip;
      if (ro_reject != !(16'(2 * int'(ro_beats)) <= age && age <= 16'(stored_count) && age <= 16'(MAX_AGE))) begin
        fail($sformatf("read-out at chip %0d of age %0d with %0d beats started with reject %0b", ro_chip, age,
                       ro_beats, ro_reject));
      end
      for (int i = 0; i < int'(ro_beats); i++) begin
        logic [15:0] chip;
        chip = ro_chip + 16'(2 * i);
        readout_expected.push_back(model_word[chip[11:0]]);
        chip = chip + 16'd1;
        readout_expected.push_back(model_word[chip[11:0]]);
        readout_zero.push_back(ro_reject);
        readout_chips.push_back(ro_chip + 16'(2 * i));
        readout_last.push_back(i == int'(ro_beats) - 1);
      end
    end
    if (rst_n && res_valid && res_ready) begin
      logic [31:0] low;
      logic [31:0] high;
      bit zero_all;
      logic [15:0] chip;
      if (readout_expected.size() < 2) begin
        fail("residual beat without a read-out");
      end else begin
        low = readout_expected.pop_front();
        high = readout_expected.pop_front();
        zero_all = readout_zero.pop_front();
        chip = readout_chips.pop_front();
        if (res_data == '0 && (zero_all || {high, low} != '0)) begin
          beats_zero++;
        end else if (zero_all) begin
          fail("rejected read-out delivered data");
        end else if (MODEL && res_data != {high, low}) begin
          fail($sformatf("read-out chip %0d beat %h, expected %h", chip, res_data, {high, low}));
        end else begin
          beats_checked++;
        end
        if (readout_last.pop_front()) readouts_finished++;
      end
    end
  end

  // helpers

  task automatic clocks(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic reset_core();
    #1;
    rst_n = 1'b0;
    clocks(20);
    @(negedge clk);
    rst_n = 1'b1;
    clocks(4);

    // the symbol queue drops everything up to the first sym_last after a reset
    sym_words.push_back('0);
    sym_lasts.push_back(1'b1);
  endtask

  task automatic fill_window(input int chips);
    intake_on = 1'b1;
    wait (intake_words >= chips);
    intake_on = 1'b0;
    clocks(20);
  endtask

  task automatic wait_idle(input int limit);
    int n;
    n = 0;
    while ((drops + bursts_subtracted + readouts_finished != records.size() || sym_words.size() != 0 || rec_valid || `SCHED.state != 2'd0 || `SCHED.slot_full || ro_busy
            || res_valid || `SCHED.hazard_valid != '0 || queue_level != 0 || readout_expected.size() != 0)
           && n < limit) begin
      @(posedge clk);
      n++;
    end
    clocks(20);
    if (n >= limit) fail("scheduler did not become idle");
  endtask

  task automatic check_banks();
    int mismatches;
    mismatches = 0;
    for (int c = 0; c < WINDOW_CHIPS; c++) begin
      if (model_known[c]) begin
        logic [31:0] word;
        case (c % 8)
          0: word = `BANK[0].u_sram.u_macro.mem[c / 8];
          1: word = `BANK[1].u_sram.u_macro.mem[c / 8];
          2: word = `BANK[2].u_sram.u_macro.mem[c / 8];
          3: word = `BANK[3].u_sram.u_macro.mem[c / 8];
          4: word = `BANK[4].u_sram.u_macro.mem[c / 8];
          5: word = `BANK[5].u_sram.u_macro.mem[c / 8];
          6: word = `BANK[6].u_sram.u_macro.mem[c / 8];
          default: word = `BANK[7].u_sram.u_macro.mem[c / 8];
        endcase
        if (word !== model_word[c]) begin
          mismatches++;
          if (mismatches <= 5) fail($sformatf("window chip %0d holds %h, expected %h", c, word, model_word[c]));
        end
      end
    end
    if (mismatches > 5) fail($sformatf("%0d window chips differ", mismatches));
  endtask

  function automatic logic [15:0] age_of(input logic [15:0] start);
    return write_count - start;
  endfunction

  // scenarios

  string test;

  task automatic test_table();
    fill_window(4200);
    send_burst(write_count - 16'd2000);
    send_readout(write_count - 16'd2000 + 16'(BURST_CHIPS - 64), 32);
    wait_idle(5000);
    if (bursts_subtracted != 1) fail("burst not subtracted");
    if (beats_checked != 32) fail("read-out behind the burst not checked");
    if (write_backs != BURST_CHIPS) fail($sformatf("%0d write-backs for one burst", write_backs));
    $display("table: write-backs %0d, each 5 cycles after its read (cycles 0 to 5)", write_backs);
  endtask

  // With a short prime the next pass reads chips whose write-back is still on its way, at every alignment of
  // its first pairs to the last pairs of the pass before it.
  task automatic test_hazard();
    logic [15:0] start;
    int bursts;
    fill_window(4200);
    start = write_count - 16'd3000;
    bursts = 0;
    for (int shift = 0; shift < 4 * CHIPS; shift++) begin
      send_burst(start);
      send_burst(start + 16'(BURST_CHIPS - shift - 1));
      bursts += 2;
    end
    wait_idle(20000);

    // A slow read-out spaces the last pairs of a subtraction pass, so that the next pass meets the window on
    // its second pair right after issuing its first.
    start = write_count - 16'd3000;
    res_ready = 1'b0;
    send_readout(start + 16'd998, 22);
    send_burst(start);
    send_burst(start + 16'(CHIPS * (PASS_CYCLES - 2)));
    bursts += 2;
    wait (`SCHED.subtracting && `SCHED.order_hold && `SCHED.pair_count > 10'(PASS_CYCLES / 2));
    while (bursts_subtracted != bursts) begin
      @(negedge clk);
      res_ready = (cycle % 8) == 0;
    end
    res_ready = 1'b1;
    wait_idle(20000);
    if (bursts_subtracted != bursts) fail("bursts not subtracted");
    if (hazard_holds == 0) fail("no hazard hold seen");
    $display("hazard: %0d hold cycles over %0d bursts", hazard_holds, bursts);
  endtask

  task automatic test_intake();
    logic [15:0] start;
    fill_window(4200);
    intake_on = 1'b1;
    for (int i = 0; i < 6; i++) begin
      start = write_count - 16'd2500 + 16'(i * 37);
      send_burst(start);
      wait_idle(5000);
    end
    intake_on = 1'b0;
    clocks(40);
    if (intake_waits == 0) fail("no intake word waited for a write-back");
    $display("intake: %0d waits, worst arrival to write %0d cycles", intake_waits, worst_intake_latency);
  endtask

  // W is held still while each record is judged, so the edges are exact
  task automatic test_age();
    logic [15:0] w;
    int expected_drops;
    fill_window(4200);
    w = write_count;
    send_readout(w - 16'd1000, 10);
    send_burst(w - 16'd1023);
    send_burst(w - 16'd1024);
    send_burst(w - 16'(MAX_AGE));
    send_burst(w - 16'(MAX_AGE + 1));
    send_readout(w - 16'd100, 50);
    send_readout(w - 16'd99, 50);
    send_readout(w - 16'(MAX_AGE + 1), 4);
    wait_idle(12000);
    expected_drops = 2;
    if (drops != expected_drops) fail($sformatf("%0d bursts dropped, expected %0d", drops, expected_drops));
    if (estimation_starts.size() != 2 || estimation_starts[0] != w - 16'd1024
        || estimation_starts[1] != w - 16'(MAX_AGE)) begin
      fail("wrong bursts accepted at the age edges");
    end
    if (beats_zero != 50 + 4 || overruns != 50 + 4) begin
      fail($sformatf("%0d zero beats and %0d overruns, expected 54", beats_zero, overruns));
    end

    // stored count bound after a realignment
    sync_next = 1'b1;
    fill_window(intake_words + 1500);
    w = write_count;
    if (stored_count != 13'd1500) fail($sformatf("stored count %0d after realignment", stored_count));
    send_burst(w - 16'd1501);
    send_burst(w - 16'd1500);
    wait_idle(6000);
    if (drops != 3) fail("burst beyond the stored count accepted");
    if (estimation_starts.size() != 3 || estimation_starts[2] != w - 16'd1500) begin
      fail("burst at the stored count not accepted");
    end
    $display("age: %0d drops, %0d zero beats", drops, beats_zero);
  endtask

  // A read-out over the burst is stalled by res_ready, which holds the subtraction pass while the window
  // moves on, and W is then held still so that the expiry edge falls inside the burst.
  task automatic test_expiry();
    logic [15:0] start;
    fill_window(4200);
    start = write_count - 16'(MAX_AGE);
    res_ready = 1'b0;
    send_readout(start + 16'd201, 64);
    send_burst(start);
    wait (first_estimation >= 0);
    intake_on = 1'b1;
    wait (bursts_subtracted == 0 && `SCHED.state == 2'd2 && `SCHED.subtracting);
    wait (intake_words >= 4200 + 400);
    intake_on = 1'b0;
    clocks(30);
    res_ready = 1'b1;
    wait_idle(8000);
    if (expired_expected == 0) fail("no chip expired");
    if (expired_counted != expired_expected) begin
      fail($sformatf("%0d chips counted expired, expected %0d", expired_counted, expired_expected));
    end
    $display("expiry: %0d chips not written back", expired_counted);
  endtask

  // Each read-out follows a burst over the same chips and is followed by a burst that overlaps it, with the
  // residual port stalling at random.
  task automatic test_order();
    logic [15:0] start;
    fill_window(4200);
    start = write_count - 16'd3500;
    for (int i = 0; i < 4; i++) begin
      send_burst(start + 16'(i * 48));
      send_readout(start + 16'(i * 48), 512);
    end
    fork
      begin
        while (bursts_subtracted < 4 || ro_busy || readout_expected.size() != 0) begin
          @(negedge clk);
          res_ready = ($urandom % 4) == 0;
        end
        res_ready = 1'b1;
      end
    join
    wait_idle(60000);
    if (order_holds == 0) fail("no subtraction waited for the read-out");
    if (beats_checked != 4 * 512) fail($sformatf("%0d read-out beats checked", beats_checked));
    $display("order: %0d hold cycles, %0d beats checked", order_holds, beats_checked);
  endtask

  task automatic test_workload(input bit with_readouts);
    logic [15:0] start;
    int bursts;
    real per_burst;
    real period;
    bursts = 18;
    fill_window(4200);
    intake_on = 1'b1;
    start = write_count - 16'd3000;
    for (int i = 0; i < bursts; i++) begin
      send_burst(start + 16'(i * 64));
      if (with_readouts) send_readout(start + 16'(i * 64), 512);
    end
    wait (bursts_subtracted == bursts);
    intake_on = 1'b0;
    wait_idle(20000);
    per_burst = real'(last_subtraction_end - first_estimation) / real'(bursts);
    period = real'(estimation_begin[bursts-1] - estimation_begin[1]) / real'(bursts - 2);
    $display("FIGURE cycles_per_burst %0.1f", per_burst);
    $display("workload: %0d bursts%s, %0.1f cycles from first estimation to last subtraction per burst, period %0.1f",
             bursts, with_readouts ? " with read-outs" : "", per_burst, period);
    if (per_burst > 1100.0) fail("more than 1100 cycles per burst");
    if (drops != 0) fail("burst dropped in the workload");
    if (with_readouts && beats_checked != bursts * 512) fail($sformatf("%0d beats checked", beats_checked));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "table";
`ifndef TOP
    void'($value$plusargs("fit_delay=%d", fit_delay));
`endif
    for (int c = 0; c < WINDOW_CHIPS; c++) model_known[c] = 1'b0;
    for (int k = 0; k < BANKS; k++) begin
      for (int a = 0; a < BANK_WORDS; a++) subtraction_read_cycle[k][a] = -1000;
    end
    reset_core();
    case (test)
      "table": test_table();
      "hazard": test_hazard();
      "intake": test_intake();
      "age": test_age();
      "expiry": test_expiry();
      "order": test_order();
      "workload": test_workload(1'b0);
      "readouts": test_workload(1'b1);
      default: fail({"unknown test ", test});
    endcase
    if (MODEL) check_banks();
    if (errors == 0) begin
      $display("PASS %s LANES=%0d", test, LANES);
    end else begin
      $display("FAIL %s LANES=%0d: %0d errors", test, LANES, errors);
    end
    $finish;
  end

  initial begin
    #(12.207 * 400000);
    fail("timeout");
    $display("FAIL %s LANES=%0d: timeout", test, LANES);
    $finish;
  end

endmodule
