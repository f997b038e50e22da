Top sign-off with the trimmed partition
=======================================

The top's layout after its third change pass (:doc:`top_eco3_1`, flow of
3a62f38) with the partition after its hold trim (:doc:`lane_trim_1`,
:doc:`signoff_15`). The partition's abstract did not change, so the top's
layout stages stand; its GDS was merged again with the new partition
(``make top-gds``), and the top was signed off from the main checkout at
f1d6415::

    signoff run signoff/cdr_top.toml -j 7 --record --out build/signoff/cdr_top
    SIGNOFF OPEN cdr_top (not signed off): 27 passed; open: parasitics, electrical;
      not applicable: frozen, antenna, rebuilt, faults, record

The run took 80 minutes at 7 jobs beside the clean-checkout build and the
project's checks, ``drc`` last at 4,799 s (226 windows, passed). The only
open rows are the two 'tool:' rows of ``signoff/pending``, read as in
:doc:`signoff_14`::

    fail SS: 1036 of 55490 loaded nets have no or partial parasitics (unrouted or open?): lane_clk0, lane_clk1, ...
    fail port_buffers: 1032 ports meet logic with no buffer or pad between: lane_data0[0], lane_data0[100], ...

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`signoff_14`
     - this run
   * - verdict
     - OPEN, 27 groups pass
     - OPEN, 27 groups pass
   * - setup slack (func, SS)
     - +9.5 ps
     - +9.5 ps
   * - hold slack (func, FF)
     - +5.1 ps
     - +5.1 ps
   * - IR drop, VDD and VSS
     - 0.77% and 0.95%
     - 0.76% and 0.95%
   * - port registers from the mean, clock slew at TT
     - 19.0 ps, 55.1 ps
     - 19.0 ps, 55.1 ps
   * - power at the workload
     - 210.15 mW
     - 210.02 mW
   * - mutants, full and control draw
     - 96.7% and 95.0%
     - 96.7% and 95.0%
   * - DRC, LVS
     - pass, pass
     - pass, pass

The project's checks ran on the same two layouts (``make checks``, every
one passed):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - func SS setup +12.7 ps, hold +14.8 ps; func FF setup +178.2 ps,
       hold +5.1 ps; shift SS setup +321.1 ps, FF setup +461.0 ps, hold
       +14.8 and +5.1 ps
   * - flat clock trees
     - ``core_clk`` 584.1 ps and 73.0 ps at SS, 376.3 ps and 58.9 ps at FF;
       lane clocks 244.0 ps and 43.5 ps at SS; interface registers within
       23.0 ps of their partition's port registers at SS and 27.8 ps at FF
   * - Gray pointers
     - every crossing within its limits (``make gray-table``, 16 pointers,
       112 bits)
   * - SLVT share
     - partition 14.7%, top 4.6%, flat 12.6%
   * - floorplan
     - all targets met at both levels, the partition's channel 44.5%
   * - abutment, scan shift, four-state, crossbar equivalence
     - pass; scan shift 5 of 5 chains on the partition (132 s), 24 of 24
       and 26,965 flops on the top (878 s)

The clean-checkout build was stopped once here: its hold trim stage was
killed by the kernel for memory (exit 137) during detailed routing, with
this sign-off, the scan shift simulation and the flat checks running
beside it, and started again.
