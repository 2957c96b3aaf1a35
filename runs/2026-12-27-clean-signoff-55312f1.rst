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
Partition sign-off run (7 jobs)            10:35       49 min
Top layout (8 threads)                     10:28       42 min (from 09:46)
=========================================  ==========  =================================

The top's sign-off run, the project's checks beside it and the documents had not ended when
this record was first written (11:50); the following sections give only what had ended then.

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

4. Release run of the partition
-------------------------------

``signoff run signoff/shp_sensor.toml -j 4 --release --out build/signoff/shp_sensor.release``
on the same build, 10:35 to 11:18, beside the top's runs, reads ``SIGNOFF PASS shp_sensor: 30
passed; not applicable: frozen, rebuilt, levels, faults``. Its ``record`` item compares the
figures with those that the sign-off run wrote: 19 of 19 within their bounds. Its DRC ran the
kit's 862 rules without the extra rules, which the sign-off command leaves out of a release of
over 10,000 cells; the sign-off run above ran them.

5. Checks ended by 11:50
------------------------

=======================  =======  ============================================================
Check                    Result   Figures
=======================  =======  ============================================================
random-start             pass     36 of 36 runs
stop-restart-report      pass     sensor 2: 0 wrong, 0 missing
scan-sim                 pass     every chain of both levels
xcheck                   pass     four-state run, no unknown
flat-timing              pass     setup +0.067 ns, hold +0.048 ns; boundary hold at fast
                                  +0.161 ns into the partitions, +0.184 ns out
=======================  =======  ============================================================
