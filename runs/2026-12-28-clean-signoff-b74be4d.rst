Clean make signoff of b74be4d
=============================

One ``make signoff`` from a fresh clone took both levels of the RTL of commit 8af3cd1 to GDS and
through sign-off. The RTL has the age limit of held n clusters, the p sorter's look-ahead, the
overlap SRAM's inputs from registers and the epoch marker held by an expired head (specification
sections 2.1, 2.3 and 6.1), and the top has channels of 83 sites and feed points at both ends of
its TopMetal2 straps (specification sections 7 and 8). The partition's first sign-off run failed
on ``clk_fe`` skew, clock pin slew and one data slew, which the three ECO rounds had left, and
the top's on one setup endpoint at -0.034 ns. Commit aad36fb adds a stage of last repairs on the
routed partition, and commits 1aedb64 and b74be4d a fourth ECO round and an upsizing stage for
the top. The run went on from those stages each time. The partition reads SIGNOFF OPEN on its
mutant row alone and the top SIGNOFF OPEN on ``levels`` alone, which reads the partition's
verdict.

1. The run
----------

The clone of 8af3cd1 started at 16:42 with the command of the earlier clean runs::

    make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIDE_CPUS=8-14 SIDE_JOBS=7 JOBS=8 SIGNOFF_FLAGS=--record

It was brought forward to 10a9af0 while the partition was in its ECO rounds. The commits between
add the long runs ``marker_order`` and ``p_backlog_dense``, the look-ahead's timing check in the
``pileup`` run and documents, and change no input of a layout stage. The partition's layout
ended at 18:13 and its sign-off run failed (section 2). The top's layout ended at 18:49 on those
views. The run was stopped at 18:53 in the top's sign-off run, brought forward to aad36fb and
started again with the same command at 18:55. The partition's last-repair stage, its final
database and views, its sign-off run and the whole top layout ran again. The top's sign-off run
then failed setup (section 4), and the run was stopped at 19:41, brought forward to 1aedb64
(a fourth ECO round for the top) and started again. That round changed only a pin order on the
failing path, and the sign-off command's extraction of its database still read the endpoint at
-0.044 ns, so the run was stopped at 20:01, before the top's sign-off run, brought
forward to b74be4d (the upsizing stage) and started again at 20:02. Each restart ran the
partition's sign-off run again, since it reads ``flow/flow.mk``. Every stage of b74be4d has
therefore run on this build from a fresh clone.

==========================================  ==========  ====================================
Phase                                       Ended       Wall time
==========================================  ==========  ====================================
Partition synthesis to third ECO round      18:13       1 h 31 min (from 16:42)
Partition last repairs, final, views        19:03       8 min (from 18:55)
Top layout (8 threads)                      19:29       26 min
Top fourth round, final, GDS                19:44       3 min (from 19:42)
Top upsizing stage, final, GDS              20:05       3 min (from 20:02)
Partition sign-off run (7 jobs, beside)     20:27       25 min (from 20:02)
Top sign-off run (8 jobs)                   21:02       35 min (DRC 1,990 s)
Project checks (7 jobs, beside)             21:25       58 min (from 20:27)
Power split and generated documents         21:29       4 min
==========================================  ==========  ====================================

2. Partition before the last repairs
------------------------------------

The sign-off run on the third round's database read::

    FAIL  electrical   17 of 19 items passed, 166 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst slew_buffer_019951/A 2.65 ns (at most 2.507), _18572_/Y 2.647 ns (at most 2.507)
    FAIL  clocks       14 of 16 items passed, 327 s
            fail slew/func/typ_1p20V_25C: 176.58 ps (at most 150), u_sort_p.g_entry[32].g_bit[1].u_select.data1$_DFF_PN0_/CLK; 9 of 8579 pins over
    SIGNOFF FAIL shp_sensor (not signed off): 26 passed; failed: clocks, electrical; open: mutants

Its ``clk_fe`` skew read 0.5149 ns against 0.5 ns. The third round's own balance step had read
0.517 ns and resized nothing. The arrivals on the round's extraction at slow showed three
causes.

- The latest pins, 3.15 to 3.19 ns at slow, were registers of p sort entry 16 in the west
  channel. Below the entry's clock gate, the branch's first buffer stood at y = 1,281 um, fed
  a buffer at y = 835 um, which fed two leaf buffers back at y = 1,278 um. The clock crossed
  443 um of channel twice.
- Three p sort registers were placed 536 um from their leaf buffer, a ``sg13g2_buf_16``
  already, on the far side of the p sorter's SRAM.
- An ``sg13g2_nand3_1`` drove 450 um to the first of three slew buffers, which the rounds had
  put at its one load, the far end of the wire. It has no stronger size.

The last-repair stage (``flow/eco_last.tcl``, specification section 5.1) feeds the two leaf
buffers from the branch's first buffer, gives the far registers a ``sg13g2_buf_8`` at their
centre and puts a ``sg13g2_buf_8`` beside the nand3. Its log in this run::

    clock detour clk_fe: range 2.526-3.041 ns (skew 0.515)
    clock detour clk_fe: clkbuf_3_2__f_u_sort_p.g_entry\[16\].entry_clock from clknet_2_1_0_u_sort_p.g_entry\[16\].entry_clock (442 um away) to clknet_0_u_sort_p.g_entry\[16\].entry_clock (10 um), range 2.526-2.991 ns
    clock detour clk_fe: clkbuf_3_3__f_u_sort_p.g_entry\[16\].entry_clock from clknet_2_1_0_u_sort_p.g_entry\[16\].entry_clock (454 um away) to clknet_0_u_sort_p.g_entry\[16\].entry_clock (17 um), range 2.526-2.923 ns
    far clock pins: 3 repeaters
    weak driver: _18572_/Y buffered beside it

A trial of the stage on a copy of the third round's database, judged by ``signoff run --only
parasitics,slack,clocks,electrical,antenna,routing``, passed every item before the stage was
committed.

3. Partition
------------

``SIGNOFF OPEN shp_sensor (not signed off): 28 passed; open: mutants``. The next table gives the
figures before and after the last repairs.

==========================================  ======================  ======================
Figure                                      Third round (18:49)     Final (19:29)
==========================================  ======================  ======================
Setup WNS, func, slow / typ / fast          +0.156 / +1.580 /       +0.156 / +1.580 /
                                            +1.989 ns               +1.989 ns
Hold WNS, func, slow / typ / fast           +0.189 / +0.104 /       +0.189 / +0.104 /
                                            +0.057 ns               +0.057 ns
``clk_fe`` mean / skew, slow                2.719 / 0.5149 ns       2.719 / 0.4780 ns
Clock pin slew at typical                   176.58 ps (150)         127.72 ps
Data slew at slow                           2.65 ns (2.507)         within the limit
DRC, LVS, antenna                           0, clean, 0             0, clean, 0
IR drop                                     0.066% (0.80 mV)        0.066% (0.80 mV)
Power, workload (clock network)             37.00 mW (19.25 mW)     37.00 mW (19.24 mW)
Mutants, all / control                      25 of 30 / 16 of 20     25 of 30 / 16 of 20
Lines / branches                            98.31% / 96.88%         98.31% / 96.88%
==========================================  ======================  ======================

The synthesized partition has 30,995 cells (29,862 logic cells, 8,579 registers) and its placed
utilization is 56.65% (CI run of 10a9af0). The mutant row is the pending one: survivors 9 and
30 are registers without reset that no port reaches, 15 and 16 need output stalls longer than a
run of the sign-off bench, and 24 changes the look-ahead only in a state that no run reached
(run records "Tests for the surviving mutants" and "Tests for the look-ahead mutants").

4. Top
------

The top's sign-off run on the databases of aad36fb (the third round's) read::

    FAIL  slack        38 of 39 items passed, 112 s
            fail setup/func/slow_1p08V_125C: -0.033609 ns (at least 0), up_ready to u_outbuf.read_ptr[10]$_DFFE_PN0P_/D; 1 of 7184 endpoints miss, by 0.03361 ns in all

The path runs from ``up_ready`` through the port's ``sg13g2_buf_1``, an ``sg13g2_a21oi_1`` at
0.39 ns of slew and a ``sg13g2_buf_4`` driving 254 fF into the read pointer's increment. The
third round had repaired setup from -0.065 ns on the second round's extraction, and its own
incremental route moved this path. A fourth round (1aedb64) read -0.046 ns and changed only a
pin order. The upsizing stage (b74be4d, ``flow/eco_size.tcl``) read -0.044 ns on the fourth
round's extraction and resized three cells::

    upsize: input288 sg13g2_buf_1 to sg13g2_buf_2, u_outbuf.read_ptr[10]$_DFFE_PN0P_/D -0.044 to -0.019 ns
    upsize: _05564_ sg13g2_nand2_1 to sg13g2_nand2_2, u_outbuf.read_ptr[10]$_DFFE_PN0P_/D -0.019 to 0.017 ns
    upsize: _05587_ sg13g2_a21oi_1 to sg13g2_a21oi_2, u_outbuf.read_ptr[10]$_DFFE_PN0P_/D 0.017 to 0.159 ns

``SIGNOFF OPEN turbot_shp (not signed off): 29 passed; open: levels``. ``levels`` reads the
partition's run of this build, which is OPEN on its mutant row. The figures are given in the
next table, against the sign-off run of release 1.1 (run record "Make signoff of 892f5ad").

====================================  ===========================  ===================================
Figure                                Release 1.1 (892f5ad)        This run
====================================  ===========================  ===================================
Setup WNS, func, slow / typ / fast    +0.088 / +2.164 / +3.254 ns  +0.140 / +2.109 / +3.187 ns
Hold WNS, slow / typ / fast           +0.178 / +0.078 / +0.017 ns  +0.090 / +0.080 / +0.032 ns
Clock pin slew at typical             91.19 ps                     89.23 ps
``clk_core`` mean / skew (sign-off)   5.097 / 0.620 ns             5.084 / 0.745 ns
DRC, LVS, antenna                     0, clean, 0                  0, clean, 0
IR drop, worst rail                   0.048%, no feed points       0.419% (5.03 mV), fed at strap ends
Power, workload, partitions included  154.89 mW                    161.71 mW
Gate-level runs                       24 of 24                     24 of 24
Mutants, all / control                29 of 30 / 16 of 20          28 of 30 / 15 of 20
Lines / branches                      99.35% / 98.68%              98.47% / 97.50%
====================================  ===========================  ===================================

The IR drop is now taken with the 90 VDD and 88 VSS feed points at the ends of the TopMetal2
straps (specification section 8), so it includes the drop along the straps; the estimate by
hand gave about 6.3 mV at the middle of a strap across the partitions. The ``clk_core`` skew
meets 0.8 ns with 55 ps to spare, narrower than in release 1.1. No fix was tried. The top's
surviving mutants of the 'all' draw are 2 (an age bit of the n sort stage's release decision
stuck at 1) and 28 (``load_a`` stuck at 0 in the n age compare of sensor 3).

5. Project checks
-----------------

The project's checks ran on the same build beside the top's sign-off run. ``make signoff``
exits 1, because the clock report fails. The results are given in the next table.

==========================  ===================================================================
Check                       Result
==========================  ===================================================================
``check-floorplan``         pass, 56.65%
``check-floorplan-top``     pass, band 180.0 um for 450 crossings; channels 39.84, 39.84 and
                            39.84 um
``check-feed-points``       pass, VDD 45 straps and 90 points, VSS 44 straps and 88 points
``scan-sim``, ``xcheck``    pass, pass
``random-start``            pass, 36 of 36 runs
``stop-restart-report``     pass
``flat-timing``             pass; setup +0.140 ns, hold +0.023 ns; boundary hold at fast
                            +0.253 ns in, +0.107 ns out
``reset-timing``            pass; worst recovery +3.382 ns, removal +0.385 ns; every overlap
                            table held (0 held inputs changed, 0 enables raised)
``clock-report``            FAIL: top ``clk_core`` 5.063 / 0.877 ns over 3,890 registers at
                            slow against 0.8 ns; partition ``clk_fe`` and every tree pin pass
``check-tm2``               pass
``views``                   pass, 26 files
``view-timing``             pass; every group within 8.9 ps optimistic; at the endpoints, top
                            hold at slow up to 140.8 ps optimistic (366 over 20 ps), the
                            latest clock-to-output path of the views
==========================  ===================================================================

The clock report counts the partitions' ``clk_core`` registers with the top's, on the flat
layout. Its late end is ``front_record[97]`` at 5.622 ns, 126 ps after the next register.
Below ``g_link[1]``'s head gate at x = 2,604 um the branch runs west through seven tree buffers
to x = 2,045 um and then back east through three long-wire buffers (``max_length7510``,
``wire7509``, ``wire7508``) to x = 2,780 um. No fix was tried in this run.

6. Not run
----------

No ``--release`` run was made, since ``--release`` takes no pending row and the partition's
mutant row is pending. The long runs ran on the RTL of 8af3cd1 in their own run record, not on
this build's netlists. The partition alone at ``WINDOW_DEPTH`` 24 was not run.

