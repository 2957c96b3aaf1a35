Release 1.0
===========

Release 1.0 of Turbot-SHP is commit 55312f1: the RTL frozen at de85126 and the flow of 55312f1,
built by the clean ``make signoff`` of that commit (run record "Clean make signoff of 55312f1").
The hand-off is the set of views that ``make views`` wrote from that build's final databases.
Commits after 55312f1 change documents and ``runs/signoff.csv`` only.

1. Release runs
---------------

Each level's ``--release`` run read the clean build's final layout with the configuration of its
sign-off run, in an output folder of its own, on the machine's 15 cores beside the build's other
runs::

    signoff run signoff/shp_sensor.toml -j 4 --release --out build/signoff/shp_sensor.release
    signoff run signoff/turbot_shp.toml -j 4 --release --out build/signoff/turbot_shp.release

==========  ===========  ================================================================
Level       Ran          Verdict
==========  ===========  ================================================================
Partition   10:35-11:18  ``SIGNOFF PASS shp_sensor: 30 passed; not applicable: frozen,
                         rebuilt, levels, faults``
Top         11:00-11:59  ``SIGNOFF PASS turbot_shp: 31 passed; not applicable: frozen,
                         rebuilt, faults``
==========  ===========  ================================================================

Nothing is open at either level: ``signoff/pending`` is empty. The top's ``levels`` item reads
the partition's sign-off run of the same build (``build/signoff/shp_sensor/report.json says
PASS``). Each ``record`` item compared 19 figures with those that the build's sign-off runs
wrote to ``runs/signoff.csv``, all within their bounds.

As the sign-off command gives them, a release of over 10,000 cells runs the kit's DRC deck of 862
rules without its extra rules, and neither run checked density. The build's sign-off runs
(``--record``, without ``--release``) ran the extra rules at both levels and found nothing; they
did not check density either.

2. Sign-off of the build
------------------------

The build's sign-off runs read ``SIGNOFF PASS shp_sensor: 29 passed`` and ``SIGNOFF PASS
turbot_shp: 30 passed``. The project's checks on the same build are given in the run record
"Clean make signoff of 55312f1", section 6.

Every project check passes but ``make view-timing``, which reads hold into the partitions at
slow 27.0 ps better on the views than in flat timing, against the 20 ps it allows (0.564 ns on
the views, 0.537 ns flat). Chip integration that times the top on the partition's views reads
that hold slack, and some hold slacks behind the partitions' outputs (up to 76.3 ps at slow),
better than they are. The integration notes give that result in their section 8.3.

3. Hand-off
-----------

``make views`` wrote 26 files under ``build/views/``, none missing or empty: the GDS and LEF
of each level, the partition's Liberty models at slow, typical and fast (each written in a
session with only that corner loaded), the netlists, the SPEF of each level at each corner and
the SDC of each mode, the top's also for each corner. Chip integration reads them with the
Turbot-SHP integration notes, generated from this build (``make doc-integration``), and the
recovery/removal and stop/restart documents, generated from this build and its bench. The views
and the build are not committed; ``make signoff`` on 55312f1 writes them again.

4. Open at release
------------------

- ``make view-timing`` fails on hold into the partitions at slow (section 2). No fix was tried.
- The ``clk_fe`` skew meets its 0.5 ns bound by 4.5 ps and the worst tree pin its 0.40 ns bound
  by 2 ps; the late end moves with the coupling of data wires beside one leaf net (run record
  "Clean make signoff of 55312f1", section 2).
- The other open items of the README stand: the views' hold on partition outputs and shift-mode
  ``rst_n`` setup, the views' reference arrival without the top's clock slew, the bench's run
  time, the sorter's wait after a multi-epoch stall, and partition mutant 15.
