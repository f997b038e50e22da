Release runs with the trimmed partition
=======================================

The release bars were run again on both levels once the partition had been
trimmed (:doc:`lane_trim_1`), since its GDS and views, and so the top's
merged GDS, had changed since :doc:`release_1` and :doc:`release_2`.

``cdr_lane``
------------

On the partition of :doc:`signoff_15` (flow f1d6415), from the main
checkout at 848abed, beside the clean-checkout build and the views::

    signoff run signoff/cdr_lane.toml --release -j 4 --out build/signoff/cdr_lane_release
    SIGNOFF PASS cdr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passes 17 of 17 items against the figures that :doc:`signoff_15`
wrote to ``runs/signoff.csv``. The run took 57 minutes, ``mutants`` last at
3,408 s. Its figures::

    bench_lane_gbps=9.36 bench_decision_slots=10 synth_cells=48157 die_area_um2=14595
    core_area_um2=14335 cell_area_um2=6938.4 wire_length_um=3.8352e+05 power_mw=41.877
    period_ns=1 setup_slack_ns=0.000623 hold_slack_ns=0.007284 timed_endpoints=21432
    exceptions=14 excepted_endpoints=92 max_delays_ns=0.6

``cdr_top``
-----------

On the top of :doc:`signoff_16` (layout of :doc:`top_eco3_1` with the
trimmed partition), from the same checkout, started at 10:18 at 5 jobs::

    signoff run signoff/cdr_top.toml --release -j 5 --out build/signoff/cdr_top_release
    SIGNOFF FAIL cdr_top (not signed off): 28 passed; failed: parasitics, electrical;
      not applicable: frozen, antenna, rebuilt, faults

The run took 134 minutes beside the clean-checkout build, ``drc`` last at
8,053 s (226 windows, passed) and ``mutants`` at 6,462 s. The release bars
read every open row as failed, so the two 'tool:' rows of
``signoff/pending`` fail it, read as in :doc:`signoff_16`: ``parasitics``
(the 1,036 abutted lane-side nets, at SS, TT and FF) and ``electrical``
(``port_buffers``, the 1,032 abutted lane inputs). Every other group
passes, ``record`` among them (18 of 18 items against the figures that
:doc:`signoff_16` wrote to ``runs/signoff.csv``). Its figures::

    bench_lane_gbps=9.36 bench_decision_slots=10 synth_cells=52056 die_area_um2=1.1157e+05
    core_area_um2=1.1157e+05 cell_area_um2=7016.5 wire_length_um=5.227e+05 power_mw=210.02
    period_ns=1 setup_slack_ns=0.009532 hold_slack_ns=0.00507 timed_endpoints=29194
    exceptions=10 excepted_endpoints=20 max_delays_ns=0.6 lane_gbps_per_slot=0.936
