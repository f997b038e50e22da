# Nyasa-CDR

Nyasa-CDR is a four-lane clock and data recovery (CDR) emulation and deskew engine for the acquisition ASIC of a
serial-data oscilloscope. Each lane takes 32 eight-bit samples per lane clock from its digitizer link PHY, finds the
threshold crossings, tracks the data clock of the device under test and decides up to ten unit intervals per word. The
top shares one frequency integrator between the four loops, maps and deskews the lanes by bit index, triggers on a
multi-lane pattern and keeps 1,024 cycles of aligned bits and phase in a capture ring that you read out on a 128-bit
stream. It is built in ASAP7 for a 1.0 GHz core clock, in two levels: the lane partition `cdr_lane`, hardened once and
placed four times, and the top `cdr_top`.

The design is **not signed off**. Every open item is in the table below and in `signoff/pending`.

![cdr_lane routed, RTL 9dc66fc, flow 76c4d69](runs/cdr_lane_final.png)

## Test

    bash .ci/run

This runs the reference model's tests, the unit tests (lane shell, lane datapath, top control and crossbar, and the
crossbar against its pre-restructure copy), the four-state reset simulation, the sign-off groups `lock`, `design`,
`bench`, `coverage` and `mutants` at both levels, the layout flow of `cdr_lane` through global placement,
`signoff run --early` on both levels, the scan shift simulation of the placed partition with its self-test, and the
floorplan and scan check with its own failing case. It needs the tools that the machine provides (Verilator, Icarus,
Yosys, OpenROAD, KLayout, ORFS at `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off and is not
part of this repository) and installs pytest if it is missing.

## Sign-off

`signoff` is the sign-off tool that the project needs; only SIGNOFF PASS signs a level off. `make signoff` rebuilds
both levels from the RTL to GDS, runs `signoff run` in full on each, then the project's own checks (`make checks`). The
project's checks cover what `signoff` does not measure:

| check | command | what it fails on |
|---|---|---|
| flat timing, both modes, SS and FF | `make flat-checks` (`scripts/flat_run.py`) | negative slack anywhere in the flat design (both netlists, a SPEF per partition copy) |
| flat clock trees | same, `scripts/clock_tree.tcl` | `core_clk` insertion over 595 ps or skew over 100 ps flat, a lane clock over 350 ps or 80 ps, an interface register over 30 ps from its partition's port registers |
| Gray pointer table | same, `scripts/gray_pointers.tcl` | a pointer bit over 600 ps or a spread over 200 ps, in any partition copy, at SS or FF |
| SLVT share | `make slvt-check` | more than 35% SLVT cells at a level or flat |
| floorplan and scan targets | `make floorplan-final`, `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, channels, the M7 reservation, chains, routing layers |
| scan shift | `make scan-shift`, `make test-scan-shift` | a chain that does not shift a pattern through in exactly its length, mixes clocks, or ends on a synchronizer |
| four-state reset | `make fourstate` | any control output or control register unknown two cycles after reset, lanes enabled or all disabled |
| crossbar equivalence | `make crossbar-equivalence` | any cycle where the lane crossbar and its pre-restructure copy differ |
| abutment | `make abutment-check` (`scripts/check_abutment.py`) | a signal net of the routed top without a wire that is not one port lying on its partition's pin; stands in for sign-off's `parasitics` on those nets |

Each of them was seen to fail on a bad input: broken netlists (scan shift), a broken floorplan, a mutated crossbar, a
top without its clock tree (flat timing and clock trees), limits tightened below the measured figure (SLVT share,
Gray pointers), and an unrouted top and a port moved off its pin (abutment).

## Targets and results

Timing rests on the SRAMs' typical views, so every timing figure is an estimate. Each figure names the run or record
that made it and the commit of the layout it ran on.

| target | limit | measured | run, commit |
|---|---|---|---|
| lane throughput at the workload | at least 8.4 Gb/s | 9.360 Gb/s | sign-off bench `workload`, 9f276a9 |
| throughput per decision slot | at least 0.935 Gb/s | 0.936 Gb/s | sign-off bench `workload`, 9f276a9 |
| bench runs | all pass | 15 of 15 lane, 18 of 18 top | sign-off `bench`, 9f276a9 |
| gate-level bench | all pass | 22 of 22 on the partition's netlists; top synthesized netlist 11 of 11 | `signoff_1` second run; top `gatesim`, 2f1e5c7 |
| coverage, lines and branches | at least 90% | passes at both levels | sign-off `coverage`, 9f276a9 |
| mutants caught | 85% all, 70% control | lane 90% and 100%; top 97% and 95% (29 of 30, 19 of 20) | sign-off `mutants`, 67cd4fe |
| cells, partition | at most 52,000 | 50,845 routed (48,371 synthesized) | runs/lane_route_2.rst, 76c4d69 |
| cells, top | at most 45,000 (buffers and ties aside) | 47,147 | sign-off `size`, b3d83aa |
| setup and hold, `cdr_lane`, both modes, SS and FF, extracted | 0 or better | +17.9 ps setup, +5.3 ps hold | runs/signoff_1.rst, 76c4d69 |
| setup WNS at SS, `cdr_top` placed | at least -50 ps | 0.0 ps at 9f276a9; -56.3 ps at b45afca, one functional-mode `scan_in` whose budget now counts from the partition's lane clock | runs/top_place_4.rst, runs/top_route_1.rst |
| setup and hold, `cdr_top` after global route | 0 or better | -147.3 ps setup (functional-mode scan_in budgets), -27.6 ps hold (lane words through the views) | runs/top_route_1.rst, b45afca |
| flat timing, both modes, SS and FF | 0 or better | func: SS setup -62.5 ps, SS hold -36.1 ps, FF hold -19.6 ps; shift passes | `make flat-checks` on the top's clock tree database, b3d83aa |
| `core_clk` insertion and skew, flat | at most 595 ps and 100 ps | 677.6 ps and 157.7 ps at SS | `scripts/clock_tree.tcl`, b3d83aa |
| `core_clk` insertion inside a partition | at most 320 ps | 341.4 ps (extracted) | runs/lane_route_2.rst |
| lane clock insertion and skew | at most 350 ps and 80 ps | 236.0 ps and 16.6 ps flat at SS | `scripts/clock_tree.tcl`, b3d83aa |
| interface registers to their partition's port registers | within 30 ps | 11.1, 36.0, 53.6 and 9.5 ps | `scripts/clock_tree.tcl`, b3d83aa |
| Gray pointer bits | at most 600 ps, spread at most 200 ps | worst 225.6 ps (lane enable), spread 58.8 ps, all four copies, SS and FF | `scripts/gray_pointers.tcl`, b3d83aa |
| SLVT share | at most 35% | lane 16.4%, top 4.4%, flat 13.8% | `make slvt-check`, routed lane and top clock tree |
| partition utilization and channel density | 50 to 58%, channel at most 45% | 54.6%, 41.3% | `scripts/check_floorplan.py` on the routed partition |
| plain channels between partitions | at most 12 um | 9.7 to 10.2 um | `scripts/check_floorplan.py` on the top's clock tree database |
| M7 tracks reserved at the top | one third | 34.2% of the outline | same |
| scan shift | every chain | 5 of 5 chains on the routed partition, 24 of 24 at the top (placed) | `tests/scan/run.sh` |
| four-state reset | no unknown control output | passes with lanes enabled and all disabled | `tests/fourstate/run.sh`, 9f276a9 |
| `cdr_lane` global route overflow, DRC | 0 | 0 overflow, 0 router violations, DRC passes | runs/lane_route_2.rst, runs/signoff_1.rst |
| `cdr_top` global route overflow | 0 | 15,056 with the RAM pairs beside the crossbar; 0 with the pairs at the ends | runs/top_route_1.rst, b45afca |
| IR drop | 0.7% partition, 1.3% top | 0.50% partition at 41.8 mW; top not run | runs/signoff_1.rst |
| full sign-off | SIGNOFF PASS at both levels | `cdr_lane`: FAIL on `rtl` and `electrical` (25 groups pass); `cdr_top`: FAIL, no routed layout | runs/signoff_1.rst |

## Open work

- The top is not routed yet. With the capture RAM pairs beside the crossbar, global route kept 15,056 overflow in
  the north strip, where the RAMs leave only M6 for horizontal tracks (runs/top_route_1.rst). With the pairs at the
  strip's ends (b45afca) global route had no overflow; detailed route of the top was started and has not ended. Until it is routed the top has no detailed route, GDS, extraction, IR check or full sign-off of its
  layout, and every layout check of the top stands in `signoff/pending`.
- The partition's `rtl` check pairs a register of a merged memory with the wrong RTL element; the netlist was proved
  equal to the RTL by a miter, and the RTL will keep those registers packed in the next run. Two partition ports lack
  a port buffer (`electrical`).
- The top is 47,147 cells against the specification's 45,000, and the partition 50,845 against 52,000; both are about
  twice the planned counts (runs/cells.rst).
- Clock trees: the partition's `core_clk` tree is 341 ps against 320 ps, flat insertion is 678 ps against 595 ps and
  flat skew 158 ps against 100 ps, and two of the four interface register groups sit 36 and 54 ps from their
  partition's port registers against 30 ps, although each hangs on its partition's clock tap.
- The lane word's budget counts from the partition's registers, which the top's Liberty view hides, so the top's
  constraints add the partition's mean lane clock arrival from its views (integration notes). Through the view the
  lane words still miss hold by up to 27.5 ps at FF; flat timing, which sees the registers, passes them by 8.5 ps.
- Functional-mode budgets of the far partitions' `scan_in` ports miss by up to 97 ps, because those ports sit on the
  north edge about 230 um from `u_lane2` and `u_lane3`.
- Flat timing's top figures rest on placement-estimated parasitics of the top, and every timing figure rests on the
  SRAMs' typical views.

## RTL freeze

The RTL is frozen at commit 9f276a9. The partition's RTL last changed at 9dc66fc, the top's at 9f276a9. From here on an
RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

Changes after the freeze:

| commit | unit | reason |
|---|---|---|
| 1b22d17 | `phase_accumulator` | the partition's sign-off `rtl` check: 43 of 5,440 registers' next states differed, because the unpacked arrays `multiple_31` and `multiple_28` were read as memories and their flops named by merged words; the registered multiples are now packed, with the same function |

## Contents

| folder | what it holds |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `lane/` (the partition), `top/` |
| `sim/models/` | models of the two SRAM macros with the LEF's pins |
| `model/` | Python reference model and the case generator |
| `tb/`, `tests/` | the top-level testbench, its cases, unit tests, the four-state and scan shift simulations |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS synthesis settings and the project's own floorplan, power grid, scan, placement, clock tree, routing, extraction, GDS and view stages |
| `scripts/` | the project's checks on layouts, the feed point generator and build helpers |
| `signoff/` | sign-off configuration of each level, the locked limits, the top's generated feed points and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table, run records, sign-off record and layout pictures |

## Build

| command | result |
|---|---|
| `make lane-place` | `cdr_lane` synthesized, floorplanned, power grid, scan and placed in `build/cdr_lane/` |
| `make lane-gds lane-views` | `cdr_lane` through clock tree, global and detailed route, extraction and GDS, and its hand-off views |
| `make top-gds` | `cdr_top` with the partition's views, to GDS |
| `make signoff` | both levels from the RTL to GDS, `signoff run` on each, and the project's checks |
| `make ci-flow` | the CI's flow step |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes.
