Top routed from a clean checkout, with the change stage
========================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty
build folder took ``cdr_top`` on RTL 9f276a9 from synthesis to GDS at flow
commit c631420, with the partition of :doc:`lane_route_5` built in the same
clone. The first attempt stopped in global route (RSZ-0060 at a 30 ps hold
margin); c631420 put the top's hold margin back at 12 ps, and the clone
went on from its saved clock-tree database. The partition's stages were run
again because their global-route script had changed, and every one of its
databases came out byte for byte the same, so no top stage that reads the
partition's views had to run again. A final ``make -j2 signoff`` found every
stage of both levels up to date before it ran sign-off (:doc:`signoff_8`).
All stages ran with 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placement, after repair
     - 0.0
     - 0.0 (ideal clocks)
     - 64.1% utilization
   * - clock tree, before and after repair
     - -79.4, 0.0
     - -123.2, -29.5
     - 3,592 hold buffers
   * - global route, before and after repair
     - -10.4, 0.0
     - -29.5
     - no overflow, 13.0% of resources, 173 hold buffers, 3 minutes
   * - detailed route
     -
     -
     - 55 minutes, violations 20,843, 2,737, 2,160, 75, 8, 8, 0
   * - change stage, first pass
     - 0.0
     - -29.5
     - 8 slew buffers, 322 hold buffers, 333 nets routed again, 0 violations
   * - change stage, second pass
     - 0.0
     - -29.5
     - 6 hold buffers, 0 violations after 29 minutes of routing

The flow's hold figure of -29.5 ps is the lane words' reading with both
corners loaded in one session (:doc:`top_route_2`): sign-off, one corner a
session, reads those endpoints at +19.7 ps at FF.

First change pass
-----------------

The routed top read 41 slew misses at SS on extracted wires, up to
396 ps against 320 ps, all on long routed nets. The first pass
(``make top-eco``: ``flow/extract.tcl`` in a session of its own, then
``flow/eco.tcl``) repaired slew with a 10% margin and hold with a 5 ps
margin on the extracted wires, and its route of the 333 changed nets went
from 1,320 violations to 0 in 26 minutes. Sign-off on that layout read no
slew miss, setup +14.8 ps at SS and hold -2.0 ps at FF on one endpoint of
14,438 (:doc:`signoff_8`).

That endpoint had +11.1 ps on the routed wires before the change, in a
session with the fast corner alone. The miss comes from the pass's own
edits: the launching flop ``u_port3.dec_bits[9]`` drives a long scan net,
and with a hold buffer on another of its sinks its load fell from 15.7 fF
to 12.8 fF and the wire delay to ``u_port0.stat_data[11]/SI`` from 23.6 ps
to 7.0 ps. The pass had judged its repairs on the routed wires of the nets
before the edits.

Second change pass
------------------

``make top-eco2`` runs the same two scripts again in ``build/cdr_top/eco2``
on the first pass's result, extracted afresh. It added 6 hold buffers and
routed clean. With the fast corner alone, the flow's own timing of the
result reads the worst hold at +3.65 ps
(``u_crossbar.block_phase[2][171]/SI``). This pass ran in the working
checkout at c631420 plus the new Makefile stage, from a copy of the clean
clone's databases (the stamps found every earlier stage up to date); its
sign-off is :doc:`signoff_9`.

The final layout holds 55,584 instances besides taps, fillers and decaps,
of which 4,153 are hold buffers and 857 clock buffers, on 522,548 um of
wire and 646,664 vias (figures from the first pass's layout; the second
added 6 buffers).

.. image:: cdr_top_final.png
