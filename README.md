# Nyasa-CDR

Nyasa-CDR is a four-lane clock and data recovery (CDR) emulation and deskew engine for the acquisition ASIC of a
serial-data oscilloscope. Each lane takes 32 eight-bit samples per lane clock from its digitizer link PHY, finds the
threshold crossings, tracks the data clock of the device under test and decides up to ten unit intervals per word. The
top shares one frequency integrator between the four loops, maps and deskews the lanes by bit index, triggers on a
multi-lane pattern and keeps 1,024 cycles of aligned bits and phase in a capture ring that you read out on a 128-bit
stream. It is built in ASAP7 for a 1.0 GHz core clock, in two levels: the lane partition `cdr_lane`, hardened once and
placed four times, and the top `cdr_top`.

The design is **not signed off**. The status of each target is in the table below and in `signoff/pending`.

![cdr_lane after placement, RTL 9dc66fc](runs/cdr_lane_place.png)

## Test

    bash .ci/run

This runs the reference model's tests, the unit tests, the sign-off groups `lock`, `design`, `bench`, `coverage` and
`mutants` at both levels, the layout flow of
`cdr_lane` through global placement, `signoff run --early` on both levels and the floorplan and scan check. It needs the
tools that the machine provides (Verilator, Yosys, OpenROAD, ORFS at `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off and is not part of this repository) and installs pytest if it is missing.

## Targets and results

Timing is at SS with 5% derates and ideal clocks, before the clock tree, and rests on the SRAMs' typical views, so every
timing figure is an estimate. Each figure names the run or record that made it; the commit is that of the RTL it ran on.

| target | limit | measured | run, commit |
|---|---|---|---|
| lane throughput at the workload | at least 8.4 Gb/s | 9.360 Gb/s | bench `workload`, 9dc66fc |
| throughput per decision slot | at least 0.935 Gb/s | 0.936 Gb/s | bench `workload`, 9dc66fc |
| bench runs | all pass | 11 of 11 | `signoff --only bench`, 9dc66fc |
| coverage, lines and branches | at least 90% | passes at both levels | `signoff --only coverage`, ba779c4 |
| mutants caught | 26 of 30, 14 of 20 control | bars met at both levels (top 26 and 19, lane 27 and 20) | `signoff --only mutants`, ba779c4 |
| cells, whole design | about 119,000 | about 242,000 (4 x 48,375 and 48,350 at the top) | synthesis, runs/cells.rst, 7e43104 |
| cells, partition | about 26,000 (locked limit 52,000) | 48,375 | synthesis, 9dc66fc |
| setup WNS at SS, `cdr_lane` | at least -50 ps placed | 0.0 ps placed (7e43104), -8.2 ps at global route (9dc66fc) | runs/runs.rst |
| setup WNS at SS, `cdr_top` | at least -50 ps placed | -457 ps placed (crossbar's common-count loop) | runs/top_place_2.rst, 7e43104 |
| `cdr_lane` global route overflow | 0 | 0 | runs/runs.rst, 9dc66fc |
| SLVT share | at most 35% | 23% lane, 12% top (synthesis) | runs/runs.rst |
| partition utilization | 54% | 52% (outline 111.7 x 131.2 um) | runs/runs.rst |
| plain channels between partitions | at most 12 um | 9.7 to 10.2 um | runs/top_place_1.rst |
| M7 tracks reserved at the top | one third | 34.2% of the outline | runs/top_place_1.rst |
| clock trees, routing, GDS, IR, full sign-off | SIGNOFF PASS at both levels | not run | |

The partition is about 1.9 times its planned size, so both outlines are larger than the plan's (runs/cells.rst). The top
misses 1.0 GHz after placement in the crossbar's common-count loop (runs/top_place_2.rst).

## Open work

- The top misses 1.0 GHz after placement by 457 ps. The crossbar's entry assembly and the integrator were pipelined after
  runs/top_place_1.rst; the crossbar's common-count loop (minimum of the available counts, join and pointer update in one
  cycle) is now the worst path and needs a restructured loop (runs/top_place_2.rst).
- The partition and the top are about twice their planned cell counts (runs/cells.rst).
- Not built yet: clock trees, detailed routing, GDS, the hand-off views beyond the placed abstract, the power grid's IR
  analysis with feed points, the full `signoff run` of each level, flat timing across the hierarchy, flat skew and
  insertion, the Gray pointer table at SS and FF, the scan shift simulation, and the four-state simulation after reset.
  The scan chains are stitched by location at placement.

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
