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
signoff/turbot_shp.toml -j 8 --record`; the project's checks ran in the same build. Rows marked
"not finished" were still running when this table was written. The figures of earlier builds are
kept in [Turbot-SHP build history](runs/history.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Verdict of the sign-off command | SIGNOFF PASS | partition `SIGNOFF PASS shp_sensor: 29 passed`; top `SIGNOFF PASS turbot_shp: 30 passed` | partition run; top run |
| Release bars (`--release`) | SIGNOFF PASS | partition `SIGNOFF PASS shp_sensor: 30 passed`; top not finished | `signoff run --release` at each level on the same build |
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
| Clock report (insertion, skew, tree slew, boundary window) | pass | not finished | `clock-report` |
| TopMetal2 spacing, hand-off views, top on the views | pass | not finished | `check-tm2`, `views`, `view-timing` |
| CI | passes | 11 passed, 0 failed, 1,302 s on 15 CPUs shared with the run, at low priority | `bash .ci/run` in a fresh clone of commit b50f6e8 |

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the design review with its covering tests is in
[doc/design_review.rst](doc/design_review.rst). Chip integration reads the generated Turbot-SHP
integration notes ([doc/integration.rst](doc/integration.rst)).

## Status

Neither level is signed off. The RTL is frozen at commit de85126 (Turbot-SHP build history,
section 1). The closure build of it took both levels to GDS in work trees. Its top, on the
partition of 691c6b9, read `SIGNOFF FAIL turbot_shp (not signed off): 26 passed; failed:
gatesim, drc, clocks, record; open: levels`, where `gatesim`, `drc` and `clocks` failed only on
pending rows with nothing left under them, which were then removed, and `record` because the
work-tree runs were not recorded. The partition's fourth ECO round (commit 8ef6a74) passes
electrical and clock pin slew and misses hold at fast on 5 endpoints, its one pending item.

The review of the closure build (design review, section 4) led to a new flow (commits 505e405
to 7d718cb): clock wires on Metal4 and Metal5, the clock tree judged and repaired at global route
instead of after routing, three fixed data-path ECO rounds with a final hold margin of 0.08 ns,
matched partition clock taps at the top, and a `make signoff` that runs work side by side and
resumes. On the closure build's placement the partition's `clk_fe` tree read 0.444 ns of skew
and 2.771 ns of mean insertion at global route, against 0.710 ns and 2.908 ns before (run record
"Clock tree judged and repaired at global route"). A `make signoff` from a fresh clone of commit 61a20f5, which has
every part of the new flow but the repeater and gate buffer steps, is in progress (run record
"Clean make signoff of the closure flow"; two commits made in the clone changed only
`signoff/pending`, so it is the run of commit c89c41b). Its partition reads `SIGNOFF PASS
shp_sensor: 29 passed`, with setup +0.061 ns and hold +0.043 ns, and its `clk_fe` tree 2.814 ns
of mean and 0.615 ns of skew, over the specification's 0.5 ns. Flat timing across both levels
passes (setup +0.051 ns, hold +0.043 ns). `signoff run signoff/shp_sensor.toml --release` on the
same build reads `SIGNOFF PASS shp_sensor: 30 passed`. The top's sign-off run and the other checks were still
running when this was written.

Closed in the latest runs: function, throughput, mutants and coverage; the RTL bench from random
starts and the four-state run; the top's setup, hold, clock pin slew, `clk_core` insertion and
skew, DRC, LVS, IR drop and gate-level runs; the partition's setup, clock pin slew, electrical,
DRC, LVS and IR drop; reset timing, the floorplan and scan checks and TopMetal2 spacing; the
cause of the power rise (run record "Workload power of the clean and closure builds").

### Open items

The sign-off command's own rows are in `signoff/pending`.

- No `make signoff` from a fresh clone of the RTL frozen at de85126 has been made. The closure
  build was made in work trees, with the first two ECO rounds' stamps carried over by hand
  across fixes that touch only the later rounds (closure build record).
- Partition hold at fast: -0.088 ns on 5 endpoints after the fourth round of commit 8ef6a74
  (pending). The round's split of a clock buffer that the relays had taken to 9 loads put a twin
  buffer on 346.6 fF of wire (0.319 ns), which the round's hold repair timed only on estimated
  wires. Each round so far has closed the misses it was given and opened a few of its own
  (closure build record, sections 1 and 2); the clock steps that change a tree after routing are
  the source. A plain fifth round, run by hand as a trial, left one endpoint at -0.001 ns with
  clocks and electrical passing, and a sixth left another at -0.011 ns (closure build record,
  section 2.1): each round's incremental routing moves some path by more than the 0.05 ns hold
  margin. The flow has no such rounds yet.
- Partition `clk_fe` skew: 0.770 ns against 0.5 ns at slow after three rounds and 0.926 ns after
  four, with the mean on target (2.743 ns). The late end is 156 flip-flops of p sort stage
  entries 0 to 2 and 12 to 18, which the placer spread up to 570 um from their leaf buffers. The
  sign-off command's `clocks` check does not hold this skew; `make clock-report` does. A
  placement that keeps each entry's flip-flops together is the likely fix and has not been
  tried.
- The top of the closure build was built on the partition of 691c6b9, not on the fourth round's.
- The clean sign-off's clock report found the boundary window at fast 8 ps over the
  specification's 0.15 ns on one partition (`cfg_addr[2]` of `u_sensor2`); the closure build's
  top meets it (0.109 ns at most), which no flow change aimed at, so it may come back.
- The relay buffers' inputs hang on up to 570 um of leaf-input wire and read up to 0.579 ns of
  slew at slow, over the clock report's 0.40 ns (not a sign-off limit).
- The top cannot be signed off while the partition's run fails (`levels`).
- The Turbot-SHP integration notes were generated from the closure build of 691c6b9, whose
  sign-off runs failed at both levels. The figures to hand over come from the `make docs` of the
  clean build that is signed off.
- The bench's 12 runs take 59 to 70 s of simulation at the top in these runs, against the plan's
  40 s; the sign-off command notes that this slows its gate-level and mutant runs.
- The ring of a sorter stores no epoch bits. A stall of the pairer of about one epoch with
  clusters held stops the releases and then refuses clusters while the ring has room
  (specification section 10). The `epoch_limit` run fills the stages under it and checks the
  full counts against the model, outside CI (`make long-runs`). In a trial with a stall of 7
  epochs the pairer took no cluster for 55 us once the output returned, because the clusters
  still held lay more than half the 16-bit time range behind R, and the clusters sent then were
  counted as full. The specification gives no bound on that wait (run record "Tests for the
  surviving mutants", section 5).
- The top's hand-off SDC is now written for each mode and corner, so that its `fe` and `clk_fe`
  scan port delays carry the partition's latency of that corner (Turbot-SHP integration notes,
  section 8.2). The views of the clean sign-off were written by the copy rule of commit 1fdc2a5,
  one SDC for each mode at the slow latency, and no `make signoff` has run `make view-timing`
  yet.
- The partition's Liberty view is written without the partition's derates and with setup and
  hold values that do not follow the slew at its pins, so the top timed on the views is
  optimistic on the paths into the partitions (Turbot-SHP integration notes, section 8.3). `make
  view-timing` holds the views to flat timing and reports it.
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
