# Nyasa-CDR

Nyasa-CDR is a four-lane clock and data recovery (CDR) emulation and deskew engine for the acquisition ASIC of a
serial-data oscilloscope. Each lane takes 32 eight-bit samples per lane clock from its digitizer link PHY, finds the
threshold crossings, tracks the data clock of the device under test and decides up to ten unit intervals per word. The
top shares one frequency integrator between the four loops, maps and deskews the lanes by bit index, triggers on a
multi-lane pattern and keeps 1,024 cycles of aligned bits and phase in a capture ring that you read out on a 128-bit
stream. It is built in ASAP7 for a 1.0 GHz core clock, in two levels: the lane partition `cdr_lane`, hardened once and
placed four times, and the top `cdr_top`.

The partition `cdr_lane` is signed off (SIGNOFF PASS, runs/signoff_7.rst and again runs/signoff_8.rst). The top is **not signed off**:
its timing and slew are met, and sign-off reads it open on size, port buffers, port register skew, the sdc budgets and
parasitics (runs/signoff_9.rst). Every open item is in the table below and in `signoff/pending`.

![cdr_lane routed from a clean checkout, RTL 1b22d17, flow 93bf883](runs/cdr_lane_final.png)

![cdr_top routed from a clean checkout with two change passes, RTL 9f276a9, flow fadeadf, with the M7 bands reserved for the chip's buses](runs/cdr_top_final.png)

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
| bench runs | all pass | all pass: 16 of 16 bench items at the partition, 19 of 19 at the top | sign-off `bench`, runs/signoff_8.rst and runs/signoff_9.rst |
| gate-level bench | all pass | 24 of 24 items on the routed partition and on the routed top | sign-off `gatesim`, same runs |
| coverage, lines and branches | at least 90% | lane 100% and 98.7%; top 99.7% and 99.1% | sign-off `coverage`, same runs |
| mutants caught | 85% all, 70% control | lane 100% and 100%; top 96.7% and 95.0% (2 survivors) | sign-off `mutants`, runs/signoff_8.rst and runs/signoff_9.rst |
| cells, partition | at most 52,000 | 50,714 routed (48,157 synthesized) | runs/lane_route_5.rst, flow 93bf883 |
| cells, top | at most 45,000 (buffers and ties aside) | 47,147 (open) | sign-off `size`, runs/signoff_9.rst |
| setup and hold, `cdr_lane`, both modes, SS to FF, extracted | 0 or better | +8.3 ps setup, +5.7 ps hold | sign-off `slack`, runs/signoff_7.rst and runs/signoff_8.rst, flow 93bf883 |
| setup WNS at SS, placed | at least -50 ps | `cdr_lane` -4.9 ps (flow 2f1fb08); `cdr_top` 0.0 ps (flow 93bf883) | runs/lane_route_4.rst, runs/top_route_3.rst |
| setup and hold, `cdr_top`, both modes, SS to FF, extracted | 0 or better | +14.8 ps setup, +3.7 ps hold (-2.0 ps at FF after the first change pass alone, runs/signoff_8.rst) | sign-off `slack`, runs/signoff_9.rst, flow fadeadf |
| flat timing, both modes, SS and FF | 0 or better | func: SS setup +8.3 ps, SS hold -21.0 ps, FF hold -22.6 ps (top input ports against the flat mean; paths into and out of the partitions +9.8 and +7.4 ps); shift met, +0.06 ps hold at FF | `scripts/flat_run.py`, runs/signoff_9.rst, partition 93bf883, top fadeadf |
| `core_clk` insertion and skew, flat | at most 595 ps and 100 ps | 713.5 ps and 189.7 ps at SS; 428.1 and 107.6 ps at FF | `scripts/clock_tree.tcl`, same databases |
| `core_clk` insertion inside a partition | at most 320 ps | 314 ps (sign-off's clock latency figure) | runs/signoff_7.rst, flow 93bf883 |
| lane clock insertion and skew | at most 350 ps and 80 ps | 223.9 ps and 21.3 ps flat at SS | `scripts/clock_tree.tcl`, same databases |
| interface registers to their partition's port registers | within 30 ps | 56.0, 94.6, 69.9 and 32.1 ps at SS; 42.2, 54.8, 39.0 and 23.4 ps at FF | same |
| Gray pointer bits | at most 600 ps, spread at most 200 ps | all four copies within the limits at SS and FF | `scripts/gray_pointers.tcl`, same databases |
| SLVT share | at most 35% | lane 14.8%, top 4.4%, flat 12.5% | `scripts/slvt_share.py`, same databases |
| floorplan, scan and M7 targets | as `scripts/check_floorplan.py` lists them | all met at both levels; M7 34.2% reserved | `scripts/check_floorplan.py`, same databases |
| scan shift | every chain | 5 of 5 chains on the routed partition, 24 of 24 on the routed top | `tests/scan/run.sh`, same databases |
| lane-side nets joined by abutment | every net without a wire | 1,036 of 1,036 | `scripts/check_abutment.py`, runs/signoff_9.rst |
| four-state reset | no unknown control output | passes with lanes enabled and all disabled | `tests/fourstate/run.sh`, RTL 1b22d17 |
| global route overflow, router violations | 0 | 0 and 0 at both levels | runs/lane_route_5.rst, runs/top_route_3.rst |
| DRC and LVS | pass | both pass at both levels | sign-off `drc`, `lvs`, runs/signoff_8.rst and runs/signoff_9.rst |
| IR drop | 0.7% partition, 1.3% top | 0.50% partition at 41.7 mW; top **2.33% VDD and 2.43% VSS** at the partitions' supply pins with all four partitions counted (210.1 mW), its own cells 0.77%, at the 216 feed points | sign-off `ir`, runs/signoff_8.rst, runs/signoff_9.rst |
| slew and capacitance, `cdr_top`, extracted | 320 ps at SS and the pins' capacitance | no miss after the change stage (41 slew misses, up to 396 ps, before it) | sign-off `electrical`, runs/signoff_8.rst and runs/signoff_9.rst; runs/top_route_3.rst |
| port registers to the mean `core_clk` arrival, `cdr_top` | within 50 ps | 87.2 ps at SS, 56.0 ps at TT, 1 of 203 (`u_port0.perr_value[7]`) | sign-off `clocks`, runs/signoff_9.rst |
| full sign-off | SIGNOFF PASS at both levels | `cdr_lane`: SIGNOFF PASS, 27 groups, from a clean checkout by `make -j2 signoff` (runs/signoff_8.rst); `cdr_top`: SIGNOFF OPEN, 23 groups passed, open on size, ir, parasitics (a 'tool:' row), clocks, electrical (port buffers) and sdc, all pending (the same command run again on the layout of runs/signoff_9.rst once the ir row was added) | runs/signoff_8.rst, runs/signoff_9.rst |

## Open work

- `make -j2 signoff` from a clean clone built both levels to GDS (runs/lane_route_5.rst, runs/top_route_3.rst), signed
  the partition off again and ran the project's checks (runs/signoff_8.rst). The top's sign-off there failed only on
  two pending rows that nothing matched any more (its slew and the partition's abstract), and read levels open because
  the partition's run was still going; `top-signoff` now waits for `lane-signoff`.
- The second change pass (`make top-eco2`, fadeadf) ran in the working checkout from the clean clone's databases, not
  yet in a clean clone; the clone stopped after the first pass. Its sign-off is runs/signoff_9.rst.
- IR drop at the top is 2.33% on VDD and 2.43% on VSS against 1.3%, at the partitions' supply pins, now that sign-off
  counts each partition's own 41.7 mW. Earlier top figures (0.70%, 0.80%) left the partitions' power out. The top's
  grid over the partitions (M8 stripes, no M7 stripe of its own over them) has not been examined; this needs a new
  top power grid and a new top layout.
- One port register, `u_port0.perr_value[7]`, behind `u_lane0`'s clock tap, sits 87.2 ps early at SS against 50 ps.
  Flat, the top's interface registers sit up to 94.6 ps from their partition's port registers (limit 30 ps), and flat
  `core_clk` insertion and skew are 713.5 ps and 189.7 ps against 595 and 100 ps at SS: the top balances its
  registers against the partitions' insertion with delay buffers on the trunk.
- Flat func hold misses by up to 22.6 ps on top input ports such as `cmd_data`, whose budgets count from the top's
  registers in the top's own constraints and from the flat mean arrival in the flat run; every path into and out of
  a partition meets hold.
- The 1,036 lane-side nets connect by abutment and have no wire, which sign-off's `parasitics` reads as unrouted;
  tried again with signoff 1.6d, it still does, so `scripts/check_abutment.py` stands in for it on those nets (a
  pending row that starts with 'tool:'). The same nets, less the four lane clocks, and the partitions' 20 chain
  outputs make up the 1,052 ports that sign-off's `port_buffers` reads as unbuffered.
- The top's lane word and lane chain budgets carry the partition's lane clock arrival, since the partition's Liberty
  view hides its registers; sign-off's `sdc` reads the written delays against the locked budgets, which count from the
  top's own registers (integration notes).
- The top is 47,147 cells against the specification's 45,000 (runs/cells.rst).
- The change stage repairs on the routed wires of the nets as they were before its edits, so its own edits move the
  timing: the first pass's hold buffers left one endpoint 13 ps faster than judged (runs/top_route_3.rst). A second
  pass on the extracted result mends that; it does not prove that no such shift remains.
- The synthesis stamps hash the command, which holds the checkout's absolute path, so a checkout at another path
  synthesizes again; with the same netlist every later stage is then found up to date.
- Mutant survivors: at the top, the capture clock gate's enable and a partition's datapath clock enable stuck at 1.
  Neither changes anything at the top's ports by the following argument, which is reasoning and not a proof: the
  capture entry register behind the first gate is refreshed in the cycle before every store, and the second gate
  closes only while the lane is disabled, when its buffer is halted and every register that it could change is
  cleared or overwritten before use.
- A weakness found while writing the bench: with the integrator held at a period above about 9.9 samples, the
  phase detector's 12-bit signed grid values overflow, and the RTL and the reference model disagree (the model wraps).
  The specification sets no upper limit on a period loaded from `FREQ_INIT`; the range should be stated or the
  overflow defined. No bench run covers it.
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
| `make top-gds` | `cdr_top` with the partition's views, routed, two change passes on extracted wires (`top-eco`, `top-eco2`), to GDS |
| `make signoff` | both levels from the RTL to GDS, `signoff run` on each, and the project's checks |
| `make ci-flow` | the CI's flow step |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes.
