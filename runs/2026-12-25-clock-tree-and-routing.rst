Clock trees and the first global routes
=======================================

Clock tree of the partition
---------------------------

The first clock tree stage ran on the partition placed at commit 634b6a1 with the clock-path
slew limit added to the constraints (working tree of 03:07, committed as 83445d9). The tree builder
alone gave ``clk_fe`` a mean insertion of 2.512 ns at the slow corner, 7% short of 2.7 ns, and a
skew of 0.381 ns over the 5,804 flip-flops. Three ``sg13g2_buf_8`` between the pin and the root
buffer brought the mean to 2.670 ns::

    root delay clk_fe: mean flop arrival 2.512 ns before
    root delay clk_fe: sg13g2_buf_8 added, mean 2.472 ns
    root delay clk_fe: sg13g2_buf_8 added, mean 2.572 ns
    root delay clk_fe: sg13g2_buf_8 added, mean 2.670 ns

A first try placed the delay cell at the clock pin, 0.8 mm from the root buffer, and one
``sg13g2_buf_2`` added 0.45 ns through the long wire it then drove. The cells now stand beside the
root buffer.

The SRAM clock pins were first wired straight onto tree nets. Three of them on one leaf net
slowed that net's 800 or so flip-flops, which were behind clock gates already late, and the skew
rose to 0.683 ns. Each SRAM pin now has its own ``sg13g2_buf_4``, and the skew after timing repair
is 0.529 ns against 0.5 ns. The table gives the result of the stage (make, commit 83445d9).

==========================  ==========  ==========
Figure, slow corner         Target      Result
==========================  ==========  ==========
``clk_fe`` mean insertion   2.7 ns      2.695 ns
``clk_fe`` skew             0.5 ns      0.529 ns
``clk_core`` mean           none        0.756 ns
``clk_core`` skew           0.8 ns      0.176 ns
SRAM clock lead             0.5 ns      0.455 to 0.525 ns
Setup WNS after repair      0           +0.597 ns
Hold WNS after repair       0           +0.050 ns (159 buffers)
==========================  ==========  ==========

The skew miss comes from gated branches of the pairer's n entries, whose flip-flops arrive up to
0.2 ns after the rest. It is open.

Global routing of the partition
-------------------------------

With layer adjustments of 0.65 on Metal2 and 0.5 on Metal3, global routing had not converged after
20 minutes. With 0.3 on Metal2 and Metal3 and 0.15 above, it ended with overflow on the vertical
layers only::

    Metal2          208253        133168           63.95%             0 /  1 / 2983
    Metal4          251798         77049           30.60%             0 /  1 / 1232

Every one of the 4,215 overflowing tiles lay over an SRAM, each with capacity 0 and usage 1.
The nets were between cells in different bands of the SRAM column, for example a repair buffer
at (12, 1062) um driving one at (22, 42) um, and pairer n-entry flip-flops in the band between the
sorters loaded from the pairer band. With the column against the west core edge every band is
closed on three sides, and the router went straight over the SRAMs instead of round their east
ends. The column now stands 40.32 um off the west core edge, which leaves a vertical channel for
those nets, and the south pins start at 765 um so that they stay clear of the SRAM above them.

Global routing of the top
-------------------------

A trial of the top on the partition views of the clock tree stage overflowed on the horizontal
layers::

    Metal3          468191        201836           43.11%             2 /  1 / 24700
    Metal5          586379         94186           16.06%             3 /  1 /  3255

The markers lay over the partitions, on nets whose pins are all in the top strip: the strip's
east-west nets had only the 65 um band under the output-buffer SRAMs to pass the middle of the
die, and the router sent the rest over the partitions. With the strip raised from 470 um to
600 um the band is 195 um, and the same trial routed with no overflow::

    Metal2          474484         48368           10.19%             0 /  0 /  0
    Metal3          594988        121768           20.47%             0 /  0 /  0
    Metal4          571339          5984            1.05%             0 /  0 /  0
    Metal5          742423         65146            8.77%             0 /  0 /  0

The die grows from 4,572 x 2,274 um to 4,572 x 2,404 um (ratio 1.90). In that trial the top's
clock tree gave ``clk_core`` a mean insertion of 5.136 ns over its 3,086 flip-flops (target
5.1 ns) with a skew of 0.723 ns, and the output-buffer SRAM clocks led by 0.47 to 0.53 ns.

Partition route, second try
---------------------------

With the channel, global routing of the partition left 612 overflowing tiles, mostly over the
east end of the n sorter and in the corridor beside it (make, commit 6d3acfa)::

    Metal2          209532        130898           62.47%             0 /  2 / 224
    Metal3          264896        144598           54.59%             1 /  0 / 45
    Metal4          253286         82171           32.44%             0 /  2 / 264
    Metal5          336466         58270           17.32%             2 /  1 / 79

Two steps then stalled on that overflow. Antenna repair ran for over 20 minutes inside its first
iteration, and the hold repair after global routing (689 endpoints, worst -0.666 ns on the
pairer's n entries) for over 20 minutes inside its first pass, because every change rerouted the
congested area with the full set of congestion iterations. Antenna repair now inserts diodes
without congestion rounds, and took under a minute (188, then 6, 2 and 0 violations). The timing
repair after global routing is skipped where overflow remains and is left to the ECO stage.

Routed top
----------

The top was routed on the partition's clock-tree-stage views (``ABSTRACT_STAGE=4_cts``) and taken
through the ECO stage, which moves each partition's ``clk_core`` pin to a buffer of its own
driven from the tree net closest to the top's mean flip-flop arrival less the partition's
latency (0.75 ns at slow), then repairs slew, capacitance, setup and hold, and routes the changes
with antenna rounds::

    early pin u_sensor0/clk_core: buffered from delaynet_31_clk_core, arrival 4.531 ns, target 4.521 ns
    early pin u_sensor1/clk_core: buffered from clknet_3_1_0_clk_core_regs, arrival 4.500 ns, target 4.521 ns
    early pin u_sensor2/clk_core: buffered from delaynet_6_clk_core, arrival 4.518 ns, target 4.521 ns
    early pin u_sensor3/clk_core: buffered from clknet_leaf_6_clk_core, arrival 4.662 ns, target 4.521 ns

``signoff run signoff/turbot_shp.toml --only`` with every check that needs no GDS, simulation or
partition sign-off, on the final database of commit 9fd8493, gave the results in the next table.

=====================================  =================================================
Check                                  Result
=====================================  =================================================
slack (2 modes x 3 corners)            pass: setup +0.247 ns (func, slow), hold +0.017 ns (fast)
routing, antenna, grid, macros         pass: 0 router violations, 0 antenna violations
placement, size, equiv, rtl            pass: 9,141 synthesized cells
structure, crossings, constrained      pass
exceptions                             pass
clocks                                 fail: clock slew 302.8 ps at typical on 12 of 3,277 pins
                                       (limit 150 ps); ``clk_core`` mean 5.070 ns, skew 0.807 ns
electrical                             fail: 14 pins over 600 fF and 5 over slew at slow;
                                       269 ``fe`` ports with no top-level buffer
sdc                                    open: the ``fe`` port references (``tool:`` rows)
=====================================  =================================================

Not run on the top: design, bench, coverage and mutants (in CI), gatesim, power, ir, drc, lvs
and levels, which need the partition's GDS, sign-off run and the gate-level simulations.

A second ECO round (commit 71e43d5) added ``repair_clock_nets -max_wire_length 300`` and a 25%
margin on the slew and capacitance repair. The clock leaves of the links' head registers had
their flip-flops spread over up to 1.6 mm, because the placer pulls them towards the merge. The
next table compares the two rounds (sign-off run, same checks).

=================================  ==================  ==================
Figure                             9fd8493             71e43d5
=================================  ==================  ==================
Setup / hold WNS                   +0.247 / +0.017 ns  +0.041 / +0.012 ns
Clock slew at typical              302.8 ps (fail)     89.8 ps (pass)
``clk_core`` mean / skew           5.070 / 0.807 ns    5.248 / 1.264 ns
Capacitance over limit (slow)      14 pins             3 SRAM outputs
Slew over limit (slow)             5 pins              0
=================================  ==================  ==================

The buffered leaves are now late, which the skew shows. The tree stage should keep those leaves
compact, or balance them, rather than the ECO round.

Partition detailed route
------------------------

The partition's detailed route (make, commit 058b301, 6 threads) started at 05:43 and was
stopped at 07:55 with nothing written. From about 06:40 the router sat in its stubborn-tile
repair, on the area left congested by the global route, so no routed partition exists.
The overflow that remains lies over the east end of the n sorter and in the corridor beside it
(x 500 to 1,000 um, y 800 to 1,000 um), where the pairer band meets the corridor. The next
attempt should lower the cell density there, with a wider partition or a placement density
limit in that band, and judge the result at global routing with no overflow before detailed
routing is started.
