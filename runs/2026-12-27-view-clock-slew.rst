Timing views with the clock ports' slew
=======================================

The clean ``make signoff`` of 55312f1 (record "Clean make signoff of 55312f1") failed one
project check, ``make view-timing``: at slow, in both modes, the top timed on the partition's
hand-off views read the worst hold slack into the partitions as 0.564 ns, against 0.537 ns
flat, 27.0 ps optimistic against the bound of 20 ps. Nine endpoints into the partitions were
optimistic by more than 20 ps, up to 41.0 ps (``u_sensor1/cfg_valid``). This record finds the
cause and tries the fix on that build's layouts. No flow stage was run for it.

1. Cause
--------

The worst endpoint, ``u_sensor2/pair_ready``, was reported path by path, on the views and flat
(``report_checks -path_delay min``, the sessions of ``scripts/view_timing.tcl``, slow, func).
Both start at ``g_link[2].u_link.pair_ready`` and share the top's clock path up to
``clkbalance_u_sensor2_clk_core_37632``, a ``sg13g2_buf_4`` that drives the partition's
``clk_core`` pin at 0.171 ns of slew. In the partition, the pin feeds ``clkbuf_0_clk_core``,
then three more buffers to ``u_pair_fifo.ready_q``.

==========================================================  ===========  ===========
Part of the check, slow, ns                                 views        flat
==========================================================  ===========  ===========
clock from the pin to ``ready_q/CLK``                        0.558        0.634
data from the pin to ``ready_q/D``                           0.135        0.183
library hold of ``ready_q``                                  -0.246       -0.247
hold constraint at the pin (views: the view's table)         0.177        0.204
==========================================================  ===========  ===========

The views figure of the first row is the clock latency of the session that wrote the view; the
data row on the views is what the view's table implies at 0.18 ns of input slew.

* The view was written with an ideal edge on the clock ports. The constraints' driving cell
  (``sg13g2_buf_4`` on every input) is left out of the abstract session, since the timing
  model writer counts its delay into every arc, and no slew stood in for it. Behind an ideal
  edge, the clock reaches the output of ``clkbuf_0_clk_core`` (``sg13g2_buf_16``) 0.136 ns
  after the pin at slow, late; behind 0.167 ns of slew, 0.221 ns. The view's latency to ``ready_q`` was 0.558 ns, flat 0.634.
* The view's hold tables are never set below the timing model's own scalar value, and take the
  worst of the rising and falling edge for both. At 0.18 ns of input slew the partition's own
  timing gives 0.127 ns of hold on the falling edge, and the table 0.177 ns: 49 ps pessimistic.

The two errors cancel in part, to 27 ps optimistic. The same missing slew makes the views'
``clk_fe`` reference arrival, from which the top's ``fe`` budgets count, 75 ps early at slow:
2.737 ns on the view against 2.817 ns flat from the pin, at ``u_pairer.g_n_entry[1].entry[37]``
of ``u_sensor3``.

2. Fix
------

``flow/clock_port_slew.tcl`` times the partition in a session of its own with the constraints
as committed, driving cell included, on the database and extraction that the view is written
from, and writes the slew at each clock port. ``flow/abstract.tcl`` runs it and sets those
slews on the clock ports (``set_input_transition``, each edge, early and late) before it
writes the view. On the final database of 55312f1, with the sign-off command's extraction:

=======  ========================  ========================  ==========================
Corner   ``clk_core`` rise / fall  ``clk_fe`` rise / fall    top's taps at the pins,
                                                             views, rise
=======  ========================  ========================  ==========================
slow     0.167 / 0.138 ns          0.130 / 0.109 ns          0.171-0.173 / 0.140-0.141
typ      0.105 / 0.086 ns          0.078 / 0.063 ns          not read
fast     0.065 / 0.054 ns          0.048 / 0.039 ns          0.066-0.067 / 0.051-0.052
=======  ========================  ========================  ==========================

The reference arrivals in the views' comments move from 2.737 to 2.811 ns (``clk_fe``, late)
and from 0.555 to 0.643 ns (``clk_core``, late) at slow.

3. Trial on the layouts of 55312f1
----------------------------------

In a copy of the clone, the three views were written again with the changed scripts from the
build's final partition database and the extraction of its ``shp_sensor.views`` run
(``flow/abstract.tcl`` with ``STAGE=final``, one corner a session), the top's six SDC views
were resolved again on its final database with them (``scripts/resolve_sdc.tcl``), and
``scripts/view_timing.py`` timed every mode and corner with the other hand-off files of the
build. A first trial with the new slow view alone and the old SDC view read setup into the
partitions 82.8 ps optimistic, since the SDC view's ``fe`` budgets still counted from the old
reference arrival; both must change together, as ``make`` does.

==========  =====  ============  ==================================  ==================================
Corner      Group  Check         views - flat, before (ps)           views - flat, trial (ps)
==========  =====  ============  ==================================  ==================================
slow        into   setup         +15.4                               +8.3
slow        into   hold          +27.0                               -58.1
typ         into   setup         +16.2                               +12.3
typ         into   hold          -10.7                               -59.5
fast        into   setup         +12.3                               +10.4
fast        into   hold          -16.1                               -42.5
all         top    setup, hold   +6.1 at most                        +6.1 at most
==========  =====  ============  ==================================  ==================================

Both modes give the same figures. Result of the trial: ``PASS  the views time the top within
the limit at every mode and corner``.

Endpoint by endpoint, hold into the partitions is now at most 1.6 ps optimistic at any corner
(41.0 ps before, 9 endpoints over 20 ps). Setup into the partitions has 1 to 4 endpoints over
20 ps in func, up to 29.0 ps (``scan_in[3]`` of a partition); shift mode's ``rst_n`` figures
(up to 5.2 ns) are the recovery check that the views leave out, as before.

4. What stays open
------------------

* Hold into the partitions now reads 42 to 60 ps pessimistic on the views: the floor at the
  timing model's own value and the worst of both edges, as in section 1. That is safe for the
  top, and left.
* The views give each output one clock-to-output arc, the latest, and the top's hold checks use
  it too. With the clock latency now right, 366 of the top's hold endpoints read optimistic by
  more than 20 ps at each corner, up to 155.5 ps at slow (``g_link[0].u_link.in_record[43]``):
  76.3 ps and 73 endpoints before, when the short latency hid part of it. The group's worst
  slack is the same on both sides, so the check passes; an earliest-path view of each output,
  read for hold, is not built.
* The views, the top's layout and every check must be made again from these scripts; the run
  that does so is recorded in the record of that build.

The report of the trial is not kept in the repository; its figures above were read from
``view_timing.txt`` of the trial and of the build of 55312f1.
