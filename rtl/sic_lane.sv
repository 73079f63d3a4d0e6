module sic_lane
  import sic_pkg::*;
#(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_begin,
  input  logic        pass_subtract,
  input  logic        pass_end,
  input  logic [11:0] frequency,
  input  logic        ahead_advance,
  input  logic [15:0] replica_sample,
  input  logic [22:0] phase_start,
  input  logic [22:0] phase_step,
  input  logic [9:0]  gain_i,
  input  logic [9:0]  gain_q,
  input  logic [15:0] lane_window,
  input  logic        lane_window_valid,
  output logic [15:0] lane_result,
  output logic [13:0] energy_term,
  output logic [17:0] product_i,
  output logic [17:0] product_q,
  output logic        product_valid
);

  // The last issue reaches lane_result four cycles later and product_valid six cycles later.
  localparam int DRAIN_CYCLES = 6;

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

  // {cosine, sine} of n/256 cycles, scaled by 127
  function automatic logic [15:0] unit_vector(input logic [7:0] n);
    logic [7:0] cosine;
    logic [7:0] sine;
    cosine = {1'b0, COSINE[n[5:0]]};
    sine = {1'b0, SINE[n[5:0]]};
    case (n[7:6])
      2'd0: return {cosine, sine};
      2'd1: return {-sine, cosine};
      2'd2: return {-cosine, -sine};
      default: return {sine, -cosine};
    endcase
  endfunction

  // activity and clock gate
  logic       active;
  logic [2:0] drain_count;
  logic       gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (pass_begin) begin
      active <= 1'b1;
    end else if (pass_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (pass_end) begin
      drain_count <= 3'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 3'd1;
    end
  end

  sic_clkgate u_clkgate (
    .clk         (clk),
    .enable      (pass_begin | active | (drain_count != '0)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // pass setup
  logic        subtract_mode;
  logic [11:0] frequency_register;
  logic        setup;

  always_ff @(posedge gated_clk) begin
    if (pass_begin) begin
      subtract_mode <= pass_subtract;
      frequency_register <= frequency;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup <= 1'b0;
    end else begin
      setup <= pass_begin;
    end
  end

  // prime control
  // An estimation pass holds the front of the pipeline for its first two prime advances, because v leaves it
  // two stages before the subtraction product would.
  logic [1:0] skip_count;
  logic       started;
  logic       front_advance;

  assign front_advance = ahead_advance & (skip_count == 2'd0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= 2'd0;
      started <= 1'b0;
    end else if (pass_begin) begin
      skip_count <= pass_subtract ? 2'd0 : 2'd2;
      started <= 1'b0;
    end else if (ahead_advance) begin
      if (skip_count != 2'd0) begin
        skip_count <= skip_count - 2'd1;
      end else begin
        started <= 1'b1;
      end
    end
  end

  // phase accumulator
  // The phase is loaded for pair 0 and is not stepped on the first front advance, which only fills the table
  // stage with a pair that is never used.
  logic [22:0] coarse_step;
  logic [22:0] pass_step;
  logic [22:0] pass_start;
  logic [22:0] phase;
  logic [22:0] phase_increment;

  assign coarse_step = {{5{frequency_register[11]}}, frequency_register, 6'd0};
  assign pass_step = subtract_mode ? phase_step : coarse_step;
  assign pass_start = subtract_mode ? phase_start : 23'd0;

  always_ff @(posedge gated_clk) begin
    if (setup) begin
      phase <= pass_start + 23'(INDEX) * pass_step;
      phase_increment <= 23'(LANES) * pass_step;
    end else if (front_advance && started) begin
      phase <= phase + phase_increment;
    end
  end

  // rotator table
  logic signed [7:0] cosine;
  logic signed [7:0] sine;

  always_ff @(posedge gated_clk) begin
    if (front_advance) begin
      {cosine, sine} <= unit_vector(phase[22:15]);
    end
  end

  // rotator products and energy squares
  logic signed [7:0]  replica_i;
  logic signed [7:0]  replica_q;
  logic signed [15:0] rotate_ic;
  logic signed [15:0] rotate_qs;
  logic signed [15:0] rotate_is;
  logic signed [15:0] rotate_qc;
  logic [12:0]        square_i;
  logic [12:0]        square_q;

  assign replica_i = replica_sample[7:0];
  assign replica_q = replica_sample[15:8];

  // A replica component is at most 90 in magnitude, so each square fits 13 bits.
  always_ff @(posedge gated_clk) begin
    if (front_advance) begin
      rotate_ic <= replica_i * cosine;
      rotate_qs <= replica_q * sine;
      rotate_is <= replica_i * sine;
      rotate_qc <= replica_q * cosine;
      square_i <= 13'(replica_i * replica_i);
      square_q <= 13'(replica_q * replica_q);
    end
  end

  // rotated replica v and energy term
  logic signed [16:0] rotated_sum_i;
  logic signed [16:0] rotated_sum_q;
  logic signed [8:0]  rotated_i;
  logic signed [8:0]  rotated_q;

  assign rotated_sum_i = 17'(rotate_ic) - 17'(rotate_qs) + 17'sd64;
  assign rotated_sum_q = 17'(rotate_is) + 17'(rotate_qc) + 17'sd64;

  always_ff @(posedge gated_clk) begin
    if (front_advance) begin
      rotated_i <= rotated_sum_i[15:7];
      rotated_q <= rotated_sum_q[15:7];
      energy_term <= 14'(square_i) + 14'(square_q);
    end
  end

  // ahead delay line
  // Three free-running stages carry the ahead value from the issue cycle to the window, with its pass type.
  typedef struct packed {
    logic        subtract;
    logic [11:0] value_q;
    logic [11:0] value_i;
  } line_t;

  line_t             line [3];
  logic signed [17:0] combined_i;
  logic signed [17:0] combined_q;

  always_ff @(posedge gated_clk) begin
    if (subtract_mode) begin
      line[0] <= {1'b1, combined_q[11:0], combined_i[11:0]};
    end else begin
      line[0] <= {1'b0, 12'(rotated_q), 12'(rotated_i)};
    end
    line[1] <= line[0];
    line[2] <= line[1];
  end

  // shared complex multiplier
  // Subtraction multiplies v by the gain ahead of the read, estimation multiplies the delayed v by the window
  // after it, so the stage follows ahead_advance in one pass and runs freely in the other.
  logic signed [7:0] window_i;
  logic signed [7:0] window_q;
  logic signed [8:0] operand_v_i;
  logic signed [8:0] operand_v_q;
  logic signed [9:0] operand_b_i;
  logic signed [9:0] operand_b_q;
  logic              multiply_enable;
  logic signed [18:0] product_ii;
  logic signed [18:0] product_qq;
  logic signed [18:0] product_iq;
  logic signed [18:0] product_qi;
  logic              estimate_valid;

  assign window_i = lane_window[7:0];
  assign window_q = lane_window[15:8];
  assign operand_v_i = subtract_mode ? rotated_i : line[2].value_i[8:0];
  assign operand_v_q = subtract_mode ? rotated_q : line[2].value_q[8:0];
  assign operand_b_i = subtract_mode ? gain_i : 10'(window_i);
  assign operand_b_q = subtract_mode ? gain_q : 10'(window_q);
  assign multiply_enable = ~subtract_mode | ahead_advance;

  always_ff @(posedge gated_clk) begin
    if (multiply_enable) begin
      product_ii <= operand_v_i * operand_b_i;
      product_qq <= operand_v_q * operand_b_q;
      product_iq <= operand_v_i * operand_b_q;
      product_qi <= operand_v_q * operand_b_i;
    end
  end

  // product sums
  // Estimation forms w conj(v) = (ii + qq, iq - qi), subtraction forms v G = (ii - qq, iq + qi) rounded by 8 bits.
  // The negated term is inverted and its carry folded into the constant.
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

  assign sum_i = 20'(product_ii) + (20'(product_qq) ^ {20{subtract_mode}}) + (subtract_mode ? 20'sd129 : 20'sd0);
  assign sum_q = 20'(product_iq) + (20'(product_qi) ^ {20{!subtract_mode}}) + (subtract_mode ? 20'sd128 : 20'sd1);

  always_ff @(posedge gated_clk) begin
    if (multiply_enable) begin
      if (subtract_mode) begin
        combined_i <= 18'(signed'(sum_i[19:8]));
        combined_q <= 18'(signed'(sum_q[19:8]));
      end else begin
        combined_i <= sum_i[17:0];
        combined_q <= sum_q[17:0];
      end
    end
  end

  assign product_i = combined_i;
  assign product_q = combined_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      estimate_valid <= lane_window_valid & ~line[2].subtract;
      product_valid <= estimate_valid;
    end
  end

  // subtract and clamp
  // Bit 0 of each clamp comes from an instantiated mux whose negative-saturation input is a tie cell, so the
  // symmetric clamp of revision B1 moves only that tie from LO to HI. The flags and subtract_valid are kept
  // for the B1 clamp status bit.
  (* keep *) logic       subtract_valid;
  (* keep *) logic [1:0] saturation_positive;
  (* keep *) logic [1:0] saturation_negative;
  logic signed [12:0]    difference [2];
  logic [1:0]            negative_tie;
  logic [1:0]            bit0_default;
  logic [1:0]            bit0;
  logic [6:0]            upper [2];

  assign subtract_valid = lane_window_valid & line[2].subtract;
  assign difference[0] = 13'(window_i) - 13'(signed'(line[2].value_i));
  assign difference[1] = 13'(window_q) - 13'(signed'(line[2].value_q));

  for (genvar c = 0; c < 2; c++) begin : g_clamp
    assign saturation_positive[c] = difference[c] > 13'sd127;
    assign saturation_negative[c] = difference[c] < -13'sd127;
    assign bit0_default[c] = saturation_positive[c] | difference[c][0];
    assign upper[c] = saturation_positive[c] ? 7'b0111111 : saturation_negative[c] ? 7'b1000000 : difference[c][7:1];

    (* keep *)
    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (),
      .LO (negative_tie[c])
    );

    sky130_fd_sc_hd__mux2_1 u_bit0 (
      .A0 (bit0_default[c]),
      .A1 (negative_tie[c]),
      .S  (saturation_negative[c]),
      .X  (bit0[c])
    );
  end

  always_ff @(posedge gated_clk) begin
    lane_result <= {upper[1], bit0[1], upper[0], bit0[0]};
  end

endmodule
