Placement of both levels
========================

The partition was placed on the designed floorplan (SRAM column on the west, logic corridor on
the east) with the outline sized for 56% utilization as the specification defines it. The
floorplan check failed twice as the netlist changed size (63.2%, then 52.7%), and the outline
was resized each time, to 1,098.24 x 1,754 um.

The top was placed on the partition's abstract and timing views. Its first views took the
unbuffered clock net's 11 ns as insertion delay and showed -7.7 ns on every partition input; the
views are now written after a trial clock tree. The top's power grid first fell apart into
islands, because the grid generator drew no straps in rowless channels; TopMetal1 straps down
each channel joined it (commit 12040b0).

Slow corner, ideal clocks, placement parasitics, working tree of about 23:30:

=============  =============  =================  ===============
Level          Setup WNS/TNS  Hold WNS/TNS       Utilization
=============  =============  =================  ===============
shp_sensor     +0.239 / 0     -0.610 / -8.60     56.30%
turbot_shp     -3.757 / -270  -0.573 / -15.7     strip, not judged
=============  =============  =================  ===============

Every failing top path runs from a link head through the merge's four-way key compare to the
merge bound registers, up to 3.76 ns over. The hold misses at both levels are SRAM A_DIN pins
(review item R9), left for the clock tree stage, which schedules the SRAM clocks 0.5 ns early.

Merge and link
--------------

The first fix (commit cc6992c) made the merge compare only the link head registers and
registered the pop before it returns the credit; the merge endpoints then met timing (+1.17 ns)
and the worst paths moved to the 32-bit counters (-0.78 ns), which now step their high half on a
flag prepared a cycle ahead. In the fresh-clone run of commit 8be0309 the top still misses by
1.94 ns: the pop reaches the pointers of sensor 0's link, placed above its partition 1.8 mm
from the merge, in the same cycle::

    g_link[0].u_link.body_count[2]$_DFFE_PN0P_/D    9.33   11.48   -2.15 (VIOLATED)
    g_link[0].u_link.write_ptr[2]$_DFFE_PN0P_/D     9.34   11.42   -2.09 (VIOLATED)
    u_merge.bound[2]$_DFFE_PN0P_/D                  9.34    9.73   -0.39 (VIOLATED)

The next fix splits each link into its buffer at the partition pins and a head register beside
the merge, with the pop registered between them; the 8 credits must then cover one more cycle
of loop.
