Long runs of two faults of release 1.1
======================================

Two faults of release 1.1 are shown by two new long runs, ``long_stall`` and ``p_backlog``,
whose expected output comes from the reference model with two new rules: an age limit of
held clusters (commit f0a6fec) and the p sorter's look-ahead past p clusters that no later n
cluster can match (commit d7dfa46). Both runs were made on the RTL of release 1.1, built as
``make long-runs`` builds it, with Verilator on 4 cores::

    taskset -c 11-14 make long-runs JOBS=4
    PASS  epoch_limit
    FAIL  long_stall     ERROR at 275740.000 ns: response to read 000b at ring edge 3365: status 01 data 164 (000000a4), expected ok and 424 to 636
    FAIL  p_backlog      ERROR at 104848.000 ns: record 2856 is 00dea029783272b3 (sensor 0, epoch 1, n time 12112), expected 00dea1ffe2325533 (sensor 0, epoch 1, n time 12112); 1 required records skipped
    1 of 3 long runs passed in 5 s, logs in /var/cache/turbot-shp/wt/tests/build/long_runs

The sign-off bench of the top, with its twelve runs unchanged, passes on the same sources
(``PASS  bench        20 of 20 items passed, 64 s``, 25 s of simulation). The new runs are
not part of it, because the sign-off command takes twelve runs at most.

1. Output held for five epochs
------------------------------

The reported input of the first fault, sent through the top alone, does not stop the pairer:
a trial with it issued 674 pairs, every one of them right, because the output buffer takes
every pair of the hold. ``long_stall`` therefore starts the hold with a pair on every second
line for 2,800 lines, more than the output path takes, so the pairer stops with clusters held
in both rings. The bench lines of the run are the following::

    ERROR at 275740.000 ns: response to read 000b at ring edge 3365: status 01 data 164 (000000a4), expected ok and 424 to 636
    ERROR at 280220.000 ns: response to read 0008 at ring edge 6845: status 01 data 727 (000002d7), expected ok and 572 to 640
    ERROR at 290798.000 ns: record 1361 0072ac07a8324c99 (sensor 0, epoch 0, n time 14678) is not expected at or after 01f7fbd872324f1e (sensor 0, epoch 3, n time 15357)
    ...
    records issued 2118 (sensor 0..3: 2118 0 0 0), ring frames judged 26
    BENCH FAIL 565 errors

N_FULL reads 164 where the held n clusters should have been dropped, and the pairs of those
clusters leave after the hold with their old epoch. The bench prints its first 20 record
faults only. A copy of the bench that printed every record (not committed) shows 9 records
whose clusters lie more than T apart, listed in the next table. In each, a p cluster held
since the start of the hold is paired with an n cluster sent after it, four epochs later,
which the 16-bit compare of the pairer takes for a close partner.

=========  ==================  ======  =================  =================  =============
Record     Value               dt      n cluster (line)   p cluster (line)   Apart (units)
=========  ==================  ======  =================  =================  =============
1906       02c143c09c324f1e    -4      90,273 (28,328)    24,733 (7,847)     65,540
1907       02c4de0efa324f1e    0       90,735 (28,472)    25,199 (7,992)     65,536
1908       02c5e797d2320f1e    -7      90,867 (28,513)    25,324 (8,031)     65,543
1909       02c60a2c92320f1e    +2      90,885 (28,519)    25,351 (8,038)     65,534
1910       02c60a55a6320f1e    +5      90,885 (28,519)    25,354 (8,040)     65,531
1911       02c62585a6324f1e    -8      90,898 (28,523)    25,354 (8,040)     65,544
1912       02c62410de324f1e    +1      90,898 (28,523)    25,363 (8,044)     65,535
1913       02c62dd0de324f1e    -3      90,902 (28,524)    25,363 (8,044)     65,539
1914       02c62c8728324f1e    +8      90,902 (28,524)    25,374 (8,046)     65,528
=========  ==================  ======  =================  =================  =============

2. p backlog behind n bursts
----------------------------

In ``p_backlog`` P_FULL must read 0 after each of the six bursts. On release 1.1 it reads as
given in the next table, and pairs are missing from the third burst on::

    ERROR at 116700.000 ns: response to read 0008 at ring edge 2229: status 01 data 54 (00000036), expected ok and 0 to 0
    ERROR at 177860.000 ns: 130 required records never issued
    ERROR at 190300.000 ns: response to read 0005 at ring edge 4597 (bench): status 01 data 4619 (0000120b), expected ok and 4749 to 4749
    BENCH FAIL 26 errors

The P_FULL reads after each burst are listed in the next table.

=======  =============  ========
Burst    Release 1.1    Expected
=======  =============  ========
1        0              0
2        0              0
3        54             0
4        413            0
5        772            0
6        1,133          0
=======  =============  ========

3. The mended RTL
-----------------

Commit a48f03f added both rules to the RTL: the pairer drops held clusters at the age limit
(specification section 2.1) and keeps an epoch marker that cannot be sent before it as a
count, and the p sorter reads the 32nd undelivered cluster while the last delivered one lies
below the pairer's skip bound. In the first version the pairer counted its p drops in
P_FULL. On that RTL ``p_backlog`` passed and ``long_stall`` sent every pair right but read
P_FULL beyond the model's ranges::

    ERROR at 136540.000 ns: response to read 0008 at ring edge 3253: status 01 data 503 (000001f7), expected ok and 136 to 162
    ERROR at 280220.000 ns: response to read 0008 at ring edge 6845: status 01 data 1326 (0000052e), expected ok and 572 to 640
    ERROR at 468780.000 ns: response to read 0008 at ring edge 11559: status 01 data 1357 (0000054d), expected ok and 588 to 656

The model releases a held p cluster as soon as the n cluster that waits passes it by T. The
pairer releases one only when it reaches the window and expires there, and while every match
group is full the spill slots stop admission, so the p queue and the ring kept p clusters
that no n cluster needed until they reached their own limit. Such a p cluster has no partner
left, since every n cluster within T of it is past the n limit, compared or dropped and
counted. Commit 1f6c1a4 therefore dropped it without a count, 64 units beyond the n limit,
and took the p count out of the model.

The partition's floorplan check then failed on the CI placement of db742a1 (utilization
57.24% against 56 +- 1%): the p age compares on every window entry and queue head, with the
flip-flops of the other changes, had added about 21,500 um2 of placed cells. The p limit was
then taken out of the pairer altogether. An expired p queue head now leaves the queue without
admission, so the queue and the ring never keep a p cluster that the waiting n cluster has
passed, and since the waiting n cluster is dropped at the n limit no p cluster is held more
than T behind it. The limit register, the skip bound register and the marker count's time
field (only its epoch bits carry information) went too. Placed alone, as CI places it but with
8 threads, the partition reads 56.62% (972,279 um2 of cells), synthesized 30,808 cells and
793,952 um2 (release 1.1: 30,322 cells, 783,401 um2). The runs on the RTL bench of the top, as
``make long-runs`` builds it, then read:

========================================  ================  ==================
Run                                       Release 1.1       this commit
========================================  ================  ==================
``long_stall``                            FAIL, 565 errors  PASS
``p_backlog``                             FAIL, 26 errors   PASS
``epoch_limit``                           PASS              PASS
the bench's twelve runs                   PASS              PASS
========================================  ================  ==================

The release 1.1 column was run again on the final expected files of 1f6c1a4 (``long_runs.py``
with the RTL files of 69603d7). The sign-off runs of the build of this RTL are given in their
own run record.

4. Not run
----------

The partition alone at ``WINDOW_DEPTH`` 24, as in the reports of both faults, was not run.
The expected output of ``long_stall`` rests on the model's reading of the age limit. The
pairer is taken to stop within the pairs 1,025 to 1,200 of the hold, so the reads of N_FULL
and N_RETIRED are ranges over that uncertainty. The corners that the model refuses, an n
cluster taken in passes that meets the age limit and a crowded n cluster that waits for its
pairs to drain when it does, are run by no case. The random-start runs, mutants, coverage
and gate-level runs do not include the new cases.
