Clean make signoff of ef27a73
=============================

One ``make signoff`` took both levels of the RTL frozen at de85126 from a fresh clone to GDS,
through the sign-off command and the project's checks, with the flow of commit ef27a73: the
clock tree flow of the clean run of c89c41b plus the gate buffer and repeater steps at global
route (run record "Clock tree judged and repaired at global route"), and the partition timing
views with derated setup and hold tables over the input slew (Turbot-SHP specification, section
5.1). The top signs off on every item but ``levels``. The partition's run fails on one pin's
capacitance, so neither level is signed off.

1. The run
----------

The clone was made from commit 76d53be and started at 23:38 with::

    make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIDE_CPUS=8-14 SIDE_JOBS=7 JOBS=8 SIGNOFF_FLAGS=--record

The clone was brought forward to d60aae4 at 00:27 and to ef27a73 at about 00:45, while the
partition was in detailed routing. Those commits change only the abstract stage and its new
script, the top's constraints, the integration notes generator and the specification. No stage
had run whose inputs they change: the partition's abstract stage, the top's stages and both
sign-off runs all started later. The run is therefore the ``make signoff`` of commit ef27a73.
The phases ended at these times (``wall_times.txt``):

=========================================  ==========  =================================
Phase                                      Ended       Wall time
=========================================  ==========  =================================
Partition layout and views                 02:14       2 h 36 min (from 23:38)
Partition sign-off run (7 jobs)            03:07       53 min
Top layout (8 threads)                     03:15       61 min (from 02:14)
Top sign-off run (8 jobs)                  04:37       81 min (DRC 4,891 s)
Project checks beside it                   05:09       113 min (from 03:16)
Power split and generated documents        05:18       10 min
=========================================  ==========  =================================

The whole target took 5 h 40 min, against the 6 hours of the review's finding 5, and exits with
an error: neither level is signed off and the clock report fails. The RTL checks and the top's
synthesis ran beside the partition's build and added nothing to the wall time.

The top's sign-off run took 15 minutes longer than in the clean run of c89c41b, in its DRC
(4,891 s against about 3,600 s), and the project's checks 28 minutes longer, with the views and
``view-timing`` now among them. The integration notes are written with one session at a time
(``DOCS_JOBS``), 9 minutes.

2. Partition
------------

The partition's run ends ``SIGNOFF FAIL shp_sensor (not signed off): 28 passed; failed:
electrical; not applicable: frozen, rebuilt, levels, faults, record``. Its figures, against the
clean run of c89c41b, are given in the next table.

======================================  ==========================  ==========================
Figure                                  Clean run of c89c41b        This run
======================================  ==========================  ==========================
Verdict                                 PASS, 29 passed             FAIL, 28 passed (electrical)
Setup WNS, func, slow / fast            +0.061 / +1.884 ns          +0.129 / +1.810 ns
Hold WNS, slow / fast                   +0.201 / +0.043 ns          +0.201 / +0.051 ns
``clk_fe`` mean / skew (sign-off)       2.814 / 0.615 ns            2.755 / 0.513 ns
Clock pin slew at typical               138.63 ps                   128.88 ps
DRC, LVS                                0, clean                    0, clean
IR drop                                 0.045%                      0.045%
Power, workload (typical)               36.34 mW (clock 19.21)      35.53 mW (clock 18.40)
Mutants, all / control                  27 of 30 / 16 of 20         27 of 30 / 16 of 20
======================================  ==========================  ==========================

The electrical item fails on one pin in both modes at slow: ``place12331/X``, a
``sg13g2_buf_1`` that the placement stage put 473 um from its seven loads (the order selects of
p sort entries 29 to 33), drives 311.7 fF against its 300 fF limit. On the extraction after the
first ECO round the net read 296.2 fF, under the limit, so the second round's design step left
it; that round's incremental route took it to 311.1 fF, and the last round had no design step.
Commit d471379 gives the last round the design step. A trial of that round on a copy of this
run's 5_3_eco database (section 7) buffered the net.

The ``clk_fe`` tree at slow, over its 8,248 flip-flops, is given in the next table at each
point of the flow. The global route figures are the groute stage's report; the routed figures
were read by an OpenROAD session on the sign-off command's extraction, with the late arrival
divided by the 1.05 derate; the final figure is the sign-off run's.

===================================  ======  =====  =====  =====  ===================
Point                                Mean    Min    Max    Skew   Flip-flop slew max
===================================  ======  =====  =====  =====  ===================
Clock tree stage, estimate           2.724   2.522  2.887  0.365  not taken
Global route, before repair          2.815   2.603  3.219  0.615  0.846 ns
Global route, after repair           2.730   2.578  2.937  0.359  0.354 ns (tree pin)
Routed, extracted (before ECO)       2.759   2.580  3.111  0.531  0.163 ns
Final, sign-off                      2.755   n/a    n/a    0.513  n/a
===================================  ======  =====  =====  =====  ===================

The gate buffer and repeater steps took the skew at global route from 0.444 ns (clean run of
c89c41b) to 0.359 ns and the extracted skew from 0.638 to 0.531 ns before the ECO rounds; the
final skew is 0.513 ns against 0.5 ns. The late end is p sort entry 2's gated branch (its 60
latest flip-flops at 3.05 to 3.11 ns on the routed extraction), the early end the leaves of
``u_input`` and ``u_sort_n`` at 2.58 ns. Every tree pin is now within 0.40 ns at slow (0.397 ns
at the clock pin of entry 3's gate, against 0.415 ns in the clean run of c89c41b).

The ECO rounds read setup -0.482, -0.331 and +0.129 ns and hold -0.012, +0.022 and +0.033 ns
on the extraction at their start; the sign-off run reads +0.129 ns and +0.051 ns (fast).

3. Top
------

The top's run ends ``SIGNOFF FAIL turbot_shp (not signed off): 29 passed; failed: levels; not
applicable: frozen, rebuilt, faults, record``. ``levels`` fails on the partition's verdict; every
other item passes.

======================================  ==========================  ==========================
Figure                                  Clean run of c89c41b        This run
======================================  ==========================  ==========================
Setup WNS, func, slow / fast            +0.042 / +3.182 ns          +0.124 / +3.281 ns
Hold WNS, slow / fast                   +0.145 / +0.051 ns          +0.216 / +0.051 ns
Clock pin slew at typical               87.18 ps                    86.45 ps
``clk_core`` mean / skew (sign-off)     5.061 / 0.575 ns            5.129 / 0.337 ns
DRC, LVS                                0, clean (159,324)          0, clean
IR drop                                 0.034%                      0.042%
Power, workload, partitions included    158.86 mW                   156.04 mW
Gate-level runs, mutants                24 of 24, 27 of 30          24 of 24, 29 of 30
======================================  ==========================  ==========================

The top's ``clk_core`` skew fell from 0.575 to 0.337 ns. The partition's timing view had
counted the constraints' driving cell into its ``clk_core`` clock tree path (0.19 ns at slow),
so the top had clocked the partition pins that much early; the views of this run leave it out
(section 4).

4. Views
--------

The partition's timing views of this run are written by the abstract stage of ef27a73: from the
constraints without their driving cell, with each setup and hold value made a table over the
input slew from the partition's own derated timing, and with the derated arrival of the
register that the partition's constraints take as the mean written into the view's comment,
from which the top's constraints count the ``fe`` and ``clk_feN`` scan port budgets (Turbot-SHP
specification, section 5.1). On copies of the clean run of c89c41b, ``make view-timing`` had
failed with the views of that commit (into the partitions, setup 451 ps optimistic at slow) and
passed with views written by d60aae4 from the same databases (worst slack by group within 78 ps
pessimistic and 5 ps optimistic).

``make views`` wrote 26 files. ``make view-timing`` on them passes: over each group the worst
slack on the views is within 17.4 ps of flat timing at every mode and corner (into the
partitions, setup +14.8 ps and hold +13.6 ps at slow; over the top's own endpoints, setup -16.3
ps at slow). Endpoint by endpoint, the views read hold better than flat timing by more than 20 ps
at 70 of the top's endpoints at slow, by up to 76.9 ps at ``g_link[0].u_link.in_record[43]``:
the partition's view times hold on its outputs with the latest clock-to-output path. Into the
partitions, 12 hold endpoints at slow are optimistic by more than 20 ps (up to 44.2 ps, at
``u_sensor1/cfg_addr[7]``), and in the shift mode the four ``rst_n`` pins read setup better by
2.0 to 5.2 ns, since the view's reset constraint was measured in the func mode. None of these
is a worst slack of its group.

5. Project checks
-----------------

=======================  =======  ============================================================
Check                    Result   Figures
=======================  =======  ============================================================
check-floorplan          pass     partition utilization 55.99% (56 +-1)
check-floorplan-top      pass     band 180.0 um of the 550 um strip (174.2 um derived)
scan-sim                 pass     every chain of both levels
xcheck                   pass     four-state run, no unknown
random-start             pass     36 of 36 runs
stop-restart-report      pass     the three requirements
flat-timing              pass     setup +0.129 ns, hold +0.051 ns; boundary hold at fast
                                  +0.172 ns into the partitions, +0.162 ns out
reset-timing             pass     every pin timed; worst recovery +3.550 ns, removal +0.350 ns
clock-report             FAIL     partition ``clk_fe`` 2.755 ns mean, 0.513 ns skew (0.5);
                                  every tree pin within 0.40 ns (0.397 ns at most); top
                                  ``clk_core`` 5.139 / 0.373 ns passes; boundary window at
                                  fast 0.097 ns at most, passes
check-tm2                pass     0 violations at either level
views                    pass     26 files, each SDC view read back within 1 ps of its slack
view-timing              pass     worst slack by group within 17.4 ps of flat timing (20 ps)
docs                     written  outline, integration notes, recovery/removal and
                                  stop/restart documents
=======================  =======  ============================================================

6. Power
--------

``make power-split`` (now part of ``make signoff``) gives the split in the next table (mW,
workload at typical), against the clean run of c89c41b.

================  ==================  ==================  ==================  ==================
Group             Partition, c89c41b  Partition, ef27a73  Top, c89c41b        Top, ef27a73
================  ==================  ==================  ==================  ==================
Clock network     19.212              18.399              7.103               7.563
Registers         14.879              14.880              5.332               5.332
Logic             1.752               1.746               0.629               0.624
SRAMs             0.500               0.500               0.423               0.423
Partitions                                                145.371 (4 x)       142.101 (4 x)
Total             36.343              35.525              158.858             156.043
================  ==================  ==================  ==================  ==================

The partition's clock network lost 0.81 mW with 74 fewer tree cells (2,807 against 2,881);
``sg13g2_buf_16`` still gives 17.71 mW of its 18.40 mW.

7. Trial of the last round with the design step
-----------------------------------------------

After the run, the last round of commit d471379 (design, setup and hold to 0.08 ns) was run on a
copy of this run's ``5_3_eco`` database and the sign-off command's extraction of it, in a work
tree at d471379 on six cores, and then ``signoff run signoff/shp_sensor.toml --only
parasitics,electrical,slack,clocks,antenna,routing -D stage=5_4_eco`` on its result. The design
step put a ``sg13g2_buf_8`` beside ``place12331`` for its net, and the round added 11 hold
buffers. The run reads ``SIGNOFF PARTIAL shp_sensor (not signed off): 6 passed``: electrical 19
of 19, slack +0.129 / +1.810 ns setup and +0.197 / +0.053 ns hold at slow / fast, ``clk_fe``
skew 0.510 ns, antenna and routing pass. DRC, LVS and the other checks were not run on it, and
the top was not built on it.

8. Not run, and open
--------------------

- Neither level is signed off in this run: the partition's one capacitance miss, and the top's
  ``levels`` on it. The fix (d471379) has not run in a ``make signoff``.
- The partition's ``clk_fe`` skew, 0.513 ns against 0.5 ns, is the third routed attempt's
  figure (closure build 0.770 to 0.926 ns; repair at global route, 0.615 ns; gate buffers and
  repeaters, 0.513 ns), so the target stands missed under the three-attempts rule.
- No ``--release`` run was made on this build: the partition is not signed off.
