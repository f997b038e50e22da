Top sign-off on the mended RTL, and the reset crossing it found
===============================================================

``make -o lane-signoff top-signoff SIGNOFF_JOBS=14`` on the top of
:doc:`top_route_6` (RTL of d739109, flow of 3709e47) and the partition of
:doc:`signoff_19`, started at 02:31. It ran 27 groups; before ``drc`` ended,
the sign-off process was killed by the kernel for want of memory (25.6 GB
resident) at 03:17, while the function groups of the next RTL ran beside it
in another checkout. So ``drc`` and the groups after it (``routing``,
``goals``, ``faults``, ``levels``, ``record``) have no result on this layout,
and the run printed no figures.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, placement, size, design, structure, bench (19 of 19), grid,
       equiv, coverage, macros, corners, power, gatesim (24 of 24),
       exceptions, clocks (10 of 10), constrained, sdc, mutants, ir, lvs
     - pass
   * - crossings
     - **fail**, 3 of 4: ``core_rst_n to u_core_reset.early_rst_n: stage 1 of
       2 (u_core_reset.early_rst_n) must feed one flip-flop of its own clock
       and nothing else, and feeds u_core_reset.sync_rst_n,
       u_parser.cmd_ready``
   * - slack
     - **fail**, 34 of 36: setup at func SS -5.26 ps
       (``u_crossbar.available[0][1]`` to ``u_crossbar.fill[2][2]``, 6 of
       21,691 endpoints, -14.45 ps in all); hold at func FF -5.06 ps
       (``cmd_data[42]`` to ``u_parser.pin_word[42]``, 29 of 21,686
       endpoints, -71.7 ps in all)
   * - parasitics, electrical
     - open on their two 'tool:' rows alone (1,036 abutted nets, 1,032
       abutted inputs), as on every earlier top; the command still reads the
       abutted nets so
   * - drc, routing, goals, faults, levels, record
     - no result (run killed)

The mutants group kept the four survivors of :doc:`rtl_mends_1`.

The reset crossing
------------------

The mend of 76a5998 cleared ``cmd_ready`` from the reset synchronizer's
first stage, so that it fell a cycle ahead of the logic's reset. The first
stage of a synchronizer may be metastable for a cycle, and sign-off requires
it to feed its second stage alone. The RTL of 18ea470 resets the top's logic
from one flop after the synchronizer's output and takes ``cmd_ready`` and
``cap_valid`` from that output: ``cmd_ready`` is the AND of its register and
the output, so it falls at once, and ``cap_valid`` is cleared at the first
edge that sees the output low. Neither stream moves at an edge where the
logic resets, and the first command after a reset of 1, 2 or 3 cycles is
still accepted at E5, E6 or E7. On that RTL, in a separate checkout:

* ``tests/unit/top/run.sh`` passed (steps 10 and 11 as before), and so did
  the clock gate tests and the four-state run;
* ``signoff run --only lock,design,bench,coverage,mutants -j 4``: design,
  bench (19 of 19), coverage and mutants passed (lock not applicable in that
  checkout); of 51 mutants, 44 were caught, 3 hung, 1 was equivalent and 3
  survived: 11, 18 and 102, the same changes as in :doc:`rtl_mends_1`;
* ``signoff run --early`` on the new synthesized netlist (66,325 cells)
  passed its three groups;
* ``crossings`` on the new netlist linked into an unplaced database passed
  ``reset/core_rst_n`` in the functional mode; the shift mode there listed
  the five reset ports as unlisted crossings, because that netlist has no
  scan flops, which the routed top's shift mode does not show.

The partition's RTL did not change (``reset_sync`` keeps its ``early_rst_n``
output, which both levels now leave open), so its layout and sign-off stand.
The top has to be laid out again from synthesis.

Causes for the next layout
--------------------------

* Setup: the loop from the crossbar's available counts to its next fill is
  31 cells deep and all SLVT after the third change pass; its launch
  register's clock arrives 37 ps after the capture register's. At the six
  endpoints, hold at the D pin has 73 to 81 ps to spare, and setup from the
  flops' outputs 79 to 363 ps (a session on ``final.odb`` with
  ``final.spef``), so a later clock at those six registers is open.
* Hold: sign-off counts ``cmd_data`` from the register nearest the mean
  ``core_clk`` arrival, here ``u_capture.fifo_data[3][62]`` at 317.7 ps at
  FF, with an external delay of -55 ps, against ``u_parser.pin_word`` at
  373.5 ps on the lane 1 register branch. The flow's passes read these
  paths at +5.2 ps and more, sign-off at -5.1 ps, so the flow's hold margin
  on the command pin registers needs about 10 ps more than elsewhere, or
  those registers a clock nearer the mean.
