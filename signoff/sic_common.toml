# settings of both revisions, A0 and B1

# the run-time LEF copies that the route stage reads: the kit's LEFs with a gate area on every input pin, which
# they lack, so that the antenna check sees the nets into the SRAMs (flow/back.mk)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sic/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/sic/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/sic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sic_capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# clock, reset and static test inputs in func: the board drives them as it drives the data ports
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ring_clk"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# scan ports in func carry nothing while scan_en is low, and keep the test modes' 10 ns budget, driver and load
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# The SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit can drive; these pins are held to
# the constraints' own maximum transition instead.
[[timing.macro_pin]]
name = ["g_bank*.u_sram.u_macro/addr0*", "g_bank*.u_sram.u_macro/addr1*", "g_bank*.u_sram.u_macro/wmask0*",
        "u_symq.u_buffer.u_macro/addr0*", "u_symq.u_buffer.u_macro/addr1*", "u_symq.u_buffer.u_macro/wmask0*"]
reason = "the macro view's 0.04 ns limit on addr0, addr1 and wmask0 is below any driver's output slew"

# Clock-domain crossings, all inside sic_ring (doc/clocking.rst, Crossings). The entries follow the check's own
# listing of the netlist after the clock-tree stage.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snapshot_ack_reg", "u_ring.snapshot_request_reg", "u_ring.update_ack_reg", "u_ring.update_request_reg",
        "u_ring.core_alive_reg"]
reason = "request and acknowledge of the four-phase update and snapshot handshakes, and the core-alive flag, each into a two-stage sic_sync of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_write_count_held[*]_reg", "u_ring.core_status_held[*]_reg", "u_ring.core_level_held[*]_reg",
        "u_ring.core_count_held[*][*]_reg", "u_ring.core_clamp_held_reg"]
reason = "status snapshot held in the core domain while the snapshot request is pending; the ring loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.update_clear[*]_reg", "u_ring.update_config[*]_reg"]
reason = "configuration and clear mask held in the ring domain while the update request is pending; the core loads them on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through its domain's two-stage sic_rstsync"

[[crossing]]
scheme = "reset"
from = ["u_core_rstsync.sync_stage2_reg", "u_ring_rstsync.sync_stage2_reg"]
modes = ["func"]
reason = "the handshake registers are reset only while both domains are in reset: each domain's synchronized reset reaches the other domain's handshake reset synchronizer, which releases through two stages"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "in capture, test_mode bypasses the reset synchronizers and the tester holds both reset ports inactive, so they are static"
