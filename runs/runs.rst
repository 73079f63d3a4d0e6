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
scan-1      2a944b2     scan, spares -6.661                  +0.006                               48.0% util.
synth-2     efdec7d     synthesis                                                                 500,316
place-2     efdec7d     placement    -3.644      -657.5      +0.007                               533,528
place-3     086dac2     placement    -3.425      -32.1       +0.101                               529,623
==========  ==========  ===========  ==========  ==========  ==========  ===============  =====  ===========

No run has reached clock tree synthesis on the real design or detailed routing, so there are no DRC counts yet.

.. toctree::

   synthesis
   placement
