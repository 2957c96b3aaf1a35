Make signoff of 3377056
=======================

The clean ``make signoff`` of 681ec7c left the partition's ``clk_fe`` mean insertion at
2.837 ns, 2 ps over the clock report's bound of 2.7 ns +-5%. Commit 638533d adds a step to
the partition's last-repair stage that sizes the root delay cells toward 2.7 ns, and the
build of 681ec7c was continued from that stage. Both levels then read SIGNOFF PASS, and every
project check passed. The RTL is that of f85322b, unchanged.

1. Cause and fix
----------------

The clock tree stage set four root cells for a mean of 2.704 ns on the placement estimate. The
global route read the mean at about 2.93 ns and its trim took out one whole cell (0.095 ns),
which left 2.835 ns. The first ECO round's swap then accepts only a single swap among
``sg13g2_buf_8`` and the three ``sg13g2_dlygate4sd*_1`` sizes that brings the mean nearer,
and each of those moves it by 0.1 to 0.5 ns, past the target.

Commit 638533d tries every combination of sizes for the root cells ahead of the one that
drives the tree (``sg13g2_buf_2``, ``_4`` and ``_8`` and the three delay gates, none wider
than the cell it replaces) on the third round's extraction, and keeps the one nearest the
target. The stage's log in this build::

    root delay clk_fe: clkdelay_clk_fe_319537 from sg13g2_buf_8 to sg13g2_dlygate4sd2_1
    root delay clk_fe: clkdelay_clk_fe_119535 from sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1
    root delay clk_fe: mean 2.835 ns, target 2.700 ns, now 2.726 ns, range 2.552-2.967 ns (skew 0.415)

The same stage had been run first on a copy of the 5_4_eco database of 681ec7c, followed by the
sign-off command's parasitics, slack, electrical and clocks items, which read ``clock_arrival``
2.732 ns with setup, hold, skew and slew unchanged.

2. The run
----------

The clone of the 681ec7c build was brought forward to 638533d and started again at 15:10 with
the command of the clean runs::

    make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIDE_CPUS=8-14 SIDE_JOBS=7 JOBS=8 SIGNOFF_FLAGS=--record

The partition ran again from its last-repair stage (its final database, GDS and views), and the
top from its floorplan, since it reads the partition's views. Both sign-off runs and the checks
ran. The partition's sign-off run set mutant 13 aside by rule and caught 26 of 30, so the only
failure was its pending row::

    FAIL  mutants      2 of 3 items passed, 1312 s
            fail pending/all: nothing fails under the pending row shp_sensor:mutants:all: remove the row

Commit 3377056 empties signoff/pending, and the run was started again at 18:09. Only the two
sign-off runs and the checks ran again, on the same databases.

==========================================  ==========  ====================================
Phase                                       Ended       Wall time
==========================================  ==========  ====================================
Partition last repairs, final, GDS, views   15:25       15 min (from 15:10)
Top layout, partition sign-off beside it    16:12       47 min (partition DRC 1,849 s)
Top sign-off run on 638533d                 17:20       68 min
Project checks, documents                   17:50       30 min
Partition sign-off run on 3377056           18:38       29 min (from 18:09)
Top sign-off run on 3377056                 19:24       46 min
Project checks, documents                   19:51       27 min (from 19:24)
==========================================  ==========  ====================================

3. Results
----------

The sign-off runs of 3377056 read::

    PASS  mutants      2 of 2 items passed, 1326 s
    SIGNOFF PASS shp_sensor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2746 s
    SIGNOFF PASS turbot_shp: 30 passed; not applicable: frozen, rebuilt, faults, record

The next table compares the build with that of 681ec7c.

==========================================  ======================  ======================
Figure                                      681ec7c                 3377056
==========================================  ======================  ======================
Partition verdict                           FAIL (mutants)          PASS, 29 items
Top verdict                                 OPEN (levels)           PASS, 30 items
Partition ``clk_fe`` mean / skew, slow      2.837 / 0.449 ns        2.732 / 0.449 ns
Same, in the top's four copies              2.852 to 2.853 ns       2.747 to 2.748 ns
Partition setup, slow / fast                +0.078 / +1.837 ns      +0.078 / +1.842 ns
Partition hold, slow / fast                 +0.195 / +0.039 ns      +0.195 / +0.039 ns
Partition mutants, all / control            25 of 30 / 16 of 20     26 of 30 / 16 of 20
Partition IR drop, power                    0.052%, 36.53 mW        0.052%, 36.53 mW
Top setup, slow / fast                      +0.073 / +3.147 ns      +0.130 / +3.210 ns
Top hold, slow / fast                       +0.161 / +0.051 ns      +0.156 / +0.050 ns
Top ``clk_core`` mean / skew, own flops     5.089 / 0.354 ns        5.138 / 0.379 ns
Top ``clk_core`` over 3,890 flat registers  5.088 / 0.445 ns        5.142 / 0.502 ns
Top IR drop, power                          0.414%, 159.72 mW       0.414%, 159.95 mW
Top mutants, all / control                  28 of 30 / 15 of 20     28 of 30 / 15 of 20
Flat timing, setup / hold                   +0.075 / +0.039 ns      +0.078 / +0.039 ns
Clock report                                FAIL (``clk_fe`` mean)  pass
==========================================  ======================  ======================

The partition's mutant draw sits at the bar of 26. In the run of 681ec7c the same draw kept
mutant 13 (``u_pairer.group_charge`` never reset) and read 25 of 30. The survivors are 9, 15,
16 and 28 (run records "Tests for the surviving mutants" and "Tests for the look-ahead
mutants").

4. Project checks
-----------------

The project's checks ran on the same build, beside and after the top's sign-off run of
3377056. Every check passed, and ``make signoff`` ended with exit status 0.

==========================  ======  ===================================================================
Check                       Result  Figures
==========================  ======  ===================================================================
``check-floorplan``         pass    utilization 56.82% (975,788 um2 of cells in 1,717,189 um2)
``check-floorplan-top``     pass    channels 39.84, 39.84 and 39.84 um; band 180.0 um for 174.2 um
``check-feed-points``       pass    VDD 45 straps, 90 points; VSS 44 straps, 88 points
``random-start``            pass    36 of 36 runs
``stop-restart-report``     pass    three requirements
``xcheck``, ``scan-sim``    pass    both levels
``flat-timing``             pass    setup +0.078 ns, hold +0.039 ns; boundary hold at fast +0.211 ns
                                    in, +0.167 ns out
``reset-timing``            pass    recovery +2.828 ns, removal +0.338 ns; overlap tables held
``clock-report``            pass    partition ``clk_fe`` mean 2.732 ns (2.747 to 2.748 ns in the top's
                                    copies) / skew 0.449 ns; top ``clk_core`` 5.142 / 0.502 ns over
                                    3,890 flat registers
``check-tm2``               pass
``views``                   pass    26 files
``view-timing``             pass    every group within 11.0 ps optimistic; endpoint top hold up to
                                    120.1 ps optimistic at slow, 366 over 20 ps
==========================  ======  ===================================================================

5. Not run or not checked
-------------------------

No ``--release`` run was made. The partition's layout up to its third ECO round, and the top's
synthesis, are those of the 681ec7c build. The long runs are outside the bench, mutants,
coverage and gate-level runs, and were not run again, since the RTL is unchanged (run record
"Long runs of a look-ahead that takes no delivery's slot"). The routed pictures were not drawn
again for this build.
