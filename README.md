# Turbot-SHP

Turbot-SHP is the double-sided strip hit pairer of a tracker concentrator chip in IHP SG13G2. It
takes the p-side and n-side cluster streams of four sensors, each on its own 100 MHz clock that
may stop, restart and be reset alone, pairs clusters that agree in time, charge and strip
overlap, and sends the pairs merged in time order to the uplink framer at one pair per core
cycle. The block has two levels: the sensor partition `shp_sensor` (three SRAMs, hardened once
and placed four times) and the top level `turbot_shp` (time merge, 1,024-record output buffer in
two SRAMs, register ring, counters, clock-loss watchdog and reset control).

![Routed top level: the four partitions along the south, the strip with the output-buffer SRAMs along the north](doc/figures/turbot_shp_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the design review with its covering tests is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The second full pass is under way. The sorters and the pairer were changed so that a sorter
holds any 1,024 clusters and an n cluster with more than `WINDOW_DEPTH` p clusters in range gets
every pair (the two open cases of the second review). The change was reviewed before its RTL,
and its RTL, reference model and bench runs are in and pass in CI at both levels. The
partition's outline and the top strip were derived again from the new RTL. The RTL is not yet
frozen again: the partition's first physical build showed the sort stage's insertion path
3.1 ns short at global route (below).

Neither level has been routed since the change. The physical figures below therefore come from
the layouts of commit 7fb0e1a, on the RTL before the change, with the old outline of
4,572.48 x 2,424 um: there the partition read `SIGNOFF PASS shp_sensor: 29 passed` and the top
`SIGNOFF OPEN turbot_shp: 29 passed; open: sdc`. The top's `sdc` check now passes (25 of 25 items
on those layouts, commit bd4cc2b), because the port budgets of the sensor inputs and the
partitions' clk_fe scan ports are given at the top's pins. The clean `make signoff` of the frozen
commit, which takes both levels to GDS at the new outline, is the next step and has not been run.

The next table gives the targets against the measured results. Each figure names the commit and
the run that produced it. "CI run" figures come from `bash .ci/run` in a fresh clone of commit 6c6394c, whose RTL is that
of ae71c1a. "Sign-off
run" figures come from `signoff run` on the final database with extracted parasitics: the
partition's `signoff run signoff/shp_sensor.toml -j 4 --record` and the top's
`signoff run signoff/turbot_shp.toml -j 9 --record`, both whole runs on the final databases of
commit 7fb0e1a; the project's scripts ran on those runs' netlists and SPEF.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Pairs issued per 1,000 core cycles, four sensors saturated | 990 or more | 995.3 | 6c6394c, CI run (bench, both levels) |
| n clusters retired per 1,000 fe cycles, one sensor | 990 or more | 1000 | 6c6394c, same run |
| Cycles of an n cluster with 16 p clusters in range (`window`) | none set | 33 | 6c6394c, same run |
| Testbench runs passing, both levels | all | 12 of 12 runs at each level (20 of 20 items at the top, 16 of 16 in the partition) | 6c6394c, same run |
| Mutants caught, partition | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | 6c6394c, CI run |
| Mutants caught, top | 26 of 30, 14 of 20 control | 27 of 30, 14 of 20 | 6c6394c, CI run |
| Coverage, lines / branches | 90% / 90% | partition 99.53% / 98.22%, top 99.34% / 98.44% | RTL of bb9b8c4 with the cases of 6c6394c, `signoff run --only lock,design,bench,coverage,mutants` at each level; passes again in the CI run of 6c6394c |
| Partition cells (synthesized) | 17,000 planned, 34,000 limit | 28,668 (8,259 registers), 758,672 um2 | ae71c1a, `make synth-shp_sensor` |
| Top own cells (synthesized) | 11,000 planned, 22,000 limit | 9,141 (3,277 registers) | 7fb0e1a, top sign-off run (`size`); the top's RTL is unchanged |
| `WINDOW_DEPTH` | 8 to 24 | 8 | runs/2026-12-24-window-depth.rst |
| Partition utilization (specification's definition) | 56% | 55.79% on 1,213.92 x 2,054 um | bb9b8c4, CI run (`check_floorplan.py` on the placed partition) |
| Top strip band (routing demand) | 174 um derived | 181.4 um in a 550 um strip | bb9b8c4 settings, `check-floorplan-top` on a trial floorplan |
| Die | near 2:1 | 5,035.20 x 2,674 um, 13,464,125 um2 (ratio 1.88), derived; not yet built | bb9b8c4, specification section 7 |
| Partition global-route overflow at the new outline | 0 | 0 tiles (1,211.52 um wide trial) | ae71c1a, trial placement and global route |
| Top strip global-route overflow | 0 | 0 tiles (545 um strip trial) | c0d8db4, trial placement and global route |
| Top `sdc` check (port budgets) | passes | 25 of 25 items | bd4cc2b, `signoff run --only sdc` on the layouts of 7fb0e1a; early run of bb9b8c4 in CI |
| Partition setup WNS / TNS, func, slow / fast | 0 / 0 | +0.234 / +1.754 ns, TNS 0 (shift +8.710 / +10.054) | 7fb0e1a (old RTL), partition sign-off run |
| Partition hold WNS, slow / fast | 0 | +0.193 / +0.051 ns (both modes) | 7fb0e1a (old RTL), same run |
| Partition `clk_fe` mean insertion / skew (slow) | 2.7 ns +-5% / 0.5 ns | 2.718 / 0.454 ns | 7fb0e1a (old RTL), same run |
| Partition clock-pin slew at typical | 150 ps | 64.4 ps | 7fb0e1a (old RTL), same run |
| Partition DRC / LVS | 0 / clean | 0 / clean (78,132 instances) | 7fb0e1a (old RTL), same run |
| Partition IR drop, VDD / VSS | 1.5% | 0.069% / 0.057% | 7fb0e1a (old RTL), same run |
| Top setup WNS, func, slow / fast | 0 | +0.076 / +3.301 ns | 7fb0e1a (old RTL), top sign-off run |
| Top hold WNS, slow / fast | 0 | +0.163 / +0.029 ns | 7fb0e1a (old RTL), same run |
| Top `clk_core` mean insertion / skew (slow) | 5.1 ns +-5% / 0.8 ns | 5.262 / 0.788 ns | 7fb0e1a (old RTL), same run |
| Top DRC / LVS | 0 / clean | 0 / clean (11 of 11 items) | 7fb0e1a (old RTL), same run |
| Top IR drop, VDD / VSS | 1.5% | 0.049% / 0.032% | 7fb0e1a (old RTL), same run |
| Flat timing, reset timing, clock report, scan shift, TopMetal2 spacing | no miss | all pass | 7fb0e1a (old RTL), `make -k` of the project's checks |
| Stop/restart of `clk_fe2` | the three requirements | all three pass (doc/stop_restart.rst) | c0d8db4, `make stop-restart-report` |
| Four-state run | no unknown | passes (192 pairs) | 6c6394c, CI run |
| CI | passes | 9 passed, 0 failed, 1,543 s on 9 CPUs (the same lanes on the old RTL took 1,352 s on 6 CPUs, against 2,347 s before) | 6c6394c, `bash .ci/run` in a fresh clone |

The top's `clk_core` tree now has a designed structure (`flow/clock_tree.tcl`: root delay, a
balanced trunk with a node above each partition, taps for the partition pins and the logic
band), so that a clean build meets its targets without leaf-by-leaf repair. A clean top build
from the floorplan on the partition views of commit 7fb0e1a gave 5.165 ns of mean insertion
and 0.522 ns of skew at slow (targets 5.1 ns +-5% and 0.8 ns), against 5.371 and 0.911 ns
before, with slack and clocks passing and the project's clock report passing (branch
`clock-tree`, commit 4297c1a, `signoff run --only slack,clocks,electrical`; run record
[runs/2026-12-25-top-clock-tree.rst](runs/2026-12-25-top-clock-tree.rst)). Its electrical check
failed on two items, both fixed in the scripts since and not yet rerun.

### RTL freeze

The first freeze (commit 9a71664) was reopened for the two open cases of the second review. The
changed RTL (commit ae71c1a, unchanged since) passes the bench, mutants and coverage at both
levels, but it is not frozen, because timing asks for one more change. The partition built at
the new outline from commit bec8c07 (a separate worktree, 5 CPUs) met setup at its clock-tree
stage (+0.010 ns on the placement estimate), but at global route its repair met 2,791 failing
endpoints, -3.118 ns worst, on the sort stage's insertion path (12-bit compares against every
held entry, then the entries' selects and clock-gate enables), and the incremental global
route then stopped (GRT-0228). A sorter that compares one cycle earlier and registers its
release decision, cycle for cycle equal at its ports to the one on main (200 random sessions
compared cycle by cycle), gave -0.929 ns at global route before any repair, with no clock-gate
enable failing. It adds 3% of partition area (29,920 cells, 781,475 um2), so the outline must be
derived again with it. With it and the partition widened to 1,230.72 um for it (55.87% placed),
the CI run of commit 9df1dc7 in a fresh clone passed every step but the mutant runs: the new
logic draws new mutants that the cases do not reach (25 of 30 at each level, against 26;
survivors in the release decision, the span and marker logic and the registered compares). The
change was therefore taken back on main (commit 1300e43) and stays on branch `sorter3` until
cases reach those mutants.

## Open items

The items below are open. The sign-off command's own rows are in `signoff/pending`, which is
empty at this commit.

- The sort stage's insertion path (see RTL freeze): the timing change of the sorter (branch
  `sorter3`), cases that reach its new mutants, the outline derived again with it (1,230.72 um
  wide, 55.87% in the CI run of 9df1dc7; die 5,102.40 x 2,674 um, 13,643,818 um2) and the freeze.
- The clean `make signoff` of the frozen commit, which takes both levels to GDS at the new
  outline and through the sign-off command and the project's checks, has not been run. Every
  physical figure above is from the old RTL and outline.
- The bench's 12 runs take about 45 s of simulation at the top (`rtl_simulation_s` 44.9),
  against the plan's 40 s; about a third of it is the counter reads at the end of each run.
- Surviving mutants that the cases do not reach are listed in the sign-off runs' mutant notes;
  the top's control bar is met exactly (14 of 20).
- The partition's `clk_fe` insertion and skew from a clean build: the old partition met them
  only through its third ECO round (`flow/clock_trim.tcl`); whether the new, taller partition
  meets them from a clean build is not known.
- The partition's placed utilization depends slightly on the thread count (55.79% in CI,
  56.15% projected to 55.99% from the trial), inside 56 +- 1%.
- The ring of a sorter stores no epoch bits. A stall of the pairer of about one epoch with
  clusters held stops the releases and then refuses clusters while the ring has room
  (specification section 10). No bench run reaches it.
- The hand-off SDC views are copies of the committed SDC, which source the sign-off command's
  `sdc.tcl` and read the partition's Liberty from `build/`; chip integration needs them resolved.
- The ECO's two-corner session now reads the constraints once per corner (one timing scene per
  corner). That fix clears the -0.295 ns that the old session chased on `scan_out[10]`, but no
  layout has been rebuilt with it. It empties the list of referenced ports that the sign-off
  command's `at_mean_arrival` keeps before each mode's read, which relies on that procedure's
  internal state.
- The ECO round's scan-port step counts an antenna diode as a second load, so a second round
  adds a second buffer to such a port. It is harmless and not fixed.
- CI takes about 26 minutes on 9 CPUs against an aim of 20 (run of 6c6394c); the top's mutant
  run (1,539 s) is its critical path.

## Test command

    bash .ci/run

It installs the distribution packages it uses and runs `make ci` (`scripts/ci_checks.sh`). Four
lanes run side by side, each step with its own log: one sign-off run per level of the testbench,
mutants and coverage (`signoff run --only lock,design,bench,coverage,mutants`); the model's unit
tests, the check that the committed test cases are what the model generates, the Icarus 13 case
and the four-state simulation, and the scan shift through every chain of the placed partition;
and the partition through global placement, its floorplan and scan-plan check, and the early
constraint sign-off of both levels. It ends with a line `N passed, N failed`.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off), Yosys with its built-in `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog 13, KLayout, Python 3.11 and the IHP SG13G2 PDK at
`$PDK_ROOT/ihp-sg13g2`. The four-state run needs Icarus 13, because Icarus 12 leaves the delayed
nets of the `$setuphold` checks in the PDK's clock gate model undriven, which holds every gated
clock at x (`tests/cases/icarus12`, run by `make icarus-case`). The flow reads the platform files
of `$FLOW_HOME/platforms/ihp-sg13g2` where they lie.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, serving both levels |
| `model/` | Python reference model and test-case generator (`make cases`) |
| `tests/cases/` | generated test cases, committed with their generator |
| `tests/model/` | unit tests of the model |
| `sdc/` | constraints per level and mode |
| `flow/` | Yosys and OpenROAD stages, OpenDB scripts, per-level settings |
| `signoff/` | sign-off configurations, locked limits and pending rows |
| `scripts/` | CI checks and the project's own checks: floorplan, scan shift, four-state run, flat timing, reset timing, clock report, TopMetal2 spacing, stop/restart report |
| `mk/` | make targets of those checks |
| `doc/` | specification, interface, design review, integration notes, generated outline, recovery/removal and stop/restart documents (`make docs`), figures |
| `runs/` | table of runs and records of the runs that decided something |

`build/` holds every generated result and is not committed.

## Flow

`make signoff` takes both levels from the RTL to GDS, runs the sign-off command on each, and then
the project's own checks (`check-floorplan`, `check-floorplan-top`, `scan-sim`, `xcheck`,
`flat-timing`, `reset-timing`, `clock-report`, `check-tm2`, `stop-restart-report`), writes the
hand-off views under `build/views/` (`make views`: GDS, LEF, Liberty at three corners, netlist,
SPEF at three corners and the SDC of each mode, failing on a missing or empty one) and the
generated documents (`make docs`). The stages of a level are `synth`, `floorplan`, `place`,
`cts`, `route`, the ECO rounds and `gds`. Each ECO round is a timing, electrical and antenna
repair on the routed database, on the sign-off command's own extraction of the round before
(`5_2_eco`, `5_3_eco`, `5_4_eco`), and the final views take the last one. The third round adds
the partition's clock tree trims and slew buffers and the top's placement of the partitions'
clock pins against their link flops (`flow/clock_trim.tcl`, `flow/eco.tcl`). The partition's
timing views read the sign-off command's extraction of its final database, one corner a session.
Each stage reruns when the content of its inputs changes, the ECO rounds included.
`ABSTRACT_STAGE=4_cts` gives the top preliminary partition views from the partition's clock tree
stage.
