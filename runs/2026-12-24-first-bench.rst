First testbench runs on the full RTL
====================================

The first run of ``signoff run signoff/turbot_shp.toml --only lock,design,bench`` on the full
RTL (commit 643a369 with the partition edits of that hour) passed six of nine runs::

    FAIL  bench        14 of 17 items passed, 32 s
        fail run/test=resets: BENCH FAIL 19 errors
        fail run/test=epoch: BENCH FAIL 10 errors
        fail run/test=skew: BENCH FAIL 37 errors
    figures: bench_pairs_per_kcycle=996.1 bench_single_pairs_per_kcycle=999.4 bench_n_per_kcycle=1000

In ``epoch`` and ``skew`` sensor 1 dropped clusters as sorter overruns (P_OVERRUN 37 and 83
where the model expected 0). Both cases asked for more than one pair per cycle from one
partition for longer than its 20 cycles of n-sorter slack: ``epoch`` ran 200 cycles of one and
two matches per n while sensor 3's strobes were late, and ``skew`` loaded the merge at 0.996
pairs per cycle, so the backlog from the 64-unit offset never drained. The cases were
unrealizable for the architecture, not the RTL at fault.

The model gained a realizability check (a compare started more than 12 cycles late, an accepted
cluster less than 48 units from the lap limit, or more than 20 of a sensor's 24 FIFO and link
entries in use refuses the case), and the cases were regenerated at window depth 8 (commit
d27b37b). The ring's first-frame rule was aligned with the specification (commit 381b1f6).

============  ================  ===============
Run           Before (643a369)  After (d27b37b)
============  ================  ===============
workload      pass              pass
single        pass              pass
stop_fe2      pass              pass
resets        fail, 19 errors   fail, 1 error
epoch         fail, 10 errors   pass
backpressure  pass              pass
skew          fail, 37 errors   pass
overlap       pass              pass
overflow      pass              pass
============  ================  ===============

The remaining ``resets`` error is a STATUS read after every sensor was held in soft reset: all
four sensors read as numbered although no strobe came after the release.
