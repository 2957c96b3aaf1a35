========================
Turbot-SHP design review
========================

The architecture of Turbot-SHP was reviewed before design work by reviewers who had only the
requirements and the architecture. They worked concrete cases through it, recomputed its budgets
and reported the faults that they could show, each with its failing case. The architecture was
then fixed. A second review of the fixed design found five more cases. Three were fixed at once,
and the other two by a change of the sorters and the pairer, which was itself reviewed before
its RTL (section 3).

Bench runs are named as they stand in the testbench (``+test=NAME``), and flow runs by their
command or script. The bench runs of the table below were made on commit bb9b8c4, in its CI run
in a fresh clone (``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants``
for each level), after the sorters and the pairer were changed (section 3). Earlier results
named in the tables were made on the commits given there. The first sign-off runs of the final
layouts were made on commit dd712de, and the whole runs of the third ECO round's layouts on
commit 7fb0e1a, both on the RTL before the change. The bench results are given in the next table.

============  ======================  =========================================================
Run           Result                  Figures
============  ======================  =========================================================
workload      passes                  ``pairs_per_kcycle`` 995.3
single        passes                  ``n_per_kcycle`` 1000, 1000 pairs per 1,000 core cycles
stop_fe2      passes
resets        passes
epoch         passes
backpressure  passes
skew          passes
overlap       passes
overflow      passes
stall         passes
pileup        passes
window        passes                  ``window_n_cycles`` 33
============  ======================  =========================================================


1. First review
===============

The faults of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 25 18 14

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - With T = 10, an n cluster at t = 1000 and its partner p at 1008, and both sorters reading
       192 units behind, the n cluster reached the compare a cycle or two before the p cluster
       entered the window, and the pair was lost. Partners 4 or more units later were lost or
       depended on the clock phase, and three p clusters in one unit also missed.
     - The p sorter reads 160 units behind and the n sorter 192. An n cluster enters the compare
       only when every p cluster up to t_n + T has been admitted.
     - ``+test=epoch``, with partners at dt = +T and -T and four p clusters in one unit, against
       the model; ``+test=overflow``, with a partner at +T that arrives as its n cluster loads
       while a spill slot blocks its admission
     - ``epoch`` passes (bench run of commit d27b37b); ``overflow`` passes (commit 00dcb4a)
   * - R2
     - high
     - Registered ready, send and capture made a four-cycle loop in which a two-entry skid moved
       two records, so one sensor alone reached 0.5 pairs per cycle. Keeping ready high instead
       lost two pairs whenever the merge stalled.
     - Credit flow. The 8 credits of the link cover the 7-cycle credit loop (Turbot-SHP
       specification, section 9.1).
     - ``+test=single``: ``n_per_kcycle`` and pairs per 1,000 core cycles both 990 or more
     - ``single`` passes (bench run of commit d27b37b), 1000.0 and 999.3
   * - R3
     - high
     - With ``up_ready`` low, or after 20 cycles of emission stalls, the read position R lagged. A
       cluster of time R + 256 was written into bucket R[7:0] beside unread clusters, read 256
       units early, compared against the wrong window and issued below a watermark already
       sent, and nothing was counted.
     - A cluster is written only if R <= t < B + 256, with B the bucket being read. Otherwise it
       is dropped and counted as late or overrun.
     - ``+test=backpressure``: ``up_ready`` held low in mid-traffic, issued pairs are the model's
       in its order, and the counters account for the rest
     - ``backpressure`` passes (bench run of commit d27b37b)
   * - R4
     - high
     - With one sensor's data 320 units behind another's, the leading sensor had to hold 40 pairs
       with room for 18, and a 64-unit watermark interval alone needed 20. Its pairer stalled and
       its sorters overran at 80% load.
     - Skew bound of 64 units, a watermark after every 16 units without a record, and 44 cycles
       of storage (FIFO 16, link 8, n sorter slack 64 units) against the 36 cycles needed
       (specification, section 9.4).
     - ``+test=skew``: one sensor's data offset by 64 units at full aggregate rate, no drop,
       order kept
     - ``skew`` passes (bench run of commit d27b37b)
   * - R5
     - medium
     - n cluster k matched entry 5 while the admission for n cluster k + 1 shifted the window at
       the same edge, so the emitted pair carried the strip, charge and time difference of the
       former entry 4. With two matches, a partner could be pushed out before its emission.
     - The match stage captures the matched entries, and no admission overwrites an entry whose
       match is pending.
     - ``+test=epoch``, with one and with two matches per n cluster at full rate, and
       ``+test=workload``
     - ``epoch``, ``workload`` pass (bench run of commit d27b37b)
   * - R6
     - high
     - In the stop test, with T = 4 and Q = 10 written through the ring, the clock-loss reset
       returned T and Q to their defaults. The next strobe came before a frame could rewrite
       them, and sensor 2 paired with wrong parameters.
     - PARAM and the counters are reset by the pin reset only. Soft and clock-loss resets clear
       the data path and keep the configuration.
     - ``+test=stop_fe2``, with non-default T and Q written before the stop
     - ``stop_fe2`` passes (bench run of commit d27b37b)
   * - R7
     - high
     - A soft reset with the clock running left the sensor active and silent for up to 51.8 us,
       stalling the merge. A restarted sensor that rejoined early stalled the others, and one that
       rejoined late broke the order. Records left in its skid were issued after the restart
       under the new epoch.
     - Any reset request drops the sensor from the merge at once and clears its link, head and
       epoch state. At a group opening an unnumbered sensor joins with an implied watermark at
       (E, 0) and leaves if its pulse does not come.
     - ``+test=stop_fe2``, ``+test=epoch`` (soft reset of a sensor whose strobes are 20 cycles
       late, and its rejoin), ``+test=resets``
     - ``stop_fe2``, ``epoch`` pass (bench run of commit d27b37b). ``resets`` passes (commit
       beb9c57).
   * - R8
     - medium
     - The watchdog and reset-control flops sit on scan chains, so shifted values reached a
       partition's reset nets and cleared its chains in mid-shift. After scan the domains could
       leave reset from an undefined state.
     - Soft and clock-loss requests are forced off by ``test_mode`` ahead of every reset
       synchronizer. A pin reset is required after scan.
     - Scan shift simulation through every chain, with patterns that toggle the request flops
       (``make scan-sim-shp_sensor``, ``make scan-sim-turbot_shp``)
     - passes on the final routed databases of both levels (commits dd712de and 7fb0e1a): 13,545 shift
       cycles a level with no mismatch on any of the top's 20 chains, every watchdog and
       reset-control flop toggled, reset state after the pin reset. With ``test_mode`` low in
       shift every chain fails, as R8 expects. The partition's run on its placed database is in
       CI.
   * - R9
     - medium
     - At the slow corner ``A_DIN`` needed about 1.0 ns of hold and ``B_ADDR`` 0.9 ns, against
       about 0.42 ns of clock-to-Q and wire. With equal clocks that left -0.63 ns on about 620
       pins.
     - Each SRAM clock pin is scheduled 0.5 ns ahead of its registers, which also adds 0.5 ns to
       the DOUT budget. Delay cells meet the rest and are counted in the cell estimates.
     - ``signoff run --only timing`` at both levels, slow and fast corners, and the hold slack on
       SRAM pins in the placed-design report
     - the clock tree stage schedules the partition's SRAM clock pins 0.52 to 0.54 ns and the
       top's 0.45 to 0.51 ns ahead of the mean of their flip-flops (flow report, commit
       f79fd15 and the top's run of 2744e2c). The sign-off runs of the final databases (commit
       7fb0e1a) pass setup and hold at every corner in both modes at both levels, SRAM pins
       included: partition hold +0.051 ns, top +0.029 ns; the clock report on those layouts
       puts the partition's SRAM clocks 0.552 to 0.566 ns and the top's 0.505 to 0.686 ns
       ahead of their flip-flops at slow
   * - R10
     - medium
     - ``VDD!`` reaches only 39 to 47 um from the SRAM pin edge, so a Metal5 strap pitch over
       about 40 um could miss it. The top had no Metal5 over its SRAMs, and the stock global
       connections matched none of ``VDD!``, ``VDDARRAY!`` and ``VSS!``.
     - One macro grid on all 14 SRAMs, with straps of both nets inside the ``VDD!`` band and over
       the array, and global connections for all three pins.
     - CI's global placement of ``shp_sensor`` with its unconnected-supply check, and the power
       grid and macro checks of ``make signoff`` at both levels
     - the sign-off runs of the final databases (commit 7fb0e1a) pass grid, macros, LVS and
       IR drop at both levels, with all 14 SRAMs on the grid
   * - R11
     - medium
     - A partition output flop launched at 0.15 ns. With the top's tree balanced at the slow
       corner only, 0.35 ns of skew and 0.2 ns of OCV at the fast corner left -0.41 ns at the link
       flop, on about 600 signals that neither level's sign-off times.
     - The partition publishes its ``clk_core`` latency per corner, the top's tree is balanced at
       slow and fast, and the link flops lie within 0.15 ns of the partition's port flops at fast.
     - Flat timing script (``make flat-timing``), hold at the fast corner in both modes, and the
       clock report (``make clock-report``), which pairs each link flop with the partition's port
       flop
     - flat timing on the final layouts with extracted parasitics (commit 7fb0e1a) passes in both
       modes at slow and fast: the worst boundary hold is +0.153 ns into the partitions and
       +0.155 ns out of them at fast, and no endpoint fails anywhere. The partition's views now
       publish the ``clk_core`` latency of the sign-off extraction (0.655 to 0.697 ns at slow;
       OpenROAD's own extraction had given 0.43 to 0.49), and the top's third ECO round aims
       each partition's pin at its own link flops; the clock report (same commit) finds every
       partition's link flops -0.091 to +0.031 ns from its port flops at fast, inside the
       0.15 ns window (``u_sensor1`` had been 0.123 to 0.181 ns early on commit dd712de)


2. Second review
================

The cases of the second review are listed in the following table. S1 and S2 were left open in
the first full pass and are fixed by the change of section 3.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 25 18 14

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
     - Status
   * - S1
     - medium
     - A fifth cluster with one time stamp on one side, or a cluster more than 256 units ahead of
       a lagging read position, is dropped, and its pairs are lost.
     - Fixed by the sort stage and ring of section 3: a sorter refuses a cluster only when it is
       late or when its ring and stage are full, with at least 1,024 clusters held.
     - ``+test=stall``, ``+test=pileup``, ``+test=overflow``, ``+test=backpressure``, against the
       model
     - fixed. The four runs pass at both levels (CI run of commit bb9b8c4)
   * - S2
     - medium
     - More than ``WINDOW_DEPTH`` p clusters lie within T of one n cluster. The oldest entries
       still in range are pushed out and their pairs are lost.
     - Fixed by the pairer's passes of section 3: such an n cluster gets every pair and takes
       more cycles. WINDOW_OVERFLOW counts those n clusters.
     - ``+test=window``, ``+test=pileup``, ``+test=overflow``, against the model
     - fixed. The three runs pass at both levels (CI run of commit bb9b8c4);
       ``window_n_cycles`` 33
   * - S3
     - high
     - After a gap of about one epoch in the p stream an old entry was still valid. Its 14-bit
       time difference to an n cluster one epoch later fell within T, and it formed a false pair.
     - Fixed. An entry expires when ext_t_p + T < ext_t_n, on n clusters and in cycles without
       one, and the compare uses the 16-bit extended times, which carry epoch bits.
     - ``+test=epoch``, with an entry one epoch old
     - fixed. ``epoch`` passes (bench run of commit d27b37b)
   * - S4
     - high
     - A sensor out of reset whose strobe did not come joined at a group opening with an implied
       watermark at (E, 0) and held every other sensor's pairs of epoch E for the 256-cycle group
       window, far beyond the 44 cycles of storage behind their pairers, and they overran.
     - Fixed. The group window is 32 cycles, above the 22 cycles of strobe skew and crossing
       spread and below the 60 cycles before any pair of the new epoch can reach the merge.
     - ``+test=stop_fe2``, and the late rejoin in ``+test=epoch``
     - fixed. ``stop_fe2``, ``epoch`` pass (bench run of commit d27b37b)
   * - S5
     - medium
     - A soft reset reached the asynchronous reset of the fe data path at any point of the
       ``clk_fe`` cycle, so SRAM control inputs could change inside the setup and hold window of
       an access in progress and leave a sorter write or an overlap-table write half done.
     - Fixed. The fe data-path reset is the pin reset combined with the request synchronized by
       ``shp_sync``, so a soft or clock-loss reset asserts synchronously to ``clk_fe``. The
       synchronous assertion is covered by the RTL structure and the ``resets`` run. The SRAM
       hold at the assertion edge is a timing matter for sign-off.
     - ``+test=resets`` (soft reset in each cycle of a transfer, including a table write), the
       soft resets in ``+test=epoch``, and ``signoff run --only timing``
     - fixed. ``epoch`` passes (bench run of commit d27b37b). ``resets`` passes (commit beb9c57).
       Sign-off timing planned


3. Review of the sorter and pairer change
=========================================

The second review left two cases open: a sorter dropped a fifth cluster of one time unit and any
cluster beyond its lap of 256 units, and more than ``WINDOW_DEPTH`` p clusters in range lost
pairs. The sorters were therefore redesigned as a sort stage and a time-ordered ring, and the
pairer takes such an n cluster in passes (specification, sections 2.1 and 2.2.1). The changed
specification was reviewed before its RTL was written, by a reviewer who had only the
requirements and the specification. It worked a 1,000-cycle stall at full rate, 40 clusters of
one time unit on each side, 16 p clusters within T of one n cluster (also across an epoch
boundary), and a soft reset and a clock loss within each of them. Its findings and their fixes
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 25 18 14

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - C1
     - high
     - 40 p and 40 n clusters of one time, all matching. After the first group of the first n
       cluster in passes, the oldest p cluster still needed moved to the queue head, the p sorter
       released the first group, and every later n cluster found only 8 partners: 1,248 of 1,600
       pairs lost.
     - In passes, the oldest p cluster still needed is fixed at the first p cluster with
       ext_t_p + T >= ext_t_n through every group and the restart after it (section 2.2.1).
     - ``+test=pileup``
     - fixed; the covering runs pass at both levels (CI run of commit bb9b8c4)
   * - C2
     - high
     - At a restart of the p stream the p bound still stood beyond t_n + T, so an n cluster of
       the same time was found ready on an empty window and retired without pairs.
     - A restart sets the p sorter's bound to the time of the restart cluster until it is
       delivered again (sections 2.1, 2.2.1).
     - ``+test=pileup``, ``+test=window``
     - fixed; the covering runs pass at both levels (CI run of commit bb9b8c4)
   * - C3
     - high
     - With a register between sampling and the sort stage, a cluster accepted at R = 840 could
       reach the stage after one at 843 was released, which put 843 ahead of 840 in the ring,
       lost a pair and let the bound, a marker and the fullness run ahead of a cluster in flight.
     - The sort stage takes every decision with the R of the sampling edge of the word it takes
       in, a fixed number of edges behind the sampling (section 2.1).
     - ``+test=workload``, ``+test=epoch``, against the model
     - fixed; the covering runs pass at both levels (CI run of commit bb9b8c4)
   * - C4
     - high
     - An n cluster between the n sorter and the pairer's queue was covered by no bound, so
       expiry against the n sorter's bound could release its partner, and a watermark could pass
       it.
     - The bound is passed on with the words and covers every cluster not delivered before that
       cycle; the overlap stage delays it with the words (section 2.1).
     - ``+test=single``, ``+test=skew``
     - fixed; the covering runs pass at both levels (CI run of commit bb9b8c4)
   * - C5
     - medium
     - T raised between two n clusters 1 unit apart: p clusters expired under the old T are gone.
     - Not changed in the hardware. A raised T finds every partner only for n clusters more
       than 15 units after those compared before the write (section 2.2, interface section 4).
     - ``+test=overlap`` (PARAM writes in gaps)
     - stated as a rule; ``overlap`` passes (CI run of commit bb9b8c4)
   * - C6
     - medium
     - A 1,000-cycle stall at full rate began with about 60 clusters held, so a limit of 1,024
       held clusters refused some 40 clusters of the stall.
     - A cluster is refused only when the sort stage is full, which happens only with the ring
       full, so a sorter holds 1,080 (p) or 1,092 (n) clusters before it refuses.
     - ``+test=stall``
     - fixed; the covering runs pass at both levels (CI run of commit bb9b8c4)
   * - C7
     - medium
     - The stage-full refusal was not in the condition table, and the n sort stage of 64 had no
       spare over 62 edges, one for a strobe and one for the release race.
     - Stage full is the FULL condition, and the n sort stage has 68 entries (section 9.2).
     - ``+test=stall``, ``+test=skew``
     - fixed; the covering runs pass at both levels (CI run of commit bb9b8c4)
   * - C8
     - medium
     - A stall of about three epochs: held clusters fell more than half the 16-bit range behind
       R, so compares saw them in the future and a late release could pair stale clusters.
     - A held cluster more than 1,536 units behind R is dropped and counted as full, which
       keeps the sort stage's 12-bit compares exact, and epoch boundaries are counted as R
       passes them (sections 2.1, 10).
     - ``+test=epoch_limit`` under ``make long-runs``, outside the sign-off bench (a stall of
       one epoch is 5,120 cycles, beyond the bench's time): the output is held for 70 us, and
       the clusters that wait in the sort stages are dropped at 1,536 units and counted
       exactly
     - fixed in the sort stage only; ``epoch_limit`` passes (long run of commit 8c47066). The
       rings and the pairer kept clusters without bound, and a hold of four epochs paired
       clusters 65,533 units apart. Since 1f6c1a4 every held cluster has an age limit
       (section 2.1); ``long_stall`` under ``make long-runs`` fails on release 1.1 and passes on
       1f6c1a4
   * - C9
     - medium
     - No n cluster for 1,100 cycles while p ran at full rate: p clusters waited in the queue,
       the kept position stood still and the p sorter filled.
     - With no n cluster waiting, admission follows the n bound plus T and expiry the n bound
       (section 2.2).
     - ``+test=stall``
     - fixed; the covering runs pass at both levels (CI run of commit bb9b8c4). A backlog in
       the p ring behind the pairs of n bursts still never drained at full-rate p. Since
       a48f03f the p sorter passes over clusters below the pairer's skip bound (section 2.1);
       ``p_backlog`` under ``make long-runs`` fails on release 1.1 and passes on 1f6c1a4.
       The look-ahead took read slots of deliveries until f85322b, which holds the look-ahead
       cluster in a register of its own; ``p_backlog_drain`` under ``make long-runs`` (p on 49
       of 50 lines, n 38 units apart) fails on f3cbb1c and passes on f85322b. With n clusters
       on 30% of the lines between the bursts the backlog still grows, and ``p_backlog_dense``
       fails on f3cbb1c and on f85322b (a limit of section 10)
   * - C10
     - low
     - Two marker rules could both fire for one boundary, which counted the epoch twice.
     - Exactly one marker per boundary that R passes, once nothing below it is undelivered
       (section 2.1).
     - ``+test=epoch``, ``+test=window``, ``marker_order`` under ``make long-runs``
     - fixed; the covering runs pass at both levels (CI run of commit bb9b8c4). A marker still
       leaves early when an expired cluster leads the n sort stage as R passes the boundary,
       with clusters below it behind, and ``marker_order`` fails on cff5834. Since 8af3cd1
       such a head holds the marker, and ``marker_order`` passes
   * - C11
     - low
     - Wording: N_RETIRED in passes, Q in passes, the cleared state in section 6.1, the late
       limit at a strobe, and the departure from the requirements' buckets.
     - Text corrected (sections 2.1, 2.2.1, 6.1, 9.2, interface section 4).
     - none needed
     - fixed; the covering runs pass at both levels (CI run of commit bb9b8c4)

4. Review of the closure build
==============================

The review of the closure build of commit de85126 made five findings. They are listed in the
following table with the change made for each and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Item
     - Finding
     - Change
     - Covering run and state
   * - CL1
     - The partition's clock tree was repaired after routing instead of being built right. It
       read 0.381 ns of skew at the clock tree stage and 0.770 to 0.926 ns routed and extracted.
     - Clock wires on Metal4 and Metal5, estimated with their RC at the clock tree stage. The
       tree is judged and repaired on the global route's parasitics before detailed routing
       (drivers resized, gate buffers, relays for far sinks, early gates delayed, root delay cut
       back). After routing the tree is only resized (specification section 5.1).
     - Clean make signoff of commit c89c41b: 0.444 ns skew and 2.771 ns mean at global route,
       0.615 ns and 2.814 ns on the final extraction; two tree pins at 0.415 ns. Clean make
       signoff of commit ef27a73, with the gate buffer and repeater steps: 0.359 ns at global
       route, 0.513 ns and 2.755 ns at sign-off, every tree pin within 0.40 ns. Clean make
       signoff of commit 55312f1, whose ECO rounds also resize the buffers at the tree's late and
       early ends: 0.4955 ns and 2.759 ns at sign-off, every tree pin within 0.40 ns (0.398 ns),
       and the clock report passes. Closed, with 4.5 ps of skew margin.
   * - CL2
     - The ECO rounds did not converge; each opened misses of its own.
     - Three fixed data-path rounds on the extraction (design and setup; design, setup and hold
       at 0.05 ns; setup and hold at 0.08 ns), stamped by their inputs' content and settings.
       No round is run by hand.
     - Clean make signoff of commit c89c41b: hold +0.043 ns (partition) and +0.051 ns (top)
       at fast, setup +0.061 and +0.042 ns at slow; the third round's route took 0.037 ns of
       its 0.08 ns margin. Clean make signoff of commit ef27a73: hold +0.051 ns at both levels,
       setup +0.129 and +0.124 ns; the partition kept one net over its capacitance limit after
       the last round, which had no design step. Clean make signoff of commit 55312f1, whose
       last round has the design step (d471379): hold +0.048 ns (partition) and +0.059 ns (top)
       at fast, setup +0.120 and +0.067 ns at slow, the worst capacitance 298.2 fF against 300
       fF; both levels read SIGNOFF PASS. Closed.
   * - CL3
     - The top's boundary window was not aimed at, and missed 0.15 ns at fast in the clean
       sign-off (0.158 ns).
     - Each partition pin has a tap beside it on the leaf node above its partition, and all four
       take the same delay cells, so the four paths hold the same cells and wire. The window is
       reported at both corners at the clock tree stage and at global route.
     - Clean make signoff of commit c89c41b: 0.048 / 0.020 ns at slow / fast at the clock tree
       stage, 0.080 / 0.034 ns at global route, and 0.122 ns at most at fast in the clock report
       of the final layout. Make signoff of commit 892f5ad, whose top tree was built on the new
       partition views: 0.099 ns at most at fast (0.217 ns at slow, reported). Closed.
   * - CL4
     - Power rose from 31.6 to 36.5 mW (partition) and from 139.6 to 160.0 mW (top) without a
       known cause.
     - Split of each level's power into clock network, registers, logic, SRAMs and partitions
       (``make power-split``).
     - Run record "Workload power of the clean and closure builds": the ``clk_fe`` tree's ``sg13g2_buf_16`` cells give 4.46 of the
       partition's 4.97 mW rise and the sort stage valid bits on ``clk_fe`` 0.47 mW. Closed.
   * - CL5
     - ``make signoff`` ran about 7 h and could not resume.
     - The top's synthesis and the RTL checks run beside the partition's build, the layout
       checks beside the top's sign-off run, and each level's sign-off run is held by the
       content of its inputs, so a stopped run resumes at the first changed stage. Wall times
       are written to ``build/signoff/wall_times.txt``.
     - Clean make signoff of commit c89c41b: the partition's verdict after 3 h 35 min and the
       top's after 4 h 47 min, with one stop and resume that ran no stage again. Make signoff
       of commit 892f5ad, resumed on the build of 55312f1: the partition's layout stages kept
       their stamps, and the views, the top layout, both sign-off runs and the checks ran
       again in 3 h 17 min. Closed.

5. Open items
=============

The items still open are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - State
     - Affects
   * - Partition ``clk_fe`` skew margin
     - 0.4955 ns against 0.5 ns in the clean make signoff of commit 55312f1. The late end (p sort
       entries 1 to 3, behind their gates at the far end of one long leaf net) moves by 50 ps
       between ECO rounds with the coupling of the data wires routed beside that net; no clock
       net spacing rule or relay ahead of those gates is built.
     - CL1, R11
   * - Partition timing views
     - Since d60aae4 the setup and hold values carry the derates and follow the input slew, and
       since 892f5ad the views carry the slew that the constraints' driving cell makes at the
       clock ports. ``make view-timing`` passed in the ``make signoff`` of 892f5ad (every group
       within 8.2 ps optimistic); it had failed in the clean run of 55312f1 by 7 ps. Hold on the
       partition's outputs still uses the latest clock-to-output path (366 top hold endpoints
       over 20 ps optimistic, up to 156.1 ps at slow).
     - R11
   * - Sorter ring epoch limit
     - A stall of one and a half epochs or more reaches the age limit of section 2.1, and held
       clusters are dropped there. ``long_stall``, ``p_backlog``, ``marker_order``,
       ``p_backlog_dense`` and ``p_backlog_drain`` run under ``make long-runs`` only, and no mutant or coverage run
       includes them.
     - S1, S2
