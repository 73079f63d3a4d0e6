# Eavesdrop-SIC canceller

The iterative interference canceller of the spread-ALOHA gateway burst demodulator. It holds a circular window of
4,096 received chips in eight SRAM banks, rebuilds each decoded burst's replica from its symbols and descriptor,
estimates the burst's gain, phase and frequency over sixteen segments, and subtracts it in place in four lanes at
81.92 MHz. The block is `sic` (top module `sic_top`) in sky130hd with nine SRAM macros. Revision A0 is being closed;
the metal-only revision B1 (symmetric clamp and a clamp status bit) is built on the A0 routed database later.

![placed layout](runs/sic_place.png)

The picture is the placed design (run `place-3`): the eight banks and the symbol buffer stand above the 20 um band
at the south edge, the bank port logic sits in the channels between them, and the strip along the north edge and the
hub above the symbol buffer hold the rest.

**State: not signed off.** The design is placed but not routed. The figures below come from commit `efdec7d` and
the runs named in [runs/runs.rst](runs/runs.rst); placement figures are from run `place-3` at commit `086dac2`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at ss_100C_1v60, setup | 12.207 ns, 3% uncertainty, 5% OCV | WNS -3.43 ns, TNS -32.1 ns at placement | place-3 | open |
| hold at ff_n40C_1v95 | 50 ps uncertainty | WNS +0.101 ns at placement | place-3 | open until routed |
| cycles per burst | at most 1,100 (4,400/LANES) | 1,093 | bench `test=workload` | met |
| lanes | 4, or 3 to 6 by area | 4: first synthesis gave 79,272 cells at LANES 4 and 99,939 at LANES 6 | synth-l4, synth-l6 | met |
| cell count | about 37,000 | 69,138 (65,903 logic cells), 500,316 um2 | synth-2 | see pending `planned_cells` |
| outline | about 5:1 | core 4,262.4 x 856.8 um, 4.97:1 | floorplan | met |
| starting utilization | 45% | 44.70% at placement | place-3 | met |
| signals on met1 to met4 | met5 for the top's grid | no signal above met4 | place-3, floorplan check | met so far |
| global route | no overflow in the strip | 976,898 overflow, 215% usage | groute-1 | open |
| spares | 3% of cell area, 150 um | 4.04%, every point within 150 um | scan-1 (copy of place-1) | met on a copy |
| scan | full scan, 7 + 1 chains | 7,289 flops on 8 chains, shift simulation passes | scan-1 | met on a copy |
| bench, coverage | every run passes, 90% lines and branches | 8 runs pass; coverage passes | signoff function | met |
| mutants | 85% of 30, 70% of 20 | 73% and 85% | signoff function | open, listed |
| IR drop, DRC, LVS, antennas, power | 2% per rail, clean | not run | | open |

## Building

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for `make model`. The PDK is sky130A
under `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). `make tools` installs pytest and rumur.

`build/` holds every product. It may be a link to a folder elsewhere, and a clean checkout starts without it.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, four-state check, `make function`, the flow through placement, early sign-off, floorplan check (about 35 minutes in a clean clone, 26 of them placement, over the 20-minute aim) |
| `make function` | `signoff run` of lock, design, bench, coverage and mutants |
| `make model` | the Murphi models of the window access ordering |
| `make synth floorplan place` | the flow through placement, one stage a script, each redone when its inputs' content changes |
| `make spares scan cts route finish gds views` | the later stages and the hand-off views (not yet run through) |
| `make signoff` | every stage, then the whole `signoff run` and the project's own checks |

## Open items

Every miss stands in [signoff/pending](signoff/pending). Setup timing at placement misses by 3.43 ns on the banks' read
data to their capture registers, which are fenced on the far side of each bank, and global routing overflows far
beyond the strip's capacity, so the design is not yet routed and no layout check has run. The records in `runs/`
give the causes and the next fixes. Revision B1 is not built.
