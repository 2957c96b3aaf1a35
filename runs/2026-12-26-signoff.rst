Clean sign-off of the frozen RTL
================================

Both levels were taken from the RTL to GDS and through the sign-off command by one
``make signoff`` in a fresh clone of commit 1fdc2a5, whose RTL is the frozen RTL of commit
221dfac, with the build folder empty at the start::

    make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 PART_SIGNOFF_CPUS=8-14 JOBS=7 SIGNOFF_FLAGS=--record

The clone's test cases are those of commit 1fdc2a5, from before the cases that reach the
sorter's new mutants (commit b202772). The next table gives the times of its steps.

=============================================  ===========  ================================
Step                                           Finished     Note
=============================================  ===========  ================================
Start                                          00:56
Partition synthesis                            00:57        29,920 cells, 781,475 um2
Partition clock tree                           01:09
Partition detailed route                       02:15
Partition ECO rounds 1 to 3, GDS               03:45
Partition timing views (three sessions)        03:48
Top GDS (partition sign-off run beside it)     04:57
Partition sign-off run                         about 05:10  1 h 22 min on CPUs 8 to 14
Top sign-off run                               06:36
Project checks, to ``reset-timing``            07:47
Last five project checks (next day)            09:02        from 08:20; clock report 33 min
=============================================  ===========  ================================

1. Partition
------------

The partition's run ends ``SIGNOFF FAIL shp_sensor (not signed off): 25 passed; failed:
mutants, slack, clocks, electrical``. DRC (862 rules), LVS (107,433 instances), IR drop,
power, equivalence, gate-level simulation and the bench pass::

    FAIL  electrical   17 of 19 items passed, 598 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_sort_p.u_ram.u_ram/A_ADDR[6] 0.632 ns (at most 0.5952), u_sort_p.u_ram.u_ram/A_ADDR[2] 0.6181 ns (at most 0.5952)
    FAIL  slack        37 of 39 items passed, 607 s
            fail hold/func/fast_1p32V_m40C: -0.024828 ns (at least 0), u_sort_p.arrival_order[18]$_DFF_PN0_/Q to u_sort_p.g_entry[18].g_bit[26].u_select.data1$_DFF_PN0_/SCD; 1 of 17206 endpoints miss, by 0.02483 ns in all
    FAIL  clocks       14 of 16 items passed, 1206 s
            fail slew/func/typ_1p20V_25C: 430.75 ps (at most 150), u_sort_p.g_entry[0].g_bit[15].u_select.data1$_DFF_PN0_/CLK; 90 of 8449 pins over
    FAIL  mutants      1 of 2 items passed, 4015 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4742 s

The mutant miss is that of the clone's older cases. The cases of commit b202772 catch 27 of 30
on the same RTL (CI run of commit b202772, and runs/2026-12-26-sorter-mutants.rst). The three
other misses are in ``signoff/pending`` with their figures. A run of ``--only
clocks,slack,electrical,mutants`` on the same databases from commit f3f8604, which holds those
rows, read ``OPEN`` on clocks, slack and electrical; it was stopped during its mutant check to
free its cores. The next table gives the
partition's figures.

======================================  ==========================  ==========================
Figure                                  Slow                        Fast
======================================  ==========================  ==========================
Setup WNS, func / shift                 +0.039 / +8.958 ns          +1.833 / +10.133 ns
Hold WNS, func and shift                +0.129 ns                   -0.025 ns (1 endpoint)
Recovery / removal, func                +2.231 / +1.029 ns          +6.919 / +0.324 ns
``clk_fe`` mean insertion / skew        2.939 / 0.831 ns            1.231 ns (mean)
``clk_fe`` port register skew           0.284 ns                    0.181 ns
``clk_core`` mean insertion             0.765 ns                    0.307 ns
Clock pin slew (typical, limit 150 ps)  430.7 ps on 90 pins
IR drop, VDD / VSS                      0.057% / 0.037%
Power, workload (typical)               31.6 mW
Cells after the flow (69.96% of core)   1,078,381 um2
DRC                                     0 (862 rules)
LVS                                     clean, 107,433 instances
======================================  ==========================  ==========================

``clk_fe`` misses the specification's 2.7 ns +-5% by 0.104 ns and its 0.5 ns skew by 0.331 ns.
The sign-off command's ``clocks`` check holds only the port registers' skew, which passes.

1.1 Clock tree
~~~~~~~~~~~~~~

The tree stage estimated a mean of 2.812 ns and a skew of 0.497 ns at slow with no root delay
cell, so the third ECO round had no root delay to take back. On the second round's extraction
the flip-flops arrived between 2.557 and 3.316 ns (mean 2.918 ns, skew 0.759 ns), and the round
delayed 57 early gates by one buffer each. A trace of the tree at the clock tree stage shows why
the tree is slow. The builder balances every flip-flop against the deepest gated branch, and
with a buffer every 100 um the path from the port to a gate takes 11 to 13 buffer stages (about
1.55 ns) before the gate and four more below it. The ungated registers are padded to match
by a chain of six buffers.

Trial trees on the same placement, run alone, gave the next figures (flow estimate at slow).

=====================================================  ==========  ==========  ===========
Tree settings                                          Tree mean   After root  Skew
                                                                   delay
=====================================================  ==========  ==========  ===========
buf_4 and buf_8, 100 um (the run above)                2.808 ns    2.808 ns    0.497 ns
buf_4 and buf_8, 200 um                                2.289 ns    2.728 ns    0.558 ns
buf_8 and buf_16, 200 um                               2.075 ns    2.710 ns    0.479 ns
buf_8 and buf_16, 200 um, branch buffers at 50 um      2.667 ns    2.667 ns    0.432 ns
=====================================================  ==========  ==========  ===========

With 200 um the builder left one gated root buffer (``u_pairer.front_clock``) driving 16 leaf
buffers, against the fanout limit of 8. A step that splits such a buffer into two of the same
cell, each with the loads on one side, clears it. The tree of buf_8 and buf_16 at 200 um
leaves about 0.63 ns of root delay for the third round to take back, where the run above had
none. A full build with it, and with the clock pin relay below, was started in a separate
worktree and had not finished at the time of this record.

1.2 Clock pin slew
~~~~~~~~~~~~~~~~~~

The 90 clock pins over the limit belong to leaf nets of five p sort stage entries (0, 1, 17,
18 and 20). Their flip-flops were placed up to 470 um from their leaf buffer, north of the n
sorter's SRAM, and the third round had already made each driver a ``sg13g2_buf_16``. A relay
step that gives the far sinks of such a net a buffer of their own, fed from the leaf buffer's
input and placed at their centre, found 15 such nets on the final database. It was not part of
this run.

2. Top
------

The top's run started at about 05:10, after the partition's, and ended at 06:36 with
``SIGNOFF FAIL turbot_shp (not signed off): 25 passed; failed: mutants, gatesim, drc, clocks,
levels``::

    FAIL  clocks       14 of 16 items passed, 480 s
            fail slew/func/typ_1p20V_25C: 215.87 ps (at most 150), front_record[47]$_DFF_PN0_/CLK; 8 of 3277 pins over
    FAIL  gatesim      0 of 24 items passed, 678 s
            fail synth/test=resets: fails from seed1, seed2, seed3: BENCH FAIL 60 errors ...
    FAIL  mutants      1 of 2 items passed, 3541 s
    FAIL  drc          3 of 4 items passed, 4986 s
            fail rule/TV2.b: 12 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm' at (1288.62, 26.49) in turbot_shp, (1290.58, 26.49) in turbot_shp, (1290.58, 25.51) in turbot_shp and 9 more
    FAIL  levels       0 of 1 items passed, 0 s
            fail shp_sensor: build/signoff/shp_sensor/report.json says FAIL

The mutant miss is again the clone's older cases, and ``levels`` fails on the partition's
verdict. The DRC markers lie in the top's own grid at the south end of the channel between
``u_sensor0`` and ``u_sensor1``; their cause has not been traced. The next table gives the
top's figures.

======================================  ==========================  ==========================
Figure                                  Slow                        Fast
======================================  ==========================  ==========================
Setup WNS, func / shift                 +0.032 / +14.160 ns         +3.328 / +17.074 ns
Hold WNS, func and shift                +0.242 ns                   +0.051 ns
Recovery / removal, func                +3.747 / +1.212 ns          +7.471 / +0.428 ns
``clk_core`` mean insertion / skew      5.124 / 0.331 ns            2.204 ns (mean)
``clk_ring`` mean insertion             1.629 ns                    0.697 ns
Clock pin slew (typical, limit 150 ps)  215.9 ps on 8 pins
IR drop, VDD / VSS                      0.030% / 0.039%
Power, workload, partitions included    139.6 mW
Die (13,643,818 um2)                    5,102.40 x 2,674 um
Cells, all levels                       123,948
LVS                                     clean, 11 of 11 items
======================================  ==========================  ==========================

The designed ``clk_core`` tree meets its targets from the clean build (5.1 ns +-5% and 0.8 ns),
where the earlier clean rebuild of commit 7fb0e1a gave 5.371 and 0.911 ns.

2.1 Gate-level simulation
~~~~~~~~~~~~~~~~~~~~~~~~~

Every bench run of the top fails from each of the sign-off command's three random starts, on the
synthesized and on the final netlist, and passes from all ones. In the ``single`` run with seed
1 the first error is ``record 2 is 0012c008a632470b (sensor 0, epoch 0, n time 2400), expected
00114c0ae4320689 (sensor 0, epoch 0, n time 2214); 58 required records skipped``. The top's
gate-level runs simulate the partition as its RTL inside the top's netlist. The partition's own
gate-level runs (its netlist inside the top's RTL) pass 24 of 24 from the same starts, and the
RTL bench of the CI run of commit b202772 passes the ``single`` run from random starts with
seeds 1 and 2. The top's RTL has not changed since commit 7fb0e1a, whose run passed this check.
The cause was found by runs in a separate folder, from the same netlists and the run commands
of the check. The sort stage's ``stage_valid``, ``stage_time`` and ``stage_data`` are clocked
through one clock gate per entry and reset asynchronously by the data reset of the ``clk_fe``
side. During reset every entry gate is closed. Verilator runs such a register's reset only on a
falling edge, and when the reset synchronizer's output starts at 0 it never falls, so random
``stage_valid`` bits survive the reset and stale entries are released after it. A probe at the
release of reset read 9 of 68 n stage entries valid (seed 1), and 0 from all ones. Over the
``single`` run from seeds 1 to 12 at RTL, all six failures had the synchronizer start at 0 and
all four runs where it started at 1 passed. The partition's netlist passes because the command
gives every flip-flop of a netlist the reset level at time 0. In silicon the reset is level
sensitive, so the registers are held cleared. The sort stage had no gated registers at commit
7fb0e1a.

The next table gives the passes out of 48 runs (12 runs from three random starts and from all
ones).

==================================================  ===============  ===========
Build                                               Random starts    All ones
==================================================  ===============  ===========
Synthesized netlist, as built                       0 of 36          12 of 12
Final netlist, as built                             0 of 36          12 of 12
Top RTL and partition RTL                           9 of 36          12 of 12
Synchronizers started at 1 (simulation only)        36 of 36         12 of 12
``stage_valid`` on the free-running clock           36 of 36         12 of 12
==================================================  ===============  ===========

The last row is an RTL change and waits for the next freeze; it was run on both netlists and
the RTL, and its synthesis, equivalence and timing were not run.

3. Project checks
-----------------

The project's checks ran after the top's sign-off run, from 06:37. The run stopped at the end of
that session during ``clock-report``; the five checks from there on were run again in the same
clone and build folder from 08:20 to 09:02 the next day, with the same commands (``make
clock-report check-tm2 stop-restart-report views docs``). The next table gives every check.

=======================  =======  ===========================================================
Check                    Result   Figures
=======================  =======  ===========================================================
check-floorplan          pass     55.87% (959,408 um2 of cells in 1,717,189 um2), 0 cells
                                  in halos, 0 misplaced pins, four chains of 2,750, 2,749,
                                  2,749 and 201 flops
check-floorplan-top      pass     strip 550 um, band 180.0 um (174.2 um needed), die
                                  5,102.40 x 2,674 um, 13,643,818 um2
scan-sim                 pass     both levels, every chain 0 mismatches
xcheck                   pass
flat-timing              fail     setup +0.037 ns (slow), hold -0.026 ns at fast on 4
                                  endpoints, the partition's hold endpoint in each copy;
                                  boundary hold at fast +0.359 ns into the partitions and
                                  +0.079 ns out of them
reset-timing             pass     every asynchronous pin timed (8,449 per partition, 37,073
                                  flat); worst recovery +2.209 ns, worst removal +0.323 ns
clock-report             fail     top ``clk_core`` 5.083 ns mean, 0.383 ns skew (pass);
                                  partition ``clk_fe`` 2.939 ns, 0.831 ns (fail); 21
                                  ``clk_fe`` tree pins over 0.40 ns at slow, worst 0.510 ns;
                                  boundary window at fast 0.158 ns against 0.15 ns on
                                  ``u_sensor2`` (``cfg_addr[2]``)
check-tm2                pass     89 TopMetal2 shapes at the top, 0 wide, 0 violations
stop-restart-report      fail     the bench did not build (see below)
views                    pass     22 files in ``build/views``
docs                     fail     ``doc/outline.rst`` and ``doc/reset_timing.rst`` written;
                                  ``doc/stop_restart.rst`` stopped on the missing report
=======================  =======  ===========================================================

The stop/restart report's own Verilator build of the RTL bench stopped with ``Cannot find file
containing module: 'sg13g2_mux4_1'``. The sort stage's selects instantiate that kit cell since
commit ae71c1a, and the script modelled only the clock gate cell, so the report had not been
built since that commit. The script now models the multiplexer as well (commit 8c9f919). Run
from a copy of the same clone with only that script replaced, on the RTL of commit 221dfac, it
gives the result below; ``doc/stop_restart.rst`` is written from that report.

The clock report's ``clk_fe`` rows are the same tree that the sign-off run measured (section 1.1).
Its tree-slew rows hold 0.40 ns at slow, where the sign-off command's own bound is 150 ps at
typical; both find the far flip-flops of the p sort stage entries. The boundary window row is
the spread between the link flip-flops of the top and the partitions' port flip-flops on
``clk_core`` at fast. It exceeds the specification's 0.15 ns by 8 ps on one partition, and the
flat timing across the boundary meets hold there (+0.359 ns in, +0.079 ns out).
