Window access ordering
======================

Four requesters share the window banks. Intake writes and subtraction write-backs use port 0, while pass reads
(estimation and subtraction) and read-out beats use port 1. The rules below keep every read equal to the window
after all earlier records in queue order, and they keep every intake word until chip ``c + 4096`` replaces it. They
are model-checked in Murphi (see Model checking below).

Rules
-----

=========================  ==========================================================================================
subject                    rule
=========================  ==========================================================================================
subtraction loop           Read address at offset 0, write-back at offset 5. The limit is offset 7, so the write-back
                           comes at most eight cycles after the read address, counting both.
hazard window              A chip read by the subtraction pass enters the table at the end of its read cycle and
                           stays for 8 cycles (offsets 1 to 8). An estimation or subtraction read of a chip in the
                           table waits, and the read is not bypassed. Chips are compared on the 12-bit window index.
                           A cycle without a subtraction read adds an empty entry.
port 0                     The write-back goes first. Intake writes one word a cycle, in arrival order, into a bank
                           that no write-back uses in that cycle. A write-back suppressed for an expired chip leaves
                           the port free for intake.
port 1                     Pass reads go first. A read-out beat reads both of its chips in one cycle, and only when
                           no pass reads either bank in that cycle.
intake skid                A word waits at most one cycle for its bank, because consecutive pass cycles write back to
                           different banks. With words at least 10 cycles apart, one word of skid never overflows.
write count                A word is counted in the cycle in which it is written into its bank. A word in the skid is
                           not counted. A word with ``in_sync`` whose count would not be zero realigns the count in
                           the cycle in which it is written into its bank.
burst dequeue              A burst is dequeued, and the age rule is applied, in the cycle in which the previous
                           subtraction pass issues its last read. Its estimation pass starts in the next cycle.
read-out start             A read-out starts after the last write-back of the last burst that ran, so in the cycle
                           after that write-back at the earliest. A burst dropped by the age rule does not count as
                           the previous burst.
one read-out at a time     The next read-out leaves the queue only after the last beat of the previous one has been
                           accepted (``res_valid`` and ``res_ready`` both high).
read-out order             A subtraction read of chip ``c`` is held while ``c`` lies between the next chip that the
                           unfinished read-out has still to read and its last chip. The read-out position advances
                           when a beat has been read from the banks, not when the beat is requested.
expiry checks              A subtraction read and a read-out beat check each chip in the cycle of the read. The chip
                           is expired once more than 4,064 chips have been written since it, counting every turn of
                           the 16-bit count, or once the count has been realigned since the burst was dequeued or
                           the read-out started. A write-back still in the loop when the count is realigned is
                           dropped as expired. Estimation reads are not checked again.
=========================  ==========================================================================================

The margins follow from the intake spacing. An estimation pass lasts at most 512 + 8 cycles including the hazard
hold, in which at most 53 words arrive at the minimum spacing of 10 cycles, with one more in the skid. The dequeue
margin of 128 chips leaves 74 chips to spare. Between a subtraction read and its write-back (at most 8 cycles) at
most one word arrives and one can leave the skid. A margin of 2 chips would therefore do, and the expiry age of
4,064 leaves 32.

The 8-entry table protects a write-back up to offset 8, one cycle beyond the limit. With the write-back at offset 5,
a held read reaches the bank 4 cycles after the write, and the SRAM is never asked to read and write one word in one
cycle.

Model checking
--------------

Two models in ``model/murphi`` are checked by ``make model``, which generates each verifier with rumur for 4 threads,
compiles it with ``-O2 -mcx16`` and fails on any error, on a cover that is never reached, or on a run longer than
300 s. Idle fields (empty pipeline stages, table entries, links and the read-out when idle) are undefined so that
equal states compare equal.

============  ===============================================  ==================  =============  ========
model         level and size                                   checks              states         time
============  ===============================================  ==================  =============  ========
protocol      Units exchange requests and grants over one-     data, order,        1,287,598      20 s
              message links with any delay. Two banks of       ownership, no
              two words, three records of two chips, two       deadlock,
              words of intake. An unexpected message in any    unexpected
              state is an error.                               messages
pipeline      One rule per clock cycle. Four banks of two      stale reads, lost   568,828        10 s
              words, three records of four chips (two pass     writes, loop
              cycles each), pipeline depth 6, hazard window    limit, one writer
              8, fit of 2 cycles, six intake words at least    and one reader a
              10 cycles apart, skid of one word, one beat of   port a cycle,
              output buffer.                                   skid depth, no
                                                               deadlock
============  ===============================================  ==================  =============  ========

Data are checked against a reference window that applies each subtraction at the cycle of its read, in record
order, and each intake word at the cycle of its write. A pass read must return the reference value of its chip. A
read-out beat must also carry no burst later than the read-out. Whenever no write-back is in flight the banks must
equal the reference, and a write-back must never land on a newer intake word. Deadlock is checked as a liveness
property: from every reachable state, a state in which every record has completed can be reached, so the output
may stall for any time but is ready eventually.

Records of two chips are too short for the pipeline model, because a read-out of one beat never holds a subtraction
pass and never meets a pass on port 1. Four banks put a given bank under write-back every second pass cycle
instead of every fourth, which is harsher on the skid than the real window. An eight-bank version of the pipeline
model also passes (6,492,665 states in 199 s with words 3 cycles apart), but it is not part of ``make model``.

The protocol model leaves out time. Its hazard entry lasts until the bank has performed the write-back, and the
pipeline model shows that the 8-cycle table outlasts the write. The intake never overwrites a live chip, so expiry
and the age margins are checked only by the pipeline model, and the skid depth is a bound there rather than a
result.

The pipeline model leaves out arbitrary latency between units. It uses absolute chip counts without the 16-bit wrap,
passes of 2 cycles instead of 512, a fit of 2 cycles instead of 48, and margins scaled to its 8-chip window (3 at
dequeue, 2 for expiry). It gives the intake a minimum spacing but no average rate. Neither model covers six
lanes, resets, the ring, the record format or the arithmetic of the lanes.

Within its own scale the pipeline model gives these bounds, found by changing one constant at a time:

====================================  ===========  ===================================================
quantity                              passes at    fails at
====================================  ===========  ===================================================
skid depth                            1 word       0 words (skid overflow)
expiry margin of a subtraction read   1 chip       0 chips (the read meets the intake write)
expiry margin of a read-out beat      1 chip       0 chips (the beat reads a word being overwritten)
write-back offset, 8-entry table      up to 8      9 (an estimation read sees a stale value)
intake spacing, expiry margin 2       3 cycles     2 cycles (a write-back lands on a newer intake word)
====================================  ===========  ===================================================

Counterexamples and testbench cases
-----------------------------------

Each rule was also removed or weakened once in a copy of a model, and every such change gave a counterexample. Three
of them come from readings of the plan that its text allows: expiry taken literally as overwritten, a dropped burst
taken as the previous burst, and a read-out taken as finished at its last read. Every counterexample is a testbench
case, with the full-size records below. The reference model is applied in queue order, and intake runs at 20 cycles
a word unless stated.

====  =======================================  ==========================================  ================================
case  counterexample in the model              testbench records and stimulus              expected
====  =======================================  ==========================================  ================================
1     Expiry read as overwritten. A            Read-out R1 at chip 8,192 with 520 beats,   Every chip older than 4,064 at
      subtraction read held by a read-out      burst B2 at 8,196. ``res_ready`` low after  its subtraction read is not
      issues in the cycle in which intake      beat 1 until the write count reaches        written back and counts in
      writes chip ``c + 4096`` into the same   12,260, then raised, one run for each of    ``EXPIRED_COUNT``. Every intake
      word, and reads the new word.            20 cycle offsets. A second run keeps it     word from chip 12,288 on reads
                                               low until the write count passes 12,300.    back unchanged.
2     Read-out beat on an expiring chip. The   Read-out at chip 8,192 with 64 beats.       A beat is zero with
      beat reads a word in the cycle in which  ``res_ready`` is low from the start until   ``STATUS.OVERRUN`` exactly when
      intake overwrites it, unflagged.         the write count reaches 12,256, then        a chip of it is older than
                                               raised, one run for each of 20 cycle        4,064 at its read.
                                               offsets.
3     Dropped burst taken as the previous      Burst B1 at 5,000, burst B2 with an age     ``STATUS.DROP`` set once. R3
      burst. The read-out starts behind the    of 4,000 (dropped), read-out R3 at 6,016    reads its first beat after B1's
      dropped record and reads B1's last       with 4 beats, queued together.              last write-back and carries B1's
      chips before their write-back.                                                       cleaned chips. R3 completes.
4     Read-out released one cycle early. Its   Burst B1 at 5,000, read-out R2 at 6,020     R2 carries B1's cleaned chips.
      first beat meets B1's last write-back    with 2 beats right behind it,
      in the same cycle.                       ``res_ready`` high.
5     Write-back past offset 8. B2's           Burst B1 at 5,000, burst B2 at 6,016, and   B2's first estimation read of an
      estimation read of a chip that B1        a second run with B2 at 6,022.              overlapping pair comes at least
      subtracted returns the old value.                                                    9 cycles after B1's subtraction
                                                                                           read of it. B2's result matches
                                                                                           the reference.
6     Read-out order ignored. B2 writes a      Read-out R1 at 5,000 with 512 beats,        B2's subtraction pass waits at
      chip before R1 reads it.                 ``res_ready`` low after beat 100 for 4,000  chip 5,500. R1's beats for chips
                                               cycles, burst B2 at 5,500.                  5,500 to 6,023 carry the values
                                                                                           before B2.
7     Skid of no word. An intake word meets    Intake at 10 cycles a word during a         Every word is written within 8
      a write-back and has nowhere to wait.    subtraction pass, with the first word       cycles and none is lost, and
                                               placed at each of the 8 bank phases.        ``WRITE_COUNT`` advances by one
                                                                                           a word.
8     Skid counted in the write count. An      A burst whose last chip is the newest       The burst is accepted only when
      estimation read reaches a chip still     intake word, with ``sym_last`` swept over   its last chip is in the bank,
      waiting in the skid.                     10 cycles around that word's arrival        and it never reads a chip before
                                               during a subtraction pass.                  intake has written it.
9     Read-out finished at its last read. A    Read-out R1 at 5,000 with 2 beats, then     R2's first beat follows R1's
      second start meets a read-out unit       read-out R2 at 6,000 with 2 beats,          last one, and all 4 beats leave
      that still holds an undelivered beat.    ``res_ready`` low while R1's last beat is   in order.
                                               presented, for 50 cycles.
10    Read-out position advanced at the        Read-out R1 at 5,000 with 512 beats and     R1 carries the values before
      request. The subtraction read overtakes  burst B2 at 5,000 queued together,          B2.
      a beat that waits behind pass reads on   ``res_ready`` high.
      port 1.
11    Hazard entry released at the grant. A    Covered by case 5.                          As case 5.
      read reaches a chip before its write-
      back lands.
12    Dropped burst waited for. The read-out   Covered by case 3.                          R3 completes.
      waits for write-backs that never come
      (deadlock).
13    Priority on port 0 or port 1 removed.    Covered by cases 7 and 10.                  As cases 7 and 10.
      Two writers or two readers meet on one
      bank port.
====  =======================================  ==========================================  ================================

Decisions
---------

The plan leaves the following open, and the models were written with the choices below, which are part of this
specification:

* The hazard table is applied to estimation and subtraction reads. Read-out reads are not compared with it, because
  a read-out starts only after every write-back of the bursts before it.
* The read-out gate is the last write-back of the last burst that ran. Waiting until no subtraction read lies in
  the hazard window is a later gate and equally safe, since the table outlasts the loop.
* A burst that fails the age rule is dropped at dequeue and completes at once. A read-out that fails runs and
  delivers zero beats.
* A read-out beat is two consecutive chips read in one cycle.
* The pass is held before its read, never between its read and its write-back, so the loop has no stall.
* The write count seen by the scheduler lags the bank writes by four cycles. This is safe for the dequeue check, and
  the expiry margin of 32 chips covers it for the expiry checks by age. A realign has no such margin, because the
  new chip 0 lands on a word whose old chip is young. The scheduler therefore sees the realign in the cycle in which
  the ``in_sync`` word is written into its bank, drops every write-back that would reach a bank after that word, and
  treats a burst dequeued or a read-out started in the next five cycles, which still see the old count, as dequeued
  or started before it.
