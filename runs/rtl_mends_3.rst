Crossbar joins against a reference carried on one lane's own bits
=================================================================

The crossbar mended at 6102a9c, with unit test steps that fail on the RTL
before the change and pass after it, run with the crossbar unit test on
both RTLs (the earlier crossbar taken from c938b19 into a scratch copy).

.. list-table::
   :header-rows: 1

   * - fault
     - failing test
     - before
     - after
   * - each join took the oldest included lane as its reference, and that
       lane's own join error passed on when it left, so with every lane
       rejoining in turn the errors added
     - ``tb_lane_crossbar`` step 13: lanes on their own clocks carry the
       same bits, DESKEW0 to DESKEW3 in turn raised to 20 to 63 and
       lowered to 0, 120 rounds of 300 + 300 cycles, every pair of lanes
       within two words (20 bits)
     - largest shift 30 bits (lanes 2 and 3), 290 entries over
     - largest shift 10 bits, none over
   * - the same, and a lane given a deskew of 64 after such rounds
     - step 14: for each lane in turn, 25 rounds ending on it, then its
       DESKEW at 64, which must join within 2,000 cycles
     - largest shift 40 bits (lanes 1 and 3); each lane joined at 64
       within 12 to 14 cycles
     - largest shift 20 bits, none over; each joined within 11 to 12
       cycles

The case where a lane at a deskew of 64 never joins did not show at ten
slots in step 14: the oldest lane's count falls by a word in its idle
cycles, and a join needs only one cycle with m at most 40. The check
stays.

The first form of the mend required m to be at least the common count for
a join. On seed 29 of the crossbar unit test, step 10 then left three
lanes waiting behind a reference a word below the only kept lane: the
common advance drained that lane to below a word in every cycle, so m
stayed under it. The reference now counts in the common count like an
included lane while it holds and no overflow is near, and that seed
passes. Step 11, which had measured every lane against the lane that no
write touches, now measures against the lane that carries the reference,
which is what the specification bounds to one word; on seed 19 the
earlier form measured 20 bits from the untouched lane, two words, as the
specification allows between two lanes.

Other checks on the RTL of 6102a9c:

* Crossbar unit test, seeds 1 to 40: all pass but seed 17, whose step 6
  fails on the RTL before the change too (README, weaknesses).
* Crossbar equivalence against its reference copy, which takes the same
  rule in its own form: 4 seeds of 400,000 cycles, no mismatch. Model
  tests: 51 passed, ``test_crossbar_deskew`` an expected failure. The
  bench's cases, regenerated from the model, are unchanged.
* The top's sign-off function groups (``signoff run --only
  design,bench,coverage,mutants``, out of the build folder): design 14 of
  14, bench 19 of 19, coverage 99.43% of lines and 98.64% of branches,
  mutants 90.0% of all (27 of 30, 1 equivalent) and 95.0% of control (19
  of 20). Survivors: 11 (a partition's ``running`` without its enable and
  halt terms), 18 (the capture clock gate's enable stuck at 1), 28 (bit 1
  of the mask that picks the reference lane for lane 2 stuck at 1) and 102
  (a partition's datapath clock enable stuck at 1).
* Survivor 28 puts the reference on another lane in step, which keeps
  lanes within the two words that the top bench checks. Step 15 of the
  crossbar unit test (9d2fb46) leads each restart with one lane and
  requires that lane's rejoins to be exact, under maps E4 and 1B; every
  one of the eight single-bit mutants of that mask fails it.
* Synthesis of the top: 67,512 cells, 60,869 without buffers and ties
  (:doc:`top_route_9`).
* Four-state reset simulation (``tests/fourstate/run.sh``): passes with
  lanes enabled and with all disabled.
