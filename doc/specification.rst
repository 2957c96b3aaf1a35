========================
Turbot-SHP specification
========================

Turbot-SHP pairs the p-side and n-side strip clusters of four double-sided sensors and sends
the pairs, merged in time order, to the uplink framer of the tracker concentrator chip. It sits
between the link receivers and the framer and is built in IHP SG13G2 with the kit's standard
cells and SRAMs. Each sensor has its own clock domain, which can stop, restart and be reset
without disturbing the other three.

The ports, protocols, registers and record formats are given in the Turbot-SHP interface
specification.


1. Design
=========

The block has two levels. The sensor partition ``shp_sensor`` is hardened once and placed four
times (``u_sensor0`` to ``u_sensor3``). The top level ``turbot_shp`` holds the four partitions,
the time merge, the output buffer, the register ring, the counters, the clock-loss watchdogs and
the reset control. The sizes are given in the following table.

=========================  =========  ===========================  ================================  ========================
Level                      Instances  Cells                        SRAMs                             Clocks
=========================  =========  ===========================  ================================  ========================
``shp_sensor``             4          28,668 each (synthesis)      two 2P 1024x32, one 1P 1024x32    ``clk_fe``, ``clk_core``
``turbot_shp`` own logic   1          9,141 (synthesis)            two 2P 1024x32                    ``clk_core``, ``clk_ring``
Total                                 about 123,800                14
=========================  =========  ===========================  ================================  ========================

The partition was planned at 17,000 cells, and its window depth was chosen by trial synthesis
(section 9.3).

The main characteristics are listed in the next table.

=================================  ==========================================================
Characteristic                     Value
=================================  ==========================================================
Sensors                            4, each on its own 100 MHz clock ``clk_fe0`` to ``clk_fe3``
Cluster input per sensor           one p word and one n word per fe cycle, no back-pressure
n clusters retired per partition   one per fe cycle while at most ``WINDOW_DEPTH`` p clusters
                                   lie in range
Pair output                        one 64-bit record per ``clk_core`` cycle
Match window                       ``WINDOW_DEPTH`` = 8 p clusters (parameter, 8 to 24)
Match parameters                   T = 0 to 15 time units, Q = 0 to 127 charge counts
Full-rate p traffic in window      T = 12 or less at ``WINDOW_DEPTH`` = 8
Sensor time skew accepted          64 units (200 ns)
Output buffer                      1,024 records
Clock-loss detection               lost after 8 core cycles without an ``alive`` edge
Clock-loss release                 data path released within 64 fe cycles of the clock's
                                   return (15 cycles by design)
=================================  ==========================================================

1.1 Time base
-------------

Time is counted in units of 3.125 ns. An epoch is 16,384 units (51.2 us, 5,120 cycles of
``clk_fe``), and the 14-bit time stamp of a cluster wraps once per epoch. The front end
marks the start of each epoch with a one-cycle strobe on ``epoch``, every 5,120 of its own clock
cycles.

Each partition keeps its local time in a 16-bit counter, ext = {epoch[1:0], time[13:0]}, whose
two upper bits count the local epochs. The counter advances 16 units every 5 cycles in steps of
3, 3, 3, 3 and 4, so at the k-th edge after a strobe the time within the epoch is floor(16k/5).
The first strobe after a data-path reset sets the counter to 0. Every later strobe sets it to
the nearest epoch start, so a strobe one cycle early or late moves the local time by at most
4 units and never by an epoch. Extended times are compared by their signed 16-bit difference.

A cluster is tagged with the local extended time L of the edge that samples its word. Its
extended time is the one with ext_t[13:0] = t in the range L - 16,379 to L + 4, that is
ext_t = L + 4 - ((L[13:0] + 4 - t) mod 16,384). A time stamp up to 4 units ahead of L, as from a
strobe one cycle off, thus belongs to the current epoch, and any other stamp is taken as earlier
than L. A cluster sampled at the same edge as a strobe is tagged against the start of the new
epoch (time 0).

After a data-path reset the partition discards every cluster, without counting it, until it
samples its first strobe. That strobe starts both sorters' read positions at extended time 0. A
cluster whose ext_t is then below 0 belongs to the epoch before the first strobe and is dropped
and counted as late.


2. Sensor partition
===================

A partition receives both cluster streams of one sensor on ``clk_fe``, sorts each stream by
time, pairs every n cluster with the p clusters that match it and sends the pairs to the top on
``clk_core``. Its units are listed in the following table in data-flow order.

======================  ===========================================================================  ==============
Unit                    Function                                                                     Clock
======================  ===========================================================================  ==============
``shp_input``           registers both streams and the strobe, keeps the local time, tags each       ``clk_fe``
                        cluster, discards clusters until the first strobe
``shp_sorter`` (p, n)   sort stage and time-ordered ring in a 2P SRAM, drop counts, epoch markers    ``clk_fe``
                        (n only)
``shp_overlap``         overlap table in a 1P SRAM, one entry per n strip, read once per n cluster   ``clk_fe``
``shp_pairer``          window of ``WINDOW_DEPTH`` p clusters, compare, match capture, emission,     ``clk_fe``
                        watermarks
``shp_pair_fifo``       16 x 56-bit asynchronous FIFO for pairs and markers, credit counter          both
``shp_sensor_cfg``      configuration port, crossing to ``clk_fe``, PARAM, STATUS, counters          both
======================  ===========================================================================  ==============

2.1 Sorters
-----------

Each sorter has two parts. A sort stage of ``SORT_DEPTH`` registers (56 for the p sorter, 68 for
the n sorter) keeps the clusters whose time may still be preceded by a later arrival, in time
order. A two-port 1024x32 SRAM then holds the released clusters as a ring in time order, written
at port A and read at port B, one cluster each per cycle. The ring stores the cluster word as it
arrived. Together they hold at least 1,024 clusters of any time stamps. The requirements name
buckets for this SRAM. A ring in time order replaces them, because a bucket per time unit over
the range that a stall needs (about 3,300 units) would take more head and tail pointers than the
partition has room for, while the sort stage needs to span only the sorter's delay.

The read position R of a sorter at a sampling edge is the largest value of L - delay reached
since the first strobe, that edge's L included, and 0 before L reaches the delay (delay 160 units for the p sorter and
192 for the n sorter). R never moves back, also when a strobe sets L back by up to 4 units. A
cluster is accepted unless one of the conditions in the next table holds. A refused cluster is
counted in exactly one counter, as late when both conditions hold.

=============================================  ============================
Condition                                      Counter (p sorter, n sorter)
=============================================  ============================
ext_t < R of its sampling edge                 P_LATE, N_LATE
the sort stage holds ``SORT_DEPTH`` clusters   P_FULL, N_FULL
=============================================  ============================

The sort stage works a fixed number of edges behind the sampling. Every decision in it (the
acceptance, the release, the bound passed on and the epoch marker) uses the R of the sampling
edge of the word that it takes in at that edge, and the fullness of the stage at that edge. A
word still on its way to the stage therefore never has a time below the stage's R.

An accepted cluster enters the sort stage behind every held cluster of equal or earlier time, so
clusters of one time keep their arrival order. The first held cluster is released to the ring in
a cycle in which its time is at most the stage's R and the ring has room. Because a cluster is
accepted only with ext_t >= R and R never falls, no later arrival can precede a released cluster.
The stage fills only while the ring holds 1,024 clusters, or under the limit of section 10, so a
sorter refuses a cluster only when it holds at least 1,024.

A cluster stays in the sorter until it leaves: for the n sorter when it is passed to the overlap
stage, for the p sorter when the pairer releases it (section 2.2).

The tag rule of section 1.1 takes a time stamp at most 4 units ahead of L, so an accepted
cluster was sampled within delay + 4 units of local time of its own time. The sort stage
therefore never holds more than the clusters sampled at the edges of such a span, which is 52
edges for the p sorter (164 units) and 62 for the n sorter (196 units), plus one edge for a
strobe that holds L and one for the arrival in the edge at which the first held cluster becomes
releasable. Its depth covers that with room to spare, so only a full ring fills it.

The ring keeps no epoch bits. A word read from it takes the extended time nearest below the
newest time written, which is exact while the ring spans less than one epoch. A sorter
therefore releases a cluster to the ring only while its time is less than 16,384 units after the
oldest cluster that the ring holds. A stall of the pairer longer than about one epoch (51.2 us)
with clusters held can stop the releases, and the sort stage then fills and refuses as full
while the ring has room. This limit is listed in section 10.

Every time held in a ring, in flight to the pairer or in the pairer is compared by its signed
16-bit difference, which places it only while it lies within 32,768 units of R. An n cluster
that has not been compared is therefore dropped and counted in N_FULL once the n sorter's R
lies more than 24,576 units (one and a half epochs) beyond its time, and it takes part in no
later compare. The pairer makes the drops (section 2.2), in time order and at most one per
cycle, and the n ring delivers its held clusters to it as it frees credits. The p clusters need
no limit of their own. A p cluster leaves as soon as the waiting n cluster, or the n stream's
bound with none waiting, lies more than T beyond it, so none is held more than T behind the
oldest n cluster not yet compared. A backlog that reaches the limit together is worked through
at a cluster per cycle, which keeps every time within the 16-bit range.

Only a stall of the pairer of one and a half epochs (76.8 us) with clusters held reaches the age
limit, and a shorter stall behaves as if there were none.

The sort stage keeps the low 12 bits of each time and compares them by their signed 12-bit
difference, which is exact while its times and R lie within 2,048 units of each other. A held
cluster stays above R - 1,536, because one that falls further behind, which needs the ring full
or stopped for about 480 cycles, is dropped and counted as full. With the 196 units that a
cluster can lie above R, the stage spans at most 1,732 units. The head's full time is taken from
R when it is released.

An arriving word is compared with every held cluster one cycle before it is placed, and the
results are registered and shift with the entries they belong to. The release decision is
registered as well. No path then runs in one cycle from the compares to the entries' selects and
clock-gate enables, which spread over about 1 mm of the sorter band. The behaviour at the
sorter's ports is the same in every cycle as with the compares taken in the placing cycle.

Each entry's time and data registers are clocked through the entry's own clock gate, which opens
only when the entry takes a new value. The entry's valid bit is on the free-running ``clk_fe``
with the same enable, so that it is cleared at every clock edge while the reset is held, as well
as by the asynchronous reset, and a simulation that starts from random register values leaves
reset with the sort stage empty. The time and data of an entry count only while it is valid.

The n sorter sends exactly one epoch marker for each epoch boundary B that R passes, once no
cluster below B is left undelivered, and before any cluster at or above B. The boundaries are
counted as R passes them, so a stall that spans several boundaries still gives one marker each.
The marker is placed in the ring's write stream once the first cluster of the sort stage lies at
or above B. An expired first cluster below B holds the marker until it has been dropped, because
the clusters behind it can lie below B without being expired while the ring's span limit or a
full ring stops the releases. They are written to the ring ahead of the marker once the releases
go on, or dropped as full when they expire in turn.

Each sorter passes on, with every word it delivers and in every cycle, a lower bound on the time
of every cluster not delivered before that cycle. It is the time of the last delivered cluster
while the ring holds clusters not yet delivered (including those being read), and otherwise the
smaller of the stage's R and the first time in the sort stage. The overlap stage passes the n
sorter's bound on delayed as its words, so the bound that the pairer sees covers every n cluster
that has not reached its n queue.

The p sorter keeps every delivered cluster until the pairer releases it, and delivers again from
a kept cluster when the pairer asks for it (section 2.2). Its bound is then the time of that
cluster until the cluster is delivered again.

The pairer also passes the p sorter a skip bound, 15 units below the waiting n cluster (or, with
none waiting, the first queued n cluster or the n stream's bound). No later n cluster can match
a p cluster below it. The p sorter holds one p cluster ahead of its read, the look-ahead
cluster, in a register of its own. When that cluster lies below the skip bound, every unread
cluster before it is passed over without being delivered, because the ring is in time order,
and the read moves to the look-ahead cluster, which is then delivered from the register.

The look-ahead cluster is read from the ring in a read slot that no delivery uses. The first is
the 32nd unread cluster, read in a cycle in which no read can issue, because the pairer holds no
credit or the output is held, while at least 32 clusters wait in the ring. When the read comes
to the look-ahead cluster, that cluster is delivered from the register, and the ring read of the
same cycle takes the cluster 32 places further on as the next one, if it has been written. A
look-ahead therefore never costs a delivery, whether or not it passes anything over. The
look-ahead cluster is judged in every cycle from the third after its read, and a pass follows
one cycle after the judgement. A rewind drops the look-ahead cluster. Passed-over clusters are
neither pairs nor drops, and no counter counts them. With p clusters arriving at one per cycle,
the ring's backlog behind a stall of the pairer thus drains at up to 33 clusters every four
cycles where the n side no longer needs them (section 9.2).

2.2 Pairer
----------

The pairer keeps a window of the last ``WINDOW_DEPTH`` admitted p clusters and takes the n
clusters in sorted order. Its result depends on the data alone, whatever the timing. Each n
cluster is paired with every p cluster that matches it. Normally each n cluster goes through
these steps in one pass:

1. Admit. Every p cluster with ext_t_p <= ext_t_n + T is shifted into the window in order. The n
   cluster enters the compare only when the p stream has passed ext_t_n + T, that is, when the
   next p cluster is later or the p sorter's bound lies beyond it.
2. Expire. Every entry with ext_t_p + T < ext_t_n becomes invalid.
3. Compare. The n cluster matches every valid entry with abs(ext_t_p - ext_t_n) <= T,
   abs(q_p - q_n) <= Q, and the p centroid inside the range that the overlap entry of the n
   strip gives, if that entry is enabled.
4. Emit. Each match is a pair, across the epoch boundary too. The pairs of one n cluster leave
   one per cycle, oldest entry first. The matched entries are captured, so a later admission
   never changes a pending pair.

T is taken from PARAM when an n cluster enters the first compare stage, and Q when it is
compared, one or more cycles later. Both stay fixed for the pairs of that n cluster.

The hardware reaches the same result with some look-ahead. It admits up to two p clusters per
cycle and may hold up to 4 entries beyond ext_t_n + T of the waiting n cluster. It therefore compares
``WINDOW_DEPTH`` + 4 positions and keeps 2 spill slots for entries whose pairs are not yet sent.
An n cluster compared in one pass has at most ``WINDOW_DEPTH`` entries in range, so no mask to
its own window is needed. An admission that would push out an entry still valid for the waiting
n cluster, or with none waiting for the n stream's bound, waits. The pairs of an n
cluster wait in one of six match groups, and an n cluster without a match takes no group and no
emission cycle.

Expiry also runs in every cycle in which no n cluster advances, against the waiting n cluster's
time or, with none waiting in the n queue or the first compare stage, the lower bound on later n
times that the n sorter passes on. With none waiting, p clusters are also admitted up to that
bound plus T, so the window follows the p stream through a silence of the n side. While T is
unchanged this never removes a partner of a later n cluster. A raised T does not bring back p
clusters that have already expired, so it finds every partner only for n clusters more than
15 units after those compared before the write.

The pairer tells the p sorter the oldest p cluster that it may still need, which is the oldest
valid entry in its window or queue, or the next one to be delivered when it holds none. The p
sorter releases every cluster before that one.

The pairer makes the drops at the age limit of section 2.1. A waiting n cluster that reaches the
limit leaves without a compare, also in the middle of its passes (section 2.2.1), and is counted
in N_FULL and in neither N_RETIRED nor WINDOW_OVERFLOW. Pairs of groups that it has already
compared stand. A p queue head that has expired for the waiting n cluster leaves the queue
without being admitted, because admission can wait on the spill slots while every match group
is taken, and the p sorter must not keep it. An epoch marker that cannot be sent before it
reaches the limit, because every match group is taken, is kept as a count. Later markers join
the count, and the kept markers are sent in order as groups become free, before any later n
cluster is compared and before any watermark.

2.2.1 More than ``WINDOW_DEPTH`` p clusters in range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An n cluster with more than ``WINDOW_DEPTH`` p clusters within T of it cannot be compared in one
pass. The waiting n cluster is found to be such a cluster before it is compared, when either of
two conditions holds:

- an admission would push an entry out of the compared positions while the entry is valid and
  not expired for the waiting n cluster;
- the waiting n cluster is ready, and more than ``WINDOW_DEPTH`` valid entries lie within its
  range.

No pair is then lost. The pairer takes that n cluster alone, in passes:

1. Admission stops, and the pairer waits until every captured pair has left. The oldest p
   cluster that it may still need is fixed at the first p cluster with ext_t_p + T >= ext_t_n,
   and stays there through every group and the restart of step 5, so the p sorter keeps every
   partner of this and of later n clusters.
2. The window and the p queue are emptied, and the p sorter delivers again from that cluster.
   Its bound is that cluster's time until the cluster arrives, so no n cluster is found ready
   on the old bound.
3. The p clusters are admitted in time order, and those expired for the n cluster
   (ext_t_p + T < ext_t_n) are discarded at admission. When ``WINDOW_DEPTH`` entries are
   admitted and the next p cluster is still within ext_t_n + T, the n cluster is compared with
   those entries as in step 3 above, their pairs are emitted oldest first, and the window is
   emptied for the next group.
4. When the p stream has passed ext_t_n + T, the n cluster is compared with the last group and
   retired.
5. The window and the p queue are emptied again, the p sorter delivers again from the fixed
   cluster, and normal operation resumes with the next n cluster.

T and Q are those of the n cluster's first group. The pairs of such an n cluster therefore leave
in the same order as in one pass, oldest entry first, and each pair once. WINDOW_OVERFLOW counts
the n clusters that were taken in passes, and N_RETIRED counts such an n cluster once. The
n cluster takes about 10 cycles for each group of ``WINDOW_DEPTH`` and a few more for the two
restarts of the p stream (about 52 cycles for 40 p clusters in range). The throughput of section 1 holds while at most ``WINDOW_DEPTH`` p
clusters lie within T of each n cluster.

The pipeline runs from the sorter's read data register through the overlap SRAM's input
registers, the overlap DOUT register, the n queue and admission stage, the window compare with
match capture, to pair emission. Admission for an n cluster runs while it waits for its overlap
entry, and the compare sees the finished window. The admission decision, a modulo time compare,
selects the window shift in the same cycle. It is computed from registers alone: the p queue
heads, the waiting n cluster's limit and the window entries that bound the look-ahead.

2.3 Markers
-----------

The record stream of a partition carries two kinds of marker for the merge, in order with its
pairs. The n sorter's epoch marker is passed on by the pairer with its time field at 0. The
pairer also sends a watermark in a cycle in which it sends no pair or epoch marker, once the
lower bound on the n times of the pairs not yet sent is 16 units past the last record sent,
within the same epoch. The watermark carries that bound as its time.

2.4 Pair FIFO and link
----------------------

Pairs and markers cross to ``clk_core`` through a 16-entry asynchronous FIFO of 56-bit records
with Gray pointers and two-flop synchronizers. When the FIFO is full the pairer stops and the
sorters stop delivering. The sorters keep accepting until they hold 1,024 clusters each.
The FIFO's read side feeds the partition's output register, which sends one record per cycle to
the top against credits. The top's link holds ``LINK_DEPTH`` = 8 records, one per credit
(section 9.1).


3. Top level
============

The top takes the four partitions' record streams, merges their pairs in time order and sends
them to the framer through the output buffer. Its units are listed in the following table.

======================  ==========================================================================  ==============
Unit                    Function                                                                    Clock
======================  ==========================================================================  ==============
``shp_link`` (x4)       partition port registers, head register and 7-entry buffer, one credit      ``clk_core``
                        returned per record popped
``shp_merge``           four-way time merge on the key (epoch, time, sensor)                        ``clk_core``
``shp_epoch``           epoch numbering by groups of strobe pulses                                  ``clk_core``
``shp_outbuf``          1,024 x 64-bit FIFO in two 2P SRAMs, read pipeline, 3-entry output skid     ``clk_core``
``shp_ring``            serial register ring, frame decode and response                             ``clk_ring``
``shp_ring_bridge``     request/acknowledge crossing to ``clk_core``, configuration master,         both
                        CONTROL register
``shp_watchdog`` (x4)   clock-loss detection from the partition's ``alive`` toggle                  ``clk_core``
``shp_reset_ctrl``      per-sensor data-path reset request                                          ``clk_core``
``shp_counters``        PAIRS_ISSUED, OBUF_FULL, CLOCK_LOSS_N                                        ``clk_core``
======================  ==========================================================================  ==============

Every partition signal passes a register in its link, the configuration port included, so a
configuration access takes one more core cycle each way.

3.1 Merge
---------

The merge orders pairs by the key (epoch, time, sensor). Keys are compared by the sign of their
difference, with the 7-bit epoch wrapping, which orders the sensors correctly while they are
fewer than 64 epochs apart. For each active sensor the merge keeps a bound, the last key seen
from that sensor: a pair, a watermark, an implied watermark at joining, or (e + 1, 0) after an
epoch marker. The head pair with the smallest key is issued when it is below every other active
sensor's head key or bound, and a sensor with an empty link blocks with its bound. Equal keys go
to the lower sensor number. At most one pair is issued per cycle. Markers are consumed in any
cycle, including one with an issue, and take no output cycle.

An epoch marker at the head of a link takes the key (e, 0x3FFF) in place of (e + 1, 0). It
orders the same against every other key except a pair of epoch e at time 0x3FFF, which it holds
back for the one cycle in which the marker is consumed.

A sensor leaves the active set in the cycle its reset request is asserted, whatever the cause.
Its link, head, bound and epoch number are cleared in that cycle. While a sensor is inactive its
bound is held at time 0, which gives the implied watermark (E, 0) when it joins. The records of
a sensor that has joined but is not yet numbered wait in its link, and the sensor blocks the
others with its bound.

3.2 Epoch numbering
-------------------

Each partition sends a one-cycle ``epoch_pulse`` on ``clk_core`` for every strobe that its data
path accepts. A pulse that falls in no open group opens a group: the group number E increments
and the group stays open for 32 core cycles, counting the opening cycle. The group number is
reset to 127 by the pin reset, so the first group is 0. A sensor that is not numbered and whose
pulse falls in the group takes the number E. This includes a sensor that leaves reset while the
group is open.

When a group opens, each sensor that is out of reset and not numbered joins the merge with an
implied watermark at (E, 0). If its pulse does not come within the 32 cycles it leaves again and
tries at the next group. A numbered sensor's epoch number increments on each of its own epoch
markers, and the output record carries it modulo 128. Strobes must lie within the skew bound of
section 9.4, because a pulse outside every group opens a group of its own.

3.3 Clock stop and restart
--------------------------

A sensor clock that stops and returns is handled in these steps:

1. The watchdog synchronizes ``alive``, which toggles every second ``clk_fe`` cycle. Each level
   lasts about two core cycles, so ``clk_core`` samples every level and no edge is missed. After
   8 core cycles without an edge the watchdog marks the sensor lost and counts one CLOCK_LOSS
   event.
2. The reset request is asserted in the same cycle. The merge drops the sensor at once, so the
   other sensors' pairs continue unchanged. The link and the core side of the partition are
   cleared. The ``clk_fe`` side keeps its state while its clock is stopped.
3. When the clock returns, the ``clk_fe`` side sees the request at its second edge and is reset.
   After 4 alive edges the watchdog marks the sensor present and the request is released. The
   data path leaves reset within 15 fe cycles of the clock's return (section 9.6).
4. The partition accepts clusters at once, discards them until its next strobe, and pairs from
   that epoch, which ``shp_epoch`` numbers by its group. PARAM, the overlap table and the
   counters are kept.

While a sensor is lost, a gap of 8 core cycles between alive edges starts the count of 4 edges
again. After the pin reset every watchdog starts in the lost state, without counting a loss,
and becomes present after 4 edges.

4. Memories
===========

Every SRAM sits behind a wrapper (``shp_sram_2p``, ``shp_sram_1p``) that ties ``A_DLY`` and
``B_DLY`` to 1, holds the BIST inputs inactive and sets the bit mask to all ones. The 14
instances are listed in the following table.

====================================================  ==================================  =====  ==================================
Instance                                              Macro                               Count  Use
====================================================  ==================================  =====  ==================================
``u_sensorN/u_sort_p/u_ram``, ``u_sort_n/u_ram``      RM_IHPSG13_2P_1024x32_c2_bm_bist    8      sorted ring, port A write, B read
``u_sensorN/u_overlap/u_ram``                         RM_IHPSG13_1P_1024x32_c2_bm_bist    4      overlap table
``u_outbuf/u_ram_lo``, ``u_outbuf/u_ram_hi``          RM_IHPSG13_2P_1024x32_c2_bm_bist    2      output buffer, low and high word
====================================================  ==================================  =====  ==================================

A read is issued at one edge and its data are captured at the next edge by a flop placed along
the SRAM's pin edge, with no logic between ``DOUT`` and that flop. The read data hold their last
value when no read is issued. The slow-corner clock-to-DOUT is 7.42 to 7.57 ns for the two-port
macro and 7.26 to 7.41 ns for the single-port macro, which leaves the budget derived in the next
table (slow corner, ns).

===========================================  ========  ========
Term                                         2P        1P
===========================================  ========  ========
Clock period                                 10.00     10.00
Setup uncertainty                            -0.30     -0.30
Clock to DOUT, maximum, with 5% derate       -7.95     -7.78
Capture flop setup with scan mux             -0.30     -0.30
SRAM clock scheduled early                   +0.50     +0.50
Left for wire and clock skew                 1.95      2.12
===========================================  ========  ========

The SRAM inputs need up to 1.0 ns of hold at the slow corner and 0.6 ns at the fast corner,
against about 0.4 ns of flop clock-to-Q and wire. Each SRAM clock pin is therefore scheduled
0.5 ns ahead of its registers. The hold still missing at the slow corner falls from about
0.65 ns, on some 620 pins, to about 0.15 ns with uncertainty, which delay cells meet, and the
DOUT budget gains the same 0.5 ns. The paths into the SRAM inputs lose 0.5 ns of their period.
Clock skew is reported over the flip-flops, with the scheduled SRAM offset reported beside it.

Clock gates are ``sg13g2_slgcp_1`` behind ``shp_clock_gate``, with ``SCE`` driven by
``scan_en``. Synchronizers are ``shp_sync`` (two flops) and ``shp_reset_sync`` (asynchronous
assertion, release on the domain's own clock, bypassed by ``test_mode``).


5. Clocks and modes
===================

The clocks are listed in the following table. Every SDC clock has the name of its port.

===========================  =======  ====================  ====================  ===============================  ==========================
Clock                        Period   Source                Drives                Insertion (slow corner)          Skew
===========================  =======  ====================  ====================  ===============================  ==========================
``clk_core``                 10 ns    chip clock pad        top, FIFO read sides  5.1 ns from the block port       0.8 ns over the whole block
``clk_fe0`` to ``clk_fe3``   10 ns    front-end board N     partition N           2.7 ns from the partition pin    0.5 ns per partition
``clk_ring``                 40 ns    ring master           ring registers        none                             none
===========================  =======  ====================  ====================  ===============================  ==========================

All clocks are asynchronous to each other, and any ``clk_feN`` may stop and return at any time.
Uncertainty is 0.3 ns for setup at 100 MHz, 1.0 ns at 25 MHz and 0.05 ns for hold. The mean
insertion over the flip-flops must lie within 5% of its target.

The partition publishes its internal ``clk_core`` latency at every corner. The top's tree
delivers ``clk_core`` to each partition pin that much earlier than to its own flops, balanced at
the slow and the fast corner, and the link flops lie within 0.15 ns of the partition's port
flops at the fast corner, so the boundary hold is met in flat timing.

Signals cross between clocks only at the points given in the next table.

==================================  ======================  ==========================================================
Crossing                            Clocks                  Method
==================================  ======================  ==========================================================
Pair FIFO                           ``clk_fe`` to core      Gray pointers, two-flop synchronizers
Configuration access                core to ``clk_fe``      four-phase request/acknowledge, ``shp_sync`` both ways
Epoch pulse                         ``clk_fe`` to core      toggle, ``shp_sync``, edge detect
Data-path reset request             core to ``clk_fe``      ``shp_sync``
Alive toggle                        ``clk_fe`` to core      ``shp_sync`` in the watchdog, each level held 2 fe cycles
Ring access                         ``clk_ring`` to core    four-phase request/acknowledge, ``shp_sync`` both ways
Pin reset release                   every domain            ``shp_reset_sync`` per domain
==================================  ======================  ==========================================================

Gray pointers and request/acknowledge signals are constrained with ``set_max_delay`` of one
destination period without clock latency, with a false path for hold. The data held stable by a
handshake are constrained the same way.

The block has two modes, given in the next table. ``func`` covers every set of stopped sensor
clocks, because a stopped clock only removes paths.

========  ==========================  ======================  ==================================
Mode      Clocks                      ``scan_en``             ``test_mode``
========  ==========================  ======================  ==================================
func      every clock at its period   0                       0
shift     every clock at 40 ns        1                       1
========  ==========================  ======================  ==================================

Scan chains never mix clock domains, so no lockup latch is needed. A pin reset is required after
scan before functional use.

5.1 Clock trees
---------------

Each tree is built in the clock tree stage of the flow in four steps.

1. The SRAM clock pins are taken off their nets, and the tree builder buffers every clock to its
   flip-flops, clock gates and partition pins. At the top it reads each partition's internal
   ``clk_core`` latency from the partition's timing view and balances the partition pins against
   the top's own flip-flops. The partition's tree uses ``sg13g2_buf_8`` and ``sg13g2_buf_16`` with
   a buffer every 200 um, which halves the number of stages from the pin to a gate against
   ``sg13g2_buf_4`` and ``sg13g2_buf_8`` at 100 um (2.08 against 2.81 ns before root delay). A
   tree buffer that the builder leaves driving more than eight loads is split in two along the
   wider spread of its loads.
2. Where a clock has an insertion target, buffers and delay cells go in between the pin and the
   tree root until the mean arrival over its flip-flops at the slow corner is within one buffer
   delay of the target. Arrivals are taken midway between the early and the late derated edge,
   as sign-off takes them. The first cell is a ``sg13g2_buf_8`` beside the root buffer, the coarse
   steps are ``sg13g2_dlygate4sd3_1`` cells of about 0.6 ns and the fine ones ``sg13g2_buf_8``.
3. Each SRAM clock pin returns through its own ``sg13g2_buf_4`` beside the pin, driven from the
   tree net whose timed arrival brings the pin closest to 0.5 ns ahead of that mean. A pin wired
   straight onto a tree net would slow that net's other sinks.
4. Setup and hold are repaired with the tree in place, at the slow and the fast corner together,
   with the scan enable and ``test_mode`` left free so that shift paths get hold repair too.

The top's ``clk_core`` has a structure of its own, built by ``flow/clock_tree.tcl`` before the
tree builder, because the tree builder alone puts the 36 clock gates and the 4 partition pins on
one tree with leaves of about 2,700 um and balances them with delay buffers sized on the
placement estimate. The structure is given in the next table.

====================  ========================================================================
Part                  Structure
====================  ========================================================================
Root                  a ``sg13g2_buf_16`` beside the north clock pin, after the root delay
                      chain of step 2, and a repeated feed (at most 600 um a driver) down to
                      the logic band
Trunk                 a binary tree of ``sg13g2_buf_16`` nodes at the flip-flops' median height,
                      with one leaf node above each partition's centre, found by query, so
                      every root-to-partition path has the same cells and wire
Taps                  two half-partition slices under each leaf node, each with a
                      ``sg13g2_buf_8`` tap for its ungated flip-flops and one for its clock
                      gates; the tree builder builds only below the taps and gates
Branch balance        branches later than the median gated branch are fed from an earlier trunk
                      net, and ``sg13g2_buf_4`` cells bring every branch within 0.045 ns of it
Partition pins        a ``sg13g2_buf_8`` beside each pin on the leaf node above its partition,
                      and the same delay cells ahead of all four pins, a kind a pass, until the
                      mean of the four pins' leads on their link flip-flops, less the latency
                      that the partition's slow timing view publishes, is within 0.045 ns
====================  ========================================================================

The four paths from the root node to the partition pins hold the same cells and wire, so the
pins arrive together at every corner, where pins fed from the nearest trunk net, each with delay
cells of its own, would track the 0.15 ns window at one corner only.

The tree builder puts each clock gate at the centre of its sinks' box and spreads the gate's tree
over the whole box, so a flip-flop far from the others can join a leaf at the other end of it,
and the long-wire repair then takes its clock back across. At the end of the clock tree stage
the top therefore takes one more step (``flow/clock_detour.tcl``). A buffer on a flip-flop's path
below its gate or tap, fed from more than 200 um away while an earlier cell of the same branch
stands nearer, is fed from the nearest of those cells, and ``sg13g2_buf_4`` cells ahead of it
bring its flip-flops back within 0.045 ns of the mean of the branch's other flip-flops.

Clock wires are routed on Metal4 and Metal5 only, and the tree builder estimates them with those
two layers' resistance and capacitance, because Metal2 and Metal3 have two to four times the
resistance of Metal4 and would otherwise take most of the clock wire.

The tree is judged and repaired on the global route, before detailed routing, because the
placement estimate draws each wire straight across the SRAMs while the route goes round them,
and the placer can spread a sort entry's flip-flops over the three bands. On the global route's
parasitics, the steps are:

1. The buffer that drives a flip-flop clock pin over 0.18 ns of slew at slow (about 150 ps at
   typical) becomes a ``sg13g2_buf_16``, and a clock gate whose output net has a load over
   0.15 ns gets a ``sg13g2_buf_8`` beside the gate for all its loads. Sinks of such a pin's net that lie more
   than 150 um from their leaf buffer are moved, in groups of sinks within 75 um of each other,
   onto a ``sg13g2_buf_8`` relay at each group's centre, fed from the leaf buffer's input. A
   leaf buffer left without a load is removed, and a tree buffer that the relays take past
   eight loads is split in two. A tree pin over 0.36 ns of slew at slow on the far side of an
   SRAM from its driver then takes a ``sg13g2_buf_16`` repeater halfway along the path round
   the SRAM's nearer end.
2. In the partition, each clock gate whose earliest flip-flop lies more than 0.30 ns ahead of the
   clock's latest gets one ``sg13g2_buf_8`` before its clock pin, unless its latest flip-flop
   would then pass the clock's latest. This runs for at most four passes.
3. Root delay cells are taken out while that brings the mean nearer its target.

After routing, the tree is only resized. In the first ECO round a buffer driving a flip-flop clock
pin over 0.18 ns of slew at slow becomes a ``sg13g2_buf_16``, and the root delay cells are swapped
among ``sg13g2_buf_8`` and the three ``sg13g2_dlygate4sd*_1`` sizes while each swap brings the
mean nearer its target.

In every partition ECO round, before the data-path steps, ``clk_fe`` is resized toward 0.46 ns of
skew on the extraction (``flow/clock_trim.tcl``). Each buffer on the clock path of a flip-flop
later than the earliest pin plus 0.46 ns (root delay cells left out) is resized a step at a time,
in whichever direction brings the latest pin earlier without moving the earliest one. Then each
buffer that drives a flip-flop earlier than the latest pin less 0.46 ns, with only buffers and
``clk_fe`` flip-flops below it, is made one size weaker (``sg13g2_buf_16`` to ``_8`` to ``_4``)
while its flip-flops stay 20 ps earlier than the latest pin, its flip-flop loads within 0.175 ns
of slew at slow and its buffer loads within 0.30 ns.

Each level takes three ECO rounds of data-path repair, each on the sign-off command's extraction
of the database before it. The first repairs slew, capacitance and fanout and then setup, the
second does the same and repairs hold to 0.05 ns, and the third does the same and repairs hold
to 0.08 ns. In the partition the third round repairs no setup, because its setup repair stopped
on a net whose incremental global route reached only one of its pins (RSZ-0074), and setup is
left to the stage of last repairs. The margin covers the hold paths that a round's own incremental route moves, by up
to about 0.06 ns, and flat timing, which reads hold 4 to 6 ps worse than a block alone. Every
round repairs slew and capacitance too, since its incremental route can take a net over its
limit. Each round repairs setup only to zero slack, and its incremental route can move a path
past it again, so the top takes a fourth round like the third and then an upsizing stage on the
fourth round's extraction (``flow/eco_size.tcl``). There each cell of a path that ends less than
0.05 ns above zero at slow takes the next larger size of its kind where that raises the
endpoint's slack by 5 ps, until the endpoint reaches 0.05 ns, and the stage routes
incrementally.

The partition then takes one stage of last repairs on the extraction of the third round
(``flow/eco_last.tcl``), with its own incremental route. The steps are:

1. A buffer on the path of a ``clk_fe`` flip-flop later than the earliest pin plus 0.46 ns,
   whose driver lies more than 200 um from it while an earlier buffer of the same path, below the
   same clock gate, stands within 50 um, is fed from that buffer, if the latest pin then comes
   earlier and the earliest stays.
2. The loads of a buffer that drives a flip-flop clock pin over 0.18 ns of slew at slow, and lie
   more than 150 um from it, move to a ``sg13g2_buf_8`` at their centre.
3. A data net whose driver pin breaks the slew limit at slow gets a ``sg13g2_buf_8`` beside the
   driver for all its loads.
4. A driver with over 0.8 ns of slew at slow on a path within 0.3 ns of missing setup gets a
   ``sg13g2_buf_8`` beside it for all its loads, since the rounds' timing repair cannot rebuffer
   some nets of a weak gate with a far load.
5. Each ``clk_fe`` root delay cell ahead of the one that drives the tree takes the size, among
   ``sg13g2_buf_2``, ``_4`` and ``_8`` and the three ``sg13g2_dlygate4sd*_1`` sizes no wider
   than the cell, of the combination whose mean flip-flop arrival comes nearest 2.7 ns. The
   global route's trim takes out whole cells only, and one cell more or less moves the mean by
   about 0.1 ns.

The partition's timing views take their clock latencies from the sign-off command's extraction of
the final database, one corner a session, so that the top balances against the latency that
sign-off measures. They are written from the constraints without their driving cell, which the
timing model would otherwise count into every arc (0.19 ns on the ``clk_core`` clock tree path at
slow). The model writer gives each input one setup and one hold value, at one input slew and
without the constraints' derates; the flow's abstract stage replaces each by a table over the
input slew (0.02, 0.30 and 0.80 ns), taken from the partition's own derated timing with an input
delay of zero on the pin (``flow/view_constraints.tcl``). Clock-to-output arcs keep the model's
values, which the top's derates scale.

Without the driving cell the clock ports would see an ideal edge, and the partition's first
clock buffer would be about 80 ps faster at slow than where the top drives it, so hold into the
partition would read optimistic on the views. The abstract stage therefore measures, in a
session of its own with the driving cell in place, the slew that the constraints'
``sg13g2_buf_4`` makes at each clock port (``flow/clock_port_slew.tcl``), and writes the view
with that slew on the clock ports. The top's taps drive the pins with the same cell. The views
still give each output one clock-to-output arc, the latest, which the top's hold checks use too,
so hold on paths from the partitions' outputs reads optimistic on the views against flat timing
(the ``view-timing`` check gives the figures of a build).

At the top, every ``clk_feN`` register lies in partition N. Flat, the port budgets of the ``fe``
inputs and the ``clk_feN`` scan ports count from the derated arrival of the register nearest the
mean (late for a -max input and a -min output delay, early for the others). With the partition
as a block, they count from the arrival at the partition's ``clk_fe`` pin plus that register's
derated arrival from the pin, which the timing view of each corner carries in its comment.


6. Resets
=========

6.1 Sources
-----------

The block has one reset pin, ``rst_n``, active low and asynchronous. Each domain has its own
``shp_reset_sync``, which asserts at once and releases on the domain's own clock, and each
domain releases all of its flops on one edge through a buffered reset tree (rooted at mid-height
in the corridor of each partition). A sensor's data path has two more sources, its soft-reset
bit and clock loss. The next table gives what each source clears and what it keeps.

===============  ==============================  ==========================================  ======================================
Source           Asserted by                     Clears                                      Keeps
===============  ==============================  ==========================================  ======================================
Pin reset        ``rst_n`` low                   every flop in every domain but the overlap  SRAM contents (the overlap table is
                                                 SRAM's input registers                      undefined until written)
Soft reset N     CONTROL bit N                   sensor N data path on both clocks, the      PARAM, overlap table, counters,
                                                 top's link N, the merge and epoch state     ``alive`` toggle, configuration
                                                 of sensor N, sensor STATUS bit 1            crossing, the other three sensors
Clock loss N     watchdog N                      as soft reset N                             as soft reset N
===============  ==============================  ==========================================  ======================================

The data path on ``clk_fe`` comprises the input registers, local time, the sort stages, the ring
pointers, the kept and restart positions of the p sorter, the window, the pass state of the
pairer with its fixed oldest p cluster, the match stage, the FIFO write side and the marker
state. On ``clk_core`` it comprises
the FIFO read side, the output register, the credit counter and the epoch pulse.

A pin reset can assert in any cycle, and the reset tree clears the flops of a domain at
different times. The overlap SRAM therefore takes its address, write data and write select from
registers without a reset, which load in every cycle, and its enable from a register that the
pin reset clears. A clock edge during the clear sees the SRAM's inputs as they were, with the
access either still enabled or gone, so a pin reset during a table write changes at most the
entry being written and every other entry keeps its value. The sorter rings and the output
buffer keep their contents too, but their pointers are cleared and no entry is read again before
it is written. The recovery and removal report checks the overlap SRAM's inputs against every
clear path of the pin reset (Turbot-SHP recovery and removal report, section 5).

The reset control asserts a sensor's request in the cycle in which its cause appears and holds
it for at least 16 core cycles from that onset. In ``test_mode`` the soft and clock-loss causes
are forced off ahead of the reset synchronizers, which leaves ``rst_n`` as the only reset of each
domain.

6.2 Reset of one domain alone
-----------------------------

A soft or clock-loss reset of one sensor runs in these steps:

1. The request is asserted in the cycle in which its cause appears. In that cycle the merge
   drops the sensor, the link discards its records and holds ``pair_ready`` low, and
   ``shp_epoch`` clears the sensor's numbering. ``sensor_rst_n`` falls at the next edge, from a
   flop.
2. The partition registers ``sensor_rst_n`` on ``clk_core`` and resets its core side.
   ``pair_valid`` and ``epoch_pulse`` stay low, and the credit counter returns to 8. A record
   sent in the two cycles before is discarded by the link.
3. The request reaches the ``clk_fe`` side through ``shp_sync``, which resets the fe data path
   synchronously to ``clk_fe``, so no SRAM access is cut in mid-cycle. With ``clk_fe`` stopped,
   this step waits for the clock's return.
4. At release the link takes records again in the cycle in which the request falls, the
   partition's core side leaves reset two cycles later and its fe side about three fe cycles
   after that. The partition samples its south inputs at the first ``clk_fe`` edge after its
   release, discards clusters until its first strobe and pairs from that epoch.

The configuration crossing, PARAM, the counters and the ``alive`` toggle use the pin-reset
synchronizers. The ring keeps access to the sensor's registers and table throughout. The
other sensors, the merge's other inputs and the output buffer are not affected.

The ``clk_core`` and ``clk_ring`` domains and each partition's pin-reset domains are reset only
by ``rst_n``. After it, each domain leaves reset at the second edge of its own clock, and a
domain whose clock does not run stays in reset. The watchdogs start in the lost state, and a
sensor whose clock does not run after the pin reset is held in its data-path reset until 4
alive edges have been seen. While the ring is in reset it ignores frames and drives
``ring_out`` low. ``clk_core`` must run for the block to operate.

The pin reset asserts every sensor's request, and the cycle that ends at the core domain's
release edge counts as its onset. With the sensor clock running, the watchdog has seen 4 alive
edges within 13 core cycles of ``rst_n`` rising, so the 16-cycle hold sets the release. The
first edge that samples the south inputs then follows from the steps in the next table, counted
in edges from the core domain's release edge.

============================================================  ==================================
Step                                                          Edge
============================================================  ==================================
Request falls, 16 cycles from the onset                       core edge 15
``sensor_rst_n`` flop in the top                              core edge 16
``sensor_rst_n`` register in the partition                    core edge 17
``shp_sync`` releases the fe data path                        second ``clk_fe`` edge after it
First edge that samples the south inputs and the strobe       third ``clk_fe`` edge after it
============================================================  ==================================

A strobe on the edge before that one is ignored, and the clusters after it are discarded
until the next strobe. Where a ``clk_fe`` edge falls within 1 ns of core edge 17, either of two
edges may be the first.

6.3 Minimum lengths
-------------------

The minimum length of each reset is given in the next table and derived below it.

=================  =================================================================
Reset              Minimum length
=================  =================================================================
``rst_n``          100 ns low
Soft reset         16 core cycles from its onset, enforced by the reset control
Clock loss         from detection until 4 alive edges after the clock returns,
                   and at least 16 core cycles from its onset
=================  =================================================================

The pin reset acts asynchronously on every flop that has a reset. It needs no clock edge and
clears all pipelines and handshakes at once, including those of a stopped clock. It must only
outlast the buffered reset trees, which settle in a few nanoseconds. The 100 ns minimum carries
a wide margin over that and spans at least two edges of every running clock, the slowest being
``clk_ring`` with its 40 ns period.

A soft reset must clear both sides of the partition and the FIFO crossing between them. The
steps, counted in core cycles from the onset of the request, are given in the next table.

==================================================================================  ======
Step                                                                                Cycles
==================================================================================  ======
``sensor_rst_n`` flop in the top                                                    1
``sensor_rst_n`` register in the partition                                          1
``shp_sync`` on ``clk_fe``, with up to one cycle of phase                           3
Cleared FIFO write pointer through the read side's synchronizer, with phase         3
Total                                                                               8
==================================================================================  ======

The hold of 16 cycles leaves 8 cycles of margin. If ``clk_fe`` stops before the fe side has seen
the request, the watchdog marks the sensor lost within 12 core cycles of the last ``clk_fe``
edge (section 9.6), and the loss request holds the reset until the clock returns.

A clock-loss request is held until the clock has returned and shown 4 alive edges, which the
watchdog sees at least 8 core cycles after the first returning edge. The fe side sees the
request at its second returning edge, and its cleared write pointer is back in the core domain
three cycles later, before the core side is released (section 9.6).


7. Floorplan
============

The four partitions stand in a row along the south edge of the die and the top strip runs along
the north edge. The outlines are derived below from the placed area of the partition and the
routing demand of the strip, and are given in the next table.

=======================  ===============  =================================================================
Region                   Size (um)        Content
=======================  ===============  =================================================================
Die                      5,102 x 2,674    29.76 + 4 x 1,230.72 + 3 x 39.84 + 29.76 = 5,101.92 wide,
                                          50 + 2,054 + 20 + 550 = 2,674 high, 13,642,534 um2, ratio 1.91
Partition (x4)           1,231 x 2,054    west channel of 40.32 um, SRAM column, a logic corridor of
                                          about 495 um on the east
Channels (x3)            39.84 wide       83 sites, power only
West and east margins    29.76 wide
South margin             50 high          six rows of fe port buffers below the partitions' halo
Partition to top strip   20 high          power only
Top strip                5,102 x 550      logic band along its south side, output-buffer SRAMs above it
=======================  ===============  =================================================================

Every place must lie on the site grid of 0.48 um, and the limit of 40 um between partitions is no
whole number of sites, so each channel is 83 sites (39.84 um), the most that the limit holds. The
places of the partitions are given in the next table, as the top's floorplan stage placed them
in the build of commit 3377056 (run record "Make signoff of 3377056"). Every partition
stands at y = 49.14 um.

=============  ========  ========================
Partition      x (um)    Space to the east (um)
=============  ========  ========================
``u_sensor0``  29.76     39.84, channel
``u_sensor1``  1,300.32  39.84, channel
``u_sensor2``  2,570.88  39.84, channel
``u_sensor3``  3,841.44  29.76, east margin
=============  ========  ========================

The floorplan check measures each channel between the placed partitions and fails above 40 um.

The partition outline is set by its standard-cell area, because the SRAM column alone would fit a
smaller one. The core lies 4.80 um inside the die on the west and east, 3.78 um on the south and
5.24 um on the north, on the site and row grid, which gives 1,221.12 x 2,044.98 um. The 2P SRAM
is 685.5 x 385.4 um and the 1P SRAM 416.6 x 336.5 um, with halos of 20 um. The column stands
40.32 um from the west core edge, so with its east halo it takes 745.8 um of the core width and
leaves a corridor of about 475 um. Utilization is 56% by the definition below. The sort stages
of the frozen RTL brought the placed cell area from 644,974 um2 (commit f79fd15, 57.53% of
1,121,180 um2) to about 940,000 um2, so the free area had to grow by about 0.53 mm2. Height adds
free area along the whole core width and width only along the corridor's height, and the top
strip grows with the die width, so the outline grew by 300 um in height (150 um each to the
sorter band and the pairer band) and by the width that brings the placed partition to 56%. The
derivation is given in the next table (placement of commit ae71c1a).

==========================================  ===================  ===================  ===================
Term                                        1,211.52 x 2,054     1,213.92 x 2,054     1,230.72 x 2,054
==========================================  ===================  ===================  ===================
RTL                                         ae71c1a              ae71c1a              9df1dc7
Placed cell area before the clock tree      942,218 um2          938,898 um2          959,408 um2
Core less macros and halos                  1,677,925 um2        1,682,833 um2        1,717,189 um2
Utilization                                 56.15%               55.79%               55.87%
==========================================  ===================  ===================  ===================

The first two columns are the placement of commit ae71c1a and the CI run of commit bb9b8c4. The
sort stage's timing change (section 2.1) compares each word a cycle before it is placed and adds
3% of area, and placed at 1,213.92 um it read 57.12%. The free area grows by about 2,045 um2 for
each micrometre of width, because the corridor runs the full core height, so 56% needs 16.5 um
more, or 16.8 um on the site grid. The last column is the CI run of commit 9df1dc7. The floorplan
check holds the placed partition to 56 +- 1% and prints the outline and its area. The placed
partition at 1,211.52 um width routed globally with no overflow (Metal2 54.8%, Metal3 37.1%).

The rows of the partition, from south to north, are given in the
next table.

===================  ==============================================================  ===================
Row                  Content                                                         SRAM orientation
===================  ==============================================================  ===================
Input band           about 60 um: input registers, local time
p sorter             ``u_sort_p/u_ram``                                              mirrored, pins up
Sorter band          350 um: both sorters' sort stages and ring control
n sorter             ``u_sort_n/u_ram``                                              pins down
Pairer band          the rest, about 424 um: window, compare and match stage
Overlap              ``u_overlap/u_ram`` against the north core edge, with the FIFO   pins down
                     and configuration logic east of it
===================  ==============================================================  ===================

The two sorter SRAMs face the sorter band with their pins, and the overlap SRAM faces the pairer
band. With the n sorter facing north into the pairer band, the placer drew pairer registers
toward both SRAMs' pins, into the bands south of the n sorter, and the nets between them crossed
the SRAM column's height in the corridor. Global routing then left 612 overflowing tiles there.
With both sorters facing one band and a placement density of 0.62 it routes with none. The SRAMs block Metal1
to Metal4 and Metal5 runs horizontally, so vertical signals pass through the corridor or through
a 40.32 um channel between the west core edge and the SRAM column. Without that channel every
band was a dead end, and global routing took about 70 nets between bands straight over the SRAMs
(4,215 overflowing tiles, all over the SRAMs). The south pins lie over the corridor, from 765 um to 10 um short of the east edge,
and carry the sensor inputs and ``clk_fe``. The north pins lie from 465 um to 10 um short of the
east edge and carry the record link, the configuration port, ``clk_core``, the resets,
``alive``, ``epoch_pulse`` and the scan ports. All pins are on Metal4.

Utilization is the standard-cell area of the placed netlist before clock tree synthesis over the
core area less the macros and their halos.

The routed partition is shown in the next figure, generated from its final database by
``flow/image_routed.tcl``.

.. figure:: figures/shp_sensor_routed.png
   :width: 50%

   Routed sensor partition: overlap SRAM at the north-west, the n and p sorter SRAMs below it
   facing the sorter band between them, the corridor on the east.

In the top strip the two output-buffer SRAMs stand side by side at the centre against the north
core edge, with their pins down to the logic band. The merge sits under them, each link above
its partition's north pins, the ring registers at the west end and the output registers beside
the SRAMs near the north pins. The sensor inputs and clocks lie on the south edge below their
partitions' corridors. The uplink ports and ``clk_core`` lie on the north edge east of the SRAMs,
and the ring, test ports and ``rst_n`` on the west edge.

The strip's height is the SRAM height plus a band under the SRAMs that carries the east-west
nets across the middle of the die. Its logic needs far less area, since the strip's width is set
by the partitions. The band is derived from the routing demand of the routed top of commit
7fb0e1a, counted as horizontal wire crossings of vertical lines in the strip. Under the SRAMs
(x = 1,829 to 2,743 um) there were 413 to 450 crossings on Metal3 and Metal5, the two horizontal
layers. The derivation is given in the next table.

==============================================================  ============
Term                                                            Value
==============================================================  ============
Crossings under the SRAMs, most                                 450
Horizontal tracks per um of band (0.42 um pitch, Metal3 at      3.69
0.70 and Metal5 at 0.85 of their tracks after the flow's
global-route adjustments)
Band for 70% of those tracks                                    174 um
SRAM height                                                     385.37 um
SRAM top to die edge                                            4.99 um
Less the gap below the strip, counted with the partitions       -20.00 um
Strip height, rounded up so that the band holds 174 um          550 um
with the SRAM's top on the row grid
==============================================================  ============

A band of 65 um (a strip of 470 um) had overflowed on Metal3 by 24,700 tiles, and the strip of
600 um left a band of 230 um. A strip of 545 um, whose band came to 173.8 um on the row grid,
routed globally with no overflow after placement, using 20.2% of Metal3 and 10.1% of Metal5
(trial on commit c0d8db4 with the partition views of commit 7fb0e1a). The floorplan check holds
the band between the derived 174 um and 10 um more.


8. Power grid
=============

Signals use Metal1 to Metal5, and TopMetal1 and TopMetal2 carry power. The grid of each level is
given in the next table.

=============  ======================================================================================
Level          Grid
=============  ======================================================================================
Partition      Metal1 rails, a macro grid on each SRAM and TopMetal1 straps as the supply pins,
               with nothing above TopMetal1
Top            Metal1 rails in its own rows and TopMetal1 and TopMetal2 straps. The TopMetal2 straps
               cross the whole die east to west over the partitions' TopMetal1 straps and are the
               block's supply pins, fed by the chip grid at their east and west ends
=============  ======================================================================================

The SRAM supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are vertical Metal4 stripes. ``VSS!``
and ``VDDARRAY!`` run over the array, but ``VDD!`` reaches only 47.0 um (2P) or 38.8 um (1P)
from the pin edge. Each macro grid therefore has Metal5 straps of both nets inside that band and
further straps over the array, joined to TopMetal1 by TopVia1. All 14 SRAMs, the top's two
included, use the same macro grid. The global connections tie ``VDD!`` and ``VDDARRAY!`` to VDD
and ``VSS!`` to VSS.

A TopMetal2 line wider than 5 um keeps 5 um to its neighbours wherever they run side by side for
more than 50 um (TM2.bR), in straps and rings alike. This spacing is measured on the final
layout.

Each level fills the metal layers of its own grid with the flow platform's fill rules, after
routing. The partition fills Metal1 to TopMetal1 and leaves TopMetal2 empty. The top fills
Metal1 to TopMetal2, and its TopMetal2 fill covers the partitions too, because its straps cross
them and the partition's abstract holds no TopMetal2. If both levels filled TopMetal2, their
fillers would overlap on two grids and break the kit's filler rules (TM2Fil.a, a1, b and c).
The shapes of the two levels meet only in the top's GDS, and ``make check-drc-cut`` runs the
kit's main and extra DRC rules on cuts of it: a window of 120 um on each corner of every
partition, SRAM and the die, and TopMetal1, TopVia2 and TopMetal2 over the whole die.

The static IR-drop limit of 3% per rail is split into 1.5% inside a partition and 1.5% in the
top, because the drops of the two levels add. The top's analysis takes the east and west ends of
the TopMetal2 straps as its feed points, where the chip grid joins them. The top's sign-off
configuration lists 90 points on VDD and 88 on VSS, half a strap width inside each end of the 45
VDD and 44 VSS straps, generated from the database of the power grid stage by ``make
feed-points``. ``make check-feed-points`` fails where the list differs from the straps built.

The drop along the straps can be estimated by hand. Each strap is taken as a line fed at both
ends that draws its current evenly along its length, so its drop is I R / 8 at the middle. A
VDD strap of 5 x 5,042.40 um has 14.6 ohm at 0.0145 ohm per square (the flow platform's
technology LEF). The 34 VDD straps across the partitions carry the four partitions' current,
about 118 mA at 1.2 V, so 3.5 mA each, which drops 6.3 mV at the middle. The top's sign-off run
of the build of commit 3377056 reads 4.96 mV (0.414%) as the worst drop of either net below the
feed points, within the top's 1.5%. The estimate, which takes the partitions' current through
their 34 straps alone, lies above it.


9. Sizes and margins
====================

9.1 Credit loop
---------------

The partition sends a record only against a credit. One sensor alone moves one record per cycle
if every credit returns within ``LINK_DEPTH`` cycles. The loop, counted from the edge that sends
a record to the first edge that can send on the same credit, is given in the next table. Every
step is registered, so no combinational path crosses the partition boundary.

=====  ====================================================================================
Edge   Event
=====  ====================================================================================
0      partition output register sends the record and spends the credit
1      link input register captures the record
2      link head register (or buffer) holds the record, which the merge can pop from there
3      the pop is registered in the link
4      the link's flop raises ``pair_ready``
5      partition input flop captures ``pair_ready``
6      credit counter increments
7      a record can be sent on that credit
=====  ====================================================================================

The loop is 7 cycles, and 7 credits would sustain one record per cycle. The 8 credits of
``LINK_DEPTH`` are held by the link's head register and its 7-entry buffer. The input register
needs no entry of its own, because its record moves to the head or the buffer at the next edge.
The merge compares head registers only and the pop is registered before the credit returns,
because the input register stands at the partition pins, up to 1.8 mm from the merge. The one
credit beyond the loop covers a record that waits at the head of the merge, and every entry adds
to the elasticity of section 9.4.

9.2 Sorter delays and capacity
------------------------------

An n cluster at time t is released when R >= t in the n sorter, that is L >= t + 192, and by then
the p sorter's R has passed t + 32. With T at most 15 every p cluster up to t + T has been
released 17 units (5 cycles) earlier, which covers the pairer's pipeline ahead of the compare. An
n cluster therefore waits for admission only when the p sorter lags.

A cluster that arrives up to 160 units (p) or 192 units (n) after its time stamp is accepted,
and a later one is counted as late, within the 4 units by which a strobe moves L. Lateness
depends on the local time at the sampling edge alone, never on a stall behind the sorter.

The sort stage holds only clusters above R. Each was sampled at an edge whose local time lies
within delay + 4 units below the latest, and one cluster per side is sampled per edge. The
largest number of edges in such a span is given in the next table, with the local time advancing
3, 3, 3, 3 and 4 units, one edge more for a strobe that holds L and one for the arrival in the
edge at which the first held cluster becomes releasable.

==========  ===========  ===============  ==========  ============
Sorter      Delay        Span             Edges       SORT_DEPTH
==========  ===========  ===============  ==========  ============
p           160 units    164 units        54          56
n           192 units    196 units        64          68
==========  ===========  ===============  ==========  ============

A released cluster waits in the ring until the pairer takes it, so the ring absorbs a stall
behind the sorter. A sorter refuses only when its ring holds 1,024 clusters and its stage is
full, that is with 1,080 (p) or 1,092 (n) clusters held. At one cluster per fe cycle a stall of
1,000 cycles adds at most 1,000 clusters to the roughly 60 that a sorter holds when it begins,
and a sorter accepts every cluster of such a stall. The p sorter also keeps the p
clusters that the pairer may still need, normally those within T of the waiting n cluster.

The p ring is read once per cycle, and p clusters arrive at up to one per cycle. A backlog that
forms in the p ring while the pairer waits, for example behind the pairs of an n burst, therefore
shrinks by deliveries by one cluster for each cycle without an arrival, so it drains while the p
rate is below full rate and the pairer keeps up. The look-ahead of section 2.1 takes no
delivery's read slot, so this holds whatever the n side sends (the ``p_backlog_drain`` run). At
full rate a backlog shrinks only where the look-ahead passes over it, that is where the
look-ahead cluster lies more than 15 units below the waiting n cluster. That cluster lies up to
32 p clusters after the read, about 102 units at full rate (16 units every 5 cycles), and just
after an n cluster is compared the read lies about T above it. A block of 32 is therefore passed
over only where the next n cluster lies more than about T + 117 units later (128 units, or 40 fe
cycles, at T = 11). While the n side is that sparse most of a backlog is passed over, at up to
33 clusters every four cycles (the ``p_backlog`` run). Behind n clusters less than about T + 117
units apart, the look-ahead cluster lies below the skip bound only when the read has nearly
reached it, so little or nothing is passed over. Each cycle in which the compare then waits
adds a cluster to the backlog for good, and repeated bursts fill the ring until the sort stage
refuses p clusters as full (the ``p_backlog_dense`` run, section 10). Working off such a backlog
needs more than one read of the p ring per cycle, which its two-port SRAM does not give.

9.3 Window depth and throughput
-------------------------------

A p cluster can match an n cluster only if their times differ by at most T, so the window must
hold the p clusters of 2T + 1 units. At one p cluster per fe cycle the local time advances 16
units every 5 cycles, and a span of W units holds at most ceil(5W / 16) p clusters. The next
table gives this figure for some values of T against ``WINDOW_DEPTH`` = 8.

==============  ===========  =======================  =========================
T               2T + 1       Most p clusters in       At depth 8
                             range, full rate
==============  ===========  =======================  =========================
8 (default)     17 units     6                        2 entries spare
12              25 units     8                        none spare
13              27 units     9                        window overflow
15              31 units     10                       window overflow
==============  ===========  =======================  =========================

Sustained full-rate p traffic therefore needs T <= 12 to avoid window overflow, and bursts above
the average need a smaller T. Next to a strobe one cycle early or late one more p cluster can lie
in range, and an n cluster there can be taken in passes. The depth is a parameter from 8 to 24,
chosen after trial synthesis to bring the partition nearest the planned 17,000 cells. Synthesis
gave 29,003 cells at depth 16 and 25,639 at depth 8, so the depth is 8, and the throughput
follows it. The pairer retires one n cluster per fe cycle while no more than ``WINDOW_DEPTH`` p
clusters lie within T of it, and it emits one record per cycle, so n clusters with more than one
match slow it down on average.

The top issues one pair per core cycle while the output buffer has room. The throughput targets
are given in the next table, with the figures measured by the bench runs of commit d27b37b. The
targets allow 1% for the start and end of a run and for markers.

==============================================  ===========================  ==============  ==========
Figure                                          Run                          Target          Measured
==============================================  ===========================  ==============  ==========
n clusters retired per 1,000 fe cycles          single sensor (``single``)   990 or more     1000.0
Pairs issued per 1,000 core cycles, one sensor  single sensor (``single``)   990 or more     999.3
Pairs issued per 1,000 core cycles              four sensors offering 0.997  990 or more     996.0
                                                pairs per core cycle in
                                                total (``workload``)
==============================================  ===========================  ==============  ==========

9.4 Elasticity against sensor skew
----------------------------------

The four sensors share the detector's time base, and data of equal time are taken to reach the
block within 64 units (200 ns, 20 cycles) of each other. The merge issues a leading sensor's
pair only when every other active sensor's bound has passed it, so the leading sensor must hold
its output as long as the slowest bound lags. The longest time that the leading sensor's pairer
can be kept from writing is derived in the next table.

=========================================================================  ======  ======
Term                                                                       Units   Cycles
=========================================================================  ======  ======
Skew bound                                                                 64      20
Watermark interval of the lagging sensor                                   16      5
Crossing round trip (credit loop 7, FIFO read pointer back to writer 3)            10
Epoch marker key of the lagging sensor, once per epoch                             1
Total                                                                              36
=========================================================================  ======  ======

The storage behind the pairer covers that time even when the leading sensor produces one record
per cycle, as the next table shows.

======================  ===========  ============================
Storage                 Size         Cycles at one record a cycle
======================  ===========  ============================
Pair FIFO               16 records   16
Link                    8 records    8
n sorter ring           1,024        about 1,000
Total                                about 1,024
======================  ===========  ============================

The FIFO and the link alone cover 24 of the 36 cycles, and the n sorter's ring the rest many
times over. A skew beyond the bound fills the leading sensor's sorters and ends in counted full
drops, never in disorder, because the merge issues only below every bound.

9.5 Epoch group window
----------------------

A group must collect the pulses of one strobe from every sensor, and it must close before any
sensor's first pairs of the new epoch reach the merge. The lower bound is the strobe skew of 20
cycles plus the difference between two sensors' pulse crossings, at most 2 cycles (one fe and
one core sampling phase), which gives 22 cycles. Every pulse passes the same register in its
link, which adds no difference. The upper bound is set by the n sorter delay. No pair of the new
epoch leaves a partition earlier than 192 units (60 cycles) after its strobe, and the implied
watermark (E, 0) of a joining sensor blocks only pairs of epoch E. The window of 32 cycles lies
between the two bounds, and a sensor whose pulse does not come delays no other sensor's pair. It
is also far below the epoch of 5,120 cycles, which keeps two strobes of one sensor out of one
group.

9.6 Clock-loss detection and release
------------------------------------

The ``alive`` toggle changes every 2 fe cycles, and the watchdog sees an edge every 2 core cycles,
or 1 to 3 as the clocks' phases drift. The limit of 8 cycles without an edge leaves 5 cycles of
margin over that. A stopped clock is marked lost 10 core cycles after the first core edge that
sees its last toggle (2 cycles of synchronizer and 8 without an edge), which is within 12 core
cycles of the last ``clk_fe`` edge. The reset request is asserted in the same cycle.

After a stopped clock returns, the data path is released as given in the next table. Core and fe
cycles are both 10 ns and are counted alike here, from the first returning ``clk_fe`` edge.

==================================================================  ======
Step                                                                Cycles
==================================================================  ======
4 alive edges, the first at the first or second returning edge      7
and then one every second edge
``alive`` synchronizer and edge detection in the watchdog, with     3
up to one cycle of phase
``sensor_rst_n`` flop in the top                                    1
``sensor_rst_n`` register in the partition                          1
``shp_sync`` on ``clk_fe``, with up to one cycle of phase           3
Total                                                               15
==================================================================  ======

The fe data path is released within 15 cycles and samples its first cluster at the next edge,
well inside the 64 cycles required. If the clock returns within 16 core cycles of the onset of
the request, the 16-cycle hold can end later than the 4 alive edges. The release then follows
the end of the hold by 5 cycles, still within 21 cycles of the onset.

9.7 Output buffer threshold
---------------------------

The output buffer tells the merge that it has room from a flop, set while fewer than 1,022
records are stored. When the flop is set at 1,021 records, three more can still arrive: the
record being written, the one in the merge's output register and the one that the merge decides
in the cycle after. The threshold of 1,022 therefore fills the 1,024 entries exactly. With
``up_ready`` low the block holds up to 1,027 records: 1,024 in the SRAMs and 3 in the output
skid. An entry is read no earlier than the cycle after its write, so the two ports never meet on
one address.

9.8 Timing budgets
------------------

The paths that set the clock at the slow corner are listed in the next table. Each is registered
at both ends.

=======================================  =====================================================================
Path                                     Budget
=======================================  =====================================================================
SRAM DOUT to capture flop                1.95 ns (2P), 2.12 ns (1P) of wire and skew (section 4)
Admission compare to shift select        one cycle, the known critical loop, with the compare on registered
                                         values
Window compare (12 positions)            16-bit modulo difference, charge and strip range, about 4 ns
Partition port to top flop               30% of the period inside each partition, 40% for the top-level wire
                                         (up to 1,800 um); hold met at the fast corner by the clock
                                         balance of section 5
SRAM DIN and ADDR hold                   SRAM clock 0.5 ns early, then delay cells
Reset synchronizer to every flop         recovery within one cycle at the slow corner, removal at the fast
                                         corner
Gray pointers and handshakes             ``set_max_delay`` of one destination period without clock latency,
                                         false path for hold
=======================================  =====================================================================

The north ports have 4.5 ns outside the block on both paths and the south inputs arrive 4.0 ns
after the clock, both measured from the mean clock arrival. The ring ports have 20 ns each way.


10. Known limits
================

Three limits of the sorters remain. They lead to counted drops, never to wrong or disordered
pairs.
The ``window`` run reaches the limit without a drop: an n cluster waits in the sort stage while
the n ring spans more than an epoch, and is released before it expires. The ``epoch_limit`` run,
which is too long for the testbench's budget and runs under ``make long-runs``, holds the output
for more than an epoch with clusters in both rings, and the reference model counts its drops
exactly. The ``long_stall`` run, also under ``make long-runs``, holds the output for five epochs
and reaches the age limit. The ``marker_order`` run, under ``make long-runs`` as well, holds the
output until an expired n cluster at the head of the sort stage has non-expired n clusters below
an epoch boundary behind it when R passes that boundary. The ``p_backlog_dense`` run offers p
clusters at full rate with n bursts between dense n clusters that have no partner, and it does
not pass: the p ring fills and P_FULL counts drops (section 9.2). The limits are given in the
next table.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Limit
     - Effect
     - Counter
   * - A ring holds clusters of less than one epoch, because it stores no epoch bits
     - after a stall of the pairer of about one epoch with clusters held, the sort stage fills
       and further clusters are refused while the ring has room
     - P_FULL, N_FULL
   * - Held times must stay within the 16-bit compare range (section 2.1)
     - after a stall of the pairer of one and a half epochs, every held cluster that reaches
       the age limit is dropped, and the rings take clusters again
     - N_FULL
   * - The p ring is read once per cycle (section 9.2)
     - with p clusters at full rate and n clusters less than about T + 117 units apart (the
       102 units of 32 p clusters at full rate, plus T + 15), a backlog left by a wait of the
       compare does not drain, and repeated waits fill the p ring and the p sort stage
     - P_FULL

Data of equal time that reach the block more than 64 units apart, and strobes outside that skew
bound, are also outside the specification. The first leads to counted full drops, the second
to a wrong epoch number for a sensor that joins in that group.
