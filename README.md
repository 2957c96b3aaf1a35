# Turbot-SHP

Turbot-SHP is the double-sided strip hit pairer of a tracker concentrator chip in IHP SG13G2. It
takes the p-side and n-side cluster streams of four sensors, each on its own 100 MHz clock that
may stop, restart and be reset alone, pairs clusters that agree in time, charge and strip
overlap, and sends the pairs merged in time order to the uplink framer at one pair per core
cycle. The block has two levels: the sensor partition `shp_sensor` (three SRAMs, hardened once
and placed four times) and the top level `turbot_shp` (time merge, 1,024-record output buffer in
two SRAMs, register ring, counters, clock-loss watchdog and reset control).

![Routed top level: the four partitions along the south, the strip with the output-buffer SRAMs along the north](doc/figures/turbot_shp_routed.png)

The next table gives the targets against the clean `make signoff` of commit ef27a73 (run record
[Clean make signoff of ef27a73](runs/2026-12-27-clean-signoff.rst)): a fresh clone started at
commit 76d53be and brought forward to ef27a73 before any stage whose inputs that changes had
run. "Partition run" is its `signoff run signoff/shp_sensor.toml -j 7 --record` and "top run"
its `signoff run signoff/turbot_shp.toml -j 8 --record`; the project's checks ran in the same
build. The last build in which both levels read SIGNOFF PASS is the clean `make signoff` of
commit c89c41b (run record [Clean make signoff of the closure flow](runs/2026-12-26-closure-signoff.rst));
the figures of that and earlier builds are kept in [Turbot-SHP build history](runs/history.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Verdict of the sign-off command | SIGNOFF PASS | partition `SIGNOFF FAIL shp_sensor: 28 passed; failed: electrical`; top `SIGNOFF FAIL turbot_shp: 29 passed; failed: levels` | partition run; top run |
| Release bars (`--release`) | SIGNOFF PASS | not run: the partition is not signed off | none |
| Pairs issued per 1,000 core cycles, four sensors saturated | 990 or more | 995.3 | both runs (bench) |
| n clusters retired per 1,000 fe cycles, one sensor | 990 or more | 1000 | both runs (bench) |
| Cycles of an n cluster with 16 p clusters in range (`window`) | none set | 33 | both runs (bench) |
| Testbench items passing | all | 16 of 16 in the partition, 20 of 20 at the top | both runs (`bench`) |
| RTL bench from random starts (12 runs, seeds 1 to 3) | every run passes | 36 of 36 | `random-start` |
| Four-state netlist run, scan shift through every chain | pass | pass, pass at both levels | `xcheck`, `scan-sim` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | partition 27 of 30 / 16 of 20, top 29 of 30 / 16 of 20 | both runs (`mutants`) |
| Coverage, lines / branches | 90% / 90% | partition 99.55% / 98.59%, top 99.35% / 98.68% | both runs (`coverage`) |
| Partition cells (synthesized) | 17,000 planned, 34,000 limit | 30,319 (29,230 logic cells, 8,449 registers) | partition run (`size`) |
| Top own cells (synthesized) | 11,000 planned, 22,000 limit | 9,141 (8,672 logic cells, 3,277 registers) | top run (`size`) |
| Partition utilization (specification's definition) | 56% +-1 | 55.99% | `check-floorplan` |
| Top strip band (routing demand) | 174 um derived | 180.0 um in a 550 um strip | `check-floorplan-top` |
| Die, partition / top | locked goals | 2,527,899 / 13,643,818 um2 | both runs (`goals`) |
| Partition setup WNS, func, slow / fast | 0 | +0.129 / +1.810 ns | partition run |
| Partition hold WNS, slow / fast | 0 | +0.201 / +0.051 ns | partition run |
| Partition `clk_fe` mean insertion / skew (slow) | 2.7 ns +-5% / 0.5 ns | 2.755 / 0.513 ns (skew missed) | partition run (`clock_arrival`, `clock_skew`) |
| Partition clock pin slew at typical | 150 ps | 128.88 ps | partition run |
| Partition electrical | pass | fail: `place12331/X` 311.7 fF against 300 fF at slow | partition run (`electrical`) |
| Partition DRC, LVS | 0, clean | 0, clean | partition run |
| Partition IR drop / power, workload | 1.5% / none set | 0.045% / 35.53 mW (18.40 mW clock network) | partition run |
| Top setup WNS, func, slow / fast | 0 | +0.124 / +3.281 ns | top run |
| Top hold WNS, slow / fast | 0 | +0.216 / +0.051 ns | top run |
| Top `clk_core` mean insertion / skew (slow) | 5.1 ns +-5% / 0.8 ns | 5.129 / 0.337 ns | top run |
| Top clock pin slew at typical | 150 ps | 86.45 ps | top run |
| Top electrical, DRC, LVS | pass, 0, clean | pass, 0, clean | top run |
| Top gate-level runs | every run, random and all-ones starts | 24 of 24 items | top run (`gatesim`) |
| Top IR drop / power, workload, partitions included | 1.5% / none set | 0.042% / 156.04 mW | top run |
| Flat timing across both levels | no miss | setup +0.129 ns, hold +0.051 ns; boundary hold at fast +0.172 ns in, +0.162 ns out | `flat-timing` |
| Recovery and removal at every asynchronous pin | every pin timed, no miss | pass; worst recovery +3.550 ns, removal +0.350 ns | `reset-timing` |
| Stop/restart of `clk_fe2` | three requirements | pass | `stop-restart-report` |
| Clock report (insertion, skew, tree slew, boundary window) | pass | fail: partition `clk_fe` skew 0.513 ns; every tree pin within 0.40 ns (0.397 ns); top `clk_core` 5.139 / 0.373 ns and boundary window at fast (0.097 ns at most) pass | `clock-report` |
| TopMetal2 spacing | pass | pass (0 violations) | `check-tm2` |
| Hand-off views | every view written | pass: 26 files (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC of each mode, the top's for each corner) | `views` |
| Top on the hand-off views against flat timing | 20 ps optimism at most | pass: worst slack of each group within 17.4 ps at every mode and corner; 70 top hold endpoints up to 77 ps optimistic (outputs' clock-to-output is the latest path) | `view-timing` |
| CI | passes | 11 passed, 0 failed, 1,349 s on 8 CPUs (commit d471379, the last commit with code; later commits change documents only) | `bash .ci/run` in a fresh clone with an empty HOME |

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the design review with its covering tests is in
[doc/design_review.rst](doc/design_review.rst). Chip integration reads the generated Turbot-SHP
integration notes ([doc/integration.rst](doc/integration.rst)).

## Status

A clean `make signoff` of commit 55312f1 (the partition ECO rounds' clock skew step) had not
ended when this README was last written. Its partition sign-off run reads `SIGNOFF PASS
shp_sensor: 29 passed` (`clk_fe` skew 0.4955 ns against 0.5, worst capacitance 298.2 fF against
300), and the partition's `--release` run on the same build `SIGNOFF PASS shp_sensor: 30 passed`
(run record "Clean make signoff of 55312f1"). The top's runs and the project's checks on that
build were still running; the table above and the text below are those of the clean run of
ef27a73.

The design is not signed off. In the clean `make signoff` of commit ef27a73 (run record "Clean
make signoff of ef27a73") the partition's sign-off run fails on one pin: a placement buffer
(`place12331`, `sg13g2_buf_1` driving 473 um) at 311.7 fF against 300 fF, which the second ECO
round's incremental route took over its limit and the last round, having no design step, left.
The top passes every item of its run but `levels`, which reads the partition's verdict. Commit
d471379 gives the last ECO round the design step; a trial of that round on a copy of the run's
database buffered the net (run record, section 7), but no `make signoff` has run it. No release
is named. The RTL is the one frozen at commit de85126 (Turbot-SHP build history, section 1).

The partition's `clk_fe` skew is 0.513 ns against 0.5 ns, the third routed attempt's figure, so
it stands missed under the three-attempts rule: the post-route trims of the closure build (0.770
to 0.926 ns), the repair at global route (0.615 ns, clean run of c89c41b) and the gate buffers
and repeaters of this run (0.359 ns at global route, 0.531 ns routed before the ECO rounds,
0.513 ns at sign-off). The sign-off command's `clocks` item passes; the specification's bound
over all flip-flops is held by the project's clock report, so no pending row applies.

Closed in this run: function, throughput, mutants and coverage; the RTL bench from random starts,
the four-state run and the scan chains; setup, hold, clock pin slew, DRC, LVS, IR drop and
gate-level runs at both levels; electrical at the top; the partition's tree slew (every tree pin
within 0.40 ns), the top's `clk_core` insertion and skew (0.337 ns, from 0.575 ns) and the
boundary window; flat timing, recovery and removal, stop and restart, the floorplan checks and
TopMetal2 spacing. The hand-off views of both levels and the top timed on them (`make views view-timing`, within 17.4 ps of flat timing over each group), and the integration notes generated from this build.

### Open items

- Partition electrical: one pin over its capacitance limit in the clean run of ef27a73. The
  last ECO round has the design step since d471379; not run in a `make signoff`.
- Partition `clk_fe` skew: 0.513 ns against 0.5 ns, missed under the three-attempts rule. The
  late end is p sort entry 2's gated branch (3.05 to 3.11 ns on the routed extraction), the
  early end leaves of `u_input` and `u_sort_n` (2.58 ns).
- No release 1.0 is named: the clean run of ef27a73 is not signed off at either level, and the
  release needs the `--release` runs and hand-off views of a clean run that is.
- The partition's timing view times hold on its outputs with the model's one clock-to-output
  delay, the latest path, so the top on the views reads hold at some of its registers behind a
  partition better than flat timing (79 endpoints by more than 20 ps, up to 77 ps at slow, on
  copies of the clean run of c89c41b with views from d60aae4). `make view-timing` bounds only
  the worst slack of each group.
- The partition's reference arrival in its views is taken from its clock pin without the top's
  clock slew, so the views' `fe` budgets can differ from flat timing's by the effect of that slew
  on the partition's first tree stage (integration notes, section 8.2).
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
- In the clean runs the first ECO round's root delay swap found nothing that helped (partition
  mean 2.759 ns against 2.70 ns, within 5%).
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
`5_3_eco` the same and hold to 0.05 ns, `5_4_eco` the same and hold to 0.08 ns (`flow/eco.tcl`);
in the partition each round first resizes `clk_fe` buffers at the tree's late and early ends
toward 0.46 ns of skew.
The partition's timing views read the sign-off command's extraction of its final database, one
corner a session, without the constraints' driving cell; their setup and hold values are tables
over the input slew from the partition's own derated timing, and their comment carries the
reference arrival from which the top counts its `fe` budgets (`flow/view_constraints.tcl`). Each stage reruns when the content of its inputs changes. `ABSTRACT_STAGE=4_cts`
gives the top preliminary partition views from the partition's clock tree stage.
