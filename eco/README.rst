Revision B1
===========

B1 is a metal-only revision of the routed A0 database. Each lane's clamp becomes symmetric at plus and minus 127,
and ``STATUS`` bit 6 (``CLAMP``) records any clamp in a subtraction pass (``doc/interface.rst`` and
``doc/datapath.rst``). No cell is added, moved or resized. The new logic is 26 spare cells of the A0 clusters, and
layers through li1 stay those of A0.

``b1.patch`` holds the RTL and testbench changes against the frozen ``rtl/`` and ``tb/``. ``make b1-src`` copies
both to ``build/b1`` and applies the patch without fuzz, and ``design_b1.json`` names the patched copy. The patch
is written for four lanes, the A0 build.

Reconnections of A0 cells
-------------------------

=================================================  ======  ============================================================
instance                                           pin     change
=================================================  ======  ============================================================
``g_lane[i].u_lane.g_clamp[c].u_tie``              LO      disconnected from ``g_lane[i].u_lane.negative_tie[c]``
``g_lane[i].u_lane.g_clamp[c].u_tie``              HI      connected to ``g_lane[i].u_lane.negative_tie[c]``, which
                                                           loads ``g_lane[i].u_lane.g_clamp[c].u_bit0/A1``
``u_ring.u_clamp_tie``                             LO      disconnected from ``u_ring.clamp_tie``
=================================================  ======  ============================================================

The first two rows apply to every lane ``i`` from 0 to 3 and component ``c`` of 0 (I) and 1 (Q), which is eight
ties. The load of the net ``u_ring.clamp_tie``, in the logic that loads ``u_ring.core_clamp_held_reg``, is
driven instead by the Q pin of the spare flip-flop that takes the place of ``u_ring.u_clamp_status`` (the net is
``clamp_status`` in the B1 RTL). Both tie instances stay in place.

Spare cells
-----------

Each instance below is mapped onto a spare cell of the same kind. The lane cells are in every
``g_lane[i].u_lane`` (``i`` = 0 to 3), so each of their rows stands for four cells, and ``g_clamp[c].u_clamp_none``
for eight. A constant input goes to the cluster's tie, LO for 0 and HI for 1. Every cell is in the ``clk`` domain.

==========================  ========  ====================================================  ============
instance                    kind      inputs                                                output
==========================  ========  ====================================================  ============
g_clamp[c].u_clamp_none     nor2_1    A saturation_positive[c], B saturation_negative[c]    clamp_none[c]
u_clamp_any                 nand2_1   A clamp_none[0], B clamp_none[1]                      clamp_any
u_clamp_valid               mux2_1    A0 0, A1 clamp_any, S subtract_valid                  clamp_seen
u_clamp_event               sdfrtp_1  CLK clk, D clamp_seen, RESET_B rst_n                  clamp_event
u_ring.u_clamp_none_01      nor2_1    A clamp_event[0], B clamp_event[1]                    clamp_none_01
u_ring.u_clamp_none_23      nor2_1    A clamp_event[2], B clamp_event[3]                    clamp_none_23
u_ring.u_clamp_lanes        nand2_1   A clamp_none_01, B clamp_none_23                      clamp_any
u_ring.u_clamp_keep         mux2_1    A0 clamp_status, A1 0, S clamp_clear                  clamp_kept
u_ring.u_clamp_set          mux2_1    A0 clamp_kept, A1 1, S clamp_any                      clamp_next
u_ring.u_clamp_status       sdfrtp_1  CLK clk, D clamp_next, RESET_B rst_n                  clamp_status
==========================  ========  ====================================================  ============

That is ten ``nor2_1``, five ``nand2_1``, six ``mux2_1`` and five ``sdfrtp_1``. The lane's ``clamp_event`` reaches
``u_ring.clamp_event[i]``. Both ``rst_n`` pins are the core reset, the output of ``u_core_rstsync``, which also
resets ``u_ring.core_status``, and in the layout each RESET_B takes a net of that reset's buffer tree near its
flip-flop (Layout, below). The five flip-flops must come from clusters on ``clk`` leaves, not the two on
``ring_clk``. Their SCD and SCE pins are tied low in the RTL and keep their A0 scan connections in the database,
where ``scan_en`` is low in operation.

Timing
------

The saturation flags are the last signals of the lane's subtract cycle, and each already drives the bit 0 mux and
the upper bits of ``lane_result``. The ECO adds one ``nor2_1`` input and the wire to a cluster on each of the 16
nets ``g_lane[i].u_lane.saturation_positive[c]`` and ``saturation_negative[c]``, so the event of each lane is
registered after three cells (``nor2_1``, ``nand2_1``, ``mux2_1``), and the lanes are combined only behind those
flip-flops. The lane cells must come from the clusters nearest to their lane. The other new loads are early:
``g_lane[i].u_lane.subtract_valid`` and ``u_ring.clamp_clear`` come from flip-flops, and the ring's cells see only
flip-flop outputs, with a whole ``clk`` period between them. The ECO's timing run must show the lane event
flip-flops and ``lane_result`` at ss_100C_1v60 with the final parasitics.

Test
----

The B1 testbench runs the twelve runs of ``design_b1.json`` on ``build/b1``, with vector cases from the model in
revision B1 in ``tests/cases/b1`` (``doc/verification.rst``, Revision B1). Until B1 has its own sign-off
configuration, the bench is run from a configuration that includes ``signoff/sic.limits.toml``, names
``eco/design_b1.json`` and repeats the modes and macros of ``signoff/sic.toml``, with ``--only
lock,design,bench``.

===============================  ===========================================================
run                              result
===============================  ===========================================================
A0 bench on A0                   11 of 11 runs pass
B1 bench on B1                   12 of 12 runs pass, ``cycles_per_burst`` 1,093
B1 bench on A0 RTL               clamp, workload and age fail
===============================  ===========================================================

Layout
------

``flow/b1_eco.tcl`` makes the change on A0's final database (``make b1``, in ``flow/eco.mk``). Placement renames the
kit's tie cells (``repair_tie_fanout``), so each clamp tie is found through the net at its ``u_bit0/A1`` pin, and the
snapshot's tie through the load-enable logic of ``u_ring.core_clamp_held_reg``: the pins within three cells of its D
whose net a ``conb_1`` drives (a ``mux2_1`` input in earlier syntheses, a ``nor2_1`` under an ``a21oi_1`` in
6abf646's). That tie is left unconnected, as in the B1 RTL, since the router stops on a net of one pin; the sign-off's
frozen check then counts it in ``cells_removed``, while its placement item finds it in place. Each lane takes the
spare cluster on ``clk`` nearest to the pins of its saturation flags, and the ring's cells take the cluster nearest to
the snapshot register. The flip-flops keep their clock and scan pins, and their Q nets, which already carry the scan
chain, take the new loads.

The core reset leaves ``u_core_rstsync`` on ``core_rst_n`` and reaches its registers through a tree of buffers from
placement. Each B1 flip-flop takes the net of that tree whose pin or driver is nearest to its RESET_B. Only nets
reached from ``core_rst_n`` through buffers are candidates, so that every choice is the same signal. When all five
shared the net that resets ``u_ring.core_status``, the lanes' wires ran back to the ring and its ``buf_2`` drove
583.8 fF against 198.7 fF (signoff-7c). On A0's rc-10 database the script chooses the nets below (b1-12). The
distance is Manhattan, from RESET_B to the nearest pin of the net.

==================================  =====================  ===============  ========
flip-flop                           spare cell             reset net        distance
==================================  =====================  ===============  ========
``g_lane[0].u_lane.u_clamp_event``  ``spare_38_sdfrtp_0``  ``net13571``     8.2 um
``g_lane[1].u_lane.u_clamp_event``  ``spare_39_sdfrtp_0``  ``net13587``     26.5 um
``g_lane[2].u_lane.u_clamp_event``  ``spare_40_sdfrtp_0``  ``net13590``     120.4 um
``g_lane[3].u_lane.u_clamp_event``  ``spare_55_sdfrtp_0``  ``core_rst_n``   13.8 um
``u_ring.u_clamp_status``           ``spare_98_sdfrtp_0``  ``net13626``     42.2 um
==================================  =====================  ===============  ========

A net that only gains pins keeps its A0 wires. A net that loses pins (the clamp ties' nets and the spare clusters'
tie nets, which run past the very pins that B1 takes) is routed again, except for any via from li1 that stands past
its pin, since li1 would change with it; a pin that moves to another net takes such a via along. ``flow/b1_route.tcl``
routes only the joins: the pins that join a net, its pins that no kept wire reaches, and one wire of each piece of its
kept wires. It works in a scratch session read from the rewired DEF, where every other net is held as special wiring,
because the detailed router rips up any regular net next to a marker, and A0's vias from li1 moved with it (b1-4).
Each new via from li1 stands inside its pin, since the kit's li1 enclosure of mcon is zero. On a full route the
signal nets within 4 um of a join whose vias stand inside their pins stay routable, so that the router can make room;
on a first pass they are held. ``flow/b1_join.tcl`` draws the joins onto the rewired database and checks every new
via from li1 against its pins. No diode can be added, so an antenna violation fails the stage, except on A0's first
pass (``ROUTE_ITERATIONS``), where A0's violations and antennas are carried on. ``signoff/sic_b1.toml`` judges the
result, with A0's final database as its ``[frozen]`` start, and ``make check-layers`` (``scripts/compare_layers.py``)
compares the two GDS files on every layer below mcon.
