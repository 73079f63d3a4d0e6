module sic_estim
  import sic_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                pass_begin,
  input  logic                pass_subtract,
  input  logic [11:0]         frequency,
  input  logic                issue,
  input  logic [LANES*14-1:0] energy_term,
  input  logic                product_valid,
  input  logic [LANES*18-1:0] product_i,
  input  logic [LANES*18-1:0] product_q,
  output logic [9:0]          gain_i,
  output logic [9:0]          gain_q,
  output logic [22:0]         phase_start,
  output logic [22:0]         phase_step,
  output logic                fit_done
);

  // fit schedule, in cycles after the last segment sum
  localparam int SHIFT_CYCLE = 0;
  localparam int CORRELATE_LOAD = 1;
  localparam int CORRELATE_SUM = 3;
  localparam int CORDIC_FIRST = 11;
  localparam int CORDIC_LAST = 24;
  localparam int DEROTATE_LOAD = 25;
  localparam int DEROTATE_SUM = 27;
  localparam int MAGNITUDE_CYCLE = 35;
  localparam int DIVIDE_FIRST = 36;
  localparam int DIVIDE_LAST = 44;
  localparam int GAIN_CYCLE = 45;

  localparam int PAIRS = SEGMENTS / 2;

  localparam logic [15:0] TURN [14] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  typedef logic [16:0] scaled_turn_t [14];

  function automatic scaled_turn_t scaled_turns(input int factor);
    scaled_turn_t scaled;
    for (int i = 0; i < 14; i++) begin
      scaled[i] = 17'(factor * int'(TURN[i]));
    end
    return scaled;
  endfunction

  localparam scaled_turn_t TURN_15 = scaled_turns(15);
  localparam scaled_turn_t TURN_13 = scaled_turns(13);

  localparam logic [6:0] COSINE [64] = '{
    7'd127, 7'd127, 7'd127, 7'd127, 7'd126, 7'd126, 7'd126, 7'd125,
    7'd125, 7'd124, 7'd123, 7'd122, 7'd122, 7'd121, 7'd120, 7'd118,
    7'd117, 7'd116, 7'd115, 7'd113, 7'd112, 7'd111, 7'd109, 7'd107,
    7'd106, 7'd104, 7'd102, 7'd100, 7'd98, 7'd96, 7'd94, 7'd92,
    7'd90, 7'd88, 7'd85, 7'd83, 7'd81, 7'd78, 7'd76, 7'd73,
    7'd71, 7'd68, 7'd65, 7'd63, 7'd60, 7'd57, 7'd54, 7'd51,
    7'd49, 7'd46, 7'd43, 7'd40, 7'd37, 7'd34, 7'd31, 7'd28,
    7'd25, 7'd22, 7'd19, 7'd16, 7'd12, 7'd9, 7'd6, 7'd3
  };

  localparam logic [6:0] SINE [64] = '{
    7'd0, 7'd3, 7'd6, 7'd9, 7'd12, 7'd16, 7'd19, 7'd22,
    7'd25, 7'd28, 7'd31, 7'd34, 7'd37, 7'd40, 7'd43, 7'd46,
    7'd49, 7'd51, 7'd54, 7'd57, 7'd60, 7'd63, 7'd65, 7'd68,
    7'd71, 7'd73, 7'd76, 7'd78, 7'd81, 7'd83, 7'd85, 7'd88,
    7'd90, 7'd92, 7'd94, 7'd96, 7'd98, 7'd100, 7'd102, 7'd104,
    7'd106, 7'd107, 7'd109, 7'd111, 7'd112, 7'd113, 7'd115, 7'd116,
    7'd117, 7'd118, 7'd120, 7'd121, 7'd122, 7'd122, 7'd123, 7'd124,
    7'd125, 7'd125, 7'd126, 7'd126, 7'd126, 7'd127, 7'd127, 7'd127
  };

  typedef struct packed {
    logic signed [24:0] q;
    logic signed [24:0] i;
  } segment_t;

  typedef struct packed {
    logic signed [11:0] q;
    logic signed [11:0] i;
  } operand_t;

  // {cosine, sine} of n/256 cycles, scaled by 127
  function automatic operand_t unit_vector(input logic [7:0] n);
    logic signed [11:0] cosine;
    logic signed [11:0] sine;
    operand_t           result;
    cosine = 12'(COSINE[n[5:0]]);
    sine = 12'(SINE[n[5:0]]);
    case (n[7:6])
      2'd0: result = '{q: sine, i: cosine};
      2'd1: result = '{q: cosine, i: -sine};
      2'd2: result = '{q: -sine, i: -cosine};
      default: result = '{q: -cosine, i: sine};
    endcase
    return result;
  endfunction

  // each bit n tells that -2^(11+n) < value < 2^(11+n)
  function automatic logic [13:0] fits(input logic signed [24:0] value);
    logic [13:0] result;
    for (int n = 0; n < 14; n++) begin
      result[n] = (int'(value) > -(1 << (11 + n))) && (int'(value) < (1 << (11 + n)));
    end
    return result;
  endfunction

  function automatic operand_t scale_down(input segment_t value, input logic [3:0] shift);
    operand_t result;
    result.i = 12'(value.i >>> shift);
    result.q = 12'(value.q >>> shift);
    return result;
  endfunction

  // One CORDIC turn of the angle a, with 15a + 1 and 13a + 1 carried modulo 2^17 for the derotation. A signed
  // overflow of a moves both by 2^16 times an odd number, which flips their bit 16.
  typedef struct packed {
    logic [15:0] angle;
    logic [16:0] angle_15;
    logic [16:0] angle_13;
  } angle_t;

  function automatic angle_t turn_angle(input angle_t current, input logic down, input int step);
    angle_t      next;
    logic [15:0] change;
    logic        overflow;
    change = down ? -TURN[step] : TURN[step];
    next.angle = current.angle + change;
    overflow = (current.angle[15] == change[15]) && (next.angle[15] != current.angle[15]);
    next.angle_15 = current.angle_15 + (down ? -TURN_15[step] : TURN_15[step]);
    next.angle_13 = current.angle_13 + (down ? -TURN_13[step] : TURN_13[step]);
    next.angle_15[16] = next.angle_15[16] ^ overflow;
    next.angle_13[16] = next.angle_13[16] ^ overflow;
    return next;
  endfunction

  // activity and clock gate
  logic       pass_start_estimate;
  logic       collecting;
  logic       fitting;
  logic [5:0] fit_cycle;
  logic       last_push;
  logic       gated_clk;

  assign pass_start_estimate = pass_begin & ~pass_subtract;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
    end else if (pass_start_estimate) begin
      collecting <= 1'b1;
    end else if (last_push) begin
      collecting <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fitting <= 1'b0;
      fit_cycle <= '0;
      fit_done <= 1'b0;
    end else begin
      fit_done <= fitting && fit_cycle == 6'(GAIN_CYCLE);
      if (last_push) begin
        fitting <= 1'b1;
        fit_cycle <= '0;
      end else if (fitting) begin
        fitting <= fit_cycle != 6'(GAIN_CYCLE);
        fit_cycle <= fit_cycle + 6'd1;
      end
    end
  end

  // The wide enables of the segment line, the operands and the sums are decoded a cycle early, so only their
  // buffer trees follow the flip-flops.
  logic       fitting_next;
  logic [5:0] fit_cycle_next;
  logic       correlate_load;
  logic       derotate_load;
  logic       fit_rotate;
  logic       sum_enable;

  function automatic logic in_window(input logic [5:0] cycle, input int first, input int count);
    return cycle >= 6'(first) && cycle < 6'(first + count);
  endfunction

  assign fitting_next = last_push || (fitting && fit_cycle != 6'(GAIN_CYCLE));
  assign fit_cycle_next = last_push ? 6'd0 : fit_cycle + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlate_load <= 1'b0;
      derotate_load <= 1'b0;
      fit_rotate <= 1'b0;
      sum_enable <= 1'b0;
    end else begin
      correlate_load <= fitting_next && in_window(fit_cycle_next, CORRELATE_LOAD, PAIRS);
      derotate_load <= fitting_next && in_window(fit_cycle_next, DEROTATE_LOAD, PAIRS);
      fit_rotate <= fitting_next && (in_window(fit_cycle_next, CORRELATE_LOAD, PAIRS)
                                  || in_window(fit_cycle_next, DEROTATE_LOAD, PAIRS));
      sum_enable <= fitting_next && (in_window(fit_cycle_next, CORRELATE_SUM, PAIRS)
                                  || in_window(fit_cycle_next, DEROTATE_SUM, PAIRS));
    end
  end

  sic_clkgate u_clkgate (
    .clk         (clk),
    .enable      (pass_start_estimate | collecting | fitting),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // energy
  logic [16:0] energy_sum;
  logic        energy_valid;
  logic [24:0] energy;
  logic [16:0] energy_lanes;

  always_comb begin
    energy_lanes = '0;
    for (int l = 0; l < LANES; l++) begin
      energy_lanes = energy_lanes + 17'(energy_term[14*l +: 14]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= collecting & issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (collecting && issue) begin
      energy_sum <= energy_lanes;
    end
    if (pass_start_estimate) begin
      energy <= '0;
    end else if (energy_valid) begin
      energy <= energy + 25'(energy_sum);
    end
  end

  // lane products split at a segment boundary
  // With six lanes a cycle can hold the last samples of one segment and the first of the next, so the lanes
  // are summed in two groups. The lanes before the boundary form the early group.
  logic [6:0]         segment_offset;
  logic               boundary;
  logic [LANES-1:0]   early_lane;
  logic signed [20:0] early_lanes_i;
  logic signed [20:0] early_lanes_q;
  logic signed [20:0] late_lanes_i;
  logic signed [20:0] late_lanes_q;
  logic signed [20:0] early_sum_i;
  logic signed [20:0] early_sum_q;
  logic signed [20:0] late_sum_i;
  logic signed [20:0] late_sum_q;
  logic               boundary_register;
  logic               sum_valid;

  assign boundary = segment_offset >= 7'(128 - LANES);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (128 % LANES == 0) begin
        early_lane[l] = 1'b1;
      end else begin
        early_lane[l] = !boundary || ({1'b0, segment_offset} + 8'(l) <= 8'd127);
      end
    end
    early_lanes_i = '0;
    early_lanes_q = '0;
    late_lanes_i = '0;
    late_lanes_q = '0;
    for (int l = 0; l < LANES; l++) begin
      if (early_lane[l]) begin
        early_lanes_i = early_lanes_i + 21'(signed'(product_i[18*l +: 18]));
        early_lanes_q = early_lanes_q + 21'(signed'(product_q[18*l +: 18]));
      end else begin
        late_lanes_i = late_lanes_i + 21'(signed'(product_i[18*l +: 18]));
        late_lanes_q = late_lanes_q + 21'(signed'(product_q[18*l +: 18]));
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= collecting & product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pass_start_estimate) begin
      segment_offset <= '0;
    end else if (collecting && product_valid) begin
      segment_offset <= segment_offset + 7'(LANES);
      boundary_register <= boundary;
      early_sum_i <= early_lanes_i;
      early_sum_q <= early_lanes_q;
      late_sum_i <= late_lanes_i;
      late_sum_q <= late_lanes_q;
    end
  end

  // segment accumulator
  segment_t    accumulator;
  segment_t    segment_sum;
  logic [4:0]  segment_count;
  logic        push_even;
  logic        push_odd;
  logic        fits_pending;

  assign segment_sum.i = accumulator.i + 25'(early_sum_i);
  assign segment_sum.q = accumulator.q + 25'(early_sum_q);
  assign push_even = sum_valid && boundary_register && !segment_count[0];
  assign push_odd = sum_valid && boundary_register && segment_count[0];
  assign last_push = push_odd && segment_count == 5'(SEGMENTS - 1);

  always_ff @(posedge gated_clk) begin
    if (pass_start_estimate) begin
      accumulator <= '0;
      segment_count <= '0;
    end else if (sum_valid) begin
      if (boundary_register) begin
        accumulator.i <= 25'(late_sum_i);
        accumulator.q <= 25'(late_sum_q);
        segment_count <= segment_count + 5'd1;
      end else begin
        accumulator <= segment_sum;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fits_pending <= 1'b0;
    end else begin
      fits_pending <= push_odd;
    end
  end

  // segment store
  // Segments are kept in pairs. An even segment moves the line on and fills the tail, an odd one completes the
  // tail. The fit rotates the whole line once for the correlation and once for the derotation.
  segment_t line_even [PAIRS];
  segment_t line_odd [PAIRS];

  always_ff @(posedge gated_clk) begin
    if (push_even || fit_rotate) begin
      for (int k = 0; k < PAIRS - 1; k++) begin
        line_even[k] <= line_even[k + 1];
        line_odd[k] <= line_odd[k + 1];
      end
      line_even[PAIRS - 1] <= push_even ? segment_sum : line_even[0];
    end
    if (push_odd) begin
      line_odd[PAIRS - 1] <= segment_sum;
    end else if (fit_rotate) begin
      line_odd[PAIRS - 1] <= line_odd[0];
    end
  end

  // block exponent
  logic [13:0] fits_running;
  logic [13:0] fits_all;
  logic [3:0]  exponent;
  logic [3:0]  exponent_next;

  assign fits_all = fits_running & fits(line_even[PAIRS - 1].i) & fits(line_even[PAIRS - 1].q)
                  & fits(line_odd[PAIRS - 1].i) & fits(line_odd[PAIRS - 1].q);

  always_comb begin
    exponent_next = 4'd14;
    for (int n = 13; n >= 0; n--) begin
      if (fits_all[n]) begin
        exponent_next = 4'(n);
      end
    end
  end

  // The divisor 127 E is formed once the energy sum is complete. E is never zero, because in every timing phase
  // one sample of each chip has a tap larger than the sum of its other five, so the zero-gain rule for E = 0
  // needs no logic.
  logic [31:0] divisor;

  always_ff @(posedge gated_clk) begin
    if (pass_start_estimate) begin
      fits_running <= '1;
    end else if (fits_pending) begin
      fits_running <= fits_all;
    end
    if (fitting && fit_cycle == 6'(SHIFT_CYCLE)) begin
      exponent <= exponent_next;
      divisor <= {energy, 7'd0} - 32'(energy);
    end
  end

  // correlation and derotation operands
  // Two complex multipliers take two segments a cycle. For the correlation the pairs are (2k-1, 2k) and
  // (2k, 2k+1), the first multiplier idling for k = 0. For the derotation each takes one segment and its
  // turn-back vector.
  logic     correlate_first;
  operand_t scaled_even;
  operand_t scaled_odd;
  operand_t multiplicand_a;
  operand_t multiplicand_b;
  operand_t multiplier_a;
  operand_t multiplier_b;
  angle_t   angle;

  assign correlate_first = fit_cycle == 6'(CORRELATE_LOAD);
  assign scaled_even = scale_down(line_even[0], exponent);
  assign scaled_odd = scale_down(line_odd[0], exponent);

  always_ff @(posedge gated_clk) begin
    if (correlate_load) begin
      multiplicand_a <= scaled_even;
      multiplicand_b <= scaled_odd;
      multiplier_a <= correlate_first ? '0 : multiplicand_b;
      multiplier_b <= scaled_even;
    end else if (derotate_load) begin
      multiplicand_a <= scaled_even;
      multiplicand_b <= scaled_odd;
      multiplier_a <= unit_vector(angle.angle_15[16:9]);
      multiplier_b <= unit_vector(angle.angle_13[16:9]);
    end
  end

  // fit multiplier
  logic signed [23:0] product_1a;
  logic signed [23:0] product_2a;
  logic signed [23:0] product_3a;
  logic signed [23:0] product_4a;
  logic signed [23:0] product_1b;
  logic signed [23:0] product_2b;
  logic signed [23:0] product_3b;
  logic signed [23:0] product_4b;

  always_ff @(posedge gated_clk) begin
    if (fitting) begin
      product_1a <= multiplicand_a.i * multiplier_a.i;
      product_2a <= multiplicand_a.q * multiplier_a.q;
      product_3a <= multiplicand_a.q * multiplier_a.i;
      product_4a <= multiplicand_a.i * multiplier_a.q;
      product_1b <= multiplicand_b.i * multiplier_b.i;
      product_2b <= multiplicand_b.q * multiplier_b.q;
      product_3b <= multiplicand_b.q * multiplier_b.i;
      product_4b <= multiplicand_b.i * multiplier_b.q;
    end
  end

  // correlation D and derotated sum
  // D takes (1 + 2, 3 - 4) and the derotation (1 - 2, 3 + 4). Negated terms are inverted with their two carries
  // folded into the constant.
  logic               derotating;
  logic               sum_first;
  logic signed [27:0] fit_sum_i;
  logic signed [27:0] fit_sum_q;
  logic signed [27:0] fit_base_i;
  logic signed [27:0] fit_base_q;
  logic signed [27:0] fit_next_i;
  logic signed [27:0] fit_next_q;

  assign derotating = fit_cycle >= 6'(DEROTATE_SUM);
  assign sum_first = fit_cycle == 6'(CORRELATE_SUM) || fit_cycle == 6'(DEROTATE_SUM);
  assign fit_base_i = sum_first ? '0 : fit_sum_i;
  assign fit_base_q = sum_first ? '0 : fit_sum_q;

  assign fit_next_i = fit_base_i + 28'(product_1a) + 28'(product_1b)
                    + (28'(product_2a) ^ {28{derotating}}) + (28'(product_2b) ^ {28{derotating}})
                    + (derotating ? 28'sd2 : 28'sd0);
  assign fit_next_q = fit_base_q + 28'(product_3a) + 28'(product_3b)
                    + (28'(product_4a) ^ {28{~derotating}}) + (28'(product_4b) ^ {28{~derotating}})
                    + (derotating ? 28'sd0 : 28'sd2);

  always_ff @(posedge gated_clk) begin
    if (sum_enable) begin
      fit_sum_i <= fit_next_i;
      fit_sum_q <= fit_next_q;
    end
  end

  // CORDIC
  // The first cycle folds the half-plane flip into turn 0, so x and y are each one signed sum of D_I and D_Q.
  logic signed [29:0] cordic_x;
  logic signed [29:0] cordic_y;
  logic [3:0]         rotation;
  logic               correlation_zero;
  logic               flip;
  logic               first_down;
  logic               negate_q;
  logic               negate_i;
  logic signed [29:0] correlation_i;
  logic signed [29:0] correlation_q;
  logic signed [29:0] shifted_x;
  logic signed [29:0] shifted_y;
  logic               down;
  angle_t             flipped_angle;
  logic               cordic_first;
  logic               cordic_step;

  assign correlation_i = 30'(fit_sum_i);
  assign correlation_q = 30'(fit_sum_q);
  assign flip = fit_sum_i < 0;
  assign first_down = flip ? fit_sum_q > 0 : fit_sum_q < 0;
  assign negate_q = flip ^ first_down;
  assign negate_i = !negate_q;
  assign flipped_angle = flip ? '{angle: 16'h8000, angle_15: 17'h08001, angle_13: 17'h18001}
                              : '{angle: 16'h0000, angle_15: 17'h00001, angle_13: 17'h00001};
  assign shifted_x = cordic_x >>> rotation;
  assign shifted_y = cordic_y >>> rotation;
  assign down = cordic_y < 0;
  assign cordic_first = fitting && fit_cycle == 6'(CORDIC_FIRST);
  assign cordic_step = fitting && fit_cycle > 6'(CORDIC_FIRST) && fit_cycle <= 6'(CORDIC_LAST);

  always_ff @(posedge gated_clk) begin
    if (cordic_first) begin
      cordic_x <= (correlation_i ^ {30{flip}}) + (correlation_q ^ {30{negate_q}}) + {29'd0, flip} + {29'd0, negate_q};
      cordic_y <= (correlation_q ^ {30{flip}}) + (correlation_i ^ {30{negate_i}}) + {29'd0, flip} + {29'd0, negate_i};
      rotation <= 4'd1;
      correlation_zero <= fit_sum_i == '0 && fit_sum_q == '0;
    end else if (cordic_step) begin
      cordic_x <= cordic_x + (shifted_y ^ {30{down}}) + {29'd0, down};
      cordic_y <= cordic_y + (shifted_x ^ {30{!down}}) + {29'd0, !down};
      rotation <= rotation + 4'd1;
    end
  end

  // coarse frequency of the burst
  logic [11:0] frequency_register;

  always_ff @(posedge gated_clk) begin
    if (pass_start_estimate) begin
      frequency_register <= frequency;
    end
  end

  // residual phase step and turn-back angles
  // angle_15 and angle_13 hold 15 phi + 1 and 13 phi + 1, whose bits 16:9 index the turn-back vectors of segments
  // 0 and 1. Each derotation load steps both by -4 phi for the next two segments.
  logic [27:0] phase_extended;
  logic [27:0] phase_centre;

  assign phase_extended = 28'(signed'(angle.angle));
  assign phase_centre = phase_extended + ~(phase_extended << 11) + 28'd2;

  always_ff @(posedge gated_clk) begin
    if (cordic_first) begin
      if (fit_sum_i == '0 && fit_sum_q == '0) begin
        angle <= '{angle: 16'h0000, angle_15: 17'h00001, angle_13: 17'h00001};
      end else begin
        angle <= turn_angle(flipped_angle, first_down, 0);
      end
    end else if (cordic_step && !correlation_zero) begin
      angle <= turn_angle(angle, down, int'(rotation));
    end else if (derotate_load) begin
      angle.angle_15 <= angle.angle_15 - {angle.angle[14:0], 2'b00};
      angle.angle_13 <= angle.angle_13 - {angle.angle[14:0], 2'b00};
    end
    if (fitting && fit_cycle == 6'(DEROTATE_LOAD)) begin
      phase_step <= {{5{frequency_register[11]}}, frequency_register, 6'd0} + 23'(signed'(angle.angle));
      phase_start <= phase_centre[23:1];
    end
  end

  // gain division
  // Restoring division of |Z_s| 2^(sh+8) by 127 E, one quotient bit a cycle. The first cycle also tests for a
  // quotient of 512 or more, which saturates the gain at 511.
  logic               magnitude_cycle;
  logic               divide_first;
  logic               divide_step;
  logic               gain_cycle;
  logic [23:0]        magnitude_i;
  logic [23:0]        magnitude_q;
  logic [36:0]        numerator_i;
  logic [36:0]        numerator_q;
  logic               numerator_bit_i;
  logic               numerator_bit_q;
  logic               negative_i;
  logic               negative_q;
  logic               saturated_i;
  logic               saturated_q;
  logic [31:0]        remainder_i;
  logic [31:0]        remainder_q;
  logic [8:0]         quotient_i;
  logic [8:0]         quotient_q;
  logic [32:0]        dividend_i;
  logic [32:0]        dividend_q;
  logic [32:0]        trial_i;
  logic [32:0]        trial_q;
  logic [9:0]         limited_i;
  logic [9:0]         limited_q;

  assign magnitude_cycle = fitting && fit_cycle == 6'(MAGNITUDE_CYCLE);
  assign divide_first = fitting && fit_cycle == 6'(DIVIDE_FIRST);
  assign divide_step = fitting && fit_cycle > 6'(DIVIDE_FIRST) && fit_cycle <= 6'(DIVIDE_LAST);
  assign gain_cycle = fitting && fit_cycle == 6'(GAIN_CYCLE);
  assign magnitude_i = 24'(fit_sum_i < 0 ? -fit_sum_i : fit_sum_i);
  assign magnitude_q = 24'(fit_sum_q < 0 ? -fit_sum_q : fit_sum_q);
  assign dividend_i = divide_first ? {numerator_i[31:0], numerator_bit_i} : {remainder_i, 1'b0};
  assign dividend_q = divide_first ? {numerator_q[31:0], numerator_bit_q} : {remainder_q, 1'b0};
  assign trial_i = dividend_i - {1'b0, divisor};
  assign trial_q = dividend_q - {1'b0, divisor};
  assign limited_i = saturated_i ? 10'd511 : {1'b0, quotient_i};
  assign limited_q = saturated_q ? 10'd511 : {1'b0, quotient_q};

  always_ff @(posedge gated_clk) begin
    if (magnitude_cycle) begin
      negative_i <= fit_sum_i < 0;
      negative_q <= fit_sum_q < 0;
      numerator_i <= exponent == 4'd0 ? 37'(magnitude_i >> 1) : 37'(magnitude_i) << (exponent - 4'd1);
      numerator_q <= exponent == 4'd0 ? 37'(magnitude_q >> 1) : 37'(magnitude_q) << (exponent - 4'd1);
      numerator_bit_i <= exponent == 4'd0 && magnitude_i[0];
      numerator_bit_q <= exponent == 4'd0 && magnitude_q[0];
    end
    if (divide_first) begin
      saturated_i <= numerator_i >= 37'(divisor);
      saturated_q <= numerator_q >= 37'(divisor);
    end
    if (divide_first || divide_step) begin
      remainder_i <= trial_i[32] ? dividend_i[31:0] : trial_i[31:0];
      remainder_q <= trial_q[32] ? dividend_q[31:0] : trial_q[31:0];
      quotient_i <= {quotient_i[7:0], ~trial_i[32]};
      quotient_q <= {quotient_q[7:0], ~trial_q[32]};
    end
    if (gain_cycle) begin
      gain_i <= negative_i ? -limited_i : limited_i;
      gain_q <= negative_q ? -limited_q : limited_q;
    end
  end

endmodule
