Change on the routed partition
============================================

This trial ran ``flow/eco.tcl`` (with the top's hook ``flow/cdr_top/eco.tcl``
for its tie cells) on the routed partition of :doc:`lane_route_3`, at
8 threads, to mend the misses that the routed database shows and the earlier
stages only estimate.

Its first attempt counted a port as bare when any load was not a ``BUF*``
cell, so it took the 108 ports that hold buffers (``HB3xp67``) serve and
buffered them again; it was stopped, and hold buffers now count as buffers.
Its second attempt found what sign-off's electrical check had found::

    eco: 2 port buffers
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    [INFO RSZ-0098] No setup violations found
    eco: 14 new or changed cells
    eco: 9 wires removed for rerouting

Global route in incremental mode, started in a fresh session on the routed
database, routed every net again, and the detailed router then took guides
for all of them (528,715) and assigned tracks to all of them against the
wires already there::

    [INFO DRT-0157] Number of guides:     528715
        Completing 50% with 827191 violations.

The run was stopped at that point, and its database was not written. The
partition's sign-off figures therefore come from the routed database
without the change. A trial of the same script on the first routed top (the
floorplan of b45afca) ran its edits and repairs as far as hold repair: 15
port buffers, 24 tie cells in place of one tie net across the die, 33 slew
buffers and 179 hold buffers. It was stopped there to free memory, after
the kernel had stopped the top's detailed router for lack of it, with both
trials and a sign-off run beside that router; the top's router was started
again alone.

Next: hand the detailed router only the nets of new and changed cells, or
remove every wire and route again from the guides.

A third attempt, in a scratch folder on the routed partition of
:doc:`lane_route_4`, cleared the guides of every net that kept its wire
after the incremental global route, so that the router took guides for only
the 53 nets without one (541 guides). Its first pass still read 850,291
violations by 30%, with markers of 18 by 36 nm on M3 on nets that the
change had not touched (``net138``, ``_00521_``), so the router finds its
own earlier wires in violation when it reads them back in a new session,
although sign-off's DRC passes them. That attempt was stopped as well. The
next trial is to route the changed nets in the session that routed the
level, or to remove every wire and route again from the guides.

Cause and fix
-------------

Two diagnostic sessions on the routed partition of :doc:`lane_route_4`, each
stopped after the first part of the router's first pass, found the cause.
Read back and routed again with no change, the database showed 68
violations by 30%. Extracted first in the same session (``extract_parasitics``),
it showed 852,094, with the same markers of 18 by 36 nm at the ends of
wires. The extractor rewrites the encoding of every wire in the database,
and the router then reads those wires as broken.

Extraction now runs in a session of its own (``flow/extract.tcl``, which
writes ``route.spef`` and no database), and the change stage reads that
SPEF for both corners. On the same routed partition::

    eco: 0 port buffers
    [INFO RSZ-0034] Found 12 slew violations.
    [INFO RSZ-0038] Inserted 11 buffers in 12 nets.
    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-0098] No setup violations found
    eco: 15 new or changed cells
    eco: 16 wires removed for rerouting
    [INFO DRT-0199]   Number of violations = 352.    (first pass)
    [INFO DRT-0199]   Number of violations = 0.      (fifth pass)

The route took 20 minutes at 8 threads, against 48 for the first route.
Extracted again and timed at SS with OpenSTA, the changed database had no
slew or capacitance violation, and setup and hold slack were not negative.
It was not streamed or judged by sign-off, since it was a trial on a copy.

The stage is ``make top-eco`` at the top, between detailed routing and the
final stage. The partition has no such stage yet, since a change to its
views would lay the top out again.
