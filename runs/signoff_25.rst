Top sign-off of the RTL of 6102a9c, partial
===========================================

``signoff run signoff/cdr_top.toml -j 4 --out build/signoff/cdr_top`` on
the top of :doc:`top_route_9`, started at 23:36 right after its GDS, with
the partition of :doc:`signoff_24`. The flat clock script and then flat
timing and the Gray pointer script ran beside it, one session at a time,
under a watch that would have stopped them with less than 6 GB free.

The session ended before the run did. At 00:18, after 2,160 s, these
groups had reported:

* PASS: lock, size, placement, structure, design, equiv, grid, crossings,
  macros, bench, power, slack (36 of 36), corners, coverage, lvs, ir,
  exceptions, clocks (10 of 10), constrained, sdc.
* OPEN: ``parasitics`` (0 of 3, the 1,036 abutted nets) and
  ``electrical`` (12 of 13, ``port_buffers`` on the 1,032 abutted inputs),
  each on its 'tool:' row, read as on :doc:`signoff_23`.
* Not reported when the session ended: routing, drc, mutants, gatesim,
  levels, goals, faults, record. The run's verdict is not known, so this
  layout is not signed off.

``crossings`` passes with chain 20 ending on ``u_crossbar.buffer_bits[3][54]``
after the chain end pass. ``slack`` and ``clocks`` pass, the groups that the
flat clock miss of :doc:`signoff_23` had stood beside.
