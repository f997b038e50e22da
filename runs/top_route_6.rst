The top routed on the mended RTL
================================

``make top-gds`` on the RTL of d739109 and the partition of
:doc:`signoff_19`, at 8 threads, resumed from the global route of
:doc:`rtl_mends_1` (setup -1.3 ps, hold -9.8 ps, 0 overflow) and ran the
detailed route and the three change passes of the flow as they stand at
3709e47.

Detailed route
--------------

1 h 16 min, 0 violations at the end, 724,004 um of wire, 849,791 vias,
peak 23.7 GB.

First change pass
-----------------

On the routed top extracted without the cuts' resistance
(``flow/extract.tcl``), the pass read setup -28.5 ps at SS and hold
-13.1 ps at FF (53 endpoints, worst ``u_parser.pin_word[24]``), and 13
pins over the 320 ps slew limit at SS (worst 336.7 ps, on the crossbar's
bit buffers). Hold repair inserted 83 buffers (hold +5.2 ps) and setup
repair resized 21 cells and swapped 5 pins (setup +1.5 ps, 30 endpoints
mended), 126 new or changed cells in all, whose 169 nets were routed again.

The route stopped twice with DRT-1231 on a pin without an access point, on
nets that the pass had not changed (``net1709``, then ``net1698``); the
third attempt, with both nets torn up, routed clean (1,027 violations after
the first iteration, 0 at the end). The pass took 2 h 10 min, about 35 min
of it for each stopped attempt.

Second change pass
------------------

Extracted again, the first pass's layout read setup -3.6 ps at SS and hold
0.0 ps. Hold repair left 2 new cells; setup repair swapped 4 pins (+0.7 ps
in its own reading). The route of the 2 changed nets took 45 min (132
violations after the first iteration, 0 at the end), 55 min for the pass.

Third change pass
-----------------

On the extraction with the cuts' resistance (``flow/cdr_top/extract.tcl``),
as at sign-off:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF, TT, SS
   * - before
     - -4.7 ps
     - +5.3, +18.2, +21.9 ps
   * - far clock sinks (none over 60 um)
     - -4.7 ps
     - unchanged
   * - four named clock cells to their SLVT twin
     - -4.7 ps
     - +5.8, +18.2, +27.8 ps
   * - 74 data cells to their SLVT twin, in two rounds; the third found
       none left within the hold floor of 8 ps
     - path reports: -4.65 ps on ``u_crossbar.fill[2][2]``, four more
       under 0 (``r_bits_position[25]`` -3.07, ``r_start_position[25]``
       -2.18, ``r_start_position[14]`` -0.79, ``r_bits_position[14]``
       -0.65 ps)
     - +5.8, +18.2, +27.8 ps
   * - six slew drivers to SLVT (the worst pin from 320.4 to 231.3 ps)
     - as above
     - as above

After the swaps the timer's worst setup slack read -759.8 ps, at the scan
input of ``u_crossbar.buffer_slip[0][72]``, while its own path report of
the 20 worst ``core_clk`` endpoints began at -4.65 ps. No cell on a scan
path was swapped, and an SLVT twin is faster than the cell it replaces, so
the figure is taken as an artefact of the timer's incremental update in
that session; its cause was not found. The final stage reads the layout in
a new session.

Every swap keeps its cell's width, so no cell moved and no wire was torn
up; the pass still ran the detailed route over the unchanged layout.

The five setup misses are all on the crossbar's loop into its fill counts
and read positions, which the mends made larger (a phase per buffer bit),
and the pass has no means left for them but SLVT twins. A change pass that
sizes cells on the extraction with cut resistance is the next step.

Final report
------------

``flow/final.tcl`` (extraction with the cuts' resistance, a SPEF read per
corner) on the third pass's layout, 73,755 um2 of cells and macros (66%):
setup at SS -5.26 ps (TNS -14.45 ps), hold met at every corner. Six
``core_clk`` endpoints miss setup, all in the crossbar: ``fill[2][2]``
-5.26, ``r_bits_position[25]`` -3.05, ``r_start_position[25]`` -2.17,
``r_start_position[14]`` -1.73, ``r_bits_position[14]`` -1.60 and
``r_slip_position[14]`` -0.65 ps. The worst path::

    u_crossbar.available[0][1]  clock arrival 610.3 ps at SS
      31 cells, every one SLVT, most of them x2 or x3, to
    u_crossbar.fill[2][2]/D     clock arrival 521.1 ps, +51.8 ps CRPR
      data arrival 1526.9 ps, required 1521.6 ps, slack -5.3 ps

It is the crossbar's loop from the available counts through the smallest
supplied count and the common advance to the next fill, with the mends'
starving and ahead rules on it. Its launch register's clock arrives 37 ps
after its capture register's (after the common-path credit). No cell is
left to take an SLVT twin, so what remains is sizing on this extraction,
the launch register on an earlier leaf or the capture registers on a later
one, as the hold at each endpoint allows.

The layout picture after the third pass, ``runs/cdr_top_final.png``:

.. image:: cdr_top_final.png

Checks on the signed-off partition
----------------------------------

Beside the top's route, on the partition of :doc:`signoff_19` and the RTL of
d739109: ``make fourstate``, ``make crossbar-equivalence``,
``make test-floorplan-final`` and ``make test-trim-check`` passed, and
``tests/scan/run.sh cdr_lane build/cdr_lane/final.odb`` shifted 5 chains of
5,166 flops. ``make views-lane`` wrote the partition's eleven hand-off files.
The checks that read the top (flat timing and clock trees, Gray pointers,
SLVT share, floorplan, abutment, the top's scan shift) have not run on this
layout.
