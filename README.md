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

TABLE

## Open items

OPEN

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
