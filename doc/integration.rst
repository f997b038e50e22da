Integration notes
=================

The lane partition ``cdr_lane`` is hardened once and placed four times in
``cdr_top``, in a row along the south edge. Each copy takes its lane word
from the PHY that abuts it, and every other port faces the top's interface
registers just above it. These notes give what you need to place and time a
copy at the top.

Partition port budgets
----------------------

The partition's port budgets come from the top floorplan. Every input leaves
a top register beside the partition, and every output is captured by one.
Both count from the mean clock arrival at the partition's registers. The
top's interface registers branch at the trunk buffer that feeds the
partition's ``core_clk`` pin and are balanced to the partition's port
registers, so the two clocks differ only by the on-chip variation of their
private branches, about 300 ps each. That is 5% of each, taken as a 30 ps
clock offset. The figures below are for LVT cells at SS from the kit's
Liberty, with the 5% late derate where a delay is derated.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max (ps)
     - min (ps)
   * - ``lane_valid``, ``lane_data``
     - ``lane_clk``
     - input 430
     - input 0
   * - ``core_rst_n``, ``cfg_valid``, ``cfg_addr``, ``cfg_data``,
       ``stat_addr``, ``freq_word``
     - ``core_clk``
     - input 150
     - input 0
   * - ``stat_data``, ``perr_valid``, ``perr_value``, ``dec_*``
     - ``core_clk``
     - output 100
     - output -40
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - half the period
     - 0
   * - ``lane_rst_n``
     - asynchronous
     - 600 to the synchronizer's first stage
     -

The lane word keeps the top's own budget of 430 ps, because the PHY abuts the
partition and the top adds no wire. Its nets run from the die edge straight
into the partition, and the top keeps them free of buffers, since any buffer
would have to stand above the partition, 130 um away.

The budget counts from the lane clock's mean arrival at the partition's
registers, which the top cannot see through the partition's Liberty view.
Each view session therefore also writes that arrival, in ps, to
``cdr_lane_CORNER_lane_clock.txt`` beside the view, and the top's
constraints add it to the lane word's and the lane chain's input delays and
take it from the lane chain's output delays. With one view loaded, as in
sign-off, both bounds take that corner's arrival. A flow session with
several corners loaded can give a delay only one value: it takes the slow
corner's arrival for the maximum and the fast corner's for the minimum, so
that its hold figures on these ports at SS are early by the difference of
the two arrivals. Without the arrival the top times the lane word from the
clock pin, and every lane data input misses hold by about the partition's
lane clock insertion.

An input from the top arrives at most 30 ps (clock offset) + 89 ps (clock to
output of an SDFHx1 and a BUFx4 driving the wire, 85 ps at SS with the late
derate) + 5 ps (about 15 um of M4 or M5) after the mean, which is 124 ps. The
budget of 150 ps leaves 25 ps for a hold buffer that the top may insert. At
FF the same launch takes 42 ps, less the 30 ps offset, so the earliest
arrival is above 0 and the minimum is set to 0.

An output must reach the top register 29 ps (SDFHx1 setup at SS) + 30 ps
(clock offset) + 5 ps (wire) + 30 ps (one buffer) before the next edge, which
is 94 ps and is rounded to 100 ps. The top register's hold time at FF (at
most 8 ps) and its clock arriving up to 30 ps after the mean make the
minimum -40 ps, so the partition must hold an output for 40 ps after the
edge.

Each input has its first register next to its pin and each output leaves a
register through a buffer, so the partition spends little of the remaining
820 ps (inputs) or 870 ps (outputs) of the cycle. The rest is margin for the
top, whose own timing uses the partition's Liberty views below.

Partition views
---------------

The top reads an abstract LEF and one Liberty view per corner of the routed
partition (``make lane-views``, written to ``build/cdr_lane/views``). The
top's synthesis reads the placed partition's LEF and slow view
(``build/cdr_lane/views_place``), since it needs the ports alone. Each
view is written in an OpenROAD session with only its own corner loaded,
because with several corners loaded every view gets the slow
clock-to-output. The constraints are read without their driving cells
while the views are written, since ``write_timing_model`` would otherwise
count the driving cell into every arc.
