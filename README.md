# Eavesdrop-SIC canceller

The iterative interference canceller of the spread-ALOHA gateway burst demodulator. It holds a circular window of
4,096 received chips in eight SRAM banks, rebuilds each decoded burst's replica from its symbols and descriptor,
estimates the burst's gain, phase and frequency over sixteen segments, and subtracts it in place in four lanes at
81.92 MHz. The block is `sic` (top module `sic_top`) in sky130hd with nine SRAM macros. Revision A0 is being closed;
the metal-only revision B1 (symmetric clamp and a clamp status bit) is built on the A0 routed database later.

![placed layout](runs/sic_place.png)

The picture is the placed design (run `place-7b`): the eight banks and the symbol buffer stand above the 20 um band
at the south edge, with the bank port logic in the channels between them and each bank's select along the strip's
foot above it. The lanes, the estimator and the scheduler fill the hub above the symbol buffer and the hub columns
beside it, the symbol queue's write registers sit in the band under the buffer, and the strip along the north edge
carries the spine and the smaller units.

**State: not signed off.** The design is placed and globally routed, and its clock trees were built on the placement
of place-7 (cts-3b), but global route still overflows on 100 gcell edges, so it has no detailed routing and no
layout checks, and the whole `signoff run` has not been made. The figures below come from the runs named in
[runs/runs.rst](runs/runs.rst): place-7b and cts-3b were made with the flow of commit `4b7a20b`; each run's thread
count is in its record.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at ss_100C_1v60, setup | 12.207 ns, 3% uncertainty, 5% OCV | WNS +1.451 ns at placement; -0.123 ns at global route; -0.441 ns after the clock trees on place-7 (the `scan_out[0]` budget only) | place-7b, cts-3b | open until routed |
| hold at ff_n40C_1v95 | 50 ps uncertainty | WNS +0.066 ns after the clock trees and hold repair | cts-3b | open until routed |
| cycles per burst | at most 1,100 (4,400/LANES) | 1,093 | bench `test=workload` | met |
| lanes | 4, or 3 to 6 by area | 4: first synthesis gave 79,272 cells at LANES 4 and 99,939 at LANES 6 | synth-l4, synth-l6 | met |
| cell count | about 37,000 | 79,129 cells (75,725 logic), 547,859 um2, units kept as modules | synth-4 | see pending `planned_cells` |
| outline | about 5:1 | core 4,862.2 x 973.8 um, 4.99:1 | place-7b | met |
| starting utilization | 45% | 25.65% at placement | place-7b | missed, pending `utilization` |
| signals on met1 to met4 | met5 for the top's grid | no signal above met4 | place-7b, floorplan check | met so far |
| global route | no overflow | 100 overflowed edges (strip 65, hub 12, channels 0, over the banks 12) | place-7b | open, pending `routing` |
| spares | 3% of cell area, 150 um | 95 clusters, 4.57% of cell area | cts-3b | met before routing |
| scan | full scan, 7 + 1 chains | 7,201 flops on 7 chains of `clk`, 148 on `ring_clk` | cts-3b | stitched |
| bench, coverage | every run passes, 90% lines and branches | 8 runs pass; coverage passes | signoff function | met |
| mutants | 26 of 30, 14 of 20 | 22 of 30 and 17 of 20 | signoff function | open, listed |
| IR drop, DRC, LVS, antennas, power | 2% per rail, clean | not run | | open |

## Building

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for `make model`. The PDK is sky130A
under `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). `make tools` installs pytest and rumur.

`build/` holds every product. It may be a link to a folder elsewhere, and a clean checkout starts without it.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, four-state check, `make function`, the flow through placement, early sign-off, floorplan check (about 31 minutes in a clean clone, 24 of them placement, over the 20-minute aim) |
| `make function` | `signoff run` of lock, design, bench, coverage and mutants |
| `make model` | the Murphi models of the window access ordering |
| `make synth floorplan gplace place groute` | the flow through global route, one stage a script, each redone when its inputs' content changes |
| `make spares scan cts route finish gds views` | the later stages and the hand-off views (run through the clock trees; routing waits for a clean global route) |
| `make signoff` | every stage, then the whole `signoff run` and the project's own checks |

## Open items

Every miss stands in [signoff/pending](signoff/pending). Global route still overflows on 100 edges, most of them in
the strip, so no detailed routing, extraction or layout check has run and the whole `signoff run` has not been made.
The clock-tree stage stopped in legalization on the place-7 database (cts-3) and ran through once `settle` released
the failing fence (cts-3b); `bank6_east` then belongs to no fence. After the clock trees, setup misses only on the
output budget of `scan_out[0]`, whose chain ends on a spare flip-flop at the west edge; scan stitching does not yet
end a chain near its pin. The starting utilization is 25.6% against 45%, because the plan's strip could not route
the hub's logic ([runs/hub.rst](runs/hub.rst)). RTL freeze has not been declared. Revision B1 is not built.
