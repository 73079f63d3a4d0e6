First synthesis and the lane count
==================================

Runs synth-l4 and synth-l6 synthesized the full design flat with the project's Yosys script, mapped to scan
flip-flops, for both supported lane counts.

=======  =======  ===========  ===========  ===========  ==============
LANES    cells    logic cells  buffers      scan flops   area (um2)
=======  =======  ===========  ===========  ===========  ==============
4        79,272   75,982       3,279        6,949        543,038
6        99,939   95,795       4,129        8,074        673,779
=======  =======  ===========  ===========  ===========  ==============

Four lanes are nearer the planned 37,000 cells, so ``LANES`` stays 4. The count is about twice the plan's, while the
area is close to the plan's 37,000 cells of 12.5 um2, because the mapped cells average 6.9 um2. Per module (datapath
unit synthesis), the estimator is the largest unit at 22,245 cells and 152,445 um2, most of it the 800 flip-flops of
the segment store and the eight 12 x 12 multipliers that let the fit finish in 47 cycles. A lane is 6,983 cells and
the replica 3,716.

After the read-out slot fix in the scheduler (synth-2, commit ``efdec7d``) the same script gives 69,138 cells
(65,903 logic cells) and 500,316 um2. That run was not repeated for six lanes.

The requirements' estimate of about 37,000 cells is corrected to about 80,000 at four lanes from the first
synthesis. The size check allows 1.5 times the specification's 74,000 cells, which admits it.

Register names for the check against the RTL
--------------------------------------------

The sign-off's check of the netlist against the RTL pairs flip-flops with RTL registers by name, and on the
synthesized netlist of rc-4 and rc-5 it found 1,353 of 6,702 registers differing, the symbol buffer's ``csb1``
differing, 390 RTL registers and 315 netlist registers without a partner: the same figures as on route-3's layout
(signoff-1), so synthesis, not the back end, makes them. Four passes of the script broke the pairing, and none
changed the logic:

- the memory passes widened the estimator's and the lanes' line arrays (8 x 50 bits to 2 x 200), so that a bit
  named after one word holds another
- the scheduler's state was recoded one-hot, so that ``state[0]`` and ``state[1]`` named other bits
- 67 twin registers were merged (``u_sched.stage_address`` into ``read_address``, the symbol queue's
  ``read_select`` into ``issued_valid``, which drives ``csb1``)
- a register without a reset that is only ever loaded with one value became a constant (``u_replica.next_chip[0]``)

The script now maps the register arrays word by word ahead of ``synth``, keeps the state encoding (``-nofsm``),
keeps flip-flops from merging until they are scan cells, and starts registers without a reset from zero during
optimization. Each was tried on the synthesized netlist alone, with the check run on a database of it (2 jobs, trial
build folders):

=======  ===========================================  ======================================  =======  ============
run      script                                       check                                   cells    area (um2)
=======  ===========================================  ======================================  =======  ============
rtl-1    unchanged                                    1,353 of 6,702 registers differ         79,897   547,859.19
rtl-2    arrays word by word, ``-nofsm``              1,111 of 6,964 registers differ         79,959   549,308.08
rtl-3    rtl-2 and no merging                         3 of 7,091 registers differ             80,528   552,148.30
rtl-4    rtl-3 and a zero start during optimization   passes (7 of 7 items)                   80,517   551,243.69
rtl-5    rtl-4 with merging allowed                   1,151 of 7,004 registers differ         79,998   549,464.48
rtl-6    rtl-4, only the twins kept from merging      passes (7 of 7 items)                   80,421   550,768.23
=======  ===========================================  ======================================  =======  ============

In rtl-4, 6,553 of 7,092 registers are proved, and 539 of 21,748 compare points, mostly the lanes' and the
estimator's Booth products, rest on 64 random runs of 20,000 cycles without a difference. The script costs 620
cells and 3,384 um2 (0.62%), 1,779 um2 of them for the unmerged flip-flops. Three registers change the name they
are known by, through the alias that names the flip-flop (``u_estim.correlation_*`` as ``fit_sum_*``, the lanes'
``coarse_step`` as ``frequency_register``, ``u_replica.next_window`` as ``window``); no constraint, configuration
or script names them.

Keeping every flip-flop from merging (rtl-4, committed in 7abf7b4) gave a layout that missed the route stage's gate
(rc-6 in runs/hub.rst), while the same flow with merging allowed passed it (merge-1). The script now keeps only the
registers that have a twin, both of each pair, listed in ``twin_registers`` of flow/settings.tcl (6abf646). The pairs
come from two lists. scripts/twin_registers.tcl and scripts/twin_registers.py (rtl-4's script stopped after ``synth``,
then flip-flops of one module with the same type, parameters and inputs) give 54 groups, such as ``read_address`` and
``stage_address``, ``head_stored`` and ``slot_stored``, ``issued_valid`` and ``read_select``, bits 0 and 8 of the
replica (and 16 and 24, 32 and 40, 48 and 56) and five bits of the estimator's ``phase_step``. The flip-flops that
rtl-4 has and rtl-5 lacks add the registers that become twins only once their inputs' twins are joined
(``hazard_chip`` and ``stage_parity``, ``stage_chip``, ``stage_pass``). A pattern that finds no flip-flop stops
synthesis; a name that is not in the RTL was seen to stop it. rtl-6's netlist has rtl-4's 7,035 flip-flops by the same
names, and the check passes on it (trial build folder, 2 jobs, 395 s); 529 of 21,748 compare points rest on random
runs.
