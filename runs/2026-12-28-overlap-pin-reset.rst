Overlap table against the pin reset
===================================

The pin reset keeps the overlap table (Turbot-SHP specification, section 6.1), and ``rst_n``
may fall at any time. This record covers the check that now holds the overlap SRAM's inputs
against every clear path of the pin reset, its result on the RTL of 69603d7, the change of the
overlap stage in 84f2112, and the checks run on it. No layout was built beyond placement.

1. Cause
--------

In 69603d7 the overlap stage drove the SRAM through logic. ``A_ADDR`` was a multiplexer between
the n cluster's strip and ``table_addr``, selected by ``lookup = in_valid & ~in_marker``, the write
select was ``~lookup & table_write`` and ``A_DIN`` came straight from ``table_wdata``. Every flop
behind them (the configuration port's ``fe_addr``, ``fe_write``, ``fe_wdata`` and
``table_request`` and the n sorter's output registers) is cleared by the pin reset, each at its
own time through the reset tree. A table write granted for the next ``clk_fe`` edge, with
``rst_n`` falling a few hundred picoseconds before that edge, could then write a mixed address.
As a lookup's flops cleared, the write select rose while the address moved to ``table_addr``,
and the clear of ``in_marker`` could raise ``A_MEN`` and ``A_REN``. No check looked at these
paths.

``scripts/reset_timing.py`` now traces, in each functional session, every clear path from the
fall of ``rst_n`` through the registers' clear arcs to the inputs of each overlap SRAM. On the
partition synthesized from 69603d7 (``make synth-shp_sensor``, then ``scripts/reset_timing.py
--tables-netlist build/before/synth.v``) it printed::

    shp_sensor  slow    1       154   3        42            3               0                 56
    shp_sensor func at slow: u_overlap.u_ram.u_ram/A_MEN rises as n_sorted_marker$_DFF_PN0_ clears
    shp_sensor func at slow: u_overlap.u_ram.u_ram/A_REN rises as n_sorted_marker$_DFF_PN0_ clears
    shp_sensor func at slow: u_overlap.u_ram.u_ram/A_WEN rises as n_sorted_valid$_DFF_PN0_ clears
    FAIL  shp_sensor func at slow: the pin reset changes 42 held table inputs as it clears
    FAIL  shp_sensor func at slow: the pin reset raises 3 table enables as it clears (A_MEN A_REN A_WEN)

The 42 held inputs are the 10 address and 32 data pins. The data pins fall as
``table_wdata[N]$_DFFE_PN0P_`` (``fe_wdata``) clears.

2. Fix
------

Commit 84f2112 registers the SRAM's inputs in ``shp_overlap``. The address, write data and
write select are held in ``ram_address``, ``ram_data`` and ``ram_write``, which have no reset
and load in every cycle, and the enable in ``ram_enable``, which the pin reset clears. An edge
during the clear then sees the inputs as they stood, with the access still enabled or gone. The
wrapper forms ``A_WEN`` as ``ram_enable & ram_write`` and ``A_REN`` as ``ram_enable &
~ram_write``, so no enable can rise. The arbitration is unchanged, and the n cluster and the
table read response each wait one more cycle beside the read. On the partition synthesized from
84f2112 (``make reset-tables``)::

    shp_sensor  slow    1       154   3        0             0               43                1
    PASS  no pin-reset clear changes a held table input or raises an enable

The sorter rings and the output buffer are not held this way, because their pointers are
cleared by the pin reset and no entry is read again before it is written.

3. Results
----------

The checks on both commits are given in the next table. Every run used cores 11 to 14.

=====================================================  ===========================  ===========================
Check                                                  69603d7                      84f2112
=====================================================  ===========================  ===========================
``make reset-tables``, held inputs changed (of 154)    42                           0
``make reset-tables``, enables raised (of 3)           3                            0
Registers at table inputs, without / with a reset      0 / 56                       43 / 1
``make reset-tables`` result                           FAIL (exit 1)                PASS
``make synth-shp_sensor``, registers / cells           8,449 / 30,322               8,546 / 30,372
``make bench-shp_sensor JOBS=4``                       16 of 16 passed              16 of 16 passed
Bench pairs per kcycle, single, n per kcycle, window   995.3, 1000, 1000, 33        995.3, 1000, 1000, 33
``make bench-turbot_shp JOBS=4``                       not run                      20 of 20 passed
``make xcheck``                                        not run                      PASS, 192 pairs, 0 faults
``make random-start JOBS=4``                           not run                      36 of 36 passed
``make scan-sim-shp_sensor SCAN_STAGE=3_place``        not run                      PASS, 0 mismatches
=====================================================  ===========================  ===========================

``make reset-tables-case`` synthesizes the partition with the overlap stage of
``tests/cases/overlap_pin_reset`` and passes because the check fails on it with the lines of
section 1. The scan simulation reported ``Flops without a reset, not compared after the pin
reset: 43`` on its four chains of 2,782, 2,782, 2,781 and 201 flops. The placement of 84f2112
(``make place-shp_sensor``, 2 min 23 s) gave a setup WNS of +0.213 ns, TNS 0 and a hold WNS of
-0.493 ns before the clock tree. ``scripts/reset_timing.py --estimate --ideal-clocks --database
3_place --levels shp_sensor`` on it read ``PASS  every pin timed, no negative slack, every
overlap table held``, with 43 pins under no reset in each mode. These figures are estimates
without a clock tree or parasitics.

4. Not checked
--------------

* No clock tree, routing, ECO round or sign-off run was made from 84f2112, so the routed
  ``make reset-timing`` and its flat top, with the table check of all four copies, have not run.
  The top's part of the check ran only in a trial session on the synthesized netlists of both
  levels, with plain clocks in place of the top's constraints, which need the partition's timing
  views. It found 4 tables, 172 registers without a reset at their inputs and no finding.
* The new registers drive the SRAM pins directly, and the hold at those pins against the SRAM
  clock scheduled 0.5 ns early is left to the flow's repair, which has not run on them.
* Mutants, coverage, gate-level simulation, equivalence and crossings of the sign-off command
  were not run.
