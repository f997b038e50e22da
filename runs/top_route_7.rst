The top from the RTL of 18ea470, to global route
=================================================

``make top-groute`` on the RTL of 18ea470 (the top's reset one flop after
its synchronizer, :doc:`signoff_20`) with the flow of 3709e47 and the
partition of :doc:`signoff_19`, at 8 threads, from synthesis, started at
about 03:20.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 66,325 cells
   * - scan
     - 9,954 flops swapped for scan flops; four top chains of 2,487 to
       2,489 flops
   * - placement, after repair
     - setup WNS -19.0 ps, TNS -81.5 ps at SS, on the lane chains' inputs
       ``u_laneK/scan_in[4]`` before the tree, as on :doc:`rtl_mends_1`;
       ``core_clk`` -1.8 ps at ``u_crossbar.r_bits_position[13]`` and
       ``r_start_position[13]``;
       hold -10.1 ps before the tree; 73,153 um2 (66%)
   * - clock tree, after its repair
     - setup 0.00 ps, hold -14.3 ps (TNS -337 ps) before the global-route
       repair; 73,676 um2
   * - global route, before repair
     - setup -54.0 ps (TNS -1,669 ps), hold -21.8 ps
   * - global route, after repair
     - setup 0.00 ps, hold -25.3 ps (TNS -780 ps)
   * - ``mend_hold``
     - 82 hold cells; setup 0.00 ps, hold -15.0 ps (TNS -42.1 ps), worst
       ``u_capture.reply_sent``, then ``u_parser.pin_word`` at -6.9 ps and
       more

Global route ended with 0 overflow (17.88% of the resources used). The
stream input registers that ``mend_hold`` could not reach, for want of setup
slack on their load pins, are the same kind as on :doc:`top_route_6`: 45
``u_parser.pin_word`` bits, ``pin_valid``, and ``u_capture``'s capture
registers and ``reply_sent``, all on paths from the stream inputs, whose
hold at sign-off counts from a register nearer the mean arrival than the
flow's sessions choose (:doc:`signoff_20`). The stage's figures are
estimates on global-route parasitics.

The detailed route has not started; the next change to the flow is meant
to come before it (the README's open work).
