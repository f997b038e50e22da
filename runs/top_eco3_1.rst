Third change pass on the routed top
===================================

The top of :doc:`top_route_5` failed sign-off (:doc:`signoff_13`) on setup at
SS (-14.7 ps), one slew pin at SS and clock slew at TT, and the flat clock
check on the same layout missed the interface offset of two partitions and
the flat insertion at SS. This pass, ``make top-eco3`` (``flow/cdr_top/extract.tcl``
and ``flow/cdr_top/eco3.tcl``, commit 3a62f38), starts from the second pass's
database and ends in the layout that :doc:`signoff_14` signs off.

Causes read before the pass
---------------------------

Sessions of 00:00 to 00:35 read the layout with sign-off's own parasitics
(``parasitics/SS.spef`` of :doc:`signoff_13`) at one corner each.

- **Setup.** With sign-off's parasitics the flow's session reads -3.35 ps on
  ``cap_ready`` into ``u_capture.cap_data[106]``, where sign-off reads
  -14.67 ps. The data path and the capture clock are the same to the
  femtosecond; the difference is the launch: stream inputs count from the
  register nearest the mean clock arrival, and the session chose
  ``u_crossbar.block_phase[1][131]`` (555.3 ps, late) where sign-off chose
  ``u_crossbar.block_phase[2][290]`` (566.6 ps). The 77 ps by which the
  capture register's clock precedes the reference's is 25 ps of tree skew
  and about 52 ps of the 5% derates on the two unshared 0.5 ns clock paths,
  which no common-path credit removes from an input delay. So the fix is on
  the data path, with a target that covers the choice of reference.
- **Slew.** ``_58555_`` (INVx4, RVT) drives ``lane_cfg_data[104]`` to all four
  partitions on 78 fF of wire: 324.8 ps at SS in both readings. The flow's
  extraction (``flow/extract.tcl``) gives the cuts no resistance; sign-off
  gives them the platform's values. The earlier passes' ``repair_design``
  printed "EST-0027 no estimated parasitics. Using wire load models" three
  times in each log, and in this pass's first try it reported 10 nets
  repaired with no cell resized or added, so its slew repair is not counted
  on here.
- **Clock slew at TT.** ``u_port3.stat_data[0]`` and ``[1]`` sit 85 um from
  their leaf buffer ``clkbuf_4_12__f_clock_net_branch_interface_lane3``, on
  a net that the router ran on M2 and M3 (22 M2 and 7 M3 segments): 75.4 ps
  at the far pins, 11.4 ps at the driver. A stronger driver would not cure a
  wire-dominated edge.
- **Flat clock.** Of the top registers that the check counts against
  ``u_lane3``, the mean sits 20 ps after the partition's port registers at SS
  and 5 ps before them at FF; the worst, 36.4 ps, are the two far sinks
  above, which are also the flat insertion maximum (599.8 ps). The
  registers that the check counts against ``u_lane0`` and that miss (up to
  34.5 ps) hang on the same lane 3 branch. The branch's four delay cells are
  LVT BUFx2, which scale more from FF to SS than the partition's tree
  (:doc:`top_cts_1`).

What the pass does
------------------

1. A top-only extraction with the platform's cut resistances (17.2, 11.8,
   8.2 and 6.3 ohms), which reads ``_58555_/Y`` at 324.79 ps as sign-off does.
2. Clock sinks more than 60 um from their leaf buffer move to the nearest
   leaf of the same branch that is at most half as far: the two far sinks
   went to ``clkbuf_4_14__f_clock_net_branch_interface_lane3`` (31.8 and
   31.6 um). Only these two clock nets were routed again.
3. The SLVT twin (same footprint and pins, other implant) for
   ``clock_trunk_root`` and ``clock_trunk_centre``, which every sink shares,
   and for ``clock_delay_interface_lane3_2`` and ``_3``, which moves the
   lane 3 branch earlier by more at SS than at FF. Hold at FF stayed 5.0 ps
   after each.
4. Data cells on the 82 paths under +20 ps at SS take their SLVT twin, most
   hold slack first, each kept only where its output keeps 8 ps of hold at
   every corner: 54 cells in two rounds (23 AO32x1, 7 OA211x2, 5 HB4xp67,
   the buffer ``wire10232`` on the ``cap_ready`` fanout and others).
5. Drivers of standard-cell pins over 304 ps at any corner take their SLVT
   twin, then wider cells: ``_58555_`` to INVx4 SLVT gave 230.4 ps.

No cell changed width, so the legalizer moved none. The detailed route of
the two clock nets ended with 0 violations (DRT-0199) and 0 antenna
violations. The pass took 67 minutes, most of it in the detailed route, beside another route for 50 of them.

Figures of the pass (its own session, sign-off's extraction method)
-------------------------------------------------------------------

============================  ==========  ==========
                              before      after
============================  ==========  ==========
setup at SS, worst (ps)       -3.4        +20.3
hold at FF / TT / SS (ps)     5.0 / 11.2 / 14.7   unchanged
``_58555_/Y`` slew at SS (ps) 324.8       230.4
============================  ==========  ==========

The final stage's report (``flow/final.tcl``, the flow's own extraction)
reads no negative slack at setup or hold.

Failed tries on the way
-----------------------

- "invalid command name sta::find_corner": this OpenSTA names corners scenes;
  the pass now asks ``sta::worst_slack -corner``.
- Two segmentation faults in the setup loop: the path objects from
  ``find_timing_paths`` were read after a swap had updated the timing. The
  pass now reads the paths from ``report_checks -format json`` by name.
- A slew rule over every pin stopped the pass: the partitions' input pins on
  the lane configuration nets read up to 446 ps at SS, and no inverter of
  the family reached the target (INVx13 SLVT: 398.5 ps), since the wire's
  own resistance shapes that edge. Those pins have no slew limit in the
  partition's view, and sign-off's ``electrical`` does not list them; the
  view's tables take the slew in. The rule now takes standard-cell pins
  only. The edge at the partitions' configuration pins is listed as a
  weakness in the README.
- After the swaps, ``sta::worst_slack`` read -1,398.3 ps at
  ``u_capture.cap_data[127]`` while ``report_checks`` on the same session,
  the pass's own report (``eco3_setup.rpt``) and the final stage found no
  negative slack; the path reports are the ones read.
