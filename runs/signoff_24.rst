Partition sign-off on the RTL of 6102a9c
========================================

The partition's sign-off reads the top's RTL for its bench, and the top's
``levels`` check takes a partition report older than the top's RTL as
changed, so the partition was signed off again after the crossbar mend of
6102a9c. The partition's layout is that of :doc:`signoff_19`; its own RTL
last changed at 76a5998, and every stage of its build was up to date.

``make lane-signoff`` (4 jobs), started beside the top's clock tree stage
and its global and detailed route (8 threads)::

    SIGNOFF PASS cdr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`signoff_22`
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
     - 100% and 100%
     - 100% and 100%
   * - synthesized cells (logic cells)
     - 48,102 (44,076)
     - 48,102 (44,076)

The layout figures are unchanged, as the layout is. The ``record`` group
passed against ``runs/signoff.csv`` (17 of 17). The release run was not made
on this RTL.
