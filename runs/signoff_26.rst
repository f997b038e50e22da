Partition sign-off of a clean rebuild, on the RTL of 1c8abb3
=============================================================

The build folder was empty at the start of this run's session, so ``make
lane-gds lane-views lane-views-place`` laid the partition out again from
synthesis, 8 threads, in 2 h 32 min (detailed route 55 min). Its RTL last
changed at 76a5998. The final stage read setup +1.5 ps at SS and hold
+4.9 ps at FF, as on the layout of :doc:`signoff_19`.

``make lane-signoff`` (4 jobs, 30 min), beside the top's synthesis and
placement, with the top's RTL of 1c8abb3 in the bench::

    SIGNOFF PASS cdr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`signoff_24`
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
   * - wire length
     - 375,454 um
     - 375,454 um

The rebuild gives the same figures as the signed-off layout, and the
``record`` group passed against ``runs/signoff.csv`` (17 of 17). The top's
RTL changed again at 2f698c0 (the crossbar's middle count off the kept
flags' late path, with the same value in every cycle) after this run
started, so the top's ``levels`` check will read this report as older than
the top's RTL until the partition is signed off again. The release run was
not made.
