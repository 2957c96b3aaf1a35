# Turbot-SHP

Turbot-SHP is the double-sided strip hit pairer of a tracker concentrator chip in IHP SG13G2. It
takes the p-side and n-side cluster streams of four sensors, each on its own 100 MHz clock that
may stop, restart and be reset alone, pairs clusters that agree in time, charge and strip
overlap, and sends the pairs merged in time order to the uplink framer at one pair per core
cycle. The block has two levels: the sensor partition `shp_sensor` (three SRAMs, hardened once
and placed four times) and the top level `turbot_shp` (time merge, 1,024-record output buffer in
two SRAMs, register ring, counters, clock-loss watchdog and reset control).

![Routed top level: the four partitions along the south, the strip with the output-buffer SRAMs along the north](doc/figures/turbot_shp_routed.png)

The RTL, the top's floorplan and its sign-off configuration have changed since release 1.1:
held clusters have an age limit and the p sorter passes over p clusters that no n cluster can
match (commits a48f03f, 1f6c1a4 and 472cbe9, run record
[Long runs of two faults of release 1.1](runs/2026-12-28-stall-faults.rst)), the overlap
SRAM's inputs come from registers that the pin reset leaves alone (859d8d1, run record
[Overlap table against the pin reset](runs/2026-12-28-overlap-pin-reset.rst)), the channels are
83 sites wide (bfad3b4) and the top's IR analysis is fed at both ends of each TopMetal2 strap
(bb57b87). No build of these sources has been signed off yet, so the figures below are those of
release 1.1 and not of the present sources.

Release 1.1 is commit 892f5ad (run record [Release 1.1](runs/2026-12-27-release-1.1.rst)); release
1.0 was commit 55312f1. The next table gives the targets against the `make signoff` of 892f5ad
(run record [Make signoff of 892f5ad](runs/2026-12-27-signoff-892f5ad.rst)), resumed on the build
of the clean `make signoff` of 55312f1 (run record
[Clean make signoff of 55312f1](runs/2026-12-27-clean-signoff-55312f1.rst), a fresh clone of
61aa507 brought forward to 55312f1): every stage whose inputs' content 892f5ad changes ran again,
that is the partition's views, the whole top layout, both sign-off runs and every project check;
the partition's layout is that of 55312f1. "Partition run" is its
`signoff run signoff/shp_sensor.toml -j 7 --record` and "top run" its
`signoff run signoff/turbot_shp.toml -j 8 --record`; the `--release` runs and the project's checks
ran on the same build. Figures of earlier builds are kept in
[Turbot-SHP build history](runs/history.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Verdict of the sign-off command | SIGNOFF PASS | partition `SIGNOFF PASS shp_sensor: 29 passed`; top `SIGNOFF PASS turbot_shp: 30 passed` | partition run; top run |
| Release bars (`--release`) | SIGNOFF PASS | partition `SIGNOFF PASS shp_sensor: 30 passed`; top `SIGNOFF PASS turbot_shp: 31 passed` | `signoff run --release` at each level |
| Pairs issued per 1,000 core cycles, four sensors offering 0.997 pairs per core cycle in total (`workload`) | 990 or more | 995.3 | both runs (bench) |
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
| Partition setup WNS, func, slow / fast | 0 | +0.120 / +1.801 ns | partition run |
| Partition hold WNS, slow / fast | 0 | +0.181 / +0.048 ns | partition run |
| Partition `clk_fe` mean insertion / skew (slow) | 2.7 ns +-5% / 0.5 ns | 2.759 / 0.4955 ns | partition run (`clock_arrival`, `clock_skew`) |
| Partition clock pin slew at typical | 150 ps | 127.82 ps | partition run |
| Partition electrical | pass | pass; worst capacitance 298.2 fF against 300 fF (`place12331/X`) | partition run (`electrical`) |
| Partition DRC, LVS | 0, clean | 0 (862 rules and the kit's extra rules), clean | partition run |
| Partition IR drop / power, workload | 1.5% / none set | 0.045% / 35.35 mW (18.23 mW clock network) | partition run |
| Top setup WNS, func, slow / fast | 0 | +0.088 / +3.254 ns | top run |
| Top hold WNS, slow / fast | 0 | +0.178 / +0.017 ns | top run |
| Top `clk_core` mean insertion / skew (slow) | 5.1 ns +-5% / 0.8 ns | 5.097 / 0.620 ns (3,086 flip-flops) | top run |
| Top clock pin slew at typical | 150 ps | 91.19 ps | top run |
| Top electrical, DRC, LVS | pass, 0, clean | pass, 0, clean | top run |
| Top gate-level runs | every run, random and all-ones starts | 24 of 24 items | top run (`gatesim`) |
| Top IR drop / power, workload, partitions included | 1.5% / none set | 0.048% / 154.89 mW; taken without sources at the strap ends, so only the drop below TopMetal2. The next build gives it fed at both ends of every TopMetal2 strap | top run |
| Flat timing across both levels | no miss | setup +0.088 ns, hold +0.019 ns; boundary hold at fast +0.209 ns in, +0.191 ns out | `flat-timing` |
| Recovery and removal at every asynchronous pin | every pin timed, no miss | pass; worst recovery +3.566 ns, removal +0.417 ns | `reset-timing` |
| Stop/restart of `clk_fe2` | three requirements | pass | `stop-restart-report` |
| Clock report (insertion, skew, tree slew, boundary window) | pass | pass: partition `clk_fe` 2.759 / 0.495 ns, every tree pin within 0.40 ns (0.398 ns, the clock pin of p sort entry 3's gate); top `clk_core` 5.105 / 0.620 ns (3,890 registers); boundary window at fast 0.099 ns at most (0.217 ns at slow, reported) | `clock-report` |
| TopMetal2 spacing | pass | pass (0 violations at either level) | `check-tm2` |
| Hand-off views | every view written | pass: 26 files (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC of each mode, the top's for each corner) | `views` |
| Top on the hand-off views against flat timing | 20 ps optimism at most | pass: every group within 8.2 ps optimistic (setup into the partitions at slow); hold into the partitions 35 to 90 ps pessimistic | `view-timing` |
| CI | passes | 12 passed, 0 failed, 765 s for 3f2d6fd, niced beside the build (the partition's mutant lane reads OPEN on its pending row) | `bash .ci/run` in a fresh clone with an empty HOME |

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the design review with its covering tests is in
[doc/design_review.rst](doc/design_review.rst). Chip integration reads the generated Turbot-SHP
integration notes ([doc/integration.rst](doc/integration.rst)).

## Status

Both levels are signed off: in the `make signoff` of commit 892f5ad the partition reads
`SIGNOFF PASS shp_sensor: 29 passed` and the top `SIGNOFF PASS turbot_shp: 30 passed`, and the
`--release` runs on the same build read `SIGNOFF PASS` with 30 and 31 passed, with nothing
pending. Release 1.1 is commit 892f5ad (run record "Release 1.1"). The RTL is the one frozen at
commit de85126 (Turbot-SHP build history, section 1).

Every project check of that build passes, `make view-timing` included: the partition's timing
views now carry the slew that the constraints' driving cell makes at the clock ports, and the
top timed on the views reads every group within 8.2 ps of flat timing on the optimistic side
(run record "Timing views with the clock ports' slew"; the run of 55312f1 read hold into the
partitions 27.0 ps optimistic).

Closed in this run: function, throughput, mutants and coverage; the RTL bench from random
starts, the four-state run and the scan chains; setup, hold, electrical, clock pin slew, DRC,
LVS, IR drop and gate-level runs at both levels; the partition's `clk_fe` insertion and skew
and tree slew, the top's `clk_core` and the boundary window; flat timing, recovery and removal,
stop and restart, the floorplan checks, TopMetal2 spacing, the hand-off views, the views
against flat timing and the integration notes generated from this build.

### Open items

- Top `clk_core` skew: 0.620 ns against 0.8 ns in the run of 892f5ad, 0.30 ns wider than in the
  run of 55312f1 (0.320 ns). The late end is `front_record[47]` (5.541 ns at slow), behind three
  long-wire buffers that the clock tree stage put on one net of the `g_link[0]` head gate's
  tree; the tree stage already read 0.519 ns. The 224 `front_record` registers share that gate
  and lie across 2.9 mm of the strip; no fix was tried (run record "Make signoff of 892f5ad",
  section 3). The top's hold
  at fast is +0.017 ns, at a top input port's path.
- Partition `clk_fe` skew: 0.4955 ns against 0.5 ns at sign-off, 4.5 ps of margin. The late
  end, p sort entries 1 to 3 behind their gates at the far end of `clknet_leaf_3_clk_fe`, moved
  by 50 ps between ECO rounds with the coupling capacitance of the data wires routed beside that
  net (0.069 to 0.142 pF); the clock nets have no wider spacing than data nets, and no relay
  stands ahead of those gates. Neither is built (run record "Clean make signoff of 55312f1",
  section 2).
- The skew step's weaker leaf buffers lower their parent net's load, so a step can move other
  pins earlier: in the last round it took the earliest pin from 2.599 to 2.597 ns.
- `flow/eco.tcl` sets no routing layers before its incremental global route. In the partition
  of 55312f1 the three ECO rounds moved the clock nets' wire by under 0.2% between layers
  (Metal2 30.7 to 30.6%, Metal4 31.4% before and after, from the databases of the detailed route
  and the last round); the top was not looked at.
- The partition's timing view times hold on its outputs with the model's one clock-to-output
  delay, the latest path, so the top on the views reads hold at some of its registers behind a
  partition better than flat timing: 366 endpoints by more than 20 ps at each corner, up to
  156.1 ps at slow, in the run of 892f5ad (73 and 76.3 ps before, when the views' short clock
  latency hid part of it). The group's worst slack is the same on the views and flat, so
  `view-timing` passes; no earliest-path view is built.
- Hold into the partitions reads 35 to 90 ps pessimistic on the views, since their hold tables
  are never set below the timing model's own value and take the worst of both edges.
- The bench's 12 runs take 44 to 70 s of simulation, against the plan's 40 s (the top's release
  run: 59 s).
- The ring of a sorter stores no epoch bits. A stall of the pairer of about one epoch with
  clusters held stops the releases and then refuses clusters while the ring has room
  (specification section 10). The `epoch_limit` run fills the stages under it and checks the
  full counts against the model, outside CI (`make long-runs`). A stall of one and a half
  epochs reaches the age limit of held clusters: held n clusters are dropped and counted in
  N_FULL, held p clusters leave without a count, and the rings take clusters again. The
  `long_stall` run checks this, also outside CI.
- Release 1.1 has two faults that the long runs `long_stall` and `p_backlog` show. After an
  output hold of five epochs it pairs p clusters held since the start of the hold with n
  clusters that arrive after it, 65,528 to 65,544 units apart. Under full-rate p traffic
  behind bursts of n pairs its p backlog never drains, so the p ring fills and p clusters
  are dropped with their pairs. Both runs fail on the RTL of release 1.1 and pass on that of
  472cbe9 (run record "Long runs of two faults of release 1.1"). They are not in the sign-off
  bench, and no mutant or coverage run includes them.
- The long runs `marker_order` and `p_backlog_dense` show two faults of the RTL of cff5834
  (run record "Long runs of an early epoch marker and a dense p backlog"). When R passes an
  epoch boundary with an expired cluster at the head of the n sort stage, the n sorter sent the
  epoch marker ahead of the n clusters below the boundary that wait behind that head, and their
  pairs left in the next epoch or not at all. `marker_order` passes on 8af3cd1. Behind bursts of
  n pairs whose gaps carry n clusters on 30% of the lines, the p backlog does not drain, and
  `p_backlog_dense` fails on both commits (P_FULL 1,092 after six bursts on 8af3cd1, with 242
  pairs missing). The specification lists this as a limit of the p ring's single read per
  cycle.
- The ECO's per-corner scenes empty the list of referenced ports that the sign-off command's
  `at_mean_arrival` keeps before each mode's read, which relies on that procedure's internal
  state.
- The ECO's scan-port step counts an antenna diode as a second load, so a second round adds a
  second buffer to such a port. It is harmless and not fixed.
- The first ECO round's root delay swap found nothing that helped (partition mean 2.759 ns
  against 2.70 ns, within 5%).
- Surviving mutants that no run reaches are listed with their reasons in the run record "Tests
  for the surviving mutants". Partition mutant 15 can be reached only after a stall of more than
  6 epochs, whose outcome the model cannot judge, and is not caught.
- The DRC of the `--release` runs leaves out the kit's extra rules, as the sign-off command does
  for over 10,000 cells; the build's sign-off runs ran them. No run checked density.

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
and the partition through global placement, its floorplan and scan-plan check, the check that
no pin-reset clear changes an input of the overlap SRAM on its synthesized netlist
(`make reset-tables`), and the early constraint sign-off of both levels. It ends with a line
`N passed, N failed`.

`make long-runs` runs the cases that the sign-off bench cannot take (`epoch_limit`,
`long_stall`, `p_backlog`, `marker_order` and `p_backlog_dense`) on the RTL testbench of the
top level. The bench already holds
twelve runs, the most that the sign-off command takes, and they are past its time budget.
It is not part of CI.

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
| `scripts/` | CI checks and the project's own checks: floorplan and channels, feed points, scan shift, four-state run, flat timing, reset timing, view timing, clock report, TopMetal2 spacing, stop/restart report, document parse; generators of the documents |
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
corner a session, without the constraints' driving cell but with the slew that it makes at each clock port
(`flow/clock_port_slew.tcl`); their setup and hold values are tables
over the input slew from the partition's own derated timing, and their comment carries the
reference arrival from which the top counts its `fe` budgets (`flow/view_constraints.tcl`). Each stage reruns when the content of its inputs changes. `ABSTRACT_STAGE=4_cts`
gives the top preliminary partition views from the partition's clock tree stage.
