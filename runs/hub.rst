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
