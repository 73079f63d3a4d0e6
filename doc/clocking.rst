Clocking and timing
===================

Clocks and modes
----------------

============  ============  =====================  =================================================
clock         port          period                 use
============  ============  =====================  =================================================
``clk``       ``clk``       12.207 ns (81.92 MHz)  core, 20 times the chip rate
``ring_clk``  ``ring_clk``  50 ns (20 MHz)         configuration ring, asynchronous to ``clk``
============  ============  =====================  =================================================

Three modes are timed. In ``func`` both clocks run at their own periods. In ``shift`` (``test_mode`` 1, ``scan_en``
1) and ``capture`` (``test_mode`` 1, ``scan_en`` 0) the tester drives both clock ports at 40 ns (25 MHz), and the two
clocks stay asynchronous, so no scan chain mixes them. Setup uncertainty is 3% of each period (0.366 ns, 1.5 ns and
1.2 ns) and hold uncertainty 50 ps in every mode. Setup is signed off at ss_100C_1v60 with maximum RC and hold also
at ff_n40C_1v95 with minimum RC, both with 5% derates on cells and nets, early and late. The SRAM macros have a
typical view only, so their arcs carry a 10% derate and every SRAM timing figure is an estimate.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. Each port that switches is registered next to its
pin.

==================================  ==========  ===================  ==============================================
interface                           edge        budget in ``func``   time left inside the block (12.207 ns period)
==================================  ==========  ===================  ==============================================
sample intake ``in_*``              north       4.9 ns input         7.3 ns less 0.37 ns uncertainty and setup
residual ``res_*``                  north       5.5 ns each way      6.7 ns less uncertainty
symbols ``sym_*``                   south       6.1 ns each way      6.1 ns less uncertainty
ring ``ring_in*``, ``ring_out*``    west, east  20 ns on ring_clk    30 ns less 1.5 ns uncertainty
every port in test modes             all         10 ns                30 ns less 1.2 ns uncertainty
==================================  ==========  ===================  ==============================================

``res_ready`` enables the residual output register directly, because the beat on ``res_data`` must change in the
cycle after it is accepted. Its 5.5 ns budget leaves about 6 ns for the pin buffer and the enable mux.

Crossings
---------

Every signal between the clock domains passes a two-flop synchronizer, or is a data word held stable while the
synchronized request or acknowledge that qualifies it is pending. These paths are bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk`` period with ``set_false_path -hold``, so that a word arrives
well before its qualifier. Resets are asserted asynchronously and released by a two-stage synchronizer in each
domain, which ``test_mode`` bypasses so that the tester controls the resets directly.

Clock trees
-----------

``clk`` enters at the centre of the north edge. Its tree has a trunk along the strip with branches down each
channel, and the macros are leaves of it. The ``ring_clk`` tree runs from the west edge along the strip to the hub
and the east output register. Clock gates sit at the lanes, the replica, the estimator and the read-out.

Each channel has a tap at its mouth, at the foot of the strip, which drives the channel, the band at its foot and
the strip above it, and the hub has one tap of its own. From a root buffer at the port, two chains run west and east
at tap height. A repeater beside the root drives the nearest channel tap, and a repeater beside each tap drives the
next tap out and the repeater beside it, so a tap's distance from the root is counted in channels. The hub tap and the hub's clock gates hang behind a small trunk of
their own beside the root, and a channel's clock gates hang on a feeder beside its tap. Below the taps and gates the
tree builder makes the trees, the slew repair sizes up and splits its buffers (never the trunk's), and delay buffers
bring every tap, gate, macro pin and leaf group to the latest tap's latency, with the leaf groups balanced once more
after the last slew repair.
