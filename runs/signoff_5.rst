Partition sign-off after port buffers follow the stitching
===========================================================

This run judged the partition of :doc:`lane_route_4` (RTL 1b22d17, flow
2f1fb08) with ``signoff run signoff/cdr_lane.toml -j 4 --record``; its
figures are the ``cdr_lane`` rows of runs/signoff.csv written at 07:17.

Verdict: SIGNOFF FAIL, 25 groups passed; with the pending list brought up
to date it is open on one item.

- ``electrical``: the port buffers now pass, and slew fails on 37 pins at
  SS (26 at TT and FF), worst 0.366 ns against 0.32 ns, at the 41 loads of
  one BUFx5; the flow repaired slew on estimated wires only, and the
  previous layout of :doc:`signoff_4` had passed slew.
- ``clocks`` passes: clock-pin slew at most 23.8 ps at TT, with the 7
  registers that the tree builder had hung on branch nets on leaf buffers
  of their own.
- ``rtl`` passes on its own items, and failed only on its pending row,
  which is removed.
- Setup +4.6 ps at SS, hold +5.7 ps, both modes; mean ``core_clk``
  arrival 314.3 ps at SS, skew 47.0 ps;
  power 41.7 mW; IR drop 0.50% (limit 0.7%); bench 15 of 15; gatesim 22 of
  22; mutants 86.7% and 100%; coverage 100% of lines and 98.7% of branches;
  DRC and LVS pass; 50,670 placed cells.

With the pending list brought up to date (578dc3d), a run of only
``electrical`` read it OPEN on the 37 slew pins, with the port buffers
passing.
