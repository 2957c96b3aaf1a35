First mutant run
================

With every bench run passing, ``signoff run signoff/turbot_shp.toml --only design,bench,mutants``
was run on commit beb9c57 (7 cores, 14 minutes). The control-logic draw passed and the draw over
all modules did not::

    FAIL  mutants      1 of 2 items passed, 838 s
        fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent, 1 set aside)

Control logic: 15 of 20 caught, one proved equivalent. The survivors are listed in the next
table with the test that is missing. Each needs a better test, never a change of the design.

======  =======  =========================================================  ==================================================
Number  Draw     Mutant                                                     Missing test
======  =======  =========================================================  ==================================================
0       all      shp_sensor_cfg: counter address match stuck at 0           read of every sensor counter while it counts
3       all      shp_pairer: p queue kept time, bit 15 stuck at 0           p queue shifts across an epoch boundary
6       all      shp_watchdog: sensor 0 loss event never counted            clock stop of clk_fe0 with CLOCK_LOSS_0 read
7       all      shp_event_counter: high-half flag inverted                 counter past 65,535 (not reachable in a short run)
17      all      shp_reset_ctrl: soft-reset hold count bit inverted         soft reset held for exactly the minimum length
22      all      shp_pairer: p time bit 1 stuck at 1 in the load window     p clusters at odd times on the load-window edge
23      all      shp_pairer: load window difference bit 6 inverted          p clusters 64 to 127 units ahead of the n stream
24      all      shp_sensor_cfg: counter slice never reset                  counter read after a pin reset in mid-count
25      all      shp_sorter: n bucket 185 last-slot bit stuck at 0          four clusters in one bucket at every bucket index
29      all      shp_pairer: window age order bit stuck at 1                two-match n with entries admitted out of order
94      control  shp_sorter: read slot count stuck at 0 on start            bucket with two to four slots read at full rate
96      control  shp_sync: alive synchronizer output inverted               none visible: edge detection ignores the polarity
105     control  shp_pairer: p queue head valid stuck at 0                  p stream with a single p cluster in a quiet span
106     control  shp_pairer: n entry write enable gate stuck on             n queue full while a new n arrives
109     control  shp_merge: sensor 1 taken as numbered                      sensor 1 records waiting before its first strobe
======  =======  =========================================================  ==================================================

The "missing test" column is a reading of each mutant, not a tested claim. The mutants now run
in CI at both levels, with this miss listed as pending.

Partition
---------

``signoff run signoff/shp_sensor.toml --only design,bench,mutants`` on commit 9a71664 (6 cores,
6 minutes) drew its mutants over the partition's modules, tested through the top's bench in all
four instances::

    FAIL  mutants      1 of 2 items passed, 343 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

======  =======  =========================================================  ==================================================
Number  Draw     Mutant                                                     Missing test
======  =======  =========================================================  ==================================================
8       all      shp_sync: pair FIFO write-pointer synchronizer not reset    pin reset with records in flight in the FIFO
23      all      shp_sorter: n write-valid stuck at 1 in the high-half hit   late n cluster in the same cycle as a read start
24      all      shp_sorter: p stage valid not reset                         pin reset in the cycle a p cluster arrives
25      all      shp_sensor_cfg: read data not reset                         read of a register in the first cycle after reset
30      all      shp_clock_gate: pair FIFO gate clock inverted               FIFO entry 12 written and read in one run
91      control  shp_sorter: p write-occupied flag not reset                 pin reset in the cycle a p cluster is written
95      control  shp_sync: strobe synchronizer first stage inverted          strobe toggle checked right after a pin reset
101     control  shp_pairer: last-valid flag stuck at 1                      n stream ending with an unmatched n
108     control  shp_sorter: occupancy set stuck on for every bucket         empty buckets skipped while others are written
======  =======  =========================================================  ==================================================

Control logic: 15 of 20 caught counting the one proved equivalent, which passes.
