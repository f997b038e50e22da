Cell counts and the slot count
==============================

The first syntheses set ``DECISION_SLOTS``. Counts are from ORFS synthesis
of ``cdr_lane`` at the slow corner (``synth_stat.txt``), macros and clock
gates included.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``DECISION_SLOTS``
     - ``cdr_lane`` cells
     - cell area (um2)
   * - first datapath (867ffba)
     - 10
     - 54,104
     - 7,651
   * - phase and crossing detectors reworked (d3ceb4b)
     - 10
     - 47,507
     - 6,960
   * - same RTL
     - 9
     - 44,932
     - 6,648

The top's own logic came to 40,393 cells at ten slots (3a21b4b), against
15,000 planned and within the 45,000 that sign-off allows for its limit of
30,000. Its cell area is about 5,000 um2 beside 30,100 um2 of partitions and
5,500 um2 of capture RAMs. Most of it is the crossbar's four 128-bit
circular buffers with their variable write and read shifts, and the
128-bit capture path.

Pipelining the crossbar's entry assembly and the integrator (7e43104) raised
the top to 48,350 cells and the partition, with its register copies, to
48,375, about 242,000 in all.

The partition is about 1.9 times its planned 26,000 cells. Most of it is the
datapath, which evaluates all 32 crossing intervals and their phase errors in
parallel within the pipeline that the loop latencies allow: the crossing
detector (32 interpolating dividers), the phase detector (the nearest edge of
each crossing and the mean over the word) and the decision slots (one
interpolated amplitude per slot from a 36-sample window). With the top, four
copies come to about 230,000 cells against about 119,000.

Nine slots would save 2,575 cells a partition (5%), about 10,000 in all, which
leaves the total near 220,000 and still far from the target. It would also
lower the rating to 8.43 Gb/s, below the 9.36 Gb/s that the workload drives,
so every lane would slip there. ``DECISION_SLOTS`` therefore stays at 10, the
plan's value, and the size miss is recorded as it stands. No logic was added
or removed to move the count.
