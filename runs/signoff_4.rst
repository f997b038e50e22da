Partition sign-off after the packed multiples
==============================================

This run judged the partition of :doc:`lane_route_3` (RTL 1b22d17, flow
c79cac3) with ``signoff run signoff/cdr_lane.toml -j 4 --record``; its
figures are the ``cdr_lane`` rows of runs/signoff.csv written at 05:43. A
first start of the same run was stopped after 14 minutes, once its ``rtl``
group had passed, to free the machine for the change trial of
:doc:`lane_eco_1`.

Verdict: SIGNOFF FAIL, 24 groups passed.

- ``rtl`` passes on its own items: all 5,440 registers' next states now
  match the RTL (10 of 16,870 compare points rest on 20,000 random cycles).
  It fails only on its pending row, under which nothing fails any more.
- ``electrical`` (open): ``scan_in[2]`` and ``scan_in[3]`` meet their first
  flops without a port buffer. Placement buffered the ports before the scan
  stitching joined those two straight to their flops.
- ``clocks`` (fail, new): one clock pin, ``crossing_threshold[1]``, reaches
  69.2 ps of slew at TT against 60 ps. The tree builder hung that register
  on a branch net beside nine leaf buffers, 48 um from its driver.
- Setup +3.5 ps at SS, hold +2.7 ps at FF, both modes; power 41.7 mW;
  IR drop 0.50% (limit 0.7%); bench 15 of 15; gatesim 22 of 22; mutants
  86.7% and 100% (limits 85% and 70%); DRC and LVS pass.

Both misses are mended in the flow at 2f1fb08 (port buffers after the
stitching, a leaf buffer for each register on a branch net), and the
partition was laid out again from placement (:doc:`lane_route_4`).
