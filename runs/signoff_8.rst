Both levels from a clean checkout, first change pass
=====================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` in the clean clone at c631420
found every layout stage of both levels up to date (:doc:`lane_route_5`,
:doc:`top_route_3`, the top after the first change pass alone) and ran
``signoff run`` on each level with ``-j 4``, the two side by side, then the
project's checks. Verdicts::

    cdr_lane SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    cdr_top SIGNOFF FAIL cdr_top (not signed off): 21 passed; failed: macros, electrical; open: size, parasitics, slack, clocks, sdc, levels; not applicable: frozen, antenna, rebuilt, faults, record

The top failed only on two pending rows under which nothing failed any
more: the top's slew (the change stage cleared every slew miss) and the
partition's abstract (the top now reads the current one). Both rows were
removed. Levels read open because the partition's run was still going when
the top's run looked for its verdict; the top's run now waits for the
partition's (Makefile, ``top-signoff``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``cdr_lane``
     - ``cdr_top``
   * - setup slack, worst of both modes and three corners
     - +8.3 ps
     - +14.8 ps (func, SS)
   * - hold slack
     - +5.7 ps
     - -2.0 ps (FF, one endpoint of 14,438:
       ``u_port3.dec_bits[9]/QN`` to ``u_port0.stat_data[11]/SI``)
   * - slew and capacitance
     - no miss
     - no miss (worst 310.8 ps against 320 ps)
   * - port register skew at SS
     - met
     - 87.4 ps on ``u_port0.perr_value[7]`` (limit 50 ps), 1 of 203
   * - IR drop
     - 0.50% at 41.7 mW
     - 0.80% at 43.3 mW
   * - bench, gatesim
     - pass
     - pass
   * - coverage, lines and branches
     - 100% and 98.7%
     - 99.7% and 99.1%
   * - mutants, full and control draw
     - 96.7% and 100%
     - 96.7% and 95.0%
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
   * - cells (``size``)
     - 50,714 placed
     - 47,147 logic cells against at most 45,000 (open)

The top's remaining open items are the pending rows of size, parasitics
(a 'tool:' row), the port buffers, the port register skew, the sdc budgets
and levels.

Project checks
--------------

``make checks`` on the same layouts: ``slvt-check``, ``floorplan-final``,
``abutment-check``, ``scan-shift``, ``fourstate`` and
``crossbar-equivalence`` passed; ``flat-checks`` failed.

- Flat timing (``scripts/flat_run.py``): func SS setup +8.3 ps; func hold
  -22.0 ps at SS (56 endpoints) and -23.2 ps at FF (79), every one a top
  input port such as ``cmd_data[1]`` into ``u_parser.pin_word``, whose
  budget counts from the flat mean arrival while the top's registers sit
  later; the worst path into a partition meets hold by +9.8 ps and the
  worst out of one by +7.3 ps. Shift: SS met (+3.3 ps hold), FF hold
  -2.0 ps on the sign-off endpoint above.
- Flat clock trees at SS: ``core_clk`` 713.9 ps insertion (limit 595) and
  190.0 ps skew (limit 100); inside each partition 50.4 ps; lane clocks
  223.9 ps and 21.3 ps (met); interface registers 55.6, 94.3, 69.5 and
  31.8 ps from their partitions' port registers (limit 30).
- Gray pointers: every crossing within its limits at SS and FF.
- SLVT share: partition 14.8%, top 4.4%, flat 12.5%.
- Abutment: 1,036 nets connect by abutment, none fails; its self-test
  fails as it should.
- Scan shift: 24 chains of the routed top, 26,965 flops shifted, and the
  partition's 5 chains.
- Floorplan: every target met; M7 34.2% reserved (target 33.3%).

The top's figures are in runs/signoff.csv up to :doc:`signoff_9`, which
recorded the second change pass over them.
