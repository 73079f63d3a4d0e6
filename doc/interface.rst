Interface
=========

The canceller is one block, ``sic_top``, with a core domain on ``clk`` and a configuration ring on ``ring_clk``.
This chapter gives what is seen at its ports and registers. Timing budgets are in :doc:`clocking`, and the
arithmetic of the passes is in :doc:`datapath`.

Ports
-----

===================  =====  ==========  ========  ==========================================================
port                 dir    width       clock     function
===================  =====  ==========  ========  ==========================================================
``clk``              in     1                     core clock, 81.92 MHz
``rst_n``            in     1                     core reset, active low, asynchronous assertion
``in_valid``         in     1           clk       intake word valid
``in_sync``          in     1           clk       intake word is front-end chip count zero
``in_data``          in     32          clk       intake chip word
``res_valid``        out    1           clk       residual beat valid, from a flip-flop
``res_data``         out    64          clk       residual beat, two chip words
``res_ready``        in     1           clk       residual beat accepted
``sym_valid``        in     1           clk       symbol word valid
``sym_last``         in     1           clk       last word of a record
``sym_data``         in     32          clk       symbol or descriptor word
``sym_ready``        out    1           clk       symbol word accepted, from a flip-flop
``ring_clk``         in     1                     ring clock, 20 MHz, asynchronous to ``clk``
``ring_rst_n``       in     1                     ring reset, active low, asynchronous assertion
``ring_in_valid``    in     1           ring_clk  ring byte valid
``ring_in_data``     in     8           ring_clk  ring byte
``ring_out_valid``   out    1           ring_clk  ring byte valid
``ring_out_data``    out    8           ring_clk  ring byte
``test_mode``        in     1                     test mode, static in operation
``scan_en``          in     1                     scan shift enable
``scan_in``          in     8                     scan chain inputs, chains 0 to 6 on ``clk``, 7 on ``ring_clk``
``scan_out``         out    8                     scan chain outputs, driven low until scan insertion
===================  =====  ==========  ========  ==========================================================

A transfer on a valid/ready port takes place at a rising edge of ``clk`` at which both valid and ready are high.
Every input is registered next to its pin, and every output comes from a flip-flop. ``res_ready`` is sampled by the
enable of the residual output register and by nothing else.

Chip words and chip numbering
-----------------------------

A chip word holds the two samples of one chip, each with 8-bit two's-complement I and Q.

=========  =====================================
bits       field
=========  =====================================
7:0        I of sample 0 (on time)
15:8       Q of sample 0
23:16      I of sample 1 (half a chip later)
31:24      Q of sample 1
=========  =====================================

Chips are named by the 16-bit front-end chip count. The word that arrives with ``in_sync`` high is chip 0, and each
later intake word is the next chip, modulo 65,536. Chip ``c`` is stored in bank ``c[2:0]`` at word ``c[11:3]``, so the
window holds the last 4,096 chips written.

The write count ``W`` is the count of the chip after the last chip written into the window. The stored count is the
number of chips written since the last alignment to ``in_sync``, saturating at 4,096.

Sample intake
-------------

One chip word arrives every 20 cycles on average, and consecutive ``in_valid`` cycles are at least 10 cycles apart.
There is no backpressure. After a core reset the intake discards words until a word with ``in_sync``, which is
written as chip 0 and starts the stored count at 1. A word with ``in_sync`` whose count would not be zero realigns the
count to zero and restarts the stored count at 1. ``in_sync`` is ignored while ``in_valid`` is low. A word is written
into the window within 8 cycles of its arrival. Intake may pause for any length of time.

Records
-------

The decoder sends records over the symbol port. A record is a run of words ending with the word on which
``sym_last`` is high. A burst record has six words and a read-out record has one.

Word 0 of every record:

=========  ===========================================================
bits       field
=========  ===========================================================
15:0       start chip ``S``
26:16      read-out only: number of beats ``N``
29:27      reserved, ignored
31:30      type: 0 burst, 1 read-out, 2 and 3 reserved
=========  ===========================================================

Word 1 of a burst record:

=========  ===========================================================
bits       field
=========  ===========================================================
15:0       code seed
27:16      coarse frequency ``f_c``, two's complement, in 2^-16 cycles per chip
29:28      timing phase ``p``, in quarter samples
31:30      reserved, ignored
=========  ===========================================================

Words 2 to 5 of a burst record hold the 64 QPSK symbols. Word ``2 + w`` holds symbols ``16w`` to ``16w + 15``, and
symbol ``k`` of a word is in bits ``2k + 1`` to ``2k``.

A burst covers chips ``S`` to ``S + 1023``. A read-out of ``N`` beats covers chips ``S`` to ``S + 2N - 1``, and its
beat ``k`` carries chip ``S + 2k`` in ``res_data[31:0]`` and chip ``S + 2k + 1`` in ``res_data[63:32]``.

A record with a reserved type, or whose length does not match its type, is dropped and counted in ``FORMAT_COUNT``.
A record longer than six words is dropped at its seventh word, and the words up to its ``sym_last`` are discarded.

Symbol queue
------------

The queue holds up to 40 records in the symbol buffer, in arrival order. ``sym_ready`` is high while a record slot
is free. Symbol words are registered at the pins before they are decoded, so ``sym_ready`` falls in the second
cycle after the word that fills the last slot is accepted. One more word can be accepted in between, and it is held
in the input register, not lost and not yet queued, until a slot is free. The decoder must hold a word while
``sym_ready`` is low. A record is queued at its ``sym_last``. A burst leaves the queue when its subtraction pass
starts, because both passes load its replica from the queue. A read-out leaves it once no burst is ahead of it and
the last beat of the previous read-out has been accepted.

After a core reset the queue discards every word up to and including the next word with ``sym_last``, and counts
the discarded record in ``LOST_COUNT``. The decoder can resynchronize after it sees a core reset by sending one word
with ``sym_last`` high.

Scheduling and the age rule
---------------------------

Records take effect in queue order while ``CTRL.RUN`` is set. Clearing ``RUN`` stops further bursts from being
dequeued and further read-outs from leaving the queue. A dequeued burst, or a read-out that has left the queue, runs
to its end. A burst is cancelled in an estimation pass over its
1,024 chips, a fit, and a subtraction pass that writes every chip of the burst once. The result of a burst is a
function of the window contents after every earlier record has taken effect, so the order in which the passes of
different bursts overlap in time is not visible.

When a burst is dequeued or a read-out starts, a record over ``L`` chips (1,024 for a burst, ``2N`` for a
read-out) starting at ``S`` is accepted when its age ``a = (W - S) mod 65536`` satisfies

``L <= a <= min(stored count, 3968)``

which places the whole range behind the write count, among chips stored since the last alignment, and at least 128
chips from being overwritten. A burst that fails is dropped and sets ``STATUS.DROP`` and counts in ``DROP_COUNT``.
A read-out that fails still delivers its ``N`` beats, each with data zero, and each beat counts in
``OVERRUN_COUNT`` and sets ``STATUS.OVERRUN``.

A chip of a dequeued burst or of a started read-out is expired once more than 4,064 chips have been written since
it, counting every turn of the 16-bit count, or once the count has been realigned since the burst was dequeued or
the read-out started. The count is realigned in the cycle in which the ``in_sync`` word is written into its bank.
A burst dequeued or a read-out started in that cycle or the five after it is judged by the age rule on the count
before the realign, and every chip of it is expired.
The subtraction pass checks every chip when it reads it, and again for a realign until its write-back, and does not
write back an expired chip, which counts in ``EXPIRED_COUNT`` and sets ``STATUS.EXPIRED``. A
read-out checks both chips of every beat when it reads them. While ``CTRL.SUBTRACT`` is clear nothing is
written back and no chip counts as expired. A beat with an expired chip carries data zero, counts
in ``OVERRUN_COUNT`` and sets ``STATUS.OVERRUN``.

Read-out
--------

A read-out starts once the previous burst's subtraction pass has written its last chip, so its beats carry the
window after every earlier record. The next record can be dequeued while the read-out runs, but a subtraction pass
never writes a chip that an unfinished read-out has still to read. It is held until the read-out has passed that
chip. One read-out runs at a time. Read-out beats use bank read cycles that no pass needs. Beats leave in order,
and ``res_valid`` stays high with the same ``res_data`` until the beat is accepted. At most nine beats have been read
and not yet accepted. A read-out of zero beats delivers nothing.

Requests that meet
------------------

=============================================  ==================================================================
requests                                       outcome
=============================================  ==================================================================
intake write and write-back on one bank        write-back goes first, the intake word waits in its skid
pass read and read-out read on one bank        the pass read goes first, the read-out beat waits
read of a chip whose write-back is pending     the read is held until the write-back is done, then reads the
                                               written value (the hazard window of 8 cycles)
subtraction write of a chip an unfinished      the subtraction pass is held until the read-out has read it
read-out still has to read
intake write of chip ``c + 4096`` and a        cannot meet, because the age rule keeps reads 32 chips from
read of chip ``c``                             expiry
record arrives with the queue full             ``sym_ready`` is low, and the word is held by the decoder
queue empty                                    the scheduler waits, and the window is only written by intake
residual not accepted                          ``res_valid`` and ``res_data`` hold, the read-out stops issuing
                                               beats, and a later subtraction pass waits behind it
two records over the same chips                they take effect in queue order
=============================================  ==================================================================

Configuration ring
------------------

The ring carries bytes on ``ring_in_valid``/``ring_in_data`` from the west and ``ring_out_valid``/
``ring_out_data`` to the east. Every byte passes a register at the west input and one at the east output, so a
byte leaves exactly two ``ring_clk`` cycles after it arrives. A frame is three consecutive valid bytes. The first
valid byte after an idle cycle, or after a complete frame, is byte 0.

=======  =======================================================
byte     content
=======  =======================================================
0        operation in bits 7:6 (0 write, 1 read, 2 response, 3 reserved), hop count in bits 5:0
1        register address
2        data
=======  =======================================================

A write or read frame with a hop count above zero leaves with the hop count one lower. One with a hop count of
zero is executed here and leaves as a response (operation 2, hop count 0) with the same address. A read response
carries the register's value in byte 2, and a write response carries the written data. Responses and reserved
frames pass unchanged. A frame that ends before its third byte is not executed, and its bytes leave as the rules
above change them, because byte 0 has left before the frame is seen to be short. A write takes effect at the edge at
which its response's byte 2 leaves.

Registers
---------

=========  ==================  ======  =======  ==================================================================
address    name                access  reset    content
=========  ==================  ======  =======  ==================================================================
0x00       ``ID``              R       0x5C     block identifier
0x01       ``CTRL``            R/W     0x03     bit 0 ``RUN`` (records are dequeued), bit 1 ``SUBTRACT`` (the
                                                subtraction pass writes back), bits 7:2 read 0. ``SUBTRACT`` is
                                                taken when a subtraction pass starts and holds for the whole pass
0x02       ``STATUS``          R/W1C   0x20     sticky bits, below (``CORE_RESET`` is set after power-up)
0x03       ``DROP_COUNT``      R/WC    0x00     bursts dropped by the age rule
0x04       ``FORMAT_COUNT``    R/WC    0x00     records dropped for their type or length
0x05       ``LOST_COUNT``      R/WC    0x00     records discarded after a core reset
0x06       ``OVERRUN_COUNT``   R/WC    0x00     read-out beats delivered as zero
0x07       ``EXPIRED_COUNT``   R/WC    0x00     chips not written back because they had expired
0x08       ``QUEUE_LEVEL``     R       0x00     records in the symbol queue, 0 to 40
0x09       ``WRITE_COUNT_LO``  R       0x00     write count, bits 7:0
0x0A       ``WRITE_COUNT_HI``  R       0x00     write count, bits 15:8
=========  ==================  ======  =======  ==================================================================

Other addresses read as zero and ignore writes. Counters saturate at 255, and a write of any value to a counter
clears it. ``STATUS`` bits:

=====  ==============  ==========================================================================================
bit    name            set by
=====  ==============  ==========================================================================================
0      ``DROP``        a burst dropped by the age rule
1      ``FORMAT``      a record dropped for its type or length
2      ``LOST``        a record discarded after a core reset
3      ``OVERRUN``     a read-out beat delivered as zero
4      ``EXPIRED``     a chip not written back because it had expired
5      ``CORE_RESET``  the core domain was in reset, including at power-up. It stays set while the core is in
                       reset and for up to 5 ``ring_clk`` cycles after ``rst_n`` is released, so a clear in that
                       time has no effect
6      ``CLAMP``       a clamp in a subtraction pass, in revision B1 (reads 0 in revision A0)
7                      reads 0
=====  ==============  ==========================================================================================

Writing a one to a ``STATUS`` bit clears it. An event in the same cycle as its clear sets the bit again.

In revision B1, ``CLAMP`` is set when a subtraction pass clamps either component of any sample it reads, at either
limit (:doc:`datapath`, Subtraction pass). This includes samples that are not written back, because
``CTRL.SUBTRACT`` is clear or the chip has expired. Estimation passes never set it. Like the other core bits it is
cleared by ``rst_n`` and kept through ``ring_rst_n``, and a clamp reaches it within 32 ``clk`` cycles. In revision
A0 the bit reads 0 and writing it has no effect.

A record's status event reaches the core's sticky bits and counters within 32 ``clk`` cycles of the event.
Status, counters, ``QUEUE_LEVEL`` and the write count live in the core domain and are read from a snapshot that the
ring domain refreshes continuously. A read returns core state that is at most 24 ``ring_clk`` cycles old, and a
clear or a ``CTRL`` write reaches the core within 12 ``ring_clk`` cycles of the frame's byte 2. A clear that reaches
the core while it is in reset has no effect. ``CORE_RESET`` lives in the ring domain and is cleared there at once.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. In test
mode the synchronizers are bypassed. No port accepts a transfer while the logic behind it is in reset.

===============  ======================  =====================================================================
reset            minimum length          effect
===============  ======================  =====================================================================
``rst_n``        208 ns (17 ``clk``      the core returns to its reset state. The queue, passes, read-out,
                 cycles and 4            status, counters and configuration shadows are cleared (``CTRL`` reads
                 ``ring_clk`` cycles)    as its reset value in the core until the reload). ``sym_ready`` and
                                         ``res_valid`` are low, and intake words are ignored. The ring domain
                                         sets ``CORE_RESET`` and, once the core is out of reset, reloads the
                                         core's shadows from the register file within 40 ``ring_clk``
                                         cycles of the release. The window contents are kept,
                                         but no chip older than the next ``in_sync`` can be used.
``ring_rst_n``   400 ns (8 ``ring_clk``  the ring domain returns to its reset state. The register file takes
                 cycles)                 its reset values, ``ring_out_valid`` is low and ring bytes are
                                         ignored. A transfer to or from the core that is pending completes
                                         first, and the registers it reads are held until then. After release
                                         the ring loads the reset values into the core's shadows within 40
                                         ``ring_clk`` cycles. ``CORE_RESET`` is cleared, unless the core was
                                         in reset during the ring reset. The core keeps running throughout.
both             400 ns                  everything returns to its reset state, as at power-up
===============  ======================  =====================================================================

After a core reset an intake word with ``in_sync`` is accepted in the first cycle after ``rst_n`` has been seen
high on two rising edges of ``clk``, and ``sym_ready`` rises one cycle later, because it comes from a flip-flop
released by the same synchronizer. After a ring reset a frame can start
in the first ``ring_clk`` cycle after ``ring_rst_n`` has been seen high on two rising edges.
