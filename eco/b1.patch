--- a/rtl/sic_lane.sv
+++ b/rtl/sic_lane.sv
@@ -23,7 +23,8 @@
   output logic [13:0] energy_term,
   output logic [17:0] product_i,
   output logic [17:0] product_q,
-  output logic        product_valid
+  output logic        product_valid,
+  output logic        clamp_event
 );
 
   // The last issue reaches lane_result four cycles later and product_valid six cycles later.
@@ -306,9 +307,9 @@
   end
 
   // subtract and clamp
-  // Bit 0 of each clamp comes from an instantiated mux whose negative-saturation input is a tie cell, so the
-  // symmetric clamp of revision B1 moves only that tie from LO to HI. The flags and subtract_valid are kept
-  // for the B1 clamp status bit.
+  // Bit 0 of each clamp comes from an instantiated mux whose negative-saturation input is the HI pin of a tie
+  // cell, which makes the clamp symmetric at plus and minus 127. The clamp event cells are spares of the A0
+  // database, so they are written as instances.
   (* keep *) logic       subtract_valid;
   (* keep *) logic [1:0] saturation_positive;
   (* keep *) logic [1:0] saturation_negative;
@@ -317,6 +318,9 @@
   logic [1:0]            bit0_default;
   logic [1:0]            bit0;
   logic [6:0]            upper [2];
+  logic [1:0]            clamp_none;
+  logic                  clamp_any;
+  logic                  clamp_seen;
 
   assign subtract_valid = lane_window_valid & line[2].subtract;
   assign difference[0] = 13'(window_i) - 13'(signed'(line[2].value_i));
@@ -330,8 +334,8 @@
 
     (* keep *)
     sky130_fd_sc_hd__conb_1 u_tie (
-      .HI (),
-      .LO (negative_tie[c])
+      .HI (negative_tie[c]),
+      .LO ()
     );
 
     sky130_fd_sc_hd__mux2_1 u_bit0 (
@@ -340,10 +344,41 @@
       .S  (saturation_negative[c]),
       .X  (bit0[c])
     );
+
+    sky130_fd_sc_hd__nor2_1 u_clamp_none (
+      .A (saturation_positive[c]),
+      .B (saturation_negative[c]),
+      .Y (clamp_none[c])
+    );
   end
 
   always_ff @(posedge gated_clk) begin
     lane_result <= {upper[1], bit0[1], upper[0], bit0[0]};
   end
 
+  // clamp event
+  // The flags settle late in the cycle, so the event is registered here, two gates and a mux after them, and
+  // the lanes are combined only after the flip-flop.
+  sky130_fd_sc_hd__nand2_1 u_clamp_any (
+    .A (clamp_none[0]),
+    .B (clamp_none[1]),
+    .Y (clamp_any)
+  );
+
+  sky130_fd_sc_hd__mux2_1 u_clamp_valid (
+    .A0 (1'b0),
+    .A1 (clamp_any),
+    .S  (subtract_valid),
+    .X  (clamp_seen)
+  );
+
+  sky130_fd_sc_hd__sdfrtp_1 u_clamp_event (
+    .CLK     (clk),
+    .D       (clamp_seen),
+    .SCD     (1'b0),
+    .SCE     (1'b0),
+    .RESET_B (rst_n),
+    .Q       (clamp_event)
+  );
+
 endmodule
--- a/rtl/sic_ring.sv
+++ b/rtl/sic_ring.sv
@@ -19,6 +19,7 @@
   input  logic        overrun_event,
   input  logic        expired_event,
   input  logic [1:0]  expired_count_increment,
+  input  logic [3:0]  clamp_event,
   input  logic [5:0]  queue_level,
   input  logic [15:0] write_count
 );
@@ -377,7 +378,7 @@
 
   assign clear_now = clear_apply ? clear_mask : '0;
 
-  // decoded clear of the reserved clamp bit, kept for the B1 sticky flip-flop
+  // decoded clear of the clamp bit
   (* keep *) logic clamp_clear;
 
   assign clamp_clear = clear_now[CLEAR_CLAMP];
@@ -417,6 +418,57 @@
     end
   end
 
+  // sticky clamp bit
+  // Built from instances because every cell of it is a spare of the A0 database. An event in the cycle of a
+  // clear sets the bit again, as for the other sticky bits.
+  logic clamp_none_01;
+  logic clamp_none_23;
+  logic clamp_any;
+  logic clamp_kept;
+  logic clamp_next;
+  logic clamp_status;
+
+  sky130_fd_sc_hd__nor2_1 u_clamp_none_01 (
+    .A (clamp_event[0]),
+    .B (clamp_event[1]),
+    .Y (clamp_none_01)
+  );
+
+  sky130_fd_sc_hd__nor2_1 u_clamp_none_23 (
+    .A (clamp_event[2]),
+    .B (clamp_event[3]),
+    .Y (clamp_none_23)
+  );
+
+  sky130_fd_sc_hd__nand2_1 u_clamp_lanes (
+    .A (clamp_none_01),
+    .B (clamp_none_23),
+    .Y (clamp_any)
+  );
+
+  sky130_fd_sc_hd__mux2_1 u_clamp_keep (
+    .A0 (clamp_status),
+    .A1 (1'b0),
+    .S  (clamp_clear),
+    .X  (clamp_kept)
+  );
+
+  sky130_fd_sc_hd__mux2_1 u_clamp_set (
+    .A0 (clamp_kept),
+    .A1 (1'b1),
+    .S  (clamp_any),
+    .X  (clamp_next)
+  );
+
+  sky130_fd_sc_hd__sdfrtp_1 u_clamp_status (
+    .CLK     (clk),
+    .D       (clamp_next),
+    .SCD     (1'b0),
+    .SCE     (1'b0),
+    .RESET_B (rst_n),
+    .Q       (clamp_status)
+  );
+
   // core domain, snapshot transfer
   logic snapshot_request_core;
   logic snapshot_load;
@@ -438,19 +490,17 @@
     end
   end
 
-  // The clamp bit of revision A0 reads as a tie cell, so revision B1 can drive it from a spare flip-flop.
-  (* keep *) logic clamp_tie;
-
+  // A0 read the clamp bit from this tie, which stays in place, unconnected, because B1 removes no cell.
   (* keep *) sky130_fd_sc_hd__conb_1 u_clamp_tie (
     .HI (),
-    .LO (clamp_tie)
+    .LO ()
   );
 
   // held snapshot, with no reset so that a core reset cannot change it under the ring's capture
   always_ff @(posedge clk) begin
     if (snapshot_load) begin
       core_status_held <= core_status;
-      core_clamp_held <= clamp_tie;
+      core_clamp_held <= clamp_status;
       for (int k = 0; k < COUNTERS; k++) begin
         core_count_held[k] <= core_count[k];
       end
--- a/rtl/sic_top.sv
+++ b/rtl/sic_top.sv
@@ -66,6 +66,7 @@
   logic       expired_event;
   logic [1:0] expired_count_increment;
   logic [5:0] queue_level;
+  logic [LANES-1:0] clamp_event;
 
   // sample intake
   logic        intake_valid;
@@ -144,6 +145,7 @@
     .overrun_event           (overrun_event),
     .expired_event           (expired_event),
     .expired_count_increment (expired_count_increment),
+    .clamp_event             (clamp_event),
     .queue_level             (queue_level),
     .write_count             (write_count)
   );
@@ -282,7 +284,8 @@
       .energy_term       (energy_term[14*i +: 14]),
       .product_i         (product_i[18*i +: 18]),
       .product_q         (product_q[18*i +: 18]),
-      .product_valid     (product_valid[i])
+      .product_valid     (product_valid[i]),
+      .clamp_event       (clamp_event[i])
     );
   end
 
--- a/tb/sic_tb.sv
+++ b/tb/sic_tb.sv
@@ -25,6 +25,7 @@
   localparam logic [7:0] OVERRUN = 8'h08;
   localparam logic [7:0] EXPIRED = 8'h10;
   localparam logic [7:0] CORE_RESET = 8'h20;
+  localparam logic [7:0] CLAMP = 8'h40;
 
   localparam logic [7:0] BLOCK_ID = 8'h5C;
   localparam logic [7:0] CTRL_RESET = 8'h03;
@@ -754,9 +755,17 @@
     ring_release();
   endtask
 
+  // The bench does not model the residual of its own bursts, so CLAMP is left unchecked from such a burst until
+  // the next clear of every bit or core reset.
+  bit clamp_unknown = 1'b0;
+
   task automatic expect_register(logic [7:0] address, logic [7:0] expected, string what);
     logic [7:0] value;
     ring_read(address, value);
+    if (address == STATUS && clamp_unknown) begin
+      value &= ~CLAMP;
+      expected &= ~CLAMP;
+    end
     check_equal(value, expected, $sformatf("%s (register 0x%02h)", what, address));
   endtask
 
@@ -771,6 +780,7 @@
       ring_write(8'(address), 8'h00);
     ring_cycles(13);
     zero_beats_total = 0;
+    clamp_unknown = 1'b0;
   endtask
 
   task automatic expect_counters(logic [7:0] status, int drops, int formats, int lost, int overruns, int expired,
@@ -815,6 +825,7 @@
 
   function automatic void burst_words(output logic [31:0] words[$], input int start, int code_seed, int frequency,
                                       int phase);
+    clamp_unknown = 1'b1;
     words.delete();
     words.push_back({2'd0, 3'd0, 11'd0, 16'(start)});
     words.push_back({2'd0, 2'(phase), 12'(frequency), 16'(code_seed)});
@@ -897,6 +908,7 @@
 
   task automatic core_reset_begin(bit keep_words = 1'b0);
     rst_n = 1'b0;
+    clamp_unknown = 1'b0;
     core_reset_time = $realtime;
     core_resets++;
     flush_core_expectations();
@@ -1031,6 +1043,10 @@
   localparam int CONTROL_READY = 4;
   localparam int CONTROL_HOLD = 5;
   localparam int CONTROL_WAIT = 6;
+  localparam int CONTROL_STATUS = 7;
+  localparam int CONTROL_CLEAR = 8;
+
+  localparam string CASE_FOLDER = "tests/cases/b1";
 
   logic [63:0] file_entries [0:16383];
   logic [63:0] file_beats [0:65535];
@@ -1048,19 +1064,19 @@
   task automatic load_case(string name);
     logic [31:0] words [0:65536];
     string path;
-    path = $sformatf("tests/cases/%s_intake.hex", name);
+    path = $sformatf("%s/%s_intake.hex", CASE_FOLDER, name);
     $readmemh(path, words);
     file_word_count = int'(words[0]);
     for (int n = 0; n < file_word_count; n++)
       file_words[n] = words[n + 1];
-    path = $sformatf("tests/cases/%s_records.hex", name);
+    path = $sformatf("%s/%s_records.hex", CASE_FOLDER, name);
     $readmemh(path, file_entries);
     file_entry_count = int'(file_entries[0]);
-    path = $sformatf("tests/cases/%s_beats.hex", name);
+    path = $sformatf("%s/%s_beats.hex", CASE_FOLDER, name);
     $readmemh(path, file_beats);
     file_beat_count = int'(file_beats[0]);
     file_beat_next = 1;
-    path = $sformatf("tests/cases/%s_registers.hex", name);
+    path = $sformatf("%s/%s_registers.hex", CASE_FOLDER, name);
     $readmemh(path, file_registers);
     if (file_word_count == 0 || file_entry_count == 0)
       finish_run($sformatf("vector case %s is missing or empty", name));
@@ -1094,6 +1110,17 @@
             hold_for = int'(word[11:0]);
           end
           CONTROL_WAIT: core_cycles(int'(word[23:0]));
+          CONTROL_STATUS: begin
+            wait_symbols_sent();
+            wait_beats_drained();
+            settle();
+            expect_register(STATUS, word[7:0],
+                            $sformatf("STATUS at entry %0d of the case, chip %0d", n, release_chip));
+          end
+          CONTROL_CLEAR: begin
+            ring_write(STATUS, word[7:0]);
+            ring_cycles(13);
+          end
           default: fail($sformatf("bench fault: unknown control entry 0x%08h", word));
         endcase
         continue;
@@ -2430,6 +2457,27 @@
     expect_counters(CORE_RESET | LOST, 0, 0, 1, 0, 0, "after both resets in test mode");
   endtask
 
+  // CLAMP across bursts that clamp and that do not, its clears, and each reset alone
+  task automatic test_clamp();
+    logic [7:0] status;
+    run_vector_case("clamp", 10);
+    check_case_registers("clamp");
+    status = file_registers[1][7:0];
+    check((status & CLAMP) != 0, "bench fault: the vector case clamp ends with CLAMP clear");
+
+    ring_reset_begin();
+    ring_cycles(8);
+    ring_reset_end();
+    ring_cycles(2);
+    settle();
+    expect_register(STATUS, status & ~CORE_RESET, "STATUS after ring_rst_n with CLAMP set");
+
+    core_reset_pulse();
+    resync();
+    settle();
+    expect_register(STATUS, CORE_RESET | LOST, "STATUS after rst_n with CLAMP set");
+  endtask
+
   // chip count moved on under records in flight
 
   task automatic wait_presented(int id);
@@ -2866,6 +2914,7 @@
       "resets": limit = 600000.0 * clock_period;
       "ring": limit = 40000.0 * clock_period;
       "dsp": limit = 400000.0 * clock_period;
+      "clamp": limit = 300000.0 * clock_period;
       "realign": limit = 1200000.0 * clock_period;
       "clear_reset": limit = 150000.0 * clock_period;
       "held": limit = 120000.0 * clock_period;
@@ -2945,6 +2994,14 @@
       end_test();
     end
   end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "clamp") begin
+      test_clamp();
+      end_test();
+    end
+  end
 
   initial begin
     wait (test_started);
