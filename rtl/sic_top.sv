module sic_top
  import sic_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_sync,
  input  logic [31:0] in_data,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  input  logic        sym_valid,
  input  logic        sym_last,
  input  logic [31:0] sym_data,
  output logic        sym_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int CHIPS = LANES / 2;
  localparam int SLOTS = (CHIPS + 1) / 2;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ring_reset_n;

  sic_rstsync u_core_rstsync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  sic_rstsync u_ring_rstsync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // configuration and status
  logic       cfg_run;
  logic       cfg_subtract;
  logic       drop_event;
  logic       format_event;
  logic       lost_event;
  logic       overrun_event;
  logic       expired_event;
  logic [1:0] expired_count_increment;
  logic [5:0] queue_level;

  // sample intake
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
    .rst_n               (core_rst_n),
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

  sic_symq u_symq (
    .clk          (clk),
    .rst_n        (core_rst_n),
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

  // configuration ring
  sic_ring u_ring (
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_reset_n),
    .clk                     (clk),
    .rst_n                   (core_rst_n),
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

  // scheduler
  logic                        pass_begin;
  logic                        pass_subtract;
  logic                        ahead_advance;
  logic                        issue;
  logic                        pass_end;
  logic                        fit_done;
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

  sic_sched #(.LANES(LANES)) u_sched (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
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

  // datapath
  logic [LANES*16-1:0] replica;
  logic [LANES*16-1:0] lane_window;
  logic                lane_window_valid;
  logic [LANES*16-1:0] lane_result;
  logic [LANES*14-1:0] energy_term;
  logic [LANES*18-1:0] product_i;
  logic [LANES*18-1:0] product_q;
  logic [LANES-1:0]    product_valid;
  logic [9:0]          gain_i;
  logic [9:0]          gain_q;
  logic [22:0]         phase_start;
  logic [22:0]         phase_step;

  sic_replica #(.LANES(LANES)) u_replica (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pass_begin    (pass_begin),
    .pass_subtract (pass_subtract),
    .seed          (rec_seed),
    .phase         (rec_phase),
    .symbols       (rec_symbols),
    .ahead_advance (ahead_advance),
    .replica       (replica)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    sic_lane #(.LANES(LANES), .INDEX(i)) u_lane (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .pass_begin        (pass_begin),
      .pass_subtract     (pass_subtract),
      .pass_end          (pass_end),
      .frequency         (rec_freq),
      .ahead_advance     (ahead_advance),
      .replica_sample    (replica[16*i +: 16]),
      .phase_start       (phase_start),
      .phase_step        (phase_step),
      .gain_i            (gain_i),
      .gain_q            (gain_q),
      .lane_window       (lane_window[16*i +: 16]),
      .lane_window_valid (lane_window_valid),
      .lane_result       (lane_result[16*i +: 16]),
      .energy_term       (energy_term[14*i +: 14]),
      .product_i         (product_i[18*i +: 18]),
      .product_q         (product_q[18*i +: 18]),
      .product_valid     (product_valid[i])
    );
  end

  sic_estim #(.LANES(LANES)) u_estim (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pass_begin    (pass_begin),
    .pass_subtract (pass_subtract),
    .frequency     (rec_freq),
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

  // window banks and spine
  logic [BANKS-1:0][SLOTS-1:0][31:0] pass_chain;
  logic [BANKS-1:0][31:0]            ro_chain;
  logic [1:0][SLOTS-1:0][31:0]       pass_word;
  logic [1:0][31:0]                  ro_word;
  logic [1:0][SLOTS-1:0][31:0] write_data;
  logic [1:0]                  intake_bus_valid;
  logic [1:0][1:0]             intake_bus_bank;
  logic [1:0][8:0]             intake_bus_address;
  logic [1:0][15:0]            intake_bus_data;
  logic [63:0]                 ro_data;
  logic                        ro_data_valid;

  sic_spine #(.LANES(LANES)) u_spine (
    .clk                (clk),
    .rst_n              (core_rst_n),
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

  // Even banks sit in the west half and odd banks in the east half, each on its own half of the spine. The bank
  // select runs from the outer end of each half to the hub: B0 to B6 in the west, B7 to B1 in the east.
  assign pass_word[0] = pass_chain[BANKS - 2];
  assign pass_word[1] = pass_chain[1];
  assign ro_word[0] = ro_chain[BANKS - 2];
  assign ro_word[1] = ro_chain[1];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic        csb0;
    logic        web0;
    logic [3:0]  wmask0;
    logic [8:0]  addr0;
    logic [31:0] din0;
    logic [31:0] dout0;
    logic        csb1;
    logic [8:0]  addr1;
    logic [31:0] dout1;
    logic [SLOTS-1:0][31:0] pass_chain_in;
    logic [31:0]            ro_chain_in;
    logic [31:0]            read_word;
    logic [SLOTS-1:0]       read_pass;
    logic                   read_ro;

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
      .rst_n           (core_rst_n),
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

  // read-out
  sic_readout u_readout (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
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

endmodule
