Partition sign-off on the mended RTL
====================================

``make lane-signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on the partition
laid out from the RTL of 76a5998 with the flow of ec18aab (change stage with
``net4927`` torn up on its second attempt, hold trim, and the new clock sink
pass, which moved two sinks; :doc:`rtl_mends_1`), beside the top's
placement::

    SIGNOFF PASS cdr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       15 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - figure
     - before the mends (:doc:`signoff_18`)
     - this run
   * - setup, func SS
     - +0.6 ps
     - +1.5 ps
   * - hold, func FF
     - +7.3 ps
     - +4.9 ps
   * - clock slew at TT
     - under 60 ps
     - 50.6 ps
   * - IR drop
     - 0.656%
     - 0.656%
   * - power
     - 41.88 mW
     - 41.91 mW
   * - cells synthesized, placed
     - 48,157, 51,018
     - 48,102, 50,691
   * - wire
     - 383,523 um
     - 375,454 um
   * - mutants, all and control
     - 100%, 95.0%
     - 100%, 95.0%
   * - DRC, LVS, gate-level bench
     - pass
     - pass (36 of 168 windows), pass, 24 of 24

The same partition without the clock sink pass failed ``clocks`` on one
sink at 64.2 ps at TT, and ``crossings`` on the renamed reset stage
(:doc:`rtl_mends_1`). The record group only wrote the figures in this run,
since they moved with the layout; ``runs/signoff.csv`` holds them.

The release bars on the same layout, from the main checkout at c59ca70
(``signoff run signoff/cdr_lane.toml --release -j 6``, beside the top's
global route)::

    SIGNOFF PASS cdr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's sign-off and the project's flat checks, which need the top, have
not run on the mended RTL.
