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
channels                              ten of about 45 um, 450 um
core width                            3,812 + 450 = 4,262 um
core height                           20 (band) + 683.1 (bank) + 150 (strip) = 853 um, 856.8 on the row grid
core                                  4,262.4 x 856.8 um, 3.65 mm2, 4.97:1
macro area                            2.467 mm2
free area                             1.185 mm2 (rows, less macro footprints and halos)
hub height above the symbol buffer    about 439 um
====================================  ==========================================

Utilization is standard-cell area, taps and spares included and fill excluded, over the core area less the macro
footprints. At 45% the free area holds about 533,000 um2 of cells.

Regions
-------

Each channel is split into the halves that face its two neighbours. A half holds only the port logic of the bank
beside it (``g_bank[k].u_port``), in an exclusive fence, with spares and taps. The strip runs along the north edge
over the whole length and carries the spine. The hub above the symbol buffer holds the lanes, replica, estimator,
scheduler, symbol queue and ring register file, and the placer spreads what does not fit into the strip on either
side of it. ``scripts/check_floorplan.tcl`` holds the placed database to these limits:

================  ====================  ==============================
region            limit                 place-2
================  ====================  ==============================
whole core        45% +/- 3             45.02%
strip             at most 75%           61.7%
hub               at most 75%           65.6%
channel half      at most 40%           2.2% to 33.9%
macro keep-outs   no cell               none
================  ====================  ==============================

The second review of the plan showed that the hub holds about 12,000 cells at 60% while most of the design is
assigned to it. At place-2 the hub and the strip together hold about 494,000 um2 of cells, and the first global
route overflowed on every layer (:doc:`design_review`, row R5, and the placement run record). This stays open.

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
on each rail with 4 mW for each bank and 2 mW for the symbol buffer. It has not been analysed yet.
