# Eavesdrop-SIC canceller

The iterative interference canceller of the spread-ALOHA gateway burst demodulator. It holds a circular window of
4,096 received chips in eight SRAM banks, rebuilds each decoded burst's replica from its symbols and descriptor,
estimates the burst's gain, phase and frequency over sixteen segments, and subtracts it in place in four lanes at
81.92 MHz. The block is `sic` (top module `sic_top`) in sky130hd with nine SRAM macros. Revision A0 is being closed;
the metal-only revision B1 (symmetric clamp and a clamp status bit) is built by an ECO script on the A0 routed
database.

![placed layout](runs/sic_place.png)

The picture is the placed design of the current RTL (run `rc-13`, commit `2c201f6`, drawn by flow/picture.py from its placement dump
as `make picture` does): the eight banks and the symbol buffer stand above the 20 um band at the south edge, with the
bank port logic in the channels between them and each bank's select along the strip's foot above it. The lanes, the
estimator and the scheduler fill the hub above the symbol buffer and the hub columns beside it, the symbol queue's
write registers sit in the band under the buffer, and the strip along the north edge carries the spine and the
smaller units.

**State: not signed off.** The current RTL, mended at `6d8d75c` for a realign that the scheduler saw three cycles
late (RTL freeze, below), has a first-pass layout of A0 and B1: rc-13, `make signoff ROUTE_ITERATIONS=1` on a clean
checkout of `2c201f6` (8 threads). Its build folder held rc-11's synthesis, floorplan and global placement of the
same RTL with their stamps, made by the same make on an empty build folder at `6d8d75c`; `2c201f6` leaves their
inputs unchanged, so the make found them unchanged and began at the place stage. rc-11 had stopped at the route
stage's gate (setup -11.118 ns at global-route parasitics after its repair, against -0.610 ns): one long-wire buffer
stood partly outside its fence, the legalizer then moved about 200 of bank 6's port cells to the top of their
channel, and the global route sent 205 nets round through the band under the banks. `2c201f6` moves every fence
member wholly inside its fence before legalization (runs/hub.rst, "A fence member outside its fence, and the
legalizer"). On rc-13 placement met setup (+0.089 ns), the route stage's global route had no overflow and passed
its gate at +0.014 ns, and the A0 sign-off `signoff-8` is SIGNOFF OPEN: 18 checks pass, and mutants, routing,
antenna, drc, lvs, slack, clocks, electrical, sdc and goals are open on rows of signoff/pending. The detailed route
is a first pass (`ROUTE_ITERATIONS=1`), so routing, DRC, LVS and antennas stay open, and one endpoint misses setup by 0.032 ns
at ss on the first pass's wires, a scan input that func times with the test budget; hold is met at every corner.
A full route does not fit in the time the machine is held: route-8's three passes and its first antenna rounds took
over five hours at 8 threads, rc-9's build folder was lost after its second pass, and route-9, the full route of
rc-10's route-stage database, took four hours for its first two passes. B1 was built on rc-13's final database in
the same make: its stage keeps A0's wires and pin vias and joins 70 nets, the layer compare finds all 32 layers
equal to A0's, and its sign-off `signoff-8b` is SIGNOFF OPEN (19 checks pass, frozen, equiv and gatesim among them; the same ten checks open as A0's). Of the project's own checks only the clock check fails
(clk's register skew 0.864 ns and insertion delay 4.736 ns at ss, against 0.610 and 4.069 ns). CI (`.ci/run`)
passed on `2c201f6` in a clean clone with an empty HOME (8 of 8, 36 minutes beside rc-13's make) and on `debfe12`
(8 of 8, 41 minutes beside FR17), and on `9efd595` with the six-lane step (9 of 9, 38 minutes, nothing beside it), and its
placement step, from an empty build folder, gave rc-13's placement figures exactly. rc-13's `make signoff` ended
with `failed: check_clocks`; its two sign-off runs, SIGNOFF OPEN, did not fail it. The table's
figures come from rc-13, signoff-8 and signoff-8b at `2c201f6` unless a row names another run. After that commit
no flow, RTL or bench source changed. `8d1c651` added four gain-edge bursts to the bench's dsp vector case and
`tests/six_lanes/run`, which runs every bench run on `sic_top` built with six lanes (doc/verification.rst, Six
lanes). On `8d1c651` `make function` gives the same bench, coverage and mutant figures as signoff-8 (dsp now makes
96,835 checks), and all eleven runs pass at six lanes, where the dsp run fails on a replica that lets the filter
tail into the lanes past the burst.

rc-13 is the first make with the route gate of the full route and the ECO (`ceb5250`), the ECO's round for the
scan-enable trees (`b297521`) and B1's resets from the core reset tree (`7f22de4`). The gate fails on a first pass's
routed database and passes on the route stage's (gate-1, on rc-10's folder). The ECO left 49 slew pins at ss on
rc-13, against 88 on rc-10.
B1's ECO scripts and patch (flow/b1_eco.tcl, eco/b1.patch) are those of the make; the realign mend touches no file
that the patch changes, and only the patch's bench hunk follows the new bench.

The route of the previous builds: route-3's first pass gave the first SIGNOFF OPEN (`signoff-1`, `signoff-2`); the clean
route `route-6e` passed routing, LVS, power and IR before its ECO (`signoff-3`, a trial) but read setup -2.625 ns and
5,734 slew misses on extraction, because every estimate took the tech LEF's wire values (`rc-1`). The flow now takes
wire values fitted to an extracted layout (`flow/wire_rc.tcl`, by `scripts/fit_rc.py`), and the rebuilds on them fixed
repair buffers strung along the channels (`relocate-1` to `relocate-3`), channels short of tracks (85 um, `rc-4`),
undersized clock gates, the symbol pins' crowding (`rc-5`) and the synthesis's pairing of registers with the RTL
(`rtl-1` to `rtl-6`; keeping every flip-flop from merging broke the route stage, `rc-6` and `merge-1`, so only the twins
are kept apart). Figures come from commit `8529774` (place-8, route-1 to route-3, signoff-1), `809a814` (route-4),
`af19fdb` (place-10), `c2df0df` (route-6 to route-6d), `7ff8bf9` (faces-1, route-6e, signoff-3), `9756992` (eco-3),
`b119c29` (route-6f, route-6g), `f9755b2` to `82d763e` (rc-1, rc-2), `f7477c5` (rc-3), `01aa5f7` to `923f170` (rc-4),
`84bc906` (grt-rc4, grt-rc4b), `9e99b84` and `db07d6a` (relocate-3, rc-5 through the route stage's first gate stop),
`39c946c` (rc-5's route stage and first pass, signoff-4), `520f023` (clone-0 to clone-3, clone-2r), `7abf7b4` (rtl-1 to
rtl-5, rc-6, grt-rc6 to grt-rc6d, merge-1), `6abf646` (rtl-6, rc-7 to its first pass, place-11, place-11b), `5865279`
and `842a151` (eco-5, b1-5, rc-7's ECO, signoff-5, route-7, route-7b), `1f7cc85` (b1-6, signoff-5b), `c5f57ce`
(signoff-5c), `b64a06e` (rc-8, signoff-6, signoff-6b), `a5d9214` (route-8), `ffca043` and `9a05e97` with the edits of
the commits after them (trials T1 to T7, S1, S2, P1, P2, E1, G1, G2, A2, at 4 threads), `9a05e97` (rc-9) and `b6c3c30`
(rc-10, signoff-7, signoff-7b; its first make at `ef1c5c1`), `745a37d` (signoff-7c, B1 on rc-10), `6d8d75c` (rc-11),
`63a6aa8` (rc-12, and P12a and P12b with trial edits), `f78963b` with trial edits (H17a, H17b, T17) and `2c201f6`
(rc-13, signoff-8, signoff-8b), all at 8 threads
unless their records say otherwise. They are kept in [runs/runs.rst](runs/runs.rst), [runs/hub.rst](runs/hub.rst) and
[runs/signoff.csv](runs/signoff.csv).

**RTL freeze:** the RTL was frozen at commit `bcf264a`. Four faults lifted the freeze, each mended in its own
commit with a bench run that fails on the RTL before it: expiry across a realign or a turn of the chip count
(`8e19b0d`, `ef1c5c1`, run `realign`), a clear lost to a ring reset (`f2ae9ca`, run `clear_reset`), a read-out
that left the queue while beats of the one ahead still waited at the port (`25b7079`, run `held`), and a realign
seen three cycles late, which let a write-back land on the new chip 0 and a read-out beat carry it (`6d8d75c`, run
`realign` from `8adaf65`). A later change
needs a reason from a report or a failing test, named in its commit.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at ss_100C_1v60, setup | 12.207 ns, 3% uncertainty, 5% OCV | +0.089 ns at placement (TNS 0), +0.055 ns after the clock trees, +0.014 ns at the route stage's global-route parasitics after its repair; -0.032 ns extracted on rc-13's first-pass layout after the ECO, in func, on one endpoint of 15,006 (`scan_in[4]` to `u_estim.product_1b[17]_reg/SCD`, a scan input timed in func), +0.839 ns at tt, +1.198 ns at ff; all estimates, since the SRAM arcs come from the typical-only view under a 10% derate | rc-13, signoff-8 | met at placement and global route; missed by one endpoint on the first pass, pending `sic:slack` |
| hold at ff_n40C_1v95 | 50 ps uncertainty | +0.054 ns at placement, +0.081 ns after the clock trees, +0.063 ns at the route stage; on rc-13's first-pass layout after the ECO +0.061 ns at ff in func and shift (estimates, the SRAM arcs as above) | rc-13, signoff-8 | met |
| cycles per burst | at most 1,100 at four lanes (4,400/LANES; 760 at six, doc/architecture.rst, Cycle budget) | 1,093 on `8adaf65`; 753 at six lanes, before and after `6d8d75c`, on a copy of the RTL built by hand (runs/hub.rst), and by `make six-lanes` on `8d1c651` | bench `test=workload` | met |
| lanes | 4, or 3 to 6 by area | 4: first synthesis gave 79,272 cells at LANES 4 and 99,939 at LANES 6 | synth-l4, synth-l6 | met |
| cell count | about 37,000 | 80,477 cells (77,042 logic), 552,138 um2 synthesized, units kept as modules, only twin registers kept from merging; 701,786 um2 of cells on rc-13's final layout | rc-13, signoff-8 | met on the corrected planned size of about 80,000 cells at four lanes, which the size check admits (1.5 times 74,000) |
| outline | about 5:1 | core 5,062.3 x 1,014.6 um, 4.99:1; die 5,073.3 x 1,025.4 um (5,202,406 um2) | signoff-8 | met |
| die area | goal at most 4,015,000 um2, the 45% outline | 5,202,406 um2; the 3,812 um macro row leaves 635 um of a 4,447 um core for channels and hub columns that take 1,250 um (doc/floorplan.rst, Outline at 45%) | signoff-8 | missed, pending `sic:goals:die_area_um2` |
| starting utilization | 45% | 24.28% at placement with 85 um channels (rc-13; rc-10: 24.15%, and 25.51% after scan stitching with the spares); 25.63% with 65 um (place-8) | rc-13, place-8 | missed, pending `utilization` |
| signals on met1 to met4 | met5 for the top's grid | no signal above met4 | signoff-8, floorplan check | met |
| global route | no overflow | none at the route stage's first global route, after its repair and after its antenna rounds on rc-13 (the gate passes at +0.014 ns) | rc-13 | met |
| detailed route, DRC, LVS | clean | rc-13's first pass leaves 32,174 router violations of the sign-off's count, 14,283 DRC markers (9,915 m1.2) and 2,892 LVS shorts, no open; the clean route of an earlier build had 0 router violations, 4 npc.2 markers and passed LVS (route-6e) | signoff-8, signoff-3 | open: no full detailed route of the committed flow yet; pending `routing`, `sic:routing`, `sic:drc`, `sic:lvs` |
| antennas | clean | 298 nets on rc-13's first pass, whose antenna passes do not run; the route stage's five rounds found 1,004, 132, 24, 9 and 1 and leave one net at global route | signoff-8, rc-13 | open, pending `sic:antenna` |
| spares | 3% of cell area, 150 um | 103 clusters, 412 cells, 4.14% of the final cell area; on rc-13's first-pass layout every point has all seven kinds within 150 um | check_spares in rc-13's make | met on the first pass; pending `spares` until the route is finished |
| scan | full scan, 7 + 1 chains | 7 chains of 1,044 or 1,045 flops on `clk`, 148 on `ring_clk`, 7,457 flip-flops with the spares' chained; the shift simulation of rc-13's final netlist passes through every chain | check_scan in rc-13's make, floorplan check | met |
| bench, coverage, gatesim, equivalence | every run passes, 90% lines and branches | bench 15 of 15 (the realign run fails 14 of 902,711 checks on the RTL before `6d8d75c`), coverage 99.25% of lines and 99.20% of branches, gatesim 22 of 22, final netlist equal to the synthesised one (6 of 6); at six lanes the eleven bench runs pass (`make six-lanes` on `8d1c651`), with no coverage or mutants there | signoff-8, CI | met |
| netlist against the RTL | proved | passes on rc-13's final netlist (7 of 7 items) | signoff-8 | met |
| crossings | every crossing listed | 10 of 10 items | signoff-8 | met |
| mutants | 26 of 30, 14 of 20 | 22 of 30 and 16 of 20 (5 others proved equivalent), the same draw and survivors as signoff-7; no survivor changes a port under legal inputs | signoff-8, CI | open, pending `sic:mutants` |
| clock trees | skew 5% of the period, slew 150 ps at tt | sign-off: clock slew at tt 170.01 ps on 4 of 7,457 pins; clk's port skew 0.466 ns at ss in func (limit 0.5) passes; the project's check: register skew 0.864 ns at ss (0.533 ns at tt) and insertion delay 4.736 ns at ss against 0.610 and 4.069 ns | signoff-8, check_clocks | missed, pending `sic:clocks`, `clock_tree` |
| slew and capacitance | 1.5 ns, the cells' capacitance limits | 49 pins over the slew limit at ss (worst 4.39 ns at `g_bank[4].u_port.n259/A`), 28 at tt, 6 at ff; 3 pins over their capacitance at ss (worst `place15125/X` at 905 fF against 495.3 fF), 1 at tt | signoff-8 | missed, pending `sic:electrical` |
| IR drop, power | 2% per rail; banks 4 mW, buffer 2 mW | static IR drop 0.025% (0.456 mV) on VGND and 0.017% on VPWR; power 137.1 mW on the workload at tt (estimates: the macros' share comes from their typical view) | signoff-8 | met on rc-13's first pass |
| revision B1 | symmetric clamp and CLAMP status bit, metal only, layers through li1 unchanged | RTL and bench patch: 16 of 16 bench items pass; on rc-13's first-pass database the ECO rewires the clamp bit and joins 70 nets while every other wire and pin via stays A0's; the layer compare finds all 32 layers equal to A0's; frozen 7 of 7 (no cell added, resized or moved), equiv 6 of 6, gatesim 24 of 24 pass; the sign-off counts 32,176 router violations against A0's 32,174, and the scratch router leaves 33 violations on the joins' wires; slack keeps A0's setup miss (-0.033 ns), and 61 pins are over the slew limit and 7 over their capacitance at ss (worst a spare nor2's input at 7.158 ns, `spare_38_sdfrtp_0/Q` at 541.4 fF against 115.4 fF) | signoff-8b, rc-13 | layer compare met on the first pass; open, pending `b1` and the `sic_b1` rows |

## Building

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for `make model`. The PDK is sky130A
under `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). `make tools` installs pytest and rumur.

`build/` holds every product. It may be a link to a folder elsewhere, and a clean checkout starts without it.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, four-state check, `make function`, the bench at six lanes, the B1 bench, with the flow through scan stitching running beside them, then early sign-off on the placed database and the floorplan and scan check on the stitched one (38 minutes in a clean clone of 9efd595 with an empty HOME, 9 passed, 0 failed; 36 minutes on 2c201f6 beside rc-13's make; its placement, from an empty build folder, gives rc-13's figures, setup +0.089 ns, TNS 0 and 648,059 um2 of cells; global placement takes most of it, over the 20-minute aim) |
| `make function` | `signoff run` of lock, design, bench, coverage and mutants |
| `make six-lanes` | every bench run on `sic_top` built with six lanes (tests/six_lanes/run) |
| `make model` | the Murphi models of the window access ordering |
| `make synth floorplan gplace place groute` | the flow through global route, one stage a script, each redone when its inputs' content changes |
| `make spares scan cts route eco finish gds views` | the later stages and the hand-off views; `cts` is followed by hold repair in the shift mode (`4_shift.odb`); `route` is the route stage's global route (`groute_back`, which stops at its gate), detailed routing in passes of their own database (`5_droute_N.odb`), the SRAMs' obstruction widths declared from the route stage on, the antenna passes (`5_droute_ant_N.odb`, the first of which also reroutes the nets of any last markers), so that a stopped run resumes from the last pass, and a last antenna check, which fails on any violation left; every stage that routes in detail is started again in a new session when the router stops on a pin without access point; `eco` repairs slew, capacitance and timing on the extracted layout as a plan made without wires, and routes only the changed nets again |
| `make check-route-gate` | the gate of the full route and the ECO (tests/route_gate/run.sh) on the build folder's first-pass `5_route.odb`, which must fail it, and its route-stage database, which must pass |
| `make route ROUTE_ITERATIONS=1` | a first pass: the detailed router stops after rounds 0 and 1, the later passes hand its database on, and its violations go on to the later stages (run route-3) |
| `make signoff` | every stage, then the project's own checks (clock skew and insertion, scan shift simulation, spares, the SRAM check derate, four-state check) and the whole `signoff run` with `--record`, then B1's synthesis, ECO, GDS and views, its layer compare against A0 and its `signoff run`, each run whatever the others give; fails if any failed (add `ROUTE_ITERATIONS=1` for the first pass, whose ECO and B1 stages route as many rounds and carry the violations on) |

## Open items

Every miss stands in [signoff/pending](signoff/pending), and [runs/hub.rst](runs/hub.rst) gives each run's
diagnosis.

- rc-13 began at the place stage on rc-11's synthesis, floorplan and global placement, whose inputs are unchanged
  since `6d8d75c`. CI's placement step on `2c201f6`, from an empty build folder, gave rc-13's placement figures
  exactly (setup +0.089 ns, 24.28%, 648,059 um2), but no make on an empty build folder has run past scan stitching
  at `2c201f6`. rc-11's stop at the
  route stage's gate came from one long-wire buffer that stood 0.83 um outside bank6_west, after which the legalizer
  moved about 200 of that fence's cells to the top of their channel (runs/hub.rst); `2c201f6` moves every fence
  member wholly inside its fence before legalization. Why the legalizer does so for one member outside was not
  traced inside the tool.
- The route is a first pass. rc-13's detailed router ran rounds 0 and 1 (`ROUTE_ITERATIONS=1`, 75,608 violations), so
  routing, DRC, LVS and antennas stay open on signoff-8. A full detailed route (passes of 10, 16 and 32 rounds and
  the antenna passes) takes longer than the machine is held: route-8's passes took 5,031 s, 4,174 s and 6,108 s at 8
  threads and left 1,227, 321 and 9 violations, and its first antenna pass was stopped at round 12 (1,182 markers);
  rc-9's build folder was lost after its second pass (1,269 and 337). route-9, on rc-10's layout, left 2,051 and 442
  after passes of 8,351 s and 6,423 s beside other runs, and its third pass stood at 275 after round 12.
  FR17, the first full pass on rc-13's route-stage database (6 threads, a trial folder, beside rc-13's make and
  CI), left 1,685 after its rounds (10,713 s), 1,164 of them shorts and 1,265 on met1; 1,340 stand in the strip and hub between 1,750 and 3,750 um,
  where the hub's columns meet the tops of the macro row.
  The router's late rounds run on few threads, because the workers over the corners where the hub's columns meet
  the macro row take longest.
- The antenna passes after a full route converge slowly. The 301 nets over the rule after route-8's detailed route
  are side areas on met2 and met3 that the route stage's global route does not predict (12 of them carry its
  diodes), and a 70% margin there tripled the diodes to cover half (A2). route-9's second pass carries 333 such
  nets (169 on met3, 139 on met2).
- The full route and the ECO end at one gate (flow/route_gate.tcl), which fails a full route on any router or
  antenna violation left. `make check-route-gate` runs it on a first pass's routed database and on the route
  stage's, and on rc-10's folder it fails on 227 antenna violations with no router violation and passes on the
  clean global route (gate-1). The stages themselves have not reached it on a full route, which does not exist yet.
- A detailed-route pass started again on routed wires can stop on a pin without access point (DRT-1231). The make
  starts such a pass again in a new session with that net's wires taken out (a5d9214), and the antenna passes, the
  last antenna rounds and the ECO restart in the same way. Of these restarts only the detailed-route pass's has
  run on the design, by hand in route-7b. B1's scratch route restarts only on a pin of a neighbour that it let the
  router move, which it then holds.
- The ECO's plan estimates the nets that it changes from placement, so on a first pass's detoured wires it leaves
  misses that its plan does not see: on rc-13 49 slew pins at ss (worst 4.39 ns at `g_bank[4].u_port.n259/A`),
  3 pins over their capacitance (worst `place15125/X`, 905 fF against 495.3 fF) and one setup miss of 0.032 ns at ss,
  where its own estimate after its repair was -0.092 ns. Since b297521 it also repairs the scan-enable trees with the
  case analysis lifted (rc-10, before it: 88 slew pins, 64 of them on scan-enable nets). Hold is met at every
  corner on signoff-8. Hold in the shift mode is repaired after the clock trees (flow/shift_hold.tcl) but not after
  routing.
- The route stage's gate is 5% of the period (-0.610 ns), the placement's bar; rc-13 passed it at +0.014 ns and
  rc-10 at +0.019 ns, while rc-11 stopped at -11.118 ns.
- The repeater relocation's legalizer still moves some repeaters far from their points: in relocate-3, 45 of 1,055
  moved more than 20 um, most from mid-height in the fences bank2_east, bank3_east and bank7_east to their tops.
  That is the move that a fence member partly outside its fence set off on rc-11; whether `2c201f6` also ends it
  for the relocation was not measured.
- Clock trees: on rc-13's final layout the project's check fails on clk's register skew (0.864 ns at ss against
  0.610 ns; rc-10: 1.548 ns) and insertion delay (4.736 ns against a third of the period, 4.069 ns; rc-10: 5.325 ns).
  The trunk runs in chains through the channel taps, with feeders for the channels' clock gates and a second leaf
  balance after the slew repair (trials T1 to T7); the late end is set by a few leaf groups whose balancing delay
  buffers ended far from their registers. The sign-off finds clock slew over 150 ps at tt on 4 pins of the bank
  ports' trees.
- In func, the scan inputs and outputs keep the test budget, and scan data pins are timed in func although the held
  scan enable deselects them; no exception removes those checks, since a clocked port keeps its hold check. On
  signoff-8 one of them, `scan_in[4]` to `u_estim.product_1b[17]_reg/SCD`, is the one setup miss (-0.032 ns).
- The DRC deck's npc.2 markers stood beside conb_1 ties (4 on an earlier build's clean route). scripts/npc_neighbours.py
  finds the five cells whose npc breaks the rule beside conb_1, each in one mirror image per side, and the route
  stage and the ECO mirror such a neighbour (`mirror_beside_ties`), since padding the ties crashes legalization. Its
  first version moved each mirrored cell onto its tie (rc-10's first make, 6 overlaps); since b6c3c30 it keeps the
  cell's place, and signoff-8 has no npc.2 marker.
- The sign-off's sdc check reads the early derate of 0.90 on the SRAM check arcs as one that helps, and passes 1.10,
  while every hold value of these views is negative, so 0.90 is the stricter factor. The constraints keep 0.90, the
  items stand as `tool:` rows, and scripts/check_sram_derate.tcl stands in (CI and make signoff).
- The synthesis keeps apart only the registers with an RTL twin, listed by hand in flow/settings.tcl from
  scripts/twin_registers.py's groups and from the flip-flops that merging removed; an RTL change that makes new
  twins needs the list updated, and the rtl check is what finds it.
- The starting utilization is 24.28% against 45% (rc-13), because the plan's strip could not route the hub's logic
  and the channels are 85 um wide for the fitted wire values.
- Revision B1: the stage routed its changed nets again and let the router rip up their neighbours, and li1 changed
  wherever a pin via whose mcon stands past the pin moved (the kit's li1 enclosure of mcon is zero): 14 slivers on an
  earlier build's clean route (b1-4), 12 on rc-10's first pass (signoff-7b, traced in b1-7). The stage now keeps
  every unchanged net's wires, the A0 wires of each net that only gains pins and every via that stands past its pin,
  and routes only the joins in a scratch session where the rest is special wiring, with each new via inside its pin.
  On rc-13 its layer compare is empty and frozen, equiv and gatesim pass (signoff-8b), but the scratch router leaves
  33 violations on the wires of its 70 joins in the hub that A0's first pass left unfinished (rc-10: 72 markers on
  15 of 66). It has not run on a full route, where it also lets the router move the joins' neighbours whose vias
  stand inside their pins. B1's spare cells drive its changed nets with no buffer, and each B1 flip-flop takes its
  reset from the nearest net of the core reset's buffer tree (7f22de4), which left 61 slew pins and 7 capacitance
  pins at ss on signoff-8b (worst `spare_80_nor2_0/A` at 7.158 ns and `spare_38_sdfrtp_0/Q` at 541.4 fF against
  115.4 fF). Spare-buffer repeaters on the long nets (trial b1-11 on rc-10) left fewer slew pins but doubled the
  scratch router's markers and put nine nets over the met3 antenna ratio, which B1 cannot mend with a diode, so
  they are not taken. Open.
- scripts/fit_rc.py reads the DEF and the SPEF in two loops of the same shape (the duplicates tool's one row).
- The mutant bar (26 of 30) is missed at 22. For each of the twelve survivors of the two draws doc/verification.rst
  argues from the RTL why no input that the specification allows reaches it.
- In `make signoff`, the first pass's later route passes copy their input with its date, so every sub-make runs
  them again (seconds each; the stages after them are not redone).
- CI takes half an hour or more, over its 20-minute aim (30 minutes on b6c3c30, 46 on 1d04109, 48 on 7f22de4 beside a detailed route, 55 on 8adaf65 beside a make, 41 on 309f5f3, 36 on 2c201f6 beside a make, 41 on debfe12 beside a detailed route, 38 on 9efd595), because global
  placement takes 1,467 s of rc-10's flow at 8 threads, and the flow now runs through scan stitching for the chain
  check. The two timing-driven passes are nearly all of global placement: without them it takes 53 s at 4 threads, but
  placed setup falls to -0.178 ns and the placement's repair adds 0.6% of area (G1); one pass keeps setup at +0.050 ns
  and takes 1,406 s at 4 threads (G2). The flow keeps both passes.