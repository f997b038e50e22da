# Nyasa-CDR

Nyasa-CDR is a four-lane clock and data recovery (CDR) emulation and deskew engine for the acquisition ASIC of a
serial-data oscilloscope. Each lane takes 32 eight-bit samples per lane clock from its digitizer link PHY, finds the
threshold crossings, tracks the data clock of the device under test and decides up to ten unit intervals per word. The
top shares one frequency integrator between the four loops, maps and deskews the lanes by bit index, triggers on a
multi-lane pattern and keeps 1,024 cycles of aligned bits and phase in a capture ring that you read out on a 128-bit
stream. It is built in ASAP7 for a 1.0 GHz core clock, in two levels: the lane partition `cdr_lane`, hardened once and
placed four times, and the top `cdr_top`.

The partition `cdr_lane` is signed off (SIGNOFF PASS, runs/signoff_7.rst). The top is **not signed off**. Every open item is in the table below and in `signoff/pending`.

![cdr_lane routed from a clean checkout, RTL 1b22d17, flow 93bf883](runs/cdr_lane_final.png)

![cdr_top routed, RTL 9f276a9, flow af7afa7, with the M7 bands reserved for the chip's buses](runs/cdr_top_final.png)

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
| lane throughput at the workload | at least 8.4 Gb/s | 9.360 Gb/s | partition sign-off bench `workload`, runs/signoff_5.rst, RTL 1b22d17 |
| throughput per decision slot | at least 0.935 Gb/s | 0.936 Gb/s | same |
| bench runs | all pass | 15 of 15 lane, 18 of 18 top | sign-off `bench`, runs/signoff_5.rst and runs/signoff_6.rst |
| gate-level bench | all pass | 22 of 22 on the routed partition; 22 of 22 on the routed top | sign-off `gatesim`, same runs |
| coverage, lines and branches | at least 90% | lane 100% and 98.7%; top 99.7% and 99.1% | sign-off `coverage`, same runs |
| mutants caught | 85% all, 70% control | lane 96.7% and 100% (runs/signoff_7.rst; 100% and 100% with the `eye` run of 184383c, a `--only coverage,mutants` run); top 96.7% and 95.0% (2 survivors) | sign-off `mutants`, runs/signoff_7.rst and runs/signoff_6.rst |
| cells, partition | at most 52,000 | 50,714 routed (48,157 synthesized) | runs/lane_route_5.rst, flow 93bf883 |
| cells, top | at most 45,000 (buffers and ties aside) | 47,147 | sign-off `size`, runs/signoff_6.rst |
| setup and hold, `cdr_lane`, both modes, SS to FF, extracted | 0 or better | +8.3 ps setup, +5.7 ps hold | sign-off `slack`, runs/signoff_7.rst, flow 93bf883 |
| setup WNS at SS, placed | at least -50 ps | `cdr_lane` -4.9 ps (flow 2f1fb08); `cdr_top` 0.0 ps (flow af7afa7) | runs/lane_route_4.rst, runs/top_route_2.rst |
| setup and hold, `cdr_top`, both modes, SS to FF, extracted | 0 or better | setup -5.1 ps (2 endpoints); hold -7.6 ps at SS, -15.3 ps at FF (59 endpoints) | sign-off `slack`, runs/signoff_6.rst, flow af7afa7 |
| flat timing, both modes, SS and FF | 0 or better | func: SS setup -5.1 ps, SS hold -56.2 ps, FF hold -38.0 ps (top input ports against the flat mean); shift: hold -7.6 and -15.3 ps | `scripts/flat_run.py` on both routed levels, 2f1fb08 and af7afa7 |
| `core_clk` insertion and skew, flat | at most 595 ps and 100 ps | 700.2 ps and 168.4 ps at SS; 426.4 and 99.7 ps at FF | `scripts/clock_tree.tcl`, same databases |
| `core_clk` insertion inside a partition | at most 320 ps | 314 ps (sign-off's clock latency figure) | runs/signoff_7.rst, flow 93bf883 |
| lane clock insertion and skew | at most 350 ps and 80 ps | 224.1 ps and 21.4 ps flat at SS | `scripts/clock_tree.tcl`, same databases |
| interface registers to their partition's port registers | within 30 ps | 25.4, 58.8, 61.8 and 9.8 ps at SS | same |
| Gray pointer bits | at most 600 ps, spread at most 200 ps | all four copies within the limits at SS and FF | `scripts/gray_pointers.tcl`, same databases |
| SLVT share | at most 35% | lane 14.8%, top 4.4%, flat 12.6% | `scripts/slvt_share.py`, same databases |
| floorplan, scan and M7 targets | as `scripts/check_floorplan.py` lists them | all met at both levels; M7 34.2% reserved | `scripts/check_floorplan.py`, same databases |
| scan shift | every chain | 5 of 5 chains on the routed partition, 24 of 24 on the routed top | `tests/scan/run.sh`, same databases |
| lane-side nets joined by abutment | every net without a wire | 1,036 of 1,036 | `scripts/check_abutment.py`, runs/top_route_2.rst |
| four-state reset | no unknown control output | passes with lanes enabled and all disabled | `tests/fourstate/run.sh`, RTL 1b22d17 |
| global route overflow, router violations | 0 | 0 and 0 at both levels | runs/lane_route_4.rst, runs/top_route_2.rst |
| DRC and LVS | pass | both pass at both levels (the top's DRC on 226 of its 1,127 windows, drawn by the tool) | sign-off `drc`, `lvs`, same runs |
| IR drop | 0.7% partition, 1.3% top | 0.50% partition at 41.7 mW; top 0.70% at 43.0 mW of its own, at the 216 feed points | sign-off `ir`, runs/signoff_5.rst, runs/signoff_6.rst |
| full sign-off | SIGNOFF PASS at both levels | `cdr_lane`: SIGNOFF PASS, 27 groups, from a clean checkout by `make -j2 signoff`; `cdr_top`: not yet run on a current top (the clean checkout's top stopped in global route); the last top run, with the previous partition, was open on size, macros, parasitics, slack, clocks, electrical, sdc and levels | runs/signoff_7.rst, runs/signoff_6.rst |

## Open work

- `make -j2 signoff` from a clean clone signed the partition off (runs/lane_route_5.rst, runs/signoff_7.rst). Its top
  stopped in global route: hold repair at the top's new 30 ps margin reached the resizer's buffer limit (RSZ-0060,
  10% of the cells). The top's widened margins (93bf883) need to come down, with the change stage (`make top-eco`)
  mending what is left on extracted wires; the top was not routed again this time, so its figures above are still
  those of runs/top_route_2.rst and runs/signoff_6.rst.
- The change stage now routes clean: extraction runs in a session of its own, since extracting in the routing session
  rewrote every wire and the router then read about 850,000 violations (runs/lane_eco_1.rst). On a copy of the
  partition of runs/lane_route_4.rst it cleared every slew miss with 11 buffers in 20 minutes. It is wired at the top
  only, since a change to the partition's views would lay the top out again.
- The top is expected to miss slew (long routed nets), hold at FF and setup by a few ps, clock-pin slew on one pin
  and port-register skew on three, as runs/signoff_6.rst found (`signoff/pending`). The tie net across the die is now
  split into one tie cell per load in the top's floorplan.
- The 1,036 lane-side nets connect by abutment and have no wire, which sign-off's `parasitics` reads as unrouted;
  tried again with signoff 1.6d, it still does, so `scripts/check_abutment.py` stands in for it on those nets (a
  pending row that starts with 'tool:').
- The top's lane word and lane chain budgets carry the partition's lane clock arrival, since the partition's Liberty
  view hides its registers; sign-off's `sdc` reads the written delays against the locked budgets, which count from the
  top's own registers (integration notes).
- The top is 47,147 cells against the specification's 45,000 (runs/cells.rst).
- Clock trees: flat insertion is 700 ps against 595 ps and flat skew 168 ps against 100 ps at SS, since the top
  balances its registers against the partitions' insertion with delay buffers on the trunk; two interface register
  groups sit 59 and 62 ps from their partition's port registers. These figures are from the previous partition and
  top (2f1fb08 and af7afa7); the project's flat checks were not run on the clean checkout's partition.
- Mutant survivors: at the top, the capture clock gate's enable and a partition's datapath clock enable stuck at 1.
  Neither changes anything at the top's ports by the following argument, which is reasoning and not a proof: the
  capture entry register behind the first gate is refreshed in the cycle before every store, and the second gate
  closes only while the lane is disabled, when its buffer is halted and every register that it could change is
  cleared or overwritten before use. The partition's four survivors are caught by the exact run's boundary segments
  (e02702b) and the `eye` run (184383c).
- A weakness found while writing those tests: with the integrator held at a period above about 9.9 samples, the
  phase detector's 12-bit signed grid values overflow, and the RTL and the reference model disagree (the model wraps).
  The specification sets no upper limit on a period loaded from `FREQ_INIT`; the range should be stated or the
  overflow defined. No bench run covers it.
- `make signoff` has run end to end from a clean checkout only for the partition; its top, and the project's checks
  after it, have not.
- Every timing figure rests on the SRAMs' typical views.

## RTL freeze

The RTL is frozen at commit 9f276a9. The partition's RTL last changed at 1b22d17 (below), the top's at 9f276a9. From here on an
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
