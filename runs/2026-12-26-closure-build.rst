Closure build of the RTL frozen at de85126
===========================================

The RTL of commit de85126 and the flow changes for the misses of the clean sign-off (run record
"Clean sign-off of the frozen RTL") were built in separate work trees, not from a fresh clone and
not by ``make signoff``. The partition was built from synthesis on 8 flow threads at commit
691c6b9 and signed off. The top was built from synthesis on those partition views and signed
off at the same commit. The partition's fourth ECO round was then added (commits 76590cb and
6ad4355) and run in a second work tree on a copy of the partition's build folder.

The third ECO round of the partition stopped twice and was run again after each fix: the slew
buffer step looked nets up by their timing name (commit c35294e), and the root delay swaps were
added (commit 691c6b9). Both fixes change only steps that the third round takes. The stamps of
the first two rounds, which hold the checksum of ``flow/eco.tcl``, were rewritten by hand with
their dates kept, so that those rounds were not run again; the same was done in the second work
tree for commits 76590cb and 6ad4355. A ``make`` from the committed files reruns every round.

=============================================  ===========  ====================================
Step                                           Finished     Note
=============================================  ===========  ====================================
Partition synthesis (from 08:26)               08:27        30,319 cells
Partition clock tree                           08:41
Partition detailed route                       09:50
Partition ECO rounds 1 and 2                   10:35
Partition ECO round 3, GDS, views              11:21        third attempt, from 10:45
Partition sign-off run (8 to 14, -j 7)         12:13        48 min
Top GDS (0 to 7)                               12:21        from 11:22
Top sign-off run (0 to 7, -j 8)                13:43        81 min, DRC 75 min of it
Partition ECO round 4, first version           12:45        76590cb, second work tree
Partition ECO round 4 with the split           13:29        6ad4355, run stopped at 14:17
Partition ECO round 4, split without diodes    14:17        8ef6a74, third work tree
Its sign-off run (8 to 14, -j 7)               15:00        43 min
=============================================  ===========  ====================================

1. Partition after three rounds
-------------------------------

The sign-off run of the partition at commit 691c6b9 ends ``SIGNOFF FAIL shp_sensor (not signed
off): 26 passed; failed: electrical, record; open: slack, clocks``. The ``record`` item fails
because the run was not recorded and its figures differ from those of the clean sign-off. DRC
(862 rules), LVS (105,802 instances), IR drop, power, equivalence, gate-level simulation,
mutants and the bench pass. The next table compares it with the clean sign-off.

======================================  ==========================  ==========================
Figure                                  Clean sign-off (1fdc2a5)    This build (691c6b9)
======================================  ==========================  ==========================
Setup WNS, func, slow / fast            +0.039 / +1.833 ns          +0.099 / +1.604 ns
Hold WNS, slow / fast                   +0.129 / -0.025 ns          +0.246 / -0.026 ns
Hold endpoints missed at fast           1                           2
Clock pin slew at typical               430.75 ps on 90 pins        206.86 ps on 9 pins
Slew over the limit at slow             2 SRAM address pins         1 SRAM address pin
                                        (0.632 ns)                  (0.612 ns)
Capacitance over the limit at slow      none                        1 pin (319.7 fF, 300)
IR drop, VDD / VSS                      0.057% / 0.037%             0.041% / 0.034%
Power, workload (typical)               31.6 mW                     36.5 mW
======================================  ==========================  ==========================

1.1 The ``clk_fe`` tree
~~~~~~~~~~~~~~~~~~~~~~~

The tree of ``sg13g2_buf_8`` and ``sg13g2_buf_16`` at 200 um, with the one root buffer that
drove 16 leaf buffers split in two, gave a mean of 2.720 ns and a skew of 0.381 ns at slow at
the clock tree stage (placement estimate), against 2.812 and 0.497 ns in the clean sign-off.
Routed and extracted, the second round's database read 2.549 to 3.252 ns. The third round
delayed 71 early gates, added 24 relay buffers for far sinks and swapped two root delay cells
(mean 2.860 to 2.731 ns on that extraction).

On the final database, with the sign-off command's extraction at slow, the flip-flops read a
mean of 2.743 ns, within 2.7 ns +-5%, and a skew of 0.770 ns, against 0.5 ns (clock report
session of ``scripts/clock_report.tcl`` on the final netlist and SPEF). The late end is the p
sort stage: 156 flip-flops arrive after 3.0 ns, all in its entries 0 to 2 and 12 to 18, whose
flip-flops the placer spread up to 570 um from their leaf buffers. A relay at the centre of far
sinks that lay on both sides of their buffer stood 480 to 570 um from each of them, which is why
9 pins kept their slew; the relays are now placed for each group of sinks within 75 um.

2. Partition fourth round
-------------------------

The fourth round runs the clock pin slew steps (now bounded at 0.18 ns at slow, since the pins
over 150 ps at typical read 0.234 to 0.272 ns at slow), the slew and capacitance buffers and the
hold repair on the third round's extraction. Its first version (commit 76590cb) resized 4 relay
drivers to ``sg13g2_buf_16``, added 6 relays, one slew buffer on the n sorter SRAM's address and
one capacitance buffer, and 15 hold buffers. Its sign-off run was stopped after these items:

=======================  ===================================================================
Item                     Result
=======================  ===================================================================
slack                    setup +0.120 / +1.601 ns, hold +0.244 / +0.007 ns (slow / fast);
                         both pending hold rows now fail as having nothing under them
clocks                   clock pin slew at typical within 150 ps; pending rows unused
electrical               slew and capacitance pass; one tree buffer drives 9 loads against
                         a fanout limit of 8, the relays' feed net
=======================  ===================================================================

The round with the split of such buffers (commit 6ad4355) counted antenna diodes as loads, so
it split four tree nets, three of them made mostly of diodes. Its run read two clock pins at
160.02 ps at typical and again a buffer at 9 loads, on the feed of one of those twins. Commit
8ef6a74 counts no diode, and its round split only the one buffer at 9 loads. The partition's
whole sign-off run of that round ends ``SIGNOFF FAIL shp_sensor (not signed off): 26 passed;
failed: clocks, electrical, record; open: slack``. ``clocks`` and ``electrical`` fail only on
pending rows with nothing under them, which are removed. DRC (862 rules, 0 markers), LVS
(105,796 instances), gate-level runs, mutants, IR drop and power (36.55 mW) pass. The next table
gives the three timing items.

=======================  ===================================================================
Item                     Result (commit 8ef6a74)
=======================  ===================================================================
electrical               pass; the pending slew rows have nothing under them
clocks                   pass, clock pin slew within 150 ps at typical
slack                    setup +0.120 / +1.600 ns; hold +0.165 ns at slow and -0.088 ns at
                         fast on 5 of 17,206 endpoints
=======================  ===================================================================

The hold endpoints are new, and the split caused them. In the worst, from ``n_sorted_word[10]``
to the scan input of ``u_sort_p.g_entry[0].g_bit[20]``, the capture clock passes the split's
twin buffer, which drives 346.6 fF with 0.319 ns of delay at fast::

     3  334.3448    0.0307    0.0754    1.0833 ^ clkbuf_0_u_sort_p.g_entry[1].entry_clock/X
     5  346.5823    0.0440    0.3193    1.4026 ^ clkbuf_1_1_0_u_sort_p.g_entry[1].entry_clock_split/X
     3   16.2454    0.0178    0.1003    1.5029 ^ clkbuf_3_7_0_u_sort_p.g_entry[1].entry_clock_relay/X
                                       -0.0880   slack (VIOLATED)

The hold repair of the same round timed that net on estimated wires. The ``clk_fe`` skew at
slow rose to 0.926 ns (mean 2.744 ns) on this database.

2.1 Trial fifth round
~~~~~~~~~~~~~~~~~~~~~

A plain round of ``flow/eco.tcl`` (design, setup and hold repair, no clock steps) was run by
hand on the fourth round's database, with the sign-off run's extraction of the final database
of 8ef6a74, in a third copy of the build folder. The flow has no such round; the run checks
whether the rounds converge once the clock steps stop. A run of ``--only
slack,clocks,electrical`` on its database (``-D stage=5_6_eco``) gave the next figures.

=======================  ===================================================================
Item                     Result (trial fifth round)
=======================  ===================================================================
slack                    setup +0.123 / +1.600 ns; hold +0.175 ns at slow, -0.001 ns at
                         fast on 1 endpoint (``u_sort_p.g_entry[15].g_bit[14]`` to the scan
                         input of ``g_bit[15]``)
clocks                   pass
electrical               pass
=======================  ===================================================================

A sixth round of the same kind on the fifth's own extraction repaired that endpoint (one hold
buffer) and left another at -0.011 ns (``u_sort_p.g_entry[17].g_bit[27]`` to the scan input of
``g_entry[16].g_bit[29]``), which the round had seen above its 0.05 ns hold margin. Clocks and
electrical passed again. The rounds converge to one endpoint within about 0.01 ns, and the
incremental routing of each round moves some other hold path by more than the margin; the
router also reroutes clock wires near the changed cells. A hold margin above 0.05 ns in the last
round, or a last round whose detailed routing is restricted to the changed nets, are the next
things to try.

3. Top
------

The top was built from synthesis on the partition views of commit 691c6b9 and signed off with
``signoff run signoff/turbot_shp.toml -j 8``. The run ends ``SIGNOFF FAIL turbot_shp (not
signed off): 26 passed; failed: gatesim, drc, clocks, record; open: levels``. Each of
``gatesim``, ``drc`` and ``clocks`` fails on one item only, a pending row with nothing under it
(for example ``nothing fails under the pending row turbot_shp:drc:rule/TV2.b: remove the row``),
and those rows are removed. ``levels`` reads the partition's FAIL.

======================================  ==========================  ==========================
Figure                                  Clean sign-off (1fdc2a5)    This build (691c6b9)
======================================  ==========================  ==========================
Setup WNS, slow (registers / ports)     +0.032 ns                   +0.306 / +0.080 ns
Hold WNS, slow / fast                   +0.242 / +0.051 ns          +0.149 / +0.059 ns
Clock pin slew at typical               215.87 ps on 8 pins         98.24 ps
``clk_core`` mean at port registers     5.124 ns                    5.104 ns
Gate-level runs                         0 of 24 from random starts  24 of 24 from every start
DRC                                     12 TopVia2 markers          0
LVS                                     clean                       clean, 159,474 instances
IR drop, VDD / VSS                      0.030% / 0.039%             0.054% / 0.037%
Power, workload (typical)               139.6 mW                    160.0 mW
Mutants                                 older cases                 27 of 30, 16 of 20
======================================  ==========================  ==========================

The third round buffered the net of the cloned clock gate whose eight flip-flops had read 215.87
ps, and swapped two root delay cells (mean 5.254 to 5.101 ns on the second round's
extraction). The channel straps drew no TopVia2 array where pdngen had one: the deck ran its 862
rules with no marker.

4. Project checks
-----------------

``make clock-report`` and ``make flat-timing`` were run in the first work tree on the top and
the partition of 691c6b9 and their sign-off extraction. The scan shift, four-state run, reset
timing, views and documents were not run on this build.

=======================  =======  ===========================================================
Check                    Result   Figures
=======================  =======  ===========================================================
flat-timing              fail     setup +0.099 ns (slow); hold -0.026 ns at fast on 8
                                  endpoints, the partition's 2 in each copy; boundary hold
                                  at fast +0.254 ns into the partitions, +0.111 ns out
clock-report             fail     top ``clk_core`` 5.083 ns mean, 0.348 ns skew (pass);
                                  partition ``clk_fe`` 2.743 ns, 0.770 ns (fail); 18 tree
                                  pins over 0.40 ns at slow, the worst 0.579 ns at a relay's
                                  input; boundary window at fast 0.109 ns at most (pass)
=======================  =======  ===========================================================

The relays' inputs hang on the leaf buffers' input nets by up to 570 um of wire, which is why
their own slew exceeds the clock report's 0.40 ns; the sign-off command bounds only flip-flop
clock pins. Power rose by 4.9 mW in each partition and 20.4 mW at the top against the clean
sign-off; the cause was not traced.
