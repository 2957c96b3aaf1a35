Tests for the surviving mutants
===============================

The frozen RTL of commit de85126 left three survivors in the draw over all modules at each
level (27 of 30) and four in the draw from control logic (16 of 20). The survivors are those of
the run record "Mutants of the registered-compare sorter", where the top's mutant 28 is
numbered 29. Tests were added against
the survivors that the interface can reach, and a run was added for the ring's epoch limit of
the specification, section 10, with the reference model extended to count its drops. The RTL
is unchanged. Both levels were run before (commit 2b6e18d) and after (commit aad41db) the
change, each on 3 cores::

    signoff run signoff/turbot_shp.toml -j 3 --only lock,design,bench,mutants,coverage --out build/signoff/turbot_shp.mc
    PASS  bench        20 of 20 items passed, 226 s
            note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1620 s
            note: survivor 2 (all): rtl/shp_sorter.sv:557: u_sensor0.u_sort_n.g_after[1].age[5] stuck at 1 (Yosys's $sub, pin Y, bit 5 of 12)
            all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)

    signoff run signoff/shp_sensor.toml -j 3 --only lock,design,bench,mutants,coverage --out build/signoff/shp_sensor.mc
    PASS  bench        16 of 16 items passed, 189 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 863 s
            all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)

1. Tests added
--------------

The additions are listed in the next table with the mutants that they catch. The overflow
pattern and the resets strobes are part of the sign-off bench. The epoch_limit run is not,
because its 183 us would take the bench past its budget, and ``make long-runs`` runs it.

===========  ==============================================================  ==========================
Run          Stimulus or check added                                         Catches
===========  ==============================================================  ==========================
resets       the model gives the first ``clk_fe`` edge that samples after a  top 18 (reset hold 7 core
             pin reset from the release steps of the specification, section  cycles short on sensor 1)
             6.2. After the first pin reset in traffic every sensor sends a
             strobe on the edge before that one with an n cluster and its
             partner every 4 lines behind it, all of which must be
             discarded, after the second sensors 0, 2 and 3 do the same,
             and a third pin reset puts every sensor's first strobe on that
             edge
overflow     on every sensor, at five phases of the local time, 8 p          top 28 (``load_within``
             clusters of one unit with one n partner, six p clusters on the  reads bit 1 of the
             next units, then an n cluster and its partner at +T (time bit   arriving p time as 1)
             1 clear) on one line; the partner arrives as the n cluster
             loads and a spill slot keeps it out of the window for a cycle
epoch_limit  the output is held for 70 us, with 19 groups of 8 p and 8 n of  none of the draws; a
(long run)   one unit and 40 n without a partner in the rings, then a p and  sorter without the span
             an n burst of 100 clusters each more than an epoch later.       condition fails it
             P_FULL and N_FULL read 44 and 32 while the stages hold the
             rest, and end at 100 each
===========  ==============================================================  ==========================

The pin reset's request is held 16 core cycles from the core domain's release, which sets the
data path's release while the watchdog sees the sensor's clock within about 12 cycles. A hold 7
cycles short releases the fe side 5 core cycles early, takes the strobe on the edge before the
first that samples, and issues the pairs behind it. The first version of the run made that check
after the second pin reset only, where the clock of sensor 1 is stopped, and the sign-off draw's
mutant, which sits on sensor 1, survived it (run of commit 00dcb4a, 28 of 30 at the top). The
check was then made after the first pin reset on every sensor, and the first-edge strobes moved
to a third pin reset. The spill pattern came from a
sweep of 768 placements at the top level (distance of the n cluster, number and spacing of the
p clusters between, crowd of the group, line of the n cluster) on a copy of the RTL with the
mutant written in. It caught the mutant in 2 of them, both with the n cluster 9 units after
the group, six p clusters on consecutive units and the n cluster on the partner's line. The
hit depends on the phase of the local time against the lines, so the run places the pattern
at all five phases.

2. Checks seen to fail
----------------------

Each new check was run once on a bad input. The RTL copies were made in the build folder, and
``rtl/`` was not changed.

===============  ========================================  ================================================
Run              Bad input                                 Result
===============  ========================================  ================================================
resets           reset hold of sensor 1 decremented by 2   BENCH FAIL, 394 errors, the first ``record 850
                 per cycle (top mutant 18)                 40001207fe961e3c (sensor 1, epoch 0, n time 9)
                                                           is not expected``
resets           the same on sensor 2                      BENCH FAIL, 328 errors
overflow         arriving p time with bit 1 set in         BENCH FAIL, one pair of each sensor missing,
                 ``load_within``, all four sensors         ``record 1083 is ... (sensor 1, epoch 0, n time
                                                           13511), expected ... (sensor 0, epoch 0, n time
                                                           13456); 1 required records skipped``
epoch_limit      the sorter's span condition forced true   BENCH FAIL, ``read 0008 ... data 0, expected ok
                                                           and 44 to 44``, then pairs of n time 1350 out of
                                                           order
model unit test  the model's epoch limit removed           P_FULL and N_FULL of 0 instead of 100
===============  ========================================  ================================================

3. Results
----------

The next table compares the runs. Bench time is the sum of the 12 runs as the sign-off command
reports it, which moved by up to 1.8 s on an unchanged run between the runs, because the
machine was shared (load average 19 on 15 CPUs during the last one). The simulated time is
therefore the measure of the change: it grows by 15 us, from 2,056 to 2,071 us at each level
(resets 442 to 452 us, overflow 182 to 187 us), or 0.7%. The run of commit 00dcb4a is the
first version, whose resets run left the top's mutant 18 (section 1).

==========  ======================  =================  ============  ==========  ===========
Level       Run                     Mutants, all draw  Control draw  Bench time  Simulated
==========  ======================  =================  ============  ==========  ===========
partition   before, commit 2b6e18d  27 of 30           16 of 20      60 s        2,056 us
partition   commit 00dcb4a          27 of 30           16 of 20      52 s        2,061 us
partition   after, commit aad41db   27 of 30           16 of 20      44 s        2,071 us
top         before, commit 2b6e18d  27 of 30           16 of 20      49 s        2,056 us
top         commit 00dcb4a          28 of 30           16 of 20      40 s        2,061 us
top         after, commit aad41db   29 of 30           16 of 20      46 s        2,071 us
==========  ======================  =================  ============  ==========  ===========

Coverage is unchanged by the runs: lines and branches 99.55% and 98.59% in the partition,
99.35% and 98.68% at the top, in every run of the table.

4. Survivors left
-----------------

The survivors left after the change are listed in the next table.

==========  ======  =====================================================================
Level       Mutant  Verdict
==========  ======  =====================================================================
partition   9       Unreachable. The FIFO's write synchronizer is not reset, but
                    ``rst_n`` is held at least 100 ns (specification, section 6.3) while
                    ``clk_core`` runs (section 6.2), so at least 9 edges load it from its
                    cleared input before the reset ends.
partition   27      Unreachable at the top's ports. ``cfg_rdata`` is not reset, and the
                    top takes it only in the cycle of ``cfg_done``, which comes after an
                    access has loaded it.
partition   15      Reachable, not caught. It differs only with 5 or more markers owed
                    and an n cluster held just below the fifth boundary when the markers
                    move again. Two markers are placed before the count grows, so this
                    needs a stall of more than 6 epochs. The held clusters then lie more
                    than half the 16-bit time range behind R, and the pairer waits until R
                    has come round (section 5), so the outcome near the release is not
                    one that the specification gives, and the model cannot judge it.
top         2       Unreachable. An arriving word reaches an age of 1,536 only if R jumps
                    by 1,536 units at one edge, which needs a strobe about 460 cycles
                    early, outside the interface (a strobe is at most one cycle early or
                    late).
==========  ======  =====================================================================

The survivors of the control draw (partition 94, 98, 99 and 107, top 90, 91, 94 and 98) were
not worked on.

5. Wait after a long stall
--------------------------

A trial of the epoch limit with the output held for 7 epochs was made with a copy of the
testbench that printed the sorters' state of sensor 0 (not committed). After ``up_ready``
returned, the pairer took the 8 n clusters left in its queue and then no cluster for 55 us,
while R moved on by about 17,000 units. The n clusters still held in the ring were more than
2 epochs behind R, so the 16-bit compares of the pairer saw the p sorter's bound before them,
until R had come round. The clusters that sensor 0 sent in that time were refused as full (196
p and 200 n, counted), and no wrong pair was issued. Section 10 of the specification gives the
drops but no bound on this wait, so the model refuses traffic during it, and the epoch_limit run
holds the output for less than 2 epochs.

6. Open and not run
-------------------

The first sampling edge is exact only after a pin reset. After a soft reset the release
follows the ring frame that clears the CONTROL bit through the ring bridge, whose latency the
specification does not give in cycles, and after a clock loss section 9.6 gives a bound of 15
cycles, which the bench checks only through the first strobe after the restart.

Of the CI steps, the model unit tests (41 pass), the case check against a fresh generation,
the bench, mutant and coverage run of each level and ``make random-start`` (36 of 36 runs pass
on commit aad41db) were run, and ``make long-runs`` passed on commit 8c47066, whose
epoch_limit case is unchanged since. The whole sign-off and the gate-level runs were not run on
the new cases. No proof was run for the unreachable mutants; their verdicts rest on the
arguments above.
