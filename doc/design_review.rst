Design review
=============

The plan was reviewed against the requirements before design work, and again when the read-out bus was added. Each
row gives a failing case that was shown, its severity, the fix, and the test or run that covers it. Bench runs are
the ``+test=`` runs of ``tb/sic_tb.sv``.

====  ========  =================================================  ==================================================  ================================
id    severity  failing case                                       fix                                                 covered by
====  ========  =================================================  ==================================================  ================================
O1    serious   A burst queued behind 40 records reaches the       Chips are named by a 16-bit count, and one age      bench ``age``, model
                head 5,200 chips after its start, which reads as   rule applies at dequeue to bursts and read-outs.    ``test_model.py``
                1,104 on a 12-bit index, so fresh chips are
                overwritten.
O2    serious   At 16 kHz a 64-chip segment turns 90 degrees,      The estimator removes the coarse rotation, and the  bench ``dsp``, model selftest
                so segment gains without the coarse frequency      lanes' gain follows a phase accumulator at coarse
                leave about -10.7 dB of the burst.                 plus residual frequency.
O3    minor     Throughput was not scaled with lane count.         4,400/``LANES`` stated, odd counts excluded with    bench ``workload``
                                                                   the reason, six lanes need a new strip budget.
O4    minor     The ring has two registers 4.2 mm apart, not one,  Ring latency is two ``ring_clk`` cycles, and the    bench ``ring``, clock tree report
                and its clock is not local.                        ``ring_clk`` tree spans the strip.
L1    serious   A core reset after word 2 of a record makes        ``sym_last`` frames records, the queue discards up  bench ``resets``
                words 3 to 5 a new descriptor.                     to the next ``sym_last`` after reset, and the lost
                                                                   record is counted.
L2    serious   A core reset alone restarts the write pointer      ``in_sync`` marks chip count zero, the intake       bench ``resets``, ``age``
                while the front end runs on.                       discards until it, and the stored count keeps
                                                                   older chips from use.
L3    serious   A read-out behind 39 bursts, or one stalled by     Age rule at start and on every beat, the beats      bench ``age``
                backpressure, sends overwritten chips as data.     always delivered, zero and counted on overrun.
L4    serious   Synthesis can merge the A0 clamp logic so that B1  Bit 0 of each clamp is an instantiated mux fed by   model clamp tests, B1 ECO run
                needs an 0x80 detector at each of 8 clamps.        a tie cell, the flags are kept nets, and status
                                                                   bit 6 is reserved with its snapshot and clear.
L5    serious   A core reset alone returns shadows to defaults     Registers sampled across a crossing are held        bench ``resets``, unit tests of
                while the ring reads programmed values, and a      while a transfer is pending, the ring reloads the   ``sic_ring``
                ring reset during an update can tear the load.     shadows after a core reset and records it.
B1    serious   The hub above a turned symbol buffer was 0.14 mm2  The buffer stands unturned, density is budgeted by  ``scripts/check_floorplan.tcl``,
                against about 0.37 mm2 of hub logic.               region and channels hold only their banks' logic.   global route
B2    serious   Any turn of a bank puts one port's controls        Port-0 controls face north, and a 20 um band under  ``scripts/check_floorplan.tcl``
                against the south core edge.                       the row carries the port-1 pins to the channels.
B3    serious   The strip carried about 223 wires a half against   Even and odd banks in separate halves, a narrowed   global route overflow
                about 178 met3 tracks.                             intake bus, an 8-bit ring, scan at the centre.
B4    serious   Read-out had no cycles in the 1,100-cycle budget.  Read-out has its own read word a half and uses      bench ``workload``
                                                                   banks that no pass reads.
R1    serious   A difference of exactly -128 does not raise A0's   The negative flag is ``d <= -128``, which leaves    model clamp tests
                saturation flag, so the B1 tie edit leaves it      A0's output unchanged and gives -127 in B1.
                unclamped and unrecorded.
R2    serious   A subtraction pass held by a stalled read-out      Every subtraction read checks its chips, and an     bench ``expiry``
                writes an old replica over chips that intake has   expired chip is not written back and is counted.
                since written.
R3    serious   After a core reset at chip 60,000 a burst from     The stored count limits the age rule to chips       bench ``age``, model age tests
                65,036 to 523 passes the age rule over chips that  written since the first ``in_sync``.
                were never stored.
R4    serious   With read-out on the pass read bus, a read-out     Read-out has its own read word a half (32 more      bench ``workload``
                over the next burst's chips holds its subtraction  wires, 142 of about 220 tracks).
                and the average rises to about 1,123 cycles.
R5    serious   The hub holds about 12,000 cells at 60% while      Hub columns of 200 um beside the symbol buffer      placement density and global
                most of the 37,000 are assigned to it.             give the lanes and the estimator 2D area, the bank  route overflow (runs place-4,
                                                                   select is chained along the strip in fences of its  place-8, route-2: none after
                                                                   own, channels are 65 um, and units start in zones.  the trees); still open: the
                                                                   Utilization falls to 25.6% (pending).               hub's detailed route (route-3)
R6    serious   The chained bank select, built in the bank ports,  The select is its own module above each bank.       place-4b
                was fenced into the channels and added 128 nets
                to each channel mouth.
====  ========  =================================================  ==================================================  ================================
