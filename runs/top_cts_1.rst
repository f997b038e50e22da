Top clock branches in SLVT, judged at the clock tree stage
==========================================================

Why
---

On the routed top of :doc:`signoff_12`, flat clock trees met every limit
at SS, but at FF the interface registers of ``u_lane0`` sat up to 38.2 ps
and those of ``u_lane3`` 32.7 ps from their partitions' port registers
(limit 30 ps). The top's clock tree stage of :doc:`top_route_5` (flow
9c22d86, the signed-off partition's views) already shows the cause. Each
branch from a partition's tap is a chain of delay cells, a driver and a
leaf tree, tuned so that the mean of its SS and FF errors is zero, and
every branch ends late at SS and early at FF:

.. list-table::
   :header-rows: 1

   * - branch
     - error at SS, FF (ps), LVT branches (:doc:`top_route_5`)
     - error at SS, FF (ps), SLVT branches (this trial)
   * - ``interface_lane0``
     - +6.2, -25.1
     - +23.5, +10.4
   * - ``interface_lane1``
     - +16.4, -13.0
     - +6.9, -3.6
   * - ``interface_lane2``
     - +16.2, -17.3
     - +8.7, -5.4
   * - ``interface_lane3``
     - +20.7, -12.8
     - +10.7, -2.8
   * - ``registers_lane1``
     - +1.1, -24.1
     - +17.7, +7.5
   * - ``registers_lane2``
     - +16.8, -13.8
     - +8.2, -5.2
   * - the capture path gate's 632 flops
     - +15.3, -19.0
     - -1.9, -15.9

The error is the branch's mean arrival at its sinks less its target (the
partition's pin arrival plus the midpoint of the partition's own tree paths
in its timing view: 309.7 ps at SS and 199.0 ps at FF), on placement
parasitics.

The partition's tree takes 1.56 times as long at SS as at FF (309.7 against
199.0 ps). Measured stage by stage on the clock tree database of
:doc:`top_route_5`, each BUFx2 delay cell of the LVT chains with its wire
takes 31.3 ps at SS and 16.3 ps at FF (1.92), and a BUFx12 stage of the
leaf tree 34.5 and 19.4 ps (1.78). The kit's Liberty tables, at the middle
of the load and slew indices, give for BUFx2 1.81 (LVT), 1.91 (RVT) and 1.73
(SLVT), and for BUFx12 1.66, 1.77 and 1.58. A branch of 310 ps built from
stages of ratio 1.8 therefore misses a partition of ratio 1.56 by about
25 ps at each corner when balanced on the mean, which with the spread of a
branch's sinks is what flat timing measured.

What ran
--------

The clock tree stage alone, in a clone at 9c22d86, 4 threads, on the placed
top of :doc:`top_route_5`, with the branches' delay cells (BUFx2), their
trim cells (BUFx3, BUFx4, BUFx5), their drivers (BUFx6f) and their leaf
trees (BUFx4, BUFx8, BUFx12) in SLVT instead of LVT; the trunk stayed LVT.

Result
------

The gap between a branch's SS and FF errors fell from 25 to 34 ps to 10 to
14 ps on every branch (table above). The tuning, which can only lengthen a
chain, ended ``interface_lane0`` late at both corners (+23.5 and +10.4 ps),
and ``registers_lane1`` by +17.7 and +7.5 ps. After the stage's repairs
setup was met (0.0 ps), but hold was -69.8 ps (TNS -699 ps) against -8.7 ps
with LVT branches: the misses are the stream inputs into the capture and
parser registers (``u_capture.cap_data[53]``, ``u_parser.pin_word[59]``),
whose hold repair inserted 4 buffers and stopped (RSZ-0064), as their setup
paths from ``cap_ready`` leave no room at the same pins (review case C3).

Decision
--------

SLVT branches are the way to match both corners, and the change was not
taken into the layout of :doc:`top_route_5`, which was by then routing with
LVT branches. A layout with them needs two further changes, not yet made: a
tuning that can also shorten a chain (remove a delay cell) when a branch
ends late, and the stream inputs' hold delay planned for the earlier
capture branch. The clock tree stage took 18 minutes at 4 threads, so each
can be judged there first.
