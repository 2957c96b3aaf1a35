=============================
Designed top clk_core tree
=============================

A clean rebuild of the top from its floorplan on the final partition views of commit 7fb0e1a gave
a ``clk_core`` mean insertion of 5.371 ns and a skew of 0.911 ns at slow, outside 5.1 ns +-5% and
0.8 ns, so ``make`` did not reproduce the signed-off top (5.262 and 0.788 ns). This record covers
the cause, the designed tree that replaced the tree builder's macro tree, and a clean build with
it. Every build here was made in a separate worktree of branch ``clock-tree`` (commits 4297c1a and
b52b9fa), on the partition views and layout of commit 7fb0e1a, with the 600 um strip, on 5 CPUs.

1. Cause
========

Each clock gate's own flip-flops were tight (0.02 to 0.05 ns). The spread came from the times at
which ``clk_core`` reached the 36 gates. The tree builder had put the gates and the 4 partition
pins on one tree, grouped in fours over a cluster diameter of 3,508 um with leaf wires of
2,740 um on average, and balanced them with 40 delay buffers sized on the placement estimate.
Gate arrivals spread from 3.96 to 5.06 ns and the gated groups' means from 4.86 to 5.71 ns: a
skew of 0.727 ns at the tree stage, and 0.911 ns after routing, where the ECO rounds buffered
wires over 800 um and hung the partition pins again in every round.

2. Tree
=======

``flow/clock_tree.tcl`` builds a root buffer beside the north clock pin after the root delay
chain, a repeated feed to the logic band, a binary trunk of ``sg13g2_buf_16`` nodes with one leaf
above each partition's centre, and under each leaf two half-partition slices with a tap for the
ungated flip-flops and one for the gates. The tree builder works only below the taps. Branches
later than the median gated branch move to an earlier trunk net, and ``sg13g2_buf_4`` cells
bring every branch within 0.045 ns of it. Each partition pin gets a buffer on the trunk net aimed
at the mean of that partition's 139 link flip-flops less its published latency (0.676 ns at
slow). The ECO rounds no longer move the partition pins; the third trims the root delay and the
partition taps on the extraction.

3. Results
==========

The next table gives mean and skew over the top's 3,086 flip-flops at slow, midway between the
early and late edge, as sign-off takes them.

===========================================  =========  =========  ========================  ===============================
Build and stage                              Mean (ns)  Skew (ns)  Partition pins, slow      Slack
===========================================  =========  =========  ========================  ===============================
Previous clean rebuild, tree stage           5.258      0.727
Previous clean rebuild, sign-off             5.371      0.911                                setup +0.009, hold +0.059
Run 1, tree stage                            5.107      0.519      4.345 to 4.458 ns         WNS +0.007, hold +0.050
Run 1, routed, sign-off extraction           5.167      0.538      4.337 to 4.523 ns
Run 1, after the third ECO round, sign-off   5.165      0.522      4.337 to 4.508 ns         setup +0.040 slow, hold +0.070
Run 2, tree stage / routed extraction        5.108 /    0.519 /    4.340 to 4.527 ns
                                             5.171      0.528
===========================================  =========  =========  ========================  ===============================

The sign-off run of run 1 (``signoff run signoff/turbot_shp.toml --only slack,clocks,electrical
-j 4 -D stage=5_4_eco``) passed slack and clocks (clock-pin slew 98.9 ps at typical, port skew
0.204 ns) and failed electrical on two items. The project's clock report on it read PASS: over
all 3,890 flip-flops with the partitions' 5.130 / 0.583 ns, link flip-flops 0.049 to 0.142 ns
from the port flip-flops at fast against the 0.15 ns window, SRAM pins 0.405 to 0.554 ns ahead,
and tree slew at most 0.174 ns.

4. Open
=======

- Electrical: a trunk node drove 9 gates, against the fanout limit of 8. Commit b52b9fa joins a
  tap to a trunk net only under that limit, and run 2's tree stage has no clock net over 8; run 2
  was stopped after routing and has no sign-off run.
- Electrical: the third ECO round's ``repair_design`` put a ``sg13g2_buf_1`` on 1,470 um of
  ``cfg_wdata[12]``, whose new net had no extracted wire, and left it at 417 fF against 300 and
  2.716 ns of slew against 2.507. ``flow/eco.tcl`` now makes every new ``buf_1`` or ``buf_2`` on a
  net longer than 300 um a ``buf_4``; no round has run with it.
- Six flip-flops behind link 0's head gate lie about 1,000 um from their gate and arrive at
  5.48 ns; without them the skew would be 0.31 ns.
- ``u_sensor2`` has 8 ps of the boundary window left at fast.
- The tree has been built only at the old outline. The new outline (strip of 550 um, wider
  partitions) is left to the clean ``make signoff``.
