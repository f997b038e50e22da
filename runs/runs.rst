Runs
====

Each run of the layout flow, with a record for those that decided
something. Timing is at SS with 5% derates and ideal clocks, in ps, and rests
on the SRAMs' typical views, so every figure is an estimate. Hold is the
worst hold slack before any hold repair. Area is the placed cell and macro
area in um2. From :doc:`lane_route_1` on, WNS, TNS and hold are after the
stage's own repair, with propagated clocks once the tree is built, and a
sign-off figure is the worst over both modes and corners.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - :doc:`lane_place_1`
     - ``cdr_lane``
     - global route
     - -662.2
     - -81,786
     - -7.5
     - 122
     - not routed
     - 8,473
   * - :doc:`lane_place_2`
     - ``cdr_lane``
     - global route
     - -147.8
     - -15,570
     - -7.5
     - 0
     - not routed
     - 7,561
   * - lane, RTL 0c2abe6
     - ``cdr_lane``
     - global route
     - -41.4
     - -841
     - -7.6
     - 0
     - not routed
     - 7,502
   * - lane, RTL 9dc66fc
     - ``cdr_lane``
     - global route
     - -8.2
     - -23
     - -7.6
     - 0
     - not routed
     - 7,484
   * - :doc:`top_place_1`
     - ``cdr_top``
     - placement
     - -413.2
     - -46,346
     - -7.3
     -
     - not routed
     - 69,978
   * - :doc:`top_place_2`
     - ``cdr_top``
     - placement
     - -456.8
     - -95,598
     - -7.6
     -
     - not routed
     - not measured
   * - :doc:`top_place_3`
     - ``cdr_top``
     - placement
     - -127.7
     - -8,074
     - -7.6
     -
     - not routed
     - not measured
   * - :doc:`lane_route_1`
     - ``cdr_lane``
     - detailed route, stopped at 584 violations
     - 0.0
     - 0.0
     - -5.6
     - 0
     - 584
     - 7,873
   * - :doc:`top_place_4`
     - ``cdr_top``
     - placement
     - 0.0
     - 0.0
     - -7.7
     -
     - not routed
     - 71,000
   * - :doc:`lane_route_2`
     - ``cdr_lane``
     - GDS and views, :doc:`signoff_1`
     - +17.9 (sign-off)
     - 0.0
     - +5.3 (sign-off)
     - 0
     - 0
     - 6,849 (cells)
   * - :doc:`top_route_1`
     - ``cdr_top``
     - global route, stopped on overflow
     - -97.0
     - -379
     - -27.5
     - 15,056
     - not routed
     - 70,998
   * - :doc:`top_route_1`, new floorplan
     - ``cdr_top``
     - global route, detailed route started
     - -147.3
     - -747
     - -27.6
     - 0
     - not routed
     - not measured
   * - :doc:`signoff_3`, detailed route of the new floorplan
     - ``cdr_top``
     - GDS and sign-off (stopped before drc and mutants)
     - -82.2 (sign-off)
     - -264.8 (sign-off, SS)
     - -16.5 (sign-off)
     - 0
     - 0 (router)
     - 70,998
   * - :doc:`lane_route_3`
     - ``cdr_lane``
     - GDS and views, :doc:`signoff_4`
     - +3.5 (sign-off)
     - 0.0
     - +2.7 (sign-off)
     - 0
     - 0 (router and DRC)
     - 6,815 (cells)
   * - :doc:`lane_eco_1`
     - ``cdr_lane``
     - change trial; with extraction in a session of its own, routed clean
     -
     - 0.0 (SS, extracted)
     -
     -
     - 0 (router)
     - 11 slew buffers
   * - :doc:`top_route_2`
     - ``cdr_top``
     - GDS
     - -5.1 (flow, extracted)
     - -6.4
     - -24.3 (flow, both corners in one session)
     - 0
     - 0 (router)
     - 70,731
   * - :doc:`lane_route_4`
     - ``cdr_lane``
     - GDS and views, :doc:`signoff_5`
     - +4.6 (sign-off)
     - 0.0
     - +5.7 (sign-off)
     - 0
     - 0 (router and DRC)
     - 6,837 (cells)
   * - :doc:`lane_route_5`
     - ``cdr_lane``
     - GDS and views from a clean checkout, :doc:`signoff_7` (PASS)
     - +8.3 (sign-off)
     - 0.0
     - +5.7 (sign-off)
     - 0
     - 0 (router and DRC)
     - 6,843 (cells)
   * - top in the clean checkout, 93bf883
     - ``cdr_top``
     - global route, stopped by RSZ-0060 in hold repair at a 30 ps margin
     -
     -
     -
     -
     -
     -
   * - :doc:`top_route_3`
     - ``cdr_top``
     - GDS from the clean checkout (c631420), first change pass, :doc:`signoff_8`
     - +14.8 (sign-off)
     - 0.0
     - -2.0 (sign-off, FF)
     - 0
     - 0 (router and DRC)
     - 71,112 (cells and macros)
   * - :doc:`top_route_3`, second pass
     - ``cdr_top``
     - second change pass (fadeadf), :doc:`signoff_9`
     - +14.8 (sign-off)
     - 0.0
     - +3.7 (sign-off, FF)
     - 0
     - 0 (router and DRC)
     - 71,113 (cells and macros)
   * - :doc:`signoff_6`
     - ``cdr_top``
     - sign-off of :doc:`top_route_2` with the partition of :doc:`lane_route_4`
     - -5.1 (sign-off)
     - -6.4
     - -15.3 (sign-off, FF)
     - 0
     - 0 (router); drc see record
     - 70,731
   * - :doc:`lane_route_6`, BUFx2 hold repair
     - ``cdr_lane``
     - global route, lane word timed from the pin (df0059d)
     - -57.7
     - -1,446
     - 0.0
     - 0
     - not routed
     -
   * - :doc:`lane_route_6`, the kit's hold buffers
     - ``cdr_lane``
     - global route (5f7c336)
     - 0.0
     - 0.0
     - -5.2
     - 0
     - not routed
     -
   * - :doc:`top_ir_1`
     - ``cdr_top``
     - power grid only, IR trials
     -
     -
     -
     -
     - not routed
     -
   * - :doc:`lane_route_7`
     - ``cdr_lane``
     - GDS and views after the change stage (30da56e), :doc:`signoff_10` (FAIL: ir, sdc)
     - +0.5 (sign-off)
     - 0.0
     - +6.8 (sign-off)
     - 2 (M2)
     - 0 (router and DRC)
     - 6,933 (cells)
   * - :doc:`top_route_4`
     - ``cdr_top``
     - global route (aa5a4a3), new grid and trunk
     - 0.0
     - 0.0
     - -28.8 (FF)
     - 0
     - not routed
     - 41,332 (synthesized cells)
   * - :doc:`top_ir_2`
     - ``cdr_lane``
     - sign-off ``ir`` alone on :doc:`lane_route_7`, fed by four M7 pairs a band period
     -
     -
     -
     -
     - not routed
     -
   * - :doc:`top_hold_1`
     - ``cdr_top``
     - hold mend on the global-route database of :doc:`top_route_4`
     - 0.0
     - 0.0
     - +1.2 (FF)
     - 0
     - not routed
     -
   * - :doc:`signoff_11`
     - ``cdr_lane``
     - GDS and views at ff3b64f, sign-off with the four-pair feed points (PASS)
     - +0.4 (sign-off)
     - 0.0
     - +7.3 (sign-off)
     -
     - 0 (router and DRC)
     - 6,957 (cells)
   * - :doc:`signoff_12`
     - ``cdr_top``
     - sign-off of the top placed against the earlier partition abstract (FAIL: macros, one slew pin, a stale IR row)
     - +11.9 (sign-off)
     - 0.0
     - +6.3 (sign-off)
     -
     - 0 (router and DRC)
     - 7,001 (cells)
   * - :doc:`top_cts_1`
     - ``cdr_top``
     - clock tree stage with SLVT branches, on the placed top of :doc:`top_route_5`
     - 0.0
     - 0.0
     - -69.8
     -
     - not routed
     -
   * - :doc:`top_route_5`
     - ``cdr_top``
     - floorplan to GDS against the signed-off partition, both change passes
     - -3.4 (final report)
     - -24.7
     - 0.0
     - 0
     - 0 (router)
     - 71,183 (design area at global route)
   * - :doc:`signoff_13`
     - ``cdr_top``
     - sign-off of :doc:`top_route_5` (setup and slew fail; drc and lvs run apart)
     - -14.7 (sign-off)
     -
     - met
     -
     -
     -
   * - :doc:`top_eco3_1`
     - ``cdr_top``
     - third change pass on the routed top of :doc:`top_route_5`
     - +20.3 (own session, sign-off's extraction)
     -
     - +5.0
     -
     - 0 (router)
     -
   * - :doc:`signoff_14`
     - ``cdr_top``
     - sign-off of :doc:`top_eco3_1` (OPEN: only the two 'tool:' rows fail)
     - +9.5 (sign-off)
     - 0.0
     - +5.1 (sign-off)
     -
     - 0 (router and DRC)
     -
   * - :doc:`release_2`
     - ``cdr_top``
     - release run of :doc:`signoff_14` (FAIL on the two 'tool:' rows alone)
     - +9.5 (sign-off)
     - 0.0
     - +5.1 (sign-off)
     -
     - 0 (router and DRC)
     -
   * - :doc:`lane_trim_1`
     - ``cdr_lane``
     - hold delay trimmed in the channel of the routed partition of :doc:`signoff_11` (channel 48.1% to 44.5%)
     - +0.6 (own session, flow's extraction)
     -
     - +7.3
     -
     - 0 (router)
     -
   * - :doc:`signoff_15`
     - ``cdr_lane``
     - sign-off of :doc:`lane_trim_1` (PASS, 28 groups)
     - +0.6 (sign-off)
     - 0.0
     - +7.3 (sign-off)
     -
     - 0 (router and DRC)
     -
   * - :doc:`signoff_16`
     - ``cdr_top``
     - sign-off of :doc:`top_eco3_1` with the trimmed partition (OPEN: only the two 'tool:' rows fail)
     - +9.5 (sign-off)
     - 0.0
     - +5.1 (sign-off)
     -
     - 0 (router and DRC)
     -
   * - :doc:`release_3`
     - both
     - release runs with the trimmed partition (``cdr_lane`` PASS, 29 groups; ``cdr_top`` FAIL on the two 'tool:' rows alone, 28 groups)
     - +0.6 / +9.5 (sign-off)
     -
     - +7.3 / +5.1 (sign-off)
     -
     -
     -
   * - :doc:`lane_trim_2`
     - ``cdr_lane``
     - hold trim with its own check, clean-checkout build of 94bfd1f (all checks passed; three bad inputs caught)
     - +0.6
     -
     - +7.3
     -
     - 0 (router)
     -
   * - :doc:`signoff_17`
     - ``cdr_lane``
     - sign-off from a clean checkout of 94bfd1f (PASS, 28 groups)
     - +0.6 (sign-off)
     -
     - +7.3 (sign-off)
     -
     - 0 (router and DRC)
     - 6,938.4
   * - :doc:`signoff_18`
     - both
     - clean checkout of a1c2708: the partition signed off again (PASS, 28 groups); the top routed, changed three times and signed off (OPEN, 27 groups, only the two 'tool:' rows failing); every project check passed
     - +0.6 (sign-off)
     -
     - +7.3 (sign-off)
     -
     - 0 (router)
     - 6,938.4
   * - :doc:`release_4`
     - both
     - release runs on the clean-checkout layouts (``cdr_lane`` PASS, 29 groups; ``cdr_top`` stopped before ``drc`` ended, failing only its two 'tool:' rows until then)
     - +0.6 (sign-off)
     -
     - +7.3 (sign-off)
     -
     - 0 (router and DRC)
     - 6,938.4
   * - :doc:`rtl_mends_1`
     - both
     - six RTL mends; ``cdr_lane`` laid out again (change stage stopped by DRT-1231, route torn up and run again); ``cdr_top`` placed in a scratch folder on the partition's placement views
     - -28.6 (``cdr_lane`` before its change stage); 0.0 (``cdr_top`` placed)
     -
     - 0.0 (``cdr_lane``); -8.0 (``cdr_top`` placed)
     - 1 (``cdr_lane``)
     - 0 (``cdr_lane`` router)
     - 73,161 (``cdr_top``)
   * - :doc:`signoff_19`
     - ``cdr_lane``
     - sign-off on the mended RTL, after the clock sink pass (SIGNOFF PASS, 28 groups)
     - +1.5 (sign-off)
     -
     - +4.9 (sign-off)
     -
     - 0 (router and DRC)
     - 6,868.3
   * - :doc:`top_route_6`
     - ``cdr_top``
     - detailed route and the three change passes on the mended RTL and the partition of :doc:`signoff_19` (first pass stopped twice by DRT-1231, through on the third attempt)
     - -5.26 (final report, cut resistance)
     - -14.45
     - 0.0 (final report)
     - 0
     - 0 (router)
     - 73,755
   * - :doc:`signoff_20`
     - ``cdr_top``
     - sign-off of :doc:`top_route_6` (crossings and slack fail, parasitics and electrical open on their 'tool:' rows, killed for memory before drc ended); the top's reset changed at 18ea470
     - -5.26 (sign-off)
     -
     - -5.06 (sign-off)
     -
     - no result
     -
   * - :doc:`top_route_7`
     - ``cdr_top``
     - synthesis to global route on the RTL of 18ea470
     - 0.00 (after repair)
     - 0.00
     - -15.0 (after ``mend_hold``)
     - 0
     - not routed
     - 73,676 (clock tree stage)
   * - :doc:`top_route_8`
     - ``cdr_top``
     - synthesis to GDS on the RTL of 00fc5a1, stream inputs on an earlier branch, three change passes and the chain end pass
     - +13.6 (final report, cut resistance)
     - 0.00
     - +5.7 (final report)
     - 0
     - 0 (router, after every pass)
     - 73,631 (clock tree stage)
   * - :doc:`signoff_21`
     - ``cdr_top``
     - sign-off of :doc:`top_route_8` before its chain end pass (crossings fails on chain 20's end, levels on the partition's report older than the top's RTL; parasitics and electrical open on their 'tool:' rows)
     - +12.4 (sign-off)
     -
     - +5.6 (sign-off)
     -
     - 0 (DRC)
     - 73,504 (cells and macros)
   * - :doc:`signoff_22`
     - ``cdr_lane``
     - sign-off of the partition of :doc:`signoff_19` on the RTL of 00fc5a1 (SIGNOFF PASS, 28 groups)
     - +1.5 (sign-off)
     -
     - +4.9 (sign-off)
     -
     - 0 (router and DRC)
     - 6,868.3
   * - :doc:`signoff_23`
     - ``cdr_top``
     - sign-off of :doc:`top_route_8` after its chain end pass (SIGNOFF OPEN: 27 groups pass, parasitics and electrical open on their 'tool:' rows; release run 28 of 30 with the same two failing); the project's checks, of which the flat clock trees miss at SS
     - +12.5 (sign-off)
     -
     - +5.7 (sign-off)
     -
     - 0 (DRC)
     - 73,504 (cells and macros)
   * - :doc:`top_route_9`
     - ``cdr_top``
     - synthesis to GDS on the RTL of 6102a9c with the clock branches of 2146fd3, three change passes and the chain end pass; flat clock trees met at SS and FF
     - +18.8 (final report, cut resistance)
     - 0.00
     - +3.9 (final report)
     - 0
     - 0 (router, after every pass)
     - 73,870 (global route)
   * - :doc:`signoff_24`
     - ``cdr_lane``
     - sign-off of the partition of :doc:`signoff_19` on the RTL of 6102a9c (SIGNOFF PASS, 29 groups)
     - +1.5 (sign-off)
     -
     - +4.9 (sign-off)
     -
     - 0 (router and DRC)
     - 6,868.3
   * - :doc:`signoff_25`
     - ``cdr_top``
     - sign-off of :doc:`top_route_9`, ended with the session after 20 groups passed and its two 'tool:' rows read open; routing, drc, mutants, gatesim and the last groups did not report
     - passed (slack group)
     -
     - passed (slack group)
     -
     - not reported
     - 73,870 (global route)
   * - :doc:`signoff_26`
     - ``cdr_lane``
     - the partition laid out again from an empty build folder on the flow of 2146fd3, and signed off on the RTL of 1c8abb3 (SIGNOFF PASS, 29 groups); figures equal to :doc:`signoff_24`'s
     - +1.5 (sign-off)
     -
     - +4.9 (sign-off)
     -
     - 0 (router and DRC)
     - 6,868.3
   * - :doc:`top_place_5`
     - ``cdr_top``
     - placement on the RTL of 1c8abb3 and of 2f698c0; the clock tree stage of 2f698c0 stopped in its repair
     - -72.4 (2f698c0, placement)
     - -11,805.5
     -
     - not routed
     - not routed
     - 73,728
   * - :doc:`top_place_6`
     - ``cdr_top``
     - the crossbar alone placed on 6102a9c, 2f698c0 and 973490b; the top of 973490b on the partition's released views through the clock tree stage and global route, whose repair was still running when the session's work landed
     - -19.0 (placement); 0.00 (clock tree stage); -57.1 (global route, before repair)
     - -101.2 (placement)
     - 0.00 (clock tree stage)
     - 0
     - not routed
     - 73,655 (placement)
   * - :doc:`signoff_27`
     - ``cdr_lane``
     - the partition laid out again from an empty build folder, its views released, signed off on the RTL of 973490b (SIGNOFF PASS, 30 groups)
     - +1.5 (sign-off)
     -
     - +4.9 (sign-off)
     -
     - 0 (router and DRC)
     - 6,868.3
