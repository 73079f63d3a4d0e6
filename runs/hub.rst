Strip, hub and channels
=======================

place-3b and groute-3
---------------------

place-3b is place-3 with each bank port cell fenced on the side of its nearest macro pin. Placed setup at
ss_100C_1v60 rose from -3.425 ns to +0.310 ns, but the first global route of a fixed placement overflowed on every
layer::

    met1            189821        312904          164.84%
    met2            196926        398964          202.60%
    Total           735359       1069690          145.47%            183 / 53 / 466428
    [INFO GRT-0018] Total wirelength: 9645924 um

The strip ledger counted 394 to 411 nets across each north-south cut on met1 and 191 to 245 on met3, against 443 and
221 tracks. Cells were named by unit only at their flip-flops, so a probe counted area by unit and by 500 um of
strip from the flip-flops alone: each lane lay in two parts about 1.5 mm apart, and the scheduler, the symbol
queue and the replica sat at the west end, 2 mm from the hub.

Three causes were read from the reports. The bank select ORed all four words of a half at the hub, so 136 read
wires a half crossed the strip's hub end. The flat netlist let the placer scatter units, and merged equal
registers of the four lanes into one. Most of all, with the channels closed to other logic, the strip and hub held
612,000 um2 of cells in 865,000 um2, so the placer raised its target density to 0.72 (GPL-0302).

Trials
------

Each trial was judged at global placement by the nets that cross north-south cuts every 250 um, counted from pin
positions, against about 600 usable east-west tracks in a 215 um strip. Synthesis kept each unit as a module, so
that every cell carries its unit's name (545,000 um2 against 505,000 flat, since lanes no longer share registers).

========  ===========================================  ===========  ==================================
trial     change                                       HPWL (m)     nets across a cut near the hub
========  ===========================================  ===========  ==================================
A         strip 175 um                                 3.42         not counted; legalization crashed
D         strip 215 um                                 3.54         700 to 920
C2        strip 215 um, units seeded in zones          3.55         600 to 1,100
E         hub columns of 250 um, 5:1 outline, seeds    2.99         62 to 560 in the strip
========  ===========================================  ===========  ==================================

A taller strip alone leaves the estimator and the lanes as long thin blocks whose own nets cross every cut through
them (250 estimator nets at one cut of D). Trial E widens the hub by a column on each side of the symbol buffer and
keeps the 5:1 outline, so the lanes and the estimator have area in two dimensions, and the strip carries only the
spine and the smaller units. Its cut counts in the strip fell to 560 and below.

Legalization crashed (signal 11 in ``PlacementDRC::checkPadding``) whenever the tie cells had placement padding,
in placement and in the spare and scan stages, so the flow sets no padding (``flow/place.tcl``). A cell that repair
left between a fence and its macro also failed to legalize (DPL-0036), so such cells are now lifted with the rest.

place-4a and place-4b
---------------------

place-4a is trial E through legalization and global route. Global route still overflowed, mostly in gcells over
the banks (45,094 of 50,937), where the tool had routed bank port nets across the macros just below the strip::

    met1            338487        304016           89.82%            26 /  2 / 72141
    met2            348105        284740           81.80%             2 / 49 / 64443
    met3            374032        205980           55.07%            13 /  2 / 19295
    met4            238564         80039           33.55%             2 / 11 / 2517

A review of the change showed that the chained bank select, built inside the bank ports, sat in the channels and
added 128 nets to each channel mouth. The select became its own module (``sic_bankselect``) above each bank. In
place-4b, with the scheduler moved into the hub, the overflow over the banks barely changed (43,606 of 48,900), and
the congestion report showed bank port nets crossing the top 200 um of every bank. Each channel of 45 um has about
106 usable vertical tracks on met2 and met4 for the 110 to 130 nets of its two banks' ports, so the router cut
across the macros. The symbol pins under the symbol buffer also routed across it.

========  ============  ============  ===========  ===========  ===========  ===========  =============
run       setup (ns)    hold (ns)     overflow     strip        channels     over macros  utilization
========  ============  ============  ===========  ===========  ===========  ===========  =============
groute-3  +0.310        +0.101        466,428      13,827       3,632        75,975       44.70%
place-4a  -4.295        +0.103        50,937       1,164        2,700        45,094       28.03%
place-4b  -3.214        +0.081        48,900       1,479        1,700        43,606       28.2%
========  ============  ============  ===========  ===========  ===========  ===========  =============

Setup is at placement, before any timing repair; its worst paths run from the scheduler to the far banks'
port-1 address registers. The next run widens every channel to 65 um (hub columns of 200 um, so the outline stays
5:1) and puts the symbol pins under the west hub column.

place-4 and groute-4
--------------------

place-4 is the committed flow at ce21967 (core 4,862.2 x 973.8 um). Its global route still overflows, again mostly
over the banks::

    met1            368818        291559           79.05%            29 /  2 / 53672
    met2            380128        277735           73.06%             5 / 20 / 41109
    met3            406647        202792           49.87%            13 /  3 / 10601
    met4            261139         75946           29.08%             2 /  9 / 1564
    [INFO GRT-0018] Total wirelength: 7652155 um

========  ============  ============  ===========  ===========  ===========  ===========  =============
run       setup (ns)    hold (ns)     overflow     strip        channels     over macros  utilization
========  ============  ============  ===========  ===========  ===========  ===========  =============
place-4   -3.034        +0.051        45,520       1,490        1,951        40,145       25.88%
========  ============  ============  ===========  ===========  ===========  ===========  =============

The guides of one such net (``g_bank[2].u_port.dout1[0]``, from a pin on the east face of B2 to a buffer 140 um
above it in the same channel) step east across B4 on met1 and met2, climb to the top of the strip and come back,
about 1.2 mm for a 160 um net. The channel's vertical tracks are taken, so the router crossed the macro. The wider
channels took the channel overflow from 1,700 to 1,951 and the overflow over the banks only from 43,606 to 40,145,
so channel width is not the whole cause. Still unchecked are the met4 straps and their via stacks, which cross
every channel and take met2 and met3 tracks beside each strap, and where the port registers sit along the
channels. A trial global route of place-4 with smaller layer adjustments (met1 0.3, met2 0.2) overflowed more,
73,899 edges, and is not used.

The clock-tree stage was tried on a copy of place-4b after spares (95 clusters, 4.55% of the cell area) and scan
(seven chains of 1,028 or 1,029 flops on ``clk`` and 148 on ``ring_clk``). It stopped in legalization: the port
cells of ``bank6_east``, the fence beside the west hub column, found no place (DPL-0017) once the tree's buffers for
that channel had been placed. This is not diagnosed yet.

place-5 to place-6b: fences in global placement and select fences
-----------------------------------------------------------------

The congestion report and the guides of groute-4 were read net by net, with each net's pins sorted into the strip,
the band, a channel, the hub or a macro face. Of the nets whose guides crossed the interior of a macro, 1,086 had
every pin in one channel, with the pins packed into the top 100 um of the channel: global placement ran with the
fences lifted and the channels blocked, the port cells started at the channel mouths, and legalization then pushed
them into the nearest rows of their fences, at the top. Another 506 nets ran from a channel to the strip or the
hub, and the bank select cells stood in the hub column, about 1.7 mm from the read words that they take.

place-5 keeps the fences through global placement. The placer honours them (one Nesterov pass a fence), the port
cells start anywhere in their fence, and the bank select cells join their bank's fences. place.tcl now runs setup
repair after the electrical repair. Placed setup went from -3.034 ns to +1.549 ns (repair found no violation), and
the overflow fell from 45,520 to 28,995 edges, 26,917 of them over the macros. The nets over the macros then fell
into three kinds:

==========================================================  ======  ======================
kind                                                        nets    macro gcells crossed
==========================================================  ======  ======================
bank select: read words and the chain between banks         398     20,678
every pin in one channel                                    424     19,259
pins in several channels (addresses and data to the banks)  195     10,824
==========================================================  ======  ======================

The placer draws a chain net from one bank's select to the next straight through the macro between them, since
its wirelength model does not see the macros; the router then has no path but the strip. place-6 gives each bank's
select a fence of its own along the foot of the strip above the bank (``select_height``, 16.32 um), so that the
chain runs along the strip and only the read words climb the channels. The overflow fell to 4,893 (strip 386, hub
254, channels 239, over the macros 3,864), and placed setup rose to +2.075 ns.

The remaining overflow over the macros lay in the top 100 um of the banks, on met1 and met2, where the nets along
the 16 um select fences spilled below the strip's foot. groute-6a is place-6 with the met2 adjustment lowered from
0.35 to 0.2 (2,474 edges); place-6b adds select fences of 40.8 um, which spread the chain over more tracks (1,545
edges).

On the placement of place-6b, 60 congestion iterations in place of 20 gave 569 edges (groute-6c), and adjustments
of 0.35 on met1 and 0.15 on met2 gave 638 with 20 iterations (groute-6d); met4 was 17% used in both. The committed
flow takes both. What remains lies over the top of the symbol buffer and on its west side, where the symbol queue's
write data runs from the hub down to the buffer's port-0 pins on its south face, and at the mouth of the channel
between B5 and B7. Lower placement densities spread the hub and made both worse: 879 edges at 0.50 (place-6c) and
1,695 at 0.45 (place-6d), with placed setup -0.454 ns at 0.45.

Trials that were not taken:

* place-5j fenced lanes 0 and 2 into the hub columns: placed setup +0.398 ns and 33,004 edges, worse on both.
* groute-5a lowered the met2 and met4 adjustments only inside the channels with region adjustments: the router's
  met4 resource became 7.6 million and the overflow rose to 38,451.
* groute-5b used the CUGR router (``-use_cugr``), which stopped on signal 11 after 16 s.
* groute-5c (met2 0.2 on place-5) gave 24,796 edges.
* place-6w widened the channels to 90 um with the select fences: global placement diverged (GPL-0307) after
  1,207 s.

==========  ============  ============  ===========  ===========  ===========  ===========  =============
run         setup (ns)    hold (ns)     overflow     strip        channels     over macros  utilization
==========  ============  ============  ===========  ===========  ===========  ===========  =============
place-5     +1.549        +0.050        28,995       350          1,000        26,917       25.62%
place-5j    +0.398        +0.050        33,004       700          858          29,054       25.63%
groute-5c   +1.549        +0.050        24,796       338          929          22,740       25.62%
place-6     +2.075        +0.092        4,893        386          239          3,864        25.64%
groute-6a   +2.075        +0.092        2,474        314          79           1,846        25.64%
place-6b    +1.397        +0.050        1,545        102          28           1,058        25.64%
groute-6c   +1.397        +0.050        569          81           14           299          25.64%
groute-6d   +1.397        +0.050        638          54           18           434          25.64%
place-6c    +1.529        +0.050        879          36           0            690          25.67%
place-6d    -0.454        +0.049        1,695        48           1            1,462        25.73%
==========  ============  ============  ===========  ===========  ===========  ===========  =============

Setup and hold are at placement. Each trial ran from the same synthesis in a build folder of its own, with 8 threads
(place-5, place-6w), 7 (place-6c, place-6d), 6 (place-5j, place-6b), 5 (place-6, groute-6a) or 4 (the other global
routes and cts-1).

cts-1: the clock trees on place-6
---------------------------------

Spares, scan and the clock-tree stage ran on the database of place-6. The first try stopped in legalization as
before (DPL-0017 in ``bank6_east``): each of 20 rounds took one more port cell out of that fence and the next failed
on another. The database just before that legalization showed eight clock buffers of the hub's tap, five of them
clkbuf_16, in the fence's top rows beside the west hub column; the stage had joined them to the fence because any
clock buffer counted as serving it. With those buffers out of the fence, the same legalization placed every fence
cell. A clock buffer now joins a fence only when it drives at least half of its pins there, and a new cell that
serves no fence but stands more than 100 um below the fence's top joins it all the same, since the nearest free rows
are in the strip (``fence_exit``). The second try ran through; six cells still left ``bank6_east``. After the trees,
the repair and legalization:

::

   ss_100C_1v60   setup wns  -0.399 tns    -0.783  hold wns   0.299 tns     0.000
   ff_n40C_1v95   setup wns   0.913 tns     0.000  hold wns   0.027 tns     0.000

The two setup misses are the output budgets of ``scan_out[0]`` and ``scan_out[6]`` (-0.37 and -0.38 ns). The chain
of ``scan_out[0]`` ends on a spare flip-flop in the channel at the west edge, about 2.2 mm from its pin at the north
centre. The port's budget leaves 1.84 ns after the mean clock arrival (12.207 ns less 10 ns outside and 0.37 ns of
uncertainty), and the flip-flop's clock-to-output takes 1.21 ns and the wire to the pin 1.00 ns; the stitching does
not yet end a chain near its pin. Every register path meets setup. The hold margin asked
for was 0.1 ns, and 0.027 ns was left at ff.

groute-6e and place-7: the symbol queue's write registers
---------------------------------------------------------

groute-6e is the flow of 7247f5f (met1 0.35, met2 0.15, 60 iterations) on the placement of place-6b: 344 edges
(strip 46, hub 108, channels 4, over the macros 186), with setup -0.438 ns at global route. Of the nets named in the
report, most ran over the top of the symbol buffer and round its corners, and ``u_symq.write_data``,
``u_symq.pin_data`` and the buffer's ``dout1`` were among them. The queue's write registers stood in the hub above
the buffer, while the buffer's port-0 pins are on its south face and the symbol pins under the west hub column, so
the write data ran down the west column and back along the band under the buffer.

place-7 fences the 73 write registers (``pin_data``, ``write_data``, ``write_address``, ``write_select``) into the
band under the symbol buffer, reaching west under the west hub column to the symbol pins (``symq_write``). The
overflow fell to 115 edges, and placed setup is +1.638 ns:

::

   met1            445203        190578           42.81%             1 /  1 / 10
   met2            499246        199750           40.01%             0 /  2 / 88
   met3            406647        162326           39.92%             1 /  0 /  3
   met4            261139         41007           15.70%             0 /  2 / 14

==========  ============  ============  ===========  ===========  ===========  ===========  =============
run         setup (ns)    hold (ns)     overflow     strip        channels     over macros  utilization
==========  ============  ============  ===========  ===========  ===========  ===========  =============
groute-6e   +1.397        +0.050        344          46           4            186          25.64%
place-7     +1.638        +0.050        115          41           8            8            25.63%
place-7b    +1.451        +0.050        100          65           0            12           25.65%
==========  ============  ============  ===========  ===========  ===========  ===========  =============

The hub holds the other 54 edges, most of them over the top of the symbol buffer, and the rest lie at the channel
mouths next to the hub columns (B6 and B1) and between B5 and B7, all on met2 and met4 but 13. place-7b adds a soft
placement blockage two route cells (13.8 um) tall along the buffer's north face, which keeps the hub's cells back
from the wires that round the buffer's top and reach its port-1 pins. The hub's share fell from 54 to 12 edges and
the total to 100 (strip 65, band under the buffer 8, over the macros 12, channels 0); setup at global route is
-0.123 ns against -0.543 ns. The strip's 65 edges are not yet read. place-7 ran with 6 threads, place-7b and
groute-6e with 8.

cts-2 is the clock-tree stage on the database of place-6b after spares (95 clusters, 4.57% of the cell area) and
scan (seven chains of 1,028 or 1,029 flip-flops on ``clk``, 148 on ``ring_clk``), with 4 threads::

   ss_100C_1v60   setup wns  -0.272 tns    -0.272  hold wns   0.255 tns     0.000
   ff_n40C_1v95   setup wns   0.962 tns     0.000  hold wns   0.065 tns     0.000

The setup miss is the output budget of ``scan_out[0]`` again, whose chain still ends on the spare flip-flop at the
west edge.

cts-3 is the clock-tree stage on the database of place-7, with 4 threads. It stopped in legalization in
``bank6_east`` once more (DPL-0017), now on a repair buffer and then on the fence's own cells in the middle of the
channel, though the fence holds under 7% of its area. Making the fence inclusive did not help; emptying its group
did, on the database just before that legalization. The stage now takes every member out of a fence whose cells
find no place, at the first failure, rather than one cell a round (``settle`` in ``flow/back_common.tcl``), and so
legalized that database in one round.

cts-3b is the stage of commit 4b7a20b on the same scanned database (4 threads). Legalization released
``bank6_east`` (173 cells) at the first failure and the stage ran to its end in 302 s::

   [ERROR DPL-0017] cannot place instance load_slew5103.
   load_slew5103 (sky130_fd_sc_hd__buf_12) finds no place in fence bank6_east, whose 173 cells leave it
   ss_100C_1v60   setup wns  -0.441 tns    -0.441  hold wns   0.259 tns     0.000
   ff_n40C_1v95   setup wns   0.900 tns     0.000  hold wns   0.066 tns     0.000

The one setup miss is again the output budget of ``scan_out[0]``, whose chain ends on the spare flip-flop at the west
edge. Spares were 95 clusters (4.57% of the cell area), and scan seven chains of 1,028 or 1,029 flip-flops on
``clk`` and 148 on ``ring_clk``. The cells of ``bank6_east`` now belong to no fence, so later stages may place other
cells among them.

Macro pin rows (place-8)
------------------------

Of the 100 edges of place-7b, 60 lay in the two route-cell rows at the banks' north faces, 703.8 to 717.6 um, most
of them vertical edges of capacity 0 with a usage of 1 to 6. The bank tops stand 0.8 um above a route-cell edge,
at 711.5 um, and the global router counts a macro that reaches into a route cell as blocking that cell's vertical
edges: the cells of the row 710.7 to 717.6 um have no way up or down over a bank. The select fences' bottom row
(715.36 um) stood in that route-cell row, so their wires had to run sideways along it with the banks' own pin
wires, or dip into the macro row below; the guide of ``_03075_`` in ``select6`` steps down to 703.8 um for two
cells. The band under the symbol buffer and its north face showed the same at 27.6 and 427.8 um.

place-8 (commit 60c1c5d, 8 threads) keeps the standard-cell rows inside each macro's north-face route cells empty:
place.tcl puts a hard placement blockage from each macro's top to the first row wholly above that route cell
(718.08 um over the banks, 435.2 um over the buffer) and removes the 276 taps there, and the select fences start at
718.08 um. The blockages are made before legalization, not in the floorplan: with them in the floorplan, the global
placer counted their area inside every fence (``select6`` at -5.8% utilization) and diverged::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length

Global route then left one edge::

   met1            445133        193665           43.51%             0 /  0 /  0
   met2            499246        200230           40.11%             0 /  1 /  1
   met3            406647        170421           41.91%             0 /  0 /  0
   met4            261139         46980           17.99%             0 /  0 /  0

The one edge is a vertical edge of capacity 0 over the buffer's north face (``u_symq.u_buffer.dout1[11]``). Placed
setup is +1.206 ns, hold +0.050 ns and utilization 25.63%. Setup at global route is -7.401 ns: in ``bank5_east``
the net from ``g_bank[5].u_port.n228`` (y 435 um) to ``n230`` (y 707 um), 272 um apart in one channel, is routed
round ``B7`` and along the band under it, about 1.6 mm, since the channel's vertical tracks are nearly all taken
(130 nets cross y = 550 um in its nine route-cell columns).

Scan ends and the legalizer after the tree (cts-4, cts-4b)
----------------------------------------------------------

cts-4 is the scan and clock-tree stages of 60c1c5d's scan.tcl, first form, on place-7b, with 4 threads: each chain
ended at the end of its run nearer the ports and, where that lay farther than 300 um from its ``scan_out``, on one
flop beside the ports. The ``scan_out[0]`` miss was gone, but chain 0 now started 2.3 mm from ``scan_in[0]``::

   ss_100C_1v60 setup wns -0.358 ns  (scan_in[0] to spare_6_sdfrtp_0/SCD, 0.95 ns setup time)

cts-4b borrows a flop beside the ports for the far start too. Chains are 1,028 or 1,029 flops; the borrowed
flops make the longest hops (3,207 um in chain 0). The tree stage's worst setup is -0.027 ns (``scan_in[0]`` to
``u_intake.pin_data[31]_reg``, whose clock arrives 0.25 ns before the mean) and hold +0.057 ns.

The route stage of cts-4 ran its first global route for 22 minutes and left 8,903 edges, with 48.9% usage against
37.6% at placement and 7.22 m of wire against 5.34 m. Most edges had capacity 0, in the upper part of the macro
row: channel nets routed out over the banks. The reason was the legalization after the tree builder. Against the
scanned database it moved 2,234 cells by more than 20 um (up to 359 um), though only 17 new cells stood in
``bank3_west``; in that fence the cells between y = 250 and 550 um went to the fence's top or bottom. In the channel
between B2 and B4, 444 cells stood above y = 550 um, against 61 after placement and 112 after scan. The stage was stopped there,
and settle now locks every cell that was there before and keeps its size while it legalizes the new and resized
ones (``legalize_new_only`` in flow/back_common.tcl).

Route stage (route-1, groute-8a, groute-8b)
-------------------------------------------

route-1 is ``make route`` on place-8 with the flow of 60c1c5d and 8 threads. Spares gave 95 clusters (4.57% of the
cell area), scan seven chains of 1,028 or 1,029 flops on ``clk`` and 148 on ``ring_clk``, each core chain starting
and ending beside the scan ports. After the tree, with the unchanged cells locked, 66 cells that stood before moved
more than 20 um (the clock gates, which the stage hangs beside their taps), and setup was -0.008 ns at ss, hold
+0.072 ns at ff. The route stage's first global route, with the placement's reserve (met1 0.35, met2 0.15, met3
0.1, met4 0.1), left 715 edges after 19 minutes::

   met1            442889        234859           53.03%             1 /  1 / 157
   met2            499246        258175           51.71%             1 /  2 / 191
   met3            406655        184439           45.36%             3 /  1 / 234
   met4            261149         57904           22.17%             1 /  2 / 133

Over the banks, 304 edges of capacity 0 lay mostly above y = 600 um beside the channels, and 129 lay in the
channels' upper parts; two thirds of them beside the channel between B5 and B7, whose nets are the port logic's
own (``g_bank[5].read_word``, ``g_bank[7].u_port``) and the tree's branch into it. After repair and the antenna
rounds the stage stopped at its gate::

   ERROR: global route overflow 780, setup wns -0.883 ns: detailed routing not started

The same global route on route-1's clock-tree database, with 4 threads: with the reserve on met2 lowered to 0.05
and on met4 to none (groute-8a), 169 edges, 111 of them on met3; with met1 0.25, met2 0.05, met3 0.05 and met4
none (groute-8b), no overflow, in 3 minutes::

   met1            519329        227529           43.81%             0 /  0 /  0
   met2            571029        217426           38.08%             0 /  0 /  0
   met3            411320        169993           41.33%             0 /  0 /  0
   met4            308363         53172           17.24%             0 /  0 /  0

The route stage takes groute-8b's reserve (``route_layer_adjustment`` in flow/settings_back.tcl); the placement's
global route keeps its own.

route-2 is the route stage of c88d570 on route-1's clock-tree database, 8 threads. Global route left no overflow
(172 s), and after repair (783 cells resized, 10 buffers, 56 hold buffers) still none::

   ss_100C_1v60   setup wns   0.023 tns     0.000  hold wns   0.227 tns     0.000
   ff_n40C_1v95   setup wns   1.243 tns     0.000  hold wns  -0.117 tns    -0.117

Ten of the hold buffers found no place within the default reach and were placed within the longer one. The antenna
rounds left 1,230, 155, 25, 16 and 5 nets; in route-1 every round had stopped on the spares' dont_touch tie net
(ODB-0373). The gate passed (overflow 0, setup +0.023 ns). The detailed router's rounds took about 15 minutes each
with 8 threads and fell slowly::

   round 0   112,033 violations   met1 shorts 59,387, met1 spacing 12,205, met2 shorts 12,969, met3 shorts 9,543
   round 1    84,734 violations   met1 shorts 55,879, met1 spacing 11,875, met2 shorts 8,270

It was stopped in round 2, since it could not end within the session.

route-3 is the first pass of 8529774's detailed-route stage (``ROUTE_ITERATIONS=1``, 8 threads, 2,224 s) on the
global route of route-2: the router stopped after rounds 0 and 1, with 84,734 violations as in route-2, and the
layout went on to the later stages. Its report holds 20,580 markers::

   hub (above the buffer)      13,177     met1 shorts          8,849
   strip                        4,831     met1 spacing         7,140
   hub columns and channels     1,790     met3 spacing         1,359
   over the macros                662     met2 spacing         1,246
   band under the row             120     met2 shorts            913

Two thirds lie in the hub, which the tree and the repairs have filled to 47.9%, most of them met1 shorts and
spacing between the pins of its dense cells; 243 nets still break the antenna rules. Setup at ss is +0.018 ns and
hold at ff +0.080 ns with placement parasitics.

groute-8c is the route stage's global route on route-1's clock-tree database with met1 0.5, met2 0.05, met3 0.05
and met4 none (4 threads), to see whether a larger met1 reserve would keep the detailed router off the hub's met1:
it left 4,617 edges after 27 minutes, so the hub's met1 demand has to fall in the placement instead.

First whole sign-off (signoff-1)
--------------------------------

signoff-1 is ``signoff run signoff/sic.toml`` on route-3's first-pass layout (final.odb and final.gds of 8529774),
with the project's own checks beside it. What it judged:

==============  =======================================================================================
result          checks
==============  =======================================================================================
pass            lock, design, size, structure, bench, equiv, crossings, coverage, placement, grid,
                corners, macros, constrained, exceptions, gatesim, goals; the scan shift simulation of the final
                netlist (scripts/check_scan.py: every chain), the four-state check (tests/xcheck)
open            mutants (22 of 30, pending)
fail            rtl (1,353 of 6,702 registers), antenna (243 nets), parasitics (12 clock nets), electrical
                (6,303 pins over the slew limit at ss), slack, clocks, sdc (the scan ports' func budgets had no
                [[timing.port]]; with them, ``--only sdc`` passes its 30 items), routing,
                DRC (15,996 markers), LVS (2,518 shorts); scripts/check_clocks.tcl (skew 3.815 ns at ss),
                scripts/check_spares.tcl (871 points without a nand2 within 150 um)
stopped         power and ir: the parasitics did not match ``clkbuf_2_3_0_g_lane\[2\].u_lane.gated_clk_split_13``
==============  =======================================================================================

Slack on extracted parasitics::

   setup/func/ss_100C_1v60   -6.425 ns  u_spine.intake_bus_bank[1]_reg to g_bank[6].u_port.intake_held_data[13]_reg
   hold/func/ff_n40C_1v95    -0.539 ns  u_sched.write_address[13]_reg to g_bank[7].u_port.addr0[4]_reg
   recovery/shift/ss         -9.103 ns  rst_n to u_ring.u_ring_handshake_rstsync.sync_stage2_reg/RESET_B

The worst slews (9.35 ns at ``g_bank[7].u_sram.u_macro/addr0[6]``) and the largest misses lie on nets that the
first pass leaves shorted or open, and the lanes' gated-clock nets are among the open ones, so these figures list
what a clean route must still meet rather than measure it. The tree builder gave nets names with escaped brackets,
which the power check's parasitics did not match; the names are to be made plain in the clock-tree stage.

The run took 40 minutes with 6 jobs; rtl took 33 of them. Its verdict was SIGNOFF FAIL, since the rtl miss and
the layout checks' misses were not yet in signoff/pending when it started; each now has its row. Its figures are
in runs/signoff.csv (setup -9.103 ns is the worst of every mode, the shift mode's reset recovery).

signoff-2 is a second whole ``signoff run`` of the same layout (7e309f9's configuration, with the scan ports'
[[timing.port]] entries and every miss in signoff/pending), 6 jobs: SIGNOFF OPEN, 18 passed (sdc and record among
them: the figures lie within 2% of runs/signoff.csv); open: mutants, rtl, routing, antenna, power, ir, drc, lvs,
parasitics, slack, clocks, electrical.

Detailed routing to convergence (route-4)
-----------------------------------------

route-4 is 809a814's clock-tree, route and detailed-route stages on place-8, with 8 threads. The trees and the
route stage repeat route-1 and route-2 exactly (setup -0.008 ns after the trees; +0.023 ns at ss and hold -0.117 ns
at ff at the gate), and the tree builder's twins now have plain names (``clkbuf_2_3_0_g_lane_2_.u_lane.gated_clk_split_13``).
The detailed router ran past the first pass's two rounds::

   round    violations   minutes      round    violations   minutes
   0           112,033        14      7             5,837         5
   1            84,734        14      8             4,965         7
   2            80,117        14      9             4,323         8
   3            32,523        21      10            2,551        13
   4            16,306        11      11            2,110        18
   5            11,053         8      12            1,819        26
   6             7,871         6

From round 3, where the router starts to weigh its markers, the count halves in each round and then falls by 14
to 40% a round, so the hub, which held two thirds of the first pass's markers, routes: its met1 shorts fell from
55,879 after round 1 to 605 after round 12. What does not fall is at the banks' long faces, 753 met4 markers after
round 12 (312 NS metal, 404 spacing, 37 shorts) against 705 after round 6 and 686 after round 9. The last rounds
slowed to 26 minutes, and the run was stopped during round 13 to free the machine, so it wrote no database.

The one hold miss at the gate, -0.124 ns at ff on global-route parasitics, is clock skew, not a short path: the
launch from ``u_sched.write_address[13]_reg`` is clocked at 1.41 ns, and the capture in bank 7's port
(``g_bank[7].u_port.addr0[4]_reg``) at 2.08 ns, since the channel-8 branch drives nets of 0.20 to 0.23 pF at slews
of 0.19 to 0.27 ns that the tree stage's placement parasitics did not show. Two hold buffers went in and the path,
which is long for setup, took no more.

The banks' pin faces
--------------------

A turned bank's data pins are met4 rectangles 1.06 um deep and 0.38 um wide along its long faces, at a pitch of
at least 0.68 um, and its met4 obstructions begin 0.62 um in. Across the face, met4 runs against its preferred
direction, so the router reaches a pin from a met4 track inside the face and walks along it, past the neighbouring
pins, or drops a via beside the obstruction::

   violation type: NS Metal   srcs: net:g_bank\[0\].u_port.addr1\[8\]   (70.38, 94.36) - (70.53, 94.55) on met4
   violation type: Metal Spacing   srcs: inst:g_bank\[0\].u_sram.u_macro net:g_bank\[0\].u_port.addr1\[0\]
       (486.30, 113.70) - (486.53, 114.05) on met4

The row stood each bank where the site grid put it, so its west face lay 0 or 0.46 um from a met4 track (pitch
0.92 um) and its east face 0.24 or 0.70 um. A test block, runs/pin_access/pin_access.tcl, routes one turned bank
with buffers in a channel beside one face (45 port-0 inputs on the west face, 32 port-1 outputs on the east face)
for ten rounds:

=========  ==============================  ==========================================
face       face offset from a met4 track   violations after round 10
=========  ==============================  ==========================================
west       0.46 um (banks 0, 4, 1, 5)      37
west       0 (banks 2, 6, 3, 7)            37
west       0.33 um                         3
east       0.24 um (banks 0, 4, 1, 5)      49
east       0.70 um (banks 2, 6, 3, 7)      48
east       0.11 um                         0
=========  ==============================  ==========================================

The bank's width, 416.54 um, sets the east face 0.70 um (modulo the pitch) from the west one, and a west face 0.13
um west of a track (offset 0.33 um) puts the east face 0.11 um past one: offsets that are good on both faces.
Other trials on the test block did not help: via-in-pin access on met3 and met4, three access points a pin, pins
on the met3 tracks alone (49 to 41), met4 obstructions between the pins in the face (75 and 88), and short met4
stubs with a via to met3 routed ahead, which the router then took for a finished net and left unrouted.
``bank_track_inset`` in flow/settings.tcl now places each bank's west face 0.13 um west of a met4 track; the banks
move by 0.46 um at most.

Relief of the hub
-----------------

The hub held two thirds of the first pass's markers, so three ways of lowering its density were tried at placement
(4 threads; 3 for groute-9g), before route-4 showed that the router clears it:

==========  =================================================  ==========  ==========  ==========  ==========  ==========
run         change                                             setup (ns)  hub         strip       overflow    wire (m)
==========  =================================================  ==========  ==========  ==========  ==========  ==========
place-8     none                                               +1.206      43.80%      21.86%      1           5.35
place-9a    global placement pads cells by one site            +0.689      34.83%      28.30%      633         7.02
place-9b    routability-driven global placement                +0.105      30.21%      31.96%      22,014      10.50
groute-9g   met1 reserve 0.5 over the hub, on route-4's trees                                      12,802
==========  =================================================  ==========  ==========  ==========  ==========  ==========

Padding moved the hub's cells into the strip beside it, where the nets across the cut west of the hub rose from 658
to 918 on met1 (787 tracks) and from 294 to 464 on met3 (393). The routability mode inflated the hub's cells by 77%
and spread the lanes across the strip. The region adjustment of groute-9g gave met1 a resource of 6,850,694 (the
layer has 519,329 without it) and left 12,802 edges, the fault that groute-5a met on met4. None was taken.

Stranded cells (place-9c)
-------------------------

``lift_stranded_cells`` lifts a cell that placement left over a macro or in another unit's fence to a row above
it. It widened every blocked span by 5 um, so it also lifted cells that stood in rows of their own: the members of a
channel half along the boundary with the other half or beside their macro, cells in the hub columns beside a
channel, and spare clusters there. Of the 624 cells that it lifted from place-8's spare database, 485 were of these,
and 218 spare cells went up to 640 um to the channels' tops; that is why 871 points of the routed layout had no
nand2 within 150 um (route-3). The spans now take the macros' keep-out alone, and a member inside its own fence
stays. On place-8's spare database it lifts none.

place-9c is the placement with that change (4 threads): 352 cells lifted instead of 806, setup +1.206 ns and hold
+0.050 ns as before, utilization 25.63%, no overflowed edge at global route (one in place-8), 5.08 m of wire
(5.35 m), and 602 nets across the cut west of the hub on met1 (658).

place-10: banks on the met4 tracks
----------------------------------

place-10 is af19fdb's floorplan and placement (7 threads): every bank moved by 0.46 um at most so that its west
face stands 0.13 um west of a met4 track, and the fences beside the banks were put on the site grid, which the
moved faces left. With the fences' edges off the grid, the placer's pass for bank4_east and then bank7_east failed
with room to spare::

   [ERROR DPL-0017] cannot place instance g_bank\[4\].u_port.read_word\[28\]_reg.

and taking their members out of the fence left 16 cells with no place (DPL-0036), so the edges were snapped
instead. Placement: setup +1.815 ns at ss, hold +0.050 ns at ff, utilization 25.63%, hub 43.77%, strip 21.91%, 364
cells lifted; global route at the placement's reserve left 24 edges (hub 9, band under the buffer 6, over the
macros 3), against none in place-9c.

The scan stage on place-10 lifted 2 cells (638 on place-8), and scripts/check_spares.tcl passes on its database:
every point within 150 um of all seven spare kinds, 4.56% of cell area. CI's placement of af19fdb, with 8 threads,
gave place-10's figures exactly.

route-5: the first rounds on place-10
-------------------------------------

route-5 is af19fdb's clock-tree and route stages on place-10, then its detailed-route stage as a first pass of
three rounds (``ROUTE_ITERATIONS=2``), with 7 threads. After the trees, setup is +0.042 ns at ss and hold +0.100 ns
at ff (route-1: -0.008 ns and +0.072 ns). The route stage's global route overflowed 64 edges, 62 after repair and 34
after the antenna rounds (met3 32, met4 2, in the hub above the buffer where the lanes' products cross), so its gate
stopped the stage (route-2: none); setup was +0.019 ns at ss and hold +0.064 ns at ff, the hold miss of route-4 gone.
The detailed router was run on that database all the same, to judge the banks' faces:

==========  ===========  ===========  =============================================================
round       route-4      route-5      met4 at the banks' faces after the round
==========  ===========  ===========  =============================================================
0           112,033      105,762      route-4: 308 NS metal; route-5: none
1           84,734       79,482       route-3 (route-4's first pass): 316 NS metal, 250 spacing, 27 shorts
2           80,117       74,588       route-5: no NS metal, 296 spacing to the banks' obstructions, 23 shorts
==========  ===========  ===========  =============================================================

The NS metal markers, which no round of route-4 cleared, are gone. Spacing to the obstructions at the faces stays
in the early rounds, 220 of it on the east faces; in the test block such markers cleared in the later rounds (44
after round 2, none after round 6 on the east face), and whether they do here is not known, since the rounds past
the third were not run. The first pass carried 74,588 violations and 200 antenna nets into its database, which went
no further.

route-6: no met3 reserve, and detailed routing in passes
--------------------------------------------------------

The route stage of route-5 overflowed on met3 in the hub, above the buffer where the lanes' products cross
(``flow/settings_back.tcl`` kept 0.05 of met3 back). Its congestion report after the antenna rounds gives two
horizontal edges, each one track over, among the layer assignment's 34 tracks::

   violation type: Horizontal congestion
   srcs: net:clk_trunk_10_split_1_net ... net:g_lane\[3\].u_lane.product_q\[10\] ... net:u_symq.u_buffer.dout1\[17\]
   comment: capacity:13 usage:14 overflow:1
   bbox = (2504.7000, 600.3000) - (2511.6000, 607.2000) on Layer -

A gcell of 6.9 um holds about ten met3 tracks, so the reserve takes one track from each edge (met3 resource 410,418
against 458,030 without it), and that is the whole shortfall there. groute-10a ran the route stage with no met3
reserve on route-5's tree database:

==========================  ==============  ===============
route stage                 route-5         groute-10a
==========================  ==============  ===============
first global route          64              0
after repair                62              0
after antenna rounds        34              0
setup at ss                 +0.019 ns       +0.093 ns
hold at ff                  +0.064 ns       +0.069 ns
==========================  ==============  ===============

Before its repair the stage reads hold -0.125 ns at ff (-0.424 ns total), which the hold repair takes to +0.069 ns
with 119 buffers. The reserve was dropped (854d6df). route-6 is c2df0df from the floorplan on, with 8 threads: its
trees (setup +0.042 ns, hold +0.100 ns) and route stage give route-5's and groute-10a's figures exactly, and the
gate passes with no overflow.

Detailed routing is now a chain of passes, each a make stage with a database of its own (``flow/droute.tcl``), and
the antenna repair a stage after them (``flow/droute_end.tcl``). Pass 1 runs 10 rounds on the route stage's
database; each later pass restarts the router, 16 rounds at most, on the database of the pass before, and a run
stopped between passes resumes from its last database. A restarted router keeps the wires: on route-5's first pass
(74,588 violations) its round 0 routed only what was open and read 74,631, and its round 1 left 74,614, in 494 s
with 4 threads. From round 3 the router weighs its markers again, as the first pass does.

b1-1: the B1 ECO on a routed database
-------------------------------------

b1-1 ran ``flow/b1_eco.tcl`` (3e6ae99, before its tie fix) with 3 threads on route-5's first-pass database, which
stands in for A0's final database until a clean route exists, with the detailed router cut to two rounds. Every
lookup found its object: the eight clamp ties, which placement had renamed (``g_lane\[0\].u_lane.g_clamp\[0\].u_bit0_4418``),
moved to HI, each lane took the spare cluster nearest to its flags (clusters 27, 30, 32 and 28) and the ring the
one nearest to the snapshot register (cluster 60), and the snapshot loads the sticky bit through the mux that had
taken the tie (``u_ring.n937/A0``). 66 nets lost their wires; the global route took 129 s and the router's round 0
routed them, leaving the first pass's own violations (74,802 after round 1, against 74,631 before).

``signoff run --only frozen`` on it, with the first pass as the start, passed its seven items (ports, placement,
base layers, pins, pin order, outline, clock tree) with ``cells_added=0 cells_moved=0 cells_resized=0
nets_rerouted=67``, but gave ``cells_removed=1``: the snapshot's tie, left with no connection, counts as removed,
though the placement item finds it in place. Kept on its net without a load, the tie stopped the router
(``[ERROR DRT-0222] Pin u_ring.n937_4426/LO is not visited by any guide``), so it stays unconnected, as in the B1 RTL,
and the configuration sets no bar on ``cells_removed``.

``scripts/compare_layers.py`` read 32 layers below mcon in route-3's GDS against itself with no difference (10 s),
and found the one poly box added to a copy (``66/20 DIFFERS 1 polygons``, exit 1).

eco-1: a timing ECO on a routed database
----------------------------------------

The ECO stage (``flow/eco.tcl``) was built on route-5's first pass with 3 threads, the router cut to two rounds
and the setup repair to 10 iterations, since that layout's shorts give -6.731 ns. Three ways of running the
resizer on a routed database failed:

=======================================================  ================================================================
order in one session                                     result
=======================================================  ================================================================
repair after ``global_route -start_incremental``         ``[ERROR RSZ-0074] Failed to build tree from global routes for
                                                         pin 'place2673/X' and net 'net2673' ... found route to 1 pins,
                                                         expected 8``
repair with no global route, extracted parasitics        crash in ``grt::GlobalRouter::addDirtyNet``, called from
                                                         ``dbInst::swapMaster`` (also with the guides cleared)
full ``global_route``, then placement estimates, then    RSZ-0074 as above
the extracted parasitics, then repair
=======================================================  ================================================================

The global router follows every cell change on a net that has wires, and crashes unless it has routed the
design; once it has, the resizer estimates the changed nets from it and stops on a net whose wires reach only
some of its pins. The stage therefore repairs in a session of its own whose nets have lost their wires, with the
extracted parasitics read for every net and placement estimates for those it changes, and writes the new,
resized and moved cells and every connection of their nets as a plan. A resized cell keeps the route stage's
FIRM status, which the legalizer does not move and odb does not let a script move (ODB-0359), so the plan session
sets new and resized cells to PLACED before legalizing them, and checks the placement. The routed database then
routes the design globally, takes the plan, loses the wires of every net on a changed cell, is routed globally
again for their guides, and the detailed router routes them.

On the first pass the plan held 217 new and 146 resized cells (setup -6.731 to -0.667 ns in 10 iterations, hold
-0.474 to -0.008 ns at ff, at placement estimates for the changed nets), the routed database took it with a clean
placement check, and 757 nets were routed again. No ECO has yet run on a clean route.
