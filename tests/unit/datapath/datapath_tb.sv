module datapath_tb;
  import sic_pkg::*;

  parameter int LANES = 4;
  parameter int BURSTS = 14;

  localparam int PAIRS = pass_cycles(LANES);
  localparam int SAMPLES = PAIRS * LANES;
  localparam int BLOCK = 8192;
  localparam int SAMPLE_BASE = 64;
  localparam int FIT_LIMIT = 48;

  logic [63:0] vectors [BURSTS * BLOCK];

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // scheduler side
  logic                 pass_begin = 1'b0;
  logic                 pass_subtract = 1'b0;
  logic                 pass_end = 1'b0;
  logic                 ahead_advance = 1'b0;
  logic                 issue = 1'b0;
  logic [15:0]          seed = '0;
  logic [1:0]           phase = '0;
  logic [127:0]         symbols = '0;
  logic [11:0]          frequency = '0;

  // datapath nets
  logic [LANES*16-1:0]  replica;
  logic [LANES*16-1:0]  lane_window;
  logic                 lane_window_valid;
  logic [LANES*16-1:0]  lane_result;
  logic [LANES*14-1:0]  energy_term;
  logic [LANES*18-1:0]  product_i;
  logic [LANES*18-1:0]  product_q;
  logic [LANES-1:0]     product_valid;
  logic [9:0]           gain_i;
  logic [9:0]           gain_q;
  logic [22:0]          phase_start;
  logic [22:0]          phase_step;
  logic                 fit_done;

  sic_replica #(.LANES(LANES)) u_replica (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .pass_begin    (pass_begin),
    .pass_subtract (pass_subtract),
    .seed          (seed),
    .phase         (phase),
    .symbols       (symbols),
    .ahead_advance (ahead_advance),
    .replica       (replica)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sic_lane #(.LANES(LANES), .INDEX(l)) u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .pass_begin        (pass_begin),
      .pass_subtract     (pass_subtract),
      .pass_end          (pass_end),
      .frequency         (frequency),
      .ahead_advance     (ahead_advance),
      .replica_sample    (replica[16*l +: 16]),
      .phase_start       (phase_start),
      .phase_step        (phase_step),
      .gain_i            (gain_i),
      .gain_q            (gain_q),
      .lane_window       (lane_window[16*l +: 16]),
      .lane_window_valid (lane_window_valid),
      .lane_result       (lane_result[16*l +: 16]),
      .energy_term       (energy_term[14*l +: 14]),
      .product_i         (product_i[18*l +: 18]),
      .product_q         (product_q[18*l +: 18]),
      .product_valid     (product_valid[l])
    );
  end

  sic_estim #(.LANES(LANES)) u_estim (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .pass_begin    (pass_begin),
    .pass_subtract (pass_subtract),
    .frequency     (frequency),
    .issue         (issue),
    .energy_term   (energy_term),
    .product_valid (product_valid[0]),
    .product_i     (product_i),
    .product_q     (product_q),
    .gain_i        (gain_i),
    .gain_q        (gain_q),
    .phase_start   (phase_start),
    .phase_step    (phase_step),
    .fit_done      (fit_done)
  );

  // results
  int checks [string];
  int errors [string];
  int error_total = 0;

  function automatic void check(input string what, input logic [63:0] got, input logic [63:0] want,
                                input int burst, input int index);
    checks[what] = checks.exists(what) ? checks[what] + 1 : 1;
    if (got !== want) begin
      errors[what] = errors.exists(what) ? errors[what] + 1 : 1;
      error_total++;
      if (errors[what] <= 5) begin
        $display("MISMATCH %s burst %0d index %0d: got %h, want %h", what, burst, index, got, want);
      end
    end
  endfunction

  function automatic logic [63:0] sample_word(input int burst, input int m, input int word);
    return vectors[burst * BLOCK + SAMPLE_BASE + 3 * m + word];
  endfunction

  function automatic logic [63:0] burst_word(input int burst, input int word);
    return vectors[burst * BLOCK + word];
  endfunction

  function automatic logic [13:0] expected_energy(input int burst, input int m);
    logic signed [7:0] r_i;
    logic signed [7:0] r_q;
    r_i = sample_word(burst, m, 0)[39:32];
    r_q = sample_word(burst, m, 0)[47:40];
    return 14'(int'(r_i) * int'(r_i) + int'(r_q) * int'(r_q));
  endfunction

  // spine model
  // An issue in cycle 0 puts the window samples of its pair on lane_window in cycle 3, and lane_result is
  // checked in cycle 4.
  typedef struct packed {
    logic valid;
    logic subtract;
    logic [7:0] burst;
    logic [15:0] pair;
  } issue_t;

  issue_t stage [4];
  int     current_burst = 0;
  int     issued_pair = 0;

  always @(posedge clk) begin
    stage[0] <= '{valid: issue, subtract: pass_subtract, burst: 8'(current_burst), pair: 16'(issued_pair)};
    stage[1] <= stage[0];
    stage[2] <= stage[1];
    stage[3] <= stage[2];
    lane_window_valid <= stage[1].valid;
    for (int l = 0; l < LANES; l++) begin
      if (stage[1].valid) begin
        logic [63:0] word;
        word = sample_word(int'(stage[1].burst), LANES * int'(stage[1].pair) + l, 0);
        lane_window[16*l +: 16] <= stage[1].subtract ? word[31:16] : word[15:0];
      end else begin
        lane_window[16*l +: 16] <= 16'hxxxx;
      end
    end
  end

  // pass driver
  int hold_percent = 25;

  // pass_end goes out with the next cycle, which may carry the pass_begin of the next pass
  bit end_pending = 1'b0;

  task automatic cycle();
    pass_end = end_pending;
    end_pending = 1'b0;
    @(posedge clk);
    #1;
    pass_end = 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) cycle();
  endtask

  task automatic hold_some();
    while ($urandom_range(99) < hold_percent) begin
      ahead_advance = 1'b0;
      issue = 1'b0;
      cycle();
    end
  endtask

  task automatic run_pass(input int burst, input bit subtract);
    logic [63:0] descriptor;
    descriptor = burst_word(burst, 0);
    current_burst = burst;
    pass_begin = 1'b1;
    pass_subtract = subtract;
    seed = descriptor[15:0];
    phase = descriptor[17:16];
    frequency = descriptor[29:18];
    symbols = {burst_word(burst, 2), burst_word(burst, 1)};
    cycle();
    pass_begin = 1'b0;
    seed = 'x;
    phase = 'x;
    symbols = 'x;
    frequency = 'x;
    for (int a = 0; a < AHEAD; a++) begin
      if (a > 0 || $urandom_range(1) == 0) begin
        hold_some();
      end
      ahead_advance = 1'b1;
      cycle();
    end
    for (int t = 0; t < PAIRS; t++) begin
      hold_some();
      ahead_advance = 1'b1;
      issue = 1'b1;
      issued_pair = t;
      cycle();
    end
    ahead_advance = 1'b0;
    issue = 1'b0;
    end_pending = 1'b1;
  endtask

  // replica and ahead values
  // The front of the pipeline skips the first two advances of an estimation pass. After front advance a the
  // replica output holds pair a - 1.
  int front_count = 0;
  int skip_left = 0;
  int replica_pair = -1;

  always @(posedge clk) begin
    if (pass_begin) begin
      front_count <= 0;
      skip_left <= pass_subtract ? 0 : 2;
      replica_pair <= -1;
    end else if (ahead_advance) begin
      if (skip_left > 0) begin
        skip_left <= skip_left - 1;
      end else begin
        front_count <= front_count + 1;
        replica_pair <= front_count - 1;
      end
    end
  end

  int checked_replica_pair = -1;

  always @(negedge clk) begin
    if (rst_n && replica_pair >= 0 && replica_pair < PAIRS && replica_pair != checked_replica_pair) begin
      for (int l = 0; l < LANES; l++) begin
        check("replica", 64'(replica[16*l +: 16]), 64'(sample_word(current_burst, LANES * replica_pair + l, 0)[47:32]),
              current_burst, LANES * replica_pair + l);
      end
      checked_replica_pair = replica_pair;
    end
    if (pass_begin) begin
      checked_replica_pair = -1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_check
    always @(negedge clk) begin
      if (rst_n && issue) begin
        int m;
        logic [63:0] word;
        m = LANES * issued_pair + l;
        word = sample_word(current_burst, m, 2);
        if (pass_subtract) begin
          check("ahead q", 64'({g_lane[l].u_lane.combined_q[11:0], g_lane[l].u_lane.combined_i[11:0]}),
                64'({word[59:48], word[47:36]}), current_burst, m);
        end else begin
          check("rotated v", 64'({g_lane[l].u_lane.rotated_q, g_lane[l].u_lane.rotated_i}), 64'(word[17:0]),
                current_burst, m);
          check("energy term", 64'(energy_term[14*l +: 14]), 64'(expected_energy(current_burst, m)),
                current_burst, m);
        end
      end
    end

    // clamp flags in cycle 3 and results in cycle 4
    always @(negedge clk) begin
      if (rst_n && stage[2].valid && stage[2].subtract) begin
        int m;
        logic [63:0] word;
        m = LANES * int'(stage[2].pair) + l;
        word = sample_word(int'(stage[2].burst), m, 1);
        check("subtract valid", 64'(g_lane[l].u_lane.subtract_valid), 64'd1, int'(stage[2].burst), m);
        check("clamp flags", 64'({g_lane[l].u_lane.saturation_negative[1], g_lane[l].u_lane.saturation_positive[1],
                                  g_lane[l].u_lane.saturation_negative[0], g_lane[l].u_lane.saturation_positive[0]}),
              64'(word[39:36]), int'(stage[2].burst), m);
      end
      if (rst_n && stage[2].valid && !stage[2].subtract) begin
        check("subtract valid", 64'(g_lane[l].u_lane.subtract_valid), 64'd0, int'(stage[2].burst), 0);
      end
      if (rst_n && stage[3].valid && stage[3].subtract) begin
        int m;
        m = LANES * int'(stage[3].pair) + l;
        check("result", 64'(lane_result[16*l +: 16]), 64'(sample_word(int'(stage[3].burst), m, 0)[63:48]),
              int'(stage[3].burst), m);
      end
    end
  end

  // products
  int product_pair = 0;

  always @(negedge clk) begin
    if (rst_n && product_valid[0]) begin
      check("product valid", 64'(product_valid), 64'({LANES{1'b1}}), current_burst, product_pair);
      check("product in estimation", 64'(pass_subtract), 64'd0, current_burst, product_pair);
      for (int l = 0; l < LANES; l++) begin
        int m;
        logic [63:0] word;
        m = LANES * product_pair + l;
        word = sample_word(current_burst, m, 1);
        check("product", 64'({product_q[18*l +: 18], product_i[18*l +: 18]}), 64'(word[35:0]), current_burst, m);
      end
      product_pair++;
    end
    if (pass_begin) begin
      product_pair = 0;
    end
  end

  // segment sums, energy and fit
  int segment = 0;
  int last_push_time = 0;
  int fit_cycles [$];

  always @(negedge clk) begin
    if (rst_n && (u_estim.push_even || u_estim.push_odd)) begin
      check("segment", 64'({u_estim.segment_sum.q, u_estim.segment_sum.i}),
            64'({burst_word(current_burst, 17 + 2 * segment)[24:0], burst_word(current_burst, 16 + 2 * segment)[24:0]}),
            current_burst, segment);
      segment++;
      last_push_time = int'($time);
    end
    if (pass_begin && !pass_subtract) begin
      segment = 0;
    end
    if (rst_n && u_estim.fitting) begin
      case (int'(u_estim.fit_cycle))
        0: check("energy", 64'(u_estim.energy), burst_word(current_burst, 3), current_burst, 0);
        1: check("shift", 64'(u_estim.exponent), burst_word(current_burst, 4), current_burst, 0);
        11: check("correlation", 64'({u_estim.fit_sum_q, u_estim.fit_sum_i}),
                  64'({burst_word(current_burst, 10)[27:0], burst_word(current_burst, 9)[27:0]}), current_burst, 0);
        25: check("phi", 64'(u_estim.angle.angle), burst_word(current_burst, 5), current_burst, 0);
        35: check("centre sum", 64'({u_estim.fit_sum_q, u_estim.fit_sum_i}),
                  64'({burst_word(current_burst, 12)[27:0], burst_word(current_burst, 11)[27:0]}), current_burst, 0);
        default: ;
      endcase
    end
    if (rst_n && fit_done) begin
      int cycles;
      cycles = (int'($time) - last_push_time) / 10;
      fit_cycles.push_back(cycles);
      check("fit cycles within limit", 64'(cycles <= FIT_LIMIT), 64'd1, current_burst, cycles);
      check("gain", 64'({gain_q, 6'd0, gain_i}), 64'(burst_word(current_burst, 6)[25:0]), current_burst, 0);
      check("phase start", 64'(phase_start), burst_word(current_burst, 7), current_burst, 0);
      check("phase step", 64'(phase_step), burst_word(current_burst, 8), current_burst, 0);
    end
  end

  // sequence
  initial begin
    string vector_file;
    int    random_seed;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors= file given");
    end
    if ($value$plusargs("seed=%d", random_seed)) begin
      void'($urandom(random_seed));
    end
    if ($value$plusargs("hold=%d", hold_percent)) begin
    end
    $readmemh(vector_file, vectors);

    idle(3);
    rst_n = 1'b1;
    idle(3);

    for (int b = 0; b < BURSTS; b++) begin
      int wait_cycles;
      run_pass(b, 1'b0);
      wait_cycles = 0;
      while (!fit_done) begin
        cycle();
        wait_cycles++;
        if (wait_cycles > 200) begin
          $fatal(1, "no fit_done for burst %0d", b);
        end
      end
      idle($urandom_range(3));
      run_pass(b, 1'b1);
      if ($urandom_range(1) == 0) begin
        idle($urandom_range(12));
      end
    end
    idle(12);

    foreach (checks[what]) begin
      $display("%-24s %7d checked, %5d failed", what, checks[what], errors.exists(what) ? errors[what] : 0);
    end
    begin
      string line;
      line = "";
      foreach (fit_cycles[n]) begin
        line = {line, $sformatf(" %0d", fit_cycles[n])};
      end
      $display("fit cycles after the last segment sum:%s", line);
    end
    begin
      int total;
      total = 0;
      foreach (checks[what]) begin
        total += checks[what];
      end
      $display("datapath: %0d passed, %0d failed", total - error_total, error_total);
    end
    if (error_total != 0) begin
      $fatal(1, "datapath unit test failed");
    end
    $finish;
  end

endmodule
