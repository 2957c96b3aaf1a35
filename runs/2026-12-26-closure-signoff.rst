Clean make signoff of the closure flow
======================================

One ``make signoff`` took both levels of the RTL frozen at de85126 from a fresh clone to GDS,
through the sign-off command and through the project's checks, with the flow of the closure
review: clock wires on Metal4 and Metal5, the clock tree repaired at global route, three
data-path ECO rounds and matched partition taps (run record "Clock tree judged and repaired at
global route"). The repeater step and the gate buffers added to the flow later are not in it.

1. The run
----------

The clone was made from commit 61a20f5 and started at 17:22 with::

    make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIDE_CPUS=8-11 SIDE_JOBS=4 JOBS=8 SIGNOFF_FLAGS=--record

At 20:04, with the partition's layout and views done and its sign-off run two minutes in, the
run was stopped and started again with ``SIDE_CPUS=8-14 SIDE_JOBS=7``, once three cores had
come free. It resumed at the partition's sign-off run: no flow stage ran again. Two commits were
made in the clone at that point, each changing ``signoff/pending`` only:

- 2f4a745 removed the partition's two hold rows, before its sign-off run started again. A run
  of ``slack``, ``clocks`` and ``electrical`` on the fourth ECO round's database had passed
  every item but those rows, which the command fails when nothing is left under them.
- c89c41b removed the top's ``levels`` row, during the partition's run and before the top's.
  The partition's run reads no row of the top.

The run is therefore the ``make signoff`` of commit c89c41b: a fresh clone of that commit builds
the same stages from the same inputs. The phases ended at these times (``wall_times.txt``):

=========================================  ==========  =================================
Phase                                      Ended       Wall time
=========================================  ==========  =================================
Partition layout and views                 20:02       2 h 40 min (from 17:22)
Partition sign-off run (7 jobs)            20:57       53 min (from 20:04)
Top layout (8 threads)                     21:03       59 min (from 20:04)
Top sign-off run (8 jobs)                  22:09       66 min
Project checks beside it                   22:28       85 min (from 21:03)
Generated documents                        22:28       5 s
=========================================  ==========  =================================

The partition took 3 h 35 min from the clone to its sign-off verdict, the top 4 h 47 min and
the whole target 5 h 05 min, less the two minutes lost at the restart. ``make signoff`` exits
with an error, since the clock report fails. The RTL checks and the top's synthesis ran beside the
partition's build and added nothing to the wall time.

2. Partition
------------

The partition's run ends ``SIGNOFF PASS shp_sensor: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. Its figures, against the closure build's last partition
run, are given in the next table.

======================================  ==========================  ==========================
Figure                                  Closure build (8ef6a74)     This run
======================================  ==========================  ==========================
Setup WNS, func, slow / fast            +0.120 / +1.600 ns          +0.061 / +1.884 ns
Hold WNS, slow / fast                   +0.165 / -0.088 ns          +0.201 / +0.043 ns
Clock pin slew at typical               passes                      138.63 ps (limit 150)
Electrical, DRC, LVS                    pass, 0, clean              pass, 0, clean
IR drop                                 0.041%                      0.045%
Power, workload (typical)               36.55 mW                    36.34 mW
LVS instances compared                  105,796                     105,876
Mutants, all / control                  27 of 30 / 16 of 20         27 of 30 / 16 of 20
======================================  ==========================  ==========================

The ``clk_fe`` tree at slow, over its 8,248 flip-flops, is given in the next table at each
point of the flow. The figures were read by OpenROAD sessions on the clone's databases, with
the placement estimate, the global route's parasitics and the sign-off command's extraction.

===================================  ======  =====  =====  =====  ===================
Point                                Mean    Min    Max    Skew   Flip-flop slew max
===================================  ======  =====  =====  =====  ===================
Clock tree stage, estimate           2.724   2.522  2.887  0.365  not taken
Global route, before repair          2.815   2.603  3.219  0.615  0.846 ns
Global route, after repair           2.771   2.578  3.022  0.444  0.178 ns
Routed, extracted (before ECO)       2.821   2.594  3.233  0.638  0.177 ns
Final, extracted                     2.814   2.596  3.211  0.615  0.177 ns
===================================  ======  =====  =====  =====  ===================

The mean meets 2.7 ns +-5% and the tree stays within 0.04 ns of its global-route mean, but the
skew grew from 0.444 to 0.638 ns between the global route and the extraction. The growth is at p
sort stage entries 1 to 7, whose weak clock gates drive long wires (run record "Clock tree
judged and repaired at global route", section 4). The sign-off command's ``clocks`` item, which
bounds the skew over each port's registers, passes; the specification's 0.5 ns over all
flip-flops is held by the clock report (section 4).

The three ECO rounds repaired setup from -0.594 ns on the routed extraction to +0.066 ns after
the first round and +0.061 ns after the third; hold read +0.011, -0.011 and +0.047 ns on the
extraction before the first, second and third round, and +0.043 ns after the third, which
repaired it to 0.08 ns on the estimate. The third round's own incremental route took 0.037 ns of
that margin.

``signoff run signoff/shp_sensor.toml -j 4 --release`` on the same build, with its own output
folder, reads ``SIGNOFF PASS shp_sensor: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, and the top's ``SIGNOFF PASS turbot_shp: 31 passed; not applicable: frozen, rebuilt,
faults``. Its ``record`` item compares the run's figures with those that the sign-off run wrote
with ``--record`` and passes all 19.

3. Top
------

The top's run ends ``SIGNOFF PASS turbot_shp: 30 passed; not applicable: frozen, rebuilt,
faults, record``, with ``levels`` passing on the partition's verdict. Its figures are given in
the next table.

======================================  ==========================  ==========================
Figure                                  Closure build (691c6b9)     This run
======================================  ==========================  ==========================
Setup WNS, func, slow / fast            +0.080 / +3.346 ns          +0.042 / +3.182 ns
Hold WNS, slow / fast                   +0.149 / +0.059 ns          +0.145 / +0.051 ns
Clock pin slew at typical               98.2 ps                     87.18 ps
``clk_core`` mean / skew (sign-off)     5.104 ns                    5.061 / 0.575 ns
DRC, LVS                                0, clean (159,474)          0, clean (159,324)
IR drop                                 0.054%                      0.034%
Power, workload, partitions included    160.0 mW                    158.86 mW
Gate-level runs, mutants                24 of 24, 27 of 30          24 of 24, 27 of 30
======================================  ==========================  ==========================

The top's ``clk_core`` read 5.079 ns of mean and 0.610 ns of skew at the clock tree stage, 5.191
ns and 0.608 ns at global route, and 5.437 ns of mean on the routed extraction, which the first
ECO round's root delay swap took to 5.067 ns. The partition pins' window read 0.048 ns at slow
and 0.020 ns at fast at the clock tree stage and 0.080 and 0.034 ns at global route.

4. Project checks
-----------------

The project's checks ran in the same build, the layout checks beside the top's sign-off run on
the partition's sign-off output and an extraction of the top of their own (``make
check-inputs``).

=======================  =======  ============================================================
Check                    Result   Figures
=======================  =======  ============================================================
check-floorplan          pass     partition utilization 55.99% (56 +-1)
check-floorplan-top      pass     band 180.0 um of the 550 um strip (174.2 um derived)
scan-sim                 pass     every chain of both levels
xcheck                   pass     four-state run, no unknown
random-start             pass     36 of 36 runs
stop-restart-report      pass     the three requirements
flat-timing              pass     setup +0.051 ns, hold +0.043 ns; boundary hold at fast
                                  +0.211 ns into the partitions, +0.093 ns out
reset-timing             pass     every pin timed; worst recovery +3.677 ns, removal +0.335 ns
clock-report             FAIL     partition ``clk_fe`` 2.814 ns mean, 0.615 ns skew (0.5);
                                  2 tree pins at 0.415 ns (0.40), the clock pins of entry 3's
                                  gate in the partition; top ``clk_core`` 5.053 / 0.671 ns
                                  passes; boundary window at fast 0.122 ns at most, passes
check-tm2                pass     0 violations at either level
views                    pass     22 files, each SDC view read back within 1 ps of its slack
docs                     written  outline, recovery/removal and stop/restart documents
=======================  =======  ============================================================

The three documents were written again from this build's reports and databases with the
generators of the current commit, which name this run as their source.

5. Power
--------

``scripts/power_split.py`` on the two sign-off runs' power tables, run by hand after them, gives
the split in the next table (mW, workload at typical). The clean sign-off of commit 1fdc2a5 is
given beside the partition (run record "Workload power of the clean and closure builds").

================  ==================  ==================  ==================
Group             Partition, 1fdc2a5  Partition, c89c41b  Top, c89c41b
================  ==================  ==================  ==================
Clock network     14.836              19.212              7.103
Registers         14.427              14.879              5.332
Logic             1.800               1.752               0.629
SRAMs             0.500               0.500               0.423
Partitions                                                145.371 (4 x)
Total             31.564              36.343              158.858
================  ==================  ==================  ==================

The partition's rise of 4.78 mW over 1fdc2a5 is that of the closure build: 4.38 mW in the clock
network, whose tree is built of ``sg13g2_buf_16`` (2,528 of its 2,881 cells, 17.76 mW), and
0.45 mW in the registers, where the sort stage's valid bits moved onto the free-running
``clk_fe``.

The routed pictures ``doc/figures/shp_sensor_routed.png`` and ``doc/figures/turbot_shp_routed.png``
were drawn from this build's last ECO round by ``flow/image_routed.tcl``, run by hand in the
clone after the sign-off runs.

6. Not run, and open
--------------------

- The run's commit predates the per-corner SDC views of the top, ``make view-timing``, ``make
  power-split`` in ``make signoff`` and the generated integration notes. Its views are those of
  the copy rule of one SDC a mode, the power split above was run by hand, and the integration
  notes were not written again from this build.
- ``make views view-timing`` of commit de42bd1 was run afterwards in a work tree on copies of
  this build's final databases, partition views and sign-off output, with the flow stages held
  back (``make -o``). Over the top's own endpoints the views come within 9 ps of flat timing,
  and every hold figure is pessimistic or equal; on the paths into the partitions the views read
  setup 451 ps (slow), 284 ps (typical) and 211 ps (fast) better than flat timing, so
  ``view-timing`` fails at every mode and corner. The partition's Liberty views carry no derates
  and constant setup and hold values (Turbot-SHP integration notes, section 8.3).
- The partition's ``clk_fe`` skew (0.615 ns) and two tree pins (0.415 ns) miss the
  specification. The repeater and gate buffer steps added after the run (run record "Clock tree
  judged and repaired at global route", sections 2 and 4) aim at the second and at part of the
  first; neither has been routed.
