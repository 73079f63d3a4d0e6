Runs
====

Every run below was made from the committed flow at the commit named, with 8 threads for each OpenROAD or Yosys
session. WNS and TNS are setup at ss_100C_1v60 in ``func`` with 5% OCV and 3% uncertainty and ideal clocks, and hold
is at ff_n40C_1v95. Area is standard-cell area, taps included.

==========  ==========  ============  ==========  ==========  ==========  ===============  ======  ===========
run         commit      stage         WNS (ns)    TNS (ns)    hold (ns)   overflow         DRC     area (um2)
==========  ==========  ============  ==========  ==========  ==========  ===============  ======  ===========
synth-l4    2a944b2     synthesis                                                                  543,038
synth-l6    2a944b2     synthesis                                                                  673,779
place-1     2a944b2     placement     -6.627      -2,452.1    +0.005                               538,498
groute-1    2a944b2     global rt.                                        976,898 (215%)
scan-1      2a944b2     scan          -6.661                  +0.006                               48.0% util.
synth-2     efdec7d     synthesis                                                                  500,316
place-2     efdec7d     placement     -3.644      -657.5      +0.007                               533,528
place-3     086dac2     placement     -3.425      -32.1       +0.101                               529,623
groute-3    086dac2+    global rt.    +0.310      0.0         +0.101      466,428 (145%)           529,623
place-4a    3df2ab1+    global rt.    -4.295      -45.5       +0.103      50,937                   583,022
place-4b    bcf264a+    global rt.    -3.214      -36.2       +0.081      48,900                   583,881
synth-4     ce21967     synthesis                                                                  547,859
place-4     ce21967     global rt.    -3.034      -22.2       +0.051      45,520                   586,862
place-5     5142262+    global rt.    +1.549      0.0         +0.050      28,995                   580,860
place-5j    5142262+    global rt.    +0.398      0.0         +0.050      33,004                   581,085
place-6     5142262+    global rt.    +2.075      0.0         +0.092      4,893                    581,430
groute-6a   5142262+    global rt.    +2.075      0.0         +0.092      2,474                    581,430
place-6b    5142262+    global rt.    +1.397      0.0         +0.050      1,545                    581,316
groute-6c   5142262+    global rt.    +1.397      0.0         +0.050      569                      581,316
groute-6d   5142262+    global rt.    +1.397      0.0         +0.050      638                      581,316
place-6c    5142262+    global rt.    +1.529      0.0         +0.050      879                      582,172
place-6d    5142262+    global rt.    -0.454      -1.0        +0.049      1,695                    583,515
cts-1       5142262+    clock tree    -0.399      -0.8        +0.027
groute-6e   7247f5f     global rt.    +1.397      0.0         +0.050      344                      581,316
cts-2       7247f5f     clock tree    -0.272      -0.3        +0.065
place-7     7247f5f+    global rt.    +1.638      0.0         +0.050      115                      581,219
place-7b    7247f5f+    global rt.    +1.451      0.0         +0.050      100                      581,582
cts-3       7247f5f+    clock tree    stopped
cts-3b      4b7a20b     clock tree    -0.441      -0.4        +0.066
place-8     60c1c5d     global rt.    +1.206      0.0         +0.050      1                        581,185
cts-4       4b7a20b+    clock tree    -0.358      -0.496      +0.068
cts-4b      4b7a20b+    clock tree    -0.027      -0.027      +0.057
route-1     60c1c5d     route (gr)    -0.008      -0.015      +0.072      715 (gate stop)
groute-8a   60c1c5d+    route (gr)                                        169
groute-8b   60c1c5d+    route (gr)                                        0
groute-8c   c88d570+    route (gr)                                        4,617
route-2     c88d570     detail rt.    +0.023      0.0         -0.117      0                84,734
route-3     8529774     first pass    +0.018      0.0         +0.080      0                84,734  655,479
signoff-1   8529774     sign-off      -6.425      -528.1      -0.539                       15,996
route-4     809a814     detail rt.    +0.023      0.0         -0.117      0                1,819
place-9a    809a814+    global rt.    +0.689      0.0         +0.049      633                      585,037
place-9b    809a814+    global rt.    +0.105      0.0         +0.055      22,014                   589,814
groute-9g   809a814+    route (gr)                                        12,802
place-9c    809a814+    global rt.    +1.206      0.0         +0.050      0                        581,185
place-10    af19fdb     global rt.    +1.815      0.0         +0.050      24                       581,294
route-5     af19fdb     first pass    +0.019      0.0         +0.064      34 (gate stop)   74,588
groute-10a  854d6df+    route gate    +0.093      0.0         +0.069      0
route-6     c2df0df     route pass 1  +0.093      0.0         +0.069      0                1,816
route-6b    c2df0df     route pass 2  +0.093      0.0         +0.069      0                610
route-6c    c2df0df     route pass 3  +0.093      0.0         +0.069      0                463
route-6d    c2df0df     route pass 4  +0.093      0.0         +0.069      0                399
faces-1     7ff8bf9     faces trial   +0.093      0.0         +0.069      0                113
route-6e    7ff8bf9     faces' pass   +0.093      0.0         +0.069      0                0
signoff-3   7ff8bf9+    sign-off      -2.625      -282.1      -0.114                       4
eco-3       9756992     eco trial     -0.075                  +0.005                       8,471
route-6f    b119c29     antenna p. 1  +0.093      0.0         +0.069      0                417
route-6g    b119c29     antenna p. 2  +0.093      0.0         +0.069      0                339
rc-2a       f9755b2     placement     stopped
rc-2b       e0be412     placement     -5.444      -105.2      +0.054                               627,860
rc-2b       0c0236a     clock tree    stopped
rc-2c       407e820     placement     -2.700      -35.5       +0.054                               626,585
rc-2c       63ff85c     clock tree    stopped
rc-2c       2b86473     clock tree    -0.902      -6.2        -0.233
rc-2d       e24e5b0     clock tree    -1.434      -5.1        -0.249
rc-2d       e24e5b0     route (gr)                                        14,346 stopped
rc-2e       82d763e     clock tree    -1.614      -5.5        -0.249
rc-2e       82d763e     route (gr)                                        9,723 stopped
relocate-1  7c13602+    route (gr)    -0.658      -8.8        +0.099      5,641
rc-3        f7477c5     placement     -2.489      -43.5       +0.054                               626,585
rc-3        f7477c5     clock tree    -0.005      -0.0        -0.225
rc-3        f7477c5     route (gr)                                        3,747 stopped
relocate-2  f7477c5+    route (gr)    -0.689      -8.4        +0.094      3,235
rebuffer-1  f7477c5+    route (gr)    -1.143      -17.6       -0.131      3,325
rc-4        01aa5f7     placement     -3.073      -83.2       +0.056                               628,917
rc-4        01aa5f7     clock tree    stopped
rc-4        e50c748     clock tree    -0.864      -4.8        -0.636
rc-4        9f3f568     clock tree    -0.086      -0.2        +0.041
rc-4        9f3f568     route (gr)                                        0 stopped
rc-4        923f170     placement     -3.073      -84.1       +0.056                               628,917
rc-4        923f170     clock tree    -0.086      -0.2        +0.041
rc-4        923f170     route (gr)    -4.059      -21.0       +0.045      0 (26)
grt-rc4     84bc906     route (gr)    -4.059      -21.0       +0.045      0 (26)
grt-rc4b    84bc906     route (gr)    -4.059      -21.0       +0.045      0 (26)
relocate-3  9e99b84     clock tree    -0.183      -0.7        +0.099
relocate-3  db07d6a     clock tree    -0.183      -0.7        +0.100
rc-5        db07d6a     placement     -3.126      -98.3       +0.055                               629,100
rc-5        db07d6a     clock tree    -0.108      -0.1        +0.048
rc-5        db07d6a     route (gr)    -0.341      -0.4        +0.043      0 (0) gate stop
rc-5        39c946c     route (gr)    -0.341      -0.4        +0.043      0 (0)
rc-5        39c946c     first pass                                                         66,920
signoff-4   39c946c     sign-off      -0.026      -0.0        -0.069                       12,958  685,322
clone-2r    520f023     route (gr)    -0.220      -0.3        +0.092      0 (0)
rc-6        7abf7b4     synthesis                                                                  551,244
rc-6        7abf7b4     placement     -4.049      -39.2       +0.062                               631,481
rc-6        7abf7b4     clock tree    -0.259      -0.4        +0.099
rc-6        7abf7b4     route (gr)    -43.551     -380.2      -0.140      0 (3) gate stop
grt-rc6     7abf7b4+    route (gr)    -7.515      -150.9      -0.210      0 (0) gate stop
grt-rc6b    7abf7b4+    route (gr)    -5.819      -50.8       -0.021      0 (0) gate stop
grt-rc6c    7abf7b4+    route (gr)    -3.589      -20.1       -0.194      0 (0) gate stop
grt-rc6d    7abf7b4+    route (gr)    -11.819     -51.0       +0.032      0 (0) gate stop
merge-1     7abf7b4+    synthesis                                                                  549,465
merge-1     7abf7b4+    placement     -1.633      -30.4       +0.054
merge-1     7abf7b4+    clock tree    +0.041      0.0         +0.059
merge-1     7abf7b4+    route (gr)    -0.507      -2.6        +0.093      0 (0)
rtl-6       6abf646     synthesis                                                                  550,768
eco-5       6abf646+    eco trial     -0.110                  +0.053                       66,865
b1-5        5865279+    B1 trial                                                           66,906
rc-7        6abf646     synthesis                                                                  550,768
rc-7        6abf646     placement     -3.120      -76.6       +0.054                               632,086
rc-7        6abf646     clock tree    +0.031      0.0         +0.076                               717,798
rc-7        6abf646     route (gr)    -0.159      -0.8        +0.076      0 (0)
rc-7        6abf646     first pass                                                         65,781
rc-7        5865279     eco           -0.037      -0.1        +0.056                       65,780
signoff-5   842a151     sign-off      +0.043      0.0         +0.038                       12,814  694,161
b1-6        842a151+    B1 trial                                                           65,975
signoff-5b  1f7cc85     sign-off      +0.043      0.0         +0.038                       12,814  694,161
route-7     842a151     route pass 1                                                       1,458
signoff-5c  c5f57ce     B1 sign-off   +0.043      0.0         +0.039                       12,843  694,161
place-11    6abf646+    placement     -0.157      -0.3        +0.054                               636,116
place-11b   6abf646+    placement     +0.061      0.0         +0.054                               643,787
rc-8        b64a06e     synthesis                                                                  550,768
rc-8        b64a06e     placement     +0.061      0.0         +0.054                               643,787
rc-8        b64a06e     clock tree    +0.014      0.0         +0.087                               718,698
rc-8        b64a06e     route (gr)    -0.258      -1.3        +0.100      0 (0)
rc-8        b64a06e     first pass                                                         64,686
rc-8        b64a06e     eco           -3.702      -15.8       +0.025                       64,661
signoff-6   b64a06e     sign-off      +0.184      0.0         -0.048                       12,726  694,312
rc-8        b64a06e     B1 eco                                                             64,806
signoff-6b  b64a06e     B1 sign-off   +0.184      0.0         -0.048                       12,752  694,310
route-7b    842a151+    route pass 2                                                       1,452
clock-1     a5d9214+    clock tree    -2.179      -6.2        +0.021                               719,411
route-8     a5d9214     route pass 1                                                       1,227
route-8     a5d9214     route pass 2                                                       321
route-8     a5d9214     route pass 3                                                       9
route-8     a5d9214     antenna 1                                                          1,182
T1          ffca043+    clock tree    -0.003      -0.003      +0.028                               718,185
T2          ffca043+    clock tree    +0.001      0.0         +0.053
T3          ffca043+    clock tree    stopped
T4          ffca043+    clock tree    -0.039      -0.039      +0.066
S1          ffca043+    scan                                                                       682,163
S2          ffca043+    scan                                                                       680,096
P1          ffca043+    placement     +0.061      0.0         +0.054                               645,477
T5          ffca043+    clock tree    -0.509      -0.510      +0.088
P2          ffca043+    placement     +0.061      0.0         +0.054                               645,514
T6          ffca043+    clock tree    -0.001      -0.001      +0.088
T6          ffca043+    route (gr)    -0.068      -0.163      +0.063      0
G1          9a05e97+    placement     -0.178      -0.464      +0.054                               660,411
G2          9a05e97+    placement     +0.050      0.0         +0.058                               657,051
A2          9a05e97+    route (gr)                                        0 (0)
T7          f13afd7+    clock tree    +0.048      0.0         +0.088
T7          f13afd7+    route (gr)    +0.010      0.0         +0.067      0 (0)
rc-9        9a05e97     placement     +0.061      0.0         +0.054                               645,514
rc-9        9a05e97     clock tree    -0.001      -0.001      +0.088
rc-9        9a05e97     route (gr)    -0.068      -0.163      +0.063      0 (0)
rc-9        9a05e97     route pass 1                                                       1,269
rc-9        9a05e97     route pass 2                                                       337
route-9     fde1411     route pass 1                                                       2,051
route-9     fde1411     route pass 2                                                       442
route-9     fde1411     route pass 3                                                       275
rc-10       b6c3c30     placement     +0.100      0.0         +0.057                               644,663
rc-10       b6c3c30     clock tree    +0.036      0.0         +0.096                               718,884
rc-10       b6c3c30     route (gr)    +0.019      0.0         +0.067      0 (0)
rc-10       b6c3c30     route pass 1                                                       69,187
rc-10       b6c3c30     eco           -0.250      -0.250      -0.006                       69,282
signoff-7   b6c3c30     sign-off      -0.202      -0.202      +0.040                       13,195  696,470
rc-10       b6c3c30     B1 eco                                                             69,378
signoff-7b  b6c3c30     B1 sign-off   -0.202      -0.202      +0.040                       13,226  696,474
b1-7        b6c3c30     B1 trial                                                           31,452
b1-8        b6c3c30+    B1 trial                                                           31,409
b1-11       b297521+    B1 trial      -0.213      -0.213      +0.040
b1-12       b297521+    B1 trial      -0.207      -0.207      +0.040
signoff-7c  745a37d     B1 sign-off   -0.205      -0.205      +0.040                       13,197  696,474
eco-6       b297521     eco trial     -0.448      -0.701      +0.041                       69,226
rc-11       6d8d75c     placement     +0.089      0.0         +0.054                               648,835
rc-11       6d8d75c     clock tree    +0.054      0.0         +0.083                               724,988
rc-11       6d8d75c     route (gr)    -11.118     -93.754     -0.739      0 (0)
rc-12       63a6aa8     placement
P12b        63a6aa8+    placement     -0.739      -12.188     +0.054                               639,852
P12b        63a6aa8+    route (gr)    -14.414     -3,768.6                1,977
H17a        f78963b+    route (gr)    -11.118     -93.754     -0.739      0 (0)
H17b        f78963b+    route (gr)    -4.511      -116.613    -0.412      0 (0)
rc-13       2c201f6     placement     +0.089      0.0         +0.054                               648,059
rc-13       2c201f6     clock tree    +0.055      0.0         +0.081                               723,448
rc-13       2c201f6     route (gr)    +0.014      0.0         +0.063      0 (0)
rc-13       2c201f6     route pass 1                                                       75,608
rc-13       2c201f6     eco           -0.092      -0.189      +0.082                       75,523
signoff-8   2c201f6     sign-off      -0.032      -0.032      +0.061                       14,283  701,786
rc-13       2c201f6     B1 eco                                                             88
signoff-8b  2c201f6     B1 sign-off   -0.033      -0.033      +0.061                       14,284  701,786
FR17        2c201f6+    route pass 1                                                       1,685
eco-2       568d177+    eco trial     -2.616      -284.4      -0.114                       2,227
b1-2        968c84a+    B1 trial
==========  ==========  ============  ==========  ==========  ==========  ===============  ======  ===========

A ``+`` after a commit marks a run made from that commit with the flow edits that the next commit holds; its record
(:doc:`hub`) gives them. The runs from place-5 on were trials on their own build folders with 4 to 8 threads, as
their record gives, so the committed flow, at 8 threads, repeats only those made with 8 threads: the placement
stage of CI on ee18460 gave place-7b's figures exactly (setup +1.451 ns, hold +0.050 ns, 25.65%). Setup and hold of the global-route rows are at placement; up to place-4 that was before timing repair, and from
place-5 on after it. cts-1 gives setup at ss_100C_1v60 and hold at ff_n40C_1v95 after the clock trees and their
repair; cts-3 stopped in legalization (DPL-0017). The route rows give setup at ss and hold at ff after the route
stage's repair, at global-route parasitics (route-1: after the tree, before the stage stopped), and the router's
violation count after its last round. route-3's figures are at placement parasitics after the first pass, its
area the routed cell area. signoff-1 is the whole ``signoff run`` of route-3's layout, on extracted parasitics:
worst setup at ss in func, its total, worst hold at ff, and the DRC deck's markers (runs/signoff.csv). route-4 was
stopped in round 13 of detailed routing, and its count is that after round 12. place-9a, place-9b and groute-9g
were trials whose edits no commit holds; their record gives them. route-5 ran with 7 threads; its route stage
stopped at the gate on an overflow of 34, and its first pass was run on that database. groute-10a is the route
stage with no met3 reserve (4 threads, on route-5's tree database), and route-6 the committed flow of c2df0df from
the floorplan on, and route-6b, route-6c and route-6d its second to fourth detailed-route passes. faces-1 is the faces' pass (flow/droute_faces.tcl) on route-6c's database (6 threads, 16 rounds), and route-6e the committed faces' pass on route-6d's. signoff-3 is the whole sign-off of route-6e's database before the antenna stage and the ECO (6 jobs; a trial build folder), with the DRC deck's markers (4 npc.2). eco-3 is the ECO stage on the same database (6 threads, a trial): its figures are the plan's after repair, and the router's count after round 2, where it was stopped. route-6f is the first antenna pass (flow/droute_antenna.tcl) on route-6e's database. route-6g is the second antenna pass. rc-2a to rc-2c are the
rebuild on the fitted wire values from the floorplan (runs/hub.rst, "The rebuild on the fitted values"): rc-2a
stopped in legalization at placement, rc-2b's clock trees at the hold repair's buffer limit, and rc-2c's first
clock-tree run at an overlap of two taps. Their placement rows give setup and hold at placement on the fitted
values, and the clock-tree rows setup at ss and hold at ff after the tree stage's repair (hold at ss -0.494 and
-0.489 ns). rc-2c's route stage (17,006 edges) and rc-2d's were stopped after their first global route, whose
overflow the gate would not pass; rc-2e's was stopped in its repair.
relocate-1 (on rc-2e's shift-stage database) and relocate-2 (on rc-3's) are trials of the repeaters' relocation with 4
threads, and rebuffer-1 (on rc-3's) a trial of the repairs made again after the trees, whose edits no commit
holds: their setup and hold are at placement parasitics after the relocation and legalization, and the overflow
is that of the first global route with the route stage's settings. rc-3 is the committed flow of f7477c5 from the
placement on, on rc-2's global placement; its route row gives the first global route's overflow, and the stage
stopped in the legalization of its repair. rc-4 is the committed flow from the floorplan on with 85 um channels (a
clean build folder, rc-2's synthesis): its first clock-tree stage stopped in the placement check (DPL-0006), and
e50c748's ran through with hold -1.989 ns at ss; 9f3f568's sizes the clock gates. The route stage of 9f3f568
stopped in the legalization of its repair (DPL-0036, eight cells in the band under the banks), and 923f170 runs
again from the placement. Its route row gives setup at ss and hold at ff at global-route parasitics after the
repair, and the overflow of the first global route and, in brackets, after the repair. grt-rc4 repeats that route
stage's global route and repair on rc-4's shift-stage database with 4 threads, to trace its paths, and grt-rc4b
does it again, keeping the database after the repair. relocate-3 lays the clock-tree stage's repeaters of rc-4's
shift-stage database out again with the relocation of the commit named and legalizes them (4 threads); setup and
hold are at placement parasitics, and its record in :doc:`hub` gives the wire and the cells that the legalizer
moved. rc-5 is the committed flow from the floorplan on with the symbol pins under the buffer and the repeater chains
laid out whole (8 threads, rc-4's synthesis); its route row is read as rc-4's, and the stage stopped at its gate
of -0.300 ns. 39c946c's rc-5 rows are the route stage with the gate at -0.610 ns and the first pass of ``make signoff
ROUTE_ITERATIONS=1`` (rounds 0 and 1) on it, and signoff-4 is that make's whole ``signoff run`` (8 jobs) on
extracted parasitics: setup and hold are the worst over every mode and corner, DRC the deck's markers and area the
routed cell area. clone-2r is the shift and route stages on the cloned tree of the clock-tree trials (4 threads).
rc-6 is ``make signoff ROUTE_ITERATIONS=1`` on a clean checkout of 7abf7b4 with an empty build folder (8 threads),
with the synthesis that keeps the registers' pairs and the cloned clock gates; its route stage stopped at the gate,
so the make stopped there. grt-rc6 is that route stage with a full global route after the repair's legalization in
place of the incremental one (4 threads, a trial whose edit no commit holds). grt-rc6b to grt-rc6d are trials of
the same kind (4 threads): the clock-tree, shift and route stages with each split twin of the tree's slew repair
placed beside its original (grt-rc6b) and with no clock gate cloned (grt-rc6d), and the route stage with clock nets
on met2 to met4 (grt-rc6c). merge-1 is the flow of 7abf7b4 from the synthesis to the route stage's gate in a trial
build folder with 8 threads, with flip-flops allowed to merge again (the synthesis of rtl-5).
rtl-6 is the synthesis that keeps apart only the twin registers (the rtl check on its netlist alone is in
:doc:`synthesis`). eco-5 is the ECO stage of the commit after on rc-5's first-pass database (4 threads, a trial
build folder): setup and hold after it come from an extraction at ss and at ff of its database with the flow's
SDC, and its count is the router's after the ECO's two rounds. b1-5 is the B1 stage of the commit after on rc-5's
first-pass final database (4 threads), and its count is the router's after its two rounds. rc-7 is ``make signoff
ROUTE_ITERATIONS=1`` on a clean checkout of 6abf646 with an empty build folder (8 threads); the checkout was pulled
to 5865279 and to 842a151 before its ECO and B1 stages ran, and those commits change only flow/eco.tcl and
flow/b1_eco.tcl, so every stage ran the scripts of 842a151. Its eco row gives setup and hold at ss and ff on the
ECO's extraction before repair, and the router's count after the ECO's two rounds. signoff-5 is that make's whole
``signoff run`` (8 jobs), read as signoff-4.
b1-6 is the B1 stage of 1f7cc85 on rc-7's final database (4 threads, a trial build folder). signoff-5b is ``make
signoff ROUTE_ITERATIONS=1`` again in rc-7's build folder at 1f7cc85, every stage up to date, with its whole
``signoff run`` of ``sic``. route-7 is the first detailed-route pass of the committed flow run in full (10 rounds)
on rc-7's route-stage database with 4 threads in a trial build folder; its count is the router's after round 10.
signoff-5c is B1's ``signoff run`` with ``--record`` (8 jobs) on the B1 database of signoff-5b's make, at c5f57ce.
place-11 and place-11b are the placement stage with a second repair on the legal placement, run on rc-7's global
placement with 4 threads in trial build folders: place-11 at the SDC's data slew and place-11b at the clock-tree
stage's 1.2 ns, which b64a06e keeps. rc-8 is ``make signoff ROUTE_ITERATIONS=1`` on a clean checkout of b64a06e with
an empty build folder (8 threads). Its eco row gives setup and hold at ss and ff on the ECO's extraction before
repair, and the router's count after the ECO's rounds. signoff-6 is that make's whole ``signoff run`` (8 jobs); its
hold figure is the worst over the corners (tt). Its B1 eco row is the router's count after B1's rounds, and
signoff-6b is B1's ``signoff run`` in the same make. route-7b is route-7's second pass run by hand in two sessions, as
a5d9214's make runs it, with 4 threads and the access points of pass 1 kept; its count is the router's after round
3, where it was stopped. clock-1 is the clock-tree stage of a5d9214 on rc-8's scan-stage database with a second
balance after the clock slew repair (4 threads, a trial build folder).
route-8 is ``make signoff`` at a5d9214 (8 threads) in a build folder that holds rc-8's products through the route
stage, so that it starts at the detailed route; its counts are the router's after each pass.
route-9 is ``make signoff`` at fde1411, pulled to b297521 during its first pass (8 threads), in a build folder that
holds rc-10's products through the route stage; its counts are the router's after each pass, and after round 12 of
pass 3, which was still running when this record was written.
rc-10 is ``make signoff ROUTE_ITERATIONS=1`` on a clean checkout with an empty build folder (8 threads); its rows come
from the make started again at b6c3c30, after the first, at ef1c5c1, had stopped in the ECO's plan on overlaps left
by the route stage's mirror of tie neighbours (:doc:`hub`). Its eco row gives setup and hold on the ECO's extraction
before repair, and the router's count after the ECO's rounds. signoff-7 is that make's whole ``signoff run`` (8
jobs); its hold figure is the worst over the corners and modes (ff, shift). Its B1 eco row is the router's count
after B1's rounds, and signoff-7b is B1's ``signoff run`` in the same make.
b1-7 and b1-8 are the B1 stage of b6c3c30 and of the commit after on rc-10's final database (4 threads, trial
build folders); their counts are the router violations of B1's ``signoff run --only frozen,equiv,routing``,
against A0's 31,408 on the same check, recorded in :doc:`hub`.
signoff-7c is B1's ``signoff run`` with ``--record`` (8 jobs) after ``make b1`` and ``make check-layers``
(``ROUTE_ITERATIONS=1``) at 745a37d on rc-10's folder, the commands of ``make signoff``'s B1 part.
b1-9 to b1-12 are B1 stages on a copy of rc-10's folder (4 threads), b1-12 with the edit of the commit after and
b1-9 and b1-11 with trial edits, recorded in :doc:`hub`; setup and hold come from B1's slack check.
eco-6 is the ECO stage of b297521 on rc-10's first-pass route database (4 threads, a trial build folder); setup,
its total and hold come from the sign-off's slack check on its finished database (4 jobs), and its count is the
router's after the ECO's round. gate-1 is tests/route_gate/run.sh on rc-10's folder at ceb5250, recorded in
:doc:`hub`.
rc-11 is ``make signoff ROUTE_ITERATIONS=1`` on a clean checkout of 6d8d75c with an empty build folder (8 threads),
pulled to 8adaf65 during its clock-tree stage, which changes only the bench, the documents and B1's patch. Its
route stage stopped at its gate, so the make stopped there; its route row gives setup and hold after the stage's
repair at global-route parasitics (:doc:`hub`).
rc-12 is ``make signoff ROUTE_ITERATIONS=1`` on a clean checkout of 63a6aa8 (8 threads), whose global placement
stopped on a divergence (:doc:`hub`).
P12a and P12b are the flow of 63a6aa8 with the placer's step bound at 1.03 and 1.02, in trial build folders (8
threads); P12a diverged in global placement, and P12b's global placement fell back to a snapshot at an overflow of
0.243; its route row gives the route stage's first global route before the repair, where it was stopped (:doc:`hub`).
H17a and H17b are the route stage of f78963b on rc-11's shift-stage database with the global router's share of
critical nets at 10% and 30% (8 threads, trial build folders); their rows give setup and hold after the stage's
repair, where the gate stopped them (:doc:`hub`).
rc-13 is ``make signoff ROUTE_ITERATIONS=1`` on a clean checkout of 2c201f6 (8 threads) in a build folder that held
rc-11's synthesis, floorplan and global placement with their stamps, whose inputs 2c201f6 leaves unchanged, so the
make began at the place stage; signoff-8 and signoff-8b are its A0 and B1 sign-offs, and its B1 eco row gives the
scratch router's markers after its last round (:doc:`hub`).
FR17 is the first pass of the full detailed route (``flow/droute.tcl`` with ``ROUTE_PASS=1``) on rc-13's route-stage
database, run by hand with the thread count at 6 in a trial folder (:doc:`hub`).
eco-2 is the ECO stage on route-6's first pass (3 threads, the router cut to three rounds): its
figures are those of the extracted layout before repair, and the router's count after its third round. b1-1 and
b1-2 are the B1 ECO on route-5's first pass (3 threads, two router rounds), recorded in :doc:`hub`.

.. toctree::

   synthesis
   placement
   hub
