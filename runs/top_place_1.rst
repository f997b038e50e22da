First placement of the top
==========================

The top was synthesized against the lane partition's placed views (40,385
cells of its own, 5,691 flops, 12% SLVT) and placed with the four partitions
and the four capture SRAMs as macros. The partition came out at 111.7 x
131.2 um, so the outline grew to 486.9 x 229.0 um, with channels of 9.7 to
10.2 um between the partitions.

Failures on the way
-------------------

The power grid stopped on the strip between the west edge and the first
partition::

    [WARNING PDN-0178] Remaining channel (0.0000, -0.0090) - (5.6200, 135.6570) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The strip lies under a reserved M7 band, so no M7 strap can reach the M5 and
M6 pieces that the core grid drew there. The channels beside the partitions
are meant to be plain, so their rows are now removed and hard placement
blockages cover them. The core grid is drawn over the rows alone, which start
above the partitions, and the M7 to M9 straps cover the whole outline.

A core limited to the rows then stopped global placement::

    [ERROR GPL-0119] instance u_lane0 height is larger than core.

The core is therefore set back to the whole outline after the grid is
drawn, and the blockages keep the placer out of the channels.

Result
------

The top placed with every top flop swapped and stitched into chains 20 to
23, and the floorplan check passed, the M7 reservation at 34.2% of the
outline. Figures are at SS with derates and ideal clocks, with the
partitions and the capture SRAMs by their views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - utilization
   * - placement
     - -413.2
     - -46,346
     - -7.3
     - 63% (macros included)

At placement 215 endpoints fail, all in the crossbar and the integrator:

.. list-table::
   :header-rows: 1

   * - registers
     - endpoints
     - worst slack (ps)
   * - ``u_crossbar.entry_field``
     - 59
     - -413.2
   * - ``u_crossbar.fill``, ``read_pointer``, ``r_position``
     - 88
     - -322.9
   * - ``u_integrator.sum``, ``product``, ``f``
     - 53
     - -249.6
   * - ``u_crossbar.included``, ``realign``, ``r_joined``, ``r_count``
     - 13
     - -88.9
   * - ``u_lane3/scan_in``
     - 2
     - -28.5

The worst path starts at ``u_crossbar.r_position[1][3]``, fans out to about
60 loads through three buffers, and runs 28 cells deep through the position
arithmetic and the field select into ``entry_field[1][12]`` (1,361 ps
against 948 ps).

Not run: global route, the clock tree, hold repair and the FF corner.
