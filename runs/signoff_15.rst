Partition sign-off after the hold trim
======================================

The partition of :doc:`signoff_11`, after the hold trim pass of
:doc:`lane_trim_1` (flow f1d6415), through the final stage, GDS and views
(``make lane-final lane-gds lane-views``), signed off from the main
checkout::

    signoff run signoff/cdr_lane.toml -j 6 --record --out build/signoff/cdr_lane
    SIGNOFF PASS cdr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 28 minutes at 6 jobs beside other runs, ``mutants`` last at
1,703 s and ``drc`` at 1,254 s (36 of 168 windows, 18,993 markers in the 14
rules that stock blocks break too, not judged).

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`signoff_11`
     - this run
   * - verdict
     - PASS, 28 groups
     - PASS, 28 groups
   * - setup slack, worst of both modes and three corners
     - +0.4 ps (func, SS)
     - +0.6 ps (func, SS)
   * - hold slack
     - +7.3 ps (FF)
     - +7.3 ps (FF)
   * - IR drop, VDD and VSS
     - 0.66% and 0.59%
     - 0.66% (4.59 mV) and 0.59% (4.12 mV), at the same 528 and 552 feed points
   * - ``core_clk`` latency and skew at SS
     - 318.3 ps and 61.0 ps
     - 318.2 ps and 60.7 ps
   * - lane clock mean arrival at SS and FF
     - 222.3 ps and 128.8 ps
     - 221.7 ps and 128.5 ps
   * - port registers from the mean
     - 28.0 ps
     - 26.7 ps
   * - power at the workload
     - 41.91 mW
     - 41.88 mW
   * - mutants, full and control draw
     - 100% and 95.0%
     - 100% and 100%
   * - cells placed, cell area
     - 51,122, 6,957.2 um2
     - 51,018, 6,938.4 um2
   * - wire length
     - 384,471 um
     - 383,523 um

The floorplan check on the same layout (``make floorplan-final``) passes
every target, the channel density at 44.5% against 45%. The abstract LEF
that ``make lane-views`` wrote from this layout blocks every used layer over
the whole outline, as before, with the same pins, so the top's floorplan
stamp, which hashes it, still matches and the top's layout stages stand;
the top's GDS was merged again with this partition (``make top-gds``).
