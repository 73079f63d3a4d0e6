include = "signoff/sic.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sic/synth.v"
odb = "build/sic/final.odb"
gds = "build/sic/final.gds"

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

# The SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit can drive; these pins are held to
# the constraints' own maximum transition instead.
[[timing.macro_pin]]
name = ["g_bank*.u_sram.u_macro/addr0*", "g_bank*.u_sram.u_macro/addr1*", "g_bank*.u_sram.u_macro/wmask0*",
        "u_symq.u_buffer.u_macro/addr0*", "u_symq.u_buffer.u_macro/addr1*", "u_symq.u_buffer.u_macro/wmask0*"]
reason = "the macro view's 0.04 ns limit on addr0, addr1 and wmask0 is below any driver's output slew"
