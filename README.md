# Eavesdrop-SIC canceller

The iterative interference canceller of the spread-ALOHA gateway burst demodulator. It holds a circular window of
4,096 received chips in eight SRAM banks, rebuilds each decoded burst's replica from its symbols and descriptor,
estimates the burst's gain, phase and frequency over sixteen segments, and subtracts it in place in four lanes at
81.92 MHz. The block is `sic` (top module `sic_top`) in sky130hd with nine SRAM macros. Revision A0 is being closed;
the metal-only revision B1 (symmetric clamp and a clamp status bit) is built on the A0 routed database later.

![placed layout](runs/sic_place.png)

The picture is the placed design (run `place-4`): the eight banks and the symbol buffer stand above the 20 um band
at the south edge, with the bank port logic in the channels between them. The lanes, the estimator and the
scheduler fill the hub above the symbol buffer and the hub columns beside it, and the strip along the north edge
carries the spine and the smaller units.

**State: not signed off.** The design is placed and globally routed, but global route still overflows, so it has
no clock trees on the real design, no detailed routing and no layout checks. The figures below come from commit
`ce21967` and the runs named in [runs/runs.rst](runs/runs.rst).

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at ss_100C_1v60, setup | 12.207 ns, 3% uncertainty, 5% OCV | WNS -3.03 ns, TNS -22.2 ns at placement, before timing repair | place-4 | open |
| hold at ff_n40C_1v95 | 50 ps uncertainty | WNS +0.051 ns at placement | place-4 | open until routed |
| cycles per burst | at most 1,100 (4,400/LANES) | 1,093 | bench `test=workload` | met |
| lanes | 4, or 3 to 6 by area | 4: first synthesis gave 79,272 cells at LANES 4 and 99,939 at LANES 6 | synth-l4, synth-l6 | met |
| cell count | about 37,000 | 79,129 cells (75,725 logic), 547,859 um2, units kept as modules | synth-4 | see pending `planned_cells` |
| outline | about 5:1 | core 4,862.2 x 973.8 um, 4.99:1 | place-4 | met |
| starting utilization | 45% | 25.88% at placement | place-4 | missed, pending `utilization` |
| signals on met1 to met4 | met5 for the top's grid | no signal above met4 | place-4, floorplan check | met so far |
| global route | no overflow in the strip | 45,520 overflowed edges (strip 1,490, channels 1,951, over the banks 40,145) | place-4 | open, pending `routing` |
| spares | 3% of cell area, 150 um | 95 clusters, 4.55% of cell area | copy of place-4b | met on a copy |
| scan | full scan, 7 + 1 chains | 7,201 flops on 7 chains of `clk`, 148 on `ring_clk` | copy of place-4b | stitched on a copy |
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
| `bash .ci/run` | the test command: model tests, four-state check, `make function`, the flow through placement, early sign-off, floorplan check (about 40 minutes in a clean clone, most of it placement, over the 20-minute aim) |
| `make function` | `signoff run` of lock, design, bench, coverage and mutants |
| `make model` | the Murphi models of the window access ordering |
| `make synth floorplan gplace place groute` | the flow through global route, one stage a script, each redone when its inputs' content changes |
| `make spares scan cts route finish gds views` | the later stages and the hand-off views (not yet run through) |
| `make signoff` | every stage, then the whole `signoff run` and the project's own checks |

## Open items

Every miss stands in [signoff/pending](signoff/pending). Global route overflows, mostly where bank port nets cut
across the banks from their channels, so no detailed routing, extraction or layout check has run and the whole
`signoff run` has not been made. The clock-tree stage stopped in legalization on a copy of place-4b. Placed setup
misses by 3.03 ns before any timing repair, on paths from the scheduler to the far banks' port-1 address registers.
The starting utilization is 25.9% against 45%, because the plan's strip could not route the hub's logic
([runs/hub.rst](runs/hub.rst)). RTL freeze has not been declared. Revision B1 is not built.
