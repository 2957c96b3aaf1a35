# Turbot-SHP

Turbot-SHP is the double-sided strip hit pairer of a tracker concentrator chip in IHP SG13G2. It
takes the p-side and n-side cluster streams of four sensors, each on its own 100 MHz clock that
may stop, restart and be reset alone, pairs clusters that agree in time, charge and strip
overlap, and sends the pairs merged in time order to the uplink framer at one pair per core
cycle. The block has two levels: the sensor partition `shp_sensor` (three SRAMs, hardened once
and placed four times) and the top level `turbot_shp` (time merge, 1,024-record output buffer in
two SRAMs, register ring, counters, clock-loss watchdog and reset control).

![Routed top level: the four partitions along the south, the strip with the output-buffer SRAMs along the north](doc/figures/turbot_shp_routed.png)

The pictures in doc/figures are drawn with the scripts of `make image` from the databases of the `make signoff`
of the mended RTL (run record "Lap of the p ring's read after a rewind"): the partition placed
and after its last repairs, the top after its upsizing stage.

Commit bf39cc5 mends a fault of the p sorter in the RTL of f85322b: a rewind back across the p
ring's last address kept the read's lap bit, and the look-ahead then read clusters not yet
written, so that pairs were lost or wrong and P_FULL rose under light load (run record "Lap of
the p ring's read after a rewind"). The design is not signed off on the mended RTL: the
partition reads SIGNOFF PASS, the top misses setup at one endpoint by 0.042 ns, and the
project's clock report and view timing checks fail by 2 ps and 3.2 ps (signoff/pending). The last layout signed off at both levels is that of d8df18a, which carries
the RTL of f85322b and so the fault; its figures are in the run record "Fill of the two levels,
DRC cuts of the top and ring status tests".

The next table gives the targets against the `make signoff` of the mended RTL, from a fresh clone
of bf39cc5, continued at 36f03d8 after the partition's third ECO round had stopped (run record
"Lap of the p ring's read after a rewind"). "Partition run" is its `signoff run
signoff/shp_sensor.toml -j 7 --record` on 469f5ab and "top run" its `signoff run
signoff/turbot_shp.toml -j 8 --record` on the same commit; the project's checks ran on the same
build. Release 1.1 (commit 892f5ad) and the figures of earlier builds are kept in [Turbot-SHP
build history](runs/history.rst) and in the run records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Verdict of the sign-off command | SIGNOFF PASS | partition `SIGNOFF PASS shp_sensor: 29 passed`; top `SIGNOFF FAIL turbot_shp: 29 passed; failed: slack` | partition run; top run |
| Pairs issued per 1,000 core cycles, four sensors offering 0.997 pairs per core cycle in total (`workload`) | 990 or more | 995.3 | both runs (bench) |
| n clusters retired per 1,000 fe cycles, one sensor | 990 or more | 1000 | both runs (bench) |
| Cycles of an n cluster with 16 p clusters in range (`window`) | none set | 33 | both runs (bench) |
| Testbench items passing | all | 16 of 16 in the partition, 20 of 20 at the top; the 12 runs took 69 s and 52 s | both runs (`bench`) |
| Long runs (`epoch_limit`, `long_stall`, `p_backlog`, `marker_order`, `p_backlog_dense`, `p_backlog_drain`, `p_rewind_wrap`) | every run passes | 6 of 7: `p_backlog_dense` fails (P_FULL 42 after the third burst), a limit of the p ring's one read per cycle; `p_rewind_wrap` fails on the p sorter of f85322b (21 pairs never issued, P_FULL 256) | `make long-runs` on b416c9e (RTL of bf39cc5); run record "Lap of the p ring's read after a rewind" |
| RTL bench from random starts (12 runs, seeds 1 to 3) | every run passes | 36 of 36, on the testbench of 36f03d8 | `random-start` |
| Four-state netlist run, scan shift through every chain | pass | pass, pass at both levels | `xcheck`, `scan-sim` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | partition 27 of 30 (mutant 13 set aside as equivalent) / 16 of 20, top 28 of 30 / 15 of 20 | both runs (`mutants`) |
| Coverage, lines / branches | 90% / 90% | partition 99.58% / 98.71%, top 99.54% / 98.93% | both runs (`coverage`) |
| Partition cells (synthesized) | 17,000 planned, 34,000 limit | 31,237 (30,103 logic cells, 8,609 registers) | partition run (`size`) |
| Top own cells (synthesized) | 11,000 planned, 22,000 limit | 9,141 (8,672 logic cells, 3,277 registers) | top run (`size`) |
| Partition utilization (specification's definition) | 56% +-1 | 56.88% | `check-floorplan` |
| Channels between partitions | 40 um at most | 39.84, 39.84 and 39.84 um (83 sites each), measured on the placed top | `check-floorplan-top` |
| Top strip band (routing demand) | 174 um derived | 180.0 um in a 550 um strip | `check-floorplan-top` |
| Die, partition / top | locked goals | 2,527,899 / 13,642,534 um2 | both runs (`goals`) |
| Partition setup WNS, func, slow / fast | 0 | +0.198 / +1.645 ns | partition run |
| Partition hold WNS, slow / fast | 0 | +0.133 / +0.057 ns | partition run |
| Partition `clk_fe` mean insertion / skew (slow) | 2.7 ns +-5% / 0.5 ns | 2.617 / 0.473 ns | partition run (`clock_arrival`, `clock_skew`) |
| Partition clock pin slew at typical | 150 ps | 140.35 ps | partition run |
| Partition electrical | pass | pass | partition run (`electrical`) |
| Partition DRC, LVS | 0, clean | 0 (862 rules and the kit's extra rules), clean | partition run |
| Partition IR drop / power, workload | 1.5% / none set | 0.048% (0.58 mV) / 35.86 mW (18.12 mW clock network) | partition run |
| Top setup WNS, func, slow / fast | 0 | **-0.042** / +3.105 ns: one endpoint, `up_ready` to `u_outbuf.read_ptr[10]` (signoff/pending) | top run |
| Top hold WNS, slow / fast | 0 | +0.162 / +0.051 ns | top run |
| Top `clk_core` mean insertion / skew (slow) | 5.1 ns +-5% / 0.8 ns | 5.109 / 0.653 ns over the top's flip-flops | top run |
| Top clock pin slew at typical | 150 ps | 103.08 ps | top run |
| Top electrical, DRC, LVS | pass, 0, clean | pass, 0, clean | top run |
| Top gate-level runs | every run, random and all-ones starts | 24 of 24 items | top run (`gatesim`) |
| Top IR drop / power, workload, partitions included | 1.5% / none set | 0.407% (4.88 mV) / 157.40 mW, fed at both ends of every TopMetal2 strap (90 VDD and 88 VSS points) | top run; `check-feed-points` |
| Flat timing across both levels | no miss | setup +0.002 ns, hold +0.051 ns | `flat-timing` |
| Recovery and removal at every asynchronous pin | every pin timed, no miss | pass; worst recovery +2.768 ns, removal +0.246 ns | `reset-timing` |
| Pin-reset clears at the overlap SRAM's inputs | none while a write can be enabled | pass; 0 held inputs changed, 0 enables raised, at both levels and corners | `reset-tables` (CI) |
| Stop/restart of `clk_fe2` | three requirements | pass | `stop-restart-report` |
| Clock report (insertion, skew, tree slew, boundary window) | pass | **fail**: boundary window of `u_sensor1` at fast 0.152 ns against 0.15 (`cfg_rdata[29]`); `clk_fe` 2.617 / 0.473 ns, `clk_core` 5.067 / 0.688 ns over 3,890 flat registers pass (signoff/pending) | `clock-report` |
| TopMetal2 spacing | pass | pass: 0 violations (89 TopMetal2 shapes at the top, none in the partition) | `check-tm2` |
| Kit's main and extra DRC rules where the two levels meet | no marker | pass: 0 markers in 29 cuts (28 windows of 120 um on the corners of the partitions, SRAMs and die; TopMetal1, TopVia2 and TopMetal2 over the whole die) | `check-drc-cut` |
| Hand-off views | every view written | pass: 26 files | `views` |
| Top on the hand-off views against flat timing | 20 ps optimism at most | **fail**: setup into the partitions at slow 23.2 ps optimistic (2.256 against 2.233 ns), func and shift (signoff/pending) | `view-timing` |
| CI | passes | 13 passed, 0 failed, 1,552 s for 420ddad (fresh clone, empty HOME, 7 CPUs, beside the layout checks); later commits change documents and signoff/pending only | `bash .ci/run` in a fresh clone with an empty HOME |

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the design review with its covering tests is in
[doc/design_review.rst](doc/design_review.rst). Chip integration reads the generated Turbot-SHP
integration notes ([doc/integration.rst](doc/integration.rst)).

## Status

The RTL is that of bf39cc5: the p sorter of f85322b, whose look-ahead cluster lies in a register
of its own so that a look-ahead never costs a delivery (specification section 2.1), with the
read's lap bit now set on a rewind (sections 2.1 and 2.2.1). The long run `p_rewind_wrap`
checks the rewind with four rewinds back across the p ring's last address, each followed by a p
backlog that the look-ahead drains, and the bench's `window` run with two such rounds on sensor
1. Both fail on the p sorter of f85322b. The RTL also holds the age limit of held n clusters,
the epoch marker held by an expired head (section 2.3) and the overlap SRAM's inputs from
registers (section 6.1). The long runs pass but `p_backlog_dense`, which fails on a limit of the
p ring (section 10).

In the `make signoff` of this RTL (run record "Lap of the p ring's read after a rewind") the
partition's sign-off run reads `SIGNOFF PASS shp_sensor: 29 passed` and the top's run
`SIGNOFF FAIL turbot_shp (not signed off): 29 passed; failed: slack`. The top misses setup at
slow by 0.042 ns at one endpoint, from the input `up_ready` to `u_outbuf.read_ptr[10]`, through
a `sg13g2_buf_4` on 258 fF and a `sg13g2_nand3_1` of 0.71 ns. The top's RTL did not change, but
its layout was built again on the new partition views, and the flow's upsizing stage read the
top at +0.167 ns and upsized nothing; why the flow read the path about 0.21 ns better was not
found. Flat timing reads that corner at +0.002 ns. No ECO was
made for it, so the design is not signed off on this RTL (signoff/pending). The partition's
third ECO round repairs no setup, since its setup repair stopped with RSZ-0074 in this build
(specification section 5.1). No `--release` run was made.

Each level fills only the metal layers of its own grid, so the partition leaves TopMetal2 to the
top (specification section 8). `check-drc-cut` runs the kit's main deck and extra rules on cuts of
the top's GDS, and it fails on a generated two-level layout with both levels' TopMetal2 fill (CI's
`drc-cut-case`). The testbench's `resets` run checks the busy status of a ring frame that starts
while a command runs and accesses aborted by a clock loss on each sensor. The second hold of
`backpressure` puts epoch markers into the pairer's debt and catches the partition's mutant 16.

Closed in this build: function and throughput, coverage, mutants, the four-state run and the
scan chains; the partition's sign-off run; hold, electrical, clock pin slew, DRC, LVS, IR drop
and gate-level runs of the top; the partition's `clk_fe` and the top's `clk_core` insertion and
skew in the sign-off runs; flat timing, recovery and removal, the floorplan and channel checks
the feed points, TopMetal2 spacing, the DRC cuts and the hand-off views. Open: the top's setup
at one endpoint, the clock report's boundary window of `u_sensor1` at fast (0.152 ns against
0.15) and the views against flat timing (23.2 ps optimistic against 20), each in
signoff/pending. The power split ran on this build. The generated documents
(doc/integration.rst and the others of `make docs`) were not copied from this build and are
still those of the build of 3377056.

### Open items

- The top of the mended RTL misses setup at slow by 0.042 ns at one endpoint (`up_ready` to
  `u_outbuf.read_ptr[10]`, signoff/pending), so the design is not signed off on it. On the same
  build `clock-report` fails on the boundary window of `u_sensor1` at fast (0.152 ns against
  0.15) and `view-timing` on setup into the partitions at slow (23.2 ps optimistic against 20).
  No fix was tried for any of the three. The
  signed-off layout of d8df18a carries the p sorter of f85322b, whose rewind back across the p
  ring's last address loses pairs.
- The rewind tests rest on read distances measured on this RTL (18 to 20 entries beyond the
  retain address at the first rewind of a crowd, 34 at the second), with 5 and 6 entries of
  margin. No check shows that a later change of the pairer keeps the second rewind alone
  across the ring's last address. On the old RTL only the first round of each run meets the
  fault, since the ring is broken from then on. `window` holds one n cluster of sensor 0 without
  partners at 67 us, because the model holds a sensor's merge bound back by the lag of its
  last n cluster.
- The partition's mutant draw is close to the bar: 27 of 30 in the sign-off run of this build,
  where the command set mutant 13 (`u_pairer.group_charge` never reset) aside as equivalent,
  and 26 of 30 in that of d8df18a, where it was kept. Survivors 9 and 28 remove the reset of registers whose value no port shows
  before they are written, and 15 needs an output stall longer than a run of the sign-off
  bench. Mutant 16 (`debt_epoch[1]` inverted) is caught by the second hold of `backpressure`
  only at the parity of cycles that its return time sets (322 units past the third boundary;
  320 and 324 do not catch it), and it shows as a pair that is never issued (run record "Fill
  of the two levels, DRC cuts of the top and ring status tests", section 4). The pileup span
  check reads 259 of 284 allowed cycles on this RTL and 265 on the sorter of f3cbb1c, so it
  does not catch a look-ahead that costs deliveries; `p_backlog_drain` does, outside the bench.
- The sign-off command's DRC of the top did not show the TopMetal2 filler faults of the build
  of c1b8968, in which both levels filled TopMetal2. `check-drc-cut` stands in for the rules
  where the two levels' shapes meet: it runs the kit's main deck and extra rules on windows of
  120 um on every partition, SRAM and die corner and on the top metals over the whole die. The
  rest of the top's lower layers is checked in those cuts only, and density is checked by no
  run. The check was seen to fail on its generated test layout, not on the layout of c1b8968,
  which was not built again.
- The bench's ring access checks cover a busy frame only on the edge right after a sensor read
  executes, and never the 128-cycle time-out of an access.
- With p clusters at full rate and n clusters less than about T + 117 units apart (the 102
  units of 32 p clusters at full rate, plus T + 15), a p backlog left by a wait of the compare
  does not drain, and repeated bursts fill the p ring (`p_backlog_dense` fails; specification
  sections 9.2 and 10). The p ring is read once per cycle, as fast as p clusters can arrive, and
  the look-ahead passes over only p clusters that lie more than 15 units below the waiting n
  cluster, up to its look-ahead cluster 32 places ahead. Draining such a backlog needs more
  than one read of the p ring per cycle, which its two-port SRAM does not give.
- The long runs (`epoch_limit`, `long_stall`, `p_backlog`, `marker_order`, `p_backlog_dense`,
  `p_backlog_drain`, `p_rewind_wrap`) run under `make long-runs` only. No mutant, coverage, random-start or
  gate-level run includes them. At `WINDOW_DEPTH` 24 the backlog runs were made once through the
  top's bench, with the depth raised in a copy that is not committed, and the partition alone
  was not run at that depth.
- The reference model expects every pair in `p_backlog_dense` through a schedule that starts
  each n cluster without a partner one cycle after the last, so its own look-ahead passes over
  more than the RTL's can (run record "Long runs of an early epoch marker and a dense p
  backlog"). It keeps a p age limit of 24,640 units internally, while the RTL has none.
- Each ECO round repairs to zero setup slack, and its own incremental route can move a path
  past it again. The top's upsizing stage takes such paths back above 0.05 ns, and in this build
  found none (worst +0.057 ns after the fourth round). The partition's last-repair stage buffers
  the slow drivers that the rounds' timing repair cannot rebuffer (RSZ-0075).
- Hold on the partitions' outputs is read with the views' latest clock-to-output path, so the
  top on the views reads some hold endpoints better than flat timing (366 endpoints over 20 ps,
  up to 120.0 ps at slow, in `view-timing` of the build of d8df18a); no earliest-path view is built. Hold into the
  partitions reads pessimistic on the views.
- The bench's 12 runs took 53 s of simulation in the partition's sign-off run of d8df18a and
  61 to 63 s in CI runs made beside the layout, against the plan's 40 s.
- The ECO's per-corner scenes rely on the internal state of the sign-off command's
  `at_mean_arrival`, and its scan-port step counts an antenna diode as a second load.
- The placement-stage partition views that CI's top placement reads carry obstructions that
  reach 31.6 um past the partition's east edge.
- The DRC of the `--release` runs leaves out the kit's extra rules, as the sign-off command does
  for over 10,000 cells; the build's sign-off runs ran them. No run checked density. No
  `--release` run was made on this build.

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
(`make reset-tables`), the early constraint sign-off of both levels, and the DRC cut check on
its two generated test layouts (`make drc-cut-case`: overlapping TopMetal2 fill of two levels
must break TM2Fil.a, a1, b and c, and the layout without it must pass). It ends with a line
`N passed, N failed`.

`make long-runs` runs the cases that the sign-off bench cannot take (`epoch_limit`,
`long_stall`, `p_backlog`, `marker_order`, `p_backlog_dense`, `p_backlog_drain` and
`p_rewind_wrap`) on the RTL testbench of the
top level, and fails while `p_backlog_dense` fails. The bench already holds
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
| `scripts/` | CI checks and the project's own checks: floorplan and channels, feed points, scan shift, four-state run, flat timing, reset timing, view timing, clock report, TopMetal2 spacing, the kit's DRC rules on cuts of the top's GDS, stop/restart report, document parse; generators of the documents |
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
`flat-timing`, `reset-timing`, `clock-report`, `check-tm2`, `check-drc-cut`, `views`,
`view-timing`) during the
top's sign-off run. `power-split` and the generated documents (`make docs`) come last. Each
level's sign-off run is held by the content of the committed files and of the level's layout,
so a stopped `make signoff` resumes at the first stage or run whose inputs changed. The phases'
end times go to `build/signoff/wall_times.txt`. `make views` writes the hand-off views under
`build/views/` (GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and the SDC of
each mode, the top's for each corner too, failing on a missing or empty one), and `make
view-timing` times the top on them against flat timing. The integration notes are written from
timing sessions on the final databases (`make doc-integration`).

The stages of a level are `synth`, `floorplan`, `place`, `cts` (in the top with a step that
feeds far clock branches from a nearer cell, `flow/clock_detour.tcl`), `groute`, `route`, three ECO
rounds, in the partition a stage of last repairs (`5_5_last`, `flow/eco_last.tcl`), in the top a
fourth round (`5_5_eco`) and an upsizing stage (`5_6_size`, `flow/eco_size.tcl`), and `gds`. The
final stage fills each level's own metal layers with the platform's fill rules: the partition
up to TopMetal1, the top up to TopMetal2, over the partitions too (`flow/fill_rules.py`,
specification section 8). Clock wires are routed on Metal4 and Metal5 and estimated with those layers at
the clock tree stage. The `groute` stage judges and repairs the clock tree on the global route's
parasitics before detailed routing: strongest drivers and gate buffers for slow clock pins,
relays for far sinks, repeaters round the SRAMs, and in the partition buffers ahead of early
gates and fewer root delay cells (`flow/groute.tcl`, `flow/clock_trim.tcl`, specification
section 5.1). Its figures go to `build/<level>/5_1_groute_clocks.rpt`. After routing the tree is
only resized. The ECO rounds repair the data path on the sign-off command's extraction of the
round before: `5_2_eco` slew, capacitance and fanout, then setup (and the root delay swaps),
`5_3_eco` the same and hold to 0.05 ns, `5_4_eco` the same and hold to 0.08 ns, without setup in
the partition (`flow/eco.tcl`);
in the partition each round first resizes `clk_fe` buffers at the tree's late and early ends
toward 0.46 ns of skew.
The partition's timing views read the sign-off command's extraction of its final database, one
corner a session, without the constraints' driving cell but with the slew that it makes at each clock port
(`flow/clock_port_slew.tcl`); their setup and hold values are tables
over the input slew from the partition's own derated timing, and their comment carries the
reference arrival from which the top counts its `fe` budgets (`flow/view_constraints.tcl`). Each stage reruns when the content of its inputs changes. `ABSTRACT_STAGE=4_cts`
gives the top preliminary partition views from the partition's clock tree stage.
