# Nyasa-CDR

Nyasa-CDR is a four-lane clock and data recovery (CDR) emulation and deskew engine for the acquisition ASIC of a
serial-data oscilloscope. Each lane takes 32 eight-bit samples per lane clock from its digitizer link PHY, finds the
threshold crossings, tracks the data clock of the device under test and decides up to ten unit intervals per word. The
top shares one frequency integrator between the four loops, maps and deskews the lanes by bit index, triggers on a
multi-lane pattern and keeps 1,024 cycles of aligned bits and phase in a capture ring that you read out on a 128-bit
stream. It is built in ASAP7 for a 1.0 GHz core clock, in two levels: the lane partition `cdr_lane`, hardened once and
placed four times, and the top `cdr_top`.

The block is **not signed off**. The current RTL is 973490b. Since 1c8abb3 the crossbar's joins take the middle of
the counts in step once the reference has passed to another lane, so that lanes carrying the same bits stay within two
words however many lanes stop and run again (runs/rtl_mends_4.rst); 973490b forms that middle a cycle ahead, with the
same outputs in every cycle, so that it leaves the join's late path (runs/top_place_6.rst). On it, the partition
`cdr_lane`, laid out again from an empty build folder with the same figures, reads **SIGNOFF PASS** (30 groups, setup
+1.5 ps at SS, hold +4.9 ps at FF, runs/signoff_27.rst), and its released views in `partition/cdr_lane` equal those of
the build. The top `cdr_top` of the current RTL has been laid out on those views through global route only
(runs/top_place_6.rst): setup -19.0 ps at placement on the partitions' scan inputs (`core_clk` -5.1 ps), and after the
clock tree stage's repair no setup or hold miss, with every clock branch within 9.8 ps of its target at SS; global
route has 0 overflow, and its setup repair left -12.8 ps on a crossbar read position (`u_crossbar.r_start_position`),
where the top of 6102a9c met; its hold repair had not ended when this was written. It has no detailed
route, no sign-off and none of the project's checks; each stands in `signoff/pending`.

The last top whose sign-off ran to its end is that of 00fc5a1 (runs/top_route_8.rst), which read **SIGNOFF OPEN**
(runs/signoff_23.rst): 27 groups passed, DRC, LVS, crossings and levels among them, setup +12.5 ps at SS and hold
+5.7 ps at FF, and the only groups not passed were two faults of the sign-off command, listed as 'tool:' rows (the
1,036 lane-side nets that join a port to its partition's pin by abutment read as unrouted in `parasitics`, and the
1,032 abutted inputs as bare ports in `port_buffers`), with the project's abutment check standing in. That layout
missed the flat `core_clk` tree at SS (insertion 600.4 ps against 595 ps, skew 103.4 ps against 100 ps, interface
registers up to 59.0 ps from their partition's port registers against 30 ps). The top laid out from 6102a9c with the
clock tree set-up of 2146fd3 (runs/top_route_9.rst) met every flat clock target at SS and FF (585.0 ps insertion and
81.2 ps skew at SS) and flat timing in both modes, but its sign-off (runs/signoff_25.rst) ended with its session after
20 groups, and its build did not survive to the next. Only SIGNOFF PASS signs a level off. The top's logic cells miss
the plan (62,888 against 48,000 on the current RTL).
Every open item is in the table below and in `signoff/pending`.

![cdr_top on the RTL of 6102a9c after its chain end pass (runs/top_route_9.rst): the four partitions along the south edge under the top's M7 pairs, the top's logic and capture RAMs in the north strip](runs/cdr_top_final.png)

![cdr_lane as signed off (runs/signoff_19.rst, runs/signoff_22.rst): the register file stacks in the south half, the lane word's pins under the channel between them](runs/cdr_lane_final.png)

## Test

    bash .ci/run

This runs the reference model's tests, the unit tests (lane shell, lane datapath, which also compares the datapath
with the reference model at periods that only `FREQ_INIT` can load, top control and crossbar, the lane stop test on the whole top with its real partitions, the clock gates of the
lane partition and the capture ring, and the crossbar against its pre-restructure copy), the four-state reset simulation, the sign-off groups `lock`, `design`,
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
| floorplan and scan targets | `make floorplan-final`, `make check-floorplan`, `make test-floorplan-final` | utilization, keep-outs, pin sides, macro orientation, channels, the M7 reservation, chains (followed through BUF and HB cells), routing layers |
| scan shift | `make scan-shift`, `make test-scan-shift` | a chain that does not shift a pattern through in exactly its length, mixes clocks, or ends on a synchronizer |
| four-state reset | `make fourstate` | any control output or control register unknown two cycles after reset, lanes enabled or all disabled |
| crossbar equivalence | `make crossbar-equivalence` | any cycle where the lane crossbar and its pre-restructure copy differ |
| partition hold trim | `make lane-trim` (`flow/cdr_lane/trim_check.tcl`), `make test-trim-check` | setup at SS or hold at SS or FF below 0, a changed endpoint under 12 ps of hold at either corner, a routing or antenna violation left by the pass, or a floorplan target missed, on the trimmed partition |
| abutment | `make abutment-check` (`scripts/check_abutment.py`) | a signal net of the routed top without a wire that is not one port lying on its partition's pin; stands in for sign-off's `parasitics` on those nets |
| clock gates | `tests/unit/clock_gates/run.sh` (in CI) | a gate that passes or blocks an edge against the specification's rule, on the capture ring and the lane partition |
| partition feed points | `scripts/partition_feed_points.py` | partition copies that meet the top's M7 straps at different places |

Each of them was seen to fail on a bad input: broken netlists (scan shift), a broken floorplan, a routed partition with one HB cell cut off its chain, the trimmed partition without its hold buffers, the untrimmed partition and a trim log with routing violations, a mutated crossbar, a
top without its clock tree (flat timing and clock trees), limits tightened below the measured figure (SLVT share,
Gray pointers), an unrouted top and a port moved off its pin (abutment), the top's routed database with a chain that ends on the core reset synchronizer's first stage (scan trace, runs/signoff_21.rst), and copies of the RTL with the capture or
datapath gate's enable tied to 1 (`tests/unit/clock_gates/run.sh --stuck capture`, `--stuck datapath`). On the previous
top grid (bands of 6.4 um every 19.2 um), the feed point script stops with "u_lane1's VDD crossings differ from
u_lane0's" and writes nothing.

`make views` writes the hand-off views of both levels into `build/views/` (GDS, abstract LEF, netlist, Liberty and SPEF
at SS, TT and FF, and the SDC of each mode), and `make gray-table` the Gray pointer table (`doc/gray_pointers.rst`)
from the routed levels. On the layouts of runs/signoff_22.rst and runs/signoff_23.rst, `make
views` built all eleven files of each level (the partition's up to date from its layout, the top's written anew, each
corner's Liberty in a session of its own), and `make gray-table` the Gray table. The top's abstract
opens the 24 reserved M7 bands. The integration notes (`doc/integration.rst`) list each view and how to read the top with
the partitions as views or flat.

## Targets and results

Timing rests on the SRAMs' typical views, so every timing figure is an estimate. Each figure names the run or record
that made it and the commit of the layout it ran on.

The layout figures are of the partition as laid out from 76a5998 (its RTL has not changed since), laid out again from
an empty build folder with the same figures and signed off on the RTL of 973490b (runs/signoff_27.rst), and of the top
laid out from 00fc5a1 with the flow of 78b814c (runs/top_route_8.rst, runs/signoff_23.rst), the last top whose
sign-off ran to its end, except the clock and flat timing rows that name runs/top_route_9.rst, the top laid out from
6102a9c, and the placed row, which names runs/top_place_6.rst. No other row is of a top of the current RTL, which is
laid out through global route only (runs/top_place_6.rst). Rows of the RTL alone (bench, coverage, mutants, cells,
four-state) are of the current RTL, 973490b, where they name runs/top_place_6.rst or runs/signoff_27.rst.

| target | limit | measured | run, commit |
|---|---|---|---|
| lane throughput at the workload | at least 8.4 Gb/s | 9.360 Gb/s | sign-off bench `workload` at both levels, runs/signoff_22.rst and runs/signoff_23.rst |
| throughput per decision slot | at least 0.935 Gb/s | 0.936 Gb/s | runs/signoff_23.rst |
| bench runs | all pass | all pass: 16 of 16 bench items at the partition, 19 of 19 at the top | sign-off `bench`, runs/signoff_27.rst and runs/top_place_6.rst (RTL 973490b) |
| gate-level bench | all pass | 24 of 24 items on the routed partition and on the routed top of 00fc5a1; not run on a top of the current RTL | sign-off `gatesim`, runs/signoff_27.rst and runs/signoff_23.rst |
| coverage, lines and branches | at least 90% | lane 100% and 98.8%; top 99.4% and 98.7% | sign-off `coverage`, runs/signoff_27.rst and runs/top_place_6.rst |
| mutants caught | 85% all, 70% control | lane 100% and 95.0% (survivor 105); top 90.0% and 90.0% (survivors 11, 18, 28, 103 and 104); all listed under Open work | sign-off `mutants`, runs/signoff_27.rst and runs/top_place_6.rst |
| cells, partition | at most 48,000 planned, as synthesized at RTL freeze | 44,076 logic cells (48,102 synthesized with buffers and ties) | sign-off `size`, runs/signoff_27.rst |
| cells, top | at most 48,000 planned (buffers and ties aside) | **missed**: 62,888 logic cells (69,634 synthesized with buffers) on the RTL of 973490b, whose middle count for the crossbar's joins added 2,019 (62,897 on 2f698c0); 60,869 on 6102a9c, whose reference count added 1,616; 59,253 on 00fc5a1. The crossbar keeps a phase for every bit of its four buffers (5,120 flops and their write logic, d739109), which took the top from 52,064 to 66,325 synthesized cells; 47,147 logic cells before it | top synthesis of runs/top_place_6.rst (counted from `synth_stat.txt`); runs/top_route_9.rst, runs/top_route_8.rst and runs/signoff_9.rst for the earlier figures |
| setup and hold, `cdr_lane`, both modes, SS to FF, extracted | 0 or better | +1.5 ps setup (func SS), +4.9 ps hold (FF) | sign-off `slack`, runs/signoff_27.rst |
| setup WNS at SS, placed | at least -50 ps | `cdr_lane` -4.9 ps (flow 30da56e); `cdr_top` of 973490b -19.0 ps on the lane chains' scan inputs before the tree, `core_clk` -5.1 ps | runs/lane_route_7.rst, runs/top_place_6.rst |
| setup and hold, `cdr_top`, both modes, SS to FF, extracted | 0 or better | +12.5 ps setup (func SS, `cap_ready`), +5.7 ps hold (func FF) | sign-off `slack`, runs/signoff_23.rst |
| flat timing, both modes, SS and FF | 0 or better | met on the top of 6102a9c: func SS setup +6.1 ps, hold +28.9 ps; func FF setup +199.5 ps, hold +2.9 ps; shift met at SS and FF (setup +343.2 and +468.2 ps, hold +31.0 and +3.9 ps) | `scripts/flat_run.py` with the arguments of `make flat-checks`, final layouts of runs/signoff_24.rst and runs/top_route_9.rst |
| `core_clk` insertion and skew, flat | at most 595 ps and 100 ps | met on the top of 6102a9c: 585.0 ps and 81.2 ps at SS (the top's registers 506.1 to 564.9 ps, the partitions' 503.8 to 585.0 ps), 380.1 ps and 64.0 ps at FF. The top of 00fc5a1 missed at SS (600.4 ps and 103.4 ps, runs/signoff_23.rst) | `scripts/clock_tree.tcl` through `scripts/flat_run.py` on the final layout of runs/top_route_9.rst (flow 2146fd3) |
| `core_clk` insertion inside a partition | at most 320 ps | 297.2 ps mean at SS, tree paths 258.9 to 335.5 ps (the partition's slow view) | runs/top_route_4.rst, flow 30da56e; not measured again on the current layouts |
| lane clock insertion and skew | at most 350 ps and 80 ps | 240.2 ps and 40.2 ps flat at SS, 145.0 ps and 30.0 ps at FF | `scripts/clock_tree.tcl`, layouts of runs/signoff_22.rst and runs/signoff_23.rst; 240.2 ps and 40.2 ps at SS on the top of runs/top_route_9.rst |
| interface registers to their partition's port registers | within 30 ps | met on the top of 6102a9c: 7.7, 13.5, 16.1 and 10.4 ps at SS (`u_lane0` to `u_lane3`), 14.1, 6.5, 8.9 and 13.3 ps at FF. The top of 00fc5a1 missed at SS (34.9 to 59.0 ps) | same as the row above |
| Gray pointer bits | at most 600 ps, spread at most 200 ps | all four copies within the limits at SS and FF: slowest bit 152.6 ps, widest spread 63.9 ps (both at SS); table in `doc/gray_pointers.rst`. On the top of 6102a9c the script finds every crossing within its limits; the table was not written again from it | `scripts/gray_pointers.tcl` (`make gray-table`), layouts of runs/signoff_22.rst and runs/signoff_23.rst |
| SLVT share | at most 35% | lane 15.3%, top 4.7%, flat 12.6% | `scripts/slvt_share.py`, same layouts |
| floorplan, scan and M7 targets | as `scripts/check_floorplan.py` lists them | top: all met, M7 33.8% reserved, 24 of 24 chains whole; partition: all met, utilization 55.0%, channel density 42.4% against 45% | `scripts/check_floorplan.py` (`make floorplan-final`), same layouts |
| scan shift | every chain | 5 of 5 chains and 5,166 flops on the partition (46 s), 24 of 24 and 30,630 flops on the top with its four partitions (679 s in all) | `tests/scan/run.sh` (`make scan-shift`), layouts of runs/signoff_22.rst and runs/signoff_23.rst |
| lane-side nets joined by abutment | every net without a wire | 1,036 of 1,036 | `scripts/check_abutment.py`, same layouts |
| four-state reset | no unknown control output | passes with lanes enabled and all disabled | `tests/fourstate/run.sh` (`make fourstate`), RTL 973490b |
| global route overflow, router violations | 0 | partition: 2 overflows on M2 at global route, 0 router violations after detailed route, the change stage and the hold trim; top: 0 overflow at global route, 0 router violations after detailed route, the three change passes and the chain end pass | runs/lane_route_7.rst, runs/lane_trim_1.rst, runs/top_route_8.rst |
| DRC and LVS | pass | both pass on the partition (36 of 168 windows) and on the top (226 of 1,127 windows) | sign-off `drc`, `lvs`, runs/signoff_22.rst, runs/signoff_23.rst |
| outline | partition at most 14,900 um2, top at most 118,000 um2 | 111.46 x 130.95 um (14,596 um2); 487.30 x 228.96 um (111,571 um2) | sign-off `placement`, runs/signoff_22.rst, runs/signoff_23.rst |
| `core_clk` trunk to the partition pins | at most 270 ps at SS | 242.9 to 244.0 ps at SS, 152.6 to 153.5 ps at FF, on placement parasitics | runs/top_route_4.rst, flow aa5a4a3; not measured again on the current layouts |
| IR drop | 0.7% partition, 1.3% top | partition 0.66% VDD and 0.59% VSS, fed at the 528 and 552 points where the top's four M7 pairs a band period meet its pins; top 0.765% VDD and 0.953% VSS with 840 feed points a rail | sign-off `ir`, runs/signoff_22.rst, runs/signoff_23.rst |
| slew and capacitance, `cdr_top`, extracted | 320 ps at SS and the pins' capacitance | no pin over; worst slew 289.8 ps at SS (`_066407_/Y`) | sign-off `electrical`, runs/signoff_23.rst |
| port registers to the mean `core_clk` arrival, `cdr_top` | within 50 ps | 38.8 ps at SS, 32.5 at TT, 28.1 at FF; clock slew at TT 54.8 ps against 60 ps | sign-off `clocks`, runs/signoff_23.rst |
| full sign-off | SIGNOFF PASS at both levels | `cdr_lane` **SIGNOFF PASS**, 30 groups, on the RTL of 973490b (runs/signoff_27.rst; 29 in its release run on 00fc5a1, runs/signoff_22.rst); `cdr_top` **not signed off**: the top of the current RTL is laid out through global route only, and its sign-off has not run (every group stands in `signoff/pending`); the last top whose sign-off ran to its end, that of 00fc5a1, read **SIGNOFF OPEN**, 27 groups passed and only its two 'tool:' rows open (`parasitics`, `electrical:port_buffers`) (runs/signoff_23.rst); the top of 6102a9c was stopped after 20 groups (runs/signoff_25.rst) | runs/signoff_27.rst, runs/signoff_23.rst |

## Open work

- The top of the current RTL (973490b) is laid out through global route only (runs/top_place_6.rst): its detailed
  route, change passes, chain end pass, GDS, sign-off, `make checks`, `make gray-table` and `make views` have not run,
  and each stands in `signoff/pending`. The last top whose sign-off ran to its end is that of 00fc5a1
  (runs/signoff_23.rst), which read SIGNOFF OPEN with every group passed but `parasitics` and
  `electrical:port_buffers`, whose pending rows start with 'tool:' (below); the top of 6102a9c met its flat clock
  targets but its sign-off ended after 20 groups (runs/signoff_25.rst). From an empty build folder the top's route
  to GDS took 3 h 47 min on 6102a9c (runs/top_route_9.rst), of which the three change passes and the chain end pass
  2 h 40 min; with the released views the top no longer waits for the partition's 3 to 4 hours.
- The scan stage's stitcher (`flow/scan.tcl`) knows a synchronizer's first stage by the name `stage1` alone. In the
  top's netlist the core reset's first stage takes the name of `reset_sync`'s `early_rst_n` output, and the top's
  chain 20 ended on it, which sign-off's `crossings` failed (runs/signoff_21.rst). The chain end pass
  (`flow/cdr_top/scan_end.tcl`, `make top-scan-end`) mends it on the routed database, and knows the stage by both
  names; the stitcher is unchanged, since a change there lays the top out again from its scan stage. The partition's
  chains end on other flops by their placement order alone (its `crossings` passes, runs/signoff_22.rst). The scan
  trace of `make scan-shift` knows both names; the floorplan check's chain rule (`scripts/check_floorplan.py`) still
  knows `stage1` alone, since the partition's hold trim stage hashes that script and a change to it runs the trim
  pass again.
- The top's sign-off needs most of the machine's memory: beside another sign-off's function groups its process was
  killed at 25.6 GB while DRC ran (runs/signoff_20.rst). The runs since had only the partition's sign-off beside them.
- Every change pass in `flow/` runs in the top's and the partition's builds but one: the third change pass's swaps
  of four named clock cells to SLVT, which the top of 00fc5a1 took, are kept outside the build and CI in
  `flow/cdr_top/eco3_clock_swaps.tcl`, and run in `flow/cdr_top/eco3.tcl` at c938b19.
- `reset_sync` keeps an `early_rst_n` output (its first stage), which both levels leave open, since the partition's
  layout was signed off with it; a synchronizer's first stage must feed its second stage alone.
- The crossbar keeps a phase for every buffer bit (5,120 flops), and the top synthesizes to 65,544 cells (59,253
  without buffers and ties) against its planned 48,000 logic cells, up from 52,064; a miss of the plan, within the
  72,000 that sign-off's `size` allows.
- The crossbar's starving test takes a lane with no decided bit in two consecutive cycles of the last three as
  starving. A lane at its rating idles for one cycle in about 16, but a synchronizer that resolves late can make two
  idle cycles, and a healthy lane that meets that while an overflow is near is left out and refills.
- A join lines a lane up with the lanes in step only to within the specification's bound of two words. In the
  crossbar unit test (default seed, RTL 973490b) the largest shift from the reference lane is 10 bits in step 11,
  and the largest between two lanes 10 bits in step 13, 20 bits in step 14, where a lane given a deskew of 64 joins
  within 12 cycles, and 16 bits in step 16, where every physical lane in turn stops and runs again 120 times (11 to
  20 bits on seeds 1 to 40). After the reference has passed, the counts of lanes in step can differ by three words,
  which leaves 10 bits of margin at ten slots before a lane in step is left out and 4 bits at twelve; no test drives
  lanes to that worst case. The model test `test_crossbar_deskew` is kept as an expected failure: with idle cycles at different phases, lane
  3 joins a word below the reference lane.
- The crossbar unit test passes on its default seed, which CI runs, and on seeds 1 to 40 (RTL 1c8abb3, whose crossbar outputs 2f698c0 and 973490b give in every cycle, by the equivalence run against the reference copy).
- A filling lane joins only while its target plus its own deskew is at most 104; a lane with a large deskew waits
  while the target is high. Step 14 of the crossbar unit test measures the wait at a deskew of 64 after rounds of rejoins (11 to 13
  cycles on seeds 1 to 20); no test measures it with lanes out of step.
- Mutant survivors at the top on the RTL of 973490b (runs/top_place_6.rst, 90.0% and 90.0% caught): `running`
  without its enable and halt terms (11, caught by the partition's unit test, not by the top bench); bit 1 of the
  crossbar's reference lane pick for lane 2 stuck at 1 (28), which puts the reference on another lane in step and
  keeps lanes within the two words that the top bench checks, caught by step 15 of the crossbar unit test, not by the
  top bench; the middle target's test against the common count inverted in its counted term (104), which lets a lane
  join below the common count while an overflow is near, caught by the crossbar equivalence test, not by the top
  bench; and the two clock enables below (18, 103).
- Mutant survivor at the partition on its sign-off of runs/signoff_27.rst (100% and 95.0% caught): `lane_enable`
  stuck at 0 in `enable_next | lane_enable` (105), the term that keeps a lane's datapath clocked for one cycle after a
  disable. The partition's earlier sign-offs caught it with the same partition RTL and bench (runs/signoff_26.rst);
  why this run did not was not found.
- After a core reset of one cycle, a command presented in the cycle after the release can still be accepted while
  `cmd_ready` is 1 and is lost with the reset; the documents state it. A clear of the overflow flag that waits while
  `core_clk` is stopped also clears an overflow that happens before the clock returns; the specification states it.

- The flat clock check missed at SS on the top of 00fc5a1 (insertion 600.4 ps, skew 103.4 ps, interface registers
  34.9 to 59.0 ps from their partition's port registers; every target met at FF). Two causes were read on that
  layout: the clock tree stage took the partition's register arrival from the midpoint of its timing view's clock
  tree paths, which the view times with an ideal slew at the pin, 17 to 25 ps later at both corners than flat timing
  of the routed partition gives; and it tuned each branch on the mean of its SS and FF errors while its LVT cells
  scale 1.8 to 1.9 times between the corners and the partition's tree about 1.6 times. The set-up of 2146fd3 takes
  the flat figures as its targets and builds each chain of SLVT BUFx2 and BUFx24, solved for both corners. On the top
  laid out from 6102a9c with it (runs/top_route_9.rst) the flat clock script meets every target at SS and FF (585.0 ps
  insertion and 81.2 ps skew at SS, interface registers within 16.1 ps at SS and 14.1 ps at FF), and flat timing in both
  modes and the Gray pointer script pass as well. `make checks`, `make gray-table` and `make views` did not run on that
  layout, and the top of the current RTL has not been routed, so the flat clock check stands in `signoff/pending`
  until it runs on the new layout. The target figures are constants read from the routed partition, whose layout of
  runs/signoff_27.rst gives the same figures as the one they were read from.
- Setup at the top rests on the stream inputs' reference register: sign-off picks the register nearest the mean
  arrival at each corner on its own, and its choice at SS arrives 11.3 ps after the one that the flow's sessions make,
  so the third change pass swapped cells to +20 ps in its own reading to leave +9.5 ps at sign-off
  (runs/signoff_14.rst). The capture registers' clock precedes the reference's by 77 ps at SS, 52 ps of it the
  derates on two unshared paths, which no common-path credit removes from an input delay.
- The change passes' `repair_design` printed "EST-0027 no estimated parasitics. Using wire load models" and, in the
  third pass's first try, reported 10 nets repaired with no cell added or resized: its slew repair on the routed
  database is not counted on, and the third pass sizes slow drivers on the extracted wires itself.
- The lane configuration nets (`cfg_data`, `cfg_addr`, `freq_word`, `stat_addr`) run from the top's north strip to
  all four partitions without a repeater, and reach the partitions' pins at up to 446 ps at SS (runs/top_eco3_1.rst).
  The partition's timing view has no slew limit on those pins and takes the edge into its tables, and sign-off's
  `electrical` does not list them, but the partition was signed off with a BUFx4 driving each input.
- The partition's channel between its register file stacks is within the 45% target only after the hold trim pass on
  the routed partition (44.5% in runs/lane_trim_1.rst; 42.4% on the partition as signed off now, runs/signoff_23.rst);
  the clock tree stage's hold repair fills it to 46.8%, and
  the pass's allowance for a removed buffer fell short by up to 6.4 ps, so trimmed bits keep 13.6 ps of hold at FF
  rather than the pass's 20 ps. The stage now checks the pass's result before it hands it on (review case D5): the
  trimmed layout extracted again, setup at SS, hold at SS and FF, at least the repair's 12 ps on every changed
  endpoint, the router's and antenna checker's counts and the floorplan check (`flow/cdr_lane/trim_check.tcl`,
  `make test-trim-check`), and passed on the clean-checkout partition (runs/lane_trim_2.rst). A shallower lane tree
  (eight stages from the pin to the word's registers, 134 ps at FF) would need less hold delay there to begin with.
- The partition passes with thin margins: setup +1.5 ps at SS, hold +4.9 ps at FF, and its drop 0.044% under its
  share on VDD (0.656% against 0.7%, runs/signoff_22.rst).
- `make signoff` from a clean checkout ran in pieces: a clone with an empty build folder rebuilt the partition from its
  RTL at 94bfd1f (runs/signoff_17.rst) and, moved to a1c2708 (which changes only documents and run records), the top
  from its detailed route on, with `make -j 2 signoff`; after the top's GDS its last two steps ran as their own targets
  (`make -o lane-signoff top-signoff`, `make checks`). The partition reads SIGNOFF PASS, the top SIGNOFF OPEN on its two
  'tool:' rows alone, and every check passed (runs/signoff_18.rst). The top's first sign-off there was killed for
  memory beside its release run, and the release run was stopped before its `drc` ended, having failed only the two
  'tool:' rows in 25 groups (runs/release_4.rst); the current layout's release run is in runs/signoff_23.rst. The top's clock
  slew at TT keeps 0.9 ps of margin on this layout (59.1 ps against 60 ps).
- The 1,036 lane-side nets connect by abutment and have no wire, which sign-off's `parasitics` reads as unrouted, and
  the 1,032 abutted lane inputs read as bare ports in `port_buffers`; both are pending rows that start with 'tool:',
  with `scripts/check_abutment.py` and the partition's own `port_buffers` item standing in.
- The change stage repairs on the routed wires of the nets as they were before its edits, so its own edits move the
  timing (runs/top_route_3.rst, runs/top_route_5.rst). A second pass on the extracted result mends part of that; it
  does not prove that no such shift remains. The third pass changes no cell's width and routes only two clock nets
  again.
- Mutant survivors at the top: the capture clock gate's enable and a partition's datapath clock enable stuck at 1. By
  the following argument, which is reasoning and not a proof, no run of the sign-off bench can show them at the ports.
  With the capture path gate always open, the entry register loads in every cycle, but a bank writes it only in the
  cycle after an open cycle, when both designs have just loaded the same entry, and the readout buffer is written only
  in cycles that the rule already opens. With a lane's datapath gates always open, the datapath runs on while the lane
  is disabled, but its buffer is halted, so no word enters, and the accumulator is cleared within the nine-cycle drain;
  what differs are data outputs under a low valid, which the top ignores. The clock gate unit test
  (`tests/unit/clock_gates`) fails on both.
- Until 16ad2fb, the top's stages read the partition's Liberty views without listing them as stage inputs, so after
  the partition's hold trim the top's layout stood, and its sign-off, flat timing and Gray table were run again on the
  trimmed partition (runs/signoff_16.rst, review case D6). Every top stage after synthesis now hashes the three
  partition views, and the clean checkout of a1c2708 built the top from the trimmed partition's own views
  (runs/signoff_18.rst), whose figures the table now gives.
- Shift-mode timing leaves the flops behind the clock gates untimed. With `scan_en` held at 1, OpenSTA finds no path to
  or from them: the flat check's shift sessions list 19,624 `SI` and 12,596 `D` pins as unconstrained
  (`build/checks/flat/flat_timing_shift_*.check`), among them the 632 flops behind the capture path gate and 4,748 of
  each partition's 5,159 flops, and a session on the partition alone with its shift constraints finds no path to the
  `D` or from the `QN` of `u_datapath.u_crossing_detector.denominator_2[132]`, whose clock pin reads `core_clk`. The
  flat check writes these lists but does not fail on them, so its shift figures cover only the ungated flops. The
  same paths are timed in functional mode, where no `SI` or `D` pin is unconstrained (hold +18.9 ps at SS and +7.3 ps
  at FF flat, with the same clock trees, uncertainty and derates); the shift clock's setup on them is not timed. In the
  partition's session, `report_disabled_edges` lists the `CLK` to `GCLK` arc of every clock gate (`ICGx2`) as
  disabled by the constant `SE=1`, although a gate with `SE` high passes its clock; so no clock edge reaches the flops
  behind the gates. Holding `scan_en` at 1 on the flops' `SE` pins alone, and not on the gates', is the likely fix; it
  changes the shift constraints of both levels and has not been tried.
- Every timing figure rests on the SRAMs' typical views.

## Release 1.0

Release 1.0 is **not signed off**: `cdr_top` reads SIGNOFF OPEN on two faults of the sign-off command, which the
release bars read as failed. On the RTL of 00fc5a1, `cdr_lane` passes the release bars (`signoff run
signoff/cdr_lane.toml --release`, SIGNOFF PASS with 29 groups, runs/signoff_22.rst). The top's release run on its
layout of 00fc5a1 reads SIGNOFF FAIL with 28 groups passed and only the same two 'tool:' rows failing
(runs/signoff_23.rst). The views of the release are those that `make
views` builds from the routed levels.

## RTL freeze

The RTL is frozen at commit 9f276a9. The partition's RTL last changed at 76a5998 (below), the top's at 973490b. From here on an
RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

Changes after the freeze:

| commit | unit | reason |
|---|---|---|
| 1b22d17 | `phase_accumulator` | the partition's sign-off `rtl` check: 43 of 5,440 registers' next states differed, because the unpacked arrays `multiple_31` and `multiple_28` were read as memories and their flops named by merged words; the registered multiples are now packed, with the same function |
| 19b4a09 | `lane_registers`, `elastic_buffer` | `tests/unit/lane_shell`: after a lane reset of 1 to 8 lane cycles, words read before the halt left the partition with `dec_running` at 1 (`tb_lane` step "short halts", `tb_registers` step "running after short halts"); two overflow clears in consecutive cycles left the sticky flag set (`tb_lane` step "overflow clears") |
| 76a5998 | `freq_integrator`, `command_parser`, `cdr_top`, `reset_sync`, `cdr_lane` | `tests/unit/top/tb_top_control.sv`: a core reset of one cycle left `FREQ_WORD` off `FREQ_INIT` (step 10); a command accepted at the edge at which the reset clears the command logic was lost (step 11). The partition's RTL changes only in the synchronizer's new output, which it leaves open |
| d739109 | `lane_crossbar` | `tests/unit/top/tb_lane_crossbar.sv`: words of three bits or fewer reported the next word's phase (step 8); with one or two lanes starved a running lane was left out (step 10) |
| 18ea470 | `cdr_top`, `command_parser`, `capture_ring` | sign-off `crossings` on the top laid out from d739109 (runs/signoff_20.rst): the reset synchronizer's first stage fed `cmd_ready` as well as the second stage. The top's logic now resets one flop after the synchronizer's output, which drops `cmd_ready` at once and `cap_valid` at the next edge; `tb_top_control.sv` steps 10 and 11 pass unchanged |
| 00fc5a1 | `lane_crossbar` | `tests/unit/top/tb_lane_crossbar.sv`: with lanes in step carrying the same bits and 240 joins of three of them, the untouched lane was left out and drifted 100 bits from the others, since each join took the smallest count as its reference (step 11); with three lanes starved, the running lane was left out and the starved ones kept (step 12, and step 6 now expects the running lane alone). Joins now take the oldest included lane as their reference, and starving lanes are left out however many |
| 6102a9c | `lane_crossbar` | `tests/unit/top/tb_lane_crossbar.sv`: with lanes in step carrying the same bits and every lane in turn, the oldest too, leaving and joining again by `DESKEW` writes, lanes ended 30 bits apart after 120 rounds (40 in step 14) against the two words allowed, since each join took the oldest included lane as its reference and that lane's join error passed on when it left (steps 13 and 14). Joins now take a reference count carried on one physical lane's own bits, which counts in the common count while it holds; step 11 measures against the lane that carries it |
| 1c8abb3 | `lane_crossbar` | `tests/unit/top/tb_lane_crossbar.sv`: with lanes in step carrying the same bits and every physical lane in turn, the reference lane too, stopped and run again 120 times, lanes ended 50 bits apart against the two words allowed (step 16), since each stop of the reference lane passed the reference to a kept lane with that lane's own join error. After the first pass, joins now take the middle of the counts in step, and a lane on the reference lane's physical lane still joins at m |
| 2f698c0 | `lane_crossbar` | placement report of the top on 1c8abb3 (runs/top_place_5.rst): setup at SS missed by 131.4 ps on the middle count's register, through the late kept flags and a 10-bit add. The middle is now taken from the registered counts of the last cycle's kept lanes, the same value in every cycle (the crossbar unit test and the equivalence run unchanged) |
| 973490b | `lane_crossbar` | placement report of the top on 2f698c0 (runs/top_place_5.rst): setup at SS missed by 72.4 ps on the join paths, the reference lane and count among them. The middle's comparisons and pair sums are now formed a cycle ahead from the counts before the advance, with the half sum registered and the common count taken off after; the reference's pass takes the kept lane's own next count, and its first join the join at 0, neither through the join's targets. The outputs are the same in every cycle (the crossbar unit test's 322,478 entries and the equivalence run unchanged) |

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
| `partition/cdr_lane/` | the partition's released abstract and timing views, copies of the views of the routed partition (generated, `make lane-release`), on which the top is laid out |
| `signoff/` | sign-off configuration of each level, the locked limits, the top's generated feed points and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table, run records, sign-off record and layout pictures |

## Build

| command | result |
|---|---|
| `make lane-place` | `cdr_lane` synthesized, floorplanned, power grid, scan and placed in `build/cdr_lane/` |
| `make lane-gds lane-views` | `cdr_lane` through clock tree, global and detailed route, a change stage and a hold trim pass on extracted wires (`lane-eco`, `lane-trim`), GDS, and its hand-off views |
| `make lane-release` | the views of `make lane-views` copied to `partition/cdr_lane/`, to be committed after the partition changes; the partition's sign-off (`rebuilt`) fails while the copies and the built views differ |
| `make top-gds` | `cdr_top` on the partition's released views, routed, three change passes on extracted wires (`top-eco`, `top-eco2`, and `top-eco3` on an extraction with the cuts' resistance), the chain end pass (`top-scan-end`, no scan chain ends on a synchronizer's first stage), to GDS |
| `make signoff` | both levels from the RTL to GDS, `signoff run` on each, and the project's checks |
| `make lane-eco` | the change stage on the routed partition (extraction, repairs, reroute of the changed nets) |
| `make views` | the hand-off views of both levels in `build/views/` (`make views-lane`, `make views-top` for one level) |
| `make gray-table` | the Gray pointer table, `doc/gray_pointers.rst`, from the routed levels |
| `make ci-flow` | the CI's flow step |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes. The top's stages read only the released views of the partition until its GDS, which merges the partition's own, so `make top-final` and `make lane-gds lane-views` can run side by side from a clean checkout, and `make top-gds` then merges the two.
