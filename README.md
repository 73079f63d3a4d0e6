# Eavesdrop-SIC canceller

The iterative interference canceller of the spread-ALOHA gateway burst demodulator. It holds a circular window of
4,096 received chips in eight SRAM banks, rebuilds each decoded burst's replica from its symbols and descriptor,
estimates the burst's gain, phase and frequency over sixteen segments, and subtracts it in place in four lanes at
81.92 MHz. The block is `sic` (top module `sic_top`) in sky130hd with nine SRAM macros. Revision A0 is being closed;
the metal-only revision B1 (symmetric clamp and a clamp status bit) is built by an ECO script on the A0 routed
database.

![placed layout](runs/sic_place.png)

The picture is the placed design (run `rc-8`, commit `b64a06e`, drawn by flow/picture.py from its placement dump as
`make picture` does): the eight banks and the symbol buffer stand above the 20 um band at the south edge, with the
bank port logic in the channels between them and each bank's select along the strip's foot above it. The lanes, the
estimator and the scheduler fill the hub above the symbol buffer and the hub columns beside it, the symbol queue's
write registers sit in the band under the buffer, and the strip along the north edge carries the spine and the
smaller units.

**State: not signed off.** The last whole sign-off is still rc-8's first pass (`signoff-6`, SIGNOFF FAIL, commit
`b64a06e`), whose figures the table gives. Since then the flow builds the clock trunk as chains through the channel
taps, rebuilds the scan-enable tree over every SCE pin, buffers the macro outputs at their pins, mirrors a tie's
neighbour that would break npc.2, repairs hold at tt in the ECO with a 0.1 ns margin, and restarts every stage that
routes on routed wires after a pin without access point (`32a065d`). A rebuild of that flow (`rc-9`, `make signoff`
on a clean checkout of `9a05e97` with rc-8's synthesis, floorplan and global placement, whose inputs are unchanged,
8 threads) gave placement setup +0.061 ns (TNS 0), clk's registers at 3.510 to 4.419 ns after the tree stage (rc-8:
3.757 to 5.044 ns) and a route stage with no overflow at -0.068 ns after its repair (rc-8: -0.258 ns); its detailed
route's first two passes left 1,269 and 337 violations (route-8: 1,227 and 321), and its third pass had started when
these figures were taken. route-8, the full route of rc-8's layout at `a5d9214`,
left 9 violations after its three passes, but its first antenna pass stood at 1,182 after 12 of 32 rounds and was
stopped (runs/hub.rst), so it has no sign-off run. CI (`.ci/run`) passed on `9a05e97` in a clean clone with an empty
HOME (7 of 7, 35 minutes beside the rebuild).

The route of the previous builds: route-3's first pass was the last SIGNOFF OPEN (`signoff-1`, `signoff-2`); the
clean route `route-6e` passed routing, LVS, power and IR before its ECO (`signoff-3`, a trial) but read setup
-2.625 ns and 5,734 slew misses on extraction, because every estimate took the tech LEF's wire values (`rc-1`). The
flow now takes wire values fitted to an extracted layout (`flow/wire_rc.tcl`, by `scripts/fit_rc.py`), and the
rebuilds on them fixed repair buffers strung along the channels (`relocate-1` to `relocate-3`), channels short of
tracks (85 um, `rc-4`), undersized clock gates, the symbol pins' crowding (`rc-5`) and the synthesis's pairing of
registers with the RTL (`rtl-1` to `rtl-6`; keeping every flip-flop from merging broke the route stage, `rc-6` and
`merge-1`, so only the twins are kept apart). Figures come from commit `8529774` (place-8, route-1 to route-3,
signoff-1), `809a814` (route-4), `af19fdb` (place-10), `c2df0df` (route-6 to route-6d), `7ff8bf9` (faces-1,
route-6e, signoff-3), `9756992` (eco-3), `b119c29` (route-6f, route-6g), `f9755b2` to `82d763e` (rc-1, rc-2),
`f7477c5` (rc-3), `01aa5f7` to `923f170` (rc-4), `84bc906` (grt-rc4, grt-rc4b), `9e99b84` and `db07d6a`
(relocate-3, rc-5 through the route stage's first gate stop), `39c946c` (rc-5's route stage and first pass,
signoff-4), `520f023` (clone-0 to clone-3, clone-2r), `7abf7b4` (rtl-1 to rtl-5, rc-6, grt-rc6 to grt-rc6d,
merge-1), `6abf646` (rtl-6, rc-7 to its first pass, place-11, place-11b), `5865279` and `842a151` (eco-5, b1-5,
rc-7's ECO, signoff-5, route-7, route-7b), `1f7cc85` (b1-6, signoff-5b), `c5f57ce` (signoff-5c), `b64a06e` (rc-8,
signoff-6, signoff-6b), `a5d9214` (route-8), `ffca043` and `9a05e97` with the edits of the commits after them (trials T1 to T7, S1, S2, P1, P2, E1, G1, G2, A2, at 4 threads) and `9a05e97` (rc-9), all at 8 threads unless their records say otherwise. They are kept in
[runs/runs.rst](runs/runs.rst), [runs/hub.rst](runs/hub.rst) and [runs/signoff.csv](runs/signoff.csv).

**RTL freeze:** the RTL was frozen at commit `bcf264a`. Three faults lifted the freeze, each mended in its own
commit with a bench run that fails on the RTL before it: expiry across a realign or a turn of the chip count
(`8e19b0d`, `ef1c5c1`, run `realign`), a clear lost to a ring reset (`f2ae9ca`, run `clear_reset`), and a read-out
that left the queue while beats of the one ahead still waited at the port (`25b7079`, run `held`). A later change
needs a reason from a report or a failing test, named in its commit.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at ss_100C_1v60, setup | 12.207 ns, 3% uncertainty, 5% OCV | +0.061 ns at placement (TNS 0), +0.014 ns after the clock trees, -0.258 ns at the route stage's global-route parasitics after its repair; +0.184 ns extracted on rc-8's first-pass layout after the ECO, in func (tt +1.005 ns, ff +1.311 ns; shift and capture +9.946 ns at ss), TNS 0 in every mode and corner | rc-8, signoff-6 | met at placement; met on the first pass, whose route is unfinished |
| hold at ff_n40C_1v95 | 50 ps uncertainty | +0.054 ns at placement; on rc-8's first-pass layout after the ECO one endpoint misses in every mode, `scan_in[5]` to `u_estim.multiplicand_b[11]_reg/SCD`, by 0.042 ns at ff, 0.048 ns at tt and 0.011 ns at ss; removal +0.018 ns at ff in shift and capture | rc-8, signoff-6 | missed on the first pass, pending `sic:slack` |
| cycles per burst | at most 1,100 at four lanes (4,400/LANES; 760 at six, doc/architecture.rst, Cycle budget) | 1,093 | bench `test=workload` | met |
| lanes | 4, or 3 to 6 by area | 4: first synthesis gave 79,272 cells at LANES 4 and 99,939 at LANES 6 | synth-l4, synth-l6 | met |
| cell count | about 37,000 | 80,421 cells (76,982 logic), 550,768 um2 synthesized, units kept as modules, only twin registers kept from merging (rtl-6); 96,401 placed cells and 694,312 um2 on rc-8's final layout | rtl-6, signoff-6 | met on the corrected planned size of about 80,000 cells at four lanes, which the size check admits (1.5 times 74,000) |
| outline | about 5:1 | core 5,062.3 x 1,014.6 um, 4.99:1; die 5,073.3 x 1,025.4 um (5,202,406 um2) | signoff-6 | met |
| die area | goal at most 4,015,000 um2, the 45% outline | 5,202,406 um2; the 3,812 um macro row leaves 635 um of a 4,447 um core for channels and hub columns that take 1,250 um (doc/floorplan.rst, Outline at 45%) | signoff-6 | missed, pending `sic:goals:die_area_um2` |
| starting utilization | 45% | 24.12% at placement with 85 um channels (rc-8); 25.63% with 65 um (place-8) | rc-8, place-8 | missed, pending `utilization` |
| signals on met1 to met4 | met5 for the top's grid | no signal above met4 | place-8, floorplan check | met |
| global route | no overflow | none at the route stage's first global route, after its repair and after its antenna rounds on rc-8 (the gate passes at -0.258 ns); rc-6, with every flip-flop kept from merging, stopped at the gate | rc-8, rc-6 | met on rc-8 |
| detailed route, DRC, LVS | clean | rc-8's first pass (rounds 0 and 1) leaves 30,587 router violations, 12,726 DRC markers (9,344 m1.2) and 2,954 LVS shorts; the clean route of the previous build had 0 router violations, 4 npc.2 markers and passed LVS (route-6e) | signoff-6, signoff-3 | open: no full detailed route of the committed flow yet; pending `routing`, `sic:routing`, `sic:drc`, `sic:lvs` |
| antennas | clean | 215 nets on rc-8's first pass, whose antenna passes do not run; the route stage's rounds leave 1 at global route (932, 111, 14, 2, 1) | signoff-6, rc-8 | open, pending `sic:antenna` |
| spares | 3% of cell area, 150 um | 103 clusters; on rc-8's first-pass layout 4.18% of cell area, every point has all seven kinds within 150 um, 412 spare flip-flops on chains | check_spares in rc-8's make | met on rc-8's first pass; pending `spares` until the route is finished |
| scan | full scan, 7 + 1 chains | 7 chains of 1,042 or 1,043 flops on `clk`, 148 on `ring_clk`; the shift simulation of rc-8's final netlist passes through every chain | check_scan in rc-8's make | met |
| bench, coverage, gatesim, equivalence | every run passes, 90% lines and branches | bench 12 of 12, coverage 99.2% of lines and 99.2% of branches, gatesim 16 of 16, final netlist equal to the synthesised one | signoff-6 | met |
| netlist against the RTL | proved | passes on rc-8's final netlist (7 of 7 items); 538 of 21,748 compare points rest on 20,000 random cycles | signoff-6, rtl-6 | met |
| crossings | every crossing listed | 10 of 10 items | signoff-6 | met |
| mutants | 26 of 30, 14 of 20 | 22 of 30 and 16 of 20 (5 others proved equivalent); no survivor changes a port under legal inputs | signoff-6 | open, pending `sic:mutants` |
| clock trees | skew 5% of the period, slew 150 ps at tt | sign-off: clock slew at tt 177 ps on 4 of 7,447 pins; clk's port skew 0.499 ns at ss (limit 0.5) passes; the project's check: register skew 1.869 ns at ss (1.047 ns at tt) and insertion delay 5.447 ns at ss against 0.610 and 4.069 ns | signoff-6, check_clocks | missed, pending `sic:clocks`, `clock_tree` |
| slew and capacitance | 1.5 ns, the cells' capacitance limits | 142 pins over the slew limit at ss (worst 4.741 ns at spare flip-flops' SCE on `scan_en`), 101 at tt; 4 pins over their capacitance at ss (worst `g_bank[0].u_port.read_word[27]_reg/Q` at 507.5 fF against 341.5 fF), the symbol buffer's `dout1[12]` at 38.64 fF against 27.56 fF at tt | signoff-6 | missed, pending `sic:electrical` |
| IR drop, power | 2% per rail; banks 4 mW, buffer 2 mW | static IR drop 0.025% (0.456 mV) on each rail; power 137.8 mW on the workload at tt, of which macros 73.5 mW and clock 28.0 mW | signoff-6 | met on rc-8's first pass |
| revision B1 | symmetric clamp and CLAMP status bit, metal only, layers through li1 unchanged | RTL and bench patch: 13 of 13 bench items pass; on rc-8's first-pass database the ECO rewires the clamp bit and 66 nets; frozen 7 of 7, equiv 6 of 6, gatesim 18 of 18 pass, slack keeps A0's hold miss at `scan_in[5]`; li1 differs from A0 in 12 polygons, and 12 pins are over their capacitance (worst a spare flip-flop's Q at 544 fF) | signoff-6b, rc-8 | open, pending `b1` and the `sic_b1` rows |

## Building

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for `make model`. The PDK is sky130A
under `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). `make tools` installs pytest and rumur.

`build/` holds every product. It may be a link to a folder elsewhere, and a clean checkout starts without it.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, four-state check, `make function`, the B1 bench, with the flow through scan stitching running beside them, then early sign-off on the placed database and the floorplan and scan check on the stitched one (28 minutes in a clean clone of da11d13 with an empty HOME while a route ran on the same machine, 7 passed, 0 failed; its placement gives rc-8's figures, setup +0.061 ns and TNS 0; 22 of the 28 minutes are global placement, over the 20-minute aim) |
| `make function` | `signoff run` of lock, design, bench, coverage and mutants |
| `make model` | the Murphi models of the window access ordering |
| `make synth floorplan gplace place groute` | the flow through global route, one stage a script, each redone when its inputs' content changes |
| `make spares scan cts route eco finish gds views` | the later stages and the hand-off views; `cts` is followed by hold repair in the shift mode (`4_shift.odb`); `route` is the route stage's global route (`groute_back`, which stops at its gate), detailed routing in passes of their own database (`5_droute_N.odb`), the SRAMs' obstruction widths declared from the route stage on, the antenna passes (`5_droute_ant_N.odb`, the first of which also reroutes the nets of any last markers), so that a stopped run resumes from the last pass, and a last antenna check, which fails on any violation left; every stage that routes in detail is started again in a new session when the router stops on a pin without access point; `eco` repairs slew, capacitance and timing on the extracted layout as a plan made without wires, and routes only the changed nets again |
| `make route ROUTE_ITERATIONS=1` | a first pass: the detailed router stops after rounds 0 and 1, the later passes hand its database on, and its violations go on to the later stages (run route-3) |
| `make signoff` | every stage, then the project's own checks (clock skew and insertion, scan shift simulation, spares, the SRAM check derate, four-state check) and the whole `signoff run` with `--record`, then B1's synthesis, ECO, GDS and views, its layer compare against A0 and its `signoff run`, each run whatever the others give; fails if any failed (add `ROUTE_ITERATIONS=1` for the first pass, whose ECO and B1 stages route as many rounds and carry the violations on) |

## Open items

Every miss stands in [signoff/pending](signoff/pending), and [runs/hub.rst](runs/hub.rst) gives each run's
diagnosis.

- The route is a first pass. rc-8's detailed router ran rounds 0 and 1 (92,999 and 64,686 violations), so
  routing, DRC, LVS and antennas stay open on signoff-6.
  A full detailed route (passes of 10, 16 and 32 rounds and the antenna passes) is route-8's. Its passes took
  5,031 s, 4,174 s and 6,108 s at 8 threads and left 1,227, 321 and 9 violations, and its first antenna pass was
  stopped at round 12 (1,182). rc-9's full route, on this flow, had finished two passes (1,269 and 337) when these
  figures were taken.
- A detailed-route pass started again on routed wires can stop on a pin without access point (DRT-1231). route-7's
  second pass stopped on `u_sched.slot_ok_reg/RESET_B`, whose net pass 1 had connected 3.2 um from the access point
  that the database holds. The make now starts such a pass again in a new session with that net's wires taken out
  (a5d9214), and the antenna passes, the last antenna rounds, the ECO and B1, which also start the router on routed
  wires, restart in the same way. Of these restarts only the detailed-route pass's has run on the design, by hand in
  route-7b. A restart of B1 routes the stopped pin's net afresh as well, and its pin vias can then change li1
  against A0, which the layer compare would show.
- The ECO runs on a first pass too (5865279). It repaired signoff-4's hold misses on the scan inputs, but its plan
  estimates the nets it changes from placement, so on a first pass's detoured wires it leaves slew misses (142 pins
  at ss on signoff-6, worst on `scan_en` at spare flip-flops' SCE), 4 pins over their capacitance and one scan
  input's hold miss (`scan_in[5]`, 0.042 ns at ff and 0.048 ns at tt). The plan now repairs func at ss, tt and ff,
  with a 0.1 ns hold margin, since the sign-off and the ECO take different register pins as the reference of a
  port's budget (E1); hold in the shift mode is repaired after the clock trees (flow/shift_hold.tcl) but not after
  routing. The scan-enable tree is now rebuilt in the scan stage over the spares' pins too (S2), and the macro
  outputs are buffered at their pins (P2); neither has a routed layout yet.
- The route stage's gate is 5% of the period (-0.610 ns), the placement's bar; rc-8 passed it at -0.258 ns.
- The repeater relocation's legalizer still moves some repeaters far from their points: in relocate-3, 45 of 1,055
  moved more than 20 um, most from mid-height in the fences bank2_east, bank3_east and bank7_east to their tops.
- Clock trees: on rc-8's final layout the project's check fails on clk's register skew (1.869 ns at ss against
  0.610 ns) and insertion delay (5.447 ns against a third of the period, 4.069 ns). The binary trunk put the hub tap
  three buffers from the root beside it and set the balance's target there. The trunk now runs in chains through the
  channel taps, with feeders for the channels' clock gates and the tree builder's register root buffer left out
  (trials T1 to T6): at the tree stage clk's registers span 3.510 to 4.419 ns against 3.757 to 5.044 ns, still over
  both limits before routing. A second leaf balance after the slew repair (T7, committed after rc-9 had started, so
  rc-9 lacks it) raises the early end to 3.724 ns, with the route stage at +0.010 ns after repair. The late end is
  set by a few leaf groups whose balancing delay buffers ended far from their registers. The sign-off finds clock slew over 150 ps at tt on 4 pins of the bank ports' trees on rc-8.
- In func, the scan inputs and outputs keep the test budget, and scan data pins are timed in func although the held
  scan enable deselects them; no exception removes those checks, since a clocked port keeps its hold check. On
  signoff-6 the setup checks are met and `scan_in[5]` misses hold.
- The DRC deck's npc.2 markers stand beside conb_1 ties (4 on the previous build's clean route, 1 on signoff-6).
  scripts/npc_neighbours.py finds the five cells whose npc breaks the rule beside conb_1, each in one mirror image
  per side, and the route stage and the ECO mirror such a neighbour (`mirror_beside_ties`), since padding the ties
  crashes legalization. It mirrored the one cell on rc-8's final database; no routed layout has it yet.
- The synthesis keeps apart only the registers with an RTL twin, listed by hand in flow/settings.tcl from
  scripts/twin_registers.py's groups and from the flip-flops that merging removed; an RTL change that makes new
  twins needs the list updated, and the rtl check is what finds it.
- The starting utilization is 24.12% against 45% (rc-8), because the plan's strip could not route the hub's logic
  and the channels are 85 um wide for the fitted wire values.
- Revision B1: on rc-8's first pass li1 differs from A0 in 12 polygons (rc-7: 6), and its misses follow A0's
  unfinished route (the `sic_b1` rows). On route-6e's clean route (b1-3, a trial) its equiv and frozen checks passed,
  but li1 changed in 14 slivers, each the li1 of a pin via whose mcon stands past the pin (the kit's li1 enclosure of
  mcon is zero): five on nets the ECO changes and nine on nets it never touched, which the router ripped up while
  repairing (b1-4). Holding the untouched nets' wires fixed stalled the router at 39 violations. Open.
- scripts/fit_rc.py reads the DEF and the SPEF in two loops of the same shape (the duplicates tool's one row).
- The mutant bar (26 of 30) is missed at 22. For each of the twelve survivors of the two draws doc/verification.rst
  argues from the RTL why no input that the specification allows reaches it. The search for them found a bench
  fault, now fixed: the records run had never realigned the chip count.
- In `make signoff`, the first pass's later route passes copy their input with its date, so every sub-make runs
  them again (seconds each; the stages after them are not redone).
- CI takes about half an hour, over its 20-minute aim (35 minutes on 9a05e97 beside the rebuild), because global
  placement takes 1,114 s of rc-8's flow at 8 threads. Its two timing-driven passes are nearly all of it: without
  them it takes 53 s at 4 threads, but placed setup falls to -0.178 ns and the placement's repair adds 0.6% of area
  (G1); one pass keeps setup at +0.050 ns and takes 1,406 s at 4 threads (G2). The flow keeps both passes.
- The antenna passes after a full route converge slowly: route-8's first stood at 1,182 markers after 12 rounds. The
  301 nets over the rule after the detailed route are side areas on met2 and met3 that the route stage's global route
  does not predict (12 of them carry its diodes), and a 70% margin there tripled the diodes to cover half (A2).
