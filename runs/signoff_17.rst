Partition sign-off from a clean checkout
========================================

``make -j 2 signoff SIGNOFF_JOBS=4`` in a fresh clone of 94bfd1f, with an
empty build folder, rebuilt the partition from its RTL (synthesis, floorplan,
grid, scan, placement, clock tree, both routes, the change stage, the hold
trim with its check of :doc:`lane_trim_2`, the final stage, GDS and views)
and then signed it off beside the top's layout, with version 1.6d of the
sign-off command::

    signoff run signoff/cdr_lane.toml -j 4 --out build/signoff/cdr_lane
    SIGNOFF PASS cdr_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The partition's stages took about 3 hours 25 minutes from synthesis to views,
the detailed route 80 minutes of it, and the sign-off 53 minutes at 4 jobs
(``mutants`` last at 3,176 s, ``drc`` at 2,406 s). ``lock`` had nothing to
compare in the clone, whose folder has no copy of the locked files beside
it; ``signoff lock`` passed in the main checkout in the same session. ``record`` passed, every main figure within 2% of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`signoff_15` (stages run one by one)
     - this run (clean checkout)
   * - verdict
     - PASS, 28 groups
     - PASS, 28 groups
   * - setup slack, worst of both modes and three corners
     - +0.6 ps (func, SS)
     - +0.623 ps (func, SS)
   * - hold slack
     - +7.3 ps (FF)
     - +7.284 ps (FF)
   * - IR drop, VDD and VSS
     - 0.66% (4.59 mV) and 0.59% (4.12 mV)
     - 0.656% (4.59 mV) and 0.589% (4.12 mV)
   * - ``core_clk`` latency and skew at SS
     - 318.2 ps and 60.7 ps
     - 318.2 ps and 60.7 ps
   * - lane clock mean arrival at SS and FF
     - 221.7 ps and 128.5 ps
     - 221.7 ps and 128.5 ps
   * - port registers from the mean
     - 26.7 ps
     - 26.7 ps
   * - power at the workload
     - 41.88 mW
     - 41.88 mW
   * - mutants, full and control draw
     - 100% and 100%
     - 100% and 95.0% (19 of 20)
   * - cells placed, cell area
     - 51,018, 6,938.4 um2
     - 51,018, 6,938.4 um2
   * - wire length
     - 383,523 um
     - 383,523 um

Every layout figure equals the one signed off before, so the partition
that the stages built one at a time is the one that a clean checkout
builds. The control draw of the mutants differs with the command's version
and still passes. The top of the same build was in detailed route when
this was written.

``make views-lane`` in the same clone then wrote all eleven of the
partition's hand-off views in 8 minutes.
