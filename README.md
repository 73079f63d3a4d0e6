# Eavesdrop-SIC canceller

The iterative interference canceller of the spread-ALOHA gateway burst demodulator. It holds a circular window of
4,096 received chips in eight SRAM banks, rebuilds each decoded burst's replica from its symbols and descriptor,
estimates the burst's gain, phase and frequency over sixteen segments, and subtracts it in place in four lanes at
81.92 MHz. The block is `sic` (top module `sic_top`) in sky130hd with nine SRAM macros. Revision A0 is being closed;
the metal-only revision B1 (symmetric clamp and a clamp status bit) is built by an ECO script on the A0 routed
database.

![placed layout](runs/sic_place.png)

The picture is the placed design (run `rc-5`, commit `db07d6a`, drawn by flow/picture.py from its placement dump as `make picture` does): the eight banks and the symbol buffer stand above the 20 um band
at the south edge, with the bank port logic in the channels between them and each bank's select along the strip's
foot above it. The lanes, the estimator and the scheduler fill the hub above the symbol buffer and the hub columns
beside it, the symbol queue's write registers sit in the band under the buffer, and the strip along the north edge
carries the spine and the smaller units.

**State: not signed off.** The latest whole sign-off is `signoff-4`, on rc-5's first-pass layout (39c946c, SIGNOFF
FAIL); the last SIGNOFF OPEN was route-3's first pass (`signoff-1`, `signoff-2`). The previous build's detailed route became clean (`route-6e`), and the whole `signoff run` on it
before the antenna stage and the timing ECO (`signoff-3`, a trial) passed routing, LVS, power (128.3 mW), IR
(0.025%) and parasitics, with 4 npc.2 markers in DRC. Its extracted layout read setup -2.625 ns and 5,734 slew misses
where the route stage had seen none, since every estimate took the tech LEF's wire values (`rc-1`). The flow now
takes wire values fitted to an extracted layout (`flow/wire_rc.tcl`, by `scripts/fit_rc.py`), and the rebuild on
them brought out faults of the back end, now fixed: repair buffers strung up and down the channels (repeater chains
are now laid out whole along a path that keeps off the macros, `relocate-1` to `relocate-3`), channels of 65 um
short of tracks (now 85 um, `rc-4`), clock gates left at sdlclkp_1 under their trees' roots (now sized), and the
symbol pins' wires crowded into the symbol buffer's west corner (each data pin now stands under the buffer's input
of its bit, `rc-5`). On 39c946c (`rc-5`) the route stage's global route has no overflow before or after its
repair, and `make signoff ROUTE_ITERATIONS=1` on that build folder ran a first pass of the detailed router
(rounds 0 and 1) and the whole sign-off on it (`signoff-4`, SIGNOFF FAIL). On extracted parasitics the fitted wire
values now hold: setup misses by 0.026 ns on one scan input in func (-2.625 ns on 463 endpoints before), hold by
0.069 ns on scan inputs, and 142 pins are over the slew limit (5,734); the misses of an unfinished route remain
(30,867 router violations, 12,958 DRC markers, 2,887 LVS shorts, 292 antenna nets), and the run failed on three
stale rows of `signoff/pending`, since removed, and on `runs/signoff.csv`, which held older figures (`make signoff`
now records them). The synthesis now keeps every register's name and pair, so the check of
the netlist against the RTL passes on the synthesized netlist (`rtl-4`), and the clock gates are cloned by location
(`clone-2`). A clean checkout of 7abf7b4 with both (`rc-6`) stopped at the route stage's gate: after the repair 3
edges overflow at bank 3's channel mouth and setup reads -43.551 ns at global-route parasitics, on hold buffers
whose nets detour about 4 mm, so that checkout has no layout and `make signoff` stopped there.
No final layout of the committed flow exists yet. Revision B1's li1 slivers are traced to pin vias, nine of them on
nets the ECO never touched, which the router ripped up (`b1-4`); B1 stays open. Figures come from commit `8529774`
(place-8, route-1 to route-3, signoff-1), `809a814` (route-4), `af19fdb` (place-10), `c2df0df` (route-6 to route-6d),
`7ff8bf9` (faces-1, route-6e, signoff-3), `9756992` (eco-3), `b119c29` (route-6f, route-6g), `f9755b2` to `82d763e`
(rc-1, rc-2), `f7477c5` (rc-3), `01aa5f7` to `923f170` (rc-4), `84bc906` (grt-rc4, grt-rc4b), `9e99b84` and
`db07d6a` (relocate-3, rc-5 through the route stage's first gate stop), `39c946c` (rc-5's route stage and first
pass, signoff-4), `520f023` (clone-0 to clone-3, clone-2r) and `7abf7b4` (rtl-1 to rtl-5, rc-6, grt-rc6 to grt-rc6d, merge-1), all at 8 threads unless their
records say otherwise. They are kept in [runs/runs.rst](runs/runs.rst), [runs/hub.rst](runs/hub.rst) and
[runs/signoff.csv](runs/signoff.csv).

**RTL freeze:** the RTL is frozen at commit `bcf264a`. No run since has called for an RTL change. A later change
needs a reason from a report, a review or a failing test, named in its commit.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at ss_100C_1v60, setup | 12.207 ns, 3% uncertainty, 5% OCV | on the fitted wire values -0.026 ns extracted on rc-5's first-pass layout, on one endpoint (`scan_in[6]` to a spare flip-flop's scan input in func); -0.341 ns at the route stage's global-route parasitics after its repair, -3.126 ns at placement (rc-5); on the LEF's values -2.625 ns extracted on the clean route before the ECO (463 endpoints) | signoff-4, rc-5, signoff-3 | missed, pending `sic:slack` |
| hold at ff_n40C_1v95 | 50 ps uncertainty | -0.043 ns at ff and -0.069 ns at ss extracted on rc-5's first-pass layout, on 4 to 6 scan inputs in func (`scan_in[2]` to `u_estim.multiplier_a[9]_reg/SCD`); +0.043 ns at ff after the route stage's repair (rc-5); -0.114 ns extracted on route-6e (LEF values) | signoff-4, rc-5, signoff-3 | missed, pending `sic:slack` |
| cycles per burst | at most 1,100 (4,400/LANES) | 1,093 | bench `test=workload` | met |
| lanes | 4, or 3 to 6 by area | 4: first synthesis gave 79,272 cells at LANES 4 and 99,939 at LANES 6 | synth-l4, synth-l6 | met |
| cell count | about 37,000 | 80,517 cells (77,066 logic), 551,244 um2, units kept as modules, with every register kept (rtl-4); 79,897 before (rc-5) | rtl-4, rc-6 | see pending `planned_cells` |
| outline | about 5:1 | core 5,062.3 x 1,014.6 um, 4.99:1; die 5,073.3 x 1,025.4 um (5.20 mm2) | rc-4, rc-5 | met |
| starting utilization | 45% | 23.57% at placement with 85 um channels (rc-5); 25.63% with 65 um (place-8) | rc-5, place-8 | missed, pending `utilization` |
| signals on met1 to met4 | met5 for the top's grid | no signal above met4 | place-8, floorplan check | met |
| global route | no overflow | on the fitted values none before or after the route stage's repair and its antenna rounds on rc-5 (rc-4: 26 edges after the repair); on rc-6, with the synthesis that keeps every register and the cloned clock gates, none at first and 3 edges at bank 3's channel mouth after the repair; none on the LEF's values (route-6) | rc-5, rc-6, rc-4, route-6 | open, pending `routing` |
| detailed route, DRC, LVS | clean | rc-5's first pass (rounds 0 and 1) leaves 30,867 router violations, 12,958 DRC markers and 2,887 LVS shorts; the clean route of the previous build had 0 router violations, 4 npc.2 markers and passed LVS (route-6e) | signoff-4, signoff-3 | open: no clean route of the committed flow yet; pending `routing`, `sic:routing`, `sic:drc`, `sic:lvs` |
| antennas | clean | 292 nets on rc-5's first pass, whose antenna passes do not run; the route stage's rounds leave none at global route (rc-5) | signoff-4, rc-5 | open, pending `sic:antenna` |
| spares | 3% of cell area, 150 um | 103 clusters, 4.57% at insertion; on rc-5's first-pass layout every point has all seven kinds within 150 um | check_spares in signoff-4's make | met on rc-5's first pass; pending `spares` until the final layout |
| scan | full scan, 7 + 1 chains | 7 chains of 1,033 or 1,034 flops on `clk`, 148 on `ring_clk`; shift simulation of rc-5's first-pass netlist passes (7,381 flip-flops) | check_scan in signoff-4's make | met |
| bench, coverage, gatesim, equivalence | every run passes, 90% lines and branches | bench 12 of 12, coverage 99.2% of lines and 99.2% of branches, gatesim 16 of 16, final netlist equal to the synthesised one | signoff-4 | met |
| netlist against the RTL | proved | with the synthesis of 7abf7b4 the check passes on the synthesized netlist (7 of 7 items; 539 of 21,748 points on random runs); on rc-5's first pass, synthesized before it, 1,353 of 6,702 registers differ | rtl-4, signoff-4 | open until a layout of 7abf7b4's synthesis is checked, pending `sic:rtl` |
| crossings | every crossing listed | 10 of 10 items | signoff-4 | met |
| mutants | 26 of 30, 14 of 20 | 22 of 30 and 16 of 20 (5 others proved equivalent); no survivor changes a port under legal inputs | signoff-4 | open, pending `sic:mutants` |
| clock trees | skew 5% of the period, slew 150 ps at tt | sign-off: clock slew at tt 167 ps on 3 of 7,381 pins, port skew within its limit; the project's check: register skew 1.553 ns at ss (0.810 ns at tt) and insertion delay 5.173 ns at ss against 0.610 and 4.069 ns | signoff-4, check_clocks | missed, pending `sic:clocks` |
| slew and capacitance | 1.5 ns, the cells' capacitance limits | 142 pins over the slew limit at ss (worst 2.421 ns at `g_bank[3].u_port.n354/A`) and 4 over capacitance (550.7 fF), 2 and 1 at tt; the ECO's repair did not run on the first pass | signoff-4 | missed, pending `sic:electrical` |
| IR drop, power | 2% per rail; banks 4 mW, buffer 2 mW | static IR drop 0.025% (0.456 mV); power 136.1 mW on the workload at tt, of which macros 73.5 mW and clock 26.8 mW | signoff-4 | met on rc-5's first pass |
| revision B1 | symmetric clamp and CLAMP status bit, metal only, layers through li1 unchanged | RTL and bench patch: 9 of 9 bench runs pass; the ECO rewires 8 ties and 26 spare cells; on the clean route the sign-off's equiv (6 of 6, against B1's synthesis) and frozen (7 of 7) checks pass, and 14 li1 slivers differ from A0 | b1-3, `make b1-bench` | open, pending `b1` |

## Building

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for `make model`. The PDK is sky130A
under `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). `make tools` installs pytest and rumur.

`build/` holds every product. It may be a link to a folder elsewhere, and a clean checkout starts without it.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, four-state check, `make function`, the B1 bench, the flow through placement, early sign-off, floorplan check (33 minutes in a clean clone of b790c87 with an empty HOME, 7 passed, 0 failed, beside a route-stage trial; 27 of the minutes are the flow through placement, over the 20-minute aim; its placement gave rc-6's figures, setup -4.049 ns and TNS -39.234 ns; later commits change only records and documents) |
| `make function` | `signoff run` of lock, design, bench, coverage and mutants |
| `make model` | the Murphi models of the window access ordering |
| `make synth floorplan gplace place groute` | the flow through global route, one stage a script, each redone when its inputs' content changes |
| `make spares scan cts route eco finish gds views` | the later stages and the hand-off views; `cts` is followed by hold repair in the shift mode (`4_shift.odb`); `route` is the route stage's global route (`groute_back`, which stops at its gate), detailed routing in passes of their own database (`5_droute_N.odb`), the SRAMs' obstruction widths declared from the route stage on, the antenna passes (`5_droute_ant_N.odb`, the first of which also reroutes the nets of any last markers), so that a stopped run resumes from the last pass, and a last antenna check, which fails on any violation left; `eco` repairs slew, capacitance and timing on the extracted layout as a plan made without wires, and routes only the changed nets again |
| `make route ROUTE_ITERATIONS=1` | a first pass: the detailed router stops after rounds 0 and 1, the later passes hand its database on, and its violations go on to the later stages (run route-3) |
| `make signoff` | every stage, then the project's own checks and the whole `signoff run`, each run whatever the others give; fails if any failed (add `ROUTE_ITERATIONS=1` for the first pass) |

## Open items

Every miss stands in [signoff/pending](signoff/pending), and [runs/hub.rst](runs/hub.rst) gives each run's
diagnosis.

- No final layout of the committed flow exists yet. rc-6, a clean checkout of 7abf7b4, stopped at the route stage's
  gate (3 edges of overflow at bank 3's channel mouth, -43.551 ns at global-route parasitics after the repair), so
  the next work is that mouth. At global-route parasitics the clock to bank 3's port registers arrives about 1.4 ns
  late through channel 6's tree, whose inner buffers drive 0.66 and 0.82 pF (grt-rc6), so hold repair buffers the
  paths into it, and those buffers' nets detour at the mouth. Without cloning the stage misses too (-11.819 ns,
  grt-rc6d), and with flip-flops allowed to merge again the same flow passes the gate (merge-1, 8 threads: no
  overflow, -0.507 ns), so keeping every flip-flop from merging is what breaks it, while the rtl check needs the
  twins apart (rtl-5). 39c946c, with the earlier synthesis, is the last commit whose flow reaches a layout. The whole sign-off of record on the fitted values is
  signoff-4, rc-5's first pass (39c946c), whose detailed route, antenna passes and ECO did not run.
- The route stage's gate is 5% of the period (-0.610 ns), the placement's bar; at -0.300 ns it stopped rc-5 on the
  scan input's -0.341 ns, which is left to the ECO on the routed layout.
- The repeater relocation's legalizer still moves some repeaters far from their points: in relocate-3, 45 of 1,055
  moved more than 20 um, most from mid-height in the fences bank2_east, bank3_east and bank7_east to their tops.
- Clock trees on the fitted values: with the clock gates sized, every tap and gate reads 4.27 to 4.96 ns at ss
  (rc-4), still over the flow's own insertion bound of a third of the period (4.069 ns); 18 clock buffers stay over
  the tree's slew limit after its repair, and the estimator's gate, at the largest size (sdlclkp_4), drives 0.50 ns
  of slew at placement parasitics (limit 0.22 ns). On route-6e's trees (LEF values) clock slew at tt was 607 ps on 312 pins
  of the bank ports' trees (limit 150 ps), and one port register was 0.650 ns from the port's mean (limit 0.5 ns).
- In func, the scan inputs keep the test budget, and the shift stage's hold buffers on them cost func setup:
  `scan_in[1]` to a spare flip-flop's scan input missed by 0.688 ns at ss on rc-3, and the worst setup endpoint of
  rc-4's clock-tree stage is a spare's scan input (-0.086 ns; its start not traced). Scan data pins are timed in func
  although the held scan enable deselects them; no exception removes those checks, and the flow repairs hold on them
  in func too.
- The ECO's plan repairs func at ss and ff only. Hold in the shift mode is repaired after the clock trees
  (flow/shift_hold.tcl) but not after routing, and tt is not a corner of the flow (signoff-3 found hold misses at
  tt no worse than ss).
- The DRC deck's 4 npc.2 markers stand beside tie cells: the three traced are spare clusters' conb_1 ties that
  abut an o21ai_0 on their east side. Padding the ties crashes legalization in the fence pass, so the placement
  keeps none.
- The sdc check asked for [[timing.port]] entries for the scan ports in func; with them in signoff/sic.toml,
  `signoff run --only sdc` passes its 30 items.
- The rtl check failed on every layout so far (1,353 of 6,702 registers on rc-5's first pass, signoff-4) because
  synthesis widened register arrays, recoded the scheduler's state, merged 67 twin registers and made one
  constant. With 7abf7b4's synthesis it passes on the synthesized netlist (rtl-4, 539 of 21,748 points resting on
  random runs), at 0.62% more area; no layout of that synthesis has been checked, and rc-6 did not reach one.
- The clock gates are cloned by location (520f023): every gate's output slew falls from up to 1.09 ns to at most
  0.355 ns at the clock-tree stage, but the tree's taps and gates still read 4.05 to 4.63 ns at ss, over the
  project's insertion bound of 4.069 ns, and the extracted register skew of rc-5 was 1.553 ns at ss (limit 0.610).
- The starting utilization is 23.57% against 45% (rc-5), because the plan's strip could not route the hub's logic and the
  channels are 85 um wide for the fitted wire values.
- Revision B1 waits for A0's final database. On route-6e's (b1-3, a trial) its equiv and frozen checks pass, but
  li1 changes in 14 slivers. Each is the li1 of a pin via whose mcon stands past the pin (the kit's li1 enclosure of
  mcon is zero). Five lie on nets the ECO changes, and nine on nets it never touched, which the router ripped up
  while repairing (b1-4). Holding the untouched nets' wires fixed stalled the router at 39 violations, and vias kept
  inside the pins left a pin of an unchanged net without access. Open.
- scripts/fit_rc.py reads the DEF and the SPEF in two loops of the same shape (the duplicates tool's one row).
- The mutant bar (26 of 30) is missed at 22. For each of the twelve survivors of the two draws doc/verification.rst
  argues from the RTL why no input that the specification allows reaches it. The search for them found a bench
  fault, now fixed: the records run had never realigned the chip count.
