Verification
============

The top-level testbench (``tb/sic_tb.sv``) drives ``sic_top`` at its ports and judges every output against
:doc:`interface`, :doc:`datapath` and :doc:`ordering`. It was written from those chapters without the RTL, and it
neither overrides a parameter nor looks inside the design, so the sign-off runs it at the default of four lanes.
``tests/six_lanes/run`` runs it again on ``sic_top`` built with six lanes (Six lanes, below). ``clk`` runs at 12.207 ns
and ``ring_clk`` at 50 ns, 7.3 ns out of phase. Inputs change at falling edges and outputs are sampled at rising
edges.

A run is chosen with ``+test=NAME`` and, for the reset run, ``+seed=N``. Every check that fails prints its core and
ring cycle with the observed and expected values. A run ends with the number of checks made and failed and a last
line of ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a run that stalls. The runs are listed in
``design.json`` and are run by the sign-off command (``make bench``).

Expected values
---------------

Each intake word is a hash of its chip count and of the alignment it belongs to, unless a vector case supplies it.
The bench records the arrival time of every chip, so the write count at any time is known to lie between the chips
that arrived 8 cycles earlier and the chips that have arrived. Every decision that the ports cannot show to the cycle
(a dequeue, a bank read, an expiry check) is judged against the write counts that its timing allows, and either
outcome is accepted only inside that range.

A read-out of chips that no burst has touched is judged against the bench's own copy of the window. A beat must
carry the stored words, or zero where the age rule at dequeue or the expiry check at the read allows it. Its earliest
read is taken as the acceptance of the beat nine places before it, which allows a held read-out to read eight beats
beyond the one it presents.

Results that depend on a burst come from the reference model (``model/sic_model.py``) through vector cases in
``tests/cases``, which ``python3 tests/gen_cases.py`` writes. A case has four files:

==========================  ================================================================================
file                        content
==========================  ================================================================================
``NAME_intake.hex``         intake words from chip 0, which is sent with ``in_sync``
``NAME_records.hex``        record words and controls in queue order, each with the chip count at which it is
                            released and flags for the first and last word, the measured records and the
                            power figure
``NAME_beats.hex``          every expected beat of every read-out, in order
``NAME_registers.hex``      ``STATUS`` and the five counters at the end
==========================  ================================================================================

The controls set ``CTRL``, change the intake spacing, wait until all beats have drained, set the share of cycles
with ``res_ready`` high, hold ``res_ready`` low at a given beat of the next read-out for a given number of cycles,
or wait a number of cycles. The generator applies the records in queue order and bounds each dequeue in time from
below and above. It fails when the age rule or an expiry could go either way within those bounds, so the vectors
hold for any timing that the bounds cover.

=================================================  ======================  =========================================
bound                                              value                   source
=================================================  ======================  =========================================
a burst's dequeue after an accepted burst          1,024 cycles or more    two passes of 512 reads at four lanes
a read-out's start after an accepted burst         1,029 cycles or more    the last write-back at offset 5
intake word written                                8 cycles at most        the specification
record words taken                                 10 cycles a word and    the bench's allowance
                                                   20 more
dequeue after a record's last word                 40 cycles at most       the bench's allowance
burst from dequeue to its last write-back          1,150 cycles at most    the bench's allowance
a ``CTRL`` entry until the core holds the value    100 cycles at most      the 12 ``ring_clk`` cycles of the
                                                                           specification and the ring frame
=================================================  ======================  =========================================

Registers are read over the ring with read frames. Where a register must show an event, the read is made after the
event's 32 ``clk`` cycles and the snapshot's 24 ``ring_clk`` cycles have passed. Where the specification bounds a
time and the ports show only a later effect, the bench adds an allowance of its own. A record that becomes eligible
when the reload after a ring reset is due must show its first beat within a further 64 ``clk`` cycles.

Runs
----

CPU times are the user times of one run on one core, measured one after another with the sign-off's build of the
bench at commit ``8d1c651`` and no other run on the machine. The runs take 15 s together there.

==========================  ==========  ==========  ===============================================================
run                         CPU (s)     checks      subject
==========================  ==========  ==========  ===============================================================
``+test=workload``          0.7         18,101      sustained workload, throughput and the power window
``+test=records``           0.3         11,824      record format, queue full, counters and ``STATUS``
``+test=age``               0.8         29,981      the age rule at its edges and forty queued records
``+test=expiry``            2.2         385,607     expiry of held passes and read-outs, ordering cases 1 and 2
``+test=resets +seed=1``    2.0         104,172     each reset alone, together, in traffic and in test mode
``+test=resets +seed=2``    1.9         104,070     as seed 1 with other offsets, gaps and ``res_ready`` patterns
``+test=ring``              0.1         5,959       ring frames, registers, crossings and ``CTRL``
``+test=dsp``               1.6         96,835      datapath against the model, ordering cases 3 to 10, gain edges
``+test=realign``           5.0         902,711     records in flight across realignments and a turn of the count
``+test=clear_reset``       0.5         24,422      clears answered on the ring, then a ring reset
``+test=held``              0.4         81,898      read-outs behind beats that wait at the residual port
==========================  ==========  ==========  ===============================================================

workload
~~~~~~~~

Thirty-two bursts start 40 chips apart, with the intake at full rate (a word every 20 cycles). A read-out behind
every eighth burst covers the chips since the last one, so that every chip is read once, and ``res_ready`` is high in
95% of cycles. Every beat is compared with the model, and ``STATUS`` and the counters are checked at the end. The run
prints ``FIGURE cycles_per_burst``, the cycles from the acceptance of the first burst to the first beat behind the
last burst, divided by the number of bursts, and fails above 1,100. It also prints the read-out rate while a read-out
runs and, as ``power_from_ns`` and ``power_to_ns``, the window whose activity gives the power figure.

records
~~~~~~~

Ten malformed records (reserved types, and bursts and read-outs of the wrong length, up to twelve words) are each
followed by a good read-out, and ``FORMAT_COUNT`` counts them. Reserved bits of burst and read-out words are set and
ignored. Forty read-outs wait with ``RUN`` clear while the next records are offered back to back. ``sym_ready``
stays high until the fortieth is queued and through the next cycle, the word offered in that cycle is taken into the
input register, ``sym_ready`` is low in the cycle after, the record behind it is held for 300 cycles, and
``QUEUE_LEVEL`` reads 40. All 42 read-outs then deliver in order. An empty queue offers nothing for 3,000 cycles.
Read-outs of zero beats and of one beat follow each other. Each ``STATUS`` bit is cleared by writing one, every
counter is cleared by any write, and the counters saturate at 255 (300 format errors, 300 zero beats, 260 dropped
bursts and a read-out of 2,047 beats of unwritten chips). A clear during a run of events leaves the bit set. An
``in_sync`` away from count zero realigns the count, and a read-out reaching back past it delivers zeros.

age
~~~

With the write count at rest and the stored count below 4,096, read-outs of 16 chips are accepted when they end at
the last chip written or start at the aligned chip, and rejected one chip beyond either edge. Bursts aged exactly
1,024 and 1,023 chips, and a burst reaching back before the alignment, are accepted or dropped, and the chips under
a dropped burst read back unchanged. With the stored count saturated, read-outs aged 3,968, 3,969 and 4,050 chips,
a read-out of 1,900 beats, and bursts aged 3,968 and 3,980 chips are tested. The vector case ``age`` queues forty
records with ``RUN`` clear, 38 bursts, a burst aged 5,200 chips and a read-out behind them all, and only the aged
burst is dropped. A read-out of overwritten chips delivers zeros.

expiry
~~~~~~

A read-out held for 26,000 cycles holds the subtraction pass of a burst over its chips until every chip has expired.
The beats read after the hold are zero, ``EXPIRED_COUNT`` saturates, and the intake words that replaced the burst's
chips read back unchanged. Ordering cases 2 and 1 follow (see below), with 20 and 22 instances. Each instance of
case 1 checks ``EXPIRED_COUNT`` against the chips that must have expired at their read and those that may have, and
prints it. The last instance runs with ``SUBTRACT`` clear, where nothing may count as expired. A core reset then
shows that a burst reaching back before the first ``in_sync`` is dropped.

resets
~~~~~~

``rst_n`` is held for 208 ns, ``ring_rst_n`` for 400 ns, and both together for 400 ns. A core reset falls with a
read-out running, the intake live, and each of the six words of a burst record taken. No symbol word is taken while
``rst_n`` is low. The word with ``in_sync`` is offered in the first cycle after ``rst_n`` has been seen high on two
edges and is stored as chip 0, ``sym_ready`` is low in that cycle and high in the next, and the symbol word waiting
is taken then. Intake words in the synchronizer cycles are ignored. A ring reset and both resets fall in traffic.
Each reset falls in each of 14 ``ring_clk`` cycles of a ``CTRL`` write on its way to the core. After a core reset
the register file's ``CTRL`` must be reloaded when a record becomes eligible 40 ``ring_clk`` cycles after the
release, and after a ring reset the reset values must release a held read-out within the reload time and the
allowance above. A ring reset also falls in each of 27 ``ring_clk`` cycles after a status event, and a core reset
and both resets in every third, and the counters read across it are checked. A ``CORE_RESET`` clear during
``rst_n`` does not stick. Both resets also fall for 400 ns with a read-out running and a symbol word waiting. In the
first cycle after ``rst_n`` has been seen high on two edges the ``in_sync`` word is offered, ``sym_ready`` must be low
in that cycle and high in the next, and the waiting word is taken then. A ``CTRL`` read sent in the first
``ring_clk`` cycle after the release must return the reset value, the sync word must read back as chip 0, and
``STATUS`` must then show ``CORE_RESET`` and ``LOST`` with ``LOST_COUNT`` at 1. Last, both resets are applied with
``test_mode`` high, where ``sym_ready`` must already be
high in the first cycle after ``rst_n`` has been seen high on two edges, and a read-out and a register read work.
Then a core reset cuts the passes of one burst over chips 16 to 1,039 at 16 points from 4 to 1,114 cycles after
it is accepted (the seeds take alternate points, with a jitter of up to 7 cycles). After each reset the intake is
aligned again at a word every 20 cycles and the same burst is sent again, and its 512 residual beats are checked
against the model (case ``restart``). The two seeds change the offsets, the gaps and the ``res_ready`` pattern.

ring
~~~~

Every byte on the ring output is compared two ``ring_clk`` cycles after its input. The run reads ``ID`` and the
reset values, reserved and read-only addresses before and after writes, and every ``CTRL`` bit. Frames with seven
hop counts from 1 to 63 leave with one hop less and are not executed, responses and reserved frames pass unchanged,
and cut frames leave as the hop rules change them without being executed. Back-to-back frames read a write at once.
``CORE_RESET`` is cleared at once and the core's bits within 12 ``ring_clk`` cycles. The write count is read live
within the snapshot's age and at rest. A ``RUN`` clear stops a record queued 12 ``ring_clk`` cycles after the frame,
and a ``RUN`` clear during a read-out of 300 beats lets it finish while the read-out queued behind it waits. Five
waiting records show in ``QUEUE_LEVEL``. A clear reaches the core within 12 ``ring_clk`` cycles, and an event after
it shows once the snapshot's age has passed.

dsp
~~~

The vector case ``dsp`` runs eight bursts across the coarse frequency range from -2,048 to 2,047 and every timing
phase, with the intake at a word every 10 cycles and each read-out overlapping the next burst. One burst runs with
``SUBTRACT`` clear and leaves its chips unchanged. The run prints the residual power of each read-out before and
after cancellation and ``FIGURE residual_reduction_centibel`` over them. Then come ordering cases 3 to 10, a burst
during which ``RUN`` is cleared and which must complete, and four fit corners: a window of zeros (no phase step and
no shift), a sparse window of single steps, and two bursts at four times full scale whose gain saturates at 511 in
I and in Q. Last come four gain-edge bursts, one at each timing phase, at 1.2 to 1.5 times full scale. In each, the
quotient ``|Z_s| 2^(sh + 8) / (127 E)`` of one gain component (I in two bursts, Q in the other two) lies so little
above an integer that a replica energy ``E`` larger by the filter tail after the burst, the two samples of chip
1,024, would lower that component by one step. The generator draws bursts until the model shows that step. At six
lanes the last pass cycle of a burst carries chips 1,023 to 1,025, and the replica must be zero in the four lanes
past the burst; these bursts make a tail there visible in the residual. Every beat is compared with the model.

realign
~~~~~~~

The intake runs at a word every 10 cycles. A burst over chips 30 to 1,053 is dequeued at a write count of 1,214,
and the next intake word after the dequeue allowance carries ``in_sync``. After 1,200 new chips a read-out of chips
0 to 399 must carry them as sent, and every chip of the burst counts in ``EXPIRED_COUNT``. A read-out of chips 120
to 319 is then held at its first beat, the count is realigned 2,000 cycles later, and ``res_ready`` rises 400 chips
after that. The first beat carries the old chips, the eight beats that may have been read ahead carry them or zero,
and every later beat is zero and counts in ``OVERRUN_COUNT``. Last, a read-out of chips 270 to 669 is held at its
first beat with a burst over chips 290 to 1,313 behind it, whose subtraction pass waits for the read-out, while the
count goes once round to chip 330 of the next turn. The read-out's later beats are zero, every chip of the burst has
expired, and chips 100 to 1,299 of the next turn read back as sent. The turn takes about 650,000 cycles, since the
intake cannot run faster.

Two sweeps follow, in which every point realigns the count in the cycles around a read of window word 0 and the next
point runs in the alignment that it started. In the first, the burst at chip 0 of the vector case ``workload`` is taken
over the case's intake words at a write count of 1,032, and the ``in_sync`` word arrives 580 to 603 cycles after the
record. Alternate alignments carry the case's words negated, so every new chip differs from the old one and the burst
stays in the window. After 472 new chips a read-out of chips 0 to 399 must carry them as sent. ``EXPIRED_COUNT`` must be
at least the number of chips that the subtraction pass cannot have read by 8 cycles after the word's arrival, at two
chips a cycle from 512 cycles after the record. The bound is above 255 at every point, so the counter must have
saturated. ``STATUS`` must read ``EXPIRED``, with bit 6 (``CLAMP`` in revision B1) left unchecked. In the second sweep,
a read-out of chips 0 to 127 is taken at a write count of 136 and the ``in_sync`` word arrives 3 to 34 cycles after it.
Every beat must carry the old chips or zero, never data after a zero beat, and only the beats whose earliest read comes
no later than 8 cycles after the word's arrival may carry data. ``OVERRUN_COUNT`` must count the zero beats.

The offsets follow the design's timing, which the ports do not show. The subtraction read of chip 0 comes 595 cycles
after its record, a read-out's read of chips 0 and 1 comes 20 cycles after its record, and the ``in_sync`` word is
written 4 cycles after it arrives. The first sweep therefore places that write from 11 cycles before the read to 12
after it, and the second from 13 before to 18 after. For each sweep the run prints the offsets at which a check failed.

clear_reset
~~~~~~~~~~~

``FORMAT_COUNT`` holds 1 after a record of a reserved type. A write of ``STATUS`` or of ``CTRL`` is followed back to
back by a write of ``FORMAT_COUNT``, and a ring reset of 400 ns is asserted 1 to 196 ns after the ``ring_clk`` edge
at which the second write takes effect, in steps of 5 ns. After the reload ``FORMAT_COUNT`` must read 0, ``STATUS``
must show the first write's clear, and ``CTRL`` its reset value. Then a core reset is released at 20 phases of
``ring_clk``, a resync word and a record of a reserved type follow, and the ``FORMAT_COUNT`` clear takes effect at the
first edge 32 ``clk`` cycles after that record, while the reload that follows the core reset is under way. A ring
reset 1 to 76 ns after that edge must leave ``FORMAT_COUNT`` at 0.

held
~~~~

``res_ready`` is held low at the first beat of a read-out of 4 beats, with a second one of 4 beats queued, and
``RUN`` is cleared 300 cycles later. The first read-out's beats are delivered, nothing more is offered for 1,500
cycles, ``QUEUE_LEVEL`` reads 1, and the second read-out runs once ``RUN`` is set. Then, for each length from 40 to
59 beats, a read-out whose range runs 60 chips past the write count waits behind 4 held beats for 3,000 cycles. Once
they are accepted it must carry every chip as sent, and ``OVERRUN_COUNT`` must stay 0.

Ordering counterexamples
------------------------

The cases are those of :doc:`ordering`. Their records sit a multiple of 8 chips from the chip numbers given there,
so every bank and age relation is kept.

====  =======  ==========================================================================================
case  run      how it is run
====  =======  ==========================================================================================
1     expiry   R1 at chip 12,288 plus 1,032 for each instance. ``res_ready`` falls at beat 2 and rises at
               each of 20 cycle offsets after the intake word that brings the burst's first chip that R1
               cannot have read ahead to 4,064 chips, and once after the write count passes R1 plus 4,108.
               The words that replaced the burst's first chips read back unchanged.
2     expiry   Read-outs of 64 beats from chip 8,192 plus 152 for each instance, held from the first beat
               until the first chip not read ahead reaches 4,065 chips, then raised at each of 20 offsets.
               Each beat is data or zero as its read allows.
3     dsp      B1 at 5,000, a burst aged 4,000 chips, R3 at 6,016 with 4 beats, queued together.
4     dsp      B1 at 6,544, R2 of 2 beats over B1's last 4 chips right behind it.
5     dsp      B1 at 8,088 with B2 overlapping it by 8 chips, and B1 at 10,176 with B2 overlapping by 2
               chips, each followed by a read-out of both.
6     dsp      R1 of 512 beats at 12,264, held at beat 101 for 4,000 cycles, B2 at R1 plus 500, and a
               read-out of B2's chips.
7     dsp      Intake at 10 cycles a word during every subtraction pass of the first part. With a pass
               writing two banks a cycle, eight consecutive words meet all eight bank phases.
8     dsp      Two chains of six bursts. Each burst after the first is queued during the subtraction pass
               ahead of it when its last chip is the newest intake word, with ``sym_last`` swept over 10
               cycles around that word's arrival, and a read-out covers each chain.
9     dsp      R1 of 2 beats at 13,832 with its last beat held for 50 cycles, R2 of 2 beats behind it.
10    dsp      R1 of 512 beats and B2 over the same chips queued together, and a read-out after.
11    dsp      Covered by case 5.
12    dsp      Covered by case 3.
13    dsp      Covered by cases 7 and 10.
====  =======  ==========================================================================================

Only the results show the order. The cycle at which a hold is released is not visible at the ports, so case 5's
spacing of 9 cycles and case 6's hold at chip 5,500 are judged by the data alone.

Figures
-------

=====================================  =========  ==================================================================
figure                                 run        meaning
=====================================  =========  ==================================================================
``cycles_per_burst``                   workload   cycles for each of 32 queued bursts, 1,093 at four lanes
``readout_beats_per_kcycle``           workload   beats per 1,000 cycles while a read-out runs
``power_from_ns``, ``power_to_ns``     workload   window of sustained traffic for the power figure
``residual_reduction_centibel``        dsp        residual power before over after, in centibels, 49
=====================================  =========  ==================================================================

The expiry run prints, for each instance of case 1, ``EXPIRED_COUNT`` with its bounds and the zero beats of the
held read-out. The dsp run prints the power of each read-out and each hold of ``res_ready`` with its beat and
length.

Six lanes
---------

``tests/six_lanes/run`` (``make six-lanes``, a step of CI) copies the RTL into its build folder, changes only the
default of ``LANES`` in ``sic_top`` from 4 to 6, and fails if any other line differs. It builds the bench with
Verilator as the sign-off does, with the SRAM macros' own models and the kit cells modelled as in the core unit
bench, and runs every run that ``design.json`` lists, four at a time, with the same vector cases. A run passes when
it exits with status 0, prints ``BENCH PASS`` and prints no ``BENCH FAIL``. ``RTL=FOLDER`` runs it on another copy
of the RTL.

With the replica's test for a sample past the burst changed from ``<`` to ``<=`` (``sic_replica``, ``g_partial``),
lanes 2 and 3 of each burst's last pass cycle carry the filter tail. The scheduler neither reads nor writes chips
past the burst, so the fault reaches the ports only through the fit. ``E`` grows by the tail's energy (about 2 parts
in 100,000), and the last segment sum takes in the tail's product with whatever those lanes' window words hold. At
commit ``8d1c651`` all eleven runs pass at six lanes, in 45 s with the build. With the fault, the dsp run fails
1,691 of 96,752 checks, first at the first beat of the first gain-edge burst's read-out, and the ten other runs
pass. Without the gain-edge bursts, every run passes with the fault.

The vector cases bound each dequeue in time with four lanes' passes (the bounds above). At six lanes a pass takes 342
cycles, so a dequeue behind a burst may come before that bound. With six lanes' bound of 684 cycles, the generator
stops on a record of ordering case 8's chain, which then meets the age rule only part of the time, so at six lanes
the dsp run could fail there without a fault in the design. The sweeps of the realign, expiry and held runs were
written for four lanes' timing; at six lanes they pass, but whether they reach the cycles that they aim at was not
checked. The sign-off's coverage and mutants run at four lanes only, so code that only six lanes builds, such as the
replica's ``g_partial``, is neither counted nor drawn.

Coverage and mutants
--------------------

The runs together reach 99.3% of the RTL's lines (1,195 of 1,204) and 99.2% of its branches (496 of 500), with no
exclusion (``make function`` at commit ``8d1c651``). The intake's second skid entry is never loaded, since a word
waits at most one cycle for its bank and words are at least 10 cycles apart. One branch of the estimator's early
lanes is not reached by any run. The replica's zero for a sample past the burst is reached only at six lanes, which
the coverage does not count.

A sign-off run on this bench (``signoff run signoff/sic.toml --only lock,design,bench,coverage,mutants``) catches 22
of 30 mutants drawn over all modules and 16 of 20 in control logic, and proves seven more equivalent, five of the
first draw and two of the second. The numbers are those of the run's ``mutants.csv``. Each survivor was checked
against :doc:`interface` for an input that shows it at the ports, and none was found. With each survivor switched on,
every run prints the same lines as without it, and a comparison of every output port in every ``clk`` and
``ring_clk`` cycle against the unmutated design, in all eight runs, found no difference for any of them.

Resets asserted with the clocks stopped were also tried for mutants 7, 11 and 33, although a reset that spans no
clock edge is shorter than the minimum of :doc:`interface` (Resets), which counts clock cycles. Each such reset was
applied in operation and in test mode at the cycle that leaves the register set, and a replay of the case
``restart`` followed it. The register then keeps its value through the reset, and the ports still did not differ in
any cycle.

======  ===========================================  ==================================================================
mutant  change                                       why no legal input exposes it
======  ===========================================  ==================================================================
6       intake, ``!tail_valid`` stuck at 1 in        The fault drops a word that arrives as the head leaves while the
        ``head_load``                                second entry is full. The second entry is loaded only when a word
                                                     arrives while the first still waits. A word waits only while a
                                                     write-back holds port 0 of its bank, and consecutive pass cycles
                                                     write back to different banks of each half, so it waits at most
                                                     one cycle, and words are at least 10 cycles apart.
106     intake, ``tail_load`` inverted as the load   ``tail_data`` is read only when the second entry moves to the
        of ``tail_data``                             head, which needs the second entry loaded, as for mutant 6.
7       bank port 6, ``owner_pass`` never reset      Its input is the bank's match of the scheduler's read request,
                                                     which the same reset clears, and its reader ``captured_pass`` is
                                                     reset. In operation the core stays in reset for two edges after
                                                     ``rst_n`` rises, so the first of them loads zero. In test mode a
                                                     stale bit needs a reset with the clock stopped, and it then puts
                                                     bank 6's word on the pass word for one cycle with the window
                                                     valid low, which no lane or estimator sum takes.
33      scheduler, ``out_end`` never reset           It delays the last issue to ``pass_end`` by three cycles, and the
                                                     last issue is low in reset, so the third edge of a reset clears
                                                     it. A stale bit after a reset with the clock stopped reaches
                                                     ``pass_end`` in the first cycle out of reset. There it clears
                                                     the lanes' active flags, which the reset has cleared already, and
                                                     starts their drain count, which keeps the lane clock gates open
                                                     for six cycles.
11      ring, second stage of the update             Its reset is the handshake reset, which holds while both resets
        acknowledge synchronizer never reset         are low. In operation it is released through two stages, so it
                                                     spans a ``ring_clk`` edge, at which the stage loads the first
                                                     stage's reset zero. In test mode it can end between two edges.
                                                     A stale one then blocks ``update_start`` for one cycle before the
                                                     stage loads zero, and it cannot end a transfer, since
                                                     ``update_request`` is reset with it. A transfer after the reset
                                                     still reaches the core well inside the 12 and 40 ``ring_clk``
                                                     cycles of the specification.
16      estimator, compare of one segment's Q with   The block exponent takes bit 13 only when bit 12 fails, which
        2^24 stuck at false                          needs a segment sum of 2^23 or more. A segment sum has 128
                                                     products of a window sample (at most 128 in each component) and a
                                                     rotated replica sample (at most 179 in each component, since
                                                     replica components are at most 90), so it never exceeds
                                                     2 x 128 x 128 x 179 = 5,865,472.
22      estimator, ``fits_all[13]`` stuck at 0 in    As for mutant 16.
        the exponent search
23      lane 0, ``skip_count == 2'd0`` stuck at 1    The front also moves on the first two prime advances of an
        in ``front_advance``                         estimation pass, while the phase steps as before. Only the rotated
                                                     samples and energy terms held before the fifth and the fourth
                                                     advance differ. The energy sum takes the term on issue cycles
                                                     only, which start after the sixth advance, and those rotated
                                                     samples meet the window after the last window of the previous
                                                     pass and at least two cycles before the first of this one.
9       lane 1 clock gate, test enable stuck at 1    The gate then stays open between passes. Behind it, ``setup``,
                                                     the three ahead stages, ``estimate_valid``, ``product_valid`` and
                                                     ``lane_result`` have no enable of their own, and the products
                                                     load in every cycle while the lane is set for estimation. Between
                                                     passes their inputs do not change, because the pass word is zero,
                                                     window valid and ``ahead_advance`` are low, and the rotator loads
                                                     only on a front advance. They keep the values that they had when
                                                     the gate closed after its six drain cycles. After a core reset
                                                     they settle to values that the next pass reloads before its first
                                                     window. Lane 1's ``product_valid`` has no reader, and
                                                     ``lane_result`` reaches a bank only with a write-back.
94      scheduler, compare of hazard entry 5 with    A pass that misses an issue resumes no earlier than eight cycles
        the chip below the pair stuck at true        after the last subtraction read, at most six cycles later than it
                                                     would. Reads are held longer, never released earlier, so data and
                                                     order are unchanged, and the ports do not show the cycle of a
                                                     hold release. The workload figure stays at 1,093, because an
                                                     estimation pass issues its first read eight cycles after the last
                                                     subtraction read.
95      ring, ``snapshot_load`` inverted as the      In revision A0 its input is the LO tie, so it holds 0 from the
        load of ``core_clamp_held``                  first clock edge, and the ring takes it only after a load.
100     estimator, enable of the early sums stuck    The early sums are read only while ``sum_valid`` is set, which is
        at true                                      the same condition one edge later, so every read sees an enabled
                                                     load.
======  ===========================================  ==================================================================

Faults found
------------

The ring run found that a read-out queued behind a running read-out left the queue at once (``QUEUE_LEVEL`` read 0
with the first still running) and ran after a ``RUN`` clear. The scheduler now fills its read-out slot only when no
read-out runs, as :doc:`ordering` requires, and every run passes.

The records run's realignment never took place, because the bench stopped the intake before the ``in_sync`` word was
sent, and the checks after it passed on the first alignment. The stored count's restart was therefore never
reached. The run now waits for the ``in_sync`` word. It fails on a copy of the RTL without the restart (a read-out
reaching back past the realignment is accepted) and on one that ignores ``in_sync`` once aligned (``WRITE_COUNT_LO``
0x11 for 0x2C), both of which the earlier bench passed in every run.

Revision B1
-----------

The B1 testbench is the A0 bench with the ``tb/`` part of ``eco/b1.patch``, run on the patched RTL of
``eco/design_b1.json``. Its vector cases come from the model in revision B1 (``python3 tests/gen_cases.py
--revision B1``, written to ``tests/cases/b1``), so every beat and every final ``STATUS`` carries the symmetric
clamp and ``CLAMP``. The workload and age cases clamp and end with ``STATUS`` 0x64 and 0x41, while dsp and restart
do not clamp. Where the bench runs bursts of its own, whose residual it does not model, ``CLAMP`` is left unchecked
until the next clear of every bit or core reset. Every other ``STATUS`` read checks it, mostly as zero. The nine
runs took 16 s together on a shared machine.

==========================  ==========  ==========  ===============================================================
run                         CPU (s)     checks      subject
==========================  ==========  ==========  ===============================================================
``+test=clamp``             1.9         54,670      ``CLAMP`` after reset, bursts with and without clamps, its
                                                    clears, each reset alone
==========================  ==========  ==========  ===============================================================

The vector case ``clamp`` holds two bursts over an interferer of amplitude 0.9 with no signal of their own code.
They do not clamp, although their estimation passes see 417 and 460 differences beyond 127. Two bursts of amplitude
0.7 under an interferer of 1.2 clamp at both limits, 4 and 3 times at exactly -128, the second with ``SUBTRACT``
clear. Sixteen bursts in noise held within 90 clamp at exactly one forced value each, one for each chip parity,
sample, component and direction, so every flag of every lane sets the bit whatever the order of the lanes. A
one-beat read-out of the clamped chip follows each of them. ``STATUS`` is read after every burst, a write of 0xBF
leaves ``CLAMP`` set and a write of 0x40 clears it. At the end a ring reset keeps ``CLAMP`` and a core reset clears
it.

Each new check was seen to fail on a faulty design:

==============================================  ==================  =============================================
design                                          runs failed         first failing check
==============================================  ==================  =============================================
A0 RTL with the B1 bench                        clamp, workload,    beats at the negative limit (30, 355 and 683
                                                age                 checks), ``STATUS`` 0x24 for 0x64
B1 with the tie on LO                           clamp, workload     beats at the negative limit only
event not qualified by ``subtract_valid``       clamp               0x64 after the first burst that does not clamp
clear of ``CLAMP`` ignored                      clamp               0x40 after a write of 0x40
``CLAMP`` cleared by the ``EXPIRED`` clear      clamp               0x00 after a write of 0xBF
sticky flip-flop without reset                  clamp               0x64 after ``rst_n``
sticky flip-flop on ``ring_rst_n``              clamp               0x00 after ``ring_rst_n``
lane 2 left out of the combine                  clamp               0x00 after 4 of the single clamps
negative Q flag left out in every lane          clamp               0x00 after the 4 negative Q single clamps
==============================================  ==================  =============================================

Not tested
----------

* Six lanes beyond the bench's runs: coverage and mutants at six lanes, the realign, expiry and held sweeps at six
  lanes' timing, and vector cases whose timing bounds hold at six lanes (Six lanes).
* Scan shift and capture, which are left to the scan shift simulation.
* Revision B1 beyond its RTL: the ECO netlist, its gate-level runs and its timing.
* The cycle of a dequeue, a bank read or a hazard release, which the ports do not show. A word's write within 8
  cycles is seen only through the age rule and the data.
* The realign sweeps cover the cycles around a read of window word 0 only at the design's present timing. A design
  that moved the subtraction read or the read-out's first read by more than about 10 cycles would leave them
  passing without reaching it.
* In the read-out sweep, a beat read after the realign but before the ``in_sync`` word's latest write (8 cycles
  after its arrival) may still carry the old chips unflagged. Only new chips in a beat, and more beats with data
  than that bound allows, are caught.
* In the burst sweep, ``EXPIRED_COUNT`` is checked only at its saturation, so a chip at the realign that is neither
  written back nor counted is not seen.
* The dsp, age, expiry, resets, realign and held runs send intake words every 10 cycles over long stretches, so
  their average rate is above the specification's one word every 20 cycles. The workload and the replayed bursts of
  the resets run keep to 20.
* Intake closer than 10 cycles or at an average rate other than the runs', reset pulses shorter than the
  specification's minimum, and clock periods other than the stated ones.
* The latency from a record's eligibility to its first beat, beyond the allowances above.
* That ``res_ready`` reaches only the enable of the residual output register.
