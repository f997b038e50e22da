Crossbar joins at the middle of the counts in step after a pass
===============================================================

The crossbar mended at 1c8abb3, with a unit test step and a top-level test
that fail on the RTL before the change and pass after it. The earlier RTL
was taken from 0627a23 (the crossbar of 6102a9c) into a scratch copy.

.. list-table::
   :header-rows: 1

   * - fault
     - failing test
     - before
     - after
   * - when the reference lane stopped, the reference passed to the oldest
       kept lane with that lane's own count, which carries its join error
       of up to a word, so with every lane stopping in turn the errors
       added
     - ``tb_lane_crossbar`` step 16: lanes on their own clocks carry the
       same bits, physical lanes 0 to 3 in turn held with ``dec_running``
       low for 10 to 60 cycles and run again, 120 rounds (117 of them stop
       the reference lane), every pair of lanes within two words (20 bits)
     - largest shift 50 bits on the default seed, 30 to 50 bits on seeds
       1 to 5, first over 20 bits in rounds 6 to 86
     - largest shift 16 bits on the default seed, 11 to 20 bits on seeds
       1 to 40, none over
   * - the same, through the lane resets and disables of the whole top
     - ``tb_lane_stops``: ``cdr_top`` with its four partitions, lane clocks
       at one frequency within 300 ppm of 937.5 MHz at different phases,
       the same PRBS samples at 4.0 samples a bit on every lane, ``CONTROL``
       1, ``KP`` 0, ``LANE_MAP`` E4; round r stops lane r mod 4 by
       ``lane_rst_n`` (10 to 40 lane cycles) or by ``CONTROL`` 0 and then 1
       (30 to 60 cycles later), 120 rounds; 11 forced captures, every pair
       within 16 bits
     - fails on seeds 1 to 10, largest pair 24 to 48 bits
     - passes on seeds 1 to 10, largest pair 8 to 14 bits

The shifts of ``tb_lane_stops`` on seed 1, lanes 0, 1 and 2 against lane 3,
in bits:

.. list-table::
   :header-rows: 1

   * - capture
     - before the change
     - after the change
   * - before the rounds
     - 0, +8, 0
     - 0, +8, 0
   * - after round 47
     - 0, +40, +16
     - -1, +6, +1
   * - after round 119
     - 0, +32, -8
     - -8, -3, -5

On the earlier RTL the shifts move in whole words and wander, so a run can
end back within 16 bits after a capture over it. After the change they are
no longer whole words, since h is the rounded-down mean of two counts.

From the first pass on, a lane joins at the middle count h, the mean of the
lowest and highest of the kept lanes' counts and m, found a cycle ahead and
less the common count; a lane on the reference lane's physical lane still
joins at m, and before any pass every lane does. A pass moves no lane, and
a lane that joins at h lies within one word of the middle of the lanes in
step, so the two-word bound holds whichever lanes stop.

Other checks on the RTL of 1c8abb3:

* Crossbar unit test, seeds 1 to 40: all pass. Seed 17, which failed step 6
  on the earlier RTL ("all back: included 0111"), passes; lane 3 now rejoins
  within the step's 200 cycles.
* Top unit tests (``tests/unit/top/run.sh``): lint clean, both benches pass.
* Crossbar equivalence against its reference copy, which takes the same
  rule in its own form: 4 seeds of 2,000,000 cycles, no mismatch. With the
  reference copy's middle target replaced by m, it mismatches from cycle
  47. Model tests: 51 passed, ``test_crossbar_deskew`` an expected failure.
  The bench's cases, regenerated from the model, are unchanged.
* Four-state reset simulation: passes.
* The top's sign-off function groups (``signoff run --only
  design,bench,coverage,mutants -j 3``, out of the build folder, 25 min):
  design 14 of 14, bench 19 of 19, coverage 99.45% of lines and 98.67% of
  branches, mutants 90.0% of all (27 of 30, 1 equivalent) and 90.0% of
  control (18 of 20). Survivors: 11 (a partition's ``running`` without its
  enable and halt terms), 18 (the capture clock gate's enable stuck at 1),
  28 (bit 1 of the reference lane's pick for lane 2 stuck at 1), 103 (a
  partition's datapath clock enable stuck at 1) and 104 (``counted &&
  !middle[FILL_BITS]`` inverted in the middle target's test against the
  common count).
* Survivor 28 fails step 15 of the crossbar unit test (lane 0's rejoins 10
  to 30 bits off). Survivor 104 fails the crossbar equivalence test from
  cycle 6,018 of seed 1: it lets a lane join at a middle count below the
  common count while an overflow is near. The top bench catches neither.
* Synthesis of the top: 68,874 cells, 62,229 without buffers and ties, up
  from 67,512 and 60,869 on 6102a9c.

The top placed from 1c8abb3 missed setup on the middle count's register
(:doc:`top_place_5`), so 2f698c0 forms the middle from the registered
counts of the lanes kept in the last cycle, the same value in every cycle.
On 2f698c0 the crossbar unit test gives the same 322,478 entries and step
16 the same 16 bits, the equivalence run against the unchanged reference
copy passes (4 x 2,000,000 cycles), ``tb_lane_stops`` passes seeds 1 to 5
with the same shifts, and the top's function groups give the same figures
(design 14 of 14, bench 19 of 19, coverage 99.45% and 98.68%, mutants
90.0% and 90.0%, the same five survivors). Its synthesis has 69,644 cells,
62,897 without buffers and ties.
