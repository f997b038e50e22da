The top from the RTL of 00fc5a1, to global route
================================================

``make top-groute`` on the RTL of 00fc5a1 (the crossbar's joins against the
oldest included lane, starving lanes left out however many) with the flow of
ff0df2a and the partition of :doc:`signoff_19`, at 8 threads, from
synthesis. Both changes of ff0df2a are in this run: the stream inputs' first
flops on branches of their own, tuned earlier than the other registers, and
24 ps of hold margin in ``mend_hold`` on paths from those inputs.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 65,544 cells (59,253 without buffers and ties)
   * - placement, after repair
     - setup WNS -19.0 ps, TNS -76.0 ps at SS, on the lane chains' inputs
       ``u_laneK/scan_in[4]`` before the tree, as on :doc:`top_route_7`;
       ``core_clk`` +3.8 ps at ``u_crossbar.r_slip_position[6]``; hold
       -10.1 ps before the tree; 73,097 um2 (66%)
   * - clock tree, before its repair
     - setup -54.0 ps, hold -55.2 ps
   * - clock tree, after its repair
     - setup 0.00 ps, hold -27.2 ps on ``u_capture.cap_data[77]`` (the
       capture registers, now on the earlier stream branch); 73,631 um2
   * - global route, before repair
     - setup -43.8 ps (TNS -1,059 ps), worst ``u_crossbar.entry_field``,
       hold -28.2 ps
   * - global route, after repair
     - setup 0.00 ps, hold -28.1 ps (TNS -103 ps)
   * - ``mend_hold``
     - 26 hold cells on 26 pins, every endpoint reached; setup 0.00 ps,
       hold 0.00 ps with every endpoint at 12 ps or more, and 24 ps or
       more on paths from the stream inputs; the stream inputs' tightest
       setup +9.0 ps (``u_capture.skid_valid``) and +13.7 ps
       (``u_parser.pin_word[15]``)

The clock tree's set-up put the 197 first flops of ``cmd_valid``,
``cmd_data`` and ``cap_ready`` on two branches of their own, 66 sinks
nearest lane 1 and 131 nearest lane 2, at 548 to 551 ps at SS and 320 to 323
ps at FF in its placement estimate, against 582 to 596 and 342 to 355 ps for
the other registers' branches.

Global route ended with 0 overflow (16.56% of the resources used). The
stage's figures are estimates on global-route parasitics.

Detailed route and the change passes
------------------------------------

``make top-gds`` from the global-route database above, at 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - detailed route
     - 0 violations, 0 antenna violations, 667,686 um of wire, 1 h 27 min
       (peak 23.6 GB)
   * - first change pass, on its extraction, before its repair
     - setup -4.68 ps, hold -10.11 ps
   * - first change pass
     - 28 hold buffers, 10 slew buffers, 4 cells resized (42 cells, 49
       nets routed again); the route stopped once with DRT-1231 on
       ``net1799``, which the pass had not changed, and went through on the
       second attempt with that net torn up (0 violations, 39 min)
   * - second change pass, on its extraction, before its repair
     - setup and hold met in its reading
   * - second change pass
     - 1 hold buffer; route 0 violations
   * - third change pass, on the extraction with the cuts' resistance,
       before its edits
     - setup +2.1 ps at SS, hold +5.7 ps at FF, +9.3 ps at TT, +11.2 ps at
       SS

The third pass stopped twice in its first step (far clock sinks):
``u_capture.bank_enable[2]`` lies 91.6 um from the one leaf buffer of the
small registers branch near lane 3 (91 sinks), with no leaf of that branch,
nor of another registers branch, half as far. The pass now gives such a sink
a leaf buffer of its own (da0b244). On its third
start the new leaf buffer read hold at FF -0.8 ps on the pass's estimate
before the new net is routed. The pass then swapped 4 named clock cells and
38 data cells to SLVT (37 endpoints under its 20 ps setup target at first, 1
after) and one slow driver (``_066402_``, 216 ps after its swap), after
which the timer read setup at SS as -738.8 ps, the same kind of reading as
the -759.8 ps after the earlier layout's third pass (the README's
weaknesses).

Third pass's route, final stage and GDS
---------------------------------------

``make top-gds`` again from the second pass's database, at 8 threads (the
third pass's earlier start had been stopped during its route). The pass made
the same edits as above, then routed the two nets that its new leaf buffer
changed:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - third pass, route
     - 0 violations after five iterations (841 after the first), 0 antenna
       violations, 667,731 um of wire, 39 min (peak 27.3 GB)
   * - final stage, on the extraction with the cuts' resistance, SS and FF
       loaded
     - setup +13.6 ps at SS (``u_crossbar.available[3][1]`` to
       ``u_crossbar.available[1][3]``), hold +5.6 ps at FF
       (``u_crossbar.buffer_start[3][84]/SI``), no negative slack in any
       group
   * - GDS
     - ``build/cdr_top/final.gds`` written with the partitions' GDS merged

The -0.8 ps hold that the third pass read on its estimate of the unrouted
leaf net is not in the final stage's reading. Sign-off of this layout
(:doc:`signoff_21`) failed ``crossings`` on chain 20, which ended on the core
reset synchronizer's first stage.

Chain end pass
--------------

``make top-gds`` again, which ran the new chain end pass
(``flow/cdr_top/scan_end.tcl``) on the third pass's database, then the final
stage and the GDS, at 8 threads beside the partition's sign-off (6 jobs).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - chain end pass
     - chain 20 ended on ``u_core_reset.early_rst_n$_DFF_P_`` and now ends
       on ``u_crossbar.buffer_bits[3][43]``; chains 21 to 23 end on other
       flops, and chains 0 to 19 leave the partitions; 3 nets routed again,
       0 violations after five iterations (31 after the first), 0 antenna
       violations, 37 min (peak 25.7 GB)
   * - final stage, on the extraction with the cuts' resistance, SS and FF
       loaded
     - setup +13.6 ps at SS, hold +5.7 ps at FF
       (``u_crossbar.buffer_start[3][84]/SI``), no negative slack in any
       group
   * - GDS
     - written, partitions merged

The picture above is of this last database.

.. image:: cdr_top_final.png
   :alt: cdr_top of 00fc5a1 after its chain end pass: the four partitions along the south edge, the top's logic and capture RAMs in the north strip
