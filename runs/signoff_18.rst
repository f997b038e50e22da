Both levels from a clean checkout of a1c2708
============================================

The clone of :doc:`signoff_17`, made at 94bfd1f with an empty build folder,
had rebuilt and signed off the partition and reached the top's detailed
route when the session that ran it ended, which stopped the build. The
clone was then moved to a1c2708, which changes only the README, the plan,
the design review and run records against 94bfd1f, and started again::

    make -j 2 signoff SIGNOFF_JOBS=7

The stamps hash the content of each stage's inputs, so every finished stage
stood and the top began again at its detailed route (from global route, as
before the stop). The partition was signed off again beside the top's route.

Partition
---------

::

    signoff run signoff/cdr_lane.toml -j 7 --out build/signoff/cdr_lane
    SIGNOFF PASS cdr_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The run took 35 minutes at 7 jobs beside the top's route (``mutants`` last
at 2,104 s, ``drc`` at 1,696 s). Every figure equals :doc:`signoff_17`:
setup +0.623 ps (func, SS), hold +7.284 ps (FF), IR 0.656% on VDD,
41.88 mW, 51,018 cells, 383,523 um of wire. The mutants' control draw
caught 100% this time (95.0% in :doc:`signoff_17`). ``lock`` had nothing to
compare in the clone; ``signoff lock`` passed in the main checkout.

Top layout
----------

The top's stages ran one after another at 8 threads, from the partition's
own views of this build:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - what the log shows
   * - detailed route
     - 1 h 48 min
     - violations 20,861, 3,219, 2,564, 38, 1, 1, 0 (the same first
       iteration as the run stopped the session before); peak 21.2 GB
   * - first change pass
     - 68 min
     - setup at SS -27.3 ps on 22 endpoints and hold -23.1 ps on 72 before;
       9 slew buffers, 8 hold buffers, 9 threshold swaps (setup +0.7 ps,
       hold +5.0 ps in the resizer's reading); 26 cells changed, 39 nets
       routed again, violations 730, 92, 70, 0
   * - second change pass
     - 58 min
     - no hold violation; setup -44.7 ps on 57 endpoints to +0.8 ps with
       19 threshold swaps; violations 155, 53, 31, 1, 1, 0
   * - third change pass
     - 73 min
     - before: setup at SS +1.2 ps, hold at FF +6.9 ps; the same two far
       clock sinks as :doc:`top_eco3_1` (``u_port3.stat_data[0]`` and
       ``[1]``, 85.3 and 86.1 um from their leaf) moved to a leaf 35 um
       away; the four named clock cells to SLVT (setup +2.6 ps, hold
       +7.4 ps at FF); 32 data cells to SLVT in one round, none left under
       the 20 ps target; no pin over 304 ps; two clock nets routed again,
       violations 176, 21, 23, 0; 523,914 um of wire and 639,850 vias
   * - final stage and GDS
     - 3 min
     - the final stage's own report: WNS and TNS 0.00 for setup and hold

The third change pass's last line of setup, -674.4 ps after its slew step,
is the known misreading of ``sta::worst_slack`` after ``replace_cell``
(:doc:`top_eco3_1`); its second setup round, which reads the paths, found no endpoint under the 20 ps
target.

Sign-off and checks on the top
------------------------------

The make was stopped as soon as the top's GDS was written (01:51), when it
had just started the top's sign-off, and its last two steps were started
again side by side as their own targets with the same recipes, with the
Gray table and the top's release run (:doc:`release_4`) beside them::

    make -o lane-signoff top-signoff SIGNOFF_JOBS=7
    make checks
    make gray-table

``-o lane-signoff`` keeps the partition's sign-off of this build rather than
running it a third time.

``make checks`` passed every check (exit 0, 02:38):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - func SS setup +12.7 ps, hold +18.9 ps; func FF setup +181.3 ps,
       hold +7.3 ps; shift SS setup +321.1 ps, hold +18.9 ps; shift FF
       setup +461.0 ps, hold +7.5 ps
   * - flat clock trees
     - ``core_clk`` 582.3 ps and 70.9 ps at SS, 374.9 ps and 59.7 ps at FF;
       lane clocks 244.0 ps and 43.5 ps at SS, 150.2 ps and 34.7 ps at FF;
       interface registers within 25.5 ps of their partition's port
       registers at SS and 26.7 ps at FF
   * - Gray pointers
     - every crossing within its limits, the table's figures equal to those
       of the layouts of f1d6415 and 3a62f38 (``make gray-table``)
   * - SLVT share
     - partition 14.7%, top 4.7%, flat 12.6%
   * - floorplan
     - all targets met at both levels, the partition's channel 44.5%, M7
       33.8% reserved, 24 of 24 chains whole
   * - trim check and its test
     - the three bad inputs caught
   * - abutment, scan shift, four-state, crossbar equivalence
     - pass; scan shift 5 of 5 chains on the partition (103 s), 24 of 24
       and 26,965 flops on the top (557 s)

The flat check's shift sessions list 19,624 ``SI`` and 12,596 ``D`` pins as
unconstrained (``flat_timing_shift_*.check``), which its verdict does not
count. They are the flops behind the clock gates: the 632 behind the capture
path gate and 4,748 of each partition's 5,159. A session on the partition
alone with its shift constraints finds no path to the ``D`` or from the
``QN`` of ``u_datapath.u_crossing_detector.denominator_2[132]``, and its
``report_disabled_edges`` lists each ``ICGx2``'s ``CLK`` to ``GCLK`` arc as
disabled by the constant ``SE=1``. The README lists this as open.

The top's sign-off did not finish. At 01:59, 8 minutes in, the kernel
killed its ``signoff`` process for memory (10.5 GB resident) and one of its
OpenROAD sessions (10.5 GB) two minutes later, with the release run, the
flat checks and the Gray table running beside it::

    Out of memory: Killed process 19123 (python3) total-vm:14041640kB, anon-rss:10536608kB
    cdr_top Killed

The release run went on alone. Its ``drc`` had finished 37 of 226 windows
after 38 minutes at 5 jobs, which would have taken it past the end of the
session, so it was stopped at 02:50 and the top's sign-off was started
again alone at 14 jobs::

    make -o lane-signoff top-signoff SIGNOFF_JOBS=14

It ran alone and took 53 minutes, ``drc`` last at 3,149 s (226 windows,
passed)::

    signoff run signoff/cdr_top.toml -j 14 --out build/signoff/cdr_top
    SIGNOFF OPEN cdr_top (not signed off): 27 passed; open: parasitics, electrical;
      not applicable: lock, frozen, antenna, rebuilt, faults

The only open rows are the two 'tool:' rows of ``signoff/pending``, read as
in :doc:`signoff_16` (1,036 of 55,513 loaded nets without parasitics at SS,
TT and FF; 1,032 abutted ports read as bare). ``levels`` passed on the
partition's verdict of this build and ``record`` 18 of 18 items.

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`signoff_16` (layout of 3a62f38)
     - this run (clean checkout of a1c2708)
   * - verdict
     - OPEN, 27 groups pass
     - OPEN, 27 groups pass
   * - setup slack (func, SS)
     - +9.5 ps
     - +10.6 ps (``cap_ready`` to ``u_capture.cap_data[81]``)
   * - hold slack (func, FF)
     - +5.1 ps
     - +7.5 ps (``u_parser.pin_word[41]`` to ``u_parser.reply_tags[73]``)
   * - IR drop, VDD and VSS
     - 0.76% and 0.95%
     - 0.765% and 0.952%
   * - worst slew at SS
     - 300.6 ps
     - 301 ps (``_53753_/Y``)
   * - port registers from the mean at SS, TT, FF
     - 19.0 ps at SS
     - 22.6, 20.0 and 18.6 ps
   * - clock slew at TT
     - 55.1 ps
     - 59.1 ps against 60 ps (``u_port3.lane_cfg_data[30]``)
   * - power at the workload
     - 210.02 mW
     - 210.06 mW
   * - mutants, full and control draw
     - 96.7% and 95.0%
     - 96.7% and 95.0%
   * - cells placed, wire length
     -
     - 53,552, 523,915 um
   * - DRC, LVS
     - pass, pass
     - pass, pass

The clock slew at TT keeps 0.9 ps of margin, against 4.9 ps on the layout
of 3a62f38.
