The crossbar's middle count from a cycle ahead, and the top on the partition's released views
==============================================================================================

Two changes since :doc:`top_place_5`. 973490b restructures the crossbar's
join paths with the same outputs in every cycle, and the top is laid out on
the partition's released views (``partition/cdr_lane``), so that its
layout no longer waits for the partition's.

The crossbar alone
------------------

To judge the join paths without the top's placement, ``lane_crossbar``
alone went through the stock ORFS flow to detailed placement (3 threads,
the top's synthesis settings, a core utilization of 55%), with ``core_clk``
at 1,000 ps, 30 ps of uncertainty, the 5% derates, and 150 ps of input
delay on its ports. The stock flow repairs no setup at placement, so these
are the netlists' own figures, at SS, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS, all paths
     - worst register to register
     - TNS
   * - 6102a9c (reference count)
     - -28.3 ps
     - -27.1 ps (``available[0][0]`` to ``available[2][0]``)
     - -318.8 ps
   * - 2f698c0 (middle count from the registered counts)
     - -109.9 ps
     - -109.9 ps (``available[3][3]`` to ``reference_count[2]``)
     - -18,490.3 ps
   * - 973490b
     - -74.6 ps (input ``lane_changed[1]`` to ``available[0][6]``)
     - -55.7 ps (``available[1][4]`` to ``reference_count[0]``)
     - -11,394.0 ps

On 2f698c0 the middle count came out of a comparison of five registered
counts, a one-hot pick of a pair sum and a halving, and then fed each
lane's target: the join's test against the target plus the deskew, the
join excess of every candidate, and the reference's first join and pass,
which took their values through the join's candidates. 973490b forms the
comparisons and pair sums a cycle ahead from the counts before the advance
(the available counts with their landed bits, and m with its landed bits),
lets the late kept flags and ``holds`` pick one pair, registers the half sum,
and takes the last cycle's common count (``r_count``) off after the
register, so that the middle is one subtraction from registers. The
reference's pass takes the oldest kept lane's own next count (a kept lane
is included), and its first join the join at 0 (with no lane kept,
``holds`` is clear), neither through the join's targets. In all three
netlists the worst paths run from the available counts through the
overflow rule to the kept flags, at about 600 ps, and then through the
common count's one-hot selects.

Checks of 973490b against 2f698c0: the crossbar unit test gives the same
322,478 entries, the equivalence run against the reference copy passes
(4 seeds of 2,000,000 cycles), ``tb_lane_stops`` passes seeds 1 to 5 (11
to 14 bits largest pair, 16 allowed), the top unit tests pass, and the
top's sign-off function groups (``signoff run --only
design,bench,coverage,mutants -j 3``) give design 14 of 14, bench 19 of
19, coverage 99.45% of lines and 98.68% of branches, and mutants 90.0% of
all and 90.0% of control, with the same five survivors (11, 18, 28, 103
and 104; 28 is now on ``first_joining[2]``). Survivors 28 and 104, put
into 973490b by hand, fail the tests that caught them on 1c8abb3: 28 fails
step 15 of the crossbar unit test (lane 0 rejoins 10 to 30 bits from where
it left), and 104 the equivalence run (seed 1, 10 mismatches in 6,040
cycles). The four-state reset simulation passes. Synthesis of the top:
69,634 cells, 62,888 without buffers and ties; the netlist is the same
byte for byte whether the partition's views are those of its placement or
the released views of its routed layout.

The top on the placed partition's views
---------------------------------------

Before the partition's routed views existed, the top of 973490b was placed
by the project's own stages (``flow/cdr_top/floorplan.tcl`` to
``flow/place.tcl``, 4 threads) on the views of the placed partition, which
have ideal clocks, in a scratch folder: setup WNS -7.0 ps after the
stage's repair (``u_crossbar.available[2][2]`` to
``u_crossbar.reference_count[7]``), TNS -52.1 ps, against -72.4 ps and
-11,805.5 ps on 2f698c0 (:doc:`top_place_5`). Its clock tree stage read
-174.4 ps before repair, on the partitions' scan inputs, since a view with
ideal clocks gives the top no partition insertion to balance against; that
stage says nothing of the real top and was not used further.

The top on the released views
------------------------------

Once the partition of :doc:`signoff_27` was routed and its views released,
``make top-groute`` (8 threads) laid the top out from synthesis on them,
with the flow and clock set-up of :doc:`top_route_9`, beside the
partition's sign-off. Figures at SS with derates, from the stages' own
reports:

.. list-table::
   :header-rows: 1

   * - stage
     - 6102a9c (:doc:`top_route_9`)
     - 973490b
   * - synthesis, cells (without buffers and ties)
     - 67,512 (60,869)
     - 69,634 (62,888)
   * - placement, after repair
     - setup -20.4 ps, TNS -80.5 ps, on the lane chains' scan inputs;
       73,319 um2 (66%)
     - setup -19.0 ps, TNS -101.2 ps, on the lane chains' scan inputs;
       worst ``core_clk`` path -5.1 ps (``u_parser.ki[1]`` to
       ``u_integrator.partial_low[20]``); 73,655 um2 (66%)
   * - clock tree, before its repair
     - setup -53.6 ps
     - setup -63.5 ps (``u_crossbar.entry_field[2][17]``), 338 endpoints
   * - clock tree, after its repair
     - setup 0.00 ps, hold 0.00 ps
     - setup 0.00 ps, hold 0.00 ps
   * - clock branches at SS against their targets
     - within 9 ps
     - within 9.8 ps (``interface_lane3`` 517.0 ps against 526.8 ps,
       ``interface_lane1`` 518.4 ps against 527.6 ps); at FF within 7.8 ps
   * - global route
     - 0 overflow, 820,740 um
     - 0 overflow, 911,586 um
   * - global route, before repair
     - setup -34.5 ps (TNS -2,225 ps)
     - setup -57.1 ps (``u_crossbar.s_started[3]``, TNS -2,442.7 ps),
       385 endpoints
   * - global route, after its setup repair
     - setup 0.00 ps
     - setup **-12.8 ps** (``u_crossbar.r_start_position[19]``, a read
       position of the join path), 227 endpoints, TNS -143.4 ps; hold repair
       still running

The crossbar's join paths, which missed by 72.4 ps at placement on
2f698c0, are off the worst paths at placement. Global route's setup
repair left -12.8 ps on a crossbar read position, where 6102a9c met, so the
join path still costs about 13 ps at global route; its hold repair was
still running when this record was written, and the top was not taken
further in this session: no detailed route, change pass, GDS,
sign-off or project check ran on it. Global route gives 11% more wire
than on 6102a9c, and its worst path before repair is a crossbar read path
(``s_started``), 22.6 ps worse than the worst on 6102a9c; neither was
traced further.
