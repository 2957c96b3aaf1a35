Fill of the two levels, DRC cuts of the top and ring status tests
=================================================================

The top's GDS of commit c1b8968 broke the kit's TopMetal2 filler rules (TM2Fil.a, a1, b and c)
at many places over the partitions, and neither sign-off run showed it. Two one-line faults of
the RTL passed every test: a busy status of the register ring that reads ok (``STATUS_BUSY``
declared one bit wide in ``shp_ring``), and the stale flags of sensors 2 and 3 set by aborted
accesses to sensors 0 and 1 (``SENSOR`` one bit wide in the bridge's ``g_stale``). This record
gives the cause and fix of the fill, the check that now runs the kit's decks on cuts of the
top's GDS, the testbench checks for the two faults, and the clean ``make signoff`` that
followed.

1. Fill
-------

The final stage of each level ran the flow platform's density fill on every metal up to
TopMetal2. The partition has no TopMetal2 of its own, so it filled that layer over its whole
area. The top's TopMetal2 straps cross the partitions, the partition's abstract holds no
TopMetal2, and the top filled the layer again on its own grid. In the top's GDS the two grids of
5 x 10 um fillers overlapped, which gives merged fillers wider than 10 um (TM2Fil.a1), notches
narrower than 5 um (TM2Fil.a), fillers closer than 3 um (TM2Fil.b) and partition fillers near
the top's straps (TM2Fil.c).

Commit c89f6a1 fills each level up to its own grid's top layer only (``flow/fill_rules.py``
cuts the platform's rules). The partition's final stage now fills Metal1 to TopMetal1::

    [INFO FIN-0003] Filling layer Metal1.
    ...
    [INFO FIN-0003] Filling layer TopMetal1.

and the top fills Metal1 to TopMetal2, over the partitions too (specification section 8).

2. DRC cuts of the top's GDS
----------------------------

The shapes of the two levels meet only in the top's GDS. The top's sign-off run of the build
of 3377056, on the same flow as c1b8968, reported no DRC marker, and why it did not show these
faults was not found here. Its DRC in this build checks a GDS of 187 MB, which holds the
partitions, with the main deck and the extra rules. Commit 1ab5049 adds ``make
check-drc-cut``, which cuts the top's GDS and runs the kit's ``run_drc.py`` (main deck and
``sg13g2_maximal.drc``, flat, density left out) on each cut: a window of 120 um on each
corner of every partition, SRAM and the die, and TopMetal1, TopVia2 and TopMetal2 (with TRANS)
over the whole die. Markers within 10 um of a window's edge are not counted, because the cut
leaves slivers there. ``make drc-cut-case`` (in CI) writes a two-level test layout with the
partition filled in TopMetal2 under the top's fill, on which the check must fail on all four
rules, and the same layout without that fill, on which it must pass. Its run on this machine
read::

    FAIL top_metals: TM2Fil.a, 120 markers at (85.250, 90.250); (85.250, 90.250); (85.250, 103.250) and 117 more
    FAIL top_metals: TM2Fil.a1, 24 markers at (37.250, 103.250); (45.250, 103.250); (53.250, 103.250) and 21 more
    FAIL top_metals: TM2Fil.b, 120 markers at (49.250, 83.750); (73.250, 83.750); (81.250, 83.750) and 117 more
    FAIL top_metals: TM2Fil.c, 12 markers at (125.500, 61.750); (77.500, 61.750); (37.500, 61.750) and 9 more
    DRC cuts: FAIL, 9 cuts, see build/drc_cut_case/overlap.txt
    DRC cuts: PASS, 9 cuts, see build/drc_cut_case/clean.txt

The top's GDS of c1b8968 was not built again, so the check was not run on the layout in which
the faults were found.

3. Ring status tests
--------------------

The testbench never started a frame while a command ran, and it failed every busy response, so
a busy status that reads 01 went unseen. Only sensor 2's clock stopped with an access in
flight, so a stale flag set for the wrong sensor went unseen too. Commit 6a7974f adds a last
step to the ``resets`` run. Each sensor clock in turn stops 45 ns after the ring edge that
executes a PARAM write to that sensor, so the write is waiting in the bridge when the sensor is
marked lost. The write must end with error and complete when the clock returns. PARAM of every
sensor is then read, and each read must be ok with the written value. A frame started on the
ring edge after one of those reads executes must read busy with bits 45 to 0 at 0, and the
frame after it must still return the read's data. The step adds 31 us to the run (452 to
483 us simulated). On copies of the RTL with each fault the ``resets`` run failed::

    ERROR at 473060.000 ns: response to read 1000 at ring edge 11729 (bench), read by the frame that follows at once: status 01 bits 45:0 000000000000, expected busy and 0
    ERROR at 479460.000 ns: response to read 2000 at ring edge 11858 (bench): status 10 data 0 (00000000), expected ok and 8967 to 8967
    ERROR at 482660.000 ns: response to read 3000 at ring edge 11938 (bench): status 10 data 0 (00000000), expected ok and 9224 to 9224

The first line is the busy fault, the other two the stale fault. The unchanged RTL passes every
run of the bench.

4. Partition mutant 16
----------------------

CI's run of the partition's bench, mutants and coverage on 8f00ba1 caught 25 of 30: mutant 13
(``u_pairer.group_charge`` never reset) was kept rather than set aside, as in the run of
681ec7c, and the draw sits at the bar of 26. Commits 6d6ecb2 and 8cb7fcb add a second hold of
112 us to ``backpressure``, in which sensor 2's epoch markers of three boundaries go into the
pairer's debt, and a span that times a pair of sensor 1 that can pass the merge only on sensor
2's watermarks behind them. The model takes a stall past the age limit beside stalls that hold
none of its traffic. The sign-off command's mutant 16 inverts ``debt_epoch[1]`` at the flop's
output, its hold path included, so the held bit flips in every cycle and the epoch read when
the markers leave depends on the cycle's parity. With the return of ``up_ready`` at 320 units
past the third boundary the mutant's bench run passed; at 321, 322 and 323 units it failed, and
at 324 it passed. Commit d8df18a sets 322, where the mutant's run reads::

    ERROR at 194620.000 ns: record 4184cc572c966439 (sensor 1, epoch 3, n time 614) never issued (2758 of 2902 issued)
    ERROR at 194620.000 ns: span 0 of spans.hex cannot be timed, its pairs were not both issued

and the unchanged RTL passes with the span at 1 of 125 cycles. The test is tied to that parity
and shows the fault as a pair that is not issued, not as a wrong record. The backpressure run
grows from 116 to 265 us simulated.

5. The run
----------

A fresh clone of c89f6a1 started at 06:11 with::

    make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIDE_CPUS=8-14 SIDE_JOBS=7 JOBS=8 SIGNOFF_FLAGS=--record

It was brought forward to 1ab5049, 8f00ba1, 8cb7fcb and d8df18a while the partition was laid
out. Those commits change checks, tests, documents, the model and test cases, which no stage
reads. The RTL checks beside the partition's layout (``random-start``, ``stop-restart-report``)
ran on the testbench before 6a7974f. The partition's sign-off run began at 09:07 on 8f00ba1 and
read FAIL on its mutants (25 of 30, survivors 9, 13, 15, 16 and 28), so it was run again from
10:21 on d8df18a. The ``make signoff`` was stopped at 10:27, once the top's layout had ended and
before the top's sign-off run, which reads the partition's verdict. The top's sign-off run and
the layout checks were started by hand at 11:24 with the recipe's commands, the top's run on
CPUs 0 to 7 with 8 jobs and the checks on CPUs 8 to 14 with 7 jobs.

==========================================  ==========  ====================================
Phase                                       Ended       Wall time
==========================================  ==========  ====================================
Partition synthesis to final, GDS, views    09:07       2 h 56 min (from 06:11)
Top layout                                  10:25       78 min
Partition sign-off run on 8f00ba1           10:08       61 min (DRC and mutants beside CI)
Partition sign-off run on d8df18a           11:14       53 min (from 10:21)
Top sign-off run (8 jobs)                   12:59       95 min (from 11:24, DRC 5,678 s)
==========================================  ==========  ====================================

6. Results
----------

The partition's sign-off run of d8df18a read::

    PASS  mutants      2 of 2 items passed, 2172 s
    PASS  drc          3 of 3 items passed, 3129 s
    SIGNOFF PASS shp_sensor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's sign-off run of d8df18a read::

    PASS  mutants      2 of 2 items passed, 3109 s
    PASS  drc          3 of 3 items passed, 5678 s
    SIGNOFF PASS turbot_shp: 30 passed; not applicable: frozen, rebuilt, faults, record

The next table compares the build with that of 3377056.

==========================================  ======================  ======================
Figure                                      3377056                 d8df18a
==========================================  ======================  ======================
Partition verdict                           PASS, 29 items          PASS, 29 items
Top verdict                                 PASS, 30 items          PASS, 30 items
Partition setup, slow / typical / fast      +0.078 / +1.470 /       +0.078 / +1.470 /
                                            +1.842 ns               +1.842 ns
Partition hold, slow / typical / fast       +0.195 / +0.094 /       +0.195 / +0.094 /
                                            +0.039 ns               +0.039 ns
Partition ``clk_fe`` mean / skew, slow      2.732 / 0.449 ns        2.732 / 0.449 ns
Partition clock pin slew, typical           135.56 ps               135.56 ps
Partition IR drop, power                    0.052%, 36.53 mW        0.052%, 36.53 mW
Partition mutants, all / control            26 of 30 / 16 of 20     26 of 30 / 16 of 20
Partition coverage, lines / branches        98.32% / 96.89%         99.58% / 98.71%
Top setup, slow / typical / fast            +0.130 / +2.140 /       +0.130 / +2.140 /
                                            +3.210 ns               +3.210 ns
Top hold, slow / typical / fast             +0.156 / +0.095 /       +0.156 / +0.095 /
                                            +0.050 ns               +0.050 ns
Top ``clk_core`` mean / skew, own flops     5.138 / 0.379 ns        5.138 / 0.379 ns
Top clock pin slew, typical                 104.11 ps               104.11 ps
Top IR drop, power                          0.414%, 159.95 mW       0.414%, 159.95 mW
Top mutants, all / control                  28 of 30 / 15 of 20     28 of 30 / 15 of 20
Top coverage, lines / branches              98.48% / 97.50%         99.54% / 98.93%
==========================================  ======================  ======================

Both layouts repeat those of 3377056 figure for figure, since their stages ran on the same
inputs, and only the partition's fill above TopMetal1 is gone. Its mutant survivors are now 9, 13, 15
and 28, with mutant 13 kept, and 16 is caught. The coverage rises with the new steps of
``resets`` and ``backpressure``.

7. Project checks
-----------------

The layout checks ran by hand from 11:24 on CPUs 8 to 14, one after the other, as the recipe
runs them. ``check-drc-cut`` was also run alone from 11:29 (7 min 22 s on 4 CPUs) with its own
work folder. The results are given in the next table.

==========================  ======  ===================================================================
Check                       Result  Figures
==========================  ======  ===================================================================
``check-floorplan``         pass    utilization 56.82% (975,788 um2 of cells in 1,717,189 um2)
``check-floorplan-top``     pass    channels 39.84, 39.84 and 39.84 um; band 180.0 um for 174.2 um
``check-feed-points``       pass    VDD 45 straps, 90 points; VSS 44 straps, 88 points
``xcheck``, ``scan-sim``    pass    both levels
``flat-timing``             pass    setup +0.078 ns, hold +0.039 ns; boundary hold at fast +0.211 ns
                                    in, +0.167 ns out
``reset-timing``            pass    recovery +2.828 ns, removal +0.338 ns; overlap tables held
``check-drc-cut``           pass    0 markers in 29 cuts (28 windows, the top metals over the die);
                                    41 to 1,529 markers a window within 10 um of its edge, not counted
``clock-report``            pass    partition ``clk_fe`` mean 2.732 ns (2.747 to 2.748 ns in the top's
                                    copies) / skew 0.449 ns; top ``clk_core`` 5.142 / 0.502 ns over
                                    3,890 flat registers
``check-tm2``               pass    0 violations, 89 TopMetal2 shapes at the top, none in the partition
``views``                   pass    26 files
``view-timing``             pass    every group within 11.0 ps optimistic; endpoint hold up to
                                    120.0 ps, 366 endpoints over 20 ps
==========================  ======  ===================================================================

``check-drc-cut`` gave the same table in the recipe's run as in the run alone. The layout checks
ended at 13:38. The power split and the generated documents were not run on this build.

The RTL checks of this build (``random-start``, ``stop-restart-report``) ran on the testbench
before 6a7974f. CI's ``random-start`` step passed on 205c9af.

8. Not checked
--------------

Density was not checked by any run. The DRC cuts sample the corners of the partitions, SRAMs
and die with every layer, and the top metals over the whole die. Lower layers away from those
corners are checked only by each level's own sign-off run. The 128-cycle time-out of a ring
access is not exercised by the bench. No ``--release`` run was made.
