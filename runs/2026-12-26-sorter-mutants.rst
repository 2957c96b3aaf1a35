Mutants of the registered-compare sorter
========================================

The sorter that compares each word a cycle before it is placed (commit 9df1dc7) draws new
mutants, and the cases of commit 6c6394c caught 25 of 30 of the draw over all modules at each
level, against the bar of 26 (CI run of 9df1dc7). Three runs were extended without a change of
the RTL, and both levels were run again on the RTL of commit 221dfac with the cases of commit
b202772, on 6 cores each::

    signoff run signoff/shp_sensor.toml -j 6 --only lock,design,bench,mutants,coverage
    PASS  mutants      2 of 2 items passed, 586 s
            all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent); control 80 %, 16 of 20
    PASS  coverage     lines 99.544 % (874 of 878), branches 98.575 % (346 of 351)

    signoff run signoff/turbot_shp.toml -j 6 --only lock,design,bench,mutants,coverage
    PASS  mutants      2 of 2 items passed, 1057 s
            all 90 % (at least 85), 27 of 30 caught; control 80 %, 16 of 20
    PASS  coverage     lines 99.353 % (1229 of 1237), branches 98.669 % (519 of 526)

1. Stimulus added
-----------------

The additions are listed in the next table with the mutants that they catch.

=========  ==============================================================  ======================================
Run        Stimulus added                                                  Caught
=========  ==============================================================  ======================================
window     59 n clusters 4 units ahead of local time fill the n sort       partition 4 (entry 59, time bit 7)
           stage, and one n 30 units behind is placed among them
window     67 crowded n clusters leave the compare about 6,000 cycles      partition 20 (``after_span[14]``)
           behind; 12 n clusters wait in the ring while an n exactly at
           R arrives with the stage empty
stop_fe2   the line between the two equal stamps of each probe is left     top 24, control 100 and 103 (entry
           empty, so the second meets the first inside the sort stage      compare of equal even stamps)
overlap    sensor 2 sends 600 late p clusters, and P_LATE is read while    top 0 (counter read ignoring a
           a carry into its second byte is on its way                      pending carry)
=========  ==============================================================  ======================================

The window run now holds an n cluster in the sort stage while the n ring spans more than an
epoch, the limit of section 10 of the specification, and releases it before it expires. The
late n cluster arrives 5,470 cycles after the first lagging compare. On the RTL the run catches
partition mutant 20 for arrival times between about 5,180 and 5,760 cycles, and below about
5,175 cycles the correct design counts an N_FULL drop, so this margin is narrow. The catch of top
mutant 0 depends on one exact cycle (``LATE_SHIFT`` in the generator), so a change of the
overlap run's clocks or ring timing can lose that catch without failing the run.

2. Survivors
------------

==========  ==========  =====================================================================
Level       Mutant      Why no run catches it
==========  ==========  =====================================================================
partition   9           the FIFO's write synchronizer is not reset, but ``clk_core`` runs
                        through every reset and clears it at its first edge
partition   25          ``cfg_rdata`` is not reset, and is read only with ``cfg_done``
partition   15          differs only with 5 or more epoch markers owed, which needs the
                        marker's read side held for more than 4 epochs (over 200 us)
top         2           an arriving word reaches an age of 1,536 only if R jumps by 1,536
                        units at one edge, which needs a strobe about 460 cycles early,
                        outside the interface
top         18          the reset hold is about 7 core cycles shorter, inside the margins
                        that the model keeps around reset edges
top         29          needs the partner at T with time bit 1 clear to reach queue
                        position 0 to 2 in the cycle the n cluster is loaded, with admission
                        blocked by a spill slot; a random search over 8 dense patterns did
                        not reach it
==========  ==========  =====================================================================

The bench took 59 s at the partition and 67 s at the top in these runs, on a machine shared with
a physical build; the cases add 7 us of simulated time (811 to 818 us), all in the window run.
