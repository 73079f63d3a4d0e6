include = "signoff/sic.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sic/synth.v"
odb = "build/sic/final.odb"
gds = "build/sic/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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
