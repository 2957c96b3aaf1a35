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

The design is in its first full pass. Both levels have clock trees. The top is routed with no
router violation and no antenna violation, on the partition views of the partition's clock tree
stage, and its sign-off run passes timing, clocks, routing, grid and logic checks. The
partition's detailed route did not converge within the session: after two hours it was still in
the router's late repair iterations on the congested area at the east end of the n sorter. So no
GDS exists for either level, no DRC, LVS, power or IR-drop run has been made, and nothing is
signed off. RTL is not frozen.

The next table gives the targets against the measured results. Each figure names the commit
and the run that produced it. "Sign-off run" figures come from `signoff run` on the routed
database with extracted parasitics; "flow" figures from the flow's own reports, with
placement or global-route parasitics, and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Pairs issued per 1,000 core cycles, four sensors saturated | 990 or more | 996 | 5479244, CI bench (`+test=workload`) |
| n clusters retired per 1,000 fe cycles, one sensor | 990 or more | 1000 | 5479244, CI bench (`+test=single`) |
| Testbench runs passing, both levels | 9 of 9 | 9 of 9 | d83d9b2, CI in a fresh clone (`bash .ci/run`) |
| Mutants caught, top | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | 78ad4ea, runs/2026-12-25-mutants.rst |
| Mutants caught, partition | 26 of 30, 14 of 20 control | 25 of 30, 16 of 20 (open) | 78ad4ea, same record |
| Coverage, lines / branches | 90% / 90% | top 99.3% / 98.0%, partition 99.8% / 97.9% | 78ad4ea, `make coverage-<level>` |
| Partition cells (synthesized) | 17,000 planned, 34,000 limit | 27,403 (25,597 logic, 6,005 registers) | 5479244, CI `make place-shp_sensor` |
| Top own cells (synthesized) | 11,000 planned, 22,000 limit | 9,141 (8,672 logic, 3,277 registers) | 9fd8493, sign-off run `size` |
| `WINDOW_DEPTH` | 8 to 24 | 8 (29,003 cells at 16, 25,639 at 8) | runs/2026-12-24-window-depth.rst |
| Partition utilization (plan's definition) | 56% | 57.44% on 1,098.24 x 1,754 um | 6d3acfa, `check_floorplan.py` on the placed partition |
| Die | near 2:1 | 4,572.48 x 2,404 um (ratio 1.90) | 6d3acfa, sign-off run of the top |
| Partition `clk_fe` mean insertion / skew (slow) | 2.7 ns +-5% / 0.5 ns | 2.703 / 0.606 ns (late-derated arrival, flow) | 6d3acfa, `make cts-shp_sensor` |
| Partition SRAM clock lead (slow) | 0.5 ns | 0.47 to 0.53 ns (flow) | 6d3acfa, same run |
| Top `clk_core` mean insertion / skew (slow) | 5.1 ns +-5% / 0.8 ns | 5.248 / 1.264 ns (top's own flip-flops; open) | 71e43d5, sign-off run of the routed top |
| Top setup / hold WNS, func and shift, slow to fast | 0 / 0 | +0.041 / +0.012 ns | 71e43d5, same run |
| Top router violations, antenna violations | 0 / 0 | 0 / 0 | 71e43d5, same run |
| Top clock-pin slew at typical | 150 ps | 89.8 ps | 71e43d5, same run |
| Early sign-off (constraints) of both levels | SIGNOFF PARTIAL with no failure | passes, with the listed `tool:` rows | d83d9b2, CI |
| CI time | about 20 minutes | 38 min 6 s at 4 jobs on 5 cores, 11 steps passed | c00a92c, `bash .ci/run` in a fresh clone |

## Open items

The items below are open. The sign-off command's own rows are in `signoff/pending`.

- The partition's detailed route does not converge. Global routing left 612 overflowing tiles,
  over the east end of the n sorter and in the corridor beside it, and the detailed router spent
  over an hour in its late repair iterations there. The partition's final views, GDS and sign-off
  run, and the flat timing, reset timing, clock report and TopMetal2 checks on the routed
  layouts, wait for it. The top is routed on the partition's clock-tree-stage views, whose
  abstract has the same outline, pins and obstructions as a routed one; its timing views are
  estimates.
- No GDS of either level has been streamed and checked by DRC or LVS, and no power or IR-drop
  run has been made.
- Top electrical: three output-buffer SRAM data outputs (`B_DOUT`) drive up to 75 fF against
  their 64 fF limit at the slow corner.
- Top `clk_core` skew is 1.264 ns against 0.8 ns. The ECO round buffered clock leaves whose
  flip-flops the placer had spread over up to 1.6 mm (the links' head registers, pulled towards
  the merge), which cured the clock-slew failure (302.8 ps before, 89.8 ps after, at typical)
  but made those leaves late. The tree stage must keep such leaves compact instead.
- The top's `fe` inputs reach the partition pins with no top-level buffer (269 ports), because
  the south margin has no rows. Rows there need a supply connection of their own.
- The top's `fe` port budgets count from the partition's published `clk_fe` latency, which the
  sign-off command reads as a minimum input delay above 0 (`tool:` rows in `signoff/pending`).
  The flat timing script times those ports against the partition's registers instead.
- Partition `clk_fe` skew is 0.606 ns against 0.5 ns: the gated branches of the pairer's n entries
  arrive up to 0.2 ns after the rest. Its hold repair after global route was left to the ECO
  stage, because the global route left 612 overflowing tiles and every change rerouted them.
- The flow targets the late-derated clock arrival (1.05 times the nominal one), while the
  sign-off command and the clock report take the mean of early and late: the partition's
  `clk_fe` mean is about 2.57 ns by the second measure, inside 5% of 2.7 ns by a few ps.
- Partition mutants miss by one (25 of 30); the survivors are invisible from the top's ports and
  need a bench of the partition alone.
- Partition utilization is 57.44% with the west routing channel, inside the floorplan check's
  56 +- 2% but above the plan's 56%.
- Two cases of the second review are not fixed: a sorter bucket holds four clusters of one time
  unit and the lap spans 256 units; and more than `WINDOW_DEPTH` p clusters in range lose pairs as
  counted window overflows instead of lowering throughput.
- RTL freeze is not declared.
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
`cts`, `route`, `eco` (a timing, electrical and antenna repair round on the routed database,
taken into the final views with `ROUTED=5_2_eco`) and `gds`; each reruns when the content of its
inputs changes. `ABSTRACT_STAGE=4_cts` gives the top preliminary partition views from the
partition's clock tree stage.
