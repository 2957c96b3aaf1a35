Partition congestion
====================

The partition of commit 6d3acfa left 612 overflowing tiles after global routing, and its detailed
route was stopped after 2 hours 12 minutes in the router's repair of stubborn tiles. The congestion
report put the overflow at x 500 to 1,100 um and y 800 to 1,000 um, beside and over the n sorter's
SRAM::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          209532        130898           62.47%             0 /  2 / 224
    Metal3          264896        144598           54.59%             1 /  0 / 45
    Metal4          253286         82171           32.44%             0 /  2 / 264
    Metal5          336466         58270           17.32%             2 /  1 / 79
    Total          1064180        415937           39.09%             3 /  5 / 612

Most overflowing tiles over the SRAM had a capacity of 0, and their nets were the gated clocks of
the pairer's n entries and the root delay chain. Vertical wires cannot cross an SRAM, so these were
nets between the two sides of the SRAM column that the corridor could not hold.

1. Cause
--------

The cell area of each 100 um bin, by module, showed the pairer split in three. Its registers lay
in the pairer band, but also in the 140 um band between the sorter SRAMs (up to 52% of a bin's
area) and in the input band. The n sorter faced north with its pins, so its logic shared the
pairer band and the corridor beside its SRAM, and the pairer spilled into the free bands to the
south. Every net between the parts of the pairer then crossed the 385 um height of the n sorter's
SRAM in the 342 um corridor.

2. Fix
------

Two floorplans were placed and routed globally side by side, each in a separate worktree on the
same synthesized netlist, with the clock tree of the commit before this fix.

==========  ==================================================================  ============  =================
Run         Floorplan                                                           Utilization   Overflow
==========  ==================================================================  ============  =================
6d3acfa     1,098 x 1,754 um, n sorter pins up, 140 um band, density 0.66       57.44%        612 tiles
E1          1,098 x 1,754 um, n sorter pins down, 200 um band, density 0.62     57.53%        0
E2          1,200 x 1,629 um, as E1, corridor 444 um                            55.99%        stopped in the
                                                                                              extra iterations
==========  ==================================================================  ============  =================

In E1 both sorter SRAMs face one band, which holds both sorters' control, and the pairer band to
the north holds the pairer. Its global route needed the extra iterations and then ended with no
overflow on any layer (Metal2 62.6%, Metal3 52.8%). E2 was stopped once E1 had routed, so its
result is not known. E1 keeps the partition outline and the top's die width, and was taken. Its
placed setup WNS is +0.884 ns at slow with hold at -0.522 ns before the tree.

The partition then runs from the clock tree on in the main build folder, from E1's placement.
