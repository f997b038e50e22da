Partition laid out again with port buffers after the stitching
===============================================================

This run took ``cdr_lane`` on RTL 1b22d17 from placement to GDS and its
hand-off views with ``make lane-gds lane-views`` at flow commit 2f1fb08,
which buffers the input ports after the scan stitching and gives each
register that the tree builder hangs on a branch net a leaf buffer of its
own, the two misses of :doc:`signoff_4`, with 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placement, after repair
     - -4.9
     - 0.0 (ideal clocks)
     - TNS -10.4 ps
   * - clock tree, before repair
     - -31.2
     - -30.1
     - 7 registers on branch nets given leaf buffers; 2,221 hold buffers
   * - clock tree, after repair
     - 0.0
     - 0.0
     -
   * - global route, before repair
     - -19.2
     - 0.0
     - no overflow, 35.4% of resources
   * - global route, after repair
     - 0.0
     - 0.0
     - 177 hold buffers
   * - extracted, SS and FF (flow's report)
     - +4.6
     - +5.7
     -

Detailed route took 51 minutes and converged::

    [INFO DRT-0199]   Number of violations = 20548.
    [INFO DRT-0199]   Number of violations = 3996.
    [INFO DRT-0199]   Number of violations = 3555.
    [INFO DRT-0199]   Number of violations = 95.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

It left 366,042 um of wire and 620,870 vias. The partition holds 50,674
instances besides taps, fillers and decaps (limit 52,000), of which 2,398
are hold buffers and 773 clock buffers. The largest ``core_clk`` latency
on extracted parasitics at SS was 351.7 ps against the 320 ps planned, at
the core reset synchronizer, and the largest ``lane_clk`` latency 237.2 ps
against 350 ps.

The views give the top a mean lane clock arrival of 193.0 ps at SS,
143.7 ps at TT and 115.6 ps at FF.
