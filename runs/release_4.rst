Release runs on the clean-checkout layouts
==========================================

The release bars on the layouts that the clean checkout of a1c2708 built
(:doc:`signoff_18`), run from the main checkout at a1c2708 (where ``lock``
has the locked files to compare) with its build folder linked to the
clean checkout's.

``cdr_lane``
------------

Beside the top's second and third change passes::

    signoff run signoff/cdr_lane.toml --release -j 6 --out build/signoff/cdr_lane_release
    SIGNOFF PASS cdr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` passes 2 of 2 items and ``record`` 17 of 17 against the figures
that :doc:`signoff_15` wrote to ``runs/signoff.csv``. The run took 38
minutes, ``mutants`` last at 2,280 s (100% of the full draw, 95.0% of the
control draw) and ``drc`` at 1,900 s. Its figures::

    bench_lane_gbps=9.36 bench_decision_slots=10 synth_cells=48157 die_area_um2=14595
    core_area_um2=14335 cell_area_um2=6938.4 wire_length_um=3.8352e+05 power_mw=41.877
    period_ns=1 setup_slack_ns=0.000623 hold_slack_ns=0.007284 timed_endpoints=21432
    exceptions=14 excepted_endpoints=92 max_delays_ns=0.6

``cdr_top``
-----------

Started at 01:52 on the top of :doc:`signoff_18` from the same checkout at
5 jobs, beside the top's sign-off and the project's checks::

    signoff run signoff/cdr_top.toml --release -j 5 --out build/signoff/cdr_top_release

It was stopped at 02:50, before its end, with 25 groups judged. ``drc``
had finished 37 of its 226 windows in 38 minutes, so the run would have
outlasted the session. What it judged, from its log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size, placement, design, structure, grid, crossings, equiv, macros,
          bench (19 of 19), coverage, power, slack (36 of 36), corners,
          lvs (7 of 7), exceptions, clocks, constrained, sdc, ir, routing,
          gatesim (24 of 24), rtl
    FAIL  parasitics   0 of 3 items passed, 1477 s
          fail SS: 1036 of 55513 loaded nets have no or partial parasitics (unrouted or open?):
          lane_clk0, lane_clk1, lane_clk2, lane_clk3, lane_data0[0] and 1031 more
    FAIL  electrical   12 of 13 items passed, 1478 s
          fail port_buffers: 1032 ports meet logic with no buffer or pad between:
          lane_data0[0], lane_data0[100], lane_data0[101], lane_data0[102], lane_data0[103] and 1027 more

The two failures are the two 'tool:' rows of ``signoff/pending``, read as
in :doc:`signoff_16`; ``drc``, ``mutants``, ``goals`` and ``record`` were not
judged. Release 1.0 of the top is therefore not yet run on this layout.
