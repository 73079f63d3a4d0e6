#!/usr/bin/env python3
# Cells whose npc breaks npc.2 (0.27 um) when they abut conb_1: every cell of the kit is set west and east of the
# tie in both mirror images about the y axis, and the merged npc of the pair is checked for spacing. Prints the
# table of flow/back_common.tcl (tie_neighbours): each cell with the image that breaks the rule west of the tie.
import os
import re
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd")
tie = "conb_1"
spacing_nm = 270

with open(os.path.join(kit, "lef/sky130_fd_sc_hd.lef")) as handle:
    lef = handle.read()
widths = {m.group(1): float(m.group(2))
          for m in re.finditer(r"MACRO sky130_fd_sc_hd__(\S+).*?SIZE\s+([\d.]+)\s+BY", lef, re.S)}
layout = db.Layout()
layout.read(os.path.join(kit, "gds/sky130_fd_sc_hd.gds"))
npc = layout.layer(95, 20)
cells = {cell.name.replace("sky130_fd_sc_hd__", ""): cell for cell in layout.each_cell()}


def placed(name, x, mirrored):
    width = int(round(widths[name] / layout.dbu))
    region = db.Region(cells[name].begin_shapes_rec(npc))
    if mirrored:
        region = region.transformed(db.Trans(db.Trans.M90, width, 0))
    return region.moved(int(round(x / layout.dbu)), 0)


def breaks(west, west_mirrored, east, east_mirrored):
    pair = placed(west, 0, west_mirrored) + placed(east, widths[west], east_mirrored)
    return pair.merged().space_check(spacing_nm).count() > 0


if tie not in cells:
    sys.exit(f"{tie} not found in the kit")
table = {}
for name in sorted(widths):
    if name not in cells or name.startswith(("fill", "tap", "decap", "diode", "lpflow", "probe")):
        continue
    west = [m for m in (False, True) if any(breaks(name, m, tie, t) for t in (False, True))]
    east = [m for m in (False, True) if any(breaks(tie, t, name, m) for t in (False, True))]
    if not west and not east:
        continue
    if len(west) != 1 or len(east) != 1 or west == east:
        sys.exit(f"{name}: no single mirror image fits both sides of {tie} (west {west}, east {east})")
    table[name] = int(west[0])
print("set tie_neighbours {" + " ".join(f"{name} {image}" for name, image in table.items()) + "}")
