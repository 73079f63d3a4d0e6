Runs
====

Every run below was made from the committed flow at the commit named, with 8 threads for each OpenROAD or Yosys
session. WNS and TNS are setup at ss_100C_1v60 in ``func`` with 5% OCV and 3% uncertainty and ideal clocks, and hold
is at ff_n40C_1v95. Area is standard-cell area, taps included.

==========  ==========  ===========  ==========  ==========  ==========  ===============  =====  ===========
run         commit      stage        WNS (ns)    TNS (ns)    hold (ns)   overflow         DRC    area (um2)
==========  ==========  ===========  ==========  ==========  ==========  ===============  =====  ===========
synth-l4    2a944b2     synthesis                                                                 543,038
synth-l6    2a944b2     synthesis                                                                 673,779
place-1     2a944b2     placement    -6.627      -2,452.1    +0.005                               538,498
groute-1    2a944b2     global rt.                                       976,898 (215%)
scan-1      2a944b2     scan         -6.661                  +0.006                               48.0% util.
synth-2     efdec7d     synthesis                                                                 500,316
place-2     efdec7d     placement    -3.644      -657.5      +0.007                               533,528
place-3     086dac2     placement    -3.425      -32.1       +0.101                               529,623
groute-3    086dac2+    global rt.   +0.310      0.0         +0.101      466,428 (145%)               529,623
place-4a    3df2ab1+    global rt.   -4.295      -45.5       +0.103      50,937                       583,022
place-4b    bcf264a+    global rt.   -3.214      -36.2       +0.081      48,900                       583,881
synth-4     ce21967     synthesis                                                                     547,859
place-4     ce21967     global rt.   -3.034      -22.2       +0.051      45,520                       586,862
==========  ==========  ===========  ==========  ==========  ==========  ===============  =====  ===========

A ``+`` after a commit marks a run made from that commit with the flow edits that the next commit holds; its record
(:doc:`hub`) gives them. Setup and hold of the global-route rows are at placement, before timing repair. No run has
reached clock tree synthesis on the real design or detailed routing, so there are no DRC counts yet.

.. toctree::

   synthesis
   placement
   hub
