First placement of the lane partition
=====================================

This was the first pass of the lane partition through the project's own
stages, on the RTL as first committed (54,104 cells after synthesis, 4,711
flops, 25% SLVT). The outline came out at 115.6 x 135.8 um instead of the
planned 85 x 100 um, because the synthesized area (6,701 um2 of cells) is
about twice the plan's estimate.

Failures on the way
-------------------

The first placement stopped in ``check_setup``::

    Warning: There is 1 unconstrained endpoint.
      u_lane_reset.stage1$_DFF_P_/D

and, before that, on every open SI pin of the swapped scan flops. The reset
had only a ``set_max_delay``, which starts no path. It now has a zero input
delay on ``lane_clk`` as well, so the 600 ps bound applies to a real path.
Each swapped flop's SI is tied to its own QN until placement stitches the
chains, so no pin is left open.

Stitching by location then crashed ``repair_design`` (signal 11 in
``sta::dbNetwork::net``), because the stitch moved the ``scan_out`` ports to
new nets behind the timer's back. The RTL drives ``scan_out`` through a
buffer from a tie cell, so the stitch now moves that buffer's input to the
last QN and leaves the port where it was.

Detailed placement then failed its own check::

    [WARNING DPL-0004] Placed in rows check failed (432).
    [ERROR DPL-0033] detailed placement checks failed.

The 432 cells were the end caps in the channel between the register file
stacks. The legalizer treats a partial placement blockage as a full one, so
the 40% blockage over the channel is now soft. Global placement still held
the channel to 26% of its area.

Result
------

With those fixes the partition placed, all 4,711 flops were swapped and
stitched into four ``core_clk`` chains and one ``lane_clk`` chain, and the
floorplan check passed. Figures are at SS with derates and ideal clocks, and
rest on the register files' typical view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - utilization
   * - placement
     - -309.6
     - -47,909
     - -7.7
     -
     - 55%
   * - global route
     - -662.2
     - -81,786
     - -7.5
     - 122
     -

All 257 failing endpoints at placement are in the datapath, and 192 of them
are ``u_phase_detector.error_5``, the per-crossing error of edge 5. Its worst
path starts at ``grid_4[10]`` and runs 30 cells deep through the search for
the nearest edge, the subtraction and the limit, 1,263 ps against 946 ps.
Global-route wiring makes it 1,609 ps, since each edge position fans out to
the 32 crossing units. The rest are ``crossings_5`` (-50 ps),
``error_sum_6`` (-42 ps), the accumulator's ``phase`` (-41 ps) and
``multiple_*`` (-22 ps), and ``numerator_2`` and ``denominator_2`` in the
crossing detector (-19 ps).

The overflow was all at the pin edges of the east stack (banks 2 and 3),
mostly on M4 and M2 where the read bits leave the macros. ``scan_en`` had a
fanout of 4,717 at global route, because the functional constraints hold it
at 0 and repair leaves a constant net alone.

What followed: the macro keep-out beside the pin edges went from 2 to 4 um,
and the flow leaves ``scan_en`` free (timed at half the period) so that
repair buffers it. Hold is not repaired before the clock tree, so its
figure only shows that inputs with a zero minimum delay need buffers.
