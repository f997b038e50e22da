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

A first release run began beside the sign-off run of :doc:`signoff_13` and
was stopped after a few minutes, because the copy of the layout that both
read had no GDS. A second began at 21:05 from the checkout at 9609d89, with
the GDS in place::

    signoff run signoff/cdr_top.toml --release -j 3 --out build/signoff/cdr_top_release

It was stopped at 21:41, 36 minutes in, because its ``drc`` could not end
before the session did (the top's DRC runs in 226 windows, about 2 minutes
each at 4 jobs). By then it had read, as the release bars read every open
row as failed: ``parasitics`` FAIL (the 'tool:' row), ``electrical`` FAIL
(slew and the 'tool:' ``port_buffers`` row), ``slack`` FAIL (setup -14.7 ps
at SS), and ``lvs``, ``macros``, ``corners``, ``coverage``, ``crossings``,
``grid``, ``equiv``, ``design``, ``structure``, ``placement``, ``size`` and
``lock`` PASS. The top therefore does not pass the release bars; no
verdict line was written.
