Top sign-off on the first routed top
=====================================

This run judged the first routed ``cdr_top``: the floorplan of b45afca,
placed, clock tree and global route as in :doc:`top_route_1`, detailed route
at 8 threads, and the top's constraints of 4c75d5c (the partition's lane clock
arrival taken at the loaded corner). It ran in a separate checkout of
a34b2e0 with the views and GDS of the partition of :doc:`lane_route_2`
(RTL 9dc66fc), whose build folder was copied before the partition was routed
again, with ``signoff run signoff/cdr_top.toml -j 4``. That checkout has no
locked limits to compare, so the lock group was not applicable there. The
run was stopped after 31 minutes, once the drc and mutants groups were the
only ones left, to free memory for the top's next detailed route; those two
groups have no verdict from this run, and no report.json was written, so
the figures below are from its log and tool reports.

Detailed route converged in about an hour (22,024 violations after the first
pass, 0 at the end). The route check then stopped the stage on the 1,036
lane-side nets, whose ports lie on the partitions' pins and which have no
wire; they were marked special and the fill finished in a separate step,
which the floorplan now does itself (af7afa7).

.. list-table::
   :header-rows: 1

   * - group
     - verdict
     - figure
   * - design, bench (18 of 18), coverage
     - pass
     -
   * - placement, structure, grid, equiv, macros, corners, routing, lvs,
       antenna, constrained, exceptions, power, gatesim (22 of 22), rtl
     - pass (each failed only on a pending row under which nothing failed)
     - top power 43.4 mW with the partitions by their Liberty views
   * - ir
     - pass
     - 0.72% on VDD and 0.66% on VSS at the 216 feed points (limit 1.3%)
   * - size
     - fail (pending)
     - 47,147 cells (limit 45,000)
   * - crossings
     - fail
     - five resets had no entry; entries added in 7cb72b1
   * - parasitics
     - fail
     - the 1,036 nets joined by abutment have no wire and so no parasitics
   * - electrical
     - fail
     - port buffers: 1,051 ports (the top placed no port buffer then); slew
       1.33 ns at 24 loads of one tie net across the die, and up to 0.40 ns
       on long routed nets (151 pins at SS)
   * - slack
     - fail
     - setup -82.2 ps (``scan_in[16]`` to ``u_lane3``, the chain ports over
       the centre); hold -16.5 ps at SS, -10.0 ps at FF (70 endpoints)
   * - clocks
     - fail
     - clock-pin slew 143.9 ps at TT (21 pins, limit 60) behind the taps;
       two port registers 127.6 ps from the mean at SS (limit 50)
   * - sdc
     - fail
     - the lane word's and lane chain's written budgets carry the
       partition's lane clock arrival: [0.1904, 0.6204] ns against
       [0, 0.43] at SS
   * - drc, mutants
     - not judged
     - the run was stopped before they ended

Since this run, the partition chains' ports stand above the partitions
(55708b3), the lane-side nets are marked special in the floorplan (af7afa7)
and placement buffers every input port that is not kept as drawn (c79cac3).
The tie net, slew on long routed nets, hold and the clock-pin slew behind
the taps are for the change on the routed level, which is not yet a stage
(:doc:`lane_eco_1`).
