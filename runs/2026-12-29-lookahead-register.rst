Long runs of a look-ahead that takes no delivery's slot
=======================================================

The p sorter of f3cbb1c lost deliveries to its look-ahead, so a p backlog grew while p
clusters arrived below full rate. A new long run, ``p_backlog_drain``, shows it, and commit
f85322b mends it by holding the look-ahead cluster in a register of its own. Every run below
was built as ``make long-runs`` builds it, with Verilator on the top's RTL bench at
``WINDOW_DEPTH`` 8, unless a depth of 24 is named.

1. The run
----------

``p_backlog_drain`` (seed 22) sends a p cluster on every line of sensor 0 but each 50th, 118
units behind the local time, with charges 0 to 40, T = 11 and Q = 20. Three times, 60 n
clusters of charge 20 match every p cluster within T and leave a backlog of a few hundred p
clusters, and then n clusters of charge 127, which match nothing, arrive on every 12th line
(38 or 39 units apart) for 21,372 lines. The periods are as long as the 65,536 lines of a case
file allow. One line in 50 brings no p cluster, so the backlog should drain by about 2% of the
cycles, and the model expects P_FULL 0 after each period and all 1,268 pairs.

On f3cbb1c the run fails::

    taskset -c 11-14 python3 scripts/long_runs.py --jobs 4 --work /var/cache/turbot-shp/drain_work p_backlog_drain
    FAIL  p_backlog_drain ERROR at 661580.000 ns: response to read 0008 at ring edge 16379: status 01 data 464 (000001d0), expected ok and 0 to 0
    optional records missing 0, drop sum 464

2. Cause
--------

A copy of the sorter with counters on the p ring (not committed) shows the look-aheads of
f3cbb1c in the first 60,000 cycles of the run. After each n cluster the last delivery lies
below the new skip bound, so a look-ahead followed every 32 deliveries, in a cycle in which a
read could issue. The 32nd unread cluster lay about 100 units ahead and never below the bound,
so none passed anything over, and each cost a delivery.

==============  =========  ===========  ======  ==============  =====
Cycles          Reads      Look-aheads  Passes  Unread at end   Drops
==============  =========  ===========  ======  ==============  =====
0 to 20,000     18,996     506          0       493             0
0 to 40,000     38,107     1,045        0       982             0
0 to 60,000     57,219     1,586        0       1,007 (full)    421
==============  =========  ===========  ======  ==============  =====

Deliveries fell to about 97% of the cycles with credit, below the p rate of 98%. Running the
look-aheads only in cycles without a read would have cured this run but not ``p_backlog``,
whose backlog behind a sparse n stream is passed over while the pairer has credit.

3. Fix
------

Commit f85322b keeps the look-ahead cluster in a 32-bit register with its ring address. The
first is the 32nd unread cluster, read in a cycle in which no read can issue. When the read
reaches it, the cluster is delivered from the register, and the ring read of that cycle, which
no delivery needs, fetches the next look-ahead cluster 32 places on. The register is judged
against the skip bound in every cycle once loaded, and a pass moves the read to it, so the
chain goes on. The look-ahead was the only read of the p ring that was not a delivery: markers
are the n sorter's, and a rewind's reads are deliveries. The partition synthesizes to 31,021
cells (+23) and 797,788 um2 (+2,678), with 8,609 registers (+30).

The same counters on f85322b:

==============  =========  ===========  ======  ==============  =====
Cycles          Reads      Look-aheads  Passes  Unread at end   Drops
==============  =========  ===========  ======  ==============  =====
0 to 20,000     19,484     504 (1 new)  0       5               0
0 to 40,000     39,077     1,003 (2)    0       12              0
0 to 60,000     58,651     1,488 (3)    0       38              0
==============  =========  ===========  ======  ==============  =====

"New" counts the chains started in a cycle without a read; every other look-ahead took the
slot of a delivery from the register.

4. Results
----------

The six long runs on f85322b, as ``make long-runs`` takes them::

    taskset -c 11,14 python3 scripts/long_runs.py --jobs 2 --work /var/cache/turbot-shp/long_s14c
    PASS  epoch_limit
    PASS  long_stall
    PASS  p_backlog
    PASS  marker_order
    FAIL  p_backlog_dense ERROR at 116700.000 ns: response to read 0008 at ring edge 2229: status 01 data 42 (0000002a), expected ok and 0 to 0
    PASS  p_backlog_drain
    5 of 6 long runs passed in 111 s, logs in /var/cache/turbot-shp/long_s14c

The results on both RTLs are given in the next table. Those of f3cbb1c for ``marker_order``,
``long_stall`` and ``epoch_limit`` are from the run record "Long runs of an early epoch marker
and a dense p backlog", on the same RTL (that of 8af3cd1).

======================  ==========================  ==========================
Run                     f3cbb1c                     f85322b
======================  ==========================  ==========================
``p_backlog_drain``     FAIL, P_FULL 0, 0, 464      PASS
``p_backlog``           PASS                        PASS
``p_backlog_dense``     FAIL                        FAIL
``marker_order``        PASS                        PASS
``long_stall``          PASS                        PASS
``epoch_limit``         PASS                        PASS
======================  ==========================  ==========================

``p_backlog_dense`` reads P_FULL after its six bursts as in the next table, taken from a copy
of the bench that prints every fault (not committed). Its n clusters on 30% of the lines lie
about 10 units apart, so nothing is passed over on either RTL (section 9.2 of the
specification), and the run stays a listed miss.

=======  ========  ========  ========
Burst    f3cbb1c   f85322b   Expected
=======  ========  ========  ========
1        0         0         0
2        0         0         0
3        79        42        0
4        517       468       0
5        708       650       0
6        1,092     1,030     0
=======  ========  ========  ========

PAIRS_ISSUED reads 2,356 on f3cbb1c and 2,373 on f85322b, against 2,598.

With ``WINDOW_DEPTH`` raised to 24 in a copy of the RTL and bench (not committed),
``p_backlog_drain`` reads P_FULL 406 after the third period on f3cbb1c and passes on
f85322b, and ``p_backlog`` passes on f85322b.

5. Runs not made
----------------

The partition alone at depth 24 was not run; the depth-24 figures come through the top's
bench. The model's schedule, which runs ahead of the RTL in ``p_backlog_dense``, was not
changed. Mutants, coverage, random starts and gate-level runs do not include the long runs.
