include = ["signoff/sic.limits.toml", "signoff/sic_common.toml"]
design = "eco/design_b1.json"
patience = 4

# revision B1: the patched RTL's synthesis, and the ECO of A0's final database (flow/eco.mk)
[files]
synth = "build/b1/synth.v"
odb = "build/b1/final.odb"
gds = "build/b1/final.gds"

# B1 rewires spare and tie cells of A0 in metal only: no cell is added, moved or resized, and the cells, their places
# and the fill are A0's. The snapshot's tie is left with no connection, which the check counts in cells_removed
# (1), while its placement item finds every cell of the start in place.
[frozen]
start = "build/sic/final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision B1 is a metal-only change of the A0 routed database"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
