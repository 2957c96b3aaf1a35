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

The design has had its first full pass. Both levels are placed, clock-tree built, routed with no
router or antenna violation, repaired by scripted ECO rounds on the routed database, streamed to
GDS and run through the sign-off command in both modes. Nothing is signed off yet. The
partition's whole run passes 27 checks, DRC, LVS, IR drop, timing and mutants among them, and
fails two on 5 pins (4 slew pins at slow and one clock pin at 157 ps), which now stand as
pending rows. The top passes 26 checks in a run of every check but DRC, LVS and the levels
check, with `sdc` open on its `tool:` rows. Its LVS passes (11 of 11 items, the partitions by
their own LVS), its levels check fails because the partition's run says FAIL, and its DRC run
did not finish. RTL is frozen (see below).

The next table gives the targets against the measured results. Each figure names the commit
and the run that produced it. "Sign-off run" figures come from `signoff run` on the final
database with extracted parasitics; "flow" figures from the flow's own reports, with
placement or global-route parasitics, and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Pairs issued per 1,000 core cycles, four sensors saturated | 990 or more | 996 | dd712de, partition sign-off run (bench) |
| n clusters retired per 1,000 fe cycles, one sensor | 990 or more | 1000 | dd712de, same run |
| Testbench runs passing, both levels | all | 17 of 17 items at the top, 13 of 13 in the partition | dd712de, sign-off runs of both levels (bench) |
| Mutants caught, top | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | dd712de, top sign-off run |
| Mutants caught, partition | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | dd712de, partition sign-off run |
| Coverage, lines / branches | 90% / 90% | passes at both levels (3 of 3 items each) | same runs; 78ad4ea: top 99.3% / 98.0%, partition 99.8% / 97.9% |
| Partition cells (synthesized) | 17,000 planned, 34,000 limit | 27,403 (25,597 logic, 6,005 registers) | f79fd15, `make synth-shp_sensor` |
| Top own cells (synthesized) | 11,000 planned, 22,000 limit | 9,141 (8,672 logic, 3,277 registers) | dd712de, top sign-off run (`size`) |
| `WINDOW_DEPTH` | 8 to 24 | 8 (29,003 cells at 16, 25,639 at 8) | runs/2026-12-24-window-depth.rst |
| Partition utilization (plan's definition) | 56% | 57.53% on 1,098.24 x 1,754 um (inside the check's 56 +- 2%) | f79fd15, `check_floorplan.py` on the placed partition |
| Die | near 2:1 | 4,572.48 x 2,424 um (ratio 1.89) | dd712de, top sign-off run |
| Partition global-route overflow | 0 | 0 tiles (612 before the floorplan fix) | f79fd15, `make route-shp_sensor` |
| Partition setup WNS / TNS, func, slow / fast | 0 / 0 | +0.233 / +1.753 ns, TNS 0 (shift +8.684 / +10.053) | dd712de, partition sign-off run |
| Partition hold WNS, slow / fast | 0 | +0.193 / +0.051 ns (both modes) | dd712de, same run |
| Partition recovery / removal, slow / fast | 0 | recovery +2.852 / +7.115 ns, removal +1.433 / +0.509 ns (func) | dd712de, same run |
| Partition `clk_fe` mean insertion / skew (slow) | 2.7 ns +-5% / 0.5 ns | 3.004 / 0.549 ns by the sign-off command (misses both); 2.706 / 0.367 ns in the clock tree stage | dd712de, same run; f79fd15, `make cts-shp_sensor` |
| Partition `clk_core` mean insertion (slow) | none set | 0.672 ns | dd712de, same run |
| Partition SRAM clock lead (slow) | 0.5 ns | 0.52 to 0.54 ns (flow) | f79fd15, `make cts-shp_sensor` |
| Partition clock-pin slew at typical | 150 ps | 157.0 ps on one pin (open) | dd712de, same run |
| Partition electrical | no miss | 4 slew pins at slow over (open); capacitance, fanout and port buffers pass | dd712de, same run |
| Partition router violations, antenna violations | 0 / 0 | 0 / 0 | dd712de, same run |
| Partition DRC / LVS | 0 / clean | 0 (862 KLayout rules) / clean (78,131 instances, 33,852 nets) | dd712de, same run |
| Partition IR drop, VDD / VSS | 1.5% | 0.070% / 0.057% (static, ideal supplies on the TopMetal1 pins) | dd712de, same run |
| Partition power (workload) | none set | 32.6 mW | dd712de, same run |
| Top setup WNS / TNS, func and shift, slow / fast | 0 / 0 | +0.075 / 0 at slow, +3.301 / 0 at fast (func); +14.754, +17.457 (shift) | dd712de, top sign-off run |
| Top hold WNS, slow / fast | 0 | +0.161 / +0.021 ns (both modes) | dd712de, same run |
| Top recovery / removal, slow / fast | 0 | recovery +3.589 / +7.351 ns, removal +0.845 / +0.273 ns (func) | dd712de, same run |
| Top `clk_core` mean insertion / skew (slow) | 5.1 ns +-5% / 0.8 ns | 5.263 / 0.788 ns (top's own flip-flops) | dd712de, same run |
| Top clock-pin slew at typical | 150 ps | 120.4 ps | dd712de, same run |
| Top router violations, antenna violations | 0 / 0 | 0 / 0 | dd712de, same run |
| Top electrical (slew, capacitance, fanout, port buffers) | no miss | passes, 19 of 19 items | dd712de, same run |
| Top IR drop, VDD / VSS | 1.5% | 0.049% / 0.032% (static, ideal supplies on the TopMetal2 pins) | dd712de, same run |
| Top power (workload) | none set | 12.6 mW, the partitions by their Liberty only | dd712de, same run |
| Top DRC / LVS | 0 / clean | DRC not finished (the flat chip, started 12:20, still reading layers at 13:03); LVS clean (11 of 11 items, the partitions by their own run) | dd712de, `--only drc` and `--only lvs,levels` runs |
| Flat timing across the hierarchy, both modes, slow and fast | no miss | passes; boundary hold at fast +0.141 ns into the partitions, +0.155 ns out | dd712de, `make flat-timing` on the sign-off runs' netlists and SPEF |
| Scan shift, every chain, both levels | no mismatch | 13,545 cycles a level, 0 mismatches, 20 chains at the top | 85a61e0 (partition) and dd712de (top), `make scan-sim` on the final databases |
| Four-state run, control outputs after reset | no unknown | 0 in 38,516 samples | 85a61e0, `make xcheck` |
| Recovery and removal at every asynchronous pin, both levels, slow and fast | no miss, none untimed | 6,005 partition and 27,297 flat pins timed; worst recovery +2.832 ns, removal +0.273 ns | dd712de, `make reset-timing` |
| Clock report: insertion, skew, SRAM lead, boundary window, tree slew, every clock, corner and mode | targets of the specification | FAIL: partition `clk_fe` 3.004 ns and 0.549 ns skew at slow; `u_sensor1`'s link flops up to 0.181 ns from its port flops at fast (window 0.15). Passes: `clk_core` over all 3,890 flops 5.296 ns and 0.788 ns; SRAM clocks 0.53 to 0.71 ns early; tree slew at most 0.374 ns against 0.40 | dd712de, `make clock-report` |
| TopMetal2 spacing (TM2.bR) on the GDS | 0 | 0 (80 TopMetal2 shapes at the top, none wide; none in the partition) | dd712de, `make check-tm2` |
| Stop/restart of `clk_fe2` | the three requirements | all three pass; sensor 2 takes the strobe on returning edge 66 | dd712de, `make stop-restart-report` |
| CI | passes | 11 passed, 0 failed, 2,164 s at 4 jobs on 6 cores | 6444d4b, `bash .ci/run` in a fresh clone |

### RTL freeze

RTL is frozen at its content of commit 9a71664, unchanged since, and the freeze is declared
with this pass. The sign-off runs of this pass called for no RTL change:
the partition's mutant miss was closed by a better test case, and every other miss lay in the
layout. From here an RTL change needs a reason from a report, a review or a failing test.

## Open items

The items below are open. The sign-off command's own rows are in `signoff/pending`.

- Top DRC has not finished. The sign-off command checks the whole chip flat, partitions
  included, and its run (started at 12:20 on the final GDS) was still reading layers at 13:03.
  The partition's own DRC passes (3 of 3 items, no waiver).
- Partition electrical: after the second ECO round, 4 slew pins miss at slow. One
  `sg13g2_nand3_1` drives a load 461 um away beyond the n sorter's SRAM (2.673 ns against
  2.507), and an SRAM address pin is at 0.671 ns against 0.595. One clock pin is at 157.03 ps
  against 150 at typical (`u_sort_n.read_address[3]`). The first ECO round's database had passed
  clocks. A third ECO round (`ROUTED_shp_sensor=5_4_eco`) is written for them. Its first run was
  lost, because the ECO script was edited while the run was reading it, and it has not been run
  again. Each round leaves a few misses, because the repair's new buffers have no extracted
  wires until the next extraction.
- Partition `clk_fe` insertion and skew miss at sign-off: a mean of 3.004 ns and a skew of 0.549
  ns at slow, against 2.7 ns +-5% and 0.5 ns. The clock tree stage measured 2.706 and 0.367 ns
  on placement parasitics. The routed wire from the south pin to the root delay chain carries
  240 fF (0.33 ns at the port in the sign-off path of the routed database before the ECO
  rounds), and the ECO rounds added clock buffers;
  the root delay is set before either, and the difference has not been analysed further.
- The top's `fe` port budgets count from the partition's published `clk_fe` latency, which the
  sign-off command reads as a minimum input delay above 0 (`tool:` rows in `signoff/pending`,
  tried again with signoff 1.6d with the same result). The flat timing script times those
  ports against the partition's registers instead, and passes.
- Top `clk_core` skew is 0.788 ns against 0.8 ns, 12 ps inside. The ECO round's clock-leaf
  buffers move their flip-flops by up to 0.4 ns, so the skew depends on which leaves they take
  (0.361 ns before the round on the trial top). The partitions' `clk_core` pins land from 0.08
  ns early to 0.13 ns late against their targets, and the clock report's boundary window fails
  for `u_sensor1`: its link flops arrive up to 0.181 ns before its port flops at fast, against
  0.15 ns, though flat hold across that boundary passes.
- Partition utilization is 57.53%, inside the floorplan check's 56 +- 2% but above the plan's
  56%. A wider outline at 55.99% (1,200 x 1,629 um) was placed, and its global route was
  stopped before it ended, so whether it routes is not known.
- Two cases of the second review are not fixed: a sorter bucket holds four clusters of one time
  unit and the lap spans 256 units; and more than `WINDOW_DEPTH` p clusters in range lose pairs as
  counted window overflows instead of lowering throughput.
- Power and IR drop at the top are estimates: the partitions count only by what their Liberty
  views state. The partition's own power and IR drop come from its run.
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
(`5_2_eco`, `5_3_eco`, and for the partition `5_4_eco`), and the final views take the last one.
Each stage reruns when the content of its inputs changes. `ABSTRACT_STAGE=4_cts` gives the top preliminary partition views from the
partition's clock tree stage.
