Hold trim with its own check
============================

The hold trim pass on the routed partition (:doc:`lane_trim_1`) wrote its
database without judging it, so a result over the channel's 45% or under the
repair's hold margin would have passed the stage and failed only at the
final stage or at sign-off. ``make lane-trim`` now writes the pass's result
as ``trim/trimmed.odb`` with the list of endpoints whose paths the pass
changed, and hands it on as ``trim/eco.odb`` only after
``flow/cdr_lane/trim_check.tcl`` and the floorplan check pass on it. The
check extracts the trimmed layout again and reads, one corner a session:

* setup at SS over the partition, floor 0,
* hold at SS and at FF over the partition, floor 0 (the constraints carry
  the specification's 8 ps hold uncertainty),
* hold on every endpoint of a removed or resized buffer's path, floor 12 ps,
  the margin that the clock tree stage's hold repair aims at,
* the router's and the antenna checker's last counts in the pass's log,
  each 0.

Run in the clean-checkout build of 94bfd1f, 8 threads, on the partition
rebuilt from the RTL. The pass took the same decisions as in
:doc:`lane_trim_1`::

    trim: before: setup at SS 0.4 ps, hold at FF 7.3 ps
    trim: channel 48.1% full before
    trim: 104 hold buffers to take out
    trim: 288 hold buffers made smaller
    trim: channel 44.5% full after
    trim_check: pass: setup at SS 0.6 ps, floor 0
    trim_check: pass: hold at slow 22.3 ps, floor 0
    trim_check: pass: hold at slow on 372 changed endpoints 50.2 ps (u_datapath.u_decision_slots.samples_2[148]$_DFF_P_/SI), floor 12.0
    trim_check: pass: hold at fast 7.3 ps, floor 0
    trim_check: pass: hold at fast on 372 changed endpoints 13.6 ps (u_input.word_data[48]$_DFF_P_/D), floor 12.0
    trim_check: pass: routing violations 0
    trim_check: pass: antenna pin violations 0
    check_floorplan: all targets met

The worst changed endpoint at FF is the register of ``lane_data[48]``, at
the 13.6 ps that :doc:`lane_trim_1` read on the final stage's extraction.

``make test-trim-check`` feeds the check three bad inputs, and each fails
on the item that it plants (3 minutes)::

    trim_overdone: 2111 hold buffers taken out
    trim_check: FAIL: hold at slow -155.9 ps, floor 0
    trim_check: FAIL: hold at slow on 372 changed endpoints -155.9 ps (u_input.word_data[136]$_DFF_P_/D), floor 12.0
    FAIL channel density: 48.1%, limit 45%
    trim_check: FAIL: routing violations 3
    test-trim-check: all three bad inputs were caught

The first input is the trimmed layout with every remaining hold buffer
taken out and its load joined to its input net, the second the change
stage's layout before the pass, and the third the pass's log with its last
routing count set to 3. The check does not judge the pass's own 20 ps
target, which the trimmed bits miss (:doc:`lane_trim_1`), and it reads the
flow's extraction, which gives the cuts no resistance.
