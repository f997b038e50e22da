Top sign-off after the third change pass
========================================

The top of :doc:`top_eco3_1` (flow of 3a62f38) was signed off from the main
checkout beside the signed-off partition of :doc:`signoff_11`, with
signoff 1.6d::

    signoff run signoff/cdr_top.toml -j 12 --record --out build/signoff/cdr_top

Retry of the 'tool:' rows
-------------------------

Before the pass, the two 'tool:' rows were tried again with signoff 1.6d on
the top of :doc:`signoff_13` (``--only parasitics,electrical``, 7 minutes):
``parasitics`` still reads "1036 of 55490 loaded nets have no or partial
parasitics (unrouted or open?)" at SS, TT and FF, and ``port_buffers`` still
reads "1032 ports meet logic with no buffer or pad between", on the same
abutted lane-side nets. Both rows stay, with ``scripts/check_abutment.py``
standing in (1,036 nets abut, none fails, on this layout too).

First run, stopped
------------------

The first full run (02:38) passed ``slack``, ``clocks`` and the slew items of
``electrical`` but failed each of them on "nothing fails under the pending
row ...: remove the row" for ``cdr_top:slack:setup/*``,
``cdr_top:electrical:slew/*`` and ``cdr_top:clocks:*``. It was stopped at
25 minutes, before its DRC, the three rows were taken off the pending list
(with the project's rows ``clock_tree`` and ``flat_timing``, whose checks now
pass), and the run was started again.

Second run
----------

::

    SIGNOFF OPEN cdr_top (not signed off): 27 passed; open: parasitics, electrical;
      not applicable: frozen, antenna, rebuilt, faults, record

The run took 54 minutes at 12 jobs, ``drc`` last at 3,065 s (226 of the
die's 1,127 windows, as the command draws them; 258 rules, passed).

- ``slack``: func setup at SS +9.5 ps (``cap_ready`` into
  ``u_capture.cap_data[91]``), where :doc:`signoff_13` read -14.7 ps; hold
  +14.7 ps at SS, +11.3 ps at TT and +5.1 ps at FF; every mode and corner
  met. The pass's own session read +20.3 ps: the 10.8 ps between the two is
  the choice of reference register for the stream inputs, as
  :doc:`top_eco3_1` found before the pass.
- ``electrical``: no pin over its slew or capacitance limit at any corner
  (worst slew 300.6 ps at SS on ``_53743_/Y``; ``_58555_/Y``, 324.8 ps
  before, is no longer the worst); ``port_buffers`` open on its 'tool:'
  row.
- ``clocks``: clock slew at TT 55.1 ps against 60 ps (75.4 ps before); port
  registers within 19.0 ps of the mean at SS, 14.9 ps at TT and 15.1 ps at
  FF (limit 50).
- ``ir``: 0.77% on VDD and 0.95% on VSS against the top's 1.3% share.
- ``mutants``: 96.7% and 95.0%, the same two survivors as before (the
  capture path gate's enable and ``u_lane1``'s datapath clock enable stuck
  at 1).
- Passed as well: ``lock``, ``size``, ``placement``, ``design``,
  ``structure``, ``crossings``, ``grid``, ``equiv``, ``bench`` (19 of 19),
  ``macros``, ``coverage``, ``corners``, ``gatesim`` (24 of 24), ``power``
  (210.15 mW at TT), ``routing``, ``exceptions``, ``constrained``, ``sdc``,
  ``lvs``, ``rtl``, ``drc``, ``levels``, ``goals``.
- ``parasitics``: open on its 'tool:' row, as above.

So the top fails nothing but its two 'tool:' rows; it is not signed off,
since only SIGNOFF PASS is.

Project checks on the same layouts
----------------------------------

Run from the main checkout at 3a62f38 with the partition of
:doc:`signoff_11`:

- ``make flat-checks`` (3 jobs, every session passed): func setup at SS
  +12.2 ps, hold +14.8 ps at SS and +5.1 ps at FF; shift met at SS and FF.
  Flat ``core_clk`` insertion 584.4 ps and skew 73.4 ps at SS (376.5 and
  59.1 ps at FF); interface registers within 12.5, 22.6, 20.0 and 11.4 ps of
  their partitions' port registers at SS and 28.1, 17.1, 20.9 and 22.4 ps at
  FF (limit 30 ps); Gray pointers within their limits.
- ``make gray-table``: ``doc/gray_pointers.rst`` written again; every figure
  the same as on the previous top, as the crossings lie inside the
  partitions.
- ``make slvt-check``: partition 14.6%, top 4.6%, flat 12.6% (limit 35%).
- ``make abutment-check``: 1,036 nets abut, none fails; the self-test's
  moved port fails.
- ``scripts/check_floorplan.py``: the top meets every target; the partition
  still misses its channel density, 48.1% against 45% (its layout did not
  change). ``make floorplan-final`` stops at that miss before the top's
  check, which was run on its own.
- ``tests/scan/run.sh`` on the top: 24 chains and 26,965 flops shifted
  (727 s).
- ``make views-top``: all eleven views of the top written again from this
  layout.
