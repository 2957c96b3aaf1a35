Second mutant run
=================

The first mutant run left ten survivors in the draw over all modules of the top and five in that
of the partition. The testbench and three of its cases were extended against them, without a
change of the RTL, and both levels were run again on commit 78ad4ea (4 cores each, 17 minutes
for the top and 7 for the partition)::

    signoff run signoff/turbot_shp.toml -j 4 --only lock,design,bench,mutants
    FAIL  mutants      2 of 3 items passed, 1000 s
            fail pending/all: nothing fails under the pending row turbot_shp:mutants:all: remove the row

    signoff run signoff/shp_sensor.toml -j 4 --only lock,design,bench,mutants
    OPEN  mutants      1 of 2 items passed, 421 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The top now passes both draws. Its only failing item is the pending row of the first run, which
must be removed. The partition still misses the draw over all modules by one mutant.

1. Tests added
--------------

The additions are listed in the next table with the survivors that they catch. Every bench run
passes at both levels, and the nine runs simulate in 15.5 s together.

=========  ==============================================================  =============================
Run        Stimulus or check added                                         Survivors caught (top)
=========  ==============================================================  =============================
resets     after the pin-reset sweep, N_RETIRED and PAIRS of every sensor  24 (counter slice reset)
           read as 0, with 270 late and 270 overrun clusters per side of
           sensor 3 before it, so every drop counter passes one byte
resets     four clock stops per sensor, each one fe cycle longer than the  7 (loss event of sensor 0),
           one before, and CLOCK_LOSS_N read as 4                          8 (carry flag of CLOCK_LOSS_1)
epoch      a third strobe, sensor 2 at full rate across the second         3 (p queue epoch bit)
           boundary, p clusters queued behind the window in epoch 2
overflow   on sensor 3, the window crowding of sensor 0, queued partners,  25 (last slot of bucket 185),
           an n compared 12 cycles late, partners at T, and three or four  29 (window age flag),
           n in every sorter bucket                                        105 (p queue head valid)
stop_fe2   clk_fe2 back 65 cycles before its next strobe, STATUS read      none (stop and restart report)
           after that strobe, STOP_RESTART lines in the log
=========  ==============================================================  =============================

The loss events fall on one core cycle parity as long as the alive toggle keeps its phase,
because it changes every second fe cycle. The inverted carry flag of mutant 8 shows only on the
other parity, so two stops of equal length never caught it.

2. Results
----------

The next table compares the two runs.

==========  ========  =====================  ===================  =====================
Level       Draw      First run              This run             Bar
==========  ========  =====================  ===================  =====================
turbot_shp  all       20 of 30 (beb9c57)     26 of 30 (78ad4ea)   26 of 30
turbot_shp  control   15 of 20 (beb9c57)     16 of 20 (78ad4ea)   14 of 20
shp_sensor  all       25 of 30 (9a71664)     25 of 30 (78ad4ea)   26 of 30
shp_sensor  control   16 of 20 (9a71664)     16 of 20 (78ad4ea)   14 of 20
==========  ========  =====================  ===================  =====================

Coverage was measured on the same commit and is unchanged by the additions: 99.3% of lines and
98.0% of branches at the top, 99.8% and 97.9% in the partition, against 90% each. No exclusion
is needed. The uncovered branches are the test-mode reset selects, the high half of the event
counters, a read that waits for a counter carry and three sorter conditions.

3. Survivors
------------

The survivors of this run are listed in the next table. Those of the partition are drawn in
``u_sensor0`` and tested through the top, whose ports do not show them.

==========  ======  =======  ====================================================  ==================================================
Level       Number  Draw     Mutant                                                Reason
==========  ======  =======  ====================================================  ==================================================
turbot_shp  0       all      counter read of sensor 2 never waits for a carry      a read must meet the one cycle of carry in 256
turbot_shp  17      all      reset hold of sensor 2 counts down by two             release only 2 to 6 cycles earlier, inside the
                                                                                   model's margin around every reset edge
turbot_shp  22      all      arriving p time bit 1 read as 1 in the admission      needs a partner at T arriving as third in queue in
                             flag of sensor 3                                      the cycle its n is loaded; not reached
turbot_shp  23      all      window entry 0 misjudged 64 units ahead in the        needs two admissions in the load cycle with far
                             admission flag of sensor 3                            entries already waiting; not reached
turbot_shp  94      control  p sorter slot count of sensor 2 loses bit 0 while     needs the p queue full in the middle of a bucket;
                             held                                                  not reached
turbot_shp  96      control  alive synchronizer output of watchdog 2 inverted      one edge seen early after the pin reset, hidden
                                                                                   by the 16-cycle hold
turbot_shp  106     control  n queue entry 2 of sensor 3 written while idle        needs the n queue full, more than the model's
                                                                                   12 cycles of compare delay
turbot_shp  109     control  sensor 1 taken as numbered by the merge               needs records of sensor 1 before its numbering
shp_sensor  8       all      pair FIFO write-pointer synchronizer not reset        clk_core runs through every reset and clears it
shp_sensor  23      all      n sorter write-hit flag without its valid             an idle word only matches at an epoch crossing,
                                                                                   where the n sorter moves by its marker
shp_sensor  24      all      p sorter input stage valid not reset                  cleared by clk_fe before the data path leaves
                                                                                   reset
shp_sensor  25      all      configuration read data not reset                     the top takes cfg_rdata only with cfg_done
shp_sensor  30      all      pair FIFO entry 12 clocked on the falling edge        the entry is read no earlier than two cycles later
shp_sensor  91      control  p sorter write-occupied flag not reset                as number 24
shp_sensor  95      control  epoch strobe synchronizer inverted                    not analysed
shp_sensor  101     control  pairer last-valid flag stuck at 1                     not analysed
shp_sensor  108     control  p sorter last slot written for every bucket           not analysed
==========  ======  =======  ====================================================  ==================================================

The partition's five survivors of the draw over all modules change nothing that reaches its
ports while its clocks run, or change a port that the top reads only with a strobe. A bench of
the partition alone, which the sign-off configuration does not have, would be needed for the
reset and read-data mutants. The miss stays listed as pending.

Mutants 22 and 23 were worked through with probes in a separate simulation of the RTL: the
admission flags that they corrupt are read in the cycle after an n is loaded, and in every
pattern tried within the model's limits the queue did not hold the required entries in that
cycle. The p clusters 64 units ahead of an n were reached (the ``overflow`` run's late compare),
but with one admission in the load cycle instead of two.

4. Third run
------------

The partition's five survivors were worked through again against the interface specification.
Four of them cannot show at the partition's ports in mode ``func``, and one needs a statement
that the documents do not make:

* Mutants 8 and 24 take the reset off a flop whose input is itself reset. Every data-path
  reset, a pin reset given while the clock is stopped included, holds for at least one edge of
  that flop's clock, and that edge clears the flop. Only ``test_mode``, which releases the data
  path straight from ``rst_n``, would show them.
* Mutant 30 writes FIFO entry 12 half a cycle early, with the data and enable of the same
  cycle, and the entry is read no earlier than two cycles later.
* Mutant 25 keeps ``cfg_rdata`` through the pin reset. The port is specified only in the cycle
  of ``cfg_done``, so a check of its value after reset needs a reset value in the interface
  specification.

Mutant 23 can be caught. The interface specification says that a word with its valid low is
ignored, so an idle word may carry any value. Without its valid, the n sorter's write-hit flag
takes an idle word whose time stamp falls in the group after the read position for a cluster
being written there, and holds the read position. That group is only exposed while the read
position lags the read limit, because the limit moves 16 units every 5 cycles and otherwise
carries the read position across each group boundary exactly. The ``single`` run therefore ends
with an n cluster 13 units into a group and one p cluster per line. From the n cluster on, the
idle n words carry the time stamp of the next group's first unit, until 60 cycles after the
n cluster is read. With the mutant the n read position stops there, the p clusters wait behind
the n stream's bound, and sensor 0 counts p overruns::

    ERROR at 59020.000 ns: response to read 0007 at ring edge 1315 (bench): status 01 data 26 (0000001a), expected ok and 0 to 0
    BENCH FAIL 1 errors

Only ``model/gen_cases.py`` and the ``single`` case changed, at commit 5fbfd63. The RTL, the
testbench and the sign-off configuration are those of commit 78ad4ea. Both levels were run again
on 3 cores, and the nine runs simulate in 19.4 s together::

    signoff run signoff/shp_sensor.toml -j 3 --only lock,design,bench,mutants
    FAIL  mutants      2 of 3 items passed, 581 s
            fail pending/all: nothing fails under the pending row shp_sensor:mutants:all: remove the row

    signoff run signoff/turbot_shp.toml -j 3 --only lock,design,bench,mutants
    PASS  mutants      2 of 2 items passed, 1273 s

The partition's row in ``signoff/pending`` is removed, and the partition's run on the commit
that removes it passes::

    PASS  mutants      2 of 2 items passed, 572 s

The next table compares the runs.

==========  ========  =====================  =====================  =====================
Level       Draw      Second run             This run               Bar
==========  ========  =====================  =====================  =====================
turbot_shp  all       26 of 30 (78ad4ea)     26 of 30 (5fbfd63)     26 of 30
turbot_shp  control   16 of 20 (78ad4ea)     16 of 20 (5fbfd63)     14 of 20
shp_sensor  all       25 of 30 (78ad4ea)     26 of 30 (5fbfd63)     26 of 30
shp_sensor  control   16 of 20 (78ad4ea)     16 of 20 (5fbfd63)     14 of 20
==========  ========  =====================  =====================  =====================

The partition's draw is the one of commit 78ad4ea, mutant for mutant, as the RTL is unchanged.
Only the verdict of mutant 13 (pairer group charge not reset) differs. The analysis that set it
aside at commit 78ad4ea stopped at its time limit in this run, so it stays a survivor and mutant
30 is not drawn in its place. The figure is 26 of 30 either way.

The partition's survivors are now 8, 13, 24 and 25 in the draw over all modules and 91, 95, 101
and 108 in control logic. The top's draw and every verdict in it are those of commit 78ad4ea,
so its survivors remain those of section 3 (0, 17, 22 and 23, and 94, 96, 106 and 109).
