Crossbar joins against the oldest lane, and starving lanes left out
===================================================================

Two crossbar faults mended at 00fc5a1, each with a unit test step that fails
on the RTL before the change and passes after it, run with
``tests/unit/top/run.sh`` on both RTLs (the earlier crossbar taken from
9ef7856 into a copy of the RTL folder).

.. list-table::
   :header-rows: 1

   * - fault
     - failing test
     - before
     - after
   * - joins of lanes in step took the smallest count as reference, so
       their errors added and an untouched lane drifted and was left out
     - ``tb_lane_crossbar`` step 11: lanes on their own clocks carry the
       same bits, DESKEW0 to DESKEW2 in turn raised to 20 to 63 and lowered
       to 0, 120 rounds of 300 + 300 cycles, DESKEW3 never written
     - lane 3 left out; largest shift from lane 3 100 bits
     - lane 3 never leaves; largest shift 10 bits (one word)
   * - with three lanes starved, the running lane was left out
     - step 12: 20 trials at random deskews (the first at 43 18 34 13,
       lane 0 running); step 6 expects lane 3 alone
     - 20 of 20 trials left the running lane out, 0 bits in 1,000
       entries; step 6 kept lanes 0 to 2
     - 0 of 20; at least 9,000 of the lane's 9,378 bits in 1,000 entries

Other checks on the RTL of 00fc5a1 and the bench of a8dff74:

* Crossbar equivalence against its reference copy, which takes the same
  rules in its own form: 4 seeds of 2,000,000 cycles, no mismatch and no
  overwrite of bits being read. A first version without the join guard
  (the oldest lane's count plus the joining lane's deskew at most 104) gave
  38 overwrites in 300,000 cycles.
* Model tests: 51 passed, ``test_crossbar_deskew`` an expected failure (the
  README's weaknesses); the new ``test_crossbar_joins_do_not_add`` fails on
  the model before the change (lane 3 left out at cycle 32,614).
* The top's sign-off function groups (``signoff run --only
  mutants,coverage,bench``, out of the build folder): bench 19 of 19;
  coverage 99.56% of lines and 98.87% of branches (the crossbar's branch
  for lanes ahead being at least as many is not reached by the bench, only
  by the unit test); mutants 93.3% of all (28 of 30, 1 equivalent) and 90%
  of control (18 of 20). Survivors: 11 (a partition's ``running`` without
  its enable and halt terms), 18 (the capture clock gate's enable stuck at
  1), 100 (the pattern trigger's history not cleared by the core reset),
  104 (a partition's datapath clock enable stuck at 1).
* With the bench of c5ce1d5 (a check of the trigger history after a
  core reset that follows ones), sign-off's mutants group, run the same
  way: 93.3% of all (28 of 30, 1 equivalent) and 95% of control (19 of
  20); survivors 11, 18 and 104. Mutant 100 now fails the ``exact`` run.
* Synthesis of the top: 65,544 cells, 59,253 without buffers and ties
  (:doc:`top_route_8`).
