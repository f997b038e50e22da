Top laid out again against the signed-off partition
====================================================

The top of :doc:`signoff_12` had been placed against the partition's
earlier abstract and failed sign-off's ``macros`` check on it. This run laid
the top out again from its floorplan, in a clone at ce44230 (the flow of
1accda3 with the views split of later commits only), 8 threads, with the
signed-off partition of :doc:`signoff_11` and its views; ``make top-gds``
found the top's synthesis up to date (the placed partition's abstract is
unchanged) and redid every stage from the floorplan. Started at 15:27, GDS
at 20:33.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placement, ideal clocks
     - -118.2
     - -10.2
     - 63% utilization
   * - clock tree, before repair
     - -60.2
     - -84.2
     - 1,760 hold endpoints
   * - clock tree, after repair
     - 0.0
     - -8.7
     - 8 buffers, 10 hold buffers
   * - global route, before repair
     - -39.8
     - -15.0
     - no overflow (12.9% of resources)
   * - global route, after repair
     - 0.0
     - -11.0
     -
   * - hold mend (``flow/mend_hold.tcl``)
     - -9.8
     - -2.1
     - 25 hold cells; 33 endpoints on ``cap_data`` and ``pin_word`` from
       the stream inputs left without a pin that has the setup slack
   * - detailed route
     -
     -
     - 0 violations, 522,722 um of wire, 1 h 56 min, 22.2 GB peak
   * - first change pass, before (extracted)
     - -16.8
     - -7.3
     - 2 slew misses (``u_port0.stat_data[18]/D`` at 335.8 ps)
   * - first change pass
     -
     -
     - 9 buffers on 19 slew nets, 33 hold buffers, no setup miss left; 42
       cells new or changed, 39 nets routed again, 0 violations, 64 min
   * - second change pass, before (extracted again)
     - -94.8
     - 0.0
     - 12 slew misses up to 381.2 ps on the A1 pins of the capture
       registers' input gates (``_76990_`` and its neighbours), from the
       first pass's hold buffers on the ``cap_ready`` tree
   * - second change pass
     - +3.7 (its own figure)
     -
     - 2 buffers on 12 slew nets, 1 cell resized; 4 cells new or changed,
       5 nets routed again, 0 violations, 58 min
   * - final report (extracted)
     - -3.4 (TNS -24.7)
     - 0.0
     - the change pass's last figure did not hold once its own nets were
       extracted

The clock tree stage read the signed-off partition's views: its own
``core_clk`` insertion is 309.7 ps at SS (tree paths 255.0 to 364.5 ps) and
199.0 ps at FF, so the branches were tuned to about 553 ps at SS and 352 ps
at FF, 12 to 13 ps later than on :doc:`top_route_4`. Every branch ended late
at SS and early at FF, by 25 to 34 ps between the corners
(:doc:`top_cts_1`, which traces this to the delay cells' corner ratio).

Sign-off of this layout is in :doc:`signoff_13`. The first change pass's
hold buffers on the fanout tree of ``cap_ready``, which the stream inputs'
-55 ps early offset (review case C3) asks for, slowed that tree; the second
pass mended the slew but left setup 3.4 ps short in its own final report,
and sign-off reads it 14.7 ps short on 34 endpoints, the five that it lists all capture registers from ``cap_ready`` (the worst path
runs ``cap_ready``, a BUFx3 hold buffer driving 24 loads at 119 ps of slew,
and a BUFx12f to ``u_capture.cap_data[106]``, whose clock arrives 77 ps
before that of the reference register at SS).
