Integration notes
=================

The block is delivered as one hard macro, ``sic_top``, with these views once it is routed: GDS, an abstract LEF,
Liberty for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (each written in a session of its own), the final netlist,
SPEF at the three corners, the SDC of each mode and the spare-cell map. ``make views`` writes them under
``build/sic/views`` and ``build/sic/spef``. None has been built from a routed database yet.

Placement in the chip
---------------------

The intake and residual pins are on the north edge, facing the front end, and the symbol pins on the south edge,
facing the decoder. The ring enters on the west edge and leaves on the east edge, so blocks on the ring are placed
in ring order from west to east. Pins are on met2 (north and south) and met3 (west and east). The block uses met1 to
met4 for signals and presents its supply on met5 straps running east-west on the top's pitch, which the top's grid
joins.

Clocks and resets
-----------------

``clk`` is the core clock at 81.92 MHz (20 times the chip rate) and ``ring_clk`` the ring clock at 20 MHz,
asynchronous to it. The block's tree latencies are reported in its Liberty. ``rst_n`` and ``ring_rst_n`` may be
asserted alone or together and are synchronized inside, so the chip drives them asynchronously, for at least the
minimum lengths in :doc:`interface`. After a core reset the decoder should send one word with ``sym_last`` high to
resynchronize the symbol queue.

Test
----

In test mode (``test_mode`` 1) both clock ports are driven at 25 MHz and the reset synchronizers are bypassed.
``scan_en`` selects shift. Chains 0 to 6 are on ``clk`` and chain 7 on ``ring_clk``, with their inputs and outputs on
``scan_in`` and ``scan_out``. Every port budget in ``shift`` and ``capture`` is 10 ns.

Power
-----

Each bank is budgeted at 4 mW and the symbol buffer at 2 mW. The static drop inside the block must stay within 2%
on each rail. In a chip hierarchy the drop limit is shared between the levels, since the drops add, so the top's
own grid must leave the block its share.

Revision B1
-----------

B1 changes only metal. Each lane's clamp bit 0 moves from the LO pin to the HI pin of the tie cell that drives
its ``u_bit0`` mux (placement renames these ties after the mux), which makes the clamp symmetric at plus and minus 127, and ``STATUS``
bit 6 (``CLAMP``) is built from 26 spare cells on the kept saturation flags, ``subtract_valid``, the reserved
snapshot bit and the decoded clear of bit 6. Layers through li1 stay those of A0, and the ports, pins and clocks
are those of A0. The cell list and the reconnections are in ``eco/README.rst``. ``make b1-src`` writes the B1
sources under ``build/b1``, and ``make b1`` builds B1's database, GDS and views there from A0's final database.
B1 is handed over as A0 is, and its spare-cell map is A0's less the 26 cells that B1 uses, which
``flow/b1_eco.tcl`` prints.
