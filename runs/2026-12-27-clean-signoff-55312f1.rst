Clean make signoff of 55312f1
=============================

One ``make signoff`` took both levels of the RTL frozen at de85126 from a fresh clone to GDS,
through the sign-off command and the project's checks, with the flow of commit 55312f1: the flow
of the clean run of ef27a73 (run record "Clean make signoff of ef27a73"), the design step in the
last ECO round (d471379), and in each partition ECO round a resize of ``clk_fe``'s late-path and
early-leaf buffers toward 0.46 ns of skew (55312f1, Turbot-SHP specification section 5.1). The
same build gave the ``--release`` runs of release 1.0 (run record "Release 1.0").

1. The run
----------

The clone was made from commit 61aa507 and started at 05:49 with::

    make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIDE_CPUS=8-14 SIDE_JOBS=7 JOBS=8 SIGNOFF_FLAGS=--record

Commit 55312f1 was made while the partition was in detailed routing (section 2), and the clone
was brought forward to it at 06:45. A running ``make`` keeps the makefiles it read at its start,
so the ECO rounds would have run without the new step. When the detailed route ended (07:04),
the run was stopped and started again with the same command. The restart ran every stage whose
inputs' content 55312f1 changes: the new procedures are in ``flow/clock_trim.tcl``, which the
groute stage also reads, so the groute stage and the detailed route ran again. Both wrote
databases byte for byte the same as the first start's (and as the clean run of ef27a73's:
``5_1_groute.odb`` and ``5_route.odb`` have the same MD5 sums in both builds). No later stage
had run before the restart. The run is therefore the ``make signoff`` of commit 55312f1.

``wall_times.txt`` holds both start times. The phases ended at these times:

=========================================  ==========  =================================
Phase                                      Ended       Wall time
=========================================  ==========  =================================
Partition layout and views                 09:46       2 h 42 min from the restart
                                                       (3 h 57 min from 05:49)
Partition sign-off run (7 jobs)            10:28       42 min
Top layout (8 threads)                     10:28       42 min (from 09:46)
Top sign-off run (8 jobs)                  11:57       89 min (DRC 5,341 s)
Project checks beside it                   12:23       115 min (from 10:28)
Power split and generated documents        12:30       7 min
=========================================  ==========  =================================

From the restart the whole target took 5 h 25 min (6 h 40 min from the first start, 63 min of
it the repeated groute stage and detailed route). It exits with an error, since
``view-timing`` fails (section 6). Both sign-off runs pass. The partition's and top's
``--release`` runs ran beside the top's sign-off run and the checks (section 5). The top's
sign-off run took 8 minutes longer than in the clean run of ef27a73, with the release runs
beside it.

2. The clock skew step
----------------------

The clean run of ef27a73 missed the specification's ``clk_fe`` skew bound by 13 ps (0.513 ns
against 0.5 ns). On that run's final extraction the late end was p sort entries 2 and 3 (60
flip-flops at 3.04 to 3.09 ns at slow): their gates' clock pins sit at the far end of the net
``clknet_leaf_3_clk_fe``, 0.19 ns of wire and 0.39 ns of slew from a ``sg13g2_buf_16``, and the
only gate size, ``sg13g2_slgcp_1``, then takes 0.28 ns. The early end was one or two flip-flops
on each of a dozen last-level ``sg13g2_buf_16`` buffers of the register tree, joined there
beside the five leaf buffers that each one drives, at 2.58 to 2.62 ns.

After routing the tree is only resized (review finding 1). Commit 55312f1 adds two resize steps
to each partition ECO round, before its data-path steps, on the sign-off command's extraction:

- the buffers on the clock paths of flip-flops later than the earliest pin plus 0.46 ns are
  resized a step at a time in whichever direction brings the latest pin earlier (root delay
  cells left out). A ``sg13g2_buf_16`` after entry 2's gate made its branch later (3.09 to 3.14
  ns), since the gate then drives more input capacitance;
- each buffer that drives a flip-flop earlier than the latest pin less 0.46 ns, with only
  buffers and ``clk_fe`` flip-flops below it, is made one size weaker while its flip-flops stay
  20 ps earlier than the latest pin and its loads within 0.175 ns (flip-flops) and 0.30 ns
  (buffers) of slew at slow.

A trial of the last round with these steps on a copy of the ef27a73 run's ``5_3_eco`` database,
followed by ``signoff run signoff/shp_sensor.toml -j 7 --only
parasitics,electrical,slack,clocks,antenna,routing -D stage=5_4_eco``, read: ``clk_fe`` skew
0.491 ns (from 0.510 ns for the same round without the steps), mean 2.757 ns, setup +0.149 ns,
hold +0.047 ns at fast, electrical 19 of 19. The late-path step moved one buffer by 3 ps; the
early step made 16 buffers weaker, by 24 to 51 ps at their earliest flip-flop.

In this run the steps read, on each round's extraction (the flow's figures, late arrival divided
by the 1.05 derate):

=================================  ===============  =====================  =====================
Round (extraction it reads)        Range before     Late-path step         Early step
=================================  ===============  =====================  =====================
``5_2_eco`` (routed database)      2.580-3.111 ns   1 buffer, latest       32 of 41 buffers
                                   (0.531)          3.107 ns               weaker, 0.503 ns
``5_3_eco`` (after round 1)        2.601-3.062 ns   none                   none, 0.461 ns
                                   (0.461)
``5_4_eco`` (after round 2)        2.599-3.110 ns   2 buffers, latest      10 of 37 weaker,
                                   (0.511)          3.102 ns               0.505 ns
Final (sign-off run)               skew 0.4955 ns   n/a                    n/a
=================================  ===============  =====================  =====================

The late end moves between rounds by 50 ps although no round touches its wire. The net
``clknet_leaf_3_clk_fe`` keeps its routing (1,340 ohm over 19 segments in all three
extractions), but its coupling capacitance follows the data wires that each round's
incremental route lays beside it: 0.142, 0.069 and 0.119 pF of its 0.302, 0.243 and 0.282 pF
on the routed, first-round and second-round extractions. The clock nets have no wider spacing
than the data nets. The final skew, 0.4955 ns, meets the 0.5 ns bound by 4.5 ps; a clock
net rule with double spacing, or a relay ahead of entries 1 to 3's gates at global route, would
take that branch's variation away, and neither is built.

The ECO rounds read setup -0.482, -0.237 and +0.127 ns and hold -0.012, +0.010 and +0.026 ns on
the extraction at their start.

3. Partition
------------

The partition's run ends ``SIGNOFF PASS shp_sensor: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``; ``record`` wrote its 17 figures to ``runs/signoff.csv``.

======================================  ==========================  ==========================
Figure                                  Clean run of ef27a73        This run
======================================  ==========================  ==========================
Verdict                                 FAIL, 28 passed             PASS, 29 passed
                                        (electrical)
Setup WNS, func, slow / fast            +0.129 / +1.810 ns          +0.120 / +1.801 ns
Hold WNS, slow / fast                   +0.201 / +0.051 ns          +0.181 / +0.048 ns
``clk_fe`` mean / skew (sign-off)       2.755 / 0.513 ns            2.759 / 0.4955 ns
Clock pin slew at typical               128.88 ps                   127.82 ps
Worst capacitance at slow               311.7 fF                    298.2 fF
DRC (862 rules), LVS                    0, clean                    0, clean
IR drop, VDD / VSS                      0.045%                      0.045% / 0.034%
Power, workload (typical)               35.53 mW (clock 18.40)      35.35 mW (clock 18.23)
Mutants, all / control                  27 of 30 / 16 of 20         27 of 30 / 16 of 20
Coverage, lines / branches              99.55% / 98.59%             99.55% / 98.59%
======================================  ==========================  ==========================

``place12331/X`` reads 298.2 fF, 1.8 fF under its limit: the last round's design step found it
under 300 fF and left it, and that round's incremental route did not take it over.

4. Top
------

The top's run ends ``SIGNOFF PASS turbot_shp: 30 passed; not applicable: frozen, rebuilt,
faults, record``; ``levels`` reads the partition's run of this build (``build/signoff/shp_sensor/
report.json says PASS``), and ``record`` wrote its figures to ``runs/signoff.csv``.

======================================  ==========================  ==========================
Figure                                  Clean run of ef27a73        This run
======================================  ==========================  ==========================
Verdict                                 FAIL, 29 passed (levels)    PASS, 30 passed
Setup WNS, func, slow / fast            +0.124 / +3.281 ns          +0.067 / +3.195 ns
Hold WNS, slow / fast                   +0.216 / +0.051 ns          +0.103 / +0.059 ns
Clock pin slew at typical               86.45 ps                    82.70 ps
``clk_core`` mean / skew (sign-off)     5.129 / 0.337 ns            5.121 / 0.320 ns
DRC (862 rules), LVS                    0, clean                    0, clean
IR drop, VDD / VSS                      0.042%                      0.035% / 0.042%
Power, workload, partitions included    156.04 mW                   155.10 mW
Gate-level runs, mutants                24 of 24, 29 of 30          24 of 24, 29 of 30
======================================  ==========================  ==========================

The top's worst setup path at slow, +0.067 ns, is the same in flat timing (section 6).

5. Release runs
---------------

On the same build, beside the top's sign-off run and the checks, with four jobs each:

- ``signoff run signoff/shp_sensor.toml -j 4 --release --out build/signoff/shp_sensor.release``,
  10:35 to 11:18: ``SIGNOFF PASS shp_sensor: 30 passed; not applicable: frozen, rebuilt,
  levels, faults``;
- ``signoff run signoff/turbot_shp.toml -j 4 --release --out build/signoff/turbot_shp.release``,
  11:00 to 11:59: ``SIGNOFF PASS turbot_shp: 31 passed; not applicable: frozen, rebuilt,
  faults``.

Each ``record`` item compared 19 figures with those that the sign-off runs wrote, all within
their bounds. The release runs' DRC ran the kit's 862 rules without its extra rules, which the
sign-off command leaves out of a release of over 10,000 cells; the sign-off runs above ran them
and found nothing. No run checked density. The release is named in the run record "Release 1.0".

6. Project checks
-----------------

=======================  =======  ============================================================
Check                    Result   Figures
=======================  =======  ============================================================
check-floorplan          pass     partition utilization 55.99% (56 +-1)
check-floorplan-top      pass     band 180.0 um of the 550 um strip (174.2 um derived)
scan-sim                 pass     every chain of both levels
xcheck                   pass     four-state run, no unknown
random-start             pass     36 of 36 runs
stop-restart-report      pass     the three requirements; sensor 2: 0 wrong, 0 missing
flat-timing              pass     setup +0.067 ns, hold +0.048 ns; boundary hold at fast
                                  +0.161 ns into the partitions, +0.184 ns out
reset-timing             pass     every pin timed; worst recovery +3.565 ns, removal
                                  +0.429 ns
clock-report             pass     partition ``clk_fe`` 2.759 ns mean, 0.495 ns skew (0.5);
                                  every tree pin within 0.40 ns (0.398 ns, the clock pin of
                                  p sort entry 3's gate); top ``clk_core`` 5.132 / 0.354 ns;
                                  boundary window at fast 0.085 ns at most (0.15), at slow
                                  0.218 ns at most (reported)
check-tm2                pass     0 violations at either level
views                    pass     26 files
view-timing              FAIL     into the partitions, hold at slow: worst slack 0.564 ns on
                                  the views, 0.537 ns flat, 27.0 ps optimistic (20 ps)
docs                     written  outline, integration notes, recovery/removal and
                                  stop/restart documents
=======================  =======  ============================================================

``make view-timing`` fails in both modes at slow on one group: hold into the partitions, whose
worst slack reads 27.0 ps better on the views than flat (the clean run of ef27a73 read 13.6 ps
there and passed). Its other groups are within 16.3 ps. Endpoint by endpoint, 9 hold endpoints
into the partitions at slow are optimistic by more than 20 ps (up to 41.0 ps, at
``u_sensor1/cfg_valid``), and 73 of the top's hold endpoints (up to 76.3 ps, at
``g_link[0].u_link.in_record[43]``), where the partition's view times hold on its outputs with
the latest clock-to-output path. In the shift mode the four ``rst_n`` pins read setup 2.0 to
5.2 ns better, since the view's reset constraint was measured in the func mode. One known
difference between the views and flat timing is the top's clock slew at the partition's clock
pin, which the view's measurements leave out (integration notes, section 8.2); whether it
explains this group was not tested in this session. The flat worst slack there is +0.537 ns.

7. Power
--------

``make power-split`` gives the split in the next table (mW, workload at typical).

================  ==================  ==================  ==================  ==================
Group             Partition, ef27a73  Partition, 55312f1  Top, ef27a73        Top, 55312f1
================  ==================  ==================  ==================  ==================
Clock network     18.399              18.225              7.563               7.299
Registers         14.880              14.877              5.332               5.337
Logic             1.746               1.749               0.624               0.632
SRAMs             0.500               0.500               0.423               0.423
Partitions                                                142.101 (4 x)       141.405 (4 x)
Total             35.525              35.351              156.043             155.097
================  ==================  ==================  ==================  ==================

The partition's clock network lost 0.17 mW: the skew step made leaf buffers weaker (2,484
``sg13g2_buf_16`` give 17.13 mW of its 18.23 mW).

8. Not run, and open
--------------------

- ``view-timing`` fails by 7 ps (section 6). The views' hold values into the partitions and on
  their outputs are the open cause; no fix was tried.
- The ``clk_fe`` skew meets its bound by 4.5 ps (section 2), and the worst tree pin its 0.40 ns
  bound by 2 ps.
- The release runs ran beside the build's other runs with four jobs each; their DRC left out the
  kit's extra rules (section 5).
