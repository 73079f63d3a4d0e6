# Eavesdrop-SIC canceller

The iterative interference canceller of the spread-ALOHA gateway burst demodulator. It holds a circular window of
4,096 received chips in eight SRAM banks, rebuilds each decoded burst's replica from its symbols and descriptor,
estimates the burst's gain, phase and frequency over sixteen segments, and subtracts it in place in four lanes at
81.92 MHz. The block is `sic` (top module `sic_top`) in sky130hd with nine SRAM macros. Revision A0 is being closed;
the metal-only revision B1 (symmetric clamp and a clamp status bit) is built by an ECO script on the A0 routed
database.

![placed layout](runs/sic_place.png)

The picture is the placed design (run `place-10`, made by `make picture` from its placement dump): the eight banks and the symbol buffer stand above the 20 um band
at the south edge, with the bank port logic in the channels between them and each bank's select along the strip's
foot above it. The lanes, the estimator and the scheduler fill the hub above the symbol buffer and the hub columns
beside it, the symbol queue's write registers sit in the band under the buffer, and the strip along the north edge
carries the spine and the smaller units.

**State: not signed off.** Revision A0 has been taken through every stage to GDS once and the whole `signoff run`
has been made on it (runs `signoff-1`, and `signoff-2` with every miss listed: SIGNOFF OPEN), but that layout's
detailed route is a first pass of two rounds with 84,734 router violations, so the layout, timing and power checks
of that run judge a layout with shorts. Since then every bank stands on a met4 track (`af19fdb`), the route stage
keeps no met3 back and its global route is clean at its gate (`854d6df`), and detailed routing runs in passes,
each a stage with its own database, so that a stopped run resumes from the last pass (`c2df0df`). On that flow
(`route-6`, 8 threads) the first pass, rounds 0 to 10, fell from 108,667 violations to 1,816, against 2,551 after
round 10 and 1,819 after round 12 of route-4. The second pass, rounds 0 to 16 again, left 610
(`route-6b`). Of these, 239 are met4 at the banks' long faces, spacing to the macros' obstructions, which no round has cleared (243 after the first pass), and
328 are met1 and met2 at three channel mouths. The third pass left 463 (`route-6c`), the faces' 239 among them. No clean route exists yet, so
the timing ECO (`flow/eco.tcl`) and revision B1 (`make b1`) have run only on first-pass databases (runs `eco-1`, `eco-2`,
`b1-1`, `b1-2`). B1's RTL and bench patch passes its nine bench runs. The sign-off figures come from commit `8529774`
(runs place-8, route-1 to route-3 and signoff-1), route-4's from `809a814`, place-10's from `af19fdb`, route-6's
from `c2df0df`, all with 8 threads unless their records say otherwise; they are kept in
[runs/runs.rst](runs/runs.rst), [runs/hub.rst](runs/hub.rst) and [runs/signoff.csv](runs/signoff.csv).

**RTL freeze:** the RTL is frozen at commit `bcf264a`. No run since has called for an RTL change. A later change
needs a reason from a report, a review or a failing test, named in its commit.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at ss_100C_1v60, setup | 12.207 ns, 3% uncertainty, 5% OCV | +1.815 ns at placement; +0.042 ns after the clock trees; +0.093 ns at the route stage's global route; -2.616 ns extracted on the first detailed-route pass (1,816 router violations); -6.425 ns on the signed first-pass layout | place-10, route-6, eco-2, signoff-1 | missed, pending `sic:slack` |
| hold at ff_n40C_1v95 | 50 ps uncertainty | +0.100 ns after the clock trees; +0.069 ns at the route stage's global route; -0.114 ns extracted on the first detailed-route pass; -0.539 ns on the signed first-pass layout | route-6, eco-2, signoff-1 | missed, pending `sic:slack` |
| cycles per burst | at most 1,100 (4,400/LANES) | 1,093 | bench `test=workload` | met |
| lanes | 4, or 3 to 6 by area | 4: first synthesis gave 79,272 cells at LANES 4 and 99,939 at LANES 6 | synth-l4, synth-l6 | met |
| cell count | about 37,000 | 79,129 cells (75,725 logic), 547,859 um2, units kept as modules | synth-4 | see pending `planned_cells` |
| outline | about 5:1 | core 4,862.2 x 973.8 um, 4.99:1; die 4,873.2 x 984.6 um (4.80 mm2) | place-8 | met |
| starting utilization | 45% | 25.63% at placement, 28.9% routed | place-8, route-3 | missed, pending `utilization` |
| signals on met1 to met4 | met5 for the top's grid | no signal above met4 | place-8, floorplan check | met |
| global route | no overflow | none at the route stage's gate, after repair and antennas, with no met3 reserve (setup +0.093 ns at ss, hold +0.069 ns at ff) | route-6 | met |
| detailed route, DRC, LVS | clean | 84,734 router violations after two rounds (the signed layout); 1,816 after the first pass (rounds 0 to 10) on the current flow, 610 after the second and 463 after the third, 239 of them met4 at the banks' faces; 15,996 DRC markers, LVS 2,518 shorts on the signed layout | route-3, route-6, route-6b, route-6c, signoff-1 | missed, pending |
| antennas | clean | 243 nets | signoff-1 | missed, pending `sic:antenna` |
| spares | 3% of cell area, 150 um | 95 clusters, 4.57% at insertion; on the routed layout 871 points have no nand2 within 150 um, since the scan stage lifted 218 spare cells out of the channels (no longer in `af19fdb`) | route-1, check_spares, place-9c | missed after routing |
| scan | full scan, 7 + 1 chains | 7 chains of 1,028 or 1,029 flops on `clk`, 148 on `ring_clk`, ends beside the scan ports; shift simulation of the final netlist passes | route-1, check_scan | met |
| bench, coverage, gatesim, equivalence | every run passes, 90% lines and branches | 8 runs pass; coverage passes; the bench passes on both netlists; final netlist equal to the synthesised one | signoff-1 | met |
| netlist against the RTL | proved | 1,353 of 6,702 registers differ, with 390 RTL registers unpartnered | signoff-1 | missed, pending `sic:rtl` |
| crossings | every crossing listed | 10 of 10 items | signoff-1 | met |
| mutants | 26 of 30, 14 of 20 | 22 of 30 and 16 of 20; no survivor changes a port under legal inputs | signoff-1 | open, pending `sic:mutants` |
| clock trees | skew 5% of the period, slew 150 ps at tt | skew 3.8 ns at ss and 415 pins over 150 ps on the first-pass layout | signoff-1, check_clocks | missed |
| IR drop, power | 2% per rail; banks 4 mW, buffer 2 mW | not measured: the sign-off's power run stopped on a tree net whose name had lost its escapes (plain since `809a814`) | signoff-1 | open, pending `sic:power`, `sic:ir` |
| revision B1 | symmetric clamp and CLAMP status bit, metal only, layers through li1 unchanged | RTL and bench patch: 9 of 9 bench runs pass; the ECO rewires 8 ties and 26 spare cells; on a first-pass database the sign-off's equiv (6 of 6, against B1's synthesis) and frozen (7 of 7) checks pass; no clean A0 database to build it on yet | b1-1, b1-2, `make b1-bench` | open, pending `b1` |

## Building

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for `make model`. The PDK is sky130A
under `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). `make tools` installs pytest and rumur.

`build/` holds every product. It may be a link to a folder elsewhere, and a clean checkout starts without it.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, four-state check, `make function`, the B1 bench, the flow through placement, early sign-off, floorplan check (31 minutes in a clean clone of 84f1913 with a detailed route beside it, 24 of them placement, over the 20-minute aim) |
| `make function` | `signoff run` of lock, design, bench, coverage and mutants |
| `make model` | the Murphi models of the window access ordering |
| `make synth floorplan gplace place groute` | the flow through global route, one stage a script, each redone when its inputs' content changes |
| `make spares scan cts route eco finish gds views` | the later stages and the hand-off views; `route` is the route stage's global route (`groute_back`, which stops at its gate), detailed routing in passes of its own database (`5_droute_N.odb`, so that a stopped run resumes from the last pass), and the antenna repair, which fails on any violation left; `eco` repairs the timing misses of the extracted layout as a plan made without wires, and routes only the changed nets again |
| `make route ROUTE_ITERATIONS=1` | a first pass: the detailed router stops after rounds 0 and 1, the later passes hand its database on, and its violations go on to the later stages (run route-3) |
| `make signoff` | every stage, then the project's own checks and the whole `signoff run`, each run whatever the others give; fails if any failed (add `ROUTE_ITERATIONS=1` for the first pass) |

## Open items

Every miss stands in [signoff/pending](signoff/pending), and [runs/hub.rst](runs/hub.rst) gives each run's
diagnosis.

- Detailed routing is not clean yet. The current flow's third pass leaves 463 violations (route-6c). 239 are met4
  spacing markers and shorts where the banks' data pins meet their obstructions, 8 to 22 on each face, and they
  have not fallen since the first pass, so more rounds will not clear them: the pin access at the faces needs a
  change. 221 are met1 and met2 at the channel mouths near x = 950, 1,900 and 3,350 um, where the bank selects'
  read chains cross the channels' vertical nets. The fourth pass resumes from the third pass's database.
- The timing ECO has run only on a first-pass database (eco-1), whose shorts hide the real misses.
- The sign-off run of the first-pass layout fails antenna, parasitics, electrical, slack, clocks, routing, DRC and
  LVS, nearly all through the router's shorts and opens. Its power and IR checks stopped on a tree net whose name
  had lost its escapes (`clkbuf_2_3_0_g_lane\[2\].u_lane.gated_clk_split_13`); the tree stage names such twins
  plainly since `809a814`, and no layout with them has reached sign-off.
- The sdc check asked for [[timing.port]] entries for the scan ports in func; with them in signoff/sic.toml,
  `signoff run --only sdc` passes its 30 items.
- The rtl check finds 1,353 registers whose next state differs from the RTL, with 390 RTL registers unpartnered.
  The groups traced so far are registers that synthesis merges, removes as constant, re-encodes or renames; the
  proofs made (the bank port by eqy, the read-out for 12 cycles from reset) found no logic difference, and the whole
  netlist is not proved (signoff/pending). Synthesis does not yet keep every register.
- Spare coverage: on route-3's layout 871 points have no nand2 within 150 um, because the scan stage lifted spare
  cells out of the channels; `af19fdb` keeps them, and no routed layout has measured it yet.
- The starting utilization is 25.6% against 45%, because the plan's strip could not route the hub's logic.
- Revision B1 waits for a clean A0 final database. Its ECO, layer compare and sign-off configuration exist and
  have run only on first-pass databases (b1-1).
- The mutant bar (26 of 30) is missed at 22; no survivor changes a port under inputs that the specification allows
  (doc/verification.rst), so no test can catch them.
