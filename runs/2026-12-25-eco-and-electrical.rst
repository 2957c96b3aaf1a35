ECO round and electrical misses
===============================

The top's sign-off run of commit 71e43d5 failed its electrical check on three output-buffer SRAM
data outputs (75.3 fF against 64 fF at slow) and on 269 ports without a buffer, and its
``clk_core`` skew was 1.264 ns against 0.8 ns. The partition's first routed database then failed
setup by 0.455 ns. This record covers the fixes, which were tried on the top with the partition
views of the earlier placement (same outline and pins) while the new partition was routed.

1. Top electrical misses
------------------------

The south margin grows from 30 to 50 um and holds six rows below the partitions' halo. The core
grid puts TopMetal1 straps there with a TopMetal2 pair at 25 and 33 um, and the channel straps now
reach down to the core edge, on a strap of their own net or clear of the other one. The supply
check found every rail in one piece. The fe ports are no longer kept unbuffered, so that
``buffer_ports`` puts all 268 fe data buffers in those rows. Each output pin of the output-buffer
SRAMs gets a ``sg13g2_buf_4`` beside it before repair (64 buffers), because ``repair_design``
had left their wires at up to 700 um.

The scan inputs are stitched after the port buffers go in, so two of them (``scan_in[17]`` and
``scan_in[19]``) still met a flop directly. The ECO stage now buffers every scan port that does
not drive a single buffer.

2. Clock slew and skew in the ECO round
---------------------------------------

Before the ECO round the routed top passed slack and failed clock slew on one leaf of 1,141 um
(link 0's head clock, 235.5 ps at typical on six flops), with a skew of 0.361 ns. The ECO round's
``repair_clock_nets`` buffers every clock net over a length limit, and each buffered net moves its
flops by up to 0.4 ns, earlier as well as later, because a long leaf is slower than a buffered one.

================  ===========  ============  =============  ===========  =============
Length limit      Nets         Skew (ns)     Clock slew     Setup (ns)   Hold (ns)
================  ===========  ============  =============  ===========  =============
none (routed)     0            0.361         235.5 ps       +0.023       +0.008
600 um            10           0.794         103.9 ps       +0.043       +0.011
300 um (71e43d5)  39           1.264         89.8 ps        +0.041       +0.012
================  ===========  ============  =============  ===========  =============

At 600 um the bridge's capture leaves (750 to 780 um) arrived 0.38 ns earlier, and the skew was
0.794 ns. The limit is now 800 um, so that only the leaves that broke the slew limit are buffered.
The first two rows are sign-off runs (``--only slack,clocks,electrical``) on the trial's routed
and ECO databases; the electrical check passed on the second, and the two electrical pending rows
were removed. The 800 um limit has not been run on this trial.

3. Repair on extracted parasitics
---------------------------------

The partition's routed database failed setup at slow by 0.455 ns on 39 endpoints, all behind one
``sg13g2_nand2_1`` that drove 453 fF (limit 300) with a 4.18 ns slew; 55 slew and 41 capacitance
misses in all, and two scan ports without a buffer. The ECO round had repaired on placement
estimates, which saw 9 slew and 3 capacitance misses and no setup violation. The make rule now
has the sign-off command extract the routed database (``--only parasitics``, 3 minutes), and the
ECO reads those SPEF files for both corners; its first slack report then equals sign-off's
(-0.455 ns). It repaired 97 slew and 143 capacitance misses with 65 resized cells and 53
buffers, and found no setup violation left.

Buffer removal in the ECO's setup repair stopped the top's incremental global route with
GRT-0703, so setup repair there now only sizes and adds.
