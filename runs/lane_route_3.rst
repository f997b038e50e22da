Partition rerouted with packed multiples and port buffers
=========================================================

This run took ``cdr_lane`` on RTL 1b22d17 (the phase accumulator's
registered multiples packed, for the sign-off ``rtl`` check of
:doc:`signoff_1`) from synthesis to GDS and its hand-off views with
``make lane-gds lane-views`` at flow commit c79cac3, which gives every input
port a buffer at placement for the ``electrical`` check, with 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placement, after repair
     - -5.6
     - 0.0 (ideal clocks)
     - TNS -22.1 ps
   * - clock tree, before repair
     - -61.4
     - -57.1
     - 2,499 hold buffers added
   * - clock tree, after repair
     - 0.0
     - 0.0
     -
   * - global route, before repair
     - -26.1
     - 0.0
     - no overflow, 34.5% of resources
   * - global route, after repair
     - -6.1
     - 0.0
     - TNS -10.6 ps
   * - extracted, SS and FF (flow's report)
     - +3.5
     - 0.0
     -

Detailed route took 49 minutes and converged::

    [INFO DRT-0199]   Number of violations = 20832.
    [INFO DRT-0199]   Number of violations = 4164.
    [INFO DRT-0199]   Number of violations = 3400.
    [INFO DRT-0199]   Number of violations = 96.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

It left 356,593 um of wire and 616,747 vias, with no antenna violation. The
partition holds 50,987 instances besides taps, fillers and decaps (limit
52,000), of which 2,628 are hold buffers and 773 clock buffers. The largest
``core_clk`` latency on extracted parasitics at SS was 358.2 ps against the
320 ps planned (341.4 ps in :doc:`lane_route_2`), at the core reset
synchronizer, and the largest ``lane_clk`` latency 233.8 ps against 350 ps.

The views give the top a mean lane clock arrival of 189.5 ps at SS, 141.3 ps
at TT and 113.8 ps at FF.
The sign-off run of this database is in :doc:`signoff_4`.
