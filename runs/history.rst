========================
Turbot-SHP build history
========================

Turbot-SHP has been taken to GDS in several builds. The README gives the latest figure of each
target. The status and results of each build and the freezes of the RTL are kept here, every
figure with the commit and the run that produced it. The runs table and the run records of each
build hold the tool's own lines.

1. RTL freezes
==============

The RTL of the latest build is that of commit f85322b (sections 9 and 10). Since the freeze at de85126,
which release 1.1 has, it has changed in five steps. Commit 84f2112 makes the overlap SRAM take
its address, write data and write select from registers without a reset and its enable from a
register that the pin reset clears, so a pin reset during a table write changes at most the
entry being written (Turbot-SHP specification, section 6.1, and run record "Overlap table
against the pin reset"). Commits a48f03f, 1f6c1a4 and 472cbe9 add the age limit of held n
clusters and the p sorter's look-ahead (run record "Long runs of two faults of release 1.1").
Commit 8af3cd1 holds an epoch marker behind an expired head below its boundary and lets the
look-ahead go on without lost reads (run record "Long runs of an early epoch marker and a dense
p backlog").
Commit f85322b holds the p sorter's look-ahead cluster in a register of its own, so that a
look-ahead never takes a delivery's read slot (run record "Long runs of a look-ahead that takes
no delivery's slot").

The RTL was frozen at commit de85126, which moves the sort stage's valid bits onto the
free-running clock so that the top's gate-level runs from random starts leave reset clean. Each
sorter holds any 1,024 clusters, and an n cluster with more than ``WINDOW_DEPTH`` p clusters in
range gets every pair, taken in passes (the two open cases of the second review). The sort stage
compares each word a cycle before it places it, which met the partition's timing at global
route.

Commit de85126 changed one register group from 221dfac, the freeze of the clean sign-off. Each
sort stage entry's ``stage_valid`` bit is clocked by ``clk_fe`` with the entry's enable instead
of through the entry's clock gate (Turbot-SHP specification, section 2.1), so it takes the reset
level at the clock edges during reset. From random starts the RTL bench of 221dfac failed 27 of
36 runs and that of de85126 passes 36 of 36 (``make random-start``, now in CI). The mutants and
coverage of de85126 are those of 221dfac: 27 of 30 and 16 of 20 at each level, lines / branches
99.55% / 98.59% in the partition and 99.35% / 98.68% at the top (``signoff run --only
lock,design,bench,mutants,coverage`` at each level, and the CI run of 42f561b).

The freeze before, at commit 221dfac, is the one the clean sign-off was built from. The first
freeze (commit 9a71664) was reopened for the two open cases of the second review. The sorters
and the pairer were changed for them (commit ae71c1a), and the sort stage's compares were then
moved a cycle ahead of the placing cycle (commit 9df1dc7, taken back in 1300e43 and restored in
221dfac), because the partition built at the new outline missed setup at global route by 3.1 ns
on the insertion path. With it global route met setup after repair (+0.009 ns, clean build of
1fdc2a5). The change is cycle for cycle equal at the sorter's ports to the one before (200
random sessions of the unit testbench), adds 3% of partition area, and widened the partition to
1,230.72 um for 56%. Its new mutants are reached by the cases of commit b202772, with no change
of the RTL.

2. Clean sign-off of commit 1fdc2a5
===================================

One ``make signoff`` in a fresh clone of commit 1fdc2a5, whose RTL is the previous freeze
(commit 221dfac), took both levels from the RTL to GDS at the new outline and through the
sign-off command and the project's checks (run record "Clean sign-off of the frozen RTL"). Its
last five checks were finished in the same clone the next day. The clock report fails on the
partition's ``clk_fe`` tree, and the stop/restart report failed to build its bench until its
script was fixed (commit 8c9f919).

The partition read ``SIGNOFF FAIL shp_sensor (not signed off): 25 passed; failed: mutants,
slack, clocks, electrical``. Its mutant miss is that of the clone's older test cases, because
the cases of commit b202772 catch 27 of 30 at each level on the same RTL. Its three physical
misses are small and were listed in ``signoff/pending``: clock pin slew on 90 pins of five sort
stage entries, one hold endpoint at fast (-0.025 ns) and two SRAM address pins over their slew
limit. Its ``clk_fe`` tree misses the specification's 2.7 ns +-5% and 0.5 ns (2.939 and 0.831
ns).

The top read ``SIGNOFF FAIL turbot_shp (not signed off): 25 passed; failed: mutants, gatesim,
drc, clocks, levels``. Its slack, electrical, ``sdc``, LVS and IR drop pass, and its
``clk_core`` tree meets its targets from the clean build (5.124 ns mean, 0.331 ns skew). It
misses 12 TopVia2 spacing markers in its own grid at the south end of one channel, clock pin
slew at typical on 8 pins, and its gate-level runs from random starts, whose cause was found
and fixed in the freeze of de85126. Its mutant miss is again that of the older cases, and its
``levels`` check fails on the partition's verdict. Every miss was listed in ``signoff/pending``.

The targets against the results of this build are given in the next table. "Sign-off run"
figures come from the ``make signoff`` above: the partition's ``signoff run
signoff/shp_sensor.toml -j 7 --record`` and the top's ``signoff run signoff/turbot_shp.toml -j 7
--record`` on the final databases, and the project's checks on their netlists and extraction.
"CI run" figures come from ``bash .ci/run`` in a fresh clone of commit b202772.

.. list-table::
   :header-rows: 1
   :widths: 24 14 40 22

   * - Target
     - Limit
     - Measured
     - Commit, run
   * - Pairs issued per 1,000 core cycles, four sensors saturated
     - 990 or more
     - 995.3
     - b202772, CI run (bench, both levels)
   * - n clusters retired per 1,000 fe cycles, one sensor
     - 990 or more
     - 1000
     - b202772, same run
   * - Cycles of an n cluster with 16 p clusters in range (``window``)
     - none set
     - 33
     - b202772, same run
   * - Testbench runs passing, both levels
     - all
     - 12 of 12 runs at each level (20 of 20 items at the top, 16 of 16 in the partition)
     - b202772, same run; also both sign-off runs
   * - Mutants caught, partition
     - 26 of 30, 14 of 20 control
     - 27 of 30, 16 of 20
     - b202772, CI run
   * - Mutants caught, top
     - 26 of 30, 14 of 20 control
     - 27 of 30, 16 of 20
     - b202772, CI run
   * - Coverage, lines / branches
     - 90% / 90%
     - partition 99.54% / 98.58%, top 99.35% / 98.67%
     - cases of b202772 on the RTL of 221dfac, ``signoff run --only lock,design,bench,mutants,coverage`` at each level (run record "Mutants of the registered-compare sorter"); passes again in the CI run
   * - Partition cells (synthesized)
     - 17,000 planned, 34,000 limit
     - 28,819 logic cells (29,920 with buffers and ties, 8,449 registers), 781,475 um2
     - 1fdc2a5, partition sign-off run (``size``)
   * - Top own cells (synthesized)
     - 11,000 planned, 22,000 limit
     - 9,141 (3,277 registers)
     - 7fb0e1a, top sign-off run (``size``); the top's RTL is unchanged
   * - ``WINDOW_DEPTH``
     - 8 to 24
     - 8
     - run record "Window depth from the trial synthesis"
   * - Partition utilization (specification's definition)
     - 56%
     - 55.87% on 1,230.72 x 2,054 um
     - b202772, CI run (``check_floorplan.py`` on the placed partition)
   * - Top strip band (routing demand)
     - 174 um derived
     - 181.4 um in a 550 um strip
     - bb9b8c4 settings, ``check-floorplan-top`` on a trial floorplan
   * - Die
     - near 2:1
     - 5,102.40 x 2,674 um, 13,643,818 um2 (ratio 1.91)
     - 1fdc2a5, top sign-off run (``placement``)
   * - Partition setup WNS / TNS, func, slow / fast
     - 0 / 0
     - +0.039 / +1.833 ns, TNS 0 (shift +8.958 / +10.133)
     - 1fdc2a5, partition sign-off run
   * - Partition hold WNS, slow / fast
     - 0
     - +0.129 / -0.025 ns (1 of 17,206 endpoints, pending)
     - 1fdc2a5, same run
   * - Partition ``clk_fe`` mean insertion / skew (slow)
     - 2.7 ns +-5% / 0.5 ns
     - 2.939 / 0.831 ns (missed)
     - 1fdc2a5, same run
   * - Partition clock-pin slew at typical
     - 150 ps
     - 430.7 ps on 90 of 8,449 pins (pending)
     - 1fdc2a5, same run
   * - Partition electrical
     - no pin over
     - 2 SRAM address pins at 0.632 and 0.618 ns against 0.595 ns (pending)
     - 1fdc2a5, same run
   * - Partition DRC / LVS
     - 0 / clean
     - 0 / clean (107,433 instances)
     - 1fdc2a5, same run
   * - Partition IR drop, VDD / VSS
     - 1.5%
     - 0.057% / 0.037%
     - 1fdc2a5, same run
   * - Partition power, workload
     - none set
     - 31.6 mW
     - 1fdc2a5, same run
   * - Top setup WNS, func, slow / fast
     - 0
     - +0.032 / +3.328 ns (shift +14.160 / +17.074)
     - 1fdc2a5, top sign-off run
   * - Top hold WNS, slow / fast
     - 0
     - +0.242 / +0.051 ns
     - 1fdc2a5, same run
   * - Top ``clk_core`` mean insertion / skew (slow)
     - 5.1 ns +-5% / 0.8 ns
     - 5.124 / 0.331 ns
     - 1fdc2a5, same run
   * - Top clock-pin slew at typical
     - 150 ps
     - 215.9 ps on 8 of 3,277 pins (pending)
     - 1fdc2a5, same run
   * - Top DRC / LVS
     - 0 / clean
     - 12 TopVia2 spacing markers (pending) / clean (11 of 11 items)
     - 1fdc2a5, same run
   * - Top IR drop, VDD / VSS
     - 1.5%
     - 0.030% / 0.039%
     - 1fdc2a5, same run
   * - Top power, workload, partitions included
     - none set
     - 139.6 mW
     - 1fdc2a5, same run
   * - Top gate-level simulation
     - every run, random and all-ones starts
     - fails all 24 items from random starts; all-ones runs pass (pending)
     - 1fdc2a5, same run
   * - Top ``sdc`` check
     - passes
     - 25 of 25 items
     - 1fdc2a5, same run
   * - Flat timing across both levels
     - no miss
     - setup +0.037 ns; hold -0.026 ns at fast on 4 endpoints (the partition's pending endpoint in each copy); boundary hold at fast +0.359 ns in, +0.079 ns out
     - 1fdc2a5, make signoff (``flat-timing``)
   * - Reset timing (recovery/removal at every asynchronous pin)
     - every pin timed, no miss
     - pass; worst recovery +2.209 ns, removal +0.323 ns
     - 1fdc2a5, make signoff (``reset-timing``)
   * - Floorplan checks, scan shift, four-state netlist run
     - pass
     - pass
     - 1fdc2a5, make signoff
   * - Clock report (insertion, skew, tree slew, boundary window)
     - pass
     - fail: top ``clk_core`` 5.083 / 0.383 ns passes; partition ``clk_fe`` 2.939 / 0.831 ns, 21 tree pins over 0.40 ns at slow, boundary window 0.158 ns against 0.15 ns at fast on ``u_sensor2``
     - 1fdc2a5, make signoff (``clock-report``, resumed the next day)
   * - TopMetal2 spacing, hand-off views
     - pass
     - pass (0 violations; 22 view files)
     - 1fdc2a5, make signoff (``check-tm2``, ``views``)
   * - Stop/restart report
     - pass
     - failed to build in the clean run (no model of ``sg13g2_mux4_1``); PASS with the script fixed in 8c9f919 on the same RTL
     - 1fdc2a5, make signoff (``stop-restart-report``); rerun in a copy of the clone
   * - Generated documents
     - written
     - outline and recovery/removal written; stop/restart stopped on the missing report, then written from the rerun
     - 1fdc2a5, make signoff (``docs``)
   * - Four-state run
     - no unknown
     - passes
     - b202772, CI run
   * - RTL bench from random starts (12 runs, seeds 1 to 3)
     - every run passes
     - 36 of 36 (221dfac: 27 of 36 failed)
     - 42f561b, CI run
   * - CI
     - passes
     - 10 passed, 0 failed, 2,264 s on 4 CPUs
     - f1a0bb5, ``bash .ci/run`` in a fresh clone with an empty HOME

3. Closure build of commit 691c6b9
==================================

The closure build of de85126 (run record "Closure build of the RTL frozen at de85126") took both
levels to GDS in separate work trees with the flow changes for the clean sign-off's misses. It
is not a ``make signoff`` from a fresh clone. Its top, built on the partition of commit 691c6b9,
read ``SIGNOFF FAIL turbot_shp (not signed off): 26 passed; failed: gatesim, drc, clocks,
record; open: levels``. The three failed checks fail only because their pending rows had nothing
left under them: the gate-level runs pass from every start, the DRC deck finds no TopVia2
marker, and clock pin slew is 98.2 ps against 150 ps. Those rows were removed. ``record`` fails
because the work-tree runs were not recorded. The top then missed only ``levels``, the
partition's verdict.

The partition's run of 691c6b9 kept small misses (2 hold endpoints at -0.026 ns, 9 clock pins at
207 ps, one SRAM address pin at 0.612 ns, one net at 320 fF). A fourth ECO round of the
partition removed them in a first version, which then left one tree buffer at 9 loads against a
fanout limit of 8. Its version that splits such buffers (commit 8ef6a74) passes electrical and
clock pin slew, and misses hold at fast on 5 endpoints (-0.088 ns), behind the split's own twin
buffer.

The closure build's figures are given in the next table. "Top run" is ``signoff run
signoff/turbot_shp.toml -j 8`` on the top built at commit 691c6b9, "partition run 691c6b9" the
partition's whole run after three ECO rounds, and "partition round 4" the ``slack``, ``clocks``
and ``electrical`` items of runs on the fourth round (commit 76590cb, and 6ad4355 with the
split).

.. list-table::
   :header-rows: 1
   :widths: 24 14 40 22

   * - Target
     - Limit
     - Measured
     - Commit, run
   * - Top setup WNS (registers / ports), slow
     - 0
     - +0.306 / +0.080 ns (fast +3.346 ns)
     - 691c6b9, top run
   * - Top hold WNS, slow / fast
     - 0
     - +0.149 / +0.059 ns
     - 691c6b9, top run
   * - Top clock pin slew at typical
     - 150 ps
     - 98.2 ps
     - 691c6b9, top run
   * - Top ``clk_core`` mean insertion (slow)
     - 5.1 ns +-5%
     - 5.104 ns (port registers); 5.100 ns mean, 0.203 ns skew at the clock tree stage
     - 691c6b9, top run; flow report
   * - Top gate-level runs
     - every run, random and all-ones starts
     - 24 of 24 items, each from three random starts and all ones
     - 691c6b9, top run
   * - Top DRC / LVS
     - 0 / clean
     - 0 (862 rules) / clean (159,474 instances)
     - 691c6b9, top run
   * - Top IR drop, VDD / VSS; power
     - 1.5%
     - 0.054% / 0.037%; 160.0 mW
     - 691c6b9, top run
   * - Top mutants
     - 26 of 30, 14 of 20
     - 27 of 30, 16 of 20
     - 691c6b9, top run
   * - Partition setup / hold WNS, slow / fast
     - 0
     - +0.099 / +1.604 ns; hold +0.246 / -0.026 ns (2 endpoints)
     - 691c6b9, partition run
   * - Partition clock pin slew at typical
     - 150 ps
     - 206.86 ps on 9 pins
     - 691c6b9, partition run
   * - Partition electrical
     - no pin over
     - 1 SRAM address pin 0.612 ns (0.5952), 1 net 319.7 fF (300)
     - 691c6b9, partition run
   * - Partition DRC / LVS / IR drop / power
     - 0 / clean / 1.5%
     - 0 / clean (105,802 instances) / 0.041% / 36.5 mW
     - 691c6b9, partition run
   * - Partition ``clk_fe`` mean / skew (slow)
     - 2.7 ns +-5% / 0.5 ns
     - 2.743 / 0.770 ns (missed)
     - 691c6b9, ``scripts/clock_report.tcl`` session on the final netlist and SPEF
   * - Partition after round 4
     - no miss
     - hold +0.007 ns at fast; clock pin slew and electrical slew and capacitance pass; one clock buffer at 9 loads (limit 8)
     - 76590cb, partition round 4
   * - Flat timing, top and partitions of 691c6b9
     - no miss
     - setup +0.099 ns; hold -0.026 ns at fast on 8 endpoints (the partition's 2 in each copy); boundary hold at fast +0.254 ns in, +0.111 ns out
     - 691c6b9, ``make flat-timing`` in the work tree
   * - Clock report, same build
     - pass
     - fail: partition ``clk_fe`` skew 0.770 ns and 18 relay inputs over 0.40 ns at slow; top ``clk_core`` 5.083 / 0.348 ns and boundary window at fast (0.109 ns) pass
     - 691c6b9, ``make clock-report`` in the work tree
   * - Partition after round 4 with the split
     - no miss
     - electrical and clock pin slew pass; setup +0.120 / +1.600 ns; hold -0.088 ns at fast on 5 endpoints (pending); DRC 0, LVS clean (105,796 instances), gate-level runs and mutants pass, 36.55 mW
     - 8ef6a74, whole partition run
   * - Partition ``clk_fe`` mean / skew (slow) after round 4
     - 2.7 ns +-5% / 0.5 ns
     - 2.744 / 0.926 ns (missed)
     - 8ef6a74, ``scripts/clock_report.tcl`` session

4. Clean make signoff of commit c89c41b
=======================================

One ``make signoff`` from a fresh clone took both levels of the RTL frozen at de85126 through the
closure flow (run record "Clean make signoff of the closure flow"). Both levels read SIGNOFF
PASS: ``SIGNOFF PASS shp_sensor: 29 passed`` and ``SIGNOFF PASS turbot_shp: 30 passed``, and the
``--release`` runs on the same build read SIGNOFF PASS with 30 and 31 passed. The design was not
closed against the specification: the clock report failed on the partition's ``clk_fe`` skew
(0.615 ns against 0.5 ns) and on two tree pins (0.415 ns against 0.40 ns). Setup read +0.061 /
+1.884 ns (partition) and +0.042 / +3.182 ns (top) at slow / fast, hold +0.201 / +0.043 ns and
+0.145 / +0.051 ns, and the workload power 36.34 mW and 158.86 mW. ``make view-timing``, run on
copies of the build afterwards, failed on the paths into the partitions (setup up to 451 ps
optimistic at slow). Every figure of that build is in its run record.

5. Clean make signoff of commit ef27a73
=======================================

One ``make signoff`` from a fresh clone took both levels through the flow of ef27a73: the gate
buffer and repeater steps at global route and the partition timing views with derated setup and
hold tables (run record "Clean make signoff of ef27a73"). Neither level was signed off: the
partition's run failed on one placement buffer at 311.7 fF against 300 fF after the last ECO
round, which had no design step, and the top's run on ``levels`` alone. The clock report failed
on the partition's ``clk_fe`` skew, 0.513 ns against 0.5 ns; every tree pin was within 0.40 ns.
Setup read +0.129 / +1.810 ns (partition) and +0.124 / +3.281 ns (top) at slow / fast, hold
+0.201 / +0.051 ns and +0.216 / +0.051 ns, ``clk_core`` 5.129 / 0.337 ns, and the workload power
35.53 mW and 156.04 mW. ``make view-timing`` passed, each group within 17.4 ps of flat timing.
Every figure of that build is in its run record.

6. Clean make signoff of commit 55312f1
=======================================

One ``make signoff`` from a fresh clone of 61aa507, brought forward to 55312f1 and restarted,
took both levels through the flow of 55312f1, whose partition ECO rounds resize ``clk_fe``
buffers toward 0.46 ns of skew (run record "Clean make signoff of 55312f1"). Both levels read
SIGNOFF PASS (29 and 30 passed) and both ``--release`` runs passed; it was release 1.0 (run
record "Release 1.0"). Setup read +0.120 / +1.801 ns (partition) and +0.067 / +3.195 ns (top) at
slow / fast, hold +0.181 / +0.048 ns and +0.103 / +0.059 ns; ``clk_fe`` 2.759 / 0.4955 ns,
``clk_core`` 5.121 / 0.320 ns; workload power 35.35 mW and 155.10 mW. Every project check passed
but ``make view-timing``, which read hold into the partitions at slow 27.0 ps optimistic on the
views against 20 ps. Every figure of that build is in its run record.

7. Make signoff of commit 892f5ad, release 1.1
==============================================

The ``make signoff`` of commit 892f5ad, resumed on the build of 55312f1, wrote the partition's
views again with the clock ports' slew and built the whole top again on them (run record "Make
signoff of 892f5ad"). The partition's layout is that of 55312f1. Both levels read SIGNOFF PASS
(29 and 30 passed), both ``--release`` runs passed with nothing pending, and every project check
passed, ``make view-timing`` included; it was release 1.1 (run record "Release 1.1"). The top
read setup +0.088 / +3.254 ns and hold +0.178 / +0.017 ns at slow / fast, ``clk_core`` 5.097 /
0.620 ns over 3,086 flip-flops, and 154.89 mW at the workload. Its IR drop of 0.048% was taken
with no feed points, so that the straps held the ideal supply over their whole length. Its
channels between partitions were 39.84, 39.84 and 40.32 um. The long runs ``long_stall`` and
``p_backlog`` fail on its RTL (run record "Long runs of two faults of release 1.1"), and
``marker_order`` and ``p_backlog_dense`` do too (run record "Long runs of an early epoch marker
and a dense p backlog"). Every figure of that build is in its run record.

8. Clean make signoff of commit b74be4d
=======================================

One ``make signoff`` from a fresh clone of 8af3cd1, brought forward to aad36fb, 1aedb64 and
b74be4d and restarted each time, took both levels of the RTL of 8af3cd1 through the flow of
b74be4d (run record "Clean make signoff of b74be4d"). The partition read ``SIGNOFF OPEN
shp_sensor: 28 passed; open: mutants`` (25 of 30 against 26, a pending row) and the top
``SIGNOFF OPEN turbot_shp: 29 passed; open: levels``. Setup read +0.156 / +1.989 ns (partition)
and +0.140 / +3.187 ns (top) at slow / fast, hold +0.189 / +0.057 ns and +0.090 / +0.032 ns;
``clk_fe`` 2.719 / 0.478 ns, ``clk_core`` 5.084 / 0.745 ns; workload power 37.00 mW and 161.71
mW; the top's IR drop 0.419% with feed points at the strap ends. Every figure of that build is in
its run record.

9. Clean make signoff of commit 681ec7c
=======================================

One ``make signoff`` from a fresh clone of f85322b, brought forward to be7ba17 and 681ec7c and
restarted each time, took both levels of the RTL of f85322b (the p look-ahead cluster in a
register of its own) through the flow of 681ec7c, with the top's clock detour step and the
partition's slow-driver step (run record "Clean make signoff of 681ec7c"). The partition read
``SIGNOFF FAIL shp_sensor: 28 passed; failed: mutants`` (25 of 30 against 26, the run made
before the pending row was restored) and the top ``SIGNOFF OPEN turbot_shp: 29 passed; open:
levels``. Setup read +0.078 / +1.837 ns (partition) and +0.073 / +3.147 ns (top) at slow / fast,
hold +0.195 / +0.039 ns and +0.161 / +0.051 ns; ``clk_fe`` 2.837 / 0.449 ns, ``clk_core``
5.089 / 0.354 ns, and 0.445 ns over the flat layout's 3,890 registers; workload power 36.53 mW
and 159.72 mW; the top's IR drop 0.414%. The clock report failed on the partition's ``clk_fe``
mean insertion (2.837 ns against 2.835 ns). Every figure of that build is in its run record.

10. Make signoff of commit 3377056
==================================

The ``make signoff`` of 3377056 continued the build of 681ec7c from the partition's last-repair
stage, which since commit 638533d sizes the ``clk_fe`` root delay cells toward 2.7 ns (run
record "Make signoff of 3377056"). The partition was finished and its views written again, the
top was laid out again on them, and both sign-off runs and every project check ran. The RTL is
that of f85322b. The partition read ``SIGNOFF PASS shp_sensor: 29 passed`` (mutants 26 of 30)
and the top ``SIGNOFF PASS turbot_shp: 30 passed``. ``clk_fe`` read 2.732 / 0.449 ns (2.747
to 2.748 ns in the top's copies) and ``clk_core`` 5.138 / 0.379 ns, and 0.502 ns over the flat layout's 3,890 registers.
Setup read +0.078 / +1.842 ns (partition) and +0.130 / +3.210 ns (top) at slow / fast, hold
+0.195 / +0.039 ns and +0.156 / +0.050 ns; workload power 36.53 mW and 159.95 mW; the top's IR
drop 0.414%. Every project check passed.
