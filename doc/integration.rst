============================
Turbot-SHP integration notes
============================

Turbot-SHP is placed on the chip as one hard block, ``turbot_shp``, which contains four copies
of the hardened sensor partition ``shp_sensor``. The chip connects only the ports of the top
level. The partition's own views are needed wherever the chip times or checks the block through
its hierarchy. The ports, protocols and registers are specified in the Turbot-SHP interface
specification, and the design in the Turbot-SHP specification.

The sorters and the pairer were changed after the first full pass, and the partition's outline
and the top strip were derived again. Neither level has been rebuilt since, so the measured
figures below describe the layouts before the change, and the outline, pins, clocks and views
of the next build replace them. The status and open items of both levels are kept in the
repository's README.

Measured figures below come from the final databases of commit 7fb0e1a (third ECO round of both
levels). "Sign-off" names the whole run of the sign-off command on the level concerned, and other
measured figures name the make target that produced them from the same databases. Figures that
follow the layout are not repeated here. They stand in the generated Turbot-SHP outline and pins,
the Turbot-SHP recovery and removal report and the Turbot-SHP stop and restart report, which
``make docs`` writes again from each new build.


1. Outline and pins
===================

The block is a rectangle near 2:1. The four partitions stand in a row along its south edge with
40 um channels between them, and the top's logic and its two output-buffer SRAMs fill a strip
along the north edge (Turbot-SHP specification, section 7). The die and core of both levels, the
placement of every hard macro and the position of every pin are given in Turbot-SHP outline and
pins, sections 1 and 2. The outlines are not frozen (Turbot-SHP specification, section 7). The
partition's outline will be derived again after the changes to its sorters and pairer, and the
top's outline follows it, so those figures hold only for the build named in that document.

Every signal pin is a 0.20 um by 1.60 um rectangle on the die edge (flow settings ``pin_width``
and ``pin_depth``). The pins are grouped by side as given in the next table. Positions along an
edge are counted from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 12 14 36 10 28

   * - Side
     - Level
     - Ports
     - Layer
     - Span along the edge
   * - South
     - ``turbot_shp``
     - ``clk_feN``, ``feN_epoch``, ``feN_p_valid``, ``feN_p_word``, ``feN_n_valid``,
       ``feN_n_word``, for each sensor N
     - Metal4
     - below partition N's corridor, from 740 um east of the partition's west edge to 8 um
       short of its east edge
   * - North
     - ``turbot_shp``
     - ``clk_core``, ``up_ready``, ``up_valid``, ``up_data``
     - Metal4
     - 640 um, starting 40 um east of the east output-buffer SRAM
   * - West
     - ``turbot_shp``
     - ``clk_ring``, ``ring_in``, ``ring_frame``, ``ring_out``, ``rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - Metal3
     - from 400 um to 40 um below the north edge
   * - South
     - ``shp_sensor``
     - ``clk_fe``, ``epoch``, ``p_valid``, ``p_word``, ``n_valid``, ``n_word``
     - Metal4
     - from 765 um to 10 um short of the east edge
   * - North
     - ``shp_sensor``
     - every other port
     - Metal4
     - from 465 um to 10 um short of the east edge

The east edge of both levels has no pins. The top's ``feN_*`` pins lie straight below the
partition's south pins, and the 50 um south margin between them holds the port buffers. Chip
wiring over the block is not provided for, because the block's signals use Metal1 to Metal5 and
its supply straps TopMetal1 and TopMetal2.


2. Supply
=========

The block has one supply, VDD and VSS. The SRAM supply pins ``VDD!`` and ``VDDARRAY!`` are tied
to VDD and ``VSS!`` to VSS inside the block (Turbot-SHP specification, section 8). The supply
pins and feed points of each level are given in the next table, from the flow settings of the
power grid and the Turbot-SHP specification, section 8.

.. list-table::
   :header-rows: 1
   :widths: 14 20 33 33

   * - Level
     - Supply pins
     - Straps
     - Fed by
   * - ``turbot_shp``
     - TopMetal2 straps
     - east to west across the whole core, 5.00 um wide, VDD and VSS each at a pitch of
       60.0 um, the nets 30 um apart, with one narrower VDD strap in the south margin
     - the chip grid, at the east and west end of every strap
   * - ``shp_sensor``
     - TopMetal1 straps
     - north to south, 4.00 um wide, each net at a pitch of 60.48 um
     - the top's TopMetal2 straps, through TopVia2 where they cross

The strap count, the exact strap positions and the coordinates of the strap ends are given in
Turbot-SHP outline and pins, section 3. The ends lie on the top's core edge, 29.76 um inside
the die on the west and east (flow settings ``side_margin``), so the chip grid reaches in that far
on TopMetal2. None of the block's 80 TopMetal2 shapes is wider than 5 um (``make check-tm2``,
commit 7fb0e1a), but a wider chip line that runs beside them for more than 50 um must keep 5 um
to them (TM2.bR).

The static IR-drop limit of 3% per rail is shared by the two levels, 1.5% each (Turbot-SHP
specification, section 8). Both analyses took ideal supplies at the level's supply pins, so the
drop of the chip grid up to the strap ends is not included in the figures of the next table.

=================================  ================  ================  ==============================
Figure                             ``turbot_shp``    ``shp_sensor``    Source
=================================  ================  ================  ==============================
IR drop, VDD                       0.049%            0.069%            sign-off, 7fb0e1a
IR drop, VSS                       0.032%            0.057%            sign-off, 7fb0e1a
Power with the workload activity   143.0 mW          32.6 mW           sign-off, 7fb0e1a
=================================  ================  ================  ==============================

The top's power counts each of the four partitions at the 32.6 mW of the partition's own run.


3. Clocks
=========

All clocks are asynchronous to each other, and every SDC clock has the name of its port. Each
clock with its insertion delay is given in the next table. Insertion is the mean clock arrival
over the flip-flops, counted from the pin named, at the slow, typical and fast corner.

.. list-table::
   :header-rows: 1
   :widths: 12 9 19 12 22 10 16

   * - Clock
     - Period
     - Target (slow)
     - From
     - Insertion, slow / typ / fast (ns)
     - Skew, slow
     - Source
   * - ``clk_core``
     - 10 ns
     - 5.1 ns +-5%, skew 0.8 ns
     - top port
     - 5.262 / 3.299 / 2.231
     - 0.788 ns
     - sign-off, ``turbot_shp``
   * - ``clk_fe0`` to ``clk_fe3``
     - 10 ns
     - 2.7 ns +-5%, skew 0.5 ns
     - partition pin
     - 2.718 / 1.687 / 1.113
     - 0.454 ns
     - sign-off, ``shp_sensor``
   * - ``clk_fe0`` to ``clk_fe3``
     - 10 ns
     - as above
     - top port
     - 2.732 to 2.736 / not run / 1.120 to 1.121
     - 0.454 ns
     - ``make clock-report``
   * - ``clk_ring``
     - 40 ns
     - none
     - top port
     - 1.486 / 0.952 / 0.654
     - 0.225 ns
     - sign-off, ``turbot_shp``, skew from ``make clock-report``

Every clock runs at 40 ns in shift mode. Each ``clk_feN`` port is wired straight to partition N's
pin, so the top adds only its wire to the partition's insertion. ``clk_core`` must run for the
block to operate, and any ``clk_feN`` may stop and return at any time (section 7).

The port budgets of section 4 count from the mean clock arrival at the block's own flip-flops,
so the chip balances each interface against the latency in the next table. The clock of the
registers on the chip's side of an interface must reach them that much later than the block's
clock port, at every corner.

==================  =====================================  ===================  ===============================
Interface           Chip registers                         Balance against      Slow / fast (ns)
==================  =====================================  ===================  ===============================
North (uplink)      framer registers on ``clk_core``       ``clk_core`` above   5.262 / 2.231
South, sensor N     receiver registers on ``clk_feN``      ``clk_feN`` above    2.732 to 2.736 / 1.120 to 1.121
West (ring)         ring master on ``clk_ring``            ``clk_ring`` above   1.486 / 0.654
==================  =====================================  ===================  ===============================

The minimum external delay of every budget is 0, so a chip register clocked at the port's own
edge would miss hold at the block's registers by about the insertion. The figures to plan with
are the targets (5.1 ns and 2.7 ns at slow), which the build meets within 5%.

The timing assumes that each input, the clock ports included, is driven by a ``sg13g2_buf_4``
(SDC ``set_driving_cell``). Clock-tree slew is held to 0.40 ns at every pin of every tree at
every corner (SDC ``set_max_transition -clock_path``), and the worst is 0.374 ns
(``make clock-report``, commit 7fb0e1a).

Between the two levels, the partition's internal ``clk_core`` latency, 0.672, 0.420 and
0.276 ns at slow, typical and fast (sign-off, ``shp_sensor``), is published in its Liberty views
as the clock tree path of its ``clk_core`` pin. The top delivers ``clk_core`` to each partition
pin that much earlier than to its own flip-flops, and its link registers lie between -0.091 and
+0.031 ns of the partition's port registers at the fast corner, within the window of 0.15 ns
(``make clock-report``, commit 7fb0e1a). The boundary hold margin in flat timing is +0.153 ns
into the partitions and +0.155 ns out of them at fast (``make flat-timing``, commit 7fb0e1a).


4. Port budgets
===============

The external delays that the constraints give each top-level port are listed in the next table,
as maximum and minimum in ns. Each counts from the mean arrival of the port's clock at the
block's own flip-flops, which are the partition's registers for the ``fe`` ports. The functions
of the ports are given in the Turbot-SHP interface specification, section 1.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 13 13 14

   * - Interface
     - Ports
     - Clock
     - func
     - shift
     - Source
   * - South
     - ``feN_p_valid``, ``feN_p_word``, ``feN_n_valid``, ``feN_n_word``, ``feN_epoch`` (in)
     - ``clk_feN``
     - 4.0 / 0
     - 4.0 / 0
     - SDC of both levels
   * - North
     - ``up_valid``, ``up_data`` (out), ``up_ready`` (in)
     - ``clk_core``
     - 4.5 / 0
     - 4.5 / 0
     - top SDC
   * - West
     - ``ring_in``, ``ring_frame`` (in), ``ring_out`` (out)
     - ``clk_ring``
     - 20.0 / 0
     - 20.0 / 0
     - top SDC
   * - Scan
     - ``scan_in``, ``scan_out``
     - clock of the chain
     - 4.0 / 0
     - 16.0 / 0
     - top SDC, 40% of the period
   * - Reset
     - ``rst_n`` (in)
     - asynchronous
     - 10.0 to every synchronizer
     - 40.0 to every flop
     - top SDC, section 5
   * - Static
     - ``test_mode``, ``scan_en`` (in)
     - none
     - held at 0
     - held at 1
     - SDC case analysis

Every output is timed with a 20 fF load. The ``fe`` inputs and the partitions' ``clk_fe`` scan
ports (chains 0 to 2 of each partition) have their registers in a partition, so their 4.0 / 0 ns
count from the partition's mean ``clk_fe`` arrival. Counted from the clock at the top's pin,
with the partition's ``clk_fe`` latency between 0.8 ns (fast) and 2.835 ns (slow, the 2.7 ns
target +5%), an ``fe`` or scan input may change from 2.9 ns after the pin's clock edge and must
be stable by 4.8 ns (16.8 ns for scan in shift), and a scan output is held from -0.8 ns and
valid by 1.1 ns (13.1 ns in shift). These pin budgets are the top's sign-off configuration,
and ``make flat-timing`` times the same ports against the partition's registers.

Inside the top, the partition keeps 30% of the period for its own side of every north port and
leaves 7.0 ns (28.0 ns in shift) to the top, against the mean arrival of ``clk_core``, or of
``clk_fe`` for ``alive`` and the ``clk_fe`` scan ports. Its south inputs keep the chip's 4.0 ns
(partition SDC and sign-off configuration). Every partition output comes from a flop and every
input goes to a flop, apart from ``rst_n``, ``test_mode`` and ``scan_en``.


5. Reset
========

The block has one reset pin, ``rst_n``, which is described in the next table with the section
of the Turbot-SHP specification, or the file, that each value comes from.

==========================  ============================================================  ===============================
Item                        Value                                                         Source
==========================  ============================================================  ===============================
Polarity                    active low, asserted asynchronously                           section 6.1
Minimum length              100 ns low                                                    section 6.3
Release in each domain      at the second edge of the domain's own clock                  section 6.2
Path from the pin, func     at most 10 ns to every synchronizer, no hold check            SDC of both levels
Path from the pin, shift    at most 40 ns to every flop, no recovery or removal check     SDC, recovery and removal report
==========================  ============================================================  ===============================

Each clock domain releases the pin reset through its own ``shp_reset_sync`` and releases all of
its flops on one edge. The domains are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 14 32

   * - Domain
     - Level
     - Synchronizer
     - Clock
     - Also reset by
   * - Top core
     - ``turbot_shp``
     - ``u_reset_core``
     - ``clk_core``
     - nothing else
   * - Ring
     - ``turbot_shp``
     - ``u_reset_ring``
     - ``clk_ring``
     - nothing else
   * - Partition core side
     - ``shp_sensor``
     - ``u_reset_core``
     - ``clk_core``
     - ``sensor_rst_n``, data path only
   * - Partition fe side
     - ``shp_sensor``
     - ``u_reset_fe``
     - ``clk_feN``
     - ``sensor_rst_n`` through a ``shp_sync``, data path only

A sensor's data-path reset comes from its soft-reset bit or from clock loss, and keeps the
configuration and counters (Turbot-SHP specification, section 6.1). A domain whose clock does
not run stays in reset. After the pin reset every watchdog starts in the lost state, so each
sensor's data path stays in reset until its clock has shown 4 alive edges. The behaviour of
every port during and after a reset is given in the Turbot-SHP interface specification,
section 7.

Recovery and removal are timed at every asynchronous pin of both levels, in both modes, at the
slow and the fast corner. The pin counts, the worst slack of each domain and the worst pins are
given in the Turbot-SHP recovery and removal report, sections 2 to 4.


6. Scan and test mode
=====================

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, numbered as given in
the Turbot-SHP interface specification, section 1. Each chain stays inside one clock domain, so
no lockup latch is needed. The chain lengths are given in the next table (``make scan-sim`` on
the final databases, commit 7fb0e1a, which shifted every chain without a mismatch).

==========================  ==================  ========
Chains                      Clock               Flops
==========================  ==================  ========
4N and 4N + 1               ``clk_feN``         1,935
4N + 2                      ``clk_feN``         1,934
4N + 3                      ``clk_core``        201
16 and 17                   ``clk_core``        1,029
18                          ``clk_core``        1,028
19                          ``clk_ring``        191
==========================  ==================  ========

A load therefore takes 1,935 shift cycles, 77.4 us at 40 ns. Shift runs with ``scan_en`` and
``test_mode`` at 1 and every clock at 40 ns (Turbot-SHP specification, section 5). ``scan_en``
also enables every clock gate, so every register shifts. ``test_mode`` bypasses the reset
synchronizers, so each flop takes ``rst_n`` straight from the pin, and it blocks the soft and
clock-loss resets.

In test mode the release of ``rst_n`` has no recovery or removal check against any clock, so
the tester changes ``rst_n`` only while the clocks are stopped. A pin reset with ``test_mode`` at
0 is required after scan before functional use. The constraints cover the modes ``func`` and
``shift`` only, and a capture cycle in test mode is timed by neither.


7. Clock stop and restart
=========================

Any ``clk_feN`` may stop and return at any time, and the block needs no action from the chip or
from software for it. The sequence is given in the next table, from the Turbot-SHP
specification, sections 3.3 and 9.6.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Step
     - Event
     - Time
   * - 1
     - ``clk_feN`` stops.
     - edge 0, the last ``clk_feN`` edge
   * - 2
     - Watchdog N marks the sensor lost, counts CLOCK_LOSS_N and asserts the reset request. The
       merge drops the sensor at once, and the other sensors continue.
     - within 12 core cycles of edge 0
   * - 3
     - The partition's core side is reset. Link N discards the sensor's records from step 2 on.
       The fe side keeps its state while its clock is stopped.
     - 2 core cycles after step 2
   * - 4
     - ``clk_feN`` returns, and the fe side takes the request at its second edge.
     - first returning edge
   * - 5
     - After 4 alive edges the request is released, and the fe data path leaves reset.
     - within 15 cycles of the first returning edge
   * - 6
     - The partition takes clusters, discards them until its next strobe and pairs from that
       epoch.
     - next ``feN_epoch`` strobe

The release in step 5 takes up to 21 cycles from the onset of the request when the clock
returns within 16 core cycles of it, which still lies inside the required 64 cycles. The
configuration, the overlap table and the counters are kept. While the sensor is lost, a ring
access to it ends at once with error status (Turbot-SHP interface specification, section 3.5).

The testbench stops the clock in its low phase and returns it with full cycles. A shortened
pulse at the stop or the return has not been verified, so the chip's clock source must stop and
start cleanly. The stop of ``clk_fe2`` for 20 us and its three requirements are reported in the
Turbot-SHP stop and restart report.


8. Views
========

``make views`` writes the hand-off views of each level under ``build/views/<level>/``: GDS, LEF,
Liberty at the slow, typical and fast corner, the netlist, SPEF at each corner and the SDC of
each mode. The top's SDC is written once for each mode and corner
(``turbot_shp_<mode>_<corner>.sdc``) and the partition's once for each mode
(``shp_sensor_<mode>.sdc``). The target fails when a view is missing or empty. The corners are
the kit's, given in the next table. The kit's SRAM model for the fast corner is characterized at
-55 C (flow settings ``sram_corner``).

=========  =========  ===========  ==========================================
Corner     Supply     Temperature  Use
=========  =========  ===========  ==========================================
slow       1.08 V     125 C        setup and hold, insertion targets
typ        1.20 V     25 C         clock-pin slew, typical timing
fast       1.32 V     -40 C        hold, boundary balance
=========  =========  ===========  ==========================================

The views for each task of chip integration are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Task
     - Views
     - Corner and mode
   * - Floorplan, placement, chip routing
     - LEF of ``turbot_shp``
     - none
   * - Stream-out, DRC
     - GDS of ``turbot_shp``, which holds the partitions and all 14 SRAMs
     - none
   * - LVS
     - netlists of both levels, since the top's netlist instantiates ``shp_sensor``
     - none
   * - Chip timing with the block as a cell
     - Liberty of ``turbot_shp``
     - slow for setup and hold, fast for hold, typ where the chip times it
   * - Chip timing through the block
     - netlists of both levels, SPEF of both levels at the corner, SDC of the top for the mode
       and corner
     - slow and fast, in ``func`` and ``shift``
   * - Timing of the top with the partition as a block
     - netlist and SPEF of ``turbot_shp``, LEF and Liberty of ``shp_sensor`` at the corner, SDC
       of the top for the mode and corner
     - slow and fast, in ``func`` and ``shift``
   * - Power
     - the measured figures of section 2
     - workload activity

The SDC views are written by ``make views`` from the repository's constraints of each mode, on
the level's final layout and its extraction, the partition's at the slow corner, where the port
budgets are measured, and the top's at the corner of the view. They need neither the sign-off
command nor the repository's build folder. Each view creates the same clocks, propagated, with
the same uncertainties, case analysis, exceptions, 5% on-chip variation, drivers and loads as the
repository's SDC. A port delay that counts from the mean clock arrival names one register clock
pin of the level as its ``-reference_pin``, the pin that the sign-off command takes for that mean
at the corner where the view is resolved, so it follows the clock tree at every corner. At
typical and fast, the partition's worst setup and hold slack with its views come within 5 ps of
its sign-off figures (commit 7fb0e1a). Each view is read again in a fresh session on the same
netlist and extraction, where it must raise no warning, give back its own statements when written
out, and give the worst setup and hold slack of the repository's SDC at its corner within 1 ps,
and the setup and hold slack at every port within 1 ps as well.

The top's ``fe`` ports and its ``clk_fe`` scan ports have no register in the top. Their delays
count from the clock edge at the port and are offset from the budgets of section 4 by the
partition's ``clk_fe`` latency, written as a number. This latency is the mean of the minimum and
maximum clock tree path of pin ``clk_fe`` in the partition's Liberty view of the same corner. It
is added to the input delays and taken from the output delays, so the top's SDC view of a corner
must be used with the partition's Liberty view of that corner only. A view of another corner
shifts these ports by the difference in latency, which is over 1 ns between slow and fast, and
the read-back above fails on it. The repository's own SDC files read the latency of the
session's corner, but they need the sign-off command's procedure ``at_mean_arrival`` and the
partition's Liberty in the build folder, and set propagated clocks only where the variable
``clock_tree_built`` is 1.

Note that the midpoint of the clock tree paths is not the mean arrival at the partition's
registers, to which the flat constraints refer these ports. The views shift the ports against
flat timing by the difference between the two.

``make view-timing`` times the top on these views as chip integration receives them, one session
for each mode and corner: the partition as its LEF abstract and Liberty view, the top as its
netlist, SPEF and SDC view. Each mode and corner is also timed flat, with both levels' netlists,
their SPEF and the repository's SDC, in a session of its own. The report
(``build/reports/view_timing.txt``) gives the worst setup and hold slack on views and flat over
the paths that the views can time, which are those that end at the top's own registers, SRAMs
and outputs and those through a partition's data, scan and reset pins. It also compares the two
endpoint by endpoint. Figures on views rest on the partition's abstract and are marked as
estimates. The target fails on a missing or empty view, a session that fails, a net without
parasitics, a violation flat that passes on the views, and a worst slack on views, over both
groups or in either, that is more than 20 ps above the flat one. The limit is small against the
0.3 ns setup uncertainty, so that chip integration cannot sign off on a figure that is optimistic
by more than a few percent of it.

Note that the partition's Liberty view holds one delay for each output arc and one setup and
one hold value for each input pin, with no dependence on slew. The views therefore cannot
follow the slew that the top drives into a partition pin, and time hold on the partition's
outputs with the same clock-to-output delay as setup. The view also leaves out the 5% derates
of the partition's own constraints: ``write_timing_model`` writes the same view with the derates
set to 1.0. Its setup and hold values therefore carry no on-chip variation of the partition's
internal clock and data paths, and the top's derates do not reach timing checks.
