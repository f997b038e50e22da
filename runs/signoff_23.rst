Top sign-off of the RTL of 00fc5a1 after the chain end pass
==========================================================

``make -o lane-signoff top-signoff SIGNOFF_JOBS=9 SIGNOFF_FLAGS=--record``
on the top of :doc:`top_route_8` after its chain end pass (flow of
78b814c), with the partition of :doc:`signoff_22`, started at 15:01 while
the partition's release run ended beside it (6 jobs), and ended at 15:43::

    SIGNOFF OPEN cdr_top (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every group passes but the two with a pending row that starts with 'tool:'.
The top is not signed off: only SIGNOFF PASS signs a level off.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - crossings
     - pass, 4 of 4: ``reset/core_rst_n`` 1 crossing, ``other/lane_rst_n*``
       4 crossings, no unlisted crossing
   * - levels
     - pass: the partition's release report on the same GDS and RTL says
       PASS
   * - slack
     - pass, 36 of 36: setup +12.5 ps at func SS (``cap_ready`` to
       ``u_capture.skid_valid``), +150.9 ps at TT, +217.1 ps at FF; hold
       +11.2 ps at SS, +9.3 ps at TT, +5.7 ps at FF
       (``u_capture.capture_entry[114]`` to
       ``u_crossbar.buffer_start[3][84]/SI``); shift setup +518.2 ps at SS
   * - clocks
     - pass, 10 of 10: port registers within 38.8 ps of the mean
       ``core_clk`` arrival at SS (32.5 ps at TT, 28.1 ps at FF, against 50
       ps), mean arrival 528.6 ps at SS, skew 73.3 ps, clock slew at TT
       54.8 ps against 60 ps
   * - ir
     - pass: VDD 0.765%, VSS 0.953%, against 1.3%
   * - electrical
     - open, 12 of 13: no pin over its slew or capacitance limit (worst
       slew 289.8 ps at SS on ``_066407_/Y``); ``port_buffers`` on its
       'tool:' row, 1,032 abutted inputs
   * - parasitics
     - open on its 'tool:' row: 1,036 abutted nets of 69,615 loaded nets
   * - drc, lvs, routing
     - pass: 0 DRC violations on 226 of 1,127 windows; LVS 0 opens and 0
       shorts of 69,621 nets
   * - lock, size, placement, design, structure, equiv, bench (19 of 19),
       grid, macros, coverage, corners, power, gatesim (24 of 24),
       exceptions, constrained, sdc, mutants, rtl, goals
     - pass

Figures: 65,536 synthesized cells by sign-off's count (59,253 logic cells,
9,966 registers), cell area 9,505.7 um2 outside the macros, utilization
66.0%, 667,735 um of wire and 821,495 vias, 217.7 mW (185.2 mW of it the
SRAMs'), bench 9.36 Gb/s a lane at 10 slots, coverage 99.6% of lines and
98.9% of branches, mutants 93.3% (95.0% of control mutants; survivors 11,
18 and 104).

Against :doc:`signoff_21`, the chain end pass moved setup at SS by +0.1 ps
and hold at FF by +0.1 ps, and took ``crossings`` to pass. The two 'tool:'
rows were tried again in this run and read as before.

The project's checks on the same layouts
----------------------------------------

``make checks``, ``make gray-table`` and ``make views`` at 9b271bf, after
the sign-off above (``build/checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both modes, SS and FF
     - met: func SS setup +6.3 ps, hold +11.2 ps; func FF setup +209.3
       ps, hold +3.0 ps; shift SS +343.2 and +11.2 ps, shift FF +468.2 and
       +6.0 ps
   * - flat clock trees, FF
     - met: ``core_clk`` 369.8 ps insertion, 58.2 ps skew; interface
       registers 9.8, 13.3, 9.5 and 9.9 ps from their partition's port
       registers; lane clocks 145.0 ps and 30.0 ps
   * - flat clock trees, SS
     - **missed**: ``core_clk`` insertion 600.4 ps against 595 ps, skew
       103.4 ps against 100 ps; interface registers 55.6, 59.0, 51.3 and
       34.9 ps against 30 ps; lane clocks met, 240.2 ps and 40.2 ps. The
       top's 9,966 registers arrive at 562.5 ps mean against the
       partitions' 536.5 to 542.5 ps (343.1 ps against 338.1 to 342.9 ps
       at FF)
   * - Gray pointers
     - met: slowest bit 152.6 ps, widest spread 63.9 ps
   * - SLVT share
     - lane 15.3%, top 4.7%, flat 12.6%
   * - floorplan, scan and M7 targets
     - all met at both levels (24 of 24 chains at the top, the partition's
       channel density 42.4%)
   * - abutment
     - 1,036 nets connect by abutment, none fails; the self-test's moved
       port fails
   * - views
     - eleven files a level; the top's written anew

``make flat-checks`` therefore fails, on its SS clock session alone. So
``make checks`` fails too; the README lists the miss with its cause.

The rest of ``make checks``: scan shift passed (the partition's 5 chains and
5,166 flops in 46 s; the top's 24 chains with its four partitions, 30,630
flops, 679 s in all), the four-state reset run passed, and the crossbar
equivalence passed (4 seeds of 2,000,000 cycles). ``test-trim-check``
failed: its input, the partition's trim pass log, had been cut short by an
interrupted start of the trim pass in the same session (the partition's
databases were put back), and the check's third case found no routing
count in it ("the log with routing violations failed, but not on them").
The trim pass then ran again in a scratch folder from the same change stage
database (``make -o lane-eco lane-trim LANE=...``): its trimmed database is
byte for byte the one that the partition was signed off with, its own check
passed, and with its log and reports put back, ``make test-trim-check``
passed, all three bad inputs caught (83 s).

Release run
-----------

``signoff run signoff/cdr_top.toml --release -j 6 --out
build/signoff/cdr_top_release`` on the same layout, after the checks above
had started::

    SIGNOFF FAIL cdr_top (not signed off): 28 passed; failed: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

The release bars read the two open 'tool:' rows as failed; every other
group passes, the record group among them (18 of 18: every figure within
its tolerance of those that the run above recorded).
