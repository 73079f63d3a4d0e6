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
place-5     5142262+    global rt.   +1.549      0.0         +0.050      28,995                       580,860
place-5j    5142262+    global rt.   +0.398      0.0         +0.050      33,004                       581,085
place-6     5142262+    global rt.   +2.075      0.0         +0.092      4,893                        581,430
groute-6a   5142262+    global rt.   +2.075      0.0         +0.092      2,474                        581,430
place-6b    5142262+    global rt.   +1.397      0.0         +0.050      1,545                        581,316
groute-6c   5142262+    global rt.   +1.397      0.0         +0.050      569                          581,316
groute-6d   5142262+    global rt.   +1.397      0.0         +0.050      638                          581,316
place-6c    5142262+    global rt.   +1.529      0.0         +0.050      879                          582,172
place-6d    5142262+    global rt.   -0.454      -1.0        +0.049      1,695                        583,515
cts-1       5142262+    clock tree   -0.399      -0.8        +0.027
groute-6e   7247f5f     global rt.   +1.397      0.0         +0.050      344                          581,316
cts-2       7247f5f     clock tree   -0.272      -0.3        +0.065
place-7     7247f5f+    global rt.   +1.638      0.0         +0.050      115                          581,219
place-7b    7247f5f+    global rt.   +1.451      0.0         +0.050      100                          581,582
cts-3       7247f5f+    clock tree   stopped
cts-3b      4b7a20b     clock tree   -0.441      -0.4        +0.066
place-8     60c1c5d     global rt.   +1.206      0.0         +0.050      1                            581,185
cts-4       4b7a20b+    clock tree   -0.358      -0.496      +0.068
cts-4b      4b7a20b+    clock tree   -0.027      -0.027      +0.057
==========  ==========  ===========  ==========  ==========  ==========  ===============  =====  ===========

A ``+`` after a commit marks a run made from that commit with the flow edits that the next commit holds; its record
(:doc:`hub`) gives them. The runs from place-5 on were trials on their own build folders with 4 to 8 threads, as
their record gives, so the committed flow, at 8 threads, repeats only those made with 8 threads: the placement
stage of CI on ee18460 gave place-7b's figures exactly (setup +1.451 ns, hold +0.050 ns, 25.65%). Setup and hold of the global-route rows are at placement; up to place-4 that was before timing repair, and from
place-5 on after it. cts-1 gives setup at ss_100C_1v60 and hold at ff_n40C_1v95 after the clock trees and their
repair; cts-3 stopped in legalization (DPL-0017). No run has reached detailed routing, so there are no DRC
counts yet.

.. toctree::

   synthesis
   placement
   hub
