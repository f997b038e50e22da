Top placement after the crossbar and integrator were pipelined
==============================================================

This run placed ``cdr_top`` on RTL 7e43104, after the crossbar's entry
assembly got its own register stage (read bits and the four candidate phase
blocks registered before the entry) and the integrator got an input register
beside it and a two-stage ki product. The partition views came from a fresh
placement of ``cdr_lane`` on the same RTL, which placed at WNS 0.00 ps. The
top synthesized to 48,350 cells of its own (40,385 before), because of the
new stages and the copies of the read positions.

Figures are at SS with derates and ideal clocks, and rest on the SRAMs'
typical views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - :doc:`top_place_1`
     - -413.2
     - -46,346
     - -7.3
   * - this run
     - -456.8
     - -95,598
     - -7.6

The entry assembly no longer fails, and no integrator register is among the
worst endpoints. The miss has moved to the crossbar's common-count loop::

    Startpoint: u_crossbar.fill[3][2]$_SDFFCE_PN0P_
    Endpoint: u_crossbar.r_phase_block[52]$_DFF_P_
    ...
    -456.8   slack (VIOLATED)

The worst endpoints are the read positions (``r_phase_block``,
``r_start_position``, ``r_slip_position``, ``r_bits_position``) and
``fill``. In one cycle the loop takes the smallest available count of the
included lanes, decides joins and the overflow rule, and updates every
lane's fill and read pointer, which the next cycle needs again. The copies of
the read position added load to that loop, so TNS doubled. The fix is a
restructured loop: the next cycle's count computed from registered available
counts that are updated incrementally, so the minimum leaves the
pointer-update cycle. That change was not made in this session.

Not checked here: global route of the top, the clock tree and hold.
