Partition sign-off on the RTL of 00fc5a1
========================================

The partition's sign-off reads the top's RTL for its bench, so the top's
``levels`` check took the partition's report of 12-26 as changed since the
top's RTL of 00fc5a1 (:doc:`signoff_21`). The partition's layout is that of
:doc:`signoff_19`; its own RTL last changed at 76a5998.

``make -o lane-gds -o lane-views lane-signoff SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record``, started at 14:14 beside the top's chain end pass
(8 threads)::

    SIGNOFF PASS cdr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`signoff_19`
     - this run
   * - setup, func SS
     - +1.5 ps
     - +1.5 ps
   * - hold, func FF
     - +4.9 ps
     - +4.9 ps
   * - clock slew at TT
     - 50.6 ps
     - 50.6 ps
   * - IR drop
     - 0.656%
     - 0.656%
   * - bench
     - 16 of 16
     - 16 of 16
   * - coverage, lines and branches
     - 100% and 98.8%
     - 100% and 98.8%
   * - mutants, all and control
     - 100% and 95.0%
     - 100% and 100%
   * - synthesized cells (logic cells)
     - 48,102
     - 48,102 (44,076)

The layout figures are unchanged, as the layout is. The mutants are drawn
on the partition's RTL and judged by the top's bench, which changed with
00fc5a1 and c5ce1d5; the control mutant that survived before is caught.

Release run
-----------

``signoff run signoff/cdr_lane.toml --release -j 6 --out
build/signoff/cdr_lane_release`` on the same partition and RTL, after the
run above (the report of 12-26 in that folder was moved out of the build
first)::

    SIGNOFF PASS cdr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures as the run above.
