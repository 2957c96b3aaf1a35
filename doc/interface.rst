===================================
Turbot-SHP interface specification
===================================

Turbot-SHP receives the cluster streams of four sensors on its south side, sends merged pair
records to the uplink framer on its north side and is configured through a serial register ring
on its west side. Each sensor partition connects to the top through a credit-controlled record
link, a configuration port and a few status signals. The design behind these ports is described
in the Turbot-SHP specification.


1. Top-level ports
==================

The ports of ``turbot_shp`` are listed in the following table. N is the sensor number, 0 to 3.
Budgets are external delays from the mean clock arrival at the block's flops in mode ``func``.

=====================  ====  =====  ==============  ===============  ===================================================
Port                   Dir   Width  Clock           Budget           Function
=====================  ====  =====  ==============  ===============  ===================================================
``clk_core``           in    1                                       core clock, 100 MHz
``clk_fe0..clk_fe3``   in    1                                       sensor clock N, 100 MHz, may stop and return
``clk_ring``           in    1                                       ring clock, 25 MHz
``rst_n``              in    1      async                            pin reset, active low
``feN_p_valid``        in    1      ``clk_feN``     input 4.0 ns     p word valid
``feN_p_word``         in    32     ``clk_feN``     input 4.0 ns     p cluster word
``feN_n_valid``        in    1      ``clk_feN``     input 4.0 ns     n word valid
``feN_n_word``         in    32     ``clk_feN``     input 4.0 ns     n cluster word
``feN_epoch``          in    1      ``clk_feN``     input 4.0 ns     epoch strobe, one cycle every 5,120 cycles
``up_valid``           out   1      ``clk_core``    output 4.5 ns    record valid
``up_data``            out   64     ``clk_core``    output 4.5 ns    output record
``up_ready``           in    1      ``clk_core``    input 4.5 ns     framer accepts the record
``ring_in``            in    1      ``clk_ring``    input 20 ns      ring command data
``ring_frame``         in    1      ``clk_ring``    input 20 ns      ring frame
``ring_out``           out   1      ``clk_ring``    output 20 ns     ring response data
``test_mode``          in    1      static                           1 in scan: bypasses reset synchronizers
``scan_en``            in    1      static                           1 in scan shift
``scan_in``            in    20     shift mode                       scan chain inputs
``scan_out``           out   20     shift mode                       scan chain outputs
=====================  ====  =====  ==============  ===============  ===================================================

The scan chains are numbered as given in the next table. Every chain stays inside one clock
domain and shifts at 40 ns.

=====================  ======================================================
Chain                  Flops
=====================  ======================================================
4N + j, j = 0 to 2     partition N, ``clk_feN``
4N + 3                 partition N, ``clk_core``
16, 17, 18             top, ``clk_core``
19                     top, ``clk_ring``
=====================  ======================================================


2. Partition ports
==================

The ports of ``shp_sensor`` are listed in the following table. Every output comes from a flop
and every input goes to a flop first, apart from the static ``test_mode`` and ``scan_en`` and
the asynchronous ``rst_n``.

==================  ====  =====  ==============  ===================================================================
Port                Dir   Width  Clock           Function
==================  ====  =====  ==============  ===================================================================
``clk_fe``          in    1                      sensor clock
``clk_core``        in    1                      core clock
``rst_n``           in    1      async           pin reset, active low
``sensor_rst_n``    in    1      ``clk_core``    data-path reset request from the top, active low
``p_valid``         in    1      ``clk_fe``      p word valid
``p_word``          in    32     ``clk_fe``      p cluster word
``n_valid``         in    1      ``clk_fe``      n word valid
``n_word``          in    32     ``clk_fe``      n cluster word
``epoch``           in    1      ``clk_fe``      epoch strobe, one cycle
``pair_valid``      out   1      ``clk_core``    one record per cycle while high
``pair_record``     out   56     ``clk_core``    partition record
``pair_ready``      in    1      ``clk_core``    credit return, one credit per cycle high
``alive``           out   1      ``clk_fe``      toggles every second ``clk_fe`` cycle, reset by the pin reset only
``epoch_pulse``     out   1      ``clk_core``    one-cycle pulse per strobe accepted by the data path, low while
                                                 the core side of the data path is in reset
``cfg_valid``       in    1      ``clk_core``    configuration request, one cycle
``cfg_write``       in    1      ``clk_core``    1 write, 0 read
``cfg_addr``        in    11     ``clk_core``    configuration address
``cfg_wdata``       in    32     ``clk_core``    write data
``cfg_done``        out   1      ``clk_core``    completion, one cycle
``cfg_rdata``       out   32     ``clk_core``    read data, valid with ``cfg_done``
``test_mode``       in    1      static          scan mode
``scan_en``         in    1      static          scan shift
``scan_in``         in    4      shift mode      chains 0 to 2 on ``clk_fe``, chain 3 on ``clk_core``
``scan_out``        out   4      shift mode      tied to 0 in the RTL, stitched by the flow
==================  ====  =====  ==============  ===================================================================


3. Protocols
============

3.1 Sensor inputs
-----------------

A sensor delivers at most one p word and one n word per ``clk_feN`` cycle, each with its valid,
and receives no back-pressure. ``feN_epoch`` is high for one cycle at the start of every epoch,
every 5,120 cycles. While its data path is out of reset the partition samples every input at
each ``clk_feN`` edge. A word with its valid low is ignored. Each sampled cluster is discarded
before the first strobe after a data-path reset, and afterwards either written into its sorter
or dropped and counted as late or full (Turbot-SHP specification, section 2.1).

3.2 Record link and credits
---------------------------

The partition sends records to the top on ``pair_valid`` and ``pair_record`` against credits
returned on ``pair_ready``. The rules are:

1. After its core-side data-path reset the partition holds ``LINK_DEPTH`` = 8 credits and the
   top's link is empty.
2. Each cycle with ``pair_valid`` high transfers one record and spends one credit. The partition
   asserts ``pair_valid`` only while it holds a credit.
3. Each cycle with ``pair_ready`` high returns one credit. The top raises ``pair_ready`` for one
   cycle for every record that it pops, pair or marker, so it never returns more credits than it
   received records. The partition registers ``pair_ready`` before its credit counter, so a
   record can be sent on a returned credit at the third edge after the one that raises
   ``pair_ready``.
4. From the cycle in which the sensor's reset request is asserted until the cycle in which it
   falls, the top holds ``pair_ready`` low and discards every record that arrives.
   ``sensor_rst_n`` passes a flop in the top and a register in the partition, so the partition's
   core side enters reset two cycles after the request and leaves it two cycles after the link
   takes records again. The records that it sends in those first two cycles are discarded.

The top registers every record in its link, holds 8 records in a head register and a 7-entry
buffer, and offers a record to the merge only from the head register. The credit loop is 7 cycles (Turbot-SHP specification, section 9.1). Records include
pairs, watermarks and epoch markers, in the order of the partition's stream.

3.3 Uplink
----------

A record transfers at each ``clk_core`` edge at which ``up_valid`` and ``up_ready`` are both
high. ``up_valid`` and ``up_data`` come from flops and do not depend on ``up_ready`` in the same
cycle. While ``up_valid`` is high and ``up_ready`` is low, ``up_data`` is held. The uplink
sustains one record per cycle while ``up_ready`` is high. Only pairs are sent, in the order of
the key (epoch, time, sensor).

3.4 Configuration port
----------------------

The top is the only requester on a partition's configuration port. A request is a one-cycle
``cfg_valid`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` valid in that cycle. At most
one request is outstanding, and the requester waits for ``cfg_done``. ``cfg_done`` is high for
one cycle, with ``cfg_rdata`` holding the read data (0 after a write).

The core side latches the request and passes it to ``clk_fe`` by a four-phase
request/acknowledge handshake, and the ``clk_fe`` side performs every access, so an access needs
the sensor's clock. An access to the overlap table waits for a cycle in which no n cluster reads
the table, and holds the n sorter's issue meanwhile, so it takes the SRAM within 4 fe cycles.
While ``clk_fe`` runs, ``cfg_done`` follows ``cfg_valid`` within 20 core cycles. If ``clk_fe``
stops with a request in flight, the request completes when the clock returns and ``cfg_done``
follows then. Writes to read-only registers are ignored. Requests are accepted while the
sensor's data path is in reset, because the configuration is kept through that reset.

3.5 Register ring
-----------------

The ring master sends one command per frame. A frame is ``ring_frame`` high for exactly 48
``clk_ring`` cycles, and ``ring_in`` carries the command during the frame, most significant bit
first. The command is executed at the first edge that samples ``ring_frame`` low after the
frame. While a frame is shifted in, the response to the last executed command is shifted out on
``ring_out``. The bits of one frame are given in the next table, by ``clk_ring`` edge.

==========  ==========================  ============================  ============================================
Edge        ``ring_frame`` sampled      ``ring_in`` sampled           ``ring_out`` after the edge
==========  ==========================  ============================  ============================================
1           1                           command bit 47                response bit 47 (the register is loaded)
k, 2..48    1                           command bit 48 - k            response bit 48 - k
49          0                           ignored                       0, and the command is executed
==========  ==========================  ============================  ============================================

The command has the format given in the next table.

=========  =========  ===========================================
Bits       Field      Content
=========  =========  ===========================================
[47]       write      1 write, 0 read
[46:32]    address    ring address, 15 bits (section 4)
[31:0]     data       write data, ignored for a read
=========  =========  ===========================================

The response has the format given in the next table.

=========  =========  ===============================================================
Bits       Field      Content
=========  =========  ===============================================================
[47:46]    status     00 none, 01 ok, 10 error, 11 busy
[45:32]               0
[31:0]     data       read data of the last executed command, 0 after a write or error
=========  =========  ===============================================================

The response register is loaded at the first edge of every frame with the status and data of the
last executed command, and it is not cleared by being read. Status 00 means that no command has
been executed since the pin reset. Status 11 means that the last command is still running at the
first edge of the frame, and its data field is 0. The frame that receives busy is discarded, and
the master repeats it. A frame of any length other than 48 cycles is not executed, although its
response bits are still shifted out, and ``ring_out`` is 0 after the 48th bit. The ring's reset
state counts as ``ring_frame`` sampled low, so a frame whose first bit is sampled at the first
edge after the ring leaves reset is executed. A frame already running at that edge is counted
from it, falls short of 48 cycles and is ignored. Between frames ``ring_out`` is low.

A command ends with the status given in the next table.

======================================================================  ===========================================
Access                                                                  Status
======================================================================  ===========================================
top register                                                            ok, within a few core cycles
sensor register or table entry, sensor clock running                    ok, when ``cfg_done`` returns
sensor marked lost by its watchdog                                      error at once, without an access
sensor marked lost while the bridge waits for ``cfg_done``              error at once
sensor that does not answer within 128 core cycles                      error
sensor whose earlier access timed out and has not yet completed         error at once, without an access
======================================================================  ===========================================

The master must leave at least 64 ``clk_ring`` cycles between the end of one frame and the start
of the next to be sure of reading the final status of a command. The longest command ends by its
timeout, 128 core cycles or 32 ring cycles, plus the ring-to-core crossing both ways, which is
below 8 ring cycles.


4. Register maps
================

4.1 Ring addresses
------------------

The ring address selects a top register or a sensor's configuration address, as given in the
next table. Address bits marked not decoded are ignored, so such addresses alias.

=================  ==============================================================================
Address bits       Meaning
=================  ==============================================================================
[14] = 1           top register [7:0], bits [13:8] not decoded
[14] = 0           sensor [13:12], bit [11] not decoded, bits [10:0] the sensor's ``cfg_addr``
=================  ==============================================================================

The ring address of a sensor register is therefore 0x1000 x N plus its ``cfg_addr`` (sensor 2's
PARAM is at 0x2000, its overlap entry k at 0x2400 + k).

4.2 Top registers
-----------------

The top registers are listed in the next table. Every register is 32 bits, and bits not listed
read 0. Every top register is cleared by the pin reset only, except where the table says more.

=============  ================  ======  =============  ================================================================
Address        Name              Access  Reset value    Content
=============  ================  ======  =============  ================================================================
0x4000         ID                RO      0x5348_5001    constant
0x4001         CONTROL           RW      0x0000_0000    [3:0] soft reset of sensor 3..0, request held while the bit is 1
                                                        and for at least 16 core cycles from its onset
0x4002         STATUS            RO      0x0000_00FF    [3:0] clock lost, [7:4] reset request, [11:8] numbered (a
                                                        sensor's bit also cleared by its reset request)
0x4004         PAIRS_ISSUED      RO      0              pairs written into the output buffer by the merge
0x4005         OBUF_FULL         RO      0              core cycles in which the merge held a pair to issue and the
                                                        output buffer had no room, counted from a registered flag
                                                        one cycle after the stall
0x4008 + N     CLOCK_LOSS_N      RO      0              transitions of sensor N from present to lost
=============  ================  ======  =============  ================================================================

Every watchdog starts in the lost state after the pin reset and becomes present after 4 alive
edges without counting a loss. STATUS reads 0x0000_00FF until the sensor clocks have been seen.
A sensor's reset request bit follows its cause in the same cycle and stays set for at least 16
core cycles from its onset. Other top addresses read 0 with status ok, and writes to them are
ignored.

4.3 Sensor registers
--------------------

The sensor registers are listed in the next table by ``cfg_addr``. Bits not listed read 0, and
writes to them are ignored. With ``cfg_addr[10]`` = 0 a register is selected only when bits
[9:4] are 0, and every other address reads 0. With ``cfg_addr[10]`` = 1, bits [9:0] select an
overlap table entry. A write returns ``cfg_rdata`` 0. Counters are 32 bits and wrap, and a read
returns the value before any increment in the same cycle. PAIRS is counted on the ``clk_core``
side as pair records leave the partition, and read there when the access completes. Every other
counter is counted and read on the ``clk_fe`` side.

=============  ==================  ======  =============  =================  =====================================================
Address        Name                Access  Reset value    Cleared by         Content
=============  ==================  ======  =============  =================  =====================================================
0x000          PARAM               RW      0x0000_1008    pin reset          [3:0] T (8), [14:8] Q (16)
0x001          STATUS              RO      0x0000_0001    see content        [0] data-path reset request as synchronized on the
                                                                             fe side, [1] first strobe seen since the last
                                                                             data-path reset (cleared by it)
0x004          N_RETIRED           RO      0              pin reset          n clusters retired, each once
0x005          PAIRS               RO      0              pin reset          pairs sent on ``pair_record``, markers not counted
0x006          P_LATE              RO      0              pin reset          p clusters dropped, ext_t < R
0x007          reserved            RO      0              never              reads 0
0x008          P_FULL              RO      0              pin reset          p clusters dropped, sort stage full
0x009          N_LATE              RO      0              pin reset          n clusters dropped, ext_t < R
0x00A          reserved            RO      0              never              reads 0
0x00B          N_FULL              RO      0              pin reset          n clusters dropped, sort stage full or age limit
0x00C          WINDOW_OVERFLOW     RO      0              pin reset          n clusters compared in passes (more than
                                                                             ``WINDOW_DEPTH`` p clusters in range)
0x400..0x7FF   overlap entry       RW      undefined      never              entry of n strip [9:0] (next table)
=============  ==================  ======  =============  =================  =====================================================

Registers 0x002, 0x003 and 0x00D to 0x00F read 0. A T written to PARAM applies from the next n
cluster that enters the first compare stage, and a Q from the next n cluster that is compared. A
raised T does not bring back p clusters that have already expired, so exact results need the
write between n clusters more than 15 units apart (Turbot-SHP specification, section 2.2).

The overlap entry of an n strip has the format given in the next table. All 32 bits are stored
and read back as written.

=========  ==============================================================
Bits       Content
=========  ==============================================================
[10:0]     first p centroid crossing the n strip (half strips)
[21:11]    last p centroid crossing the n strip (half strips). [10:0] and
           [21:11] bound the range inclusively. An entry with first above
           last matches no p cluster.
[22]       enable (an n cluster on a disabled strip has no match)
[31:23]    stored, not used
=========  ==============================================================


5. Record formats
=================

5.1 Cluster word
----------------

A cluster word has the fields given in the next table.

=========  ====================================================================
Bits       Field
=========  ====================================================================
[31:18]    time stamp, 14 bits, 3.125 ns units, wraps once per epoch
[17:7]     strip centroid, 11 bits in half strips ([17:8] is the strip, 0 to 1023)
[6:0]      charge
=========  ====================================================================

5.2 Partition record
--------------------

A partition record on ``pair_record`` is 56 bits. Bit [55] is the kind, 0 for a pair and 1 for
a marker. A pair has the fields given in the next table.

=========  ==========================================================================
Bits       Field
=========  ==========================================================================
[55]       0
[54:41]    n time stamp
[40:36]    dt = t_p - t_n, 5-bit two's complement, -15 to +15, from extended times
[35:25]    p strip centroid
[24:14]    n strip centroid
[13:7]     p charge
[6:0]      n charge
=========  ==========================================================================

A marker has the fields given in the next table. A watermark with time W says that every later
pair of the sensor in the same epoch has an n time of W or more. An epoch marker says that the
sensor's epoch ends, so later records belong to the next epoch.

=========  ==========================================================================
Bits       Field
=========  ==========================================================================
[55]       1
[54:41]    time: W for a watermark, 0 for an epoch marker
[40]       1 epoch marker, 0 watermark
[39:0]     0
=========  ==========================================================================

5.3 Output record
-----------------

An output record on ``up_data`` is always a pair, with the fields given in the next table. Its
epoch is the epoch of its n cluster.

=========  ==========================================================================
Bits       Field
=========  ==========================================================================
[63:62]    sensor
[61:55]    epoch number, modulo 128
[54:0]     bits [54:0] of the partition record
=========  ==========================================================================


6. Shared resources and ordering
================================

The outcome wherever two requests meet on one address or resource is given in the next table.
Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Situation
     - Outcome
   * - Configuration access to the overlap table while n clusters read it
     - The n clusters keep the SRAM. The access waits for a free fe cycle and holds the n
       sorter's issue meanwhile, at most 4 fe cycles. n clusters read before a write see the old
       entry and all later ones the new entry.
   * - A cluster with the time of a cluster being released
     - It is accepted if its time is at least R at its sampling edge, and it leaves after every
       accepted cluster of that time that arrived before it.
   * - Clusters of one time
     - They leave a sorter in arrival order, any number of them.
   * - Sorter with a full ring and a full sort stage (at least 1,024 clusters held)
     - A further cluster is dropped and counted as full. A held cluster that falls more than
       1,536 units behind R, because the ring stays full, is dropped and counted as full too.
   * - Output held for one and a half epochs or more with clusters held
     - Every held n cluster that falls 24,576 units behind the n sorter's R is dropped and
       counted as full, and no pair is formed with it. The p clusters that only such n clusters
       could match leave uncounted (Turbot-SHP specification, section 2.1). Epoch markers are
       still sent, in order.
   * - More than ``WINDOW_DEPTH`` p clusters within T of one n cluster
     - Every pair is issued, oldest p cluster first, and the n cluster takes more cycles
       (Turbot-SHP specification, section 2.2.1).
   * - p word and n word in the same cycle
     - They go to separate sorters. Their order is free.
   * - Output buffer write and read
     - The read never addresses the entry written in the same cycle. An entry written at one edge
       can be read from the next edge.
   * - Pair FIFO full
     - The pairer stops and no record is lost in the FIFO. The sorters stop delivering and keep
       accepting until each holds at least 1,024 clusters.
   * - Pair FIFO empty
     - ``pair_valid`` stays low.
   * - Link buffer full
     - Cannot occur, because the partition sends only against credits.
   * - Output buffer full
     - The merge stops issuing from the cycle after the buffer holds 1,022 records, which leaves
       room for the three records already on their way. OBUF_FULL counts each cycle in which the
       merge held a pair back, one cycle late. With ``up_ready`` low the block holds up to 1,027
       records: 1,024 in the SRAMs and 3 in the output skid.
   * - Output buffer empty
     - ``up_valid`` stays low.
   * - Pairs of different sensors with equal epoch and time
     - The lower sensor number is issued first.
   * - Pairs of one sensor with equal epoch and time
     - They keep the sensor's own order. The pairs of one n cluster leave oldest window entry
       first.
   * - Marker and pair at the merge in one cycle
     - The marker is consumed in the same cycle as the issue and takes no output cycle.
   * - Epoch pulses of several sensors in one cycle
     - They fall into the same group. The first pulse outside a group opens it.
   * - Sensor leaves reset while a group is open
     - If its pulse falls in the group it takes that group's number, otherwise it joins at the
       next group.
   * - PARAM written while pairs of an n cluster are pending
     - The pending pairs keep the T and Q with which they were compared.
   * - PARAM written while an n cluster is between the first compare stage and the compare
     - That n cluster uses the old T and the new Q. The order is free, so exact results need the
       write in a gap of the n stream.
   * - Strobe and cluster sampled at the same edge
     - The cluster is tagged against the new epoch (local time 0).
   * - Strobe one cycle early or late
     - The local time is set to the nearest epoch start, which moves it by at most 4 units.
   * - Ring access to a sensor marked lost
     - Error status at once, without an access.
   * - Sensor clock stops during a ring access
     - Error status when the watchdog marks the sensor lost, or after 128 core cycles, whichever
       comes first. A write in flight completes when the clock returns. Until then every access
       to that sensor ends at once with error.
   * - Ring frame while the previous command is still running
     - Busy status, and the frame's command is discarded.
   * - Ring access to a sensor whose data path is in reset
     - Performed normally, because configuration is kept.
   * - Soft-reset bit and clock loss of one sensor together
     - The request is asserted while either holds, and for at least 16 core cycles from the
       onset of the first.
   * - Records sent by a partition as its reset request starts
     - Records that reach the link from the cycle of the request on are discarded. The pairs
       among them are counted in PAIRS but not in PAIRS_ISSUED.
   * - Clock-loss events of several sensors
     - Independent. The order of their counter increments is free.
   * - Pin reset during an overlap table write
     - The entry being written is undefined. Every other entry keeps its value.


7. Behaviour at reset
=====================

No port accepts a transfer while the logic behind it is in reset. The behaviour of each port
during a reset and in the first cycle after it is given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - While its logic is in reset
     - First cycle after the reset ends
   * - ``feN_p_*``, ``feN_n_*``
     - Ignored and not counted. Clusters sampled in the last four ``clk_feN`` cycles before the
       fe data path enters reset can be discarded without being counted.
     - Sampled at the first ``clk_feN`` edge after the release. Clusters are discarded until the
       first strobe.
   * - ``feN_epoch``
     - Ignored.
     - A strobe sampled at the first edge after the release is the first strobe.
   * - ``pair_valid``, ``pair_record``
     - ``pair_valid`` low, credits set to 8.
     - Records can be sent as soon as the FIFO holds one.
   * - ``pair_ready``
     - Held low by the top and ignored by the partition.
     - Counted as a credit.
   * - Records at the top's link
     - Discarded while the sensor's reset request is asserted.
     - Captured.
   * - ``epoch_pulse``
     - Low. The top ignores pulses of a sensor whose request is asserted.
     - Sent for every strobe accepted.
   * - ``cfg_*``
     - Ignored during the pin reset. Accepted during a data-path reset.
     - Accepted.
   * - ``alive``
     - Low during the pin reset of the ``clk_fe`` domain. Toggles during a data-path reset.
     - Toggles every second ``clk_fe`` cycle.
   * - ``up_valid``, ``up_data``
     - ``up_valid`` low.
     - ``up_valid`` rises once the output buffer holds a record.
   * - ``up_ready``
     - Ignored.
     - Sampled.
   * - ``ring_frame``, ``ring_in``
     - Ignored.
     - A frame whose first bit is sampled at the first edge after the release is executed.
   * - ``ring_out``
     - Low.
     - Low until the first frame, then the response with status 00.
