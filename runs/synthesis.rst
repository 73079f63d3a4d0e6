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

The locked planned size is 74,000 cells, twice the requirements' estimate, so the size check has room. The mismatch
is listed in ``signoff/pending`` as ``planned_cells``.
