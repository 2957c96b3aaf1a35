==============================================
Sorter capacity, pairer passes and the outline
==============================================

The second review left two functional misses open. A sorter dropped a fifth cluster of one time
unit and any cluster beyond its lap of 256 units, so a stall of the pairer of some 20 cycles
dropped clusters while the SRAM was nearly empty, and more than ``WINDOW_DEPTH`` p clusters in
range of an n cluster lost pairs. Both happen in normal running when four sensors see one
heavy-ion event. This record covers the change of both units, its review, its size and the
outline that follows from it.

1. Design and review
====================

A sorter must hold any 1,024 clusters and absorb a stall of about 1,000 cycles at full input
rate, with one write and one read port. Buckets per time unit over the 3,300 units that such a
stall spans would need head and tail pointers for every unit, some 80,000 bits, so the SRAM now
holds a ring of released clusters in time order, and a sort stage of registers holds only the
clusters that a later arrival can still precede. That span is the sorter's delay plus 4 units,
which bounds the stage at 54 (p) and 64 (n) entries. The p sorter keeps delivered clusters until
the pairer releases them, so the pairer can take a crowded n cluster in groups of
``WINDOW_DEPTH`` and read the p clusters again for the next n cluster.

The changed specification was reviewed before any RTL. The review worked a 1,000-cycle stall,
40 clusters of one time on each side, 16 p clusters in range (also across an epoch boundary) and
a reset or clock loss in each, and found four high, five medium and two low faults (C1 to C11
in the design review). The worst lost 1,248 of 1,600 pairs in the pileup, because the kept p
position followed the window during the passes. Every fault was fixed in the specification
before the RTL was written.

2. Size
=======

The first RTL of the sorters synthesized to 28,441 cells for both, which put the partition at
about 45,000 cells against its limit of 34,000. The stage's 4,216 bits cost a flop and about two
mux cells each, and every entry's 16-bit compare about 40 cells. Three changes brought it down,
each measured by synthesis of the sorter alone with the flow's settings.

=============================================================  ===============  ===============
Change                                                         n sorter cells   p sorter cells
=============================================================  ===============  ===============
First RTL                                                      15,728           12,713
12-bit stage times and one ``sg13g2_mux4_1`` per stage bit     7,950
Order compare as a chain of 4-input mux cells                  6,976
Unused ring address pipeline removed, plain clock enables,     6,759            5,721
span and marker decisions on 12-bit differences
=============================================================  ===============  ===============

The partition synthesizes to 28,668 cells with 8,259 flops and 758,672 um2 (flow synthesis,
commit ae71c1a), against 27,403 cells and 528,762 um2 before. The stage flops and their mux
cells are most of the growth, and they set the outline.

3. Outline
==========

Placed at the old outline of 1,098.24 x 1,754 um, the partition would have reached about 81%.
The free area had to grow by about 0.53 mm2. Height adds free area along the whole core width
and width only along the corridor, and the top strip grows with the die's width, so the
partition grew 300 um in height and then in width to 56%. Trial placements of commit ae71c1a in
a separate worktree gave the first two rows of the next table, and the CI run of commit bb9b8c4
the third.

================================  ==============  ==============================  ===========
Outline                           Utilization     Cell area / free area (um2)     Global route
================================  ==============  ==============================  ===========
1,198.08 x 2,054                  56.89%          938,863 / 1,650,441             not run
1,211.52 x 2,054                  56.15%          942,218 / 1,677,925             0 overflow
1,213.92 x 2,054 (chosen)         55.79%          938,898 / 1,682,833             not run
================================  ==============  ==============================  ===========

The global route of the second placement used 54.8% of Metal2, 37.1% of Metal3, 13.5% of
Metal4 and 3.9% of Metal5, with no overflow.

The top strip was 600 um for a 385 um SRAM. Counting the horizontal wire crossings of vertical
lines in the routed top of commit 7fb0e1a gave 413 to 450 crossings on Metal3 and Metal5 under
the SRAMs, where the band between partitions and SRAMs carries every east-west net. At 70% of
the tracks that global routing may use there (3.69 per um), 450 crossings need a band of
174 um, which makes the strip 550 um on the row grid. A strip of 545 um (band 173.8 um), placed
and globally routed on commit c0d8db4 with the partition views of 7fb0e1a, ended with no
overflow, at 20.2% of Metal3 and 10.1% of Metal5.

The die becomes 5,035.20 x 2,674 um, 13,464,125 um2 (ratio 1.88), against 4,572.48 x 2,424 um
and 11,083,692 um2 before.

4. First physical build
=======================

The partition was built from commit bec8c07 in a separate worktree on 5 CPUs, to its routing
stage. The figures are in the next table.

=======================================  ==============================================
Stage                                    Result
=======================================  ==============================================
Synthesis                                28,668 cells, 8,259 registers, 758,672 um2
Clock tree, ``clk_fe`` (slow, estimate)  mean 2.666 ns, skew 0.528 ns over 8,058 flops
Clock tree, setup and hold               +0.010 ns and +0.050 ns after repair
Global route                             0 overflow (Metal2 59.9%, Metal3 41.0%)
Timing at global route                   -3.118 ns worst, 2,791 failing endpoints
Incremental route after repair           stopped with GRT-0228
=======================================  ==============================================

The failing paths ran from the head entry and the incoming word through the 12-bit compares
against every held entry to the entries' selects and clock-gate enables, spread over a band about
1 mm wide, and a gate's clock arrives about 1.35 ns ahead of its flip-flops. A sorter that takes
the compares one cycle earlier, keeps their results with each entry as it moves, and registers
its release decision was written and compared cycle by cycle with the one on main (200 random
sessions, every port equal in every cycle). On a placement of it, global route gave -0.929 ns
worst before any repair, on five flip-flop inputs of the p sorter fed by weak buffers, and no
clock-gate enable failed. It adds 3% of partition area (29,920 cells, 781,475 um2). Placed at
1,213.92 um it read 57.12%, so with it the partition becomes 1,230.72 um wide, where the CI run
of commit 9df1dc7 placed it at 55.87% (959,408 um2 of cells in 1,717,189 um2). That CI run
passed every step but the mutant runs, at 25 of 30 at each level against 26: the new logic
draws mutants that the cases do not reach. The change was taken back on main (commit 1300e43)
and waits on branch ``sorter3`` for cases that reach them.

The partition's ECO rounds, the top at the new outline and both sign-off runs have not been
run.
