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

The RTL is frozen at commit de85126 (below), which moves the sort stage's valid bits onto the
free-running clock so that the top's gate-level runs from random starts leave reset clean. Each
sorter holds any 1,024 clusters, and an n cluster with more than `WINDOW_DEPTH` p clusters in
range gets every pair, taken in passes (the two open cases of the second review). The sort stage
compares each word a cycle before it places it, which met the partition's timing at global
route. Neither level is signed off yet.

The closure build of de85126 (run record
[runs/2026-12-26-closure-build.rst](runs/2026-12-26-closure-build.rst)) took both levels to GDS
in separate work trees with the flow changes for the clean sign-off's misses. It is not a
`make signoff` from a fresh clone; that run of the frozen RTL is still to be made. Its top,
built on the partition of commit 691c6b9, read `SIGNOFF FAIL turbot_shp (not signed off): 26
passed; failed: gatesim, drc, clocks, record; open: levels`. The three failed checks fail only
because their pending rows had nothing left under them: the gate-level runs pass from every
start, the DRC deck finds no TopVia2 marker, and clock pin slew is 98.2 ps against 150 ps. Those
rows are removed. `record` fails because the work-tree runs were not recorded. The top now
misses only `levels`, the partition's verdict. The partition's
run of 691c6b9 kept small misses (2 hold endpoints at -0.026 ns, 9 clock pins at 207 ps, one
SRAM address pin at 0.612 ns, one net at 320 fF). A fourth ECO round of the partition removed
them in a first version, which then left one tree buffer at 9 loads against a fanout limit of
8. Its version that splits such buffers (commit 8ef6a74) passes electrical and clock pin slew,
and misses hold at fast on 5 endpoints (-0.088 ns), behind the split's own twin buffer. That is
the partition's one pending item.

One `make signoff` in a fresh clone of commit 1fdc2a5, whose RTL is the previous freeze (commit
221dfac), took both
levels from the RTL to GDS at the new outline and through the sign-off command and the project's
checks (run record [runs/2026-12-26-signoff.rst](runs/2026-12-26-signoff.rst)). Its last five
checks were finished in the same clone the next day: the clock report fails on the partition's
`clk_fe` tree, and the stop/restart report failed to build its bench until its script was fixed
(commit 8c9f919). The partition
read `SIGNOFF FAIL shp_sensor (not signed off): 25 passed; failed: mutants, slack, clocks,
electrical`. Its mutant miss is that of the clone's older test cases: the cases of commit
b202772 catch 27 of 30 at each level on the same RTL. Its three physical misses are small and
listed in `signoff/pending`: clock pin slew on 90 pins of five sort stage entries, one hold
endpoint at fast (-0.025 ns) and two SRAM address pins over their slew limit. Its `clk_fe` tree
misses the specification's 2.7 ns +-5% and 0.5 ns (2.939 and 0.831 ns). The top read `SIGNOFF FAIL turbot_shp (not signed off): 25 passed; failed: mutants, gatesim,
drc, clocks, levels`. Its slack, electrical, `sdc`, LVS and IR drop pass, and its `clk_core`
tree meets its targets from the clean build (5.124 ns mean, 0.331 ns skew). It misses 12
TopVia2 spacing markers in its own grid at the south end of one channel, clock pin slew at
typical on 8 pins, and its gate-level runs from random starts, whose cause is found (open
items). Its mutant miss is again that of the older cases, and its `levels` check fails on
the partition's verdict. Every miss is in `signoff/pending`.

The next table gives the targets against the measured results. Each figure names the commit and
the run that produced it. "Sign-off run" figures come from the `make signoff` above: the
partition's `signoff run signoff/shp_sensor.toml -j 7 --record` and the top's
`signoff run signoff/turbot_shp.toml -j 7 --record` on the final databases, and the project's
checks on their netlists and extraction. "CI run" figures come from `bash .ci/run` in a fresh
clone of commit b202772.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Pairs issued per 1,000 core cycles, four sensors saturated | 990 or more | 995.3 | b202772, CI run (bench, both levels) |
| n clusters retired per 1,000 fe cycles, one sensor | 990 or more | 1000 | b202772, same run |
| Cycles of an n cluster with 16 p clusters in range (`window`) | none set | 33 | b202772, same run |
| Testbench runs passing, both levels | all | 12 of 12 runs at each level (20 of 20 items at the top, 16 of 16 in the partition) | b202772, same run; also both sign-off runs |
| Mutants caught, partition | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 | aad41db, `signoff run --only lock,design,bench,mutants,coverage` (run record "Tests for the surviving mutants") |
| Mutants caught, top | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 | aad41db, same run |
| Coverage, lines / branches | 90% / 90% | partition 99.54% / 98.58%, top 99.35% / 98.67% | cases of b202772 on the RTL of 221dfac, `signoff run --only lock,design,bench,mutants,coverage` at each level (runs/2026-12-26-sorter-mutants.rst); passes again in the CI run |
| Partition cells (synthesized) | 17,000 planned, 34,000 limit | 28,819 logic cells (29,920 with buffers and ties, 8,449 registers), 781,475 um2 | 1fdc2a5, partition sign-off run (`size`) |
| Top own cells (synthesized) | 11,000 planned, 22,000 limit | 9,141 (3,277 registers) | 7fb0e1a, top sign-off run (`size`); the top's RTL is unchanged |
| `WINDOW_DEPTH` | 8 to 24 | 8 | runs/2026-12-24-window-depth.rst |
| Partition utilization (specification's definition) | 56% | 55.87% on 1,230.72 x 2,054 um | b202772, CI run (`check_floorplan.py` on the placed partition) |
| Top strip band (routing demand) | 174 um derived | 181.4 um in a 550 um strip | bb9b8c4 settings, `check-floorplan-top` on a trial floorplan |
| Die | near 2:1 | 5,102.40 x 2,674 um, 13,643,818 um2 (ratio 1.91) | 1fdc2a5, top sign-off run (`placement`) |
| Partition setup WNS / TNS, func, slow / fast | 0 / 0 | +0.039 / +1.833 ns, TNS 0 (shift +8.958 / +10.133) | 1fdc2a5, partition sign-off run |
| Partition hold WNS, slow / fast | 0 | +0.129 / -0.025 ns (1 of 17,206 endpoints, pending) | 1fdc2a5, same run |
| Partition `clk_fe` mean insertion / skew (slow) | 2.7 ns +-5% / 0.5 ns | 2.939 / 0.831 ns (missed) | 1fdc2a5, same run |
| Partition clock-pin slew at typical | 150 ps | 430.7 ps on 90 of 8,449 pins (pending) | 1fdc2a5, same run |
| Partition electrical | no pin over | 2 SRAM address pins at 0.632 and 0.618 ns against 0.595 ns (pending) | 1fdc2a5, same run |
| Partition DRC / LVS | 0 / clean | 0 / clean (107,433 instances) | 1fdc2a5, same run |
| Partition IR drop, VDD / VSS | 1.5% | 0.057% / 0.037% | 1fdc2a5, same run |
| Partition power, workload | none set | 31.6 mW | 1fdc2a5, same run |
| Top setup WNS, func, slow / fast | 0 | +0.032 / +3.328 ns (shift +14.160 / +17.074) | 1fdc2a5, top sign-off run |
| Top hold WNS, slow / fast | 0 | +0.242 / +0.051 ns | 1fdc2a5, same run |
| Top `clk_core` mean insertion / skew (slow) | 5.1 ns +-5% / 0.8 ns | 5.124 / 0.331 ns | 1fdc2a5, same run |
| Top clock-pin slew at typical | 150 ps | 215.9 ps on 8 of 3,277 pins (pending) | 1fdc2a5, same run |
| Top DRC / LVS | 0 / clean | 12 TopVia2 spacing markers (pending) / clean (11 of 11 items) | 1fdc2a5, same run |
| Top IR drop, VDD / VSS | 1.5% | 0.030% / 0.039% | 1fdc2a5, same run |
| Top power, workload, partitions included | none set | 139.6 mW | 1fdc2a5, same run |
| Top gate-level simulation | every run, random and all-ones starts | fails all 24 items from random starts; all-ones runs pass (pending) | 1fdc2a5, same run |
| Top `sdc` check | passes | 25 of 25 items | 1fdc2a5, same run |
| Flat timing across both levels | no miss | setup +0.037 ns; hold -0.026 ns at fast on 4 endpoints (the partition's pending endpoint in each copy); boundary hold at fast +0.359 ns in, +0.079 ns out | 1fdc2a5, make signoff (`flat-timing`) |
| Reset timing (recovery/removal at every asynchronous pin) | every pin timed, no miss | pass; worst recovery +2.209 ns, removal +0.323 ns | 1fdc2a5, make signoff (`reset-timing`) |
| Floorplan checks, scan shift, four-state netlist run | pass | pass | 1fdc2a5, make signoff |
| Clock report (insertion, skew, tree slew, boundary window) | pass | fail: top `clk_core` 5.083 / 0.383 ns passes; partition `clk_fe` 2.939 / 0.831 ns, 21 tree pins over 0.40 ns at slow, boundary window 0.158 ns against 0.15 ns at fast on `u_sensor2` | 1fdc2a5, make signoff (`clock-report`, resumed the next day) |
| TopMetal2 spacing, hand-off views | pass | pass (0 violations; 22 view files) | 1fdc2a5, make signoff (`check-tm2`, `views`) |
| Stop/restart report | pass | failed to build in the clean run (no model of `sg13g2_mux4_1`); PASS with the script fixed in 8c9f919 on the same RTL | 1fdc2a5, make signoff (`stop-restart-report`); rerun in a copy of the clone |
| Generated documents | written | outline and recovery/removal written; stop/restart stopped on the missing report, then written from the rerun | 1fdc2a5, make signoff (`docs`) |
| Four-state run | no unknown | passes | b202772, CI run |
| RTL bench from random starts (12 runs, seeds 1 to 3) | every run passes | 36 of 36 (221dfac: 27 of 36 failed) | 42f561b, CI run |
| CI | passes | 10 passed, 0 failed, 2,264 s on 4 CPUs | f1a0bb5, `bash .ci/run` in a fresh clone with an empty HOME |

### Closure build

The next table gives the closure build's figures (run record
[runs/2026-12-26-closure-build.rst](runs/2026-12-26-closure-build.rst)). "Top run" is
`signoff run signoff/turbot_shp.toml -j 8` on the top built at commit 691c6b9, "partition run
691c6b9" the partition's whole run after three ECO rounds, and "partition round 4" the
`slack`, `clocks` and `electrical` items of runs on the fourth round (commit 76590cb, and
6ad4355 with the split).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Top setup WNS (registers / ports), slow | 0 | +0.306 / +0.080 ns (fast +3.346 ns) | 691c6b9, top run |
| Top hold WNS, slow / fast | 0 | +0.149 / +0.059 ns | 691c6b9, top run |
| Top clock pin slew at typical | 150 ps | 98.2 ps | 691c6b9, top run |
| Top `clk_core` mean insertion (slow) | 5.1 ns +-5% | 5.104 ns (port registers); 5.100 ns mean, 0.203 ns skew at the clock tree stage | 691c6b9, top run; flow report |
| Top gate-level runs | every run, random and all-ones starts | 24 of 24 items, each from three random starts and all ones | 691c6b9, top run |
| Top DRC / LVS | 0 / clean | 0 (862 rules) / clean (159,474 instances) | 691c6b9, top run |
| Top IR drop, VDD / VSS; power | 1.5% | 0.054% / 0.037%; 160.0 mW | 691c6b9, top run |
| Top mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | 691c6b9, top run |
| Partition setup / hold WNS, slow / fast | 0 | +0.099 / +1.604 ns; hold +0.246 / -0.026 ns (2 endpoints) | 691c6b9, partition run |
| Partition clock pin slew at typical | 150 ps | 206.86 ps on 9 pins | 691c6b9, partition run |
| Partition electrical | no pin over | 1 SRAM address pin 0.612 ns (0.5952), 1 net 319.7 fF (300) | 691c6b9, partition run |
| Partition DRC / LVS / IR drop / power | 0 / clean / 1.5% | 0 / clean (105,802 instances) / 0.041% / 36.5 mW | 691c6b9, partition run |
| Partition `clk_fe` mean / skew (slow) | 2.7 ns +-5% / 0.5 ns | 2.743 / 0.770 ns (missed) | 691c6b9, `scripts/clock_report.tcl` session on the final netlist and SPEF |
| Partition after round 4 | no miss | hold +0.007 ns at fast; clock pin slew and electrical slew and capacitance pass; one clock buffer at 9 loads (limit 8) | 76590cb, partition round 4 |
| Flat timing, top and partitions of 691c6b9 | no miss | setup +0.099 ns; hold -0.026 ns at fast on 8 endpoints (the partition's 2 in each copy); boundary hold at fast +0.254 ns in, +0.111 ns out | 691c6b9, `make flat-timing` in the work tree |
| Clock report, same build | pass | fail: partition `clk_fe` skew 0.770 ns and 18 relay inputs over 0.40 ns at slow; top `clk_core` 5.083 / 0.348 ns and boundary window at fast (0.109 ns) pass | 691c6b9, `make clock-report` in the work tree |
| Partition after round 4 with the split | no miss | electrical and clock pin slew pass; setup +0.120 / +1.600 ns; hold -0.088 ns at fast on 5 endpoints (pending); DRC 0, LVS clean (105,796 instances), gate-level runs and mutants pass, 36.55 mW | 8ef6a74, whole partition run |
| Partition `clk_fe` mean / skew (slow) after round 4 | 2.7 ns +-5% / 0.5 ns | 2.744 / 0.926 ns (missed) | 8ef6a74, `scripts/clock_report.tcl` session |

### RTL freeze

The RTL is frozen at commit de85126: `rtl/` has not changed since. That commit changed one
register group from 221dfac, the freeze of the clean sign-off. Each sort stage entry's
`stage_valid` bit is clocked by `clk_fe` with the entry's enable instead of through the entry's
clock gate (specification section 2.1), so it takes the reset level at the clock edges during
reset. From random starts the RTL bench of 221dfac failed 27 of 36 runs and that of de85126
passes 36 of 36 (`make random-start`, now in CI). The mutants and coverage of de85126 are those
of 221dfac: 27 of 30 and 16 of 20 at each level, lines / branches 99.55% / 98.59% in the
partition and 99.35% / 98.68% at the top (`signoff run --only lock,design,bench,mutants,coverage`
at each level, and the CI run of 42f561b).

The freeze before, at commit 221dfac, is the one the clean sign-off was built from. The first freeze (commit 9a71664) was reopened for the two open cases of the
second review. The sorters and the pairer were changed for them (commit ae71c1a), and the sort
stage's compares were then moved a cycle ahead of the placing cycle (commit 9df1dc7, taken back
in 1300e43 and restored in 221dfac), because the partition built at the new outline missed
setup at global route by 3.1 ns on the insertion path. With it global route met setup after
repair (+0.009 ns, clean build of 1fdc2a5). The change is cycle for cycle equal at the
sorter's ports to the one before (200 random sessions of the unit testbench), adds 3% of
partition area, and widened the partition to 1,230.72 um for 56%. Its new mutants are reached
by the cases of commit b202772, with no change of the RTL.

## Open items

The sign-off command's own rows are in `signoff/pending`.

- No `make signoff` from a fresh clone of the RTL frozen at de85126 has been made. The closure
  build was made in work trees, with the first two ECO rounds' stamps carried over by hand
  across fixes that touch only the later rounds (run record).
- Partition hold at fast: -0.088 ns on 5 endpoints after the fourth round of commit 8ef6a74
  (pending). The round's split of a clock buffer that the relays had taken to 9 loads put a twin
  buffer on 346.6 fF of wire (0.319 ns), which the round's hold repair timed only on estimated
  wires. Each round so far has closed the misses it was given and opened a few of its own
  (run record, sections 1 and 2); the clock steps that change a tree after routing are the
  source. A plain fifth round, run by hand as a trial, left one endpoint at -0.001 ns with
  clocks and electrical passing, and a sixth left another at -0.011 ns (run record, section
  2.1): each round's incremental routing moves some path by more than the 0.05 ns hold margin.
  The flow has no such rounds yet.
- Partition `clk_fe` skew: 0.770 ns against 0.5 ns at slow after three rounds and 0.926 ns after
  four, with the mean on target (2.743 ns).
  The late end is 156 flip-flops of p sort stage entries 0 to 2 and 12 to 18, which the placer
  spread up to 570 um from their leaf buffers. The sign-off command's `clocks` check does not
  hold this skew; `make clock-report` does. A placement that keeps each entry's flip-flops
  together is the likely fix and has not been tried.
- The top of the closure build was built on the partition of 691c6b9, not on the fourth round's.
- The clean sign-off's clock report found the boundary window at fast 8 ps over the
  specification's 0.15 ns on one partition (`cfg_addr[2]` of `u_sensor2`); the closure build's
  top meets it (0.109 ns at most), which no flow change aimed at, so it may come back.
- The relay buffers' inputs hang on up to 570 um of leaf-input wire and read up to 0.579 ns of
  slew at slow, over the clock report's 0.40 ns (not a sign-off limit).
- The top cannot be signed off while the partition's run fails (`levels`).
- The bench's 12 runs take 59 to 70 s of simulation at the top in these runs, against the
  plan's 40 s; the sign-off command notes that this slows its gate-level and mutant runs.
- The ring of a sorter stores no epoch bits. A stall of the pairer of about one epoch with
  clusters held stops the releases and then refuses clusters while the ring has room
  (specification section 10). The `epoch_limit` run fills the stages under it and checks the
  full counts against the model, outside CI (`make long-runs`). In a trial with a stall of 7
  epochs the pairer took no cluster for 55 us once the output returned, because the clusters
  still held lay more than half the 16-bit time range behind R, and the clusters sent then were
  counted as full. The specification gives no bound on that wait (run record "Tests for the
  surviving mutants", section 5).
- The hand-off SDC views are now resolved on the final layout (commit 501549f), but the top's
  `fe` and `clk_fe` scan port delays still carry the partition's slow latency as a number, so
  those views are right at slow only (doc/integration.rst, section 8). The views of the clean
  sign-off were written by the copy rule of commit 1fdc2a5.
- The ECO's per-corner scenes empty the list of referenced ports that the sign-off command's
  `at_mean_arrival` keeps before each mode's read, which relies on that procedure's internal
  state.
- The ECO round's scan-port step counts an antenna diode as a second load, so a second round
  adds a second buffer to such a port. It is harmless and not fixed.
- CI took 1,654 s on 7 CPUs shared with a physical build (run of b202772); on 15 CPUs it took
  1,045 s (commit 10537f8).
- Surviving mutants that no run reaches are listed with their reasons in the run record
  "Tests for the surviving mutants". Partition mutant 15 can be reached only after a stall of
  more than 6 epochs, whose outcome the model cannot judge, and is not caught.

## Test command

    bash .ci/run

It installs the distribution packages it uses and runs `make ci` (`scripts/ci_checks.sh`). Four
lanes run side by side, each step with its own log: one sign-off run per level of the testbench,
mutants and coverage (`signoff run --only lock,design,bench,coverage,mutants`); the model's unit
tests, the check that the committed test cases are what the model generates, the Icarus 13 case
and the four-state simulation, the RTL bench's twelve runs from three random starts each
(`make random-start`), and the scan shift through every chain of the placed partition;
and the partition through global placement, its floorplan and scan-plan check, and the early
constraint sign-off of both levels. It ends with a line `N passed, N failed`.

`make long-runs` runs the cases that are too long for the sign-off bench (`epoch_limit`) on
the RTL testbench of the top level. It is not part of CI.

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

`make signoff` takes both levels from the RTL to GDS, runs the sign-off command on each (the
partition's run beside the top's build, on `PART_SIGNOFF_CPUS`), and then
the project's own checks (`check-floorplan`, `check-floorplan-top`, `scan-sim`, `xcheck`,
`random-start`, `flat-timing`, `reset-timing`, `clock-report`, `check-tm2`, `stop-restart-report`), writes the
hand-off views under `build/views/` (`make views`: GDS, LEF, Liberty at three corners, netlist,
SPEF at three corners and the SDC of each mode, failing on a missing or empty one) and the
generated documents (`make docs`). The stages of a level are `synth`, `floorplan`, `place`,
`cts`, `route`, the ECO rounds and `gds`. Each ECO round is a timing, electrical and antenna
repair on the routed database, on the sign-off command's own extraction of the round before
(`5_2_eco`, `5_3_eco`, `5_4_eco`, and the partition's `5_5_eco`), and the final views take the
last one. The third round adds the partition's clock tree trims and slew buffers, the top's
placement of the partitions' clock pins against their link flops, and at both levels the clock
pin slew steps; the partition's fourth round repeats the slew, capacitance, clock pin and hold
repairs without trimming the tree (`flow/clock_trim.tcl`, `flow/eco.tcl`, specification
section 5.1). The partition's
timing views read the sign-off command's extraction of its final database, one corner a session.
Each stage reruns when the content of its inputs changes, the ECO rounds included.
`ABSTRACT_STAGE=4_cts` gives the top preliminary partition views from the partition's clock tree
stage.
