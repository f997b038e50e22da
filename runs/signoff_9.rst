Top after the second change pass
=================================

The second change pass (``make top-eco2``, fadeadf) ran in the working
checkout on a copy of the clean clone's databases, whose stamps found every
earlier stage up to date (:doc:`top_route_3`). ``signoff run
signoff/cdr_lane.toml -j 6`` on the same partition read PASS with 28 groups,
record included, and then ``signoff run signoff/cdr_top.toml -j 12
--record`` ran on the top. Verdict::

    SIGNOFF FAIL cdr_top (not signed off): 23 passed; failed: ir; open: size, parasitics, clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, faults, record

Slack, slew and levels passed. The run failed on ``ir``, which no earlier
top run had seen fail: with the partition's verdict there, sign-off counts
each of the four partitions with the 41.7 mW of its own run (210.1 mW in
all, against 43.3 mW of the top's own cells in :doc:`signoff_8`), and the
drop at the partitions' supply pins reads 2.33% on VDD and 2.43% on VSS
against 1.3%. The top's own cells reach 0.77%. The miss is now a pending
row (``cdr_top:ir:*``); the grid over the partitions has not been examined
or changed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cdr_top``
   * - setup slack, worst of both modes and three corners
     - +14.8 ps (func, SS, ``u_crossbar.r_start_position``)
   * - hold slack
     - +3.7 ps (FF)
   * - slew and capacitance
     - no miss
   * - port register skew
     - 87.2 ps at SS and 56.0 ps at TT on ``u_port0.perr_value[7]``
       (limit 50 ps), 1 of 203
   * - IR drop
     - 2.33% VDD, 2.43% VSS at 210.1 mW with the partitions (limit 1.3%)
   * - bench, gatesim, coverage, mutants
     - pass; 99.7% and 99.1%; 96.7% and 95.0%
   * - DRC, LVS, routing
     - pass
   * - cells (``size``)
     - 47,147 logic cells against at most 45,000 (open)
   * - port buffers
     - 1,052 ports (open)

Project checks on this layout (``make checks`` less the two that read no
layout, run stage by stage): ``slvt-check``, ``floorplan-final``,
``abutment-check`` and ``scan-shift`` passed; ``flat-checks`` failed.

- Flat timing: func SS setup +8.3 ps; func hold -21.0 ps at SS (56
  endpoints) and -22.6 ps at FF (78), all top input ports such as
  ``cmd_data`` counted from the flat mean arrival; paths into the
  partitions meet hold by +9.8 ps and out of them by +7.4 ps. Shift meets
  setup and hold at SS and FF (+0.06 ps hold at FF).
- Flat clock trees: ``core_clk`` insertion 713.5 ps and skew 189.7 ps at
  SS (limits 595 and 100), 428.1 ps and 107.6 ps at FF; lane clocks 223.9
  ps and 21.3 ps at SS (met); interface registers 56.0, 94.6, 69.9 and 32.1
  ps from their partitions' port registers at SS, 42.2, 54.8, 39.0 and 23.4
  ps at FF (limit 30).
- Gray pointers: every crossing within its limits at SS and FF.
- SLVT share: partition 14.8%, top 4.4%, flat 12.5%.
- Abutment: 1,036 nets, none fails. Scan shift: 24 chains of the top,
  26,965 flops, and the partition's 5 chains.

The pending list was then given the IR row, and the same command ran again
on the same layout, with the same figures::

    SIGNOFF OPEN cdr_top (not signed off): 23 passed; open: size, ir, parasitics, clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, faults, record
