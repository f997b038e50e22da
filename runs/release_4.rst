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
