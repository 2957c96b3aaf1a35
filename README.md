# Turbot-SHP

Turbot-SHP is the double-sided strip hit pairer of a tracker concentrator chip in IHP SG13G2. It
takes the p-side and n-side cluster streams of four sensors, each on its own 100 MHz clock that
may stop, restart and be reset alone, pairs clusters that agree in time, charge and strip
overlap, and sends the pairs merged in time order to the uplink framer at one pair per core
cycle. The block has two levels: the sensor partition `shp_sensor` (three SRAMs, hardened once
and placed four times) and the top level `turbot_shp` (time merge, 1,024-record output buffer in
two SRAMs, register ring, counters, clock-loss watchdog and reset control).

![Routed top level: the four partitions along the south, the strip with the output-buffer SRAMs along the north](doc/figures/turbot_shp_routed.png)

The next table gives the targets against the clean `make signoff` of commit c89c41b (run record
[Clean make signoff of the closure flow](runs/2026-12-26-closure-signoff.rst)): a fresh clone of
commit 61a20f5, whose only later commits change `signoff/pending`. "Partition run" is its
`signoff run signoff/shp_sensor.toml -j 7 --record` and "top run" its `signoff run
signoff/turbot_shp.toml -j 8 --record`; the project's checks ran in the same build. The figures of earlier builds are
kept in [Turbot-SHP build history](runs/history.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Verdict of the sign-off command | SIGNOFF PASS | partition `SIGNOFF PASS shp_sensor: 29 passed`; top `SIGNOFF PASS turbot_shp: 30 passed` | partition run; top run |
| Release bars (`--release`) | SIGNOFF PASS | partition `SIGNOFF PASS shp_sensor: 30 passed`; top `SIGNOFF PASS turbot_shp: 31 passed` | `signoff run --release` at each level on the same build |
| Pairs issued per 1,000 core cycles, four sensors saturated | 990 or more | 995.3 | both runs (bench) |
| n clusters retired per 1,000 fe cycles, one sensor | 990 or more | 1000 | both runs (bench) |
| Cycles of an n cluster with 16 p clusters in range (`window`) | none set | 33 | both runs (bench) |
| Testbench items passing | all | 16 of 16 in the partition, 20 of 20 at the top | both runs (`bench`) |
| RTL bench from random starts (12 runs, seeds 1 to 3) | every run passes | 36 of 36 | `random-start` |
| Four-state netlist run, scan shift through every chain | pass | pass, pass at both levels | `xcheck`, `scan-sim` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 16 of 20 at each level | both runs (`mutants`); the cases of commit aad41db, which the run predates, catch 29 of 30 at the top |
| Coverage, lines / branches | 90% / 90% | partition 99.55% / 98.59%, top 99.35% / 98.68% | both runs (`coverage`) |
| Partition cells (synthesized) | 17,000 planned, 34,000 limit | 30,319 (29,230 logic cells, 8,449 registers) | partition run (`size`) |
| Top own cells (synthesized) | 11,000 planned, 22,000 limit | 9,141 (8,672 logic cells, 3,277 registers) | top run (`size`) |
| Partition utilization (specification's definition) | 56% +-1 | 55.99% | `check-floorplan` |
| Top strip band (routing demand) | 174 um derived | 180.0 um in a 550 um strip | `check-floorplan-top` |
| Die, partition / top | locked goals | 2,527,899 / 13,643,818 um2 | both runs (`goals`) |
| Partition setup WNS, func, slow / fast | 0 | +0.061 / +1.884 ns | partition run |
| Partition hold WNS, slow / fast | 0 | +0.201 / +0.043 ns | partition run |
| Partition `clk_fe` mean insertion / skew (slow) | 2.7 ns +-5% / 0.5 ns | 2.814 / 0.615 ns (skew missed) | partition run (`clock_arrival`, `clock_skew`) |
| Partition clock pin slew at typical | 150 ps | 138.63 ps | partition run |
| Partition electrical, DRC, LVS | pass, 0, clean | pass, 0, clean (105,876 instances) | partition run |
| Partition IR drop / power, workload | 1.5% / none set | 0.045% / 36.34 mW (19.21 mW clock network) | partition run |
| Top setup WNS, func, slow / fast | 0 | +0.042 / +3.182 ns | top run |
| Top hold WNS, slow / fast | 0 | +0.145 / +0.051 ns | top run |
| Top `clk_core` mean insertion / skew (slow) | 5.1 ns +-5% / 0.8 ns | 5.061 / 0.575 ns | top run |
| Top clock pin slew at typical | 150 ps | 87.18 ps | top run |
| Top DRC, LVS | 0, clean | 0 (862 rules), clean (159,324 instances) | top run |
| Top gate-level runs | every run, random and all-ones starts | 24 of 24 items | top run (`gatesim`) |
| Top IR drop / power, workload, partitions included | 1.5% / none set | 0.034% / 158.86 mW | top run |
| Flat timing across both levels | no miss | setup +0.051 ns, hold +0.043 ns; boundary hold at fast +0.211 ns in, +0.093 ns out | `flat-timing` |
| Recovery and removal at every asynchronous pin | every pin timed, no miss | pass; worst recovery +3.677 ns, removal +0.335 ns | `reset-timing` |
| Stop/restart of `clk_fe2` | three requirements | pass | `stop-restart-report` |
| Clock report (insertion, skew, tree slew, boundary window) | pass | fail: partition `clk_fe` skew 0.615 ns, 2 tree pins at 0.415 ns; top `clk_core` 5.053 / 0.671 ns and boundary window at fast (0.122 ns at most) pass | `clock-report` |
| TopMetal2 spacing, hand-off views | pass | pass (0 violations; 22 view files) | `check-tm2`, `views` |
| Top on the hand-off views against flat timing | 20 ps optimism at most | fail: into the partitions, setup 451 ps optimistic at slow, 211 ps at fast; within 9 ps elsewhere | `make views view-timing` of de42bd1 on copies of the build, run afterwards |
| CI | passes | 11 passed, 0 failed, 1,292 s on 8 CPUs for the benches | `bash .ci/run` in a fresh clone of commit de42bd1 with an empty HOME |

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the design review with its covering tests is in
[doc/design_review.rst](doc/design_review.rst). Chip integration reads the generated Turbot-SHP
integration notes ([doc/integration.rst](doc/integration.rst)).

## Status

Both levels read SIGNOFF PASS from the installed sign-off command, in one `make signoff` from a
fresh clone of commit c89c41b (run record "Clean make signoff of the closure flow"): `SIGNOFF
PASS shp_sensor: 29 passed` and `SIGNOFF PASS turbot_shp: 30 passed`. The `--release`
runs on the same build also read SIGNOFF PASS at both levels. The RTL is the one frozen at commit
de85126 (Turbot-SHP build history, section 1). The design is not closed against the
specification: the project's clock report fails on the partition's `clk_fe` tree, with 0.615 ns
of skew against 0.5 ns and two tree pins at 0.415 ns against 0.40 ns.

The flow of that run follows the review of the closure build (design review, section 4):
clock wires on Metal4 and Metal5, the clock tree judged and repaired at global route instead of
after routing, three fixed data-path ECO rounds with a final hold margin of 0.08 ns, matched
partition clock taps at the top, and a `make signoff` that runs work side by side and resumes
(run record "Clock tree judged and repaired at global route"). The partition's `clk_fe` tree
read 0.444 ns of skew at global route and 0.615 ns once routed and extracted. Two steps were
added to the flow after the run for that gap and for the two slow tree pins (a buffer beside a
clock gate with a slow output, a repeater round an SRAM); they have not been routed.

Closed in this run: function, throughput, mutants and coverage; the RTL bench from random starts,
the four-state run and the scan chains; setup, hold, clock pin slew, electrical, DRC, LVS, IR drop
and gate-level runs at both levels; the top's `clk_core` insertion and skew and the boundary
window at fast; flat timing, recovery and removal, stop and restart, the floorplan checks and
TopMetal2 spacing. The cause of the power rise since the clean sign-off of 1fdc2a5 is known (run
record "Workload power of the clean and closure builds").

### Open items

- Partition `clk_fe` skew: 0.615 ns against 0.5 ns at slow in the clean run (mean 2.814 ns, on
  target). Three attempts so far: the post-route trims of the closure build (0.770 to 0.926 ns),
  the repair at global route of this run (0.444 ns there, 0.615 ns extracted), and the gate
  buffers added since, which are not routed yet. The growth from the global route is at p sort
  stage entries 1 to 7, whose `sg13g2_slgcp_1` gates drive long wires. The sign-off command's
  `clocks` item does not bound this skew; `make clock-report` does.
- Two partition tree pins at 0.415 ns of slew at slow (the clock pins of entry 3's gate) against
  the clock report's 0.40 ns. At global route five relay inputs read 0.423 ns; the repeater step
  took them to 0.354 ns on the clean run's global route and has not been routed.
- The run's commit predates the top's per-corner SDC views, `make view-timing`, `make
  power-split` in `make signoff` and the generated integration notes. `make views view-timing`
  of commit de42bd1, run afterwards on copies of the clean build, fails on the paths into the
  partitions (the views read setup up to 451 ps better than flat timing at slow, 211 ps at fast)
  and agrees within 9 ps elsewhere. The integration notes were generated from the closure build
  of 691c6b9. The next clean run of the current commit covers both.
- The partition's Liberty view is written without the partition's derates and with setup and
  hold values that do not follow the slew at its pins, so the top timed on the views is
  optimistic on the paths into the partitions, by up to 536 ps at slow on the closure build
  (Turbot-SHP integration notes, section 8.3). `make view-timing` holds the views to flat timing
  within 20 ps and fails on them.
- The top's `fe` port budgets count from the partition's published `clk_fe` path, 0.109 ns ahead
  of the partition registers' own arrival on the closure build (0.077 ns of top wire, 0.032 ns
  from the SRAM clock pins in the Liberty path). Flat timing covers the paths; the budgets are
  pessimistic by that much.
- No release 1.0 is named. The release bars pass at both levels on the clean build, but the
  clock report's misses above stand with fewer than three routed attempts, and the views and
  integration notes of the hand-off were not made by that run.
- The bench's 12 runs take 44 to 70 s of simulation, against the plan's 40 s.
- The ring of a sorter stores no epoch bits. A stall of the pairer of about one epoch with
  clusters held stops the releases and then refuses clusters while the ring has room
  (specification section 10). The `epoch_limit` run fills the stages under it and checks the
  full counts against the model, outside CI (`make long-runs`). In a trial with a stall of 7
  epochs the pairer took no cluster for 55 us once the output returned, because the clusters
  still held lay more than half the 16-bit time range behind R, and the clusters sent then were
  counted as full. The specification gives no bound on that wait (run record "Tests for the
  surviving mutants", section 5).
- The ECO's per-corner scenes empty the list of referenced ports that the sign-off command's
  `at_mean_arrival` keeps before each mode's read, which relies on that procedure's internal
  state.
- The ECO's scan-port step counts an antenna diode as a second load, so a second round adds a
  second buffer to such a port. It is harmless and not fixed.
- Swapping root delay cells on the global route's parasitics misread the mean, so the global
  route takes whole cells out and the swaps stay in the first ECO round. In the clean run's
  partition that round found no swap that helped (mean 2.821 ns against 2.70 ns, within 5%).
- Surviving mutants that no run reaches are listed with their reasons in the run record "Tests
  for the surviving mutants". Partition mutant 15 can be reached only after a stall of more than
  6 epochs, whose outcome the model cannot judge, and is not caught.

## Test command

    bash .ci/run

It installs the distribution packages it uses, puts docutils into a virtual environment under
`build/` where the machine's Python lacks it, and runs `make ci` (`scripts/ci_checks.sh`). Four
lanes run side by side, each step with its own log: one sign-off run per level of the testbench,
mutants and coverage (`signoff run --only lock,design,bench,coverage,mutants`); the docutils
parse of every document and run record (`make check-docs`), the model's unit tests, the check
that the committed test cases are what the model generates, the Icarus 13 case and the
four-state simulation, the RTL bench's twelve runs from three random starts each
(`make random-start`), and the scan shift through every chain of the placed partition;
and the partition through global placement, its floorplan and scan-plan check, and the early
constraint sign-off of both levels. It ends with a line `N passed, N failed`.

`make long-runs` runs the cases that are too long for the sign-off bench (`epoch_limit`) on
the RTL testbench of the top level. It is not part of CI.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off), Yosys with its built-in `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog 13, KLayout, Python 3.11 with docutils and the IHP SG13G2 PDK at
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
| `scripts/` | CI checks and the project's own checks: floorplan, scan shift, four-state run, flat timing, reset timing, view timing, clock report, TopMetal2 spacing, stop/restart report, document parse; generators of the documents |
| `mk/` | make targets of those checks |
| `doc/` | specification, interface, design review, generated integration notes, outline, recovery/removal and stop/restart documents (`make docs`), figures |
| `runs/` | table of runs, records of the runs that decided something, and the build history |

`build/` holds every generated result and is not committed.

## Flow

`make signoff` takes both levels from the RTL to GDS, runs the sign-off command on each and then
the project's own checks. `FLOW_CPUS` take the flow and the top's sign-off run, and `SIDE_CPUS`
the work beside them: the RTL checks (`random-start`, `stop-restart-report`) and the top's
synthesis during the partition's build, the partition's sign-off run during the top's build,
and the layout checks (`check-floorplan`, `check-floorplan-top`, `scan-sim`, `xcheck`,
`flat-timing`, `reset-timing`, `clock-report`, `check-tm2`, `views`, `view-timing`) during the
top's sign-off run. `power-split` and the generated documents (`make docs`) come last. Each
level's sign-off run is held by the content of the committed files and of the level's layout,
so a stopped `make signoff` resumes at the first stage or run whose inputs changed. The phases'
end times go to `build/signoff/wall_times.txt`. `make views` writes the hand-off views under
`build/views/` (GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and the SDC of
each mode, the top's for each corner too, failing on a missing or empty one), and `make
view-timing` times the top on them against flat timing. The integration notes are written from
timing sessions on the final databases (`make doc-integration`).

The stages of a level are `synth`, `floorplan`, `place`, `cts`, `groute`, `route`, three ECO
rounds and `gds`. Clock wires are routed on Metal4 and Metal5 and estimated with those layers at
the clock tree stage. The `groute` stage judges and repairs the clock tree on the global route's
parasitics before detailed routing: strongest drivers and gate buffers for slow clock pins,
relays for far sinks, repeaters round the SRAMs, and in the partition buffers ahead of early
gates and fewer root delay cells (`flow/groute.tcl`, `flow/clock_trim.tcl`, specification
section 5.1). Its figures go to `build/<level>/5_1_groute_clocks.rpt`. After routing the tree is
only resized. The ECO rounds repair the data path on the sign-off command's extraction of the
round before: `5_2_eco` slew, capacitance and fanout, then setup (and the root delay swaps),
`5_3_eco` the same and hold to 0.05 ns, `5_4_eco` setup and hold to 0.08 ns (`flow/eco.tcl`).
The partition's timing views read the sign-off command's extraction of its final database, one
corner a session. Each stage reruns when the content of its inputs changes. `ABSTRACT_STAGE=4_cts`
gives the top preliminary partition views from the partition's clock tree stage.
