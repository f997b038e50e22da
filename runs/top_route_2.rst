Top routed with the chain ports above the partitions
=====================================================

This run took ``cdr_top`` on RTL 9f276a9 from synthesis to GDS with
``make top-gds`` at flow commit af7afa7: the partition chains' ports on the
north edge straight above each partition's scan pins (55708b3, with the
other buses spread round them), the lane-side nets marked special since
their ports lie on the partitions' pins (af7afa7), a buffer on every other
input port at placement (c79cac3), and the top's constraints taking the
partition's lane clock arrival at the loaded corner (4c75d5c). It used the
views of the partition of :doc:`lane_route_3`, with 8 threads. Its first
detailed route was stopped by the kernel for lack of memory, with two
change trials and a sign-off run beside it (:doc:`lane_eco_1`); the second
ran beside the partition's next layout run and a sign-off run.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placement, after repair
     - 0.0
     - 0.0 (ideal clocks)
     - 64% utilization, 70,731 um2 with the partitions and RAMs
   * - clock tree, before repair
     - -37.8
     - -113.8
     - 3,618 hold buffers added
   * - clock tree, after repair
     - 0.0
     - -24.3
     - the lane words, see below
   * - global route, before and after repair
     - -14.8, 0.0
     - -24.3
     - no overflow, 12.7% of resources, 149 hold buffers
   * - extracted, SS and FF (flow's report)
     - -5.1
     - -24.3 (lane words); -15.3 on ``core_clk``
     - setup on two crossbar position registers

Placement met setup: the functional-mode budgets of the chain ports, which
missed by 56.3 ps with the ports over the centre, now pass with 70 ps to
spare on every lane chain. Every session from the clock tree on loads both
corners, so the lane words' hold budget there counts from the fast
corner's arrival while the slow corner's view asks for its own: those
-24.3 ps are that reading, and sign-off, one corner a session, reads them
apart.

Detailed route took 62 minutes and converged::

    [INFO DRT-0199]   Number of violations = 20403.
    [INFO DRT-0199]   Number of violations = 2866.
    [INFO DRT-0199]   Number of violations = 2199.
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 0.

It left 512,022 um of wire and 637,748 vias. The top holds 55,089 instances
besides taps, fillers and decaps, of which 3,767 are hold buffers and 822
clock buffers. ``core_clk`` reaches the interface registers of ``u_port2``
655 ps after the port and the partitions' pins about 252 ps after it; the
tree builder balances the top's registers against the partitions' insertion
with chains of delay buffers on the trunk.
