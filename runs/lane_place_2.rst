Lane placement with pin-edge keep-outs and a buffered scan enable
=================================================================

This run took the fixes from the first placement of the lane partition: a
4 um keep-out beside the register files' pin edges (2 um above and below),
and ``scan_en`` freed from its case analysis in the flow, so that repair
buffers it. It ran on the RTL with the reworked phase detector and crossing
detector (47,507 cells after synthesis, 4,871 flops, 21% SLVT), so the
outline came out at 110.8 x 130.1 um.

The first try of the free ``scan_en`` timed it at half the period on both
clocks, and every SE pin in the ``core_clk`` domain then failed by 2,000 ps
against a ``lane_clk`` launch::

    Startpoint: scan_en (input port clocked by lane_clk)
    Endpoint: u_datapath.u_crossing_detector.remainder_3[97]$_DFF_P_
    ...
    -1999.65   slack (VIOLATED)

The flow now checks the constraints as signed off (``check_setup`` with
``scan_en`` held at 0), and only then frees ``scan_en`` with a false path from
it, for repair alone. Shift timing is left to the shift mode at sign-off.

Result
------

Global routing had no overflow, against 122 in the first placement, and the
east stack's pin edges are clear. ``scan_en`` is a buffered tree. Figures are
at SS with derates and ideal clocks, and rest on the register files' typical
view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - utilization
   * - placement
     - -92.0
     - -5,881
     - -7.7
     -
     - 53%
   * - global route
     - -147.8
     - -15,570
     - -7.5
     - 0
     -

At global route 331 endpoints fail, all in the datapath:

.. list-table::
   :header-rows: 1

   * - registers
     - endpoints
     - worst slack (ps)
   * - ``u_phase_detector.base_4``
     - 215
     - -147.8
   * - ``u_phase_accumulator.multiple_31``, ``multiple_28``, ``multiple_32``
     - 29
     - -72.4
   * - ``u_crossing_detector.numerator_2``, ``denominator_2``
     - 27
     - -59.6
   * - ``u_decision_slots.margin``
     - 3
     - -53.9
   * - ``u_phase_accumulator.phase``
     - 32
     - -53.6
   * - ``u_phase_accumulator.grid``
     - 9
     - -37.2
   * - ``u_phase_detector.correction``
     - 2
     - -33.3

The worst path runs from ``u_phase_detector.grid_3[55]`` to ``base_4[63]``
through 24 cells (1,094 ps against 946 ps). Its first 240 ps are the fanout
of one grid bit to 31 loads through three buffers, and the rest is a carry
chain of MAJ cells.

Not checked here: hold after the clock tree, the FF corner, and detailed
routing.
