Tests for the look-ahead mutants
================================

The draw over all modules of the partition caught 24 of 30 mutants on the RTL of fc8d6ee,
against a bar of 26. Two of the six survivors sit in the p sorter's look-ahead (Turbot-SHP
specification, section 2.1) and change only how it spends read slots::

    survivor 24 (all): rtl/shp_sorter.sv:422: '~read_open' stuck at 0 in '~read_open | (probe_wait == 5'd0)', in the logic of u_sort_p.probe_issue
    survivor 28 (all): rtl/shp_sorter.sv:761: '~probe_pass' stuck at 0 in 'probe_capture & ~rewind & ~probe_pass', in the logic of u_sort_p.probe_wait

Neither changes a record or a drop in any bench run, so the record check cannot see them. The
bench does not reach inside the design, so the look-ahead rule is checked through the time that
the pairs take at the uplink. The RTL is unchanged.

1. Check added
--------------

The ``pileup`` run keeps its 40 p and 40 n clusters of one time unit on sensor 0. From 2,200
lines after the pileup, sensor 0 sends a p cluster on every line, without a partner, and 24
single pairs whose spacing alternates between 70 and 300 units. The pairer is still taking the
pileup in passes when these arrive, so the p ring holds a backlog of about 400 clusters when it
returns. A gap of 70 units leaves fewer than 32 p clusters below the skip bound, so the
look-ahead there fails, and a gap of 300 units is passed over in blocks.

The generator writes ``spans.hex`` for the 12 short gaps. Each line gives the most core cycles
from the pair of the first n cluster to that of the second: every p cluster after the first one's
T up to the second one's, at one delivery per cycle, one cycle in 33 for a failed look-ahead, and
2 cycles. The testbench sums the measured spans and fails when the sum exceeds the sum of the
limits. The run's simulated time grows from 112 us to 116 us.

2. Check seen to fail
---------------------

The check was run on the mutant model of the sign-off tool (``+signoff_mutant``), built with the
new bench in the build folder::

    no mutant    spans: 12, 265 core cycles between their pairs, at most 296
    mutant 24    spans: 12, 265 core cycles between their pairs, at most 296
    mutant 28    spans: 12, 325 core cycles between their pairs, at most 296
                 ERROR at 53780.000 ns: the p sorter delivered too slowly: 325 core cycles over 12 spans, at most 296

With mutant 28 a failed look-ahead no longer holds off the next one for 32 deliveries, so the
sorter reads the 32nd cluster again every few cycles while it is below the skip bound.

3. Results
----------

Both mutant runs were made on the partition with 5 cores. The run before the change is that of
the same RTL as fc8d6ee, and the run after it is that of commit a43c162::

    signoff run signoff/shp_sensor.toml --only mutants --out /var/cache/turbot-shp/wt_mut_out -j 5
    OPEN  mutants      1 of 2 items passed, 372 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The next table compares them.

=============  ==================  ==================  ==========================
Run            All modules         Control logic       Survivors of the all draw
=============  ==================  ==================  ==========================
before         24 of 30            16 of 20            9, 13, 15, 16, 24, 28
after          25 of 30            16 of 20            9, 15, 16, 24, 30
=============  ==================  ==================  ==========================

Mutant 28 is caught by ``pileup``. Mutant 13 (``u_pairer.group_charge`` never reset) was proved
equivalent in the run after the change and replaced by mutant 30 (``u_cfg.cfg_rdata`` never
reset), which survives. The proof of mutant 13 did not finish in the run before it, so the
change of count from 13 is the proof's and not the bench's. The draw stays below the bar of 26,
and the pending row of ``shp_sensor:mutants:all`` stands.

The bench and coverage check passed before and after the change, each on 5 cores::

    signoff run signoff/shp_sensor.toml --only bench,coverage --out /var/cache/turbot-shp/wt_mut_out_bench -j 5
    PASS  bench        16 of 16 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 87 s

The 12 runs took 30.9 s in all before and 28.1 s after, as the command sums them. The load of
the machine moved single runs by more than the change did (``window`` 3.4 s and then 1.4 s with
its case unchanged). ``pileup`` went from 112 us to 116 us of simulated time, and from 2.0 s to
1.6 s of wall time. Lines and branches stay at 98.31% and 96.88%.

4. Survivor 24
--------------

Mutant 24 differs from the RTL only in a cycle in which the p sorter holds no credit, its last
delivery lies below the skip bound, 32 clusters wait, no look-ahead is in flight and one failed
within the last 32 deliveries. The p sorter's ``hold`` input is tied low, so it lacks a credit
only while the pairer's p queue is full. A copy of the bench that counted these cycles in sensor
0 (not committed) found none in any of the 12 runs, in the new ``pileup`` or in three trial
cases with the pairer stalled on its match groups. In the trials the p sorter still held 2 to 4
credits in the cycle in which ``behind`` rose. The pairer takes one expired queue head per cycle
in its normal state, and a queue head that it keeps is not expired, so it lies at or above the
skip bound. The credits therefore come back before the registered ``behind`` rises. No proof
was run, so this is an argument and not a verdict of equivalence.

5. Survivors left
-----------------

The survivors after the change are listed in the next table.

======  ===============================================================================
Mutant  Verdict
======  ===============================================================================
9       Unreachable. The FIFO's write synchronizer is not reset, but the pin reset is held
        long enough for ``clk_core`` to load it from its cleared input (run record "Tests
        for the surviving mutants").
15      Reachable only after a stall of more than 6 epochs, whose outcome the specification
        does not give (same record).
16      Delays watermarks only after an output hold of one and a half epochs, longer than a
        run of the sign-off bench can take (``long_stall`` under ``make long-runs``).
24      Not reached by any run (section 4).
30      Unreachable at the top's ports. ``cfg_rdata`` is not reset, and the top takes it
        only with ``cfg_done``, after an access has loaded it (same record, as mutant 27).
======  ===============================================================================

6. Not run
----------

The top's mutant check was not run, because this build folder holds no synthesized netlist of
the top. Its last reading, 28 of 30, was made before this change. The top's figure after the change
was not measured. Gate-level runs, ``make random-start``
and ``make long-runs`` were not run on the new case.
