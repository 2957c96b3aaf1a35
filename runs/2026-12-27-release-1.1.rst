Release 1.1
===========

Release 1.1 of Turbot-SHP is commit 892f5ad: the RTL frozen at de85126 and the flow of 892f5ad,
built by its ``make signoff`` (run record "Make signoff of 892f5ad"), which resumed on the build
of the clean ``make signoff`` of 55312f1 and ran again every stage whose inputs 892f5ad changes.
Against release 1.0 (commit 55312f1), the partition's timing views carry the slew that the
constraints' driving cell makes at the clock ports, and the top was built again on them; the
partition's layout is the same. Commits after 892f5ad change documents, ``runs/signoff.csv``
and the text of the integration notes' generator only.

1. Release runs
---------------

Each level's ``--release`` run read the build's final layout with the configuration of its
sign-off run, in an output folder of its own::

    signoff run signoff/shp_sensor.toml -j 4 --release --out build/signoff/shp_sensor.release
    signoff run signoff/turbot_shp.toml -j 8 --release --out build/signoff/turbot_shp.release

==========  ===========  ================================================================
Level       Ran          Verdict
==========  ===========  ================================================================
Partition   15:18-16:04  ``SIGNOFF PASS shp_sensor: 30 passed; not applicable: frozen,
                         rebuilt, levels, faults``
Top         17:04-17:49  ``SIGNOFF PASS turbot_shp: 31 passed; not applicable: frozen,
                         rebuilt, faults``
==========  ===========  ================================================================

The partition's run ran on the side cores beside the top's layout and sign-off run, the top's
on the flow cores after its sign-off run, beside the project's checks. ``signoff/pending`` is
empty. The top's ``levels`` item reads the partition's sign-off run of the same build, and
each ``record`` item compared 19 figures with those that the build's sign-off runs wrote to
``runs/signoff.csv``, all within their bounds. As the
sign-off command gives them, a release of over 10,000 cells runs the kit's DRC deck of 862 rules
without its extra rules, and neither run checked density.

2. Sign-off of the build
------------------------

The build's sign-off runs read ``SIGNOFF PASS shp_sensor: 29 passed`` and ``SIGNOFF PASS
turbot_shp: 30 passed``, and every project check passes, ``view-timing`` included (run record
"Make signoff of 892f5ad", section 4).

3. Hand-off
-----------

``make views`` wrote 26 files under ``build/views/``, none missing or empty: the GDS and LEF of
each level, the partition's Liberty models at slow, typical and fast (each written in a session
with only that corner loaded, with the slew of the constraints' driving cell at its clock
ports), the netlists, the SPEF of each level at each corner and the SDC of each mode, the top's
also for each corner. Chip integration reads them with the Turbot-SHP integration notes,
generated from this build, and the recovery/removal and stop/restart documents. The views and
the build are not committed; ``make signoff`` on 892f5ad writes them again.

4. Open at release
------------------

- The top's ``clk_core`` skew is 0.620 ns against 0.8 ns, 0.30 ns wider than in release 1.0,
  and its hold at fast +0.017 ns (run record "Make signoff of 892f5ad", section 3).
- The partition's views time hold on its outputs with the latest clock-to-output path: on the
  views 366 of the top's hold endpoints read better than flat timing by more than 20 ps, up to
  156.1 ps at slow. Chip integration that times the top on the views should time those paths
  flat, or with the margin (integration notes, section 8.3).
- The ``clk_fe`` skew meets its 0.5 ns bound by 4.5 ps and the worst tree pin its 0.40 ns bound
  by 2 ps.
- The other open items of the README stand.
