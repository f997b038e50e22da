Release 1.0 runs
================

The release bars were run on each level with ``signoff run --release``,
which passes only if nothing is open.

``cdr_lane``
------------

On the signed-off partition of :doc:`signoff_11` (layout ff3b64f), from the
main checkout at 937b93c, whose partition files are those of the layout::

    signoff run signoff/cdr_lane.toml --release -j 4 --out build/signoff/cdr_lane_release
    SIGNOFF PASS cdr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release adds ``record`` to the 28 groups of :doc:`signoff_11`: its 17
figures lie within 2% of those in ``runs/signoff.csv``. The run took 63
minutes beside the top's layout. Its figures::

    bench_lane_gbps=9.36 bench_decision_slots=10 synth_cells=48157 die_area_um2=14595
    core_area_um2=14335 cell_area_um2=6957.2 wire_length_um=3.8447e+05 power_mw=41.909
    period_ns=1 setup_slack_ns=0.000365 hold_slack_ns=0.00728 timed_endpoints=21432
    exceptions=14 excepted_endpoints=92 max_delays_ns=0.6

``cdr_top``
-----------

Not run at this record. A release run of the top began beside its sign-off
run of :doc:`signoff_13` and was stopped after a few minutes, because the
copy of the layout that both read had no GDS (see :doc:`signoff_13`). The
top is not signed off: its sign-off fails on setup and slew and has open
rows, each listed in the README's release section, so its release run
cannot pass.
