module sic_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        cfg_run,
  output logic        cfg_subtract,

  input  logic        drop_event,
  input  logic        format_event,
  input  logic        lost_event,
  input  logic        overrun_event,
  input  logic        expired_event,
  input  logic [1:0]  expired_count_increment,
  input  logic [5:0]  queue_level,
  input  logic [15:0] write_count
);

  localparam logic [7:0] BLOCK_ID = 8'h5c;
  localparam int COUNTERS = 5;
  localparam int CLEARS = 11;

  // clear mask: bits 4:0 status bits 4:0, bit 5 status bit 6, bits 10:6 the counters from DROP_COUNT on
  localparam int CLEAR_CLAMP = 5;
  localparam int CLEAR_COUNT = 6;

  // Handshake registers are reset only while both domains are in reset, so that either reset alone lets a
  // pending transfer finish and never changes a register that the other domain is sampling.
  logic handshake_reset_in;
  logic ring_handshake_rst_n;
  logic core_handshake_rst_n;

  assign handshake_reset_in = ring_rst_n || rst_n;

  sic_rstsync u_ring_handshake_rstsync (
    .clk       (ring_clk),
    .rst_n_in  (handshake_reset_in),
    .test_mode (test_mode),
    .rst_n_out (ring_handshake_rst_n)
  );

  sic_rstsync u_core_handshake_rstsync (
    .clk       (clk),
    .rst_n_in  (handshake_reset_in),
    .test_mode (test_mode),
    .rst_n_out (core_handshake_rst_n)
  );

  // ring domain, west input register
  logic       west_valid;
  logic [7:0] west_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      west_valid <= 1'b0;
      west_data <= '0;
    end else begin
      west_valid <= ring_in_valid;
      west_data <= ring_in_data;
    end
  end

  // frame position and header
  logic [1:0] byte_index;
  logic       frame_execute;
  logic       frame_write;
  logic [7:0] frame_address;
  logic       header;
  logic       request_frame;
  logic       hop_zero;
  logic       data_byte;
  logic       register_write;
  logic       register_read;

  assign header = west_valid && byte_index == 2'd0;
  assign request_frame = !west_data[7];
  assign hop_zero = west_data[5:0] == 6'd0;
  assign data_byte = west_valid && byte_index == 2'd2;
  assign register_write = data_byte && frame_execute && frame_write;
  assign register_read = data_byte && frame_execute && !frame_write;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= '0;
      frame_execute <= 1'b0;
      frame_write <= 1'b0;
      frame_address <= '0;
    end else begin
      if (!west_valid || byte_index == 2'd2) begin
        byte_index <= '0;
      end else begin
        byte_index <= byte_index + 2'd1;
      end
      if (header) begin
        frame_execute <= request_frame && hop_zero;
        frame_write <= !west_data[6];
      end
      if (west_valid && byte_index == 2'd1) begin
        frame_address <= west_data;
      end
    end
  end

  // register file in the ring domain
  logic       ctrl_run;
  logic       ctrl_subtract;
  logic       core_reset_status;
  logic       write_ctrl;
  logic       write_status;
  logic [CLEARS-1:0] write_clear;

  assign write_ctrl = register_write && frame_address == 8'h01;
  assign write_status = register_write && frame_address == 8'h02;

  always_comb begin
    write_clear = '0;
    if (write_status) begin
      write_clear[4:0] = west_data[4:0];
      write_clear[CLEAR_CLAMP] = west_data[6];
    end
    for (int k = 0; k < COUNTERS; k++) begin
      if (register_write && frame_address == 8'(3 + k)) begin
        write_clear[CLEAR_COUNT+k] = 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ctrl_run <= 1'b1;
      ctrl_subtract <= 1'b1;
    end else if (write_ctrl) begin
      ctrl_run <= west_data[0];
      ctrl_subtract <= west_data[1];
    end
  end

  // snapshot as seen by the ring
  logic [4:0]  ring_status;
  (* keep *) logic ring_clamp;
  logic [7:0]  ring_count [COUNTERS];
  logic [5:0]  ring_level;
  logic [15:0] ring_write_count;

  // read data and the east output register
  logic [7:0] read_value;
  logic [7:0] east_next;

  always_comb begin
    case (frame_address)
      8'h00: read_value = BLOCK_ID;
      8'h01: read_value = {6'd0, ctrl_subtract, ctrl_run};
      8'h02: read_value = {1'b0, ring_clamp, core_reset_status, ring_status};
      8'h03: read_value = ring_count[0];
      8'h04: read_value = ring_count[1];
      8'h05: read_value = ring_count[2];
      8'h06: read_value = ring_count[3];
      8'h07: read_value = ring_count[4];
      8'h08: read_value = {2'd0, ring_level};
      8'h09: read_value = ring_write_count[7:0];
      8'h0a: read_value = ring_write_count[15:8];
      default: read_value = 8'd0;
    endcase
  end

  always_comb begin
    east_next = west_data;
    if (header && request_frame) begin
      east_next = hop_zero ? 8'h80 : {west_data[7:6], west_data[5:0] - 6'd1};
    end else if (register_read) begin
      east_next = read_value;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= west_valid;
      ring_out_data <= east_next;
    end
  end

  // core alive, seen by the ring
  logic core_alive;
  logic core_alive_ring;
  logic core_alive_before;
  logic core_down_record;

  sic_sync u_core_alive_sync (
    .clk   (ring_clk),
    .rst_n (ring_handshake_rst_n),
    .d     (core_alive),
    .q     (core_alive_ring)
  );

  // A core reset that ends while the ring is in reset is recorded here and moved into CORE_RESET once the
  // ring is out of reset.
  always_ff @(posedge ring_clk or negedge ring_handshake_rst_n) begin
    if (!ring_handshake_rst_n) begin
      core_down_record <= 1'b1;
    end else begin
      core_down_record <= !core_alive_ring || (core_down_record && !ring_rst_n);
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_reset_status <= 1'b0;
      core_alive_before <= 1'b1;
    end else begin
      core_reset_status <= !core_alive_ring || core_down_record || (core_reset_status && !(write_status && west_data[5]));
      core_alive_before <= core_alive_ring;
    end
  end

  // update transfer, ring side
  logic              config_dirty;
  logic [CLEARS-1:0] clear_pending;
  logic              update_request;
  logic              update_ack;
  logic              update_ack_ring;
  logic              update_start;
  logic              update_end;
  logic              update_want;
  logic [1:0]        config_next;
  logic [1:0]        update_config;
  logic [CLEARS-1:0] update_clear;

  sic_sync u_update_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_handshake_rst_n),
    .d     (update_ack),
    .q     (update_ack_ring)
  );

  assign config_next = write_ctrl ? west_data[1:0] : {ctrl_subtract, ctrl_run};
  assign update_want = config_dirty || write_ctrl || clear_pending != '0 || write_clear != '0;
  assign update_start = ring_rst_n && update_want && !update_request && !update_ack_ring;
  assign update_end = update_request && update_ack_ring;

  // config_dirty comes out of reset set, so that the reset values reach the core after a ring reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_dirty <= 1'b1;
    end else begin
      config_dirty <= (core_alive_ring && !core_alive_before) || (!update_start && (config_dirty || write_ctrl));
    end
  end

  // A clear that has been answered on the ring waits here for a transfer, and a ring reset alone keeps it, so
  // that it still reaches the core after the reload.
  always_ff @(posedge ring_clk or negedge ring_handshake_rst_n) begin
    if (!ring_handshake_rst_n) begin
      clear_pending <= '0;
    end else begin
      clear_pending <= update_start ? '0 : (clear_pending | write_clear);
    end
  end

  // The clear mask is emptied when the core has taken it, so a transfer can never carry a clear twice.
  always_ff @(posedge ring_clk or negedge ring_handshake_rst_n) begin
    if (!ring_handshake_rst_n) begin
      update_request <= 1'b0;
      update_config <= 2'b11;
      update_clear <= '0;
    end else if (update_start) begin
      update_request <= 1'b1;
      update_config <= config_next;
      update_clear <= clear_pending | write_clear;
    end else if (update_end) begin
      update_request <= 1'b0;
      update_clear <= '0;
    end
  end

  // snapshot transfer, ring side, always running
  logic snapshot_request;
  logic snapshot_ack;
  logic snapshot_ack_ring;
  logic snapshot_capture;

  sic_sync u_snapshot_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_handshake_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_ring)
  );

  assign snapshot_capture = snapshot_request && snapshot_ack_ring;

  always_ff @(posedge ring_clk or negedge ring_handshake_rst_n) begin
    if (!ring_handshake_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (!snapshot_request && !snapshot_ack_ring) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_capture) begin
      snapshot_request <= 1'b0;
    end
  end

  logic [4:0]  core_status_held;
  (* keep *) logic core_clamp_held;
  logic [7:0]  core_count_held [COUNTERS];
  logic [5:0]  core_level_held;
  logic [15:0] core_write_count_held;

  always_ff @(posedge ring_clk or negedge ring_handshake_rst_n) begin
    if (!ring_handshake_rst_n) begin
      ring_status <= '0;
      ring_clamp <= 1'b0;
      for (int k = 0; k < COUNTERS; k++) begin
        ring_count[k] <= '0;
      end
      ring_level <= '0;
      ring_write_count <= '0;
    end else if (snapshot_capture) begin
      ring_status <= core_status_held;
      ring_clamp <= core_clamp_held;
      for (int k = 0; k < COUNTERS; k++) begin
        ring_count[k] <= core_count_held[k];
      end
      ring_level <= core_level_held;
      ring_write_count <= core_write_count_held;
    end
  end

  // core domain, update transfer
  logic              update_request_core;
  logic              update_load;
  logic [CLEARS-1:0] clear_mask;
  logic              clear_apply;
  logic [CLEARS-1:0] clear_now;

  sic_sync u_update_request_sync (
    .clk   (clk),
    .rst_n (core_handshake_rst_n),
    .d     (update_request),
    .q     (update_request_core)
  );

  assign update_load = update_request_core && !update_ack;

  always_ff @(posedge clk or negedge core_handshake_rst_n) begin
    if (!core_handshake_rst_n) begin
      update_ack <= 1'b0;
    end else begin
      update_ack <= update_request_core;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run <= 1'b1;
      cfg_subtract <= 1'b1;
      clear_mask <= '0;
      clear_apply <= 1'b0;
      core_alive <= 1'b0;
    end else begin
      if (update_load) begin
        cfg_run <= update_config[0];
        cfg_subtract <= update_config[1];
        clear_mask <= update_clear;
      end
      clear_apply <= update_load;
      core_alive <= 1'b1;
    end
  end

  assign clear_now = clear_apply ? clear_mask : '0;

  // decoded clear of the reserved clamp bit, kept for the B1 sticky flip-flop
  (* keep *) logic clamp_clear;

  assign clamp_clear = clear_now[CLEAR_CLAMP];

  // sticky status and saturating counters
  logic [4:0] status_event;
  logic [4:0] core_status;
  logic [1:0] count_increment [COUNTERS];
  logic [7:0] core_count [COUNTERS];

  assign status_event = {expired_event, overrun_event, lost_event, format_event, drop_event};

  always_comb begin
    for (int k = 0; k < COUNTERS - 1; k++) begin
      count_increment[k] = {1'b0, status_event[k]};
    end
    count_increment[COUNTERS-1] = expired_count_increment;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_status <= '0;
      for (int k = 0; k < COUNTERS; k++) begin
        core_count[k] <= '0;
      end
    end else begin
      core_status <= status_event | (core_status & ~clear_now[4:0]);
      for (int k = 0; k < COUNTERS; k++) begin
        if (clear_now[CLEAR_COUNT+k]) begin
          core_count[k] <= 8'(count_increment[k]);
        end else if ({1'b0, core_count[k]} + 9'(count_increment[k]) > 9'd255) begin
          core_count[k] <= 8'd255;
        end else begin
          core_count[k] <= core_count[k] + 8'(count_increment[k]);
        end
      end
    end
  end

  // core domain, snapshot transfer
  logic snapshot_request_core;
  logic snapshot_load;

  sic_sync u_snapshot_request_sync (
    .clk   (clk),
    .rst_n (core_handshake_rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_core)
  );

  assign snapshot_load = snapshot_request_core && !snapshot_ack;

  always_ff @(posedge clk or negedge core_handshake_rst_n) begin
    if (!core_handshake_rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request_core;
    end
  end

  // The clamp bit of revision A0 reads as a tie cell, so revision B1 can drive it from a spare flip-flop.
  (* keep *) logic clamp_tie;

  (* keep *) sky130_fd_sc_hd__conb_1 u_clamp_tie (
    .HI (),
    .LO (clamp_tie)
  );

  // held snapshot, with no reset so that a core reset cannot change it under the ring's capture
  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      core_status_held <= core_status;
      core_clamp_held <= clamp_tie;
      for (int k = 0; k < COUNTERS; k++) begin
        core_count_held[k] <= core_count[k];
      end
      core_level_held <= queue_level;
      core_write_count_held <= write_count;
    end
  end

endmodule
