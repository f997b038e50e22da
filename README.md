# Nyasa-CDR

Nyasa-CDR is a four-lane clock and data recovery (CDR) emulation and deskew engine for the acquisition ASIC of a
serial-data oscilloscope. Each lane takes 32 eight-bit samples per lane clock from its digitizer link PHY, finds the
threshold crossings, tracks the data clock of the device under test and decides up to ten unit intervals per word. The
top shares one frequency integrator between the four loops, maps and deskews the lanes by bit index, triggers on a
multi-lane pattern and keeps 1,024 cycles of aligned bits and phase in a capture ring that you read out on a 128-bit
stream. It is built in ASAP7 for a 1.0 GHz core clock, in two levels: the lane partition `cdr_lane`, hardened once and
placed four times, and the top `cdr_top`.

The design is **not signed off**. The status of each target is in the table below and in `signoff/pending`.

![cdr_lane after global placement](runs/cdr_lane_place.png)

## Test

    bash .ci/run

This runs the reference model's tests, the sign-off groups `lock`, `design` and `bench` at both levels, the layout flow of
`cdr_lane` through global placement, `signoff run --early` on both levels and the floorplan and scan check. It needs the
tools that the machine provides (Verilator, Yosys, OpenROAD, ORFS at `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off and is not part of this repository) and installs pytest if it is missing.

## Targets and results

Figures are from the commit named in each row. Timing rests on the SRAMs' typical views, so every timing figure is an
estimate.

| target | limit | measured | run, commit |
|---|---|---|---|
| lane throughput at the workload | at least 8.4 Gb/s | 9.360 Gb/s | bench `workload`, 596ef8e |
| throughput per decision slot | at least 0.935 Gb/s | 0.936 Gb/s | bench `workload`, 596ef8e |
| cells, whole design | about 119,000 | about 230,000 (4 x 47,507 and 40,393 at the top) | synthesis, runs/cells.rst |
| cells, partition | about 26,000 (limit 52,000, 1.5 times at sign-off) | 47,507 | synthesis, runs/cells.rst |
| placed setup WNS at SS, `cdr_lane` | at least -50 ps | -92 ps | runs/lane_place_2.rst |
| placed setup WNS at SS, `cdr_top` | at least -50 ps | not placed yet | |
| `cdr_lane` global route overflow | 0 | 0 | runs/lane_place_2.rst |
| SLVT share | at most 35% | 21% (`cdr_lane` synthesis) | runs/lane_place_2.rst |
| partition utilization | 54% | 53% placed | runs/lane_place_2.rst |
| routing, GDS, full sign-off | SIGNOFF PASS at both levels | not run | |

## Contents

| folder | what it holds |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `lane/` (the partition), `top/` |
| `sim/models/` | models of the two SRAM macros with the LEF's pins |
| `model/` | Python reference model and the case generator |
| `tb/`, `tests/` | the top-level testbench, its cases, and unit tests |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS synthesis settings and the project's own floorplan, power grid, scan, placement and routing stages |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table, run records and layout pictures |

## Build

| command | result |
|---|---|
| `make lane-place` | `cdr_lane` synthesized, floorplanned, power grid, scan and placed in `build/cdr_lane/` |
| `make lane-groute` | global route of `cdr_lane` |
| `make top-place` | `cdr_top` with the partition's views |
| `make ci-flow` | the CI's flow step |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes.
