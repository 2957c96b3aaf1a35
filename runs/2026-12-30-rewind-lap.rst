Lap of the p ring's read after a rewind
=======================================

Under light and legal load, with no stall of credits or of ``up_ready``, sensor 0 lost pairs,
sent wrong ones and counted p clusters as full (P_FULL 240 to 1,722). The fault lay in the p
sorter of f85322b, which the signed-off layout of d8df18a carries. This record gives the cause,
the fix, the test that now shows it and the build that followed.

1. Cause
--------

The p sorter's read and write pointers are 11 bits wide, a lap bit above the 10-bit ring
address. A rewind (specification section 2.2.1, the pairer taking an n cluster in passes) set
only the 10-bit read address from the pairer's retain address and kept the read's lap bit. When
the read had just wrapped past address 1,023 and the rewind went back to an address near 1,000,
the read became {1, 998} where {0, 998} was right, 1,024 entries off in the write pointer's
frame. The look-ahead counts the written clusters beyond its cluster as ``{write_lap,
ring_write} - look_address``, so it then read 1,024 too many. ``probe_next`` read the next
look-ahead cluster although it had not been written, and that entry still held the cluster of
the lap before. When it lay below the skip bound, the pass moved the read over entries that
were not there and ``ring_unread`` wrapped. The sorter then delivered stale entries as p
clusters and dropped new ones as full. The older logic compared the read position only with
itself, so the lap had not mattered before the look-ahead.

2. Fix
------

Commit bf39cc5 sets the read, lap bit included, ``held_next`` entries behind the write pointer as
it stands after the edge::

    {read_lap, ring_read} <= {write_lap, ring_write} + {10'd0, write_head} - held_next;

Its low 10 bits equal the retain address, so only the lap bit changes, and every compare of
the read's frame with the write's (``look_written``, and through it ``probe_next``, the pass and
``skip_distance``) holds across such a rewind. The n sorter's ``marker_due`` compares in the
same frames, and the n sorter never rewinds. The partition's bench passed on the change
(``signoff run signoff/shp_sensor.toml --only lock,design,bench``: 16 of 16 items), and the
long runs read as before (5 of 6, ``p_backlog_dense`` with P_FULL 42 as on f85322b).

At placement the partition's worst setup path, the release decision into
``u_sort_p.u_ram.write_en``, read -0.444 ns, against +0.017 ns in the build of d8df18a. The
clock tree stage's repair took it to +0.056 ns (+0.037 ns in that build).

3. Test
-------

Commit b416c9e adds the long run ``p_rewind_wrap``. Sensor 0 alone sends a p cluster on 97% of
its lines with T = 11 and Q = 20. Four times, one ring lap apart, a crowd of 30 p clusters lies
around an n cluster that is taken in passes, and each crowd starts when its ring address reaches
994, 997, 1,000 and 996. The read lies 18 to 20 entries beyond that address at the first rewind
and 34 at the second, so only the second rewind goes back across address 1,023. A burst of 20 n
clusters 300 lines later leaves a p backlog, which the look-ahead drains. Every pair is checked,
and P_FULL must read 0 after each drain and at the end. On the p sorter of f85322b (commit
198ceaf) the run fails with 10 errors, the first::

    ERROR at 33078.000 ns: record 248 is 0033fd5390320a14 (sensor 0, epoch 0, n time 6654), expected 0030716ce0320894 (sensor 0, epoch 0, n time 6200); 14 required records skipped
    ERROR at 33340.000 ns: response to read 0008 at ring edge 520: status 01 data 120 (00000078), expected ok and 0 to 0
    ERROR at 69820.000 ns: 21 required records never issued

and on bf39cc5 it passes. ``make long-runs`` on b416c9e read::

    FAIL  p_backlog_dense ERROR at 116700.000 ns: response to read 0008 at ring edge 2229: status 01 data 42 (0000002a), expected ok and 0 to 0
    PASS  p_rewind_wrap
    6 of 7 long runs passed in 159 s

Only the first round meets the fault on the old RTL, since the ring is broken from then on. The
crossing rests on the read distances measured on this RTL, with 5 entries of margin at the first
rewind and 6 at the second, and no check of the bench shows that a later change of the pairer
keeps them.

The sign-off bench takes at most twelve runs and holds twelve, so commit dc72037 puts two such
rounds into its ``window`` run, on sensor 1 with its own strip and PARAM, with crowds at ring
offsets 994 and 1,024 + 997. The read lay 20 and 18 entries beyond the retain address at the
first rewinds and 34 at the second, so in both rounds only the second rewind crosses address
1,023. Sensor 0's compare lags about 6,000 cycles in ``window``, and its bound holds every
other sensor's pairs in the merge meanwhile, so sensor 1's n clusters start at 67 us. The run
grows from 74.9 to 101.7 us simulated and from 190 to 646 records. Sensor 0 also sends one n
cluster without partners at 67 us, because the model holds a sensor's merge bound back by the
lag of its last n cluster. On the p sorter of f85322b ``window`` fails with 6 errors, all on
sensor 1 (P_FULL 131 at both reads, 14 pairs never issued)::

    ERROR at 89958.000 ns: record 412 is 40c2b1603e965114 (sensor 1, epoch 1, n time 8536), expected 40bdb161d8964794 (sensor 1, epoch 1, n time 7896); 14 required records skipped

and it passes on bf39cc5. The partition's bench passed with it (16 of 16 items, the 12 runs
taking 66 s in all). Through ``window`` the rewind is now in the sign-off runs' mutants,
coverage and gate-level runs, and in CI.

4. The build
------------

A fresh clone of bf39cc5 started at 16:17 with::

    make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIDE_CPUS=8-14 SIDE_JOBS=7 JOBS=8 SIGNOFF_FLAGS=--record

It was brought forward to c31783d during the partition's route, since the later commits change
tests, the model, test cases and documents, which no layout stage reads. The partition's global
route had no overflow. Its third ECO round (``5_4_eco``) stopped at 18:53 in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_27855_/X' and net '_06311_' at grid (723600, 781200): found route to 1 pins, expected 2

The make then went on and failed every later step, and it was stopped at 19:16. In the build of
d8df18a the same step had found one endpoint, the release decision into
``u_sort_p.u_ram.write_en`` at -1.083 ns in its own session, and left it unchanged with RSZ-0075
on every driver that it tried. On this RTL the first two rounds took that endpoint from -1.810 to
-1.006 ns in the session, with the sign-off extraction of each. Commit 36f03d8 takes setup out
of the partition's third round, which then repairs slew, capacitance and hold only, and leaves
setup to the last-repair stage. Only that round's stamp changed, so the make, started again at
19:19 on 36f03d8, went on from the extraction of the second round.

With setup left out, the third round added one hold buffer, and the last-repair stage and the
final stage followed. The partition's layout ended at 19:57. Its sign-off run (``signoff run
signoff/shp_sensor.toml -j 7 --record``, on 469f5ab) read::

    PASS  mutants      2 of 2 items passed, 2085 s
    PASS  drc          3 of 3 items passed, 3039 s
    SIGNOFF PASS shp_sensor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's layout ran from 19:57 to 21:07 on the new partition views. Its fourth ECO round and
the upsizing stage read the top's worst setup at slow at +0.167 ns in their own sessions, on the
sign-off command's extraction of the round before, and the upsizing stage found nothing to
upsize. The top's sign-off run (``signoff run signoff/turbot_shp.toml -j 8 --record``, on
469f5ab) ended at 22:24 and read::

    PASS  mutants      2 of 2 items passed, 2605 s
    PASS  drc          3 of 3 items passed, 4620 s
    SIGNOFF FAIL turbot_shp (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

with one endpoint at slow::

    setup/func/slow_1p08V_125C: fail -0.042021 ns (at least 0), up_ready to u_outbuf.read_ptr[10]$_DFFE_PN0P_/D; 1 of 7184 endpoints miss, by 0.04202 ns in all

The path starts at the input ``up_ready``, 4.5 ns after the clock arrival of its reference
register (``sensor_epoch[13]`` at 5.364 ns), and runs through a ``sg13g2_buf_4`` on 258 fF
(0.33 ns) and a ``sg13g2_nand3_1`` of 0.71 ns into the output buffer's read pointer. The top's
RTL did not change from d8df18a, where the top read +0.130 ns. The flow times ``up_ready``
against its own mean clock arrival of ``clk_core`` (``at_mean_arrival``), and why it read the
path about 0.21 ns better than the sign-off run was not found. Flat timing read the func corner at
slow at +0.002 ns. No ECO was made for the miss in this session, and it stands in
signoff/pending.

5. Results
----------

The next table compares the sign-off runs with those of the build of d8df18a.

==========================================  ======================  ======================
Figure                                      d8df18a                 this build
==========================================  ======================  ======================
Partition verdict                           PASS, 29 items          PASS, 29 items
Partition setup, slow / typical / fast      +0.078 / +1.470 /       +0.198 / +1.249 /
                                            +1.842 ns               +1.645 ns
Partition hold, slow / typical / fast       +0.195 / +0.094 /       +0.133 / +0.106 /
                                            +0.039 ns               +0.057 ns
Partition ``clk_fe`` mean / skew, slow      2.732 / 0.449 ns        2.617 / 0.473 ns
Partition clock pin slew, typical           135.56 ps               140.35 ps
Partition IR drop, power                    0.052%, 36.53 mW        0.048%, 35.86 mW
Partition cells (logic, registers)          29,882 / 8,609          30,103 / 8,609
Partition mutants, all / control            26 of 30 / 16 of 20     27 of 30 / 16 of 20
Partition coverage, lines / branches        99.58% / 98.71%         99.58% / 98.71%
Top verdict                                 PASS, 30 items          FAIL, 29 items passed
Top setup, slow / typical / fast            +0.130 / +2.140 /       -0.042 / +1.973 /
                                            +3.210 ns               +3.105 ns
Top hold, slow / typical / fast             +0.156 / +0.095 /       +0.162 / +0.094 /
                                            +0.050 ns               +0.051 ns
Top ``clk_core`` mean / skew, own flops     5.138 / 0.379 ns        5.109 / 0.653 ns
Top clock pin slew, typical                 104.11 ps               103.08 ps
Top IR drop, power                          0.414%, 159.95 mW       0.407%, 157.40 mW
Top mutants, all / control                  28 of 30 / 15 of 20     28 of 30 / 15 of 20
Top coverage, lines / branches              99.54% / 98.93%         99.54% / 98.93%
==========================================  ======================  ======================

The partition's worst setup path at slow is now ``u_pairer.p_queue_valid[7]`` to
``u_pairer.a_stale``. The release decision into ``u_sort_p.u_ram.write_en``, which read -1.006 ns
in the third round's own session, does not bind at sign-off. The mutant draw sets mutant 13
(``u_pairer.group_charge`` never reset) aside as proved equivalent, which the run of d8df18a
kept, and reads 27 of 30 (survivors 9, 15 and 28). Mutant 16 is caught by ``backpressure``. The ``window`` run's bench
phase leaves the coverage as it was (951 of 955 lines, 381 of 386 branches).

6. Project checks
-----------------

The layout checks ran from 21:07 to 23:01 on CPUs 8 to 14, and the power split after them. The
results are given in the next table.

==========================  ======  ===================================================================
Check                       Result  Figures
==========================  ======  ===================================================================
``check-floorplan``         pass    utilization 56.88% (976,820 um2 of cells in 1,717,189 um2)
``check-floorplan-top``     pass    channels 39.84, 39.84 and 39.84 um; band 180.0 um for 174.2 um
``check-feed-points``       pass    VDD 45 straps, 90 points; VSS 44 straps, 88 points
``xcheck``, ``scan-sim``    pass    both levels
``flat-timing``             pass    setup +0.002 ns, hold +0.051 ns
``reset-timing``            pass    recovery +2.768 ns, removal +0.246 ns
``clock-report``            fail    ``u_sensor1`` at fast: ``cfg_rdata[61]`` and ``cfg_rdata[29]`` clocked
                                    0.152 ns apart, window 0.15 ns; ``clk_fe`` 2.617 / 0.473 ns and
                                    ``clk_core`` 5.067 / 0.688 ns over 3,890 flat registers pass
``check-tm2``               pass    0 violations, 89 TopMetal2 shapes at the top, none in the partition
``check-drc-cut``           pass    0 markers in 29 cuts
``views``                   pass    26 files
``view-timing``             fail    setup into the partitions at slow 23.2 ps optimistic (2.256 ns on
                                    the views, 2.233 ns flat), func and shift, limit 20 ps
==========================  ======  ===================================================================

7. Open
-------

The top's setup miss, the clock report's window and the views' optimism are listed in
signoff/pending, and no fix was tried for them in this session. The generated documents of
``make docs`` were not copied from this build. CI passed on 420ddad (13 passed, 0 failed,
1,552 s), with the partition's mutant draw at 27 of 30.
