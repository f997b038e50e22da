Partition sign-off of a clean rebuild, on the RTL of 973490b, with its released views
=====================================================================================

The build folder was empty at the start of this run's session, so ``make
lane-gds lane-views`` laid the partition out again from synthesis, 8
threads, from 14:26 to 18:29 (detailed route about 85 min and the change
stage 52 min, beside the crossbar experiments and the top's function groups
of :doc:`top_place_6`). Its RTL last changed at 76a5998. The final stage
read no setup or hold miss (``wns`` 0.00 at both). ``make lane-release``
copied its views to ``partition/cdr_lane`` (4e37395).

While the partition was being routed, ``flow/libraries.tcl`` changed in its
top branch alone (the path of the partition's views), so the stamps of the
partition's stages that had started before the change no longer matched.
They were written again from the same inputs and commands with the
Makefile's own stamp lines (``make lane-eco STAMP=...`` with a script that
writes the digest without running the stage), and the next ``make`` read
every stage up to the change stage as up to date.

``make lane-signoff`` (4 jobs, 47 min), beside the top's synthesis to its
clock tree stage, with the top's RTL of 973490b in the bench::

    SIGNOFF PASS cdr_lane: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` now has something to judge: the four released views under
``partition/cdr_lane`` equal the views of the partition as built (4 of 4).

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`signoff_26`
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
     - 100% and **95.0%**
   * - synthesized cells (logic cells)
     - 48,102 (44,076)
     - 48,102 (44,076)
   * - wire length
     - 375,454 um
     - 375,454 um

One control mutant survived that the earlier runs caught: 105,
``lane_enable`` stuck at 0 in ``enable_next | lane_enable``, the term
that keeps a lane's datapath clocked for one cycle after a disable. The
partition's RTL and the bench are unchanged, and the crossbar of 973490b
gives the outputs of 1c8abb3 in every cycle of the equivalence run, so why
the bench caught it before and not now was not found; the mutant run's
own logs were not compared. The group passes (limit 70% of control
mutants), and the survivor is listed in the README's open work.

The ``record`` group passed against ``runs/signoff.csv`` (17 of 17). The
release run was not made.
