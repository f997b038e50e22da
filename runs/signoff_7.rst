Partition sign-off from a clean checkout
=========================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran ``signoff run
signoff/cdr_lane.toml -j 4 --record`` on the partition of
:doc:`lane_route_5`, beside the top's layout. The checkout was at fd0de35 for
this run, whose bench holds the exact run's boundary segments (e02702b); the
layout stages were unchanged from 93bf883. Verdict::

    SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of both modes and three corners
     - +8.3 ps (func, SS)
   * - hold slack
     - +5.7 ps (FF)
   * - IR drop
     - 0.50% at 41.7 mW
   * - bench, gatesim
     - 15 of 15, 22 of 22
   * - coverage, lines and branches
     - 100% and 98.7%
   * - mutants, full and control draw
     - 96.7% and 100%
   * - DRC, LVS, router violations
     - pass, pass, 0

The first run of the same target, at 93bf883, failed only because the
pending row for the partition's slew no longer matched anything; the row was
removed (fd0de35) and the target run again. The figures are the
``cdr_lane`` rows of runs/signoff.csv.
