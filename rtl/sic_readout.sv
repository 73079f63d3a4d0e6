module sic_readout
  import sic_pkg::*;
#(
  parameter int LATENCY = RO_LATENCY
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ro_start,
  input  logic [15:0] ro_chip,
  input  logic [10:0] ro_beats,
  input  logic        ro_reject,

  output logic        ro_request,
  output logic [15:0] ro_request_chip,
  input  logic        ro_grant,
  input  logic        ro_overrun,
  input  logic [63:0] ro_data,
  input  logic        ro_data_valid,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  output logic        ro_busy,
  output logic        ro_pending,
  output logic [15:0] ro_next_chip,
  output logic        overrun_event
);

  // The FIFO holds every beat granted and not yet in the output register, so it needs the read latency plus
  // the cycle into the FIFO and the cycle out of it to keep one beat a cycle.
  localparam int DEPTH = 1 << $clog2(LATENCY + 2);
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  // clock gate, open while any beat is owed
  logic gated_clk;
  logic active;
  logic owed;
  logic clock_enable;

  assign clock_enable = ro_start || active || owed || res_valid;

  sic_clkgate u_clkgate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // beat issue
  logic [10:0]             beats_left;
  logic                    rejected;
  logic [POINTER_BITS-1:0] grant_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] outstanding;
  logic                    room;
  logic                    self_grant;
  logic                    read_grant;
  logic                    beat_issued;
  logic                    zero_beat;

  assign outstanding = grant_pointer - read_pointer;
  assign owed = outstanding != '0;
  assign room = outstanding != POINTER_BITS'(DEPTH);
  assign ro_request = active && !rejected && room;
  assign self_grant = active && rejected && room;
  assign read_grant = ro_request && ro_grant;
  assign beat_issued = read_grant || self_grant;
  assign zero_beat = self_grant || (read_grant && ro_overrun);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      rejected <= 1'b0;
      beats_left <= '0;
      ro_request_chip <= '0;
      grant_pointer <= '0;
      overrun_event <= 1'b0;
    end else begin
      overrun_event <= zero_beat;
      if (ro_start) begin
        active <= ro_beats != '0;
        rejected <= ro_reject;
        beats_left <= ro_beats;
        ro_request_chip <= ro_chip;
      end else if (beat_issued) begin
        active <= beats_left != 11'd1;
        beats_left <= beats_left - 11'd1;
        ro_request_chip <= ro_request_chip + 16'd2;
      end
      if (beat_issued) begin
        grant_pointer <= grant_pointer + 1'b1;
      end
    end
  end

  assign ro_busy = active;
  assign ro_pending = active || owed || res_valid;
  assign ro_next_chip = ro_request_chip;

  // zero beats travel beside the reads
  logic [LATENCY-1:0] zero_line;
  logic               push;
  logic               push_zero;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_line <= '0;
    end else begin
      zero_line <= {zero_line[LATENCY-2:0], zero_beat};
    end
  end

  assign push_zero = zero_line[LATENCY-1];
  assign push = ro_data_valid || push_zero;

  // FIFO
  logic [63:0] entry [DEPTH];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i)) begin
        entry[i] <= push_zero ? 64'd0 : ro_data;
      end
    end
  end

  // output register, with the read pointer on the same enable so that nothing else sees res_ready
  logic output_enable;
  logic stored;

  assign output_enable = !res_valid || res_ready;
  assign stored = write_pointer != read_pointer;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      read_pointer <= '0;
    end else if (output_enable) begin
      res_valid <= stored;
      if (stored) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (output_enable) begin
      res_data <= entry[read_pointer[INDEX_BITS-1:0]];
    end
  end

endmodule
