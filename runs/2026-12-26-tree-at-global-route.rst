Clock tree judged and repaired at global route
==============================================

The closure build left the partition's ``clk_fe`` tree at 0.381 ns of skew at the clock tree
stage and at 0.770 to 0.926 ns once routed and extracted, and four post-route rounds of relays,
resizes, splits and root delay swaps each opened misses of their own. This record finds where the
clock tree stage's estimate and the routed tree part, and gives the flow change that builds the
tree right before detailed routing (commits 505e405 and 61a20f5).

All figures are ``clk_fe`` at the slow corner over the partition's 8,248 flip-flops, each
arrival taken midway between the derated early and late edge (late arrival / 1.05), as the
clock tree stage reports them. They come from OpenROAD sessions on the databases named in each
table, run by hand in work trees with 2 to 8 threads.

1. Where the estimate and the routed tree part
----------------------------------------------

The partition of commit 8ef6a74 (closure build work tree) was measured at three points: the
clock tree stage's database on the placement estimate, the global route's database on the
global route's parasitics, and the routed database (before the ECO rounds) on the sign-off
command's own extraction (``signoff run --only parasitics -D stage=5_route``).

=====================================  ======  =====  =====  =====  ============  ==============
Point                                  Mean    Min    Max    Skew   Slew max      Pins over 0.40
=====================================  ======  =====  =====  =====  ============  ==============
Clock tree stage, placement estimate   2.720   2.482  2.863  0.381  0.226 ns      0
Global route, its parasitics           2.908   2.668  3.378  0.710  0.925 ns      43
Routed, sign-off extraction            2.833   2.551  3.306  0.755  0.622 ns      66
=====================================  ======  =====  =====  =====  ============  ==============

The global route's parasitics follow the extraction within 0.08 ns of mean and 0.05 ns of skew,
so the tree can be judged there, before detailed routing. The clock tree stage's estimate is the
one that misses. Two causes were found.

The first is the layers. The tree stage estimated every clock wire with Metal4's resistance, but
the router was free to use Metal2 to Metal5, and the routed partition's clock wire lay on these
layers (from the final DEF of 8ef6a74):

=======  ===========  ==========  ============================
Layer    Clock wire   Signal      Resistance (platform, ohm/um)
=======  ===========  ==========  ============================
Metal2   44.0%        41.1%       2.54
Metal3   35.8%        36.8%       1.54
Metal4   17.2%        16.4%       0.63
Metal5   3.1%         5.7%        0.68
=======  ===========  ==========  ============================

Summed over the 2,741 clock nets, the mean wire delay to the loads doubled from 11.8 ns on the
estimate to 22.5 ns on the global route. Short nets moved little; nets over 500 um of half
perimeter moved by 0.03 to 0.09 ns each on average, and the trunk's long nets by 0.05 to 0.1 ns.

The second is the sort stage entries. The placer spread the flip-flops of p sort stage entries 0
to 2 and 10 to 27 over the three bands between the SRAMs, at the bands' west ends: entry 13's
30 flip-flops lie between y = 13 and 1,446 um within 60 um of x. Their gated subtrees' leaf
buffers drive three or four flip-flops across an SRAM, 500 to 840 um away on a straight line.
The estimate draws that wire straight across the SRAM, while the route goes round the SRAM's
east end. On the global route these leaves read up to 0.44 ns of wire delay (0.05 to 0.11 ns on
the estimate) and up to 0.85 ns of slew at the flip-flops.

2. Fixes
--------

Clock wires are now routed on Metal4 and Metal5 only, and the clock tree stage estimates them
with those two layers' resistance and capacitance (``set_wire_rc -clock -layers``). The same
placement (commit 8ef6a74's) then gave:

=====================================  ======  =====  =====  =====  ============  ==============
Point (Metal4 and Metal5 clock wires)  Mean    Min    Max    Skew   Slew max      Pins over 0.40
=====================================  ======  =====  =====  =====  ============  ==============
Clock tree stage, placement estimate   2.724   2.522  2.887  0.365  not taken     not taken
Global route, its parasitics           2.815   2.603  3.219  0.615  0.846 ns      62
=====================================  ======  =====  =====  =====  ============  ==============

Short nets now agree with the estimate within 3 ps on average. What is left is the detour round
the SRAMs, which no placement estimate sees. So the tree is now judged and repaired on the global
route, in a stage of its own (``flow/groute.tcl``, database ``5_1_groute``), before the repair
of setup and hold and the detailed route:

1. drivers of clock pins over 0.18 ns of slew at slow become ``sg13g2_buf_16``, and a clock
   gate's net with such a pin gets a ``sg13g2_buf_8`` beside the gate;
2. sinks of such a pin's net that lie more than 150 um from the driver move, in groups within 75
   um, onto a ``sg13g2_buf_8`` relay at each group's centre, fed from the leaf buffer's input,
   and a leaf buffer left without a load goes with its net and antenna diodes;
3. a clock gate whose earliest flip-flop lies more than 0.30 ns ahead of the latest gets one
   ``sg13g2_buf_8`` before its clock pin, unless its latest flip-flop would then pass the latest,
   for up to four passes;
4. whole root delay cells come out while that brings the mean nearer 2.70 ns.

Each step changes the database inside an incremental global route, which reroutes only the
changed nets. The figures at each step go to ``5_1_groute_clocks.rpt``. The run with the relay
bound at 0.18 ns, on the same placement, gave:

=============================  ======  =====  =====  =====  =================  ==============
Step, global route             Mean    Min    Max    Skew   Tree pin slew max  Fanout max
=============================  ======  =====  =====  =====  =================  ==============
Before                         2.815   2.603  3.219  0.615  0.846 ns           8
Relays                         2.815   2.603  3.115  0.512  0.423 ns           8
Gates delayed                  2.865   2.672  3.116  0.444  0.423 ns           8
Root delay (one cell out)      2.771   2.578  3.022  0.444  0.423 ns           8
=============================  ======  =====  =====  =====  =================  ==============

The skew and the mean meet the specification's 0.5 ns and 2.7 ns +-5% at global route, and the
skew meets the 0.45 ns aimed at there. The flip-flop clock pins read 0.292 ns of slew at most in
a run with the relay bound at 0.30 ns. Five relay inputs read up to 0.423 ns, against 0.40 ns
for a tree pin: they sit at the far end of one level-two net of entry 16 that now runs round the
SRAM, driven by a ``sg13g2_buf_16``. A repeater step was added after the relays (commit of this
record): a tree pin over 0.36 ns on the far side of an SRAM from its driver takes a
``sg13g2_buf_16`` halfway along the path round the SRAM's nearer end. On the global route
database of the clean run of commit 61a20f5 (which does not have the step), one repeater in the
west channel took the five relay inputs to 0.354 ns at most for the worst tree pin, with the
skew at 0.437 ns and the mean unchanged (2.771 ns).

The earliest flip-flops are free ones of ``u_sort_n`` entry 0, which no gate buffer can move.
Buffers ahead of the leaf buffers of free flip-flops were tried in the same pass: 970 went in at
once, loaded their parents' nets, and widened the skew to 0.707 ns, so that step was taken out.
Swapping root delay cells on the global route's parasitics misread the mean (a swap and its
reversal reported 2.664 ns for 2.831), so whole cells are taken out there and the swaps stay in
the first ECO round, on the extraction.

After routing, the tree is only resized. The ECO rounds were replaced by three data-path rounds
(``design setup``, ``design setup hold`` at 0.05 ns, ``setup hold`` at 0.08 ns), stamped by
their inputs' content and settings.

3. Top level
------------

The top's partition taps were rebuilt for the boundary window: each partition pin now has a
``sg13g2_buf_8`` tap beside it on the trunk's leaf node above its own partition, and all four
take the same delay cells, so that the four paths from the root node hold the same cells and
wire. The taps go in before the branch balance, so that branches fed from the trunk count them
against the fanout limit. On the top placement of commit 691c6b9 with the partition views of
the same build:

===================================  ============  ============  ==================  ==========
Point                                Window slow   Window fast   clk_core mean/skew  Fanout max
===================================  ============  ============  ==================  ==========
Clock tree stage                     0.060 ns      0.023 ns      5.090 / 0.301 ns    not taken
Global route                         0.083 ns      0.034 ns      5.200 / 0.302 ns    8
===================================  ============  ============  ==================  ==========

The closure build's top had met the window at slow and at fast (0.109 ns) on its extraction,
and the clean sign-off's had missed it at fast (0.158 ns on ``u_sensor2``). The global route
figures above come from a version without the drivers' resize and the gate buffers of step 1.

4. Global route against the routed tree of the clean run
--------------------------------------------------------

The clean ``make signoff`` of commit 61a20f5 built the partition with the steps above (without
the repeater). Its ``clk_fe`` tree read 2.771 ns of mean and 0.444 ns of skew at global route and
2.821 ns and 0.638 ns on the sign-off command's extraction of the routed database, before the
ECO rounds; the flip-flop clock pins read 0.177 ns of slew at most. Most groups moved by 0.00 to
0.15 ns. The latest, p sort stage entries 1 to 7, moved by 0.14 to 0.28 ns: their clock gates
(``sg13g2_slgcp_1``, the kit's one size) drive a ``sg13g2_buf_16`` subtree root 59 to 109 um
away, and entry 3's gate read 0.441 ns on the global route and 0.597 ns extracted. A weak driver
on a long wire is where the global route's estimate and the extraction part most.

A step was added for the next run: a clock gate whose output net has a load over 0.15 ns of slew
at slow gets a ``sg13g2_buf_8`` beside it for all its loads. On the clean run's global route it
took 20 gates (p sort stage entries 1 to 8 among them) and left the mean and skew as they were
(2.772 and 0.444 ns), since each buffer's delay is what it saves in the gate's. Whether it
closes the gap to the extraction needs a routed run.

5. Not run
----------

Apart from section 4, no build in this record went through detailed routing. The repeater step
and the gate buffers of section 4 have not been routed.
