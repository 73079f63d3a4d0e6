Architecture
============

The canceller removes decoded bursts from a circular window of received chips. The front end writes chips into the
window, the decoder returns each burst's re-encoded symbols and descriptor, and the canceller rebuilds the burst's
replica, estimates its gain over the window and subtracts it in place. Cleaned windows are read out to the
despreader for the next iteration. The block is one flat level, ``sic``, with top module ``sic_top``, in sky130hd
with nine SRAM macros. Revision B1 is a metal-only change of the routed A0 database.

The block is flat because the lanes reach every bank, and a hardened lane would block met1 to met4 in the only
strip that carries east-west traffic.

Window
------

The window is eight banks of 512 words of 32 bits (``sky130_sram_2kbyte_1rw1r_32x512_8``), one chip word a word,
4,096 chips in all. Chip ``c`` is in bank ``c[2:0]`` at word ``c[11:3]``, so consecutive chips fall in consecutive
banks and every pair of consecutive chips has one chip in an even bank and one in an odd bank. Port 1 of each bank
serves pass reads and read-out, and port 0 serves write-back and intake. The macros give read data after the falling
edge of the clock, and the data are captured on the next rising edge.

The 256-word symbol buffer (``sky130_sram_1kbyte_1rw1r_32x256_8``) holds 40 records of six words, 240 words in all.
Port 0 writes records as they arrive from the decoder and port 1 prefetches the head record for the scheduler.

Units
-----

==================  ========  =======================================================================================
module              count     function
==================  ========  =======================================================================================
``sic_sched``       1         dequeue and age rule, pass sequencing, hazard window, read-out order, bank arbitration
``sic_intake``      1         intake register, chip count, alignment to ``in_sync``, skid for port-0 conflicts
``sic_symq``        1         symbol port, framing, buffer write and read, record parsing
``sic_replica``     1         code generator and polyphase filter, ``LANES`` samples a cycle
``sic_lane``        LANES     rotator, shared complex multiplier, energy terms, subtract and clamp
``sic_estim``       1         sixteen segment accumulators, energy, phase and frequency fit, gain
``sic_bankport``    8         address, write data and read capture registers at each bank
``sic_bankselect``  8         bank select of each half, chained towards the hub
``sic_spine``       1         pipelined read select and write distribution, read-out bus, intake bus
``sic_readout``     1         residual stream with backpressure
``sic_ring``        1         ring stages, register file, crossings to and from the core
``sic_clkgate``               wrapper of ``sky130_fd_sc_hd__sdlclkp``
``sic_sync``                  two-flop synchronizer
``sic_rstsync``               reset synchronizer with test bypass
``sic_sram512``     8         window bank wrapper
``sic_sram256``     1         symbol buffer wrapper
==================  ========  =======================================================================================

``LANES`` is 4. The RTL also supports 6, because each pair of lanes takes one chip word. An odd count would update
half a word in one cycle and the other half in the next, which is a read-modify-write hazard inside one pass, so odd
counts are not built. The floorplan and the spine are planned for four lanes, and six lanes would put two words of
one parity into one half of the spine in some cycles, which needs a new strip budget.

Passes
------

A burst is cancelled in two passes over its 1,024 chips. Each pass cycle handles ``LANES/2`` consecutive chips, so a
pass takes 512 cycles with four lanes. Lane ``l`` handles sample ``m = LANES t + l`` in pass cycle ``t``.

In the estimation pass each lane multiplies its window sample by the conjugate of the replica, rotated by the phase
that the coarse frequency predicts. The estimator sums the products over sixteen segments of 64 chips and the
replica energy over the burst, then fits the residual frequency, the phase and the amplitude across the burst. In
the subtraction pass each lane rotates the replica by a phase accumulator at the coarse plus residual frequency,
multiplies it by the fitted gain, and subtracts the product from the window sample. The product does not depend on
the window, so it is computed ahead of the read, and only the subtraction and the clamp sit in the read-modify-write
loop. The arithmetic is in :doc:`datapath`.

=====  ==========================================================  ==============
cycle  read-modify-write step                                      place
=====  ==========================================================  ==============
0      read address and enable at the bank's port 1                bank channel
1      read data captured after the falling-edge output            bank channel
2      bank select along each half, spine stage to the lanes       north strip
3      subtract and clamp                                          hub
4      spine stage back to the bank                                north strip
5      write data and address at the bank's port 0                 bank channel
=====  ==========================================================  ==============

The loop is six cycles from read address to write, against the limit of eight, which leaves room for one more
spine stage in each direction. The scheduler keeps the chips read by the subtraction pass over the last eight cycles
and holds any read of a chip in that window, so the next burst's estimation pass can start right behind the
subtraction pass. Write-back has priority on port 0, and an intake word waits in its skid for a free cycle of its
bank.

The bank select of cycle 2 is made beside each bank, in the strip above its channels (``sic_bankselect``). It ORs
the bank's captured word, gated by its pass or read-out select, into the word that arrives from the bank beyond it, from B0 to B6 in the west half and from B7 to B1 in the
east half, so that each half of the strip carries one pass word and one read-out word to the hub instead of the words
of all four banks. Only one bank of a half is selected for each word in a cycle, so the OR is the select.

Read-out has its own read word in each half of the spine, and uses port 1 of any bank that no pass reads in that
cycle. Each pass cycle reads two of the eight banks, so a read-out beat, which needs one even and one odd bank, finds
both free in most cycles. A read-out starts once the previous burst has written its last chip, and a later
subtraction pass is held before it writes a chip that the read-out has still to read.

Cycle budget
------------

=============================================  ===========
step                                           cycles
=============================================  ===========
estimation pass, 1,024 chips at 2 a cycle      512
fit                                            48
subtraction pass                               512
fill, drain and turnaround                     at most 28
total                                          1,100
=============================================  ===========

The requirement is about 4,400/``LANES`` cycles a burst, which is 1,100 at four lanes. A burst of 1,100 cycles lasts
55 chips of intake at 20 cycles a chip (81.92 MHz over 4.096 Mchip/s). At six lanes a pass takes 342 cycles and a
burst at most 760.

Age rule
--------

Chips are named by a 16-bit count, whose low 12 bits are the window index. The age of a chip is the write count less its
count, modulo 65,536. A record over ``L`` chips is accepted, when a burst is dequeued or a read-out starts, if its
start's age lies between ``L`` and the smaller of the stored count and 3,968. The upper bound leaves 128 chips (2,560
cycles, more than two burst times) before the oldest chip is overwritten. With 16 bits a record that waited behind a
full queue (40 records, 44,000 cycles, 2,200 chips, plus a decode latency of about 2,000 chips) still reads as old: its
age of 5,200 chips fails the rule, where 12 bits would have aliased it to 1,104. The stored count keeps the rule from
accepting chips that were never written after a core reset.

Every subtraction read and every read-out beat checks its chips again. A chip is expired once more than 4,064 chips
have been written since it, which leaves 32 chips (640 cycles) for the loop and the intake skid. The 16-bit age
cannot tell this after a realign, or once a stalled record has seen the count go round, so the scheduler counts the
chips written since a burst's dequeue and since a read-out's start in a saturating counter, and a realign since
then expires the whole record. The realign takes effect in the cycle in which the ``in_sync`` word is written into
its bank, and a write-back still in the loop then is dropped. An expired chip is not written back, and a read-out
beat with an expired chip carries zero.

Clocks and resets
-----------------

``clk`` (81.92 MHz) clocks the core and ``ring_clk`` (20 MHz) the configuration ring, asynchronously. Configuration
reaches the core through shadow registers loaded by a four-phase handshake, and status reaches the ring through a
snapshot taken by a second one. The register file and the handshake registers that the core samples are held while
a transfer is pending, whatever the ring reset does, and the core's snapshot registers are held likewise. Timing
and the modes are in :doc:`clocking`, and the reset behaviour is in :doc:`interface`.

Lanes, replica, estimator and read-out have their own clock gates, whose test enable is ``scan_en``. Every
flip-flop is a scan flip-flop. Seven chains serve the core domain and one the ring domain, and no chain ends on a
synchronizer's first stage. Each chain is a run of flops along a tour of the layout, west to east, and ends at the
end of its run nearer the scan ports. A run that ends more than 300 um from its ``scan_out`` takes one more flop,
next to the ports, as its last, so that every ``scan_out`` is driven from beside it within its 10 ns budget. The
central run gives up those flops and is cut that much longer to make up for them, so the chains stay within one
flop of each other in length.
