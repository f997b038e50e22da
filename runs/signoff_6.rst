Top sign-off on the second routed top
======================================

This run judged the top of :doc:`top_route_2` (RTL 9f276a9, flow af7afa7),
with its GDS streamed again with the partition of :doc:`lane_route_4`, whose
views and GDS it read, by ``signoff run signoff/cdr_top.toml -j 4 --record``
started at 06:45 and ended at 08:06; its figures are the ``cdr_top`` rows of
runs/signoff.csv. Verdict: SIGNOFF FAIL, 6 groups passed outright, and every
other failure was a pending row under which nothing failed any more or an
item that stands in the pending list; with the list brought up to date the
run is open on size, macros, parasitics, slack, clocks, electrical, sdc and
levels.

.. list-table::
   :header-rows: 1

   * - group
     - verdict
     - figure
   * - lock, design, bench (18 of 18), coverage, mutants, goals
     - pass
     - coverage 99.7% of lines and 99.1% of branches; mutants 96.7% and
       95.0% (limits 85% and 70%), with two survivors, both clock gate
       enables stuck at 1 (``u_capture.u_gate_capture``, and
       ``u_lane1.datapath_clock_enable`` in the partition's RTL)
   * - drc
     - pass on its own items
     - on 226 of the die's 1,127 windows, which the tool draws; 146,765
       markers in 17 rules that stock blocks break too are not judged
   * - placement, structure, grid, crossings, equiv, corners, lvs, ir,
       power, routing, constrained, exceptions, gatesim (22 of 22), rtl,
       antenna
     - pass on their own items (each failed only on a pending row under
       which nothing failed any more; those rows are removed)
     - IR 0.69% on VDD and 0.70% on VSS at 43.0 mW of the top's own, at the
       216 feed points (limit 1.3%); the reset crossings pass under their
       new entries
   * - size
     - open
     - 47,147 cells (limit 45,000)
   * - parasitics
     - open
     - the 1,036 lane-side nets joined by abutment have no wire
   * - electrical
     - open
     - port buffers: 1,054 ports; slew 1.476 ns at SS on the 24 loads of
       one tie net, 139 pins over at SS
   * - slack
     - open
     - setup -5.1 ps at SS (2 endpoints); hold -7.6 ps at SS, -10.2 ps at
       TT, -15.3 ps at FF (59 endpoints)
   * - clocks
     - open
     - three port registers up to 109 ps from the mean at SS; one clock pin
       64.5 ps at TT
   * - sdc
     - open
     - the lane words' written budgets [0.193, 0.623] ns against [0, 0.43]
   * - macros
     - open
     - the abstract that the top was laid out with differs from the routed
       partition's in its obstructions (0.108 um at the east edge)
   * - levels
     - open
     - the partition's own run of this GDS is not PASS

Against :doc:`signoff_3`, with the chain ports above the partitions,
functional-mode setup went from -82.2 ps to -5.1 ps. The clock-pin slew fell
from 21 pins at up to 143.9 ps to one pin at 64.5 ps with the same clock tree
stage on a different placement.

With the pending list brought up to date (578dc3d), a run of only the open
groups (``--only size,macros,parasitics,slack,clocks,electrical,sdc,levels``)
read each of them OPEN, with the same figures.
