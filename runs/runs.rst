Runs
====

The table lists the runs of the flow, newest last. Placement rows are at the slow corner with
ideal clocks and placement parasitics, hold before the clock tree. Clock tree and global route
rows are the flow's own figures with estimated parasitics. The routed rows come from the
sign-off command's timing checks on extracted parasitics, worst over both modes and the slow,
typical and fast corners; DRC there means the router's own checker.

==========  ==========  ===========  =========  ==========  ========  ========  ===  =============================  ==============================
Commit      Level       Stage        WNS (ns)   TNS (ns)    Hold      Overflow  DRC  Cell area (um2)                Record
==========  ==========  ===========  =========  ==========  ========  ========  ===  =============================  ==============================
ccf3359     shp_sensor  placement    +0.140     0           -0.269    n/a       n/a  545,870 (depth 16)             2026-12-24-window-depth.rst
working     shp_sensor  placement    +0.239     0           -0.610    n/a       n/a  644,816 placed                 2026-12-24-placement.rst
working     turbot_shp  placement    -3.757     -270.9      -0.573    n/a       n/a  220,387                        2026-12-24-placement.rst
cc6992c     turbot_shp  placement    -0.78      -5.6        -0.43     n/a       n/a  about 220,000                  2026-12-24-placement.rst
8be0309     shp_sensor  placement    +0.400     0           -0.422    n/a       n/a  528,762 synthesized, 56.58%    2026-12-24-placement.rst
8be0309     turbot_shp  placement    -1.943     -31.7       -0.465    n/a       n/a  217,480 synthesized            2026-12-24-placement.rst
6d3acfa     shp_sensor  placement    +0.430     0           -0.235    n/a       n/a  placed 643,980, 57.44%         2026-12-25-clock-tree-and-routing.rst
6d3acfa     shp_sensor  clock tree   +0.346     0           +0.050    n/a       n/a  same                           2026-12-25-clock-tree-and-routing.rst
6d3acfa     shp_sensor  glob. route  n/a        n/a         n/a       612       n/a  same                           2026-12-25-clock-tree-and-routing.rst
058b301     turbot_shp  glob. route  -0.298     -0.317      -0.020    0         n/a  die 4,572 x 2,404              2026-12-25-clock-tree-and-routing.rst
9fd8493     turbot_shp  routed+ECO   +0.247     0           +0.017    0         0    338,574 (cells placed)         2026-12-25-clock-tree-and-routing.rst
f79fd15     shp_sensor  placement    +0.884     0           -0.522    n/a       n/a  placed 644,974, 57.53%         2026-12-25-partition-congestion.rst
f79fd15     shp_sensor  clock tree   +0.818     0           +0.052    n/a       n/a  same                           2026-12-25-partition-congestion.rst
f79fd15     shp_sensor  glob. route  n/a        n/a         n/a       0         n/a  same                           2026-12-25-partition-congestion.rst
f79fd15     shp_sensor  routed       -0.455     -7.227      +0.049    0         0    sign-off run, --only timing    2026-12-25-eco-and-electrical.rst
2744e2c     shp_sensor  ECO round 1  +0.223     0           +0.050    0         0    695,470                        2026-12-25-eco-and-electrical.rst
trial       turbot_shp  routed       +0.023     0           +0.008    0         0    on older partition views       2026-12-25-eco-and-electrical.rst
trial       turbot_shp  ECO round 1  +0.043     0           +0.011    0         0    same                           2026-12-25-eco-and-electrical.rst
2744e2c     turbot_shp  ECO round 1  -0.072     -0.072      +0.028    0         0    339,667                        2026-12-25-eco-and-electrical.rst
4fb3e0b     turbot_shp  ECO round 2  +0.075     0           +0.021    0         0    same                           2026-12-25-eco-and-electrical.rst
7fb0e1a     shp_sensor  ECO round 3  +0.234     0           +0.051    0         0    695,792                        2026-12-25-clock-trim.rst
7fb0e1a     turbot_shp  ECO round 3  +0.076     0           +0.029    0         0    340,104                        2026-12-25-clock-trim.rst
clean       turbot_shp  ECO round 3  +0.009     0           +0.059    0         n/a  rebuilt from floorplan         2026-12-25-clock-trim.rst
1fdc2a5     shp_sensor  clock tree   +0.243     0           +0.047    n/a       n/a  29,920 cells synthesized       2026-12-26-signoff.rst
1fdc2a5     shp_sensor  glob. route  +0.009     0           +0.050    0         n/a  same                           2026-12-26-signoff.rst
1fdc2a5     shp_sensor  ECO round 3  +0.039     0           -0.025    0         0    1,078,381 (69.96% of core)     2026-12-26-signoff.rst
1fdc2a5     turbot_shp  ECO round 3  +0.032     0           +0.051    0         n/a  330,770 (top's own cells)      2026-12-26-signoff.rst
691c6b9     shp_sensor  ECO round 3  +0.099     0           -0.026    0         0    1,090,900 (core 2,497,200)     2026-12-26-closure-build.rst
691c6b9     turbot_shp  ECO round 3  +0.080     0           +0.059    0         0    332,700 (top's own cells)      2026-12-26-closure-build.rst
76590cb     shp_sensor  ECO round 4  +0.120     0           +0.007    0         n/a  slack, clocks, electrical      2026-12-26-closure-build.rst
8ef6a74     shp_sensor  ECO round 4  +0.120     0           -0.088    0         n/a  same run, finished items       2026-12-26-closure-build.rst
trial       shp_sensor  glob. route  +0.029     0           +0.052    0         n/a  clock tree repaired, 0.444 ns   2026-12-26-tree-at-global-route.rst
c89c41b     shp_sensor  clock tree   +0.213     0           +0.051    n/a       n/a  30,319 cells synthesized       2026-12-26-closure-signoff.rst
c89c41b     shp_sensor  glob. route  +0.029     0           +0.050    0         n/a  same                           2026-12-26-closure-signoff.rst
c89c41b     shp_sensor  routed       -0.594     n/a         +0.011    0         0    extraction before ECO rounds   2026-12-26-closure-signoff.rst
c89c41b     shp_sensor  ECO round 3  +0.061     0           +0.043    0         0    1,088,584 (70.36% of core)     2026-12-26-closure-signoff.rst
c89c41b     turbot_shp  clock tree   -0.009     -0.009      +0.052    n/a       n/a  9,141 cells synthesized        2026-12-26-closure-signoff.rst
c89c41b     turbot_shp  glob. route  +0.133     0           +0.059    0         n/a  same                           2026-12-26-closure-signoff.rst
c89c41b     turbot_shp  ECO round 3  +0.042     0           +0.051    0         0    330,631 (top's own cells)      2026-12-26-closure-signoff.rst
ef27a73     shp_sensor  clock tree   +0.213     0           +0.051    n/a       n/a  30,319 cells synthesized       2026-12-27-clean-signoff.rst
ef27a73     shp_sensor  glob. route  +0.029     0           +0.053    0         n/a  same                           2026-12-27-clean-signoff.rst
ef27a73     shp_sensor  routed       -0.482     n/a         -0.012    0         0    extraction before ECO rounds   2026-12-27-clean-signoff.rst
ef27a73     shp_sensor  ECO round 3  +0.129     0           +0.051    0         0    1,086,730; 1 cap pin over      2026-12-27-clean-signoff.rst
ef27a73     turbot_shp  clock tree   -0.074     -0.074      +0.045    n/a       n/a  9,141 cells synthesized        2026-12-27-clean-signoff.rst
ef27a73     turbot_shp  glob. route  +0.043     0           +0.052    0         n/a  same                           2026-12-27-clean-signoff.rst
ef27a73     turbot_shp  ECO round 3  +0.124     0           +0.051    0         0    332,371 (top's own cells)      2026-12-27-clean-signoff.rst
55312f1     shp_sensor  clock tree   +0.213     0           +0.051    n/a       n/a  30,319 cells synthesized       2026-12-27-clean-signoff-55312f1.rst
55312f1     shp_sensor  glob. route  +0.029     0           +0.053    0         n/a  same                           2026-12-27-clean-signoff-55312f1.rst
55312f1     shp_sensor  routed       -0.482     n/a         -0.012    0         0    extraction before ECO rounds   2026-12-27-clean-signoff-55312f1.rst
55312f1     shp_sensor  ECO round 3  +0.120     0           +0.048    0         0    1,085,811; skew 0.4955 ns      2026-12-27-clean-signoff-55312f1.rst
55312f1     turbot_shp  ECO round 3  +0.067     0           +0.059    0         0    333,175 (top's own cells)      2026-12-27-clean-signoff-55312f1.rst
892f5ad     turbot_shp  clock tree   -0.018     -0.018      -0.017    n/a       n/a  skew 0.519 ns (flow)           2026-12-27-signoff-892f5ad.rst
892f5ad     turbot_shp  glob. route  +0.059     0           -0.005    0         n/a  skew 0.534 ns (flow)           2026-12-27-signoff-892f5ad.rst
892f5ad     turbot_shp  ECO round 3  +0.088     0           +0.017    0         0    330,662 (top's own cells)      2026-12-27-signoff-892f5ad.rst
84f2112     shp_sensor  placement    +0.213     0           -0.493    n/a       n/a  30,372 cells synthesized       2026-12-28-overlap-pin-reset.rst
b74be4d     shp_sensor  glob. route  +0.009     0           +0.050    0         n/a  skew 0.466 ns (flow)           2026-12-28-clean-signoff-b74be4d.rst
b74be4d     shp_sensor  ECO round 3  +0.156     0           +0.057    0         0    skew 0.515 ns, slew fails      2026-12-28-clean-signoff-b74be4d.rst
b74be4d     shp_sensor  last repair  +0.156     0           +0.057    0         0    skew 0.478 ns, 56.65% placed   2026-12-28-clean-signoff-b74be4d.rst
b74be4d     turbot_shp  ECO round 3  -0.034     -0.034      n/a       0         0    on the views of aad36fb        2026-12-28-clean-signoff-b74be4d.rst
b74be4d     turbot_shp  upsizing     +0.140     0           +0.032    0         0    330,400 (top's own cells)      2026-12-28-clean-signoff-b74be4d.rst
be7ba17     shp_sensor  last repair  -1.102     -1.102      +0.039    0         0    sign-off run, slack fails      2026-12-29-clean-signoff-681ec7c.rst
d186ea3     shp_sensor  last repair  -0.081     -0.081      n/a       0         0    trial, parasitics and slack    2026-12-29-clean-signoff-681ec7c.rst
681ec7c     shp_sensor  last repair  +0.078     0           +0.039    0         0    skew 0.449 ns, 56.82% placed   2026-12-29-clean-signoff-681ec7c.rst
681ec7c     turbot_shp  upsizing     +0.073     0           +0.051    0         0    332,315 (top's own cells)      2026-12-29-clean-signoff-681ec7c.rst
681ec7c     shp_sensor  last repair  +0.078     0           +0.039    0         0    trial of 638533d, 2.732 ns     2026-12-29-signoff-3377056.rst
3377056     shp_sensor  last repair  +0.078     0           +0.039    0         0    skew 0.449 ns, 56.82% placed   2026-12-29-signoff-3377056.rst
3377056     turbot_shp  upsizing     +0.130     0           +0.050    0         0    331,683 (top's own cells)      2026-12-29-signoff-3377056.rst
d8df18a     shp_sensor  last repair  +0.078     0           +0.039    0         0    clean, fill to TopMetal1       2026-12-30-fill-and-ring-status.rst
d8df18a     turbot_shp  upsizing     +0.130     0           +0.050    0         0    331,683 (top's own cells)      2026-12-30-fill-and-ring-status.rst
bf39cc5     shp_sensor  placement    -0.444     -0.444      -0.523    n/a       n/a  release path into write_en     2026-12-30-rewind-lap.rst
bf39cc5     shp_sensor  clock tree   +0.056     0           n/a       n/a       n/a  after the tree's repair        2026-12-30-rewind-lap.rst
36f03d8     shp_sensor  last repair  +0.198     0           +0.057    0         0    skew 0.473 ns, 2.617 ns        2026-12-30-rewind-lap.rst
36f03d8     turbot_shp  upsizing     -0.042     -0.042      +0.051    0         0    fails at up_ready, 1 endpoint  2026-12-30-rewind-lap.rst
==========  ==========  ===========  =========  ==========  ========  ========  ===  =============================  ==============================

"working" marks a run on the working tree of that hour, with partition edits not yet committed.
The run of commit cc6992c was made in a separate build folder on partition views of 23:37; the
run of 8be0309 in a fresh clone after the CI run. The two top runs differ by 1.2 ns on the link
pointers of sensor 0, whose link lies 1.8 mm from the merge: the path depends on where the
placer puts the link, which the next fix removes by registering the pop.

The partition run of commit 5479244, from the CI run in a fresh clone (21 min 19 s in all):
setup WNS +0.915 ns, TNS 0, hold -0.258 ns before the clock tree, 27,403 cells synthesized
(524,691 um2), utilization 56.21%.

The partition rows of commit f79fd15 on are its floorplan E1 of the congestion record, placed in
a separate worktree and taken on from the clock tree in the main build folder. The "trial" rows
are the top on the earlier partition's placement views, with the ECO round's first version. The
routed and ECO rows are sign-off runs (slack at slow and fast, both modes); the partition's
routed row and the top's ECO round 2 row come from runs with ``--only slack,clocks,electrical``.

The round 3 rows of commit 7fb0e1a are the whole sign-off runs of both levels. The "clean" row
is the top rebuilt from its floorplan on the partition's final views in a separate work tree of
the same commit, judged by a sign-off run of slack, clocks and electrical alone; its ``clk_core``
mean (5.371 ns) and skew (0.911 ns) miss the top's targets.

The rows of commit 1fdc2a5 come from one ``make signoff`` in a fresh clone. The clock tree and
global route rows are the flow's own figures after repair; the ECO round 3 row is the
partition's whole sign-off run (hold -0.025 ns at fast on one endpoint), and the top's row its
whole run, whose DRC deck found 12 TopVia2 spacing markers.

The rows of commits 691c6b9 to 8ef6a74 are the closure build of the RTL frozen at de85126, made
in work trees; the top's row is its whole sign-off run, on the partition of 691c6b9.

The rows of commit c89c41b are the clean ``make signoff`` of the closure flow; its routed row is
the extraction of the routed database before the ECO rounds, as the first round read it, and
the trial row the global route of the closure build's placement with the new clock tree steps.

The rows of commit ef27a73 are its clean ``make signoff``, read in the same way; the
partition's sign-off run fails on one pin's capacitance.

The rows of commit 892f5ad are its ``make signoff``, resumed on the build of 55312f1; the
partition's layout is that of 55312f1, and the top was built again on the new partition views.

The rows of commit b74be4d are its clean ``make signoff``, started at 8af3cd1; the ECO round 3
rows are the sign-off runs before the last-repair and upsizing stages.

The rows of commit 681ec7c are its clean ``make signoff``, started at f85322b; the be7ba17 row
is the partition's first sign-off run, and the d186ea3 row a trial of the last-repair stage.

The rows of commit 3377056 are its ``make signoff``, continued on the build of 681ec7c from the
partition's last-repair stage (commit 638533d); the 681ec7c row of the trial is that stage of
638533d on a copy of the 681ec7c build's third-round database.

The rows of commit d8df18a are its clean ``make signoff``, started at c89f6a1.

The rows of commits bf39cc5 and 36f03d8 are the ``make signoff`` of the mended p sorter,
started at bf39cc5 in a fresh clone and continued at 36f03d8 after the partition's third ECO
round had stopped; both sign-off runs were made on 469f5ab.

The status and target figures of each build and the freezes of the RTL are kept in the record
"Turbot-SHP build history" (``history.rst``).
