Partition from a clean checkout, with slew repaired in hand
===========================================================

This run built ``cdr_lane`` from the RTL to GDS and its views in a fresh
clone with an empty build folder, as the first part of ``make -j2 signoff``
(commit 93bf883 for every partition stage, RTL 1b22d17, 8 threads). Global
route now repairs slew and capacitance with a 20% margin, before and after
its timing repair, because :doc:`lane_route_4` broke the slew limit on 37
routed pins by up to 14%.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placement, after repair
     - -4.9
     - 0.0 (ideal clocks)
     - TNS -10.4 ps, as in :doc:`lane_route_4`
   * - global route, after repair
     - 0.0
     - 0.0
     - 31 slew misses within the margin, 47 buffers in 24 nets; 180 hold
       buffers
   * - detailed route
     -
     -
     - 0 violations, 33 minutes, 17.2 GB peak
   * - sign-off, extracted, SS to FF (:doc:`signoff_7`)
     - +8.3
     - +5.7
     - no slew, capacitance or fanout miss

The partition holds 50,714 placed cells at 54.8% utilization, and its
``core_clk`` tree reaches 314 ps (sign-off's figure), within the 320 ps of
the plan. The picture ``runs/cdr_lane_final.png`` shows this layout.
