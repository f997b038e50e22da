Release run of the top after its third change pass
==================================================

On the top of :doc:`signoff_14` (layout of :doc:`top_eco3_1`, flow of
3a62f38), from the main checkout at 3d9dbd6, started at 03:57::

    signoff run signoff/cdr_top.toml --release -j 12 --out build/signoff/cdr_top_release
    SIGNOFF FAIL cdr_top (not signed off): 28 passed; failed: parasitics, electrical;
      not applicable: frozen, antenna, rebuilt, faults

The run took 60 minutes, ``drc`` last at 3,551 s (226 windows, passed),
beside a partition route in a clean clone and a CI run. The release bars
read every open row as failed, so the two 'tool:' rows of ``signoff/pending``
fail it: ``parasitics`` (the 1,036 abutted lane-side nets read as having no
parasitics, at SS, TT and FF) and ``electrical`` (``port_buffers``: the 1,032
abutted lane inputs read as bare ports). Every other group passes, ``record``
among them (18 of 18 items, against the figures that :doc:`signoff_14`
wrote to ``runs/signoff.csv``). Its figures::

    bench_lane_gbps=9.36 bench_decision_slots=10 synth_cells=52056 die_area_um2=1.1157e+05
    core_area_um2=1.1157e+05 cell_area_um2=7016.5 wire_length_um=5.227e+05 power_mw=210.15
    period_ns=1 setup_slack_ns=0.009532 hold_slack_ns=0.00507 timed_endpoints=29194
    exceptions=10 excepted_endpoints=20 max_delays_ns=0.6

The partition's release run is that of :doc:`release_1` (SIGNOFF PASS, 29
groups); its layout has not changed since.
