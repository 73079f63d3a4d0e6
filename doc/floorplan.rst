Floorplan
=========

The block is a rectangle of about 5:1. It sits between the front end on the north edge (intake and residual) and
the decoder on the south edge (symbols), with the ring entering on the west edge and leaving on the east edge.

Macro row
---------

The macros stand in one row above a 20 um routing band at the south core edge, in the order B0 B2 B4 B6 SB B1 B3
B5 B7 from west to east. Every pass cycle therefore takes its even chip from the west half and its odd chip from the
east half. The banks are turned (R270) so that their port-0 controls face north and their port-1 controls face the
band. The symbol buffer stands unturned (R0) with port 0 facing south towards the symbol pins and port 1 facing
north into the hub.

====================================  ==========================================
figure                                value
====================================  ==========================================
bank as placed                        416.54 x 683.10 um
symbol buffer as placed               479.78 x 397.50 um
macro row width                       8 x 416.54 + 479.78 = 3,812 um
channels                              ten of 85 um, 850 um
hub columns                           two of 200 um, beside the symbol buffer
core width                            3,812 + 850 + 400 = 5,062.3 um
core height                           width / 5 = 1,014.6 um on the row grid
core                                  5,062.3 x 1,014.6 um, 5.14 mm2, 4.99:1
macro area                            2.467 mm2
free area                             2.67 mm2 (core less macro footprints)
strip height                          about 308 um
hub above the symbol buffer           1,130 x 591 um
====================================  ==========================================

Utilization is standard-cell area, taps and spares included and fill excluded, over the core area less the macro
footprints. The requirements ask for a starting utilization of 45%, which this floorplan does not meet: it starts
at 24.12% at placement, before the spares are added (run rc-8 in ``runs/runs.rst``), and the miss is listed in
``signoff/pending``.

The macros block met1 to met4, so every east-west wire runs in the strip on met1 and met3. With the plan's
150 um strip, the cells of the hub units filled the strip at 72% and about 800 nets crossed each north-south cut
near the hub against about 600 usable east-west tracks. Global route overflowed on every layer (groute-1 and
groute-3). A taller strip alone gives no 2D area for the estimator and the lanes, whose own nets then cross every
cut that runs through them. The hub is therefore widened by a column of 200 um on each side of the symbol buffer,
and the height follows from the 5:1 aspect ratio, which leaves a strip of about 308 um. The channels are 85 um
wide. The port logic of two banks sent 110 to 130 nets up each channel on met2 and met4, which a 45 um channel
could not hold (run place-4b), and 65 um served the wire estimates of the tech LEF (route-6). On the fitted wire
values the repairs' buffers raise the busiest channels to 180 to 250 nets across a cut 60 um below the banks'
tops, against about 190 tracks in 65 um, and the route stage's global route overflowed at the channels' tops
(rc-3 in ``runs/hub.rst``); 85 um gives about 250.

Outline at 45%
--------------

The first synthesis gives 79,272 cells at four lanes, so the planned size is about 80,000 cells, about 0.55 mm2
synthesized and about 0.67 mm2 placed with taps, spares and repair buffers (rc-8: 643,787 um2 placed and 30,156 um2
of spares). The die-area goal of the specification is the outline that 45% gives on that size:

============================  ===================================
figure                        value
============================  ===================================
cells, taps and spares        about 670,000 um2
free area at 45%              670,000 / 0.45 = 1.489 mm2
core                          1.489 + 2.467 = 3.956 mm2
core at 5:1                   4,447 x 889.5 um
die, with the 5.52 um margin  4,458 x 900.5 um, about 4.01 mm2
goal                          at most 4,015,000 um2 of die
this floorplan's die          5,073.3 x 1,025.4 um, 5,202,406 um2
============================  ===================================

The macro row alone is 3,812 um wide, so a 4,447 um core leaves 635 um for the ten channels and the hub columns
together, against 850 um of channels and 400 um of hub columns today. The 890 um height leaves a strip of about
186 um above the banks (20 um band, 683.1 um banks), against 308 um today. Each of these was tried, and each
overflowed in global route:

========  =======================================  ===========  ==============  ========================
run       outline (core)                           utilization  overflow        limit
========  =======================================  ===========  ==============  ========================
groute-3  4,262 x 856 um, 45 um channels           44.70%       466,428 (145%)  strip and hub at 71%
place-4b  250 um hub columns, 45 um channels, 5:1  28.2%        48,900          channels short of tracks
place-4   4,862.2 x 973.8 um, 65 um channels       25.88%       45,520          channels short of tracks
========  =======================================  ===========  ==============  ========================

In groute-3, the plan's outline with a 150 um strip, the strip and hub held 612,000 um2 of cells in 865,000 um2, and
394 to 411 nets crossed each north-south cut against 443 met1 tracks. In place-4b the bank ports sent 110 to 130
nets up each 45 um channel against about 106 vertical tracks, so the router crossed the banks (43,606 of the
overflowed edges). place-4 still overflowed 40,145 edges over the banks at 65 um, and on the fitted wire values the
busiest channels carry 180 to 250 nets across a cut (rc-3), which set today's 85 um.

The channels' width follows from the nets that each bank's port logic sends to the strip, which do not shrink with
utilization, and the hub's width from the lanes and the estimator, which need area in two dimensions. Ten channels
of 85 um already take more than the 635 um that the goal leaves. With one row of turned banks at 5:1 the goal
needs a different macro or channel topology, for example two banks a channel or a second macro row, so the goal
and the utilization stay open in ``signoff/pending`` with these figures.

Regions
-------

Each channel is split into the halves that face its two neighbours. A half holds only the port logic of the bank
beside it (``g_bank[k].u_port``), in an exclusive fence, with spares and taps. Beside a hub column, a bank keeps a
channel's width of 85 um and the rest of the column belongs to the hub. The hub is the area above the symbol
buffer between its two neighbouring banks, and the hub columns below it. It holds the lanes, the estimator, the
scheduler, the spine and the symbol queue. The strip runs along the north edge over the whole length, carries the
spine and the bank select, and holds the replica and intake to the west of the hub and the read-out and ring
register file to the east. Each symbol data pin sits on the south edge under the symbol buffer, below the
buffer's data input of its bit, and the symbol handshake pins (``sym_valid``, ``sym_last``, ``sym_ready``) under the
west hub column.

Each bank's select (``g_bank[k].u_select``) has a fence of its own, 40.8 um tall, along the foot of the strip over
its bank. The read word climbs the channels to it, and the chain from one bank's select to the next runs along the
strip. In the channels, the placer had drawn the chain straight through the macros, since its wirelength model does
not see them, and the router then crossed them too.

The symbol queue's write registers (``pin_data``, ``write_data``, ``write_address`` and ``write_select``) have a
fence in the band under the symbol buffer, which reaches west under the west hub column. The buffer's port-0 pins
are on its south face, and from the hub the write data ran round the buffer and crowded its top (run place-7). The
fence also holds the queue's logic cells that feed only its registers: the load-enable multiplexers of both
registers and the write address's adder. Pin, pin register, write register and macro pin of each data bit then
stand in one column of the band. With all the symbol pins under the west hub column and the multiplexers above
the band, every bit's wires ran along the band into the buffer's west corner, where the route stage's global route
overflowed and detoured the symbol pins' nets by 1.5 to 1.9 mm (grt-rc4 in ``runs/hub.rst``).

A soft placement blockage 13.8 um tall along the buffer's north face keeps the hub's cells back from the wires that
round the buffer's top and reach its port-1 pins (run place-7b).

Each macro's top edge stands 0.8 um above a global-route cell edge (6.9 um), and the global router counts the route
cell that the macro reaches into as blocked for vertical wires. The wires of the pins on a north face therefore
leave along that route-cell row, sideways past the macro. The standard-cell rows inside that row are kept empty by a
hard placement blockage from each macro's top to the first row wholly above it (718.08 um over the banks, 435.2 um
over the buffer), made in the placement stage before legalization, and the select fences start above it. With the
select fences' bottom row in that route-cell row, 60 of the 100 overflowed edges of place-7b lay there; place-8
left one. The global placer is not given these blockages: it counts each one inside every fence, and diverged.

After the clock trees the channels' upper parts carry the tree's branches and the scan chains as well, and the
route stage's global route keeps back less of each layer than the placement's (met1 25%, met2 and met3 5%, met4
none, against 35%, 15%, 10% and 10%); with the placement's reserve it overflowed 715 edges there (run route-1).

Global placement starts every unit in its own zone of these regions (``unit_zones`` in ``flow/settings.tcl``), and a
fenced cell anywhere in its fence, and it keeps the fences. Without the zones, the placer split each lane into two parts
about 1.5 mm apart and took the scheduler to the west end of the strip. Without the fences, legalization packed the port
cells into the top of each channel (run place-5 in ``runs/hub.rst``). ``scripts/check_floorplan.tcl`` holds the database
after scan stitching (``3_scan.odb``), spares included, to these limits:

================  ====================
region            limit
================  ====================
whole core        26% +/- 3
strip             at most 75%
hub               at most 75%
channel half      at most 40%
bank select       at most 75%
symbol writes     at most 75%
macro keep-outs   no cell
================  ====================

Pins
----

=====================================================  ==============  =========
ports                                                  edge            layer
=====================================================  ==============  =========
``in_*``, ``res_*``                                    north           met2
``clk``, ``rst_n``, ``test_mode``, ``scan_en``,        north centre    met2
``scan_in``, ``scan_out``
``sym_*``                                              south           met2
``ring_in_*``, ``ring_clk``, ``ring_rst_n``            west            met3
``ring_out_*``                                         east            met3
=====================================================  ==============  =========

Supply
------

The grid has met1 rails, met4 straps running north-south and met5 straps running east-west on the top's pitch, which
are the block's supply pins. The banks' supply rings are on met4 and run east-west once the banks are turned, so the
met5 straps are placed over them in a macro grid. Signals use met1 to met4 only. The static drop must stay within 2%
on each rail with 4 mW for each bank and 2 mW for the symbol buffer. On the clean route before its antenna stage
(run signoff-3) the sign-off's static analysis gives 0.024% on VPWR and 0.025% on VGND.

Pin faces
---------

A turned bank's data pins are met4 rectangles along its long faces, with the macro's met4 obstruction in teeth
between them, 0.62 um inside the face. Each bank's west face stands 0.13 um west of a met4 track
(``bank_track_inset`` in ``flow/settings.tcl``), which puts its east face 0.35 um west of a met4 track.
The router's search measures each tooth by itself, while its design-rule check joins the teeth to the obstruction
across the macro and asks met4's spacing to metal over 3 um wide (0.4 um). So from the route stage on, every
routing-layer obstruction of the SRAMs takes that joined width as its design-rule width (``joined_width`` in
``flow/settings_back.tcl``), and the router's search then keeps the spacing its check asks. With it, the faces' 239
markers cleared in one round (run route-6e in ``runs/hub.rst``).

Wire estimates
--------------

Placement, the clock trees and the route stage's repair time the design on estimated wires. Their resistance and
capacitance are fitted to an extracted layout (``flow/wire_rc.tcl``, written by ``scripts/fit_rc.py``), because
the tech LEF's values leave out the coupling to neighbouring wires and gave a third of the extracted capacitance.
The fit is redone when the floorplan or the routing layers change.

=================  ================================  ================================
corner             signal wire, per um of Steiner    clock wire, per um of Steiner
=================  ================================  ================================
ss_100C_1v60       1.20 ohm, 0.251 fF                0.172 ohm, 0.210 fF
ff_n40C_1v95       0.65 ohm, 0.205 fF                0.068 ohm, 0.170 fF
=================  ================================  ================================

The signal values are those of nets of 100 um and more, where wire delay matters, and they lean pessimistic on
shorter nets (route-6e: 0.228 fF/um extracted on nets of 100 to 300 um). The resistance counts the wires alone, since
a net's vias stand mostly at its pins, and the clock's is that of met3 and met4, on which the trees are routed.
