Top sign-off of the layout against the earlier partition abstract
=================================================================

The top laid out in a clone at 1accda3 (the four-pair M7 grid over the
partitions, the designed ``core_clk`` trunk, the hold mend after global
route, both change passes, GDS) was copied into the main checkout at
ce44230 and signed off as it stood, with the signed-off partition of
:doc:`signoff_11` beside it::

    signoff run signoff/cdr_top.toml -j 8 --record --out build/signoff/cdr_top
    SIGNOFF FAIL cdr_top (not signed off): 24 passed; failed: macros, ir, electrical;
      open: parasitics, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The run took 99 minutes; ``drc`` ran for 92 of them beside the other
groups, and ``mutants`` for 68.

What failed
-----------

- ``macros``, ``lef/cdr_lane``: "12 differences from the LEF that the layout
  was made with: the obstructions on LVTN, the obstructions on LVTP, ...".
  This top was placed against the abstract of :doc:`lane_route_7`, whose
  obstructions reach 30 nm further east than those of the signed-off
  partition (:doc:`signoff_11`); the pins are the same. The layout is
  therefore not the one that a ``make`` gives from the committed files, and
  the top was laid out again against the signed-off abstract
  (:doc:`top_route_5`).
- ``ir``: both drops met the top's 1.3% share, 0.765% on VDD (5.36 mV at
  ``u_lane0``) and 0.953% on VSS (6.67 mV at ``u_lane3``), with 840 feed
  points each; the check failed only because the pending row
  ``cdr_top:ir:*`` was now stale, and the row was removed.
- ``electrical``: one pin over the slew limit at SS, ``_53741_/Y`` at
  328.1 ps against 320 ps. It is the INVx5 that drives ``cfg_addr[2]`` to
  all four partitions; the change passes repair slew with a 10% margin on
  their own extraction, which read it under the limit. ``port_buffers``
  read the 1,032 abutted lane inputs as bare, as on :doc:`signoff_9`: each
  port lies on its partition's pin, and the first cell behind it is the
  partition's own input buffer, which the partition's sign-off passes
  (:doc:`signoff_11`). The row became a 'tool:' row, with
  ``scripts/check_abutment.py`` and the partition's ``port_buffers`` item
  standing in.
- ``clocks`` (open): clock slew at TT 60.48 ps against 60 ps on 2 of 6,329
  pins (``u_port3.stat_data[1]``); the port registers now meet their
  limit at every corner: 31.1 ps from the mean at SS, 22.8 ps at TT and
  16.6 ps at FF against 50 ps (87.2 ps on :doc:`signoff_9`), which is the
  designed trunk's gain.
- ``parasitics`` (open, 'tool:'): the 1,036 abutted lane-side nets have no
  wire to extract, as before.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`signoff_9`
     - this run
   * - setup slack, worst of both modes and three corners
     - +14.8 ps
     - +11.9 ps (func, SS, ``cap_ready`` to the capture register)
   * - hold slack
     - +3.7 ps
     - +6.3 ps (FF)
   * - IR drop, VDD and VSS (limit 1.3%)
     - 2.33% and 2.43%
     - 0.77% and 0.95%
   * - port registers from the mean ``core_clk`` arrival at SS (limit 50 ps)
     - 87.2 ps
     - 31.1 ps
   * - power at the workload, TT
     -
     - 210.0 mW
   * - mutants, full and control draw
     - 96.7% and 95.0%
     - 96.7% and 95.0%
   * - cells, buffers and ties aside
     - 47,147
     - 47,147
   * - DRC, LVS, routing, gate-level bench, bench, coverage
     - pass
     - pass

Project checks on the same layouts
----------------------------------

Run script by script from the main checkout (``scripts/flat_run.py`` with
3 jobs, ``scripts/slvt_share.py``, ``scripts/check_floorplan.py``,
``scripts/check_abutment.py --self-test``, ``tests/scan/run.sh``):

- Flat timing, first run: func SS setup -92.6 ps on ``scan_in[19]`` into
  ``u_lane3/u_lane_reset.stage1``, the first flop of the lane chain. The
  top's constraints count the lane chains' ports from the mean lane clock
  arrival at the registers, which at the top alone is the port; flat, the
  mean falls on the partition's registers 216 ps down its lane tree, and
  the partition's hold delay on ``scan_in[4]``, which counts from its pin,
  then came on top. ``scripts/flat_common.tcl`` now states those budgets
  from the edge at the port, as both levels do (039d8cd); the same layout
  then read func SS setup +5.9 ps and hold +12.3 ps. Func FF and shift at
  SS and FF met in the first run.
- Flat clock trees: at SS met: ``core_clk`` insertion 584.2 ps and skew
  64.0 ps flat (limits 595 and 100), interface registers 27.0, 20.5, 20.3
  and 25.6 ps from their partitions' port registers (limit 30). At FF:
  insertion 369.2 ps and skew 61.8 ps met, but the interface registers of
  ``u_lane0`` sat 38.2 ps and those of ``u_lane3`` 32.7 ps from the port
  registers (missed); ``u_lane1`` 26.4 and ``u_lane2`` 25.9 ps. The
  earliest are ``u_port0.stat_data[2]`` and its neighbours on the
  ``interface_lane0`` branch, 307.4 ps against a port register mean of
  345.6 ps. Lane clocks 245.9 ps and 45.1 ps at SS.
- Gray pointers: every crossing within its limits at SS and FF.
- SLVT share: partition 14.6%, top 4.5%, flat 12.5%.
- Floorplan, first run: every scan chain of both levels read as broken at
  its first HB hold cell (5,094 of 5,159 partition flops and 6,309 of 6,329
  top flops "on no chain"), because the chain walk passed only BUF cells.
  It now passes HB cells too, and a new failing case cuts one HB cell off
  its chain (``make test-floorplan-final``, caught). With that, 5 of 5 and
  24 of 24 chains are whole. One target stays missed: the partition's
  channel density is 48.1% against 45%; it was 28.2% at placement and
  46.8% after the clock tree stage, whose hold repair puts the lane word's
  delay by its pins, which lie under the channel.
- Abutment: 1,036 nets abut, none fails; the self-test's moved port fails.
- Scan shift: 24 chains and 26,965 flops of the top, and the partition's
  5 chains, shift through in exactly their lengths.
