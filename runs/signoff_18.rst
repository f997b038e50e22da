Both levels from a clean checkout of a1c2708
============================================

The clone of :doc:`signoff_17`, made at 94bfd1f with an empty build folder,
had rebuilt and signed off the partition and reached the top's detailed
route when the session that ran it ended, which stopped the build. The
clone was then moved to a1c2708, which changes only the README, the plan,
the design review and run records against 94bfd1f, and started again::

    make -j 2 signoff SIGNOFF_JOBS=7

The stamps hash the content of each stage's inputs, so every finished stage
stood and the top began again at its detailed route (from global route, as
before the stop). The partition was signed off again beside the top's route.

Partition
---------

::

    signoff run signoff/cdr_lane.toml -j 7 --out build/signoff/cdr_lane
    SIGNOFF PASS cdr_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The run took 35 minutes at 7 jobs beside the top's route (``mutants`` last
at 2,104 s, ``drc`` at 1,696 s). Every figure equals :doc:`signoff_17`:
setup +0.623 ps (func, SS), hold +7.284 ps (FF), IR 0.656% on VDD,
41.88 mW, 51,018 cells, 383,523 um of wire. The mutants' control draw
caught 100% this time (95.0% in :doc:`signoff_17`). ``lock`` had nothing to
compare in the clone; ``signoff lock`` passed in the main checkout.

Top layout
----------

The top's stages ran one after another at 8 threads, from the partition's
own views of this build:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - what the log shows
   * - detailed route
     - 1 h 48 min
     - violations 20,861, 3,219, 2,564, 38, 1, 1, 0 (the same first
       iteration as the run stopped the session before); peak 21.2 GB
   * - first change pass
     - 68 min
     - setup at SS -27.3 ps on 22 endpoints and hold -23.1 ps on 72 before;
       9 slew buffers, 8 hold buffers, 9 threshold swaps (setup +0.7 ps,
       hold +5.0 ps in the resizer's reading); 26 cells changed, 39 nets
       routed again, violations 730, 92, 70, 0
   * - second change pass
     - 58 min
     - no hold violation; setup -44.7 ps on 57 endpoints to +0.8 ps with
       19 threshold swaps; violations 155, 53, 31, 1, 1, 0
   * - third change pass
     - 73 min
     - before: setup at SS +1.2 ps, hold at FF +6.9 ps; the same two far
       clock sinks as :doc:`top_eco3_1` (``u_port3.stat_data[0]`` and
       ``[1]``, 85.3 and 86.1 um from their leaf) moved to a leaf 35 um
       away; the four named clock cells to SLVT (setup +2.6 ps, hold
       +7.4 ps at FF); 32 data cells to SLVT in one round, none left under
       the 20 ps target; no pin over 304 ps; two clock nets routed again,
       violations 176, 21, 23, 0; 523,914 um of wire and 639,850 vias
   * - final stage and GDS
     - 3 min
     - the final stage's own report: WNS and TNS 0.00 for setup and hold

The third change pass's last line of setup, -674.4 ps after its slew step,
is the known misreading of ``sta::worst_slack`` after ``replace_cell``
(:doc:`top_eco3_1`); its second setup round, which reads the paths, found no endpoint under the 20 ps
target.

Still running
-------------

The make was stopped as soon as the top's GDS was written (01:51), when it
had just started the top's sign-off, and its last two steps were started
again side by side as their own targets with the same recipes, with the
release run beside them::

    make -o lane-signoff top-signoff SIGNOFF_JOBS=7
    make checks
    make gray-table

``-o lane-signoff`` keeps the partition's sign-off of this build rather than
running it a third time. When this record was written they were running,
and nothing of them is judged here.
