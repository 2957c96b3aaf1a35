Workload power of the clean and closure builds
==============================================

The sign-off command's workload power of the partition rose from 31.6 mW in the clean sign-off
(commit 1fdc2a5, RTL of 221dfac) to 36.5 mW in the closure build (commits 691c6b9 and 8ef6a74,
RTL of de85126). The top, which counts each partition at its own run's power, rose from 139.6
to 160.0 mW. ``scripts/power_split.py`` splits each run's ``power/instances.tsv`` into groups
with the final netlist, the Liberty files of the power run and the workload activity. No flow or
sign-off run was made for this record. Every figure below comes from the power tables of the
runs in the next table, as read by ``make power-split`` (core 8, the closure build's
``signoff/`` as ``POWER_SIGNOFF`` and the clean build's as ``POWER_BASELINE``) and by the script
alone for the partition of 8ef6a74.

==========  ===========  ==========  ===========================================================
Commit      RTL          Level       Sign-off run
==========  ===========  ==========  ===========================================================
1fdc2a5     221dfac      both        clean ``make signoff`` (record "Clean sign-off of the frozen
                                     RTL")
691c6b9     de85126      both        closure build, partition after three ECO rounds and the top
                                     on its views
8ef6a74     de85126      partition   closure build, fourth ECO round
==========  ===========  ==========  ===========================================================

The RTL of each run was confirmed by the checksum of ``rtl/shp_sorter.sv`` among the inputs of
its ``report.json``. All three partition runs used the same workload, seed 1, 137 us, 1,795
records.

1. Groups
---------

The clock network holds the buffers, inverters and delay cells of the clock nets and the clock
gates, found by walking back from every clock pin in the Liberty files and forward from the
nets found. Registers are the cells with a flip-flop or latch, SRAMs the cells with a memory
group. Each group total is equal to the sign-off command's ``clock_``, ``sequential_``,
``combinational_`` and ``macro_power_mw`` in all five runs. Each partition's groups are given
in the next table, in mW.

==================  ==========  ==========  ==========
Group               1fdc2a5     691c6b9     8ef6a74
==================  ==========  ==========  ==========
Clock network       14.836      19.381      19.393
Registers           14.427      14.880      14.881
Combinational       1.800       1.777       1.778
SRAMs               0.500       0.500       0.500
Total               31.564      36.538      36.552
Internal            23.907      28.298      28.318
Switching           7.641       8.224       8.218
Leakage             0.016       0.017       0.017
Clock cells         3,355       2,851       2,862
==================  ==========  ==========  ==========

The top's table lists its four ``shp_sensor`` instances at zero power. The script adds each at
the power of the partition run in the same build folder, as the sign-off command does, which
gives its ``power_mw`` to the microwatt. The top's own groups and the four partitions are given
in the next table, in mW.

==========================  ==========  ==========  ==========
Group                       1fdc2a5     691c6b9     Change
==========================  ==========  ==========  ==========
Top clock network           6.955       7.403       +0.448
Top registers               5.342       5.340       -0.002
Top combinational           0.620       0.633       +0.013
Top SRAMs                   0.423       0.423       0.000
Partitions, 4 x shp_sensor  126.257     146.152     +19.895
Total                       139.597     159.952     +20.354
==========================  ==========  ==========  ==========

2. Cause of the rise
--------------------

Of the partition's rise of 4.974 mW between 1fdc2a5 and 691c6b9, 4.391 mW is internal power,
0.583 mW switching and none leakage. The clock network gives 4.545 mW of it and the registers
0.453 mW. The registers' outputs toggle exactly as before (21.0029 x 10^9 transitions per second
summed in both), and ``clk_fe`` runs at 2.0006 x 10^8 transitions per second in both, so the
workload did not change. Two changes of commit de85126 and one ECO step account for the rise.

The ``clk_fe`` tree was built from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` at 200 um, where the
clean build used ``sg13g2_buf_4`` and ``sg13g2_buf_8`` at 100 um. At the clock tree stage the
sink buffer became ``sg13g2_buf_16``. At the full clock rate a ``sg13g2_buf_16`` draws 14.6 uW
of internal power and a ``sg13g2_buf_8`` 7.4 uW. Its input pin is also twice as large (17.05
against 8.57 fF). The tree's cells are split by the rate at their output in the next table.

==================================  ==========  ==========  ==========
Free-running part of the tree       1fdc2a5     691c6b9     Change
==================================  ==========  ==========  ==========
``sg13g2_buf_16``                   81          647         +566
``sg13g2_buf_8``                    683         72          -611
Cells in all                        770         727         -43
Internal power, mW                  6.228       9.965       +3.737
Switching power, mW                 4.594       5.250       +0.656
==================================  ==========  ==========  ==========

566 more ``sg13g2_buf_16`` at 14.6 uW and 611 fewer ``sg13g2_buf_8`` at 7.4 uW give the
internal rise (+8.24 and -4.50 mW). From the Liberty pin capacitances, the larger buffer inputs
add 4.42 pF to the free-running nets, about 0.64 mW of switching power at 1.2 V and 100 MHz. The
subtrees behind the 166 clock gates went the same way (1,287 to 29 ``sg13g2_buf_8``, 1,132 to
1,907 ``sg13g2_buf_16`` without the 22 named below) and rose by 0.110 mW, since they toggle at 2.6 to 26 x 10^6
transitions per second.

The sort stage's valid bits moved from the entry's gated clock to ``clk_fe``. The register tree
of ``clk_fe`` took 2,389 sinks at the clock tree stage against 2,265, and the 124
``stage_valid`` flip-flops of the two sorters now see a mean of 2.001 x 10^8 transitions per
second at their clock pins, against 2.347 x 10^7. Their own power went from 0.059 to 0.486 mW,
which is 0.427 mW of the registers' 0.453 mW. Their clock pins load the free-running nets with
0.36 pF more, about 0.046 mW of switching power.

The third ECO round's relay step (``relay_far_clock_sinks``) moved every sink of 22 of the 24
leaf buffers that it relayed, all in the p sorter's entry clock trees, and left those buffers in
place. In the final netlist each of the 22 ``sg13g2_buf_16`` drives no load and still draws
about 1.9 uW on its gated clock. The script lists them as clock cells with no clock pin behind
them. The next table sums up the rise.

==========================================  ============  ============
Contribution                                Partition     Top
==========================================  ============  ============
Clock tree cells, free-running part         +4.347 mW     +17.39 mW
Clock tree cells, gated subtrees            +0.110 mW     +0.44 mW
Valid bits on ``clk_fe``: registers         +0.427 mW     +1.71 mW
Valid bits on ``clk_fe``: clock pin load    +0.046 mW     +0.18 mW
Unloaded relay drivers                      +0.041 mW     +0.16 mW
Other registers, logic and SRAMs            +0.002 mW     +0.01 mW
Top's own logic                                           +0.459 mW
Total                                       +4.974 mW     +20.354 mW
==========================================  ============  ============

The top column is four times the partition's, plus the top's own change. The top's own clock
network rose by 0.448 mW, of which 0.457 mW is in its free-running part. It holds 20 more
``sg13g2_buf_16`` (+0.704 mW, among them a chain of five, ``wire7503`` to ``wire7507``), 8 fewer
``sg13g2_buf_8`` and 6 fewer ``sg13g2_buf_4``. The top's clock tree settings are the same in
both builds, so this change comes from the steps of de85126 that act at both levels (clock pin
slew steps and load-side slew buffers) and from the tree that its clock tree stage rebuilt. The
fourth ECO round of the partition (8ef6a74) adds 0.014 mW, with 9 more ``sg13g2_buf_16`` and 2
more ``sg13g2_buf_8`` from its split and relays. A top built on that partition would read
about 160.0 mW (four times 36.552 mW plus the top's own 13.800 mW), which is an estimate.

The clock tree choice of de85126 thus accounts for 4.46 of the partition's 4.97 mW (90%), and
the valid bits on the free-running clock for 0.47 mW (10%).

3. Failure of the script
------------------------

The script stops with exit 1 on a missing file, an unreadable line, a hardened block without
its run, an instance with power that the netlist lacks, or a netlist instance that the power
table lacks. With line 5000
of a copy of the partition's power table (691c6b9) changed to end in ``n/a``, and with the table
removed, it printed (tabs shown as spaces, the first line wrapped)::

    power_split: build/scratch/bad_sensor/power/instances.tsv:5000: cannot read 'place12152
    sg13g2_buf_4  5.625410692822186e-10  3.983837704168991e-9  3.82765763529'
    power_split: build/scratch/bad_sensor/power/instances.tsv is missing

``make power-split`` on an empty ``build/signoff`` failed with exit 2, naming both missing
tables.

4. Not checked
--------------

- The power was not recomputed. The typical SPEF that the power runs read
  (``parasitics/typ_1p20V_25C.spef``) is no longer in any of the sign-off folders, so the
  figures are those of each run's own table.
- No build of the de85126 RTL with the clean build's tree settings was made. The split of the
  rise between the tree and the valid bits rests on cell, rate and Liberty pin figures, and the
  wire capacitance of the clock nets was not separated out.
- Whether the ``clk_fe`` insertion, skew and slew targets can be met with a tree of
  ``sg13g2_buf_8`` at the leaves was not studied.
- The 22 unloaded relay drivers stay in the flow's output. The relay step removes a driver only
  when its net has one terminal left, and why that test missed them was not traced.
- The flow step that placed the top's chain of five ``sg13g2_buf_16`` was not traced.
- No top was built on the partition of 8ef6a74.
- Glitches are not counted by the sign-off command's power check, and none were estimated here.
