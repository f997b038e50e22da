Six RTL mends, and both levels laid out again
=============================================

Six faults found by directed simulation were mended in the RTL, each with a
unit test that fails on the RTL before the mend and passes after it, and the
hand-off extraction of both levels now gives the cuts their resistance. Both
levels then have to be laid out again. This record covers the mends, the
function sign-off groups on the new RTL, the partition's layout and a first
placement of the top.

Mends and their tests
---------------------

.. list-table::
   :header-rows: 1

   * - fault
     - commit
     - failing test
     - before
     - after
   * - words read before a short halt left the partition with
       ``dec_running`` at 1
     - 19b4a09
     - ``tests/unit/lane_shell``, ``tb_lane`` step "short halts" and
       ``tb_registers`` step "running after short halts"
     - 360 stale words, 60 port cycles with ``dec_running`` high
     - 0 port cycles
   * - two overflow clears in consecutive cycles left the flag set
     - 19b4a09
     - ``tb_lane`` step "overflow clears"
     - flag left set after 3 to 43 of 72 pairs
     - 0 of 72
   * - a core reset of one cycle left ``FREQ_WORD`` off ``FREQ_INIT``
     - 76a5998
     - ``tests/unit/top/tb_top_control.sv`` step 10
     - 0x0334_7A8F and others after every one-cycle reset
     - 0x0334_8348
   * - a command accepted as the reset cleared the command logic was lost
     - 76a5998
     - ``tb_top_control.sv`` step 11
     - read taken at E3, no reply
     - first read at E5, E6 and E7 after resets of 1, 2 and 3 cycles,
       answered with 16
   * - words of three bits or fewer reported the next word's phase
     - d739109
     - ``tests/unit/top/tb_lane_crossbar.sv`` step 8
     - 993 wrong phases
     - 0
   * - a running lane was left out when one or two lanes starved
     - d739109
     - ``tb_lane_crossbar.sv`` step 10
     - 17 of 100 trials
     - 0 of 100

Step 9 of the crossbar test (lanes in step, ``DESKEW2`` raised and lowered
300 times with the untouched lanes up to a deskew of 64) passes on the RTL
before and after the mend. The unit bench never reproduced the leave of an
untouched lane in step, so it is not a failing test of the mend.

The four-state run on d739109 failed on the crossbar's new per-lane start and
slip flags of the entry, which held X for three cycles after the lanes were
enabled. A probe of the run showed the X only in lanes whose ``s_included``
bit was 0, whose entry field is forced to 0, so the check now counts the two
flags as data (7a145af).

Function sign-off on the new RTL
--------------------------------

``signoff run --only lock,design,bench,coverage,mutants`` on the RTL of
d739109:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines, branches
     - mutants, all and control
   * - ``cdr_lane``
     - 16 of 16 (9.36 Gb/s)
     - 100%, 98.8%
     - 100%, 95.0%
   * - ``cdr_top``
     - 19 of 19
     - 99.6%, 98.8%
     - 90.0%, 95.0%

The partition's one survivor is a control mutant of code that the mends did
not touch::

    survivor 105 (control): rtl/lane/lane_registers.sv:110: u_registers.lane_enable stuck at 0
      in 'enable_next | lane_enable', in the logic of u_registers.datapath_enable

With ``lane_enable`` at 0 in that term, the datapath gates close one cycle
earlier after a disable, which the nine-cycle drain count keeps open anyway,
so by that reasoning (not a proof) no port can show it. A run of the same
groups on the partition's RTL before the reset synchronizer's new output
(19b4a09) sampled other mutants and caught all of them.

The top's four survivors::

    survivor 11 (all): rtl/lane/lane_registers.sv:127: 'lane_enable & !halted' stuck at 1,
      in the logic of u_lane1.u_registers.running
    survivor 18 (all): rtl/common/clock_gate.sv:14: u_capture.u_gate_capture.enable stuck at 1
    survivor 30 (all): rtl/top/lane_crossbar.sv:470: bit 0 of a constant inverted in
      'read_pointer[lane]', in the logic of u_crossbar.read_next
    survivor 102 (control): rtl/lane/cdr_lane.sv:115: u_lane1.datapath_clock_enable stuck at 1

Survivors 18 and 102 are the two of the earlier runs. Survivor 11 keeps
``running`` high in the first cycle of a halt, which the partition's unit
test catches (``tb_registers``, "running high while halted or disabled") and
the top bench does not. Survivor 30 reads another lane's read pointer where
the crossbar holds or empties a lane; no test has been written for it yet.

Partition layout
----------------

``make lane-gds lane-views`` from the RTL of 76a5998, at 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to clock tree
     - 15 minutes
   * - global route, after repair
     - WNS -27.6 ps, TNS -84.8 ps, hold 0.0 ps, 1 overflow
   * - detailed route
     - 41 minutes, 0 violations
   * - change stage before its edits
     - WNS -28.6 ps at SS, one slew of 345 ps (``_76244_/Y``)

The change stage's repairs went through (40 threshold swaps for setup, two
resized cells for slew), but its detailed route stopped with::

    [ERROR DRT-1231] Pin u_datapath.u_crossing_detector.word\[31\]$_DFF_P_/SE does not have access point

Four diagnostic sessions on the routed database found the cause:

* with ``-no_pin_access`` the router aborted;
* with ``-min_access_points 6`` it stopped on the same pin;
* read back and routed again with no change at all, it stopped on the same
  pin, so the change stage's own edits are not the cause;
* ``pin_access`` alone gave every standard cell pin a preferred access point,
  the flop's scan enable pin included;
* with that pin's net (``net4927``) torn up before the route, the router
  passed its first iteration (110 violations at 80%) and went on.

The flop is unchanged, and its net was routed without a violation in the
detailed route stage, so the router's incremental mode does not accept the
connection that its own earlier run made to that pin. A route started again
in the same session after the error diverged (401 violations at the start of
its first iteration, 13,454 at 80%) and was stopped. The change passes now
route through ``flow/route_changes.tcl``: on DRT-1231 the pass lists the
pin's net and stops, and the Makefile runs it again, tearing up every listed
net before the route, at most four times.

The second attempt of the change stage tore up ``net4927`` and went
through (511 violations after the first iteration, 0 at the end), and the
hold trim pass routed its 594 nets without the fault. The trim check
passed: setup at SS +1.7 ps, hold at SS +27.9 ps, every changed endpoint at
least 60.5 ps of hold at SS, 0 router and antenna violations, channel 42.4%
full, every floorplan target met.

Sign-off of that partition (``signoff run signoff/cdr_lane.toml -j 6``)
ran 29 groups and failed three::

    FAIL  crossings    4 of 6 items passed
        fail unlisted/func: lane_rst_n (asynchronous) to u_lane_reset.early_rst_n (lane_clk)
    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 64.225 ps (at most 60), u_datapath.u_crossing_detector.word[126]$_DFF_P_/CLK
    FAIL  record       16 of 17 items passed
        fail wire_length_um: 3.756e+05, recorded as 3.8352e+05

Every other group passed, among them slack (setup +1.7 ps at SS, hold
+4.9 ps at FF), DRC, LVS, IR (0.656%), gatesim (24 of 24) and power
(41.9 mW). The crossing is the reset synchronizer's first stage, which
synthesis now names by the net of the new ``early_rst_n`` output; the reset
entries of both levels take that name (ec18aab), and the partition's
``crossings`` group then passed, 6 of 6. The record fails because the
layout moved its figures, so the next run records them (``--record``). The
clock slew miss is a far sink: the flop lay 22 um from its leaf buffer on a
net of four sinks, with another leaf of the same gated clock 4.1 um away.
The new stage ``lane-clock`` (``flow/cdr_lane/clock_sinks.tcl``), after the
hold trim, moves every clock sink over 58 ps at TT to the nearest other leaf
of its clock if that is at most half as far, and routes the two leaf nets
again::

    clock_sinks: u_datapath.u_crossing_detector.word\[126\]$_DFF_P_ (64.2 ps at TT, 22.0 um) moved to clkbuf_leaf_175_clk_detect (4.1 um)
    clock_sinks: u_datapath.u_crossing_detector.crossing_2\[2\]$_DFF_P_ (59.2 ps at TT, 18.8 um) moved to clkbuf_leaf_178_clk_detect (2.1 um)

Top placement with the partition's placement views
--------------------------------------------------

To judge the crossbar's larger bit buffers before the partition was done,
the top's floorplan, power grid, scan and placement stages ran in a scratch
folder on the top's synthesized netlist (66,303 cells against 72,000 allowed)
with the partition's placement views in place of its final ones:

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup WNS at SS after placement repair
     - 0.00 ps (``u_integrator.partial_high[20]`` +0.22 ps, the crossbar's
       available counts +1.6 ps)
   * - hold before the clock tree
     - -7.95 ps (``u_parser.pin_word``)
   * - utilization
     - 66%, 73,161 um2
   * - floorplan and scan targets
     - all met (``scripts/check_floorplan.py``)

These are estimates on placement parasitics and the partition's placement
timing.

Top layout on the signed-off partition
--------------------------------------

``make top-gds`` on the partition of :doc:`signoff_19`, beside the
partition's sign-off, reached global route; the detailed route had started
and was stopped with the session (about 1 h 48 min on earlier layouts):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS at SS
     - hold WNS at SS
   * - placement
     - -20.4 ps, -88.1 ps (``u_lane0/scan_in[4]``; ``core_clk`` -2.8 ps at the
       crossbar's available counts)
     - -7.2 ps
   * - clock tree
     - 0.00 ps
     - -54.9 ps, before hold repair
   * - global route, before repair
     - -57.8 ps, -2,503 ps
     - -40.1 ps
   * - global route, after repair and ``mend_hold``
     - -1.3 ps, -3.1 ps
     - -9.8 ps, on the command pin registers ``u_parser.pin_word``, where
       ``mend_hold`` found no load pin with the setup slack for a hold cell

Global route ended with 0 overflow (17.96% of the resources used). The
crossbar's new loop is among the worst setup paths from placement on,
within 3 ps of closure. The hold misses on ``pin_word`` are left to the
change passes after detailed route, as on earlier layouts.
