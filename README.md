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

Both levels are placed, clock-tree built, routed with no router or antenna violation, repaired
by three scripted ECO rounds on the routed database, streamed to GDS and run through the
sign-off command in both modes. **The partition is signed off**: its whole run on commit 7fb0e1a
reads `SIGNOFF PASS shp_sensor: 29 passed`. The top's whole run on the same commit reads
`SIGNOFF OPEN turbot_shp (not signed off): 29 passed; open: sdc`. Its only open items are the four `tool:` rows of `signoff/pending` on the `fe` and scan port budgets, so the top is not signed off; its DRC (0 violations) and levels check (the partition's PASS) are in that run. RTL is frozen (see below).

The next table gives the targets against the measured results. Each figure names the commit
and the run that produced it. "Sign-off run" figures come from `signoff run` on the final
database with extracted parasitics; "flow" figures from the flow's own reports, with
placement or global-route parasitics, and are estimates. The partition's sign-off run is
`signoff run signoff/shp_sensor.toml -j 4 --record` and the top's
`signoff run signoff/turbot_shp.toml -j 9 --record`, both whole runs on the final databases of
commit 7fb0e1a (the partition's third ECO round `5_4_eco`, the top's third round `5_4_eco` on the
partition's views of that database); the project's scripts ran on those runs' netlists and SPEF.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Pairs issued per 1,000 core cycles, four sensors saturated | 990 or more | 996 | 7fb0e1a, partition sign-off run (bench) |
| n clusters retired per 1,000 fe cycles, one sensor | 990 or more | 1000 | 7fb0e1a, same run |
| Testbench runs passing, both levels | all | 17 of 17 items at the top, 13 of 13 in the partition | 7fb0e1a, sign-off runs of both levels (bench) |
| Mutants caught, top | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | 7fb0e1a, top sign-off run |
| Mutants caught, partition | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | 7fb0e1a, partition sign-off run |
| Coverage, lines / branches | 90% / 90% | partition 99.75% / 97.87%; top 99.32% / 98.02% | 7fb0e1a, sign-off runs of both levels |
| Partition cells (synthesized) | 17,000 planned, 34,000 limit | 27,400 (25,597 logic, 6,005 registers) | 7fb0e1a, partition sign-off run (`size`) |
| Top own cells (synthesized) | 11,000 planned, 22,000 limit | 9,141 (8,672 logic, 3,277 registers) | 7fb0e1a, top sign-off run (`size`) |
| `WINDOW_DEPTH` | 8 to 24 | 8 (29,003 cells at 16, 25,639 at 8) | runs/2026-12-24-window-depth.rst |
| Partition utilization (plan's definition) | 56% | 57.53% on 1,098.24 x 1,754 um (inside the check's 56 +- 2%) | f79fd15, `check_floorplan.py` on the placed partition |
| Die | near 2:1 | 4,572.48 x 2,424 um (ratio 1.89) | 7fb0e1a, top sign-off run |
| Partition global-route overflow | 0 | 0 tiles (612 before the floorplan fix) | f79fd15, `make route-shp_sensor` |
| Partition setup WNS / TNS, func, slow / fast | 0 / 0 | +0.234 / +1.754 ns, TNS 0 (shift +8.710 / +10.054) | 7fb0e1a, partition sign-off run |
| Partition hold WNS, slow / fast | 0 | +0.193 / +0.051 ns (both modes) | 7fb0e1a, same run |
| Partition recovery / removal, slow / fast | 0 | recovery +2.854 / +7.115 ns, removal +1.433 / +0.509 ns (func) | 7fb0e1a, same run |
| Partition `clk_fe` mean insertion / skew (slow) | 2.7 ns +-5% / 0.5 ns | 2.718 / 0.454 ns | 7fb0e1a, same run (`clocks`) and `make clock-report` |
| Partition `clk_core` mean insertion (slow) | none set | 0.672 ns | 7fb0e1a, same run |
| Partition SRAM clock lead (slow) | 0.5 ns | 0.552 to 0.566 ns | 7fb0e1a, `make clock-report` |
| Partition clock-pin slew at typical | 150 ps | 64.4 ps | 7fb0e1a, partition sign-off run |
| Partition electrical | no miss | passes, 19 of 19 items | 7fb0e1a, same run |
| Partition router violations, antenna violations | 0 / 0 | 0 / 0 | 7fb0e1a, same run |
| Partition DRC / LVS | 0 / clean | 0 (862 KLayout rules) / clean (78,132 instances, 33,857 nets) | 7fb0e1a, same run |
| Partition IR drop, VDD / VSS | 1.5% | 0.069% / 0.057% (static, ideal supplies on the TopMetal1 pins) | 7fb0e1a, same run |
| Partition power (workload) | none set | 32.6 mW | 7fb0e1a, same run |
| Top setup WNS / TNS, func and shift, slow / fast | 0 / 0 | +0.076 / 0 at slow, +3.301 / 0 at fast (func); +14.754, +17.457 (shift) | 7fb0e1a, top sign-off run |
| Top hold WNS, slow / fast | 0 | +0.163 / +0.029 ns (both modes) | 7fb0e1a, same run |
| Top recovery / removal, slow / fast | 0 | recovery +3.582 / +7.349 ns, removal +0.847 / +0.275 ns (func) | 7fb0e1a, same run |
| Top `clk_core` mean insertion / skew (slow) | 5.1 ns +-5% / 0.8 ns | 5.262 / 0.788 ns (top's own flip-flops); 5.269 / 0.788 ns over all 3,890 with the partitions' (clock report) | 7fb0e1a, same run |
| Top clock-pin slew at typical | 150 ps | 120.4 ps | 7fb0e1a, same run |
| Top router violations, antenna violations | 0 / 0 | 0 / 0 | 7fb0e1a, same run (`routing`, `antenna`) |
| Top electrical (slew, capacitance, fanout, port buffers) | no miss | passes, 19 of 19 items | 7fb0e1a, same run |
| Top IR drop, VDD / VSS | 1.5% | 0.049% / 0.032% (static, ideal supplies on the TopMetal2 pins) | 7fb0e1a, same run |
| Top power (workload) | none set | 143.0 mW: 12.7 mW of the top's own instances and SRAMs, and the four partitions at 32.6 mW each from the partition's own run, the partitions by their Liberty only | 7fb0e1a, same run |
| Top DRC / LVS | 0 / clean | DRC 0 (3 of 3 items, 862 KLayout rules, the partitions as blocks checked by their own run; 88 min); LVS clean (11 of 11 items, the partitions by their own run) | 7fb0e1a, same run |
| Flat timing across the hierarchy, both modes, slow and fast | no miss | passes; setup +0.076 ns at slow, hold +0.030 ns at fast; boundary hold at fast +0.153 ns into the partitions, +0.155 ns out | 7fb0e1a, `make flat-timing` |
| Scan shift, every chain, both levels | no mismatch | passes at both levels | 7fb0e1a, `make scan-sim` on the final databases |
| Four-state run, control outputs after reset | no unknown | passes | 7fb0e1a, `make xcheck` |
| Recovery and removal at every asynchronous pin, both levels, slow and fast | no miss, none untimed | 6,005 partition and 27,297 flat pins timed; worst recovery +2.833 ns, removal +0.275 ns | 7fb0e1a, `make reset-timing` |
| Clock report: insertion, skew, SRAM lead, boundary window, tree slew, every clock, corner and mode | targets of the specification | PASS: partition `clk_fe` 2.718 / 0.454 ns at slow (2.732 to 2.736 ns from the top's pins); top `clk_core` over all 3,890 flops 5.269 / 0.788 ns; link flops -0.091 to +0.031 ns from the port flops at fast (window 0.15); SRAM clocks 0.505 to 0.686 ns early at slow; tree slew at most 0.374 ns against 0.40 | 7fb0e1a, `make clock-report` |
| TopMetal2 spacing (TM2.bR) on the GDS | 0 | 0 (80 TopMetal2 shapes at the top, none wide; none in the partition) | 7fb0e1a, `make check-tm2` |
| Stop/restart of `clk_fe2` | the three requirements | all three pass; sensor 2 takes the strobe on returning edge 66 | 7fb0e1a, `make stop-restart-report` |
| CI | passes | 11 passed, 0 failed, 2,167 s at 4 jobs on 6 cores (2,214 s on 7fb0e1a) | 2d50e44, `bash .ci/run` in a fresh clone |

The top's stages up to its second ECO round (`5_3_eco`) were built on the partition's views of
its second round, and its third round and sign-off read the views of the partition's final
database. A clean `make` rebuilds the top from its floorplan on the final views; such a rebuild
in a separate work tree is described under open items.

### RTL freeze

RTL is frozen at its content of commit 9a71664, unchanged since; the freeze was declared with
the first full pass. The sign-off runs since then called for no RTL change:
the partition's mutant miss was closed by a better test case, and every other miss lay in the
layout. From here an RTL change needs a reason from a report, a review or a failing test.

## Open items

The items below are open. The sign-off command's own rows are in `signoff/pending`.

- The top is not signed off: its run reads OPEN on the four `sdc` rows. The top's `fe` port
  budgets count from the partition's published `clk_fe` latency, which the sign-off command
  reads as a minimum input delay above 0 (`tool:` rows in `signoff/pending`, tried again with
  signoff 1.6d in this run with the same result). The flat timing script times those ports
  against the partition's registers instead, and passes.
- The signed-off top was not built from its floorplan on the final partition views. Its stages
  up to `5_3_eco` read the views of the partition's second ECO round, written on OpenROAD's own
  extraction, and only its third round and sign-off read the final views. A clean rebuild of the
  top from its floorplan on the final views, in a separate work tree of commit 7fb0e1a and run
  through its third ECO round, passed slack (+0.009 ns setup at slow, +0.059 ns hold at fast),
  electrical and clocks in a sign-off run of those three checks alone, but its `clk_core` mean
  was 5.371 ns and its skew 0.911 ns, outside 5.1 ns +-5% and 0.8 ns. So `make signoff` on a clean
  checkout would today give a top that misses the clock targets; the skew depends on which
  clock leaves the ECO rounds buffer.
- Top `clk_core` skew is 0.788 ns against 0.8 ns, 12 ps inside, on the signed-off top.
- Partition utilization is 57.53%, inside the floorplan check's 56 +- 2% but above the plan's
  56%. A wider outline at 55.99% (1,200 x 1,629 um) was placed, and its global route was
  stopped before it ended, so whether it routes is not known.
- Two cases of the second review are not fixed: a sorter bucket holds four clusters of one time
  unit and the lap spans 256 units; and more than `WINDOW_DEPTH` p clusters in range lose pairs as
  counted window overflows instead of lowering throughput.
- `repair_design` on a routed database reports nets over their slew limit and then changes no
  cell (seen on the partition's rounds); the ECO's slew-buffer step (`ECO_SLEW_BUFFER=1`) stands
  in for it on the partition's third round only.
- In the ECO's two-corner session, the top's constraints take the partition's slow `clk_fe`
  latency for the scan-output budgets at the fast corner too, so its hold repair works on
  violations (-0.295 ns on `scan_out[10]` in the third round) that sign-off, one corner a run,
  does not see; it added 3 buffers there. Not fixed.
- The ECO round's scan-port step counts an antenna diode as a second load, so a second round
  adds a second buffer to such a port. It is harmless and not fixed.
- Icarus 12 runs the RTL differently from Icarus 13 and Verilator (the ID read comes back wrong
  and 319 pairs are issued instead of 192 in the four-state run); the four-state run requires
  Icarus 13. Whether this is a simulator fault or a race in the RTL is not known.

## Test command

    bash .ci/run

It installs the distribution packages it uses and runs `make ci`, which runs the model's unit
tests, checks that the committed test cases are what the model generates, runs the testbench
and mutants at both levels through the sign-off command (`signoff run --only
lock,design,bench,mutants`), measures coverage at both levels, runs the four-state simulation,
takes the partition through global placement, holds the placed partition to its floorplan and
scan plan, shifts every scan chain of the placed partition, and runs the early constraint
sign-off of both levels. It ends with a line `N passed, N failed`.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off), Yosys with its built-in `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog 13, KLayout, Python 3.11 and the IHP SG13G2 PDK at
`$PDK_ROOT/ihp-sg13g2`. The flow reads the
platform files of `$FLOW_HOME/platforms/ihp-sg13g2` where they lie.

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
| `doc/` | specification, interface, design review, figures |
| `runs/` | table of runs and records of the runs that decided something |

`build/` holds every generated result and is not committed.

## Flow

`make signoff` takes both levels from the RTL to GDS, runs the sign-off command on each, and then
the project's own checks (`scan-sim`, `xcheck`, `flat-timing`, `reset-timing`, `clock-report`,
`check-tm2`, `stop-restart-report`). The stages of a level are `synth`, `floorplan`, `place`,
`cts`, `route`, the ECO rounds and `gds`. Each ECO round is a timing, electrical and antenna
repair on the routed database, on the sign-off command's own extraction of the round before
(`5_2_eco`, `5_3_eco`, `5_4_eco`), and the final views take the last one. The third round adds
the partition's clock tree trims and slew buffers and the top's placement of the partitions'
clock pins against their link flops (`flow/clock_trim.tcl`, `flow/eco.tcl`). The partition's
timing views read the sign-off command's extraction of its final database, one corner a session.
Each stage reruns when the content of its inputs changes, except the ECO rounds, which follow
the date of `flow/eco.tcl`. `ABSTRACT_STAGE=4_cts` gives the top preliminary partition views from the
partition's clock tree stage.
