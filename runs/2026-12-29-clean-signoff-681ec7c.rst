Clean make signoff of 681ec7c
=============================

One ``make signoff`` from a fresh clone took both levels of the RTL of commit f85322b to GDS and
through sign-off. The RTL holds the p sorter's look-ahead cluster in a register of its own
(specification section 2.1), and the top's clock tree stage takes a step for far branches
(section 5.1). The partition's first sign-off run failed setup by 1.102 ns on a path of weak
gates with far loads, which the three ECO rounds could not rebuffer, and commit 681ec7c adds a
step for such drivers to the partition's last-repair stage. The run went on from that stage.
The partition reads SIGNOFF FAIL on its mutant draw alone (25 of 30 against 26), and the top
SIGNOFF OPEN on ``levels`` alone, which reads the partition's verdict.

1. The run
----------

The clone of f85322b started at 03:36 with the command of the earlier clean runs::

    make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIDE_CPUS=8-14 SIDE_JOBS=7 JOBS=8 SIGNOFF_FLAGS=--record

It was brought forward to 981f82e, 60e03a0 and 9dfb4fd while the partition was placed and
routed. Those commits change documents, comments of flow scripts, the ``pileup`` span limit and
signoff/pending. The comment change of ``flow/clock_trim.tcl`` came after the partition's global
route had stamped its inputs, so when the top's layout began at 05:10 the partition's global
route ran again. Its log was the same line for line as the first one (times aside), so the run
was stopped at 05:19 in the partition's detailed route, the later databases were given back
their order in time and the run was started again at 05:21 on be7ba17, which adds the top's
clock detour step. The partition's sign-off run then failed setup (section 2). The run was
stopped at 05:57, in the top's second ECO round. The last-repair stage was run twice by hand in
the clone, on d186ea3 and on 681ec7c, each followed by a trial sign-off run of parasitics and
slack, and the run was started again at 06:18 on 681ec7c. The clone was brought forward to
7645955 (signoff/pending) at 06:54, after the partition's sign-off run had begun and before the
top's. Every stage of 681ec7c has therefore run on this build from a fresh clone, and the
partition's global route ran on be7ba17's comments of ``flow/clock_trim.tcl``, which are those
of 681ec7c.

==========================================  ==========  ====================================
Phase                                       Ended       Wall time
==========================================  ==========  ====================================
Partition synthesis to last repairs, views  05:10       1 h 34 min (from 03:36)
Partition last repairs (twice), trials      06:17       about 20 min
Partition final, GDS, views                 06:23       5 min (from 06:18)
Top layout (8 threads)                      07:05       42 min
Partition sign-off run (7 jobs, beside)     07:05       42 min (DRC 2,055 s)
Top sign-off run (8 jobs)                   07:48       43 min (DRC 2,557 s)
Project checks (7 jobs, beside)             08:17       69 min (from 07:05)
Power split and generated documents         08:22       5 min
==========================================  ==========  ====================================

2. Partition setup before the slow-driver step
----------------------------------------------

The sign-off run on the last-repair stage of be7ba17 read::

    FAIL  slack        38 of 39 items passed, 343 s
            fail setup/func/slow_1p08V_125C: -1.1018 ns (at least 0), local_time[6]$_DFFE_PN0P_/Q to u_sort_p.u_ram.write_en$_DFF_PN0_/D; 1 of 17542 endpoints miss, by 1.102 ns in all

The path runs from the local time through the sort stage's release decision to the p ring's
write enable. It holds an ``sg13g2_xnor2_1`` driving 140 fF at 1.80 ns of slew (1.49 ns of
delay), an ``sg13g2_xor2_1`` driving 113 fF at 1.46 ns and an ``sg13g2_o21ai_1`` at 0.87 ns,
each into a placement buffer far from it. The three ECO rounds left the endpoint at -1.265,
-1.105 and -1.083 ns, and their timing repair reported on those nets::

    [WARNING RSZ-0075] makeBufferedNet failed for driver place14274/X

Commit d186ea3 puts a ``sg13g2_buf_8`` beside each driver with over 0.8 ns of slew at slow on a
path that misses setup. It buffered five drivers, and the trial run read -0.081 ns at the same
endpoint through another path: two placement buffers (``sg13g2_buf_1`` at 1.50 ns of slew on
238 fF and ``sg13g2_buf_2`` at 0.83 ns on 261 fF) and an ``sg13g2_xnor2_1`` at 1.26 ns, which
had been above zero when the stage chose its drivers. Commit 681ec7c takes every path within
0.3 ns of missing setup. It buffered eleven drivers, and the trial run read::

    PASS  electrical   19 of 19 items passed, 77 s
    PASS  slack        39 of 39 items passed, 79 s
    PASS  clocks       16 of 16 items passed, 178 s
    figures: period_ns=10 setup_slack_ns=0.077789 hold_slack_ns=0.03884

==================  ===============  ===============  ===============
Setup, slow         be7ba17          d186ea3          681ec7c
==================  ===============  ===============  ===============
Worst slack         -1.102 ns        -0.081 ns        +0.078 ns
Drivers buffered    0                5                11
==================  ===============  ===============  ===============

3. The partition
----------------

The partition's sign-off run read::

    FAIL  mutants      1 of 2 items passed, 1477 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL shp_sensor (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

signoff/pending held no row when it ran, since a run of the bench, coverage and mutants alone
on the RTL of f85322b had caught 26 of 30: that run set mutant 13 aside by rule and drew
another, while the sign-off run drew 13 (``u_pairer.group_charge`` never reset) and kept it.
The survivors are 9, 13 and 28, which remove the reset of registers whose value no port shows
before they are written, and 15 and 16, which need stalls longer than a run of the sign-off
bench. Commit 7645955 restores the row and the top's ``levels`` row. Every other item passed.

==========================================  ======================================
Figure                                      Partition
==========================================  ======================================
Setup, func, slow / typical / fast          +0.078 / +1.463 / +1.837 ns
Hold, func, slow / typical / fast           +0.195 / +0.094 / +0.039 ns
``clk_fe`` mean insertion / skew (slow)     2.837 / 0.449 ns
Port skew, ``clk_fe`` / ``clk_core``        0.238 / 0.015 ns
Clock pin slew at typical                   135.56 ps
Worst data slew, capacitance at slow        0.499 ns (an SRAM input), 286.8 fF
DRC, LVS                                    0 (862 rules and the kit's extra rules), clean
IR drop                                     0.052% (0.619 mV, VSS)
Power, workload                             36.53 mW (18.70 mW clock network)
Cells                                       31,018 synthesized (29,882 logic, 8,609 registers)
Mutants, all / control                      25 of 30 / 16 of 20
Coverage, lines / branches                  98.32% / 96.89%
==========================================  ======================================

4. The top
----------

The top's clock detour step found one branch, under ``g_link[1]``'s head gate, fed from
539 um away while the gate tree's first buffer stood 379 um from it, and moved it::

    clock detour clk_core: 3086 flip-flops, mean 5.124 ns, range 4.998-5.523 ns (skew 0.524)
    clock detour clk_core: 1 branches moved, 4 buffers; mean 5.120 ns, range 4.943-5.359 ns (skew 0.416)

The fourth ECO round left the path from ``up_ready`` to the output buffer's read pointer at
-0.042 ns, and the upsizing stage took it to +0.171 ns with four cells::

    upsize: _05587_ sg13g2_a21oi_1 to sg13g2_a21oi_2, u_outbuf.read_ptr[10]$_DFFE_PN0P_/D 0.020 to 0.171 ns

The top's sign-off run read::

    PASS  drc          3 of 3 items passed, 2557 s
    SIGNOFF OPEN turbot_shp (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

==========================================  ======================================
Figure                                      Top
==========================================  ======================================
Setup, func, slow / typical / fast          +0.073 / +2.051 / +3.147 ns
Hold, func, slow / typical / fast           +0.161 / +0.096 / +0.051 ns
``clk_core`` mean insertion / skew (slow)   5.089 / 0.354 ns, over the top's flip-flops
Clock pin slew at typical                   95.79 ps
DRC, LVS                                    0, clean
IR drop, partitions included                0.414% (4.96 mV, VSS)
Power, workload                             159.72 mW
Cells                                       9,141 synthesized (8,672 logic, 3,277 registers)
Gate-level runs                             24 of 24 items
Mutants, all / control                      28 of 30 / 15 of 20
Coverage, lines / branches                  98.48% / 97.50%
==========================================  ======================================

5. Project checks
-----------------

The project's checks ran on the same build, beside the top's sign-off run. Every check passed
but the clock report, and ``make signoff`` exited 1 on it and on the partition's verdict.

==========================  ======  ===================================================================
Check                       Result  Figures
==========================  ======  ===================================================================
``check-floorplan``         pass    utilization 56.82% (975,788 um2 of cells in 1,717,189 um2)
``check-floorplan-top``     pass    channels 39.84, 39.84 and 39.84 um; band 180.0 um for 174.2 um
``check-feed-points``       pass    VDD 45 straps, 90 points; VSS 44 straps, 88 points
``random-start``            pass    36 of 36 runs
``stop-restart-report``     pass    three requirements
``xcheck``, ``scan-sim``    pass    both levels
``flat-timing``             pass    setup +0.075 ns, hold +0.039 ns; boundary hold at fast +0.233 ns
                                    in, +0.147 ns out
``reset-timing``            pass    recovery +2.826 ns, removal +0.371 ns; overlap tables held
``clock-report``            FAIL    partition ``clk_fe`` mean 2.837 ns (2.852 to 2.853 ns in the top's
                                    copies) against 2.7 ns +-5%; top ``clk_core`` 5.088 / 0.445 ns
                                    over 3,890 flat registers, pass
``check-tm2``               pass
``views``                   pass    26 files
``view-timing``             pass    every group within 4.6 ps optimistic; endpoint top hold up to
                                    121.8 ps optimistic at slow, 366 over 20 ps
==========================  ======  ===================================================================

The clock report's lines::

    FAIL shp_sensor shp_sensor clk_fe slow func: mean 2.837 ns, skew 0.449 ns against 2.70 +-5% / 0.50
    turbot_shp  turbot_shp  clk_core  slow    func   port clk_core           3890   5.088  4.837  5.282  0.445  5.10 +-5% / 0.80  pass    0.167/0.40

The partition's tree stage reached a mean of 2.704 ns on the placement estimate. On the global
route the mean read 2.93 ns, and the trim removed one of the three root delay cells::

    clock trim clk_fe: mean 2.835 ns, target 2.700 ns; 1 of 3 root delay cells removed (clkdelay_clk_fe_219536), 0.095 ns saved

Routing and the rounds added 6 ps, and the first round's root swap, which takes only a swap
that brings the mean nearer the target, found none::

    clock trim clk_fe: mean 2.841 ns, target 2.700 ns; 0 root delay cells swapped, mean 2.841 ns

The miss is listed in signoff/pending under ``clock-report``. No fix was tried, since any change
of the routed partition runs its sign-off, its views and the top's layout again.

6. Not run or not checked
-------------------------

No ``--release`` run was made. The partition's sign-off run was not repeated with the pending
row restored, so no run of this build reads SIGNOFF OPEN for the partition. The long runs are
outside the bench, mutants, coverage and gate-level runs (run record "Long runs of a look-ahead
that takes no delivery's slot").
