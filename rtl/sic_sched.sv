module sic_sched
  import sic_pkg::*;
#(
  parameter int LANES = 4,
  parameter int PRIME_CYCLES = AHEAD,
  localparam int CHIPS = LANES / 2,
  localparam int SLOTS = (CHIPS + 1) / 2
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               cfg_run,
  input  logic                               cfg_subtract,

  input  logic                               rec_valid,
  input  logic                               rec_type,
  input  logic [15:0]                        rec_start,
  input  logic [10:0]                        rec_beats,
  output logic                               rec_take,

  input  logic                               intake_valid,
  input  logic [15:0]                        intake_chip,
  output logic                               intake_accept,
  output logic                               intake_written,
  output logic [15:0]                        intake_written_chip,
  input  logic [15:0]                        write_count,
  input  logic [12:0]                        stored_count,

  output logic                               pass_begin,
  output logic                               pass_subtract,
  output logic                               ahead_advance,
  output logic                               issue,
  output logic                               pass_end,
  input  logic                               fit_done,

  output logic                               ro_start,
  output logic [15:0]                        ro_chip,
  output logic [10:0]                        ro_beats,
  output logic                               ro_reject,
  input  logic                               ro_request,
  input  logic [15:0]                        ro_request_chip,
  output logic                               ro_grant,
  output logic                               ro_overrun,
  input  logic                               ro_busy,
  input  logic                               ro_pending,
  input  logic [15:0]                        ro_next_chip,

  output logic [1:0][SLOTS-1:0]              read_valid,
  output logic [1:0][SLOTS-1:0][1:0]         read_bank,
  output logic [1:0][SLOTS-1:0][8:0]         read_address,
  output logic [1:0]                         ro_read_valid,
  output logic [1:0][1:0]                    ro_read_bank,
  output logic [1:0][8:0]                    ro_read_address,

  output logic                               window_valid,
  output logic                               window_parity,
  output logic                               ro_return_valid,
  output logic                               ro_return_parity,

  output logic [1:0][SLOTS-1:0]              write_valid,
  output logic [1:0][SLOTS-1:0][1:0]         write_bank,
  output logic [1:0][SLOTS-1:0][8:0]         write_address,
  output logic                               write_parity,

  output logic                               drop_event,
  output logic                               expired_event,
  output logic [1:0]                         expired_count_increment
);

  localparam int PASS_CYCLES = pass_cycles(LANES);
  localparam int PAIR_BITS = $clog2(PASS_CYCLES);
  localparam int LAST_CHIPS = BURST_CHIPS - CHIPS * (PASS_CYCLES - 1);
  localparam int OFFSETS = 2 * CHIPS - 1;
  localparam int STAGES = 6;
  localparam int AGE_BITS = 14;
  localparam logic [AGE_BITS-1:0] AGE_FULL = '1;

  typedef enum logic [1:0] {
    IDLE,
    PRIME,
    ISSUE,
    FIT
  } engine_state_t;

  engine_state_t state;

  logic                     subtracting;
  logic                     pass_writes;
  logic [2:0]               prime_count;
  logic [PAIR_BITS-1:0]     pair_count;
  logic [15:0]              pass_chip;
  logic [OFFSETS-1:0][11:0] offset_chip;
  logic                     head_in_use;
  logic                     fit_seen;

  // writes in order and realigns
  // A word other than the write count realigns the count in the cycle in which it is taken for its bank, three
  // cycles before the count itself moves. Words are at least nine cycles apart when taken, so the count already
  // holds the word before. The age checks see the counts of two cycles before a start, so realigns of the last
  // five cycles are remembered for it.
  logic       write_step;
  logic       realign;
  logic [5:1] realign_recent;
  logic       realign_seen;

  assign write_step = intake_written && intake_written_chip == write_count;
  assign realign = intake_accept && intake_chip != write_count;
  assign realign_seen = realign || realign_recent != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_recent <= '0;
    end else begin
      realign_recent <= {realign_recent[4:1], realign};
    end
  end

  // head record settling and age check
  // The age rule sees the write count and stored count of two cycles before the dequeue.
  logic [1:0]  head_settle;
  logic        head_settled;
  logic [15:0] head_age;
  logic [12:0] head_stored;
  logic        head_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_age <= '0;
      head_stored <= '0;
      head_ok <= 1'b0;
    end else begin
      head_age <= write_count - rec_start;
      head_stored <= stored_count;
      head_ok <= (head_age >= 16'(BURST_CHIPS)) && (head_age <= 16'(head_stored)) && (head_age <= 16'(MAX_AGE));
    end
  end

  assign head_settled = (head_settle == 2'd2);

  // read-out slot
  logic        slot_full;
  logic [15:0] slot_start;
  logic [10:0] slot_beats;
  logic [1:0]  slot_settle;
  logic [15:0] slot_age;
  logic [11:0] slot_length;
  logic [12:0] slot_stored;
  logic        slot_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_age <= '0;
      slot_length <= '0;
      slot_stored <= '0;
      slot_ok <= 1'b0;
    end else begin
      slot_age <= write_count - slot_start;
      slot_length <= {slot_beats, 1'b0};
      slot_stored <= stored_count;
      slot_ok <= (16'(slot_length) <= slot_age) && (slot_age <= 16'(slot_stored)) && (slot_age <= 16'(MAX_AGE));
    end
  end

  // hazard window of subtraction reads
  logic [HAZARD_CYCLES-1:0]       hazard_valid;
  logic [HAZARD_CYCLES-1:0][11:0] hazard_chip;
  logic [OFFSETS-1:0][11:0]       ahead_chip;
  logic                           hazard_same;
  logic                           hazard_ahead;
  logic                           hazard;

  // The hold is decided a cycle early for both the pair now waiting and the pair after it, against the
  // entries that will still be in the window, so that no comparator sits in front of the issue fan-out.
  always_comb begin
    hazard_same = 1'b0;
    hazard_ahead = 1'b0;
    for (int e = 0; e < HAZARD_CYCLES - 1; e++) begin
      for (int i = 0; i < OFFSETS; i++) begin
        if (hazard_valid[e] && hazard_chip[e] == offset_chip[i]) begin
          hazard_same = 1'b1;
        end
        if (hazard_valid[e] && hazard_chip[e] == ahead_chip[i]) begin
          hazard_ahead = 1'b1;
        end
      end
    end
  end

  // read-out ordering
  logic        readout_reads;
  logic        readout_rejected;
  logic [1:0]  readout_starting;
  logic [15:0] readout_end_extended;
  logic [15:0] order_span;
  logic [15:0] order_limit;
  logic        order_reads;
  logic        order_hold;

  // engine decisions
  logic head_burst;
  logic begin_estimation;
  logic begin_subtraction;
  logic drop_burst;
  logic take_readout;
  logic hold;
  logic do_issue;
  logic do_advance;
  logic last_pair;
  logic last_issue;
  logic start_readout;
  logic sub_pending;

  assign head_burst = cfg_run && rec_valid && head_settled && !rec_type && !head_in_use;
  assign begin_estimation = (state == IDLE) && head_burst && head_ok;
  assign drop_burst = (state == IDLE) && head_burst && !head_ok;
  assign begin_subtraction = (state == FIT) && (fit_seen || fit_done) && !slot_full;
  // one read-out at a time: the next stays queued, and RUN can still stop it, until the last beat of the running
  // one has been accepted at the port
  assign take_readout = cfg_run && rec_valid && head_settled && rec_type && !slot_full && !ro_pending && readout_starting == 2'b00;

  assign last_pair = (pair_count == PAIR_BITS'(PASS_CYCLES - 1));
  assign hold = hazard || (subtracting && order_hold);
  assign do_issue = (state == ISSUE) && !hold;
  assign do_advance = (state == PRIME) || do_issue;
  assign last_issue = do_issue && last_pair;

  assign sub_pending = (subtracting && (state == PRIME || state == ISSUE)) || (hazard_valid != '0);
  assign start_readout = slot_full && slot_settle == 2'd2 && !ro_pending && readout_starting == 2'b00 && !sub_pending;

  // ordering against the running read-out
  assign readout_reads = (ro_busy || readout_starting != 2'b00) && !readout_rejected;

  // The pass chip and ro_next_chip are two cycles old when the hold is used, so the check covers three pairs
  // from the old pass chip, and an older ro_next_chip only widens the range held. The pass chip jumps at the
  // start of a pass, so the prime must last at least two cycles for the first pair to be checked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_span <= '0;
      order_limit <= '0;
      order_reads <= 1'b0;
      order_hold <= 1'b0;
    end else begin
      order_span <= pass_chip + 16'(3 * CHIPS - 1) - ro_next_chip;
      order_limit <= readout_end_extended - ro_next_chip;
      order_reads <= readout_reads;
      order_hold <= order_reads && (order_span <= order_limit);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      subtracting <= 1'b0;
      pass_writes <= 1'b0;
      prime_count <= '0;
      pair_count <= '0;
      head_in_use <= 1'b0;
      fit_seen <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (begin_estimation) begin
            state <= PRIME;
            subtracting <= 1'b0;
            pass_writes <= 1'b0;
            head_in_use <= 1'b1;
          end
        end
        PRIME: begin
          if (prime_count == 3'(PRIME_CYCLES - 1)) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (last_issue) begin
            state <= subtracting ? IDLE : FIT;
          end
        end
        FIT: begin
          if (begin_subtraction) begin
            state <= PRIME;
            subtracting <= 1'b1;
            pass_writes <= cfg_subtract;
            head_in_use <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase

      if (begin_estimation || begin_subtraction) begin
        prime_count <= '0;
      end else if (state == PRIME) begin
        prime_count <= prime_count + 3'd1;
      end

      if (begin_estimation || begin_subtraction) begin
        pair_count <= '0;
      end else if (do_issue) begin
        pair_count <= pair_count + PAIR_BITS'(1);
      end

      if (state != FIT) begin
        fit_seen <= 1'b0;
      end else if (fit_done) begin
        fit_seen <= 1'b1;
      end
    end
  end

  // age of the running burst's first chip
  // It counts every chip written since the dequeue, across turns of the 16-bit count, and stops at its top. A
  // realign since the dequeue expires the whole burst.
  logic [AGE_BITS-1:0] burst_age;
  logic                burst_stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_age <= '0;
      burst_stale <= 1'b0;
    end else if (begin_estimation) begin
      burst_age <= AGE_BITS'(write_count - rec_start) + AGE_BITS'(write_step);
      burst_stale <= realign_seen;
    end else begin
      if (write_step && burst_age != AGE_FULL) begin
        burst_age <= burst_age + 1'b1;
      end
      if (realign) begin
        burst_stale <= 1'b1;
      end
    end
  end

  // pass chip counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_chip <= '0;
      offset_chip <= '0;
      ahead_chip <= '0;
    end else if (begin_estimation || begin_subtraction) begin
      pass_chip <= rec_start;
      for (int i = 0; i < OFFSETS; i++) begin
        offset_chip[i] <= rec_start[11:0] + 12'(i) - 12'(CHIPS - 1);
        ahead_chip[i] <= rec_start[11:0] + 12'(i + 1);
      end
    end else if (do_issue) begin
      pass_chip <= pass_chip + 16'(CHIPS);
      for (int i = 0; i < OFFSETS; i++) begin
        offset_chip[i] <= offset_chip[i] + 12'(CHIPS);
        ahead_chip[i] <= ahead_chip[i] + 12'(CHIPS);
      end
    end
  end

  // record takes
  logic take_now;
  logic take_burst_1;

  assign take_now = drop_burst || take_readout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_burst_1 <= 1'b0;
      rec_take <= 1'b0;
      head_settle <= '0;
      drop_event <= 1'b0;
    end else begin
      take_burst_1 <= begin_subtraction;
      rec_take <= take_now || take_burst_1;
      if (take_now || begin_subtraction || take_burst_1 || rec_take || !rec_valid) begin
        head_settle <= '0;
      end else if (!head_settled) begin
        head_settle <= head_settle + 2'd1;
      end
      drop_event <= drop_burst;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 1'b0;
      slot_start <= '0;
      slot_beats <= '0;
      slot_settle <= '0;
    end else begin
      if (take_readout && rec_beats != '0) begin
        slot_full <= 1'b1;
        slot_start <= rec_start;
        slot_beats <= rec_beats;
      end else if (start_readout) begin
        slot_full <= 1'b0;
      end

      if (!slot_full || take_readout) begin
        slot_settle <= '0;
      end else if (slot_settle != 2'd2) begin
        slot_settle <= slot_settle + 2'd1;
      end
    end
  end

  // read-out start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_start <= 1'b0;
      ro_chip <= '0;
      ro_beats <= '0;
      ro_reject <= 1'b0;
      readout_starting <= '0;
      readout_rejected <= 1'b0;
      readout_end_extended <= '0;
    end else begin
      ro_start <= start_readout;
      readout_starting <= {readout_starting[0], start_readout};
      if (start_readout) begin
        ro_chip <= slot_start;
        ro_beats <= slot_beats;
        ro_reject <= !slot_ok;
        readout_rejected <= !slot_ok;
        readout_end_extended <= slot_start + {4'd0, slot_beats, 1'b0} + 16'(3 * CHIPS - 2);
      end
    end
  end

  // read-out beats
  logic [15:0]         beat_start_age;
  logic [AGE_BITS-1:0] beat_age;
  logic                beat_stale;
  logic                write_step_late;
  logic                beat_expired;
  logic        beat_ready;
  logic [7:0]  pass_banks;
  logic [7:0]  beat_banks;
  logic [11:0] beat_next_chip;
  logic        beat_conflict;
  logic        beat_read;

  assign beat_expired = beat_stale || beat_age > AGE_BITS'(EXPIRE_AGE);
  assign beat_ready = ro_request && readout_starting[0] == 1'b0;
  assign beat_next_chip = ro_request_chip[11:0] + 12'd1;

  always_comb begin
    pass_banks = '0;
    for (int j = 0; j < CHIPS; j++) begin
      if (!last_pair || j < LAST_CHIPS) begin
        pass_banks[offset_chip[CHIPS-1+j][2:0]] = 1'b1;
      end
    end
    beat_banks = '0;
    beat_banks[ro_request_chip[2:0]] = 1'b1;
    beat_banks[beat_next_chip[2:0]] = 1'b1;
  end

  assign beat_conflict = (pass_banks & beat_banks) != '0;
  // a rejected read-out issues its zero beats itself, so only expired beats come here
  assign ro_grant = beat_ready && (beat_expired || !(do_issue && beat_conflict));
  assign ro_overrun = ro_grant && beat_expired;
  assign beat_read = ro_grant && !beat_expired;

  // The age of the next beat's chip follows the write count of the cycle before, counts every chip written since
  // the start across turns of the 16-bit count, and stays at its top once there. A realign since the start
  // expires every beat left.
  assign beat_start_age = write_count - slot_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_age <= '0;
      beat_stale <= 1'b0;
      write_step_late <= 1'b0;
    end else begin
      write_step_late <= write_step;
      if (start_readout) begin
        beat_age <= (beat_start_age > 16'(AGE_FULL)) ? AGE_FULL : AGE_BITS'(beat_start_age);
        beat_stale <= realign_seen;
      end else begin
        if (beat_age != AGE_FULL) begin
          beat_age <= beat_age + AGE_BITS'(write_step_late) - (ro_grant ? AGE_BITS'(2) : AGE_BITS'(0));
        end
        if (realign) begin
          beat_stale <= 1'b1;
        end
      end
    end
  end

  // bank requests
  logic                         parity;
  logic [CHIPS-1:0]             chip_valid;
  logic [1:0][SLOTS-1:0]        request_valid;
  logic [1:0][SLOTS-1:0][1:0]   request_bank;
  logic [1:0][SLOTS-1:0][8:0]   request_address;
  logic [1:0][11:0]             beat_half_chip;

  assign parity = offset_chip[CHIPS-1][0];

  always_comb begin
    for (int j = 0; j < CHIPS; j++) begin
      chip_valid[j] = !last_pair || j < LAST_CHIPS;
    end
    for (int h = 0; h < 2; h++) begin
      for (int s = 0; s < SLOTS; s++) begin
        request_valid[h][s] = 1'b0;
        request_bank[h][s] = '0;
        request_address[h][s] = '0;
        for (int j = 2 * s; j < 2 * s + 2 && j < CHIPS; j++) begin
          if (offset_chip[CHIPS-1+j][0] == h[0]) begin
            request_valid[h][s] = do_issue && chip_valid[j];
            request_bank[h][s] = offset_chip[CHIPS-1+j][2:1];
            request_address[h][s] = offset_chip[CHIPS-1+j][11:3];
          end
        end
      end
    end
    for (int h = 0; h < 2; h++) begin
      beat_half_chip[h] = (ro_request_chip[0] == h[0]) ? ro_request_chip[11:0] : beat_next_chip[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_bank <= '0;
      read_address <= '0;
      ro_read_valid <= '0;
      ro_read_bank <= '0;
      ro_read_address <= '0;
    end else begin
      read_valid <= request_valid;
      read_bank <= request_bank;
      read_address <= request_address;
      for (int h = 0; h < 2; h++) begin
        ro_read_valid[h] <= beat_read;
        ro_read_bank[h] <= beat_half_chip[h][2:1];
        ro_read_address[h] <= beat_half_chip[h][11:3];
      end
    end
  end

  // hazard window update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hazard_valid <= '0;
      hazard_chip <= '0;
      hazard <= 1'b0;
    end else begin
      hazard <= do_issue ? hazard_ahead : hazard_same;
      hazard_valid <= {hazard_valid[HAZARD_CYCLES-2:0], do_issue && subtracting};
      hazard_chip <= {hazard_chip[HAZARD_CYCLES-2:0], offset_chip[CHIPS-1]};
    end
  end

  // read-modify-write stages
  logic [STAGES:1]                       stage_pass;
  logic [STAGES:1]                       stage_writes;
  logic [STAGES:1]                       stage_parity;
  logic [STAGES:1][1:0][SLOTS-1:0]       stage_valid;
  logic [STAGES:1][1:0][SLOTS-1:0][1:0]  stage_bank;
  logic [STAGES:1][1:0][SLOTS-1:0][8:0]  stage_address;
  logic [4:1]                            stage_beat;
  logic [4:1]                            stage_beat_parity;
  logic [10:0]                           stage_offset;
  logic [AGE_BITS-1:0]                   chip_age;
  logic [AGE_BITS-1:0]                   check_age;
  logic [1:0][SLOTS-1:0]                 chip_expired;
  logic [1:0]                            expired_sum;

  // A write-back is checked in stage 3, the last stage whose write reaches port 0 after an intake word taken in
  // the same cycle, so a realign drops every write-back that would land on a word of the new alignment.
  always_comb begin
    chip_expired = '0;
    expired_sum = '0;
    for (int h = 0; h < 2; h++) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int j = 2 * s; j < 2 * s + 2 && j < CHIPS; j++) begin
          if ((stage_parity[3] ^ j[0]) == h[0]) begin
            chip_expired[h][s] = realign || check_age > AGE_BITS'(EXPIRE_AGE + j);
          end
        end
        if (stage_valid[3][h][s] && stage_writes[3] && chip_expired[h][s]) begin
          expired_sum = expired_sum + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_pass <= '0;
      stage_writes <= '0;
      stage_parity <= '0;
      stage_valid <= '0;
      stage_bank <= '0;
      stage_address <= '0;
      stage_beat <= '0;
      stage_beat_parity <= '0;
      stage_offset <= '0;
      chip_age <= '0;
      check_age <= '0;
      expired_event <= 1'b0;
      expired_count_increment <= '0;
    end else begin
      stage_pass[1] <= do_issue;
      stage_writes[1] <= do_issue && subtracting && pass_writes;
      stage_parity[1] <= parity;
      stage_valid[1] <= request_valid;
      stage_bank[1] <= request_bank;
      stage_address[1] <= request_address;
      stage_offset <= 11'(pair_count) * 11'(CHIPS);
      stage_beat[1] <= beat_read;
      stage_beat_parity[1] <= ro_request_chip[0];

      chip_age <= (burst_stale || realign) ? AGE_FULL : burst_age - AGE_BITS'(stage_offset);
      check_age <= realign ? AGE_FULL : chip_age;

      for (int k = 2; k <= STAGES; k++) begin
        stage_pass[k] <= stage_pass[k-1];
        stage_parity[k] <= stage_parity[k-1];
        stage_bank[k] <= stage_bank[k-1];
        stage_address[k] <= stage_address[k-1];
      end
      for (int k = 2; k <= 3; k++) begin
        stage_writes[k] <= stage_writes[k-1];
        stage_valid[k] <= stage_valid[k-1];
      end
      stage_writes[4] <= stage_writes[3];
      stage_valid[4] <= stage_valid[3] & ~chip_expired & {2 * SLOTS{stage_writes[3]}};
      for (int k = 5; k <= STAGES; k++) begin
        stage_writes[k] <= stage_writes[k-1];
        stage_valid[k] <= stage_valid[k-1];
      end
      for (int k = 2; k <= 4; k++) begin
        stage_beat[k] <= stage_beat[k-1];
        stage_beat_parity[k] <= stage_beat_parity[k-1];
      end

      expired_event <= expired_sum != '0;
      expired_count_increment <= expired_sum;
    end
  end

  assign window_valid = stage_pass[4];
  assign window_parity = stage_parity[4];
  assign ro_return_valid = stage_beat[4];
  assign ro_return_parity = stage_beat_parity[4];
  assign write_valid = stage_valid[STAGES];
  assign write_bank = stage_bank[STAGES];
  assign write_address = stage_address[STAGES];
  assign write_parity = stage_parity[STAGES];

  // intake port-0 arbitration
  logic       intake_busy;
  logic [3:1] written_valid;
  logic [3:1][15:0] written_chip;

  // A word taken now is at its bank's port 0 in the same cycle as the write-back now in stage 4.
  always_comb begin
    intake_busy = 1'b0;
    for (int h = 0; h < 2; h++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (stage_valid[4][h][s] && intake_chip[0] == h[0] && stage_bank[4][h][s] == intake_chip[2:1]) begin
          intake_busy = 1'b1;
        end
      end
    end
  end

  // Intake words are at least ten cycles apart and wait at most a cycle, so the second half of one word never
  // meets the next word on the intake bus.
  assign intake_accept = intake_valid && !intake_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= '0;
      written_chip <= '0;
    end else begin
      written_valid <= {written_valid[2:1], intake_accept};
      written_chip <= {written_chip[2:1], intake_chip};
    end
  end

  assign intake_written = written_valid[3];
  assign intake_written_chip = written_chip[3];

  // datapath strobes, two cycles after the decision so that issue meets the read at the banks
  logic [2:1] out_begin;
  logic [2:1] out_subtract;
  logic [2:1] out_advance;
  logic [2:1] out_issue;
  logic [3:1] out_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_begin <= '0;
      out_subtract <= '0;
      out_advance <= '0;
      out_issue <= '0;
      out_end <= '0;
    end else begin
      out_begin <= {out_begin[1], begin_estimation || begin_subtraction};
      out_subtract <= {out_subtract[1], (begin_estimation || begin_subtraction) ? begin_subtraction : subtracting};
      out_advance <= {out_advance[1], do_advance};
      out_issue <= {out_issue[1], do_issue};
      out_end <= {out_end[2:1], last_issue};
    end
  end

  assign pass_begin = out_begin[2];
  assign pass_subtract = out_subtract[2];
  assign ahead_advance = out_advance[2];
  assign issue = out_issue[2];
  assign pass_end = out_end[3];

endmodule
