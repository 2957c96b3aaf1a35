Long runs of an early epoch marker and a dense p backlog
========================================================

Two faults of the RTL of cff5834 are shown by two new long runs, ``marker_order`` and
``p_backlog_dense``. Their expected output comes from the reference model with its rules
unchanged. Both runs were made on the RTL of cff5834, built as ``make long-runs`` builds it,
with Verilator on 6 cores::

    taskset -c 8-13 python3 scripts/long_runs.py --jobs 5
    PASS  epoch_limit
    PASS  long_stall
    PASS  p_backlog
    FAIL  marker_order    ERROR at 130618.000 ns: record 1057 017e8404c6321e3c (sensor 0, epoch 2, n time 16194) is not expected at or after 0006f2097c321e3c (sensor 0, epoch 0, n time 889)
    FAIL  p_backlog_dense ERROR at 100238.000 ns: record 1297 is 00db8a6680320b14 (sensor 0, epoch 1, n time 11717), expected 00db8bc4bc320c94 (sensor 0, epoch 1, n time 11717); 3 required records skipped
    3 of 5 long runs passed in 92 s

The five runs take 92 s of wall time together, the build included. Each of the two new runs
takes about 3 s of simulation.

1. Epoch marker ahead of n clusters below the boundary
------------------------------------------------------

The n sorter must send the marker of a boundary B only once no cluster below B is left
undelivered. In ``marker_order`` the output is held from the first strobe, with T = 8,
Q = 127 and three n strips whose overlap entries take every centroid. Sixteen groups of 8 p
and 8 n clusters of one time unit and then 200 single pairs, 9 or 10 units apart, fill the
output path, and the held n clusters reach the age limit. Forty n clusters at 9,000 to 9,039
wait behind them, so the n ring spans more than an epoch once the held clusters are gone. Then
14 n clusters at 31,218 to 31,231 reach the sort stage's drop age of 1,536 units just as R
passes 32,768, with 10 n clusters at 32,368 to 32,638, each with a p partner, behind them.
Five more pairs follow at 32,808 to 32,848, and ``up_ready`` returns when R passes 32,828.

The pairs that fill the output path where the pairer may stop are single pairs, because the
model refuses a count by drops in which an uncertain record shares a cluster with another.
There are 40 waiting n clusters rather than 20, so that the n ring keeps some of them for
every stop that the model allows (up to 24 n clusters in flight to the pairer). On the RTL
the n queue takes 12 and the ring keeps 28.

The bench lines of the run are the following::

    ERROR at 130618.000 ns: record 1057 017e8404c6321e3c (sensor 0, epoch 2, n time 16194) is not expected at or after 0006f2097c321e3c (sensor 0, epoch 0, n time 889)
    ERROR at 130628.000 ns: record 1058 017ec00af0321e3c (sensor 0, epoch 2, n time 16224) is not expected at or after 0006f2097c321e3c (sensor 0, epoch 0, n time 889)
    ERROR at 130638.000 ns: record 1059 017efc04ac321e3c (sensor 0, epoch 2, n time 16254) is not expected at or after 0006f2097c321e3c (sensor 0, epoch 0, n time 889)
    ERROR at 130648.000 ns: record 1060 is 01005007f2321e3c (sensor 0, epoch 2, n time 40), expected 0006f2097c321e3c (sensor 0, epoch 0, n time 889); 10 required records skipped
    ERROR at 200900.000 ns: 10 required records never issued
    records issued 1065 (sensor 0..3: 1065 0 0 0), ring frames judged 20
    BENCH FAIL 5 errors

A copy of the bench with a probe on the pairer's n input (not committed) shows the order. The
14 expired clusters are dropped one a cycle from R = 32,758 to 32,800, so the head of the
sort stage is still an expired cluster when R passes 32,768. The marker is placed behind the
ring's waiting clusters at once, and the pairer takes the markers of 16,384 and 32,768 before
the ten n clusters below the boundary::

    PROBE 120495.141 ns nval marker 0 time 9039 R 32969
    PROBE 120505.138 ns nval marker 1 time 16384 R 32972
    PROBE 120515.135 ns nval marker 1 time 32768 R 32976
    PROBE 120545.126 ns nval marker 0 time 32368 R 32985

The last three of the ten pairs leave in epoch 2, 16,384 units late, and the first seven are
never issued. The sort stage's marker rule looks at the head alone, and an expired head counts
as at or above the boundary.

The model has no markers. It numbers each pair's epoch from the extended time of its n
cluster, so the ten pairs end epoch 1 ahead of the five of epoch 2, as the specification
requires, and no change of the model was needed. A model test checks that order.

2. p backlog behind a dense n stream
------------------------------------

``p_backlog_dense`` sends a p cluster on every line from the first strobe on, 117 units
behind the local time, with charges 0 to 40, T = 11, Q = 20 and two n strips that take every
centroid. Six times, 60 n clusters of charge 20 on consecutive lines each match the 7 or 8 p
clusters in range, and n clusters of charge 127, which have no partner, follow on 30% of the
next 2,500 lines. The run asks for 2,598 pairs, 0.17 per cycle. The P_FULL reads after each
burst are listed in the next table. They were taken from a copy of the bench that prints
every fault (not committed), since the bench stops printing after its first 20 record faults.

=======  ========  ========
Burst    cff5834   Expected
=======  ========  ========
1        0         0
2        0         0
3        166       0
4        615       0
5        829       0
6        1,225     0
=======  ========  ========

PAIRS_ISSUED reads 2,329 against 2,598, and 269 required records are never issued.

The model's capacity check accepts the run without a drop. It takes the p sorter to pass
over 32 clusters in three cycles once the last delivered cluster and the 32nd lie 15 units
below the waiting n cluster, and to deliver 32 clusters one a cycle after a look-ahead that
fails. On that rule a sorter holds at most 507 clusters, against the 960 at which the model
refuses, and every pair is class 0.

3. The RTL of 8af3cd1
---------------------

Commit 8af3cd1 holds the epoch marker while an expired head below the owed boundary is in the
sort stage, and makes the p look-ahead take one read slot. The same five runs on its RTL, with
the cases of this record, read as given in the next table::

    taskset -c 8-13 python3 scripts/long_runs.py --jobs 5 marker_order p_backlog_dense long_stall p_backlog epoch_limit
    FAIL  p_backlog_dense ERROR at 116700.000 ns: response to read 0008 at ring edge 2229: status 01 data 79 (0000004f), expected ok and 0 to 0
    4 of 5 long runs passed in 69 s

====================  =====================  =====================
Run                   cff5834                8af3cd1
====================  =====================  =====================
``marker_order``      FAIL, 5 errors         PASS
``p_backlog_dense``   FAIL, 128 errors       FAIL, 104 errors
``long_stall``        PASS                   PASS
``p_backlog``         PASS                   PASS
``epoch_limit``       PASS                   PASS
====================  =====================  =====================

On 8af3cd1 ``marker_order`` issues the ten pairs below 32,768 in epoch 1 and the five above it
in epoch 2. ``p_backlog_dense`` reads P_FULL 0, 0, 79, 517, 708 and 1,092 after the six
bursts, and PAIRS_ISSUED 2,356 against 2,598. The specification of 8af3cd1 lists this as a
limit of a p ring that is read once per cycle (sections 9.2 and 10), and the run stays in the
long runs as a miss.

4. Doubts and runs not made
---------------------------

The model accepts ``p_backlog_dense`` with every pair, while section 9.2 of 8af3cd1 states
that no backlog of full-rate p clusters drains behind such a dense n stream. The model's
schedule starts the compare of each n cluster without a partner one cycle after the one before
it, with no wait for the p clusters within T of it. The skip bound that it derives from that
schedule therefore runs ahead of the p sorter, and its look-ahead passes over about 2,500 p
clusters in blocks, so the backlog of each burst drains within 386 cycles. Its check that an
n cluster waits no more than 1 us for the p sorter counts a passed-over block as delivered.
The expected output of every pair follows from the pairing rule of section 2.2 and does not
depend on that schedule.

The partition alone at other window depths was not run. The random-start runs, mutants,
coverage and gate-level runs do not include the new cases.
