First sign-off runs of both levels
==================================

Both levels were taken to GDS and run through the sign-off command on commit dd712de: the
partition from its second ECO round's database, the top from its second round's, with the
partition's views of the same database. The partition's run was whole
(``signoff run signoff/shp_sensor.toml -j 4 --record``, 47 minutes on 4 cores). The top's was
split: every check but DRC, LVS and the levels check in one run (``--record``), then
``--only lvs,levels`` and ``--only drc`` with their own output folders, because the top's LVS
needs the partition signed off first and its DRC reads the whole chip flat.

1. Partition
------------

The run passes 27 checks and fails two, on 5 pins::

    FAIL  electrical   17 of 19 items passed, 816 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst _34466_/A2 2.673 ns (at most 2.507)
    FAIL  clocks       14 of 16 items passed, 1396 s
            fail slew/func/typ_1p20V_25C: 157.03 ps (at most 150), u_sort_n.read_address[3]$_DFFE_PN0P_/CLK
    PASS  drc          3 of 3 items passed, 2496 s
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed, 2789 s

Both misses were written into ``signoff/pending`` after the run had started, so its verdict is
FAIL. A run of the two checks alone against the rows (``--only clocks,electrical``, same
database) reports both OPEN. The slow slew pins are one ``sg13g2_nand3_1`` whose load
lies 461 um away beyond the n sorter's SRAM, reached through the west channel, and one SRAM
address pin. The first ECO round's database (commit 2744e2c) had passed clocks and failed 6 slew
and 5 capacitance pins; the second round cleared the capacitance and left these.

The next table gives the partition's figures.

======================================  ==========================  ==========================
Figure                                  Slow                        Fast
======================================  ==========================  ==========================
Setup WNS, func / shift                 +0.233 / +8.684 ns          +1.753 / +10.053 ns
Hold WNS, func and shift                +0.193 ns                   +0.051 ns
Recovery / removal, func                +2.852 / +1.433 ns          +7.115 / +0.509 ns
``clk_fe`` mean insertion / skew        3.004 / 0.549 ns            1.238 ns (mean)
``clk_core`` mean insertion             0.672 ns                    0.276 ns
IR drop, VDD / VSS                      0.070% / 0.057%
Power, workload                         32.6 mW
DRC                                     0 (862 rules)
LVS                                     clean, 78,131 instances
======================================  ==========================  ==========================

2. Top
------

The run of every check but DRC, LVS and levels passes 26 checks. Only ``sdc`` is open, on its
four ``tool:`` rows, which signoff 1.6d still reports as before. Setup WNS is +0.075 ns at slow
and +3.301 ns at fast, hold +0.161 and +0.021 ns, recovery +3.589 and +7.351 ns and removal
+0.845 and +0.273 ns. ``clk_core`` has a mean insertion of 5.263 ns and a skew of 0.788 ns over
the top's own flip-flops at slow, and the clock slew is 120.4 ps at typical. IR drop is 0.049%
on VDD and 0.032% on VSS, and the power of the workload 12.6 mW with the partitions counted by
their Liberty views only.

The ``--only lvs,levels`` run, made after the partition's, passes LVS (11 of 11 items in 19
minutes, the partitions taken from their own passing LVS) and fails the levels check, because
the partition's run says FAIL. With the two pending rows that the partition's run predates, a
new partition run would say OPEN, which leaves the top open rather than failed.

The top's DRC run started at 12:20 on the final GDS. The sign-off command merges the whole chip
with its four partitions (15 million contacts), and at 13:03 it was still reading the layers, so
it was stopped before the landing and has no result.

3. Project checks
-----------------

The project's own checks ran on the sign-off runs' netlists and parasitics and on the final
databases: flat timing passes in both modes at slow and fast with no failing endpoint (boundary
hold +0.141 ns into the partitions and +0.155 ns out of them at fast); every asynchronous pin is
timed with no negative slack; the scan shift passes on every chain of both levels; the
four-state run has no unknown; TopMetal2 spacing has no violation; the stop/restart report
passes its three requirements. The clock report fails two targets: the partition's ``clk_fe`` insertion
(3.004 ns at slow against 2.7 ns +-5%, skew 0.549 ns against 0.5) and the boundary window of
``u_sensor1``, whose link flops arrive 0.123 to 0.181 ns before its port flops at fast (window
0.15 ns). The top's ``clk_core`` over all 3,890 flip-flops, partitions included, has a mean of
5.296 ns and a skew of 0.788 ns at slow, and every tree's slew stays below 0.40 ns.
