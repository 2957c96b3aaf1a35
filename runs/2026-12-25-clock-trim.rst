Third ECO round: clk_fe trim, slew buffers, partition views and link targets
=============================================================================

The first sign-off runs (record "First sign-off runs of both levels") left the partition's
``clk_fe`` tree at 3.004 ns of mean insertion and 0.549 ns of skew at slow against 2.7 ns +-5% and
0.5 ns, one clock pin at 157 ps at typical, three slew pins at slow, and ``u_sensor1``'s link
flops 0.181 ns ahead of its port flops at fast against a 0.15 ns window. This record gives the
analysis of each and the third ECO round that answers them. Unless a line says otherwise, the
figures come from OpenSTA sessions on the routed databases with the sign-off command's own
extraction at slow (``signoff run ... --only parasitics``), with the arrival taken midway between
the early and late derated edge, as the sign-off command and the clock report take it.

1. Where the partition's clk_fe insertion goes
----------------------------------------------

On the partition's 5_3_eco layout (the final database of commit dd712de) the session reproduces
the sign-off figures exactly: mean 3.004 ns, least 2.724 ns, most 3.273 ns over 5,804
flip-flops. The path from the pin:

===========================================  ===============  ==========================================
Stage                                        Arrival (ns)     Note
===========================================  ===============  ==========================================
pin ``clk_fe`` (south edge, x = 761 um)      0                sign-off's input slew on the port
port buffer ``wire13660`` at y = 452 um      0.355            452 um of port wire before it
first root delay cell input, y = 870 um      0.380            424 um on
five ``sg13g2_buf_8`` root delay cells       0.521 to 1.053   0.095 to 0.14 ns each
the last one's two loads                     1.099, 1.109     377 um and 761 um away (0.241 ns stage)
tree below the root                          about 1.95 more  13 to 16 levels
===========================================  ===============  ==========================================

The tree stage set the five root delay cells on the placement estimate (2.298 ns before them,
2.678 after), where the routed and extracted tree is 0.30 ns slower. Of the spread, the early
end is four gated pairer branches: ``u_front_gate`` (58 flops at 2.724 to 2.763 ns) and
``u_a_gate`` (93 at 2.725 to 2.766), nearest the root, and ``g_window_entry[0]`` and ``[1]``
(34 each, 2.783 to 2.832). Every other branch starts at 2.818 ns or later. The late end is one
leaf at the south edge (``clkbuf_leaf_491``, 8 flops of ``u_sort_n.last_slot`` and
``u_input``), fed by a 518 um wire that costs 145 ps and slows the leaf to 0.247 ns.

The clock pin at 157 ps (``u_sort_n.read_address[3]``) hangs directly on a level-7 tree buffer
(``clkbuf_7_6_0``, fanout 4) 246 um away: 0.280 ns at slow, the only clock pin over 0.22 ns.

2. The trims
------------

``flow/clock_trim.tcl`` holds three steps that the partition's third round runs on the
extraction of its second (``ECO_CLOCK_TRIM="clk_fe 0.5"``):

- Each clock gate whose earliest flip-flop lies more than the skew target less 0.05 ns ahead of
  the clock's latest gets one ``sg13g2_buf_8`` before its clock pin: the four gates above.
- Each clock pin over 0.25 ns at slow gets its driver resized to ``sg13g2_buf_16``. The one pin
  over read 0.280 ns at slow and 157 ps at typical, so 0.25 ns stands for about 140 ps.
- Root delay cells are removed from the tree end of the chain, keeping the cell that drives the
  root, while each brings the mean nearer the target: three cells, 0.291 ns.

``repair_design`` on the routed database reports the nets over their slew limit and then
neither resizes nor buffers them (149 nets "repaired" with no cell changed in a test session on
the round's first result). The ``sg13g2_nand3_1`` net had kept 2.67 ns against 2.51 through every
round, and the kit has no stronger NAND3. With ``ECO_SLEW_BUFFER=1`` the round puts a
``sg13g2_buf_4`` beside the driver of each net over its limit; on the second round's extraction
there were two such nets.

The round's first result, before the slew buffers were added to it, gave on its own extraction:
mean 2.718 ns, least 2.528, most 2.983, skew 0.454 ns; the clock pin 0.119 ns at slow; setup
+0.234 ns at slow; the NAND3 net unchanged at 2.67 ns. The round was then run again from the
same database with the slew buffers as well; that result is the one signed off (section 4).

3. Partition views and the top's partition clock pins
-----------------------------------------------------

The partition's timing views were written on OpenROAD's own extraction with the platform's
rules. Their ``clk_core`` clock tree path at slow was 0.430 to 0.486 ns (``report_clock_latency``
in the slow view's session), where the sign-off extraction of the same database gives 0.622 to
0.732 ns with the same constraints and an ideal pin (0.655 and 0.697 ns rise, the view's new
values); ``clk_fe`` read 1.15 to 1.96 ns against 2.04 to 3.13. The top had balanced its tree to
the smaller figure. The views now read the sign-off command's SPEF of the final database, one
corner a session.

At the top (5_3_eco, sign-off extraction at slow), the four partitions' ``clk_core`` pins
arrived at 4.635, 4.913, 4.834 and 4.679 ns, against 4.670 ns for the top's mean flip-flop
arrival (5.263 ns) less the partition's latency of the old views; the link flops of each
partition have means of 5.211, 5.247, 5.250 and 5.254 ns. The ECO round had placed the pins on
the placement estimate, which put ``u_sensor1``'s pin 0.24 ns later than the extraction does.
The top's third round (``ECO_PIN_TARGET=link``) now targets each pin at the extracted mean of
its own link flops less the corrected latency, and corrects each candidate tap by its driver's
extracted less estimated arrival.

4. Partition sign-off
---------------------

The round's database (5_4_eco of commit 7fb0e1a, with the slew buffers) went through final, GDS
and views, and the whole sign-off run (``signoff run signoff/shp_sensor.toml -j 4 --record``, 45
minutes on 4 cores) reads::

    SIGNOFF PASS shp_sensor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================================  ====================================================  ==========================
Figure                                  Slow                                                  Fast
======================================  ====================================================  ==========================
Setup WNS, func / shift                 +0.234 / +8.710 ns                                    +1.754 / +10.054 ns
Hold WNS, func and shift                +0.193 ns                                             +0.051 ns
Recovery / removal, func                +2.854 / +1.433 ns                                    +7.115 / +0.509 ns
``clk_fe`` mean insertion / skew        2.718 / 0.454 ns                                      1.113 ns (mean)
``clk_core`` mean insertion             0.672 ns                                              0.276 ns
Clock pin slew                          64.4 ps at typical (150)
IR drop, VDD / VSS                      0.069% / 0.057%
Power (workload, typical)               32.6 mW
DRC / LVS                               0 (862 rules) / clean, 78,132 instances, 33,857 nets
======================================  ====================================================  ==========================

TNS is 0 at every corner and mode. Before the round the same run had failed on the clock pin and
the slow slew pins; both pending rows are removed. The insertion target is met at 2.718 ns
(2.565 to 2.835 allowed) and the skew at 0.454 ns (0.5 allowed); the port registers spread 0.264
ns at slow.

5. Top sign-off
---------------

The top's third round (5_4_eco, commit 7fb0e1a) ran on the extraction of its second and the
partition's final views. With the corrected latency (0.676 ns at slow) its pin targets were 4.536
to 4.578 ns; the taps within reach gave 4.647 to 4.771 ns corrected. On the extraction of the
result the pins arrive at 4.714, 4.658, 4.737 and 4.758 ns, and the clock report puts the link
flops -0.091 to +0.031 ns from the port flops at fast (window 0.15; before, ``u_sensor1`` was
-0.181 to -0.123). The top's whole run (``signoff run signoff/turbot_shp.toml -j 9 --record``, 88
minutes, most of it DRC) reads::

    SIGNOFF OPEN turbot_shp (not signed off): 29 passed; open: sdc

======================================  ==============================================  ==========================
Figure                                  Slow                                            Fast
======================================  ==============================================  ==========================
Setup WNS, func / shift                 +0.076 / +14.754 ns                             +3.301 / +17.457 ns
Hold WNS, func and shift                +0.163 ns                                       +0.029 ns
Recovery / removal, func                +3.582 / +0.847 ns                              +7.349 / +0.275 ns
``clk_core`` mean insertion / skew      5.262 / 0.788 ns                                2.231 ns (mean)
Clock pin slew                          120.4 ps at typical (150)
IR drop, VDD / VSS                      0.049% / 0.032%
Power (workload, typical)               143.0 mW (12.7 mW own, 4 x 32.6 mW partitions)
DRC / LVS                               0 / clean (11 of 11 items)
======================================  ==============================================  ==========================

TNS is 0 at every corner and mode. ``levels`` passes on the partition's PASS, and the power check
now counts each partition by its own run's 32.6 mW; before, with the partition's run failing, the
partitions counted by their views alone and the top read 12.6 mW. The four ``sdc`` items are the
``tool:`` rows of the pending file, unchanged with signoff 1.6d.

A DRC run of the top's earlier GDS (both levels' 5_3_eco, commit dd712de), started first in this
session (``--only drc``), also passed, 3 of 3 items in 58 minutes.

The ECO's two-corner session takes the partition's slow ``clk_fe`` latency for the top's scan
output budgets at the fast corner too; its hold repair reported -0.295 ns on ``scan_out[10]`` and
added 3 buffers, where sign-off, one corner a run, passes hold at +0.029 ns.

6. Project checks
-----------------

On the two runs' netlists and SPEF (``make -k scan-sim xcheck flat-timing reset-timing
clock-report check-tm2 stop-restart-report``), every check passes. Flat timing: setup +0.076 ns at
slow, hold +0.030 ns at fast, boundary hold at fast +0.153 ns into the partitions and +0.155 ns
out. Reset timing: all 6,005 partition and 27,297 flat asynchronous pins timed, worst recovery
+2.833 ns and removal +0.275 ns. Clock report: PASS, with the partition's ``clk_fe`` at 2.718 /
0.454 ns, the top's ``clk_core`` over all 3,890 flip-flops at 5.269 / 0.788 ns, SRAM clocks 0.505
to 0.686 ns early and tree slew at most 0.374 ns against 0.40.

7. Clean rebuild of the top
---------------------------

The top's stages up to 5_3_eco had been built on the partition's earlier views. To see what a
clean ``make`` gives, the top was rebuilt from its floorplan in a separate work tree of commit
7fb0e1a, on a copy of the partition's final build, through its third ECO round (about 65 minutes
on 5 cores), and the sign-off command ran ``--only slack,clocks,electrical`` on it: slack, clocks
and electrical pass (setup +0.009 ns at slow, hold +0.059 ns at fast, clock pin slew 143.7 ps), but
the ``clk_core`` mean is 5.371 ns and the skew 0.911 ns, outside 5.1 ns +-5% and 0.8 ns. The
signed-off top and this rebuild differ in the leaves that the ECO rounds buffer; the clean flow
does not yet meet the top's clock targets.
