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

By 11:38 it had passed 23 groups (``slack``, ``clocks``, ``ir``, ``lvs``,
``bench``, ``gatesim`` and ``rtl`` among them) and failed the two 'tool:'
rows, ``parasitics`` and ``electrical`` (``port_buffers``), as the release
bars read every open row; ``mutants`` was running, and ``drc`` had finished
71 of its 226 windows, about 90 an hour beside the clean-checkout build.
Its verdict is not part of this record.
