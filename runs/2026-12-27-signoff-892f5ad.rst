Make signoff of 892f5ad
=======================

``make signoff`` of commit 892f5ad, whose partition timing views take the clock ports' slew
under the constraints' driving cell (run record "Timing views with the clock ports' slew"),
resumed on the build of the clean ``make signoff`` of 55312f1 (run record "Clean make signoff of
55312f1"). Every stage whose inputs' content 892f5ad changes ran again: the partition's views,
the whole top layout, both sign-off runs and every project check. Both levels read SIGNOFF
PASS, both ``--release`` runs pass, and every project check passes, ``view-timing`` included.

1. The run
----------

The clone of the clean run of 55312f1 (a fresh clone of 61aa507, brought forward to 55312f1 and
run there) had its generated documents and ``runs/signoff.csv`` put back to the committed ones
and was brought forward to 892f5ad. At 14:15 the same command as that run's started in it::

    make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIDE_CPUS=8-14 SIDE_JOBS=7 JOBS=8 SIGNOFF_FLAGS=--record

Commit 892f5ad changes ``flow/abstract.tcl`` and ``flow/view_constraints.tcl``, adds
``flow/clock_port_slew.tcl`` and names it among the abstract stage's inputs. The partition's
layout stages kept their content stamps and did not run; its views were written again, and
the top's floorplan, which reads them, and every top stage after it ran. Both sign-off runs
read every committed file, so both ran again. The partition's final database is the one of the
run of 55312f1, and its sign-off figures are the same.

==========================================  ==========  ====================================
Phase                                       Ended       Wall time
==========================================  ==========  ====================================
Partition views (abstract stage)            14:23       7 min
Top layout (8 threads)                      15:20       58 min
Partition sign-off run (7 jobs, beside)     15:18       55 min
Top sign-off run (8 jobs)                   16:54       94 min (DRC 5,617 s)
Project checks beside it                    17:24       124 min (from 15:20)
Power split and generated documents         17:33       9 min
==========================================  ==========  ====================================

The target took 3 h 17 min and exits 0. Together with the run of 55312f1 (5 h 25 min from its
restart), every stage of commit 892f5ad has run on this build from a fresh clone. The
partition's ``--release`` run ran beside the top's layout and sign-off run with 4 jobs on the
side cores (15:18 to 16:04), and the top's with 8 jobs on the flow cores after its sign-off run
(section 5).

2. Partition
------------

``SIGNOFF PASS shp_sensor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.
Its ``record`` wrote 17 figures to ``runs/signoff.csv``, all equal to those of the run of
55312f1: setup +0.120 / +1.801 ns (slow / fast), hold +0.181 / +0.048 ns, ``clk_fe`` mean 2.759
ns and skew 0.4955 ns, clock pin slew at typical 127.82 ps, worst capacitance 298.2 fF, DRC 0,
LVS clean, IR drop 0.045%, power 35.35 mW (clock network 18.23 mW), mutants 27 of 30.

3. Top
------

``SIGNOFF PASS turbot_shp: 30 passed; not applicable: frozen, rebuilt, faults, record``;
``levels`` reads the partition's run of this build.

======================================  ==========================  ==========================
Figure                                  Run of 55312f1              This run
======================================  ==========================  ==========================
Setup WNS, func, slow / typ / fast      +0.067 / n/a / +3.195 ns    +0.088 / +2.164 / +3.254 ns
Hold WNS, slow / typ / fast             +0.103 / n/a / +0.059 ns    +0.178 / +0.078 / +0.017 ns
Clock pin slew at typical               82.70 ps                    91.19 ps
``clk_core`` mean / skew (sign-off)     5.121 / 0.320 ns            5.097 / 0.620 ns
Worst capacitance, slow                 n/a                         250 fF (300)
DRC (862 rules), LVS, antenna           0, clean, 0                 0, clean, 0
IR drop, VDD / VSS                      0.035% / 0.042%             0.042% / 0.048%
Power, workload, partitions included    155.10 mW                   154.89 mW
Gate-level runs, mutants                24 of 24, 29 of 30          24 of 24, 29 of 30
======================================  ==========================  ==========================

The ``clk_core`` figures here are taken from the sign-off run's arrivals at the 3,086 flip-flops
of the top at slow; the clock report reads 5.105 / 0.620 ns over the 3,890 registers that it
counts (section 4). The skew meets the specification's 0.8 ns but is wider than in the run of
55312f1. Its late end is ``front_record[47]``, 5.541 ns, behind three long-wire buffers
(``wire7529`` to ``wire7531``) that the clock tree stage put on the net from
``clkbuf_3_7_2_g_link[0].u_link.head_clk``; the clock tree stage already read 0.519 ns of skew
(``4_cts_clocks.rpt``), and global route 0.534 ns. The tree was rebuilt on the new views, which
give the partitions' ``clk_core`` 80 ps more latency at slow, so each partition tap now has 3
delay cells in place of 4. The 224 ``front_record`` flip-flops share the clock gate of
``g_link[0]``'s head and lie across 2.9 mm of the strip (x 1,110 to 4,032 um in the final
database), and the branch reaches ``front_record[47]`` from ``clkbuf_3_7_2`` at x 1,819 um
through buffers at x 2,165, 2,451 and 2,940 um. Whether the placement of the run of 55312f1
kept those registers closer was not checked (its top databases were replaced by this run).

Hold at fast, +0.017 ns, is at ``up_ready`` into ``u_outbuf.pipe_count[1]``, a top input
port's path; flat timing reads +0.019 ns there.

4. Project checks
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
flat-timing              pass     setup +0.088 ns, hold +0.019 ns; boundary hold at fast
                                  +0.209 ns into the partitions, +0.191 ns out
reset-timing             pass     every pin timed; worst recovery +3.566 ns, removal
                                  +0.417 ns
clock-report             pass     partition ``clk_fe`` 2.759 ns mean, 0.495 ns skew (0.5),
                                  every tree pin within 0.40 ns (0.398 ns); top ``clk_core``
                                  5.105 / 0.620 ns (5.10 +-5% / 0.80); boundary window at fast
                                  0.099 ns at most (0.15), at slow 0.217 ns at most (reported)
check-tm2                pass     0 violations at either level
views                    pass     26 files
view-timing              pass     every group within 8.2 ps optimistic (setup into the
                                  partitions at slow); hold into the partitions 35 to 90 ps
                                  pessimistic
docs                     written  outline, integration notes, recovery/removal and
                                  stop/restart documents
=======================  =======  ============================================================

``view-timing``, group by group (views less flat, ps; the same in both modes):

======  =============  =============  =============  =============
Corner  top setup      top hold       into setup     into hold
======  =============  =============  =============  =============
slow    +0.0           +0.0           +8.1           -89.8
typ     +3.0           -2.7           +4.9           -56.9
fast    +1.5           -1.4           +6.5           -34.8
======  =============  =============  =============  =============

Endpoint by endpoint, hold into the partitions is at most 1.6 ps optimistic (41.0 ps in the run
of 55312f1). Setup into the partitions has 1 or 2 endpoints over 20 ps in func (up to 27.8 ps,
``u_sensor1/scan_in[3]``). 366 of the top's hold endpoints read more than 20 ps optimistic at
each corner, up to 156.1 ps at slow (``g_link[0].u_link.in_record[43]``): the partition's view
times hold on its outputs with the latest clock-to-output path, which the short clock latency of
the old views hid in part (73 endpoints, 76.3 ps in the run of 55312f1). In shift mode the
``rst_n`` pins read setup 2.0 to 5.2 ns better, as before.

The integration notes of this build were generated with the text of commit 5204c49, which
changes only the generator's sentences on the driving cell (``make doc-integration
DOCS_RUN="the build of commit 892f5ad"``).

5. Release runs
---------------

- ``signoff run signoff/shp_sensor.toml -j 4 --release --out build/signoff/shp_sensor.release``,
  15:18 to 16:04: ``SIGNOFF PASS shp_sensor: 30 passed; not applicable: frozen, rebuilt,
  levels, faults``;
- ``signoff run signoff/turbot_shp.toml -j 8 --release --out build/signoff/turbot_shp.release``,
  17:04 to 17:49: ``SIGNOFF PASS turbot_shp: 31 passed; not applicable: frozen, rebuilt,
  faults``.

As in the run of 55312f1, the release runs' DRC runs the kit's 862 rules without its extra
rules (over 10,000 cells); the partition's sign-off run ran them and found nothing.

6. Power
--------

``make power-split`` (mW, workload at typical):

================  ==================  ==================
Group             Top, 55312f1        Top, 892f5ad
================  ==================  ==================
Clock network     7.299               7.106
Registers         5.337               5.332
Logic             0.632               0.622
SRAMs             0.423               0.423
Partitions        141.405 (4 x)       141.405 (4 x)
Total             155.097             154.889
================  ==================  ==================

The partition's split is that of the run of 55312f1 (clock network 18.225, registers 14.877,
logic 1.749, SRAMs 0.500 mW).

7. Open
-------

- The top's ``clk_core`` skew, 0.620 ns against 0.8, is 0.30 ns wider than in the run of 55312f1
  (section 3); its hold at fast is +0.017 ns.
- The views' hold on the partitions' outputs uses the latest clock-to-output path (section 4).
- The ``clk_fe`` skew meets its bound by 4.5 ps and the worst tree pin its 0.40 ns bound by 2
  ps, as in the run of 55312f1.
