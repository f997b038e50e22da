Top sign-off of the RTL of 00fc5a1, and the scan chain that ends on a first stage
===============================================================================

``make -o lane-signoff top-signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record``
on the top of :doc:`top_route_8` (RTL of 00fc5a1, flow of da0b244, after its
third change pass), with nothing else running on the machine, started at
13:28 and ended at 14:11 (2,491 s, the last group ``drc``). The figures went
to ``runs/signoff.csv``.

::

    SIGNOFF FAIL cdr_top (not signed off): 25 passed; failed: crossings, levels; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, size, placement, design, structure, equiv, bench (19 of 19),
       grid, macros, coverage, corners, power, gatesim (24 of 24),
       exceptions, constrained, sdc, mutants, lvs, rtl, routing, goals
     - pass
   * - slack
     - pass, 36 of 36: setup +12.4 ps at func SS, +150.4 ps at TT, +217.1
       ps at FF; hold +11.1 ps at SS, +9.3 ps at TT, +5.6 ps at FF; shift
       setup +518.2 ps at SS
   * - clocks
     - pass, 10 of 10: port registers within 38.8 ps of the mean
       ``core_clk`` arrival at SS (32.5 ps at TT, 28.1 ps at FF, against 50
       ps), mean arrival 528.6 ps at SS, skew 73.4 ps, clock slew at TT 54.8
       ps against 60 ps
   * - ir
     - pass: VDD 0.765%, VSS 0.953%, against 1.3%
   * - electrical
     - open, 12 of 13: no pin over its slew or capacitance limit (worst
       slew 289.8 ps at SS on ``_066407_/Y``); ``port_buffers`` on its
       'tool:' row (1,032 abutted inputs)
   * - parasitics
     - open on its 'tool:' row (1,036 abutted nets of 69,615 loaded nets)
   * - drc
     - pass: 0 violations on 226 of the die's 1,127 windows, 258 rules
   * - crossings
     - **fail**, 3 of 4: ``core_rst_n to u_core_reset.early_rst_n: stage 1
       of 2 (u_core_reset.early_rst_n) must feed one flip-flop of its own
       clock and nothing else, and feeds scan_out[20],
       u_core_reset.sync_rst_n``
   * - levels
     - **fail**: the partition's newest sign-off report
       (``build/signoff/cdr_lane_release``, of 12-26) says PASS but predates
       the top's RTL of 00fc5a1, which the partition's run reads for its
       bench

Figures: 65,536 synthesized cells by sign-off's count (59,253 logic cells),
cell area 9,505.7 um2 outside the macros, utilization 66.0%, 667,731 um of
wire, 217.7 mW (185.2 mW of it the SRAMs'), bench 9.36 Gb/s a lane at 10
slots, coverage 99.6% of lines and 98.9% of branches, mutants 93.3% (95.0%
of control mutants).

The tried 'tool:' rows read as before: ``parasitics`` again takes the
1,036 lane-side nets that join a port to its partition's pin by abutment as
unrouted, and ``electrical:port_buffers`` the 1,032 abutted inputs as bare
ports. Both stay pending.

The chain end
-------------

The scan stage's stitcher ends no chain on a flop whose name holds
``stage1`` (``flow/scan.tcl``). Since 18ea470 the core reset synchronizer's
first stage in the top's netlist takes the name of its ``early_rst_n``
output (``u_core_reset.early_rst_n$_DFF_P_``), so the stitcher did not know
it, and the walk of chain 20 ended on it: its QN ran to ``scan_out[20]``
through four buffers besides the second stage's inverter. On the layout of
d739109 no chain ended on it (crossings listed the second stage and
``u_parser.cmd_ready`` only, :doc:`signoff_20`); the walk's order follows
placement.

A chain end pass on the routed database (``flow/cdr_top/scan_end.tcl``,
``make top-scan-end``) finds each chain's last flop from its ``scan_out``
buffer, and where that flop is a synchronizer's first stage, swaps it with
the flop ahead of it: here chain 20 now ends on
``u_crossbar.buffer_bits[3][43]``, whose QN takes over the path to the port,
and the first stage's QN feeds that flop's scan input. Three nets change,
no cell is added or moved. The pass ends with a check that no chain ends on
a first stage; with its three reconnections left out, that check stopped
the pass with ``scan_end: chain 20 still ends on
u_core_reset.early_rst_n$_DFF_P_`` (a session on this layout's
``final.odb``, its routing left out). The stitcher's rule stays as it is,
since a change there would lay the top out again from its scan stage.

The project's own chain checks knew a first stage by the name ``stage1``
alone too, and so did not see this chain end. The scan trace ahead of the
shift simulation (``tests/scan/trace_chains.py``) now takes ``early_rst_n``
as well. A version of the floorplan check (``scripts/check_floorplan.py``)
with the same rule was tried and not kept: the partition's hold trim stage
hashes that script, and the change started the trim pass again (it was
stopped, and the partition's databases put back as they were). On the third
pass's database (``build/cdr_top/eco3/eco.odb``, before the chain end pass)
both fail on chain 20::

    FAIL scan chain 20: 2492 flops, 0 not on core_clk, ends at scan_out True, last u_core_reset.early_rst_n$_DFF_P_
    20  cdr_top/scan_out[20]   core_clk     2492       2492        -  FAIL: ends on a synchronizer's first stage, \u_core_reset.early_rst_n$_DFF_P_
