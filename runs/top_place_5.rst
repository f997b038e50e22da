The top placed on the crossbar's middle count
=============================================

``make top-gds`` from an empty build folder, on the partition of
:doc:`signoff_26` and the flow of 2146fd3, 8 threads, first on the RTL of
1c8abb3 and then on that of 2f698c0. Figures are at SS with derates and
ideal clocks, on placement parasitics, from the stages' own reports.

.. list-table::
   :header-rows: 1

   * - stage
     - 6102a9c (:doc:`top_route_9`)
     - 1c8abb3
     - 2f698c0
   * - synthesis, cells (without buffers and ties)
     - 67,512 (60,869)
     - 68,874 (62,229)
     - 69,644 (62,897)
   * - placement, after repair, setup WNS
     - -20.4 ps (the lane chains' scan inputs)
     - -131.4 ps (``u_crossbar.middle_count[8]``), -96.0 ps on the fills
     - -72.4 ps (``u_crossbar.reference_lane[0]``), -20.4 ps on the scan
       inputs
   * - placement, TNS
     - -80.5 ps
     - -11,277.5 ps (repair's reading)
     - -11,805.5 ps
   * - placement, area
     - 73,319 um2 (66%)
     - not read
     - 73,728 um2 (66%)
   * - clock tree stage, before its repair
     - setup -53.6 ps
     - stopped
     - setup -109.8 ps (``u_capture.cap_data[118]``), 412 endpoints

On 1c8abb3 the worst path ran from a lane's available count through the
overflow rule to the kept flags at about 600 ps, then through the
selection of the lowest and highest counts and a 10-bit add into the
middle count's register. The fills missed through the same kept flags and
the join's selects. The run was stopped in its clock tree stage, and
2f698c0 takes the middle from the registered counts of the lanes kept in
the last cycle, which are the same values, so that no late flag reaches
it. That took the middle count's register off the list, but the crossbar's
join paths still miss by up to 72.4 ps at placement (the reference lane
and count, the available counts and read pointers, all through the kept
flags), at least 52 ps beyond the worst path of 6102a9c at placement
(-20.4 ps, on the scan inputs). The nets of those paths are unnamed in the
flat netlist, and which of the join's new terms (the target of each lane,
m or h, and its tests against the common count and the deskew) lengthen
them was not traced.
