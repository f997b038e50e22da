The top from the RTL of 6102a9c, with branches tuned at both corners
====================================================================

``make top-groute`` and then ``make top-gds`` on the RTL of 6102a9c (the
crossbar's joins against a reference count carried on one physical lane's
bits) with the flow of 2146fd3 (the clock branches in SLVT, each chain a
mix of BUFx2 and BUFx24 solved for its target at SS and FF, the targets
taken from the partition's flat arrival), on the partition of
:doc:`signoff_22`, at 8 threads, from synthesis.

Why
---

The flat clock check on the top of :doc:`top_route_8` missed at SS
(insertion 600.4 ps against 595 ps, skew 103.4 ps against 100 ps,
interface registers up to 59.0 ps from their partitions' port registers
against 30 ps) while FF met every target. Read on that layout, the
partition's registers arrive 305.7 ps after its pin at SS and 190.9 ps at
FF in flat timing, and its port registers 298.1 and 192.6 ps, where the
earlier set-up took 322.6 and 214.4 ps from the midpoint of the timing
view's clock tree paths, which the view times with an ideal slew at the
pin. On top of that, each branch was tuned on the mean of its SS and FF
errors while its LVT cells scale 1.8 to 1.9 times between the corners and
the partition's tree about 1.6 times. Both errors put the top's branches
late at SS.

Clock tree stage trials
-----------------------

Ten runs of the clock tree stage alone, at 4 threads, on the placed top of
:doc:`top_route_8` and then on the placed top of this run, led to the
set-up of 2146fd3:

* Every cell of the branches in SLVT, leaf trees included: the stage's own
  tree builder took the SLVT leaf buffers for sinks and grew a second tree
  below each, which moved the partition pins from 230 to 341 to 369 ps at
  SS and left hold at -57.7 ps. The leaf trees stay LVT. The earlier trial
  in :doc:`top_cts_1`, with SLVT leaf trees and hold at -69.8 ps, was
  probably hit the same way.
* Splitting the two large register branches in halves gave no gain.
* SLVT BUFx2 chains tuned on the mean left each branch's SS and FF errors
  10 to 21 ps apart. A chain of BUFx2 (27.5 ps at SS, 15.4 ps at FF, a
  ratio of 1.8) and lightly loaded BUFx24 (23.6 and 15.4 ps, 1.5) solved
  for both corners brought them within 7 ps of each other; choosing the
  whole counts that leave the smaller error at the worse corner, and trim
  swaps from the chain's end that shrink the larger of the two errors,
  put every branch within 9 ps at both.

Synthesis to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 67,512 cells (60,869 without buffers and ties), up from 65,544 and
       59,253 on the RTL of 00fc5a1
   * - placement, after repair
     - setup WNS -20.4 ps, TNS -80.5 ps at SS before the tree, on the
       lane chains' scan inputs as before; 73,319 um2 (66%)
   * - clock tree, before its repair
     - setup -53.6 ps, hold -47.2 ps
   * - clock tree, after its repair
     - setup 0.00 ps, hold 0.00 ps (hold was -27.2 ps on
       :doc:`top_route_8`)
   * - global route, before repair
     - setup -34.5 ps (TNS -2,225 ps), hold 0.00 ps
   * - global route, after repair
     - setup 0.00 ps, hold 0.00 ps; 73,870 um2
   * - ``mend_hold``
     - 6 hold cells on 6 endpoints under 12 ps (24 ps from the stream
       inputs), every endpoint reached in its second pass

Global route ended with 0 overflow (17.06% of the resources used, 820,740
um of wire). The figures are estimates on placement and global-route
parasitics.

The clock tree stage's branches, on placement parasitics (arrival at SS
and FF against the target):

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - SS (target), ps
     - FF (target), ps
   * - ``interface_lane0``
     - 77
     - 530.5 (527.7)
     - 344.5 (341.3)
   * - ``interface_lane1``
     - 78
     - 518.9 (527.5)
     - 337.7 (341.1)
   * - ``interface_lane2``
     - 77
     - 525.9 (526.9)
     - 342.5 (340.7)
   * - ``interface_lane3``
     - 150
     - 521.9 (526.5)
     - 335.8 (340.3)
   * - ``registers_lane1``
     - 3,259
     - 534.5 (534.8)
     - 342.5 (339.2)
   * - ``registers_lane2``
     - 5,465
     - 535.3 (534.8)
     - 342.7 (339.2)
   * - ``registers_lane3``
     - 89
     - 527.2 (534.8)
     - 337.7 (339.2)
   * - ``stream_lane1``
     - 66
     - 495.9 (504.8)
     - 317.9 (321.2)
   * - ``stream_lane2``
     - 131
     - 504.7 (504.8)
     - 322.3 (321.2)
   * - capture path gate
     - 632
     - 528.6 (534.8)
     - 333.6 (339.2)
   * - bank gates 0 to 3
     - 1 each
     - 532.6 to 538.7 (534.8)
     - 338.3 to 346.1 (339.2)

Every branch is within 9 ps of its target at both corners; on the earlier
flow the branches ran 11 to 30 ps late at SS and up to 33 ps early at FF
(``build/cdr_top/cts.log`` of :doc:`top_route_8`).

Detailed route
--------------

``make top-gds`` from the global-route database above, at 8 threads:
0 violations after the route's optimization iterations, 0 antenna
violations, 688,106 um of wire, 59 min 46 s (peak 23.8 GB), beside the
partition's sign-off (:doc:`signoff_24`) and a CI run in a clean clone.

The flat clock check of ``scripts/flat_run.py`` (``clock_tree`` alone, 2
sessions), run on a copy of the routed database and its extraction before
the change passes (the flow's extraction, whose cuts have no resistance),
with the signed-off partition's netlist and SPEF for each copy:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - :doc:`signoff_23` (top of 00fc5a1, final)
     - this run, routed, before the change passes
   * - ``core_clk`` insertion, flat, SS
     - 595 ps
     - 600.4 ps
     - 586.9 ps (latest sinks in ``u_lane2``)
   * - ``core_clk`` skew, flat, SS
     - 100 ps
     - 103.4 ps
     - 83.2 ps
   * - ``core_clk`` insertion and skew, flat, FF
     - 595 and 100 ps
     - 369.8 and 58.2 ps
     - 381.3 and 65.2 ps
   * - interface registers from their partition's port registers, SS
     - 30 ps
     - 34.9 to 59.0 ps
     - 6.8 to 19.6 ps
   * - the same, FF
     - 30 ps
     - 9.5 to 13.3 ps
     - 5.9 to 13.5 ps

The top's registers lie at 506.2 to 564.7 ps at SS (mean 548.7 ps) and the
partitions' at 503.8 to 586.9 ps. Every target is met at both corners on
this reading; ``make flat-checks`` on the final layout is the measure.

Change passes
-------------

``make top-gds`` went on from the routed database, at 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - first change pass, on its extraction, before its repair
     - setup 0.00 ps, hold -5.20 ps; slew up to 389.8 ps at SS on a few
       pins against 320 ps
   * - first change pass
     - 18 cells added or changed, 17 nets routed again; 0 violations, 0
       antenna violations, 688,197 um of wire
   * - second change pass, on its extraction, before its repair
     - setup -2.54 ps, hold 0.00 ps
   * - second change pass
     - 1 cell changed; route 0 violations, 0 antenna violations
   * - third change pass, on the extraction with the cuts' resistance,
       before its edits
     - setup +0.5 ps at SS, hold +5.3 ps at FF, +18.5 ps at TT, +30.0 ps
       at SS
   * - third change pass
     - one far clock sink (``u_capture.bank_enable[2]``, 86.7 um from its
       leaf) given a leaf buffer of its own, and four port registers of
       ``u_port3`` moved to a leaf 22 to 29 um away (from 61 to 69 um);
       35 data cells to SLVT (85 endpoints under the pass's 20 ps setup
       target, none after); four inverters over 304 ps of slew to SLVT
       (215 to 233 ps after); setup +20.2 ps at SS in the pass's reading,
       and hold at FF -4.6 ps after the clock sinks moved, read before
       their new nets are routed; route 0 violations
   * - chain end pass
     - chain 20 again ended on the core reset synchronizer's first stage
       (``u_core_reset.early_rst_n``); it now ends on
       ``u_crossbar.buffer_bits[3][54]``, 3 nets routed again

The first two passes made few edits, since the clock tree stage had left
hold met. The third pass no longer swaps named clock cells, which the
clock tree stage builds in SLVT.

Final stage and GDS
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - final stage, on the extraction with the cuts' resistance, SS and FF
       loaded
     - setup +18.8 ps at SS (``u_crossbar.fill[1][1]`` to
       ``u_crossbar.fill[2][3]``), hold +3.9 ps at FF
       (``u_port3.dec_phase[3]/SI``), no negative slack in any group
   * - GDS
     - ``build/cdr_top/final.gds`` written with the partitions' GDS merged

The -4.6 ps of hold at FF that the third pass read on its estimate of the
moved clock sinks' unrouted nets is +3.9 ps after their route. Detailed
route to GDS took 3 h 47 min (19:49 to 23:36), of which the three change
passes and the chain end pass 2 h 40 min.

.. image:: cdr_top_final.png

Flat clock trees on the final layout
------------------------------------

``scripts/flat_run.py clock_tree`` with the arguments of ``make
flat-checks`` (the final database and SPEF of both levels), 2 sessions,
beside the top's sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - ``core_clk`` insertion, flat
     - 595 ps
     - 585.0 ps
     - 380.1 ps
   * - ``core_clk`` skew, flat
     - 100 ps
     - 81.2 ps
     - 64.0 ps
   * - interface registers from their partition's port registers,
       ``u_lane0`` to ``u_lane3``
     - 30 ps
     - 7.7, 13.5, 16.1, 10.4 ps
     - 14.1, 6.5, 8.9, 13.3 ps
   * - lane clocks, insertion and skew
     - 350 and 80 ps
     - 240.2 and 40.2 ps
     - 145.0 and 30.0 ps

The top's registers lie at 506.1 to 564.9 ps at SS and the partitions' at
503.8 to 585.0 ps; the latest sinks are in ``u_lane2``, whose registers
start 12.6 ps later than ``u_lane0``'s.

The other two scripts of ``make flat-checks`` ran after it, with the same
arguments, one session at a time beside the sign-off (``scripts/flat_run.py
flat_timing gray_pointers``): every session passed.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - +6.13
     - +28.88
   * - func, FF
     - +199.49
     - +2.90
   * - shift, SS
     - +343.15
     - +31.00
   * - shift, FF
     - +468.21
     - +3.93

The Gray pointer script found every crossing within its limits (600 ps,
200 ps of spread); ``make gray-table`` was not run, so
``doc/gray_pointers.rst`` is still that of :doc:`signoff_23`. In shift mode
the timer's set-up check lists unconstrained endpoints, as on the earlier
layouts.
