Placement and the first global route
====================================

place-1
-------

The first placement at 45.44% utilization gave setup WNS -6.627 ns and TNS -2,452 ns at ss, and hold +0.005 ns at ff.
The legalizer reported that global placement had left cells over the macros and fences:

::

   lifted 34654 cells off macros and fences
   [INFO DPL-0005] Max displacement: +/- 2173 sites horizontally, +/- 110 rows vertically.

The worst endpoints are in the datapath, not in the read-modify-write loop:

::

   u_estim.correlation_i[23]_reg/D    11.32   17.95   -6.63 (VIOLATED)
   g_lane[3].u_lane.phase[15]_reg/D   11.35   17.72   -6.36 (VIOLATED)
   u_estim.flip_reg/D                 11.34   17.35   -6.00 (VIOLATED)
   g_lane[2].u_lane.product_qi[18]_reg/D  11.32  17.06  -5.74 (VIOLATED)

The estimator's D accumulation and CORDIC step, the lanes' 23-bit phase accumulators and the multiplier product
stages each hold more adder levels than a 12.2 ns cycle at ss allows once the cells are spread along the 4.2 mm
strip. 400 endpoints failed.

groute-1
--------

The global route of place-1 took 44 minutes and failed badly:

::

   met1   189866   587584   309.47%   102 /   8 / 429354
   met2   196926   507530   257.73%    10 / 118 / 336749
   met3   213652   330870   154.86%    51 /   6 / 158121
   met4   134960   156986   116.32%     3 /  14 /  52674
   Total  735404  1582970   215.25%   166 / 146 / 976898
   [INFO GRT-0018] Total wirelength: 14378592 um

Demand is twice the supply on every layer, with 14.4 m of wire. The strip and hub hold about 494,000 um2 of cells
at 62% and 67% density, and the east-west buses of the spine share the strip with the flattened lanes and estimator,
whose nets run the length of the block. The plan's track ledger counted only the spine (about 142 wires a half), as
the second review of the plan had warned (R5 in the design review).

place-2
-------

With the floorplan and placement settings of commit ``efdec7d``, place-2 reached 45.02% utilization with no cell in a macro
keep-out, setup WNS -3.644 ns and TNS -657.5 ns, and hold +0.007 ns. The floorplan check and the early sign-off run
(lock, placement taps, sdc, constrained, exceptions) pass on it.

place-3
-------

place-2's settings diverged on the netlist after the scheduler fix:

::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length
   (Inf or NaN).

Global placement now stops at an overflow of 0.1 in place of 0.05. It ends at iteration 447, and the legalizer moves
1,562 cells off macros and fences. Setup WNS is -3.425 ns with TNS -32.1 ns, hold +0.101 ns, and utilization 44.70%
(strip 61.3%, hub 65.4%). The TNS fell twentyfold. The remaining worst paths run from the banks' ``dout1`` to
the read capture registers, because the capture registers are fenced in the channel on the far side of the bank
from the port-1 data pins. Fencing each port cell on the side of its nearest macro pin is the next floorplan fix.

Next fixes
----------

Not yet made, in order of effect:

* Fence each bank-port cell in the channel half nearest its macro pins (the read captures beside ``dout1``).
* Pipeline the estimator's accumulation, CORDIC and divider steps and the lanes' phase accumulators and product
  sums for about 6 adder levels a stage (the fit has one cycle of margin, so a fit stage costs a fit cycle, which
  the 28 cycles of turnaround can absorb).
* Cut wire demand at its source: the estimator and lanes are placed across the whole strip. Regions for the lanes
  and the estimator next to the hub, with registered links to the spine, put their nets in the hub.
* Let the channels take logic other than their banks' ports, which frees about 0.2 mm2 and eases the strip.
* Global route again with the overflow report by region before any detailed route.

Not run: clock tree synthesis, detailed routing, extraction and every layout check.
