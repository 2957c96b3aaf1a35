# Turbot-SHP

Turbot-SHP is the double-sided strip hit pairer of a tracker concentrator chip in IHP SG13G2. It
takes the p-side and n-side cluster streams of four sensors, each on its own 100 MHz clock that
may stop, restart and be reset alone, pairs clusters that agree in time, charge and strip
overlap, and sends the pairs merged in time order to the uplink framer at one pair per core
cycle. The block has two levels: the sensor partition `shp_sensor` (three SRAMs, hardened once
and placed four times) and the top level `turbot_shp` (time merge, 1,024-record output buffer in
two SRAMs, register ring, counters, clock-loss watchdog and reset control).

![Placed sensor partition](doc/figures/shp_sensor_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the design review with its covering tests is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is at the trial netlist: RTL, reference model, testbench and constraints of both
levels, and both levels placed. Nothing is routed and nothing is signed off. RTL is not frozen.

The next table gives the targets against the measured results. Each figure names the commit
and the run that produced it. Timing figures are after global placement, at the slow corner
(1.08 V, 125 C) with placement parasitics, ideal clocks, scan flops, clock gates, 5% OCV and the
specification's uncertainty; they are estimates until the layout is routed and extracted, and
the top's rest on the partition's abstract and timing views.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Pairs issued per 1,000 core cycles, four sensors saturated | 990 or more | 996 | 8be0309, CI `make bench-turbot_shp` (`+test=workload`) |
| n clusters retired per 1,000 fe cycles, one sensor | 990 or more | 1000 | 8be0309, same run (`+test=single`) |
| Pairs per 1,000 core cycles, one sensor | 990 or more | 999.3 | 8be0309, same run |
| Testbench runs passing, both levels | 9 of 9 | 9 of 9 | 5479244, CI `make mutants-shp_sensor mutants-turbot_shp` |
| Partition cells (synthesized) | 17,000 planned, 34,000 limit | 27,403 (25,597 logic, 6,005 registers) | 5479244, CI `make place-shp_sensor` |
| Top own cells (synthesized) | 11,000 planned, 22,000 limit | 9,176 (8,696 logic, 3,277 registers) | 8be0309, `make place-turbot_shp` |
| `WINDOW_DEPTH` | 8 to 24 | 8 (29,003 cells at 16, 25,639 at 8) | runs/2026-12-24-window-depth.rst |
| Partition utilization (plan's definition) | 56% | 56.21% on 1,098.24 x 1,754 um | 5479244, CI `make check-floorplan` |
| Partition setup WNS / TNS, `func` | -0.5 ns or better | +0.915 / 0 ns | 5479244, CI `make place-shp_sensor` |
| Partition hold WNS (before clock tree) | for the clock tree stage | -0.258 ns, SRAM inputs (R9) | 5479244, same run |
| Top setup WNS / TNS, `func` | -0.5 ns or better | -1.31 / -1.31 ns (one ring-bridge path; merge and links meet) | 9a71664, `make place-turbot_shp` in a separate build folder on partition views of 00:02 |
| Top die | near 2:1 | 4,572.48 x 2,274 um | flow/turbot_shp/config.tcl |
| Early sign-off (constraints) of both levels | SIGNOFF PARTIAL with no failure | passes | 5479244, CI `make early` |
| CI time | about 20 minutes | 21 min 19 s, of which mutants 12.6 min | 5479244, `bash .ci/run` in a fresh clone |

## Open items

The items below are open. The sign-off command's own rows are in `signoff/pending`.

- The top misses setup at placement by 1.31 ns on one ring-bridge path (`u_bridge.data_core`),
  after the merge's bound registers were taken off the key compare (commit 9a71664; -1.94 ns
  before). A split of each link into a buffer at the partition pins and a head stage beside the
  merge was tried and placed worse (-0.95 ns WNS but -8.3 ns TNS), because the placer kept the
  head stages away from the merge; it needs a placement region for the merge and heads.
- The partition is 27,748 cells against the 17,000 planned, so its outline grew from
  940 x 1,440 um to 1,098.24 x 1,754 um at 56%. The sorters' per-bucket state and the pairer's
  look-ahead compare dominate.
- Two cases of the second review of the plan are not fixed: a sorter bucket holds four clusters
  of one time unit and the lap spans 256 units, so a fifth cluster or a lagging read position
  leads to counted drops while the SRAM has room; and more than `WINDOW_DEPTH` p clusters in
  range lose pairs as counted window overflows instead of lowering throughput.
- Nothing is routed: clock trees (with the SRAM clocks 0.5 ns early, R9), routing, GDS and the
  full sign-off runs are the next stage. The flat timing script across the hierarchy (R11) and
  the scan shift simulation (R8) are not written. Coverage is not run yet.
- Mutants run in CI at both levels and miss the 85% bar over all modules: 20 of 30 at the top
  (commit beb9c57) and 25 of 30 in the partition (commit 9a71664). The survivors and the tests
  they call for are in runs/2026-12-24-mutants.rst.
- Hold at placement misses by up to 0.26 ns (partition) and 0.47 ns (top), all on SRAM inputs;
  this is left for the clock tree stage.

## Test command

    bash .ci/run

It installs the distribution packages it uses and runs `make ci`, which runs the model's unit
tests, checks that the committed test cases are what the model generates, runs the testbench at
both levels through the sign-off command (`signoff run --only lock,design,bench`), takes the
partition through global placement, holds the placed partition to its floorplan and scan plan,
and runs the early constraint sign-off of both levels. It ends with a line `N passed, N failed`.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off), Yosys with its built-in `read_slang`, OpenROAD, Verilator,
KLayout, Python 3.11 and the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`. The flow reads the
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
| `scripts/` | CI checks and the floorplan check |
| `doc/` | specification, interface, design review, figures |
| `runs/` | table of runs and records of the runs that decided something |

`build/` holds every generated result and is not committed.
