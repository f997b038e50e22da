Integration notes
=================

``cdr_top`` reaches chip integration as a hard block of 487.296 x 228.96 um.
The lane partition ``cdr_lane`` is hardened once and placed four times in it,
as ``u_lane0`` to ``u_lane3``, in a row flush with the south edge and
121.824 um apart. Each copy takes its lane word from the PHY that abuts it,
and every other partition port faces the top's interface registers just
above it. The command and capture streams, ``core_clk``, the core reset and
the scan ports are on the north edge. These notes describe the block as the
committed flow and constraints build it.

Pin map
-------

Every signal pin of both levels is an M5 rectangle 0.024 um wide and
0.384 um deep at the die edge, and no pin is on the west or east edge. The
positions below are pin centers in um from the lower left corner, as the
top's floorplan stage of 7a92b3e placed them on the current partition
abstract (111.456 x 130.95 um). They follow the partition's pins, so read
them again from the abstract after any change of the partition.

South edge of ``cdr_top``, lane K (K = 0 to 3), west to east:

.. list-table::
   :header-rows: 1

   * - ports
     - x for lane 0 (um)
   * - ``lane_rst_nK``
     - 46.476
   * - ``lane_validK``
     - 46.572
   * - ``lane_dataK[0]`` to ``lane_dataK[127]``
     - 46.716 to 60.348
   * - ``lane_clkK``
     - 60.924
   * - ``lane_dataK[128]`` to ``lane_dataK[255]``
     - 61.452 to 75.372

Lane K's pins lie 121.824 K um east of lane 0's, so lane 3 spans 411.948 to
440.844 um. Neighbouring pins are 0.096 or 0.144 um apart (two or three M5
tracks). Each of the 1,036 ports lies exactly on the matching pin of its
partition, on the same layer, so the two connect by abutment, and the top
draws no wire and puts no buffer on these nets.

North edge of ``cdr_top``, west to east:

.. list-table::
   :header-rows: 1

   * - x (um)
     - ports
   * - 107.580 to 113.340
     - ``scan_in[0]`` to ``scan_in[4]``, ``scan_out[0]`` to ``scan_out[4]``
   * - 146.892
     - ``core_rst_n``
   * - 153.420
     - ``scan_en``
   * - 159.900 to 179.388
     - ``scan_in[20]`` to ``scan_in[23]``
   * - 184.044, 184.812
     - ``cmd_valid``, ``cmd_ready``
   * - 185.628 to 228.348
     - ``cmd_data[0]`` to ``cmd_data[54]``
   * - 229.404 to 235.164
     - ``scan_in[5]`` to ``scan_in[9]``, ``scan_out[5]`` to ``scan_out[9]``
   * - 235.932 to 242.268
     - ``cmd_data[55]`` to ``cmd_data[63]``
   * - 243.660
     - ``core_clk``
   * - 245.052, 245.772
     - ``cap_valid``, ``cap_ready``
   * - 246.540 to 343.260
     - ``cap_data[0]`` to ``cap_data[127]``
   * - 347.436
     - ``scan_out[20]``
   * - 351.228 to 356.988
     - ``scan_in[10]`` to ``scan_in[14]``, ``scan_out[10]`` to ``scan_out[14]``
   * - 359.772 to 370.860
     - ``scan_out[21]`` to ``scan_out[23]``
   * - 473.052 to 478.812
     - ``scan_in[15]`` to ``scan_in[19]``, ``scan_out[15]`` to ``scan_out[19]``

Each partition's five chain ports stand straight above the partition's own
scan pins, 98 um of M5 away, and the other pins keep 0.5 um clear of them.
That is why ``cmd_data`` is split around chains 5 to 9 and the top's own
chain outputs around chains 10 to 14. Stream pins are 0.72 to 0.82 um apart.

The partition's own edges, in um from its lower left corner, are below. The
top adds 5.184 + 121.824 K to x for copy K.

.. list-table::
   :header-rows: 1

   * - edge
     - x (um)
     - ports
   * - south
     - 41.292, 41.388
     - ``lane_rst_n``, ``lane_valid``
   * - south
     - 41.532 to 55.164
     - ``lane_data[0]`` to ``lane_data[127]``
   * - south
     - 55.740
     - ``lane_clk``
   * - south
     - 56.268 to 70.188
     - ``lane_data[128]`` to ``lane_data[255]``
   * - north
     - 3.324 to 29.820
     - ``core_rst_n``, ``cfg_valid``, ``cfg_addr``, ``cfg_data``,
       ``stat_addr``
   * - north
     - 30.492 to 50.508
     - ``stat_data``
   * - north
     - 51.180 to 54.396
     - ``freq_word[0]`` to ``freq_word[5]``
   * - north
     - 55.740
     - ``core_clk``
   * - north
     - 57.036 to 73.020
     - ``freq_word[6]`` to ``freq_word[31]``
   * - north
     - 73.644 to 101.100
     - ``perr_valid``, ``perr_value``, ``dec_valid``, ``dec_count``,
       ``dec_bits``, ``dec_phase``, ``dec_slip``, ``dec_running``
   * - north
     - 101.772 to 108.156
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[4]``, ``scan_out[0]`` to
       ``scan_out[4]``

Within each bus the bits ascend from west to east. The supply pins are
described under Supply below.

Top port budgets
----------------

The top is timed at SS and FF with 30 ps of setup and 8 ps of hold
uncertainty on every clock, 5% early and late derates on cells and nets, and
10% on the capture SRAMs, which have a typical view only. In the functional
mode (``constraints/cdr_top_func.sdc``) ``core_clk`` has a period of
1,000 ps and each lane clock 1,066.3 ps (937.5 MHz + 300 ppm).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - counts from
     - max (ps)
     - min (ps)
   * - ``lane_validK``, ``lane_dataK``
     - ``lane_clkK``
     - the lane clock's edge at the port
     - input 430
     - input 0
   * - ``cmd_valid``, ``cmd_data``, ``cap_ready``
     - ``core_clk``
     - mean arrival
     - input 500
     - input -55
   * - ``cap_valid``, ``cap_data``, ``cmd_ready``
     - ``core_clk``
     - mean arrival
     - output 550
     - output 0
   * - ``scan_in`` and ``scan_out``, bits 5K to 5K + 3 and 20 to 23
     - ``core_clk``
     - mean arrival
     - 500
     - 0
   * - ``scan_in[5K+4]``, ``scan_out[5K+4]``
     - ``lane_clkK``
     - mean arrival, which is the edge at the port
     - 534
     - 0
   * - ``core_rst_n``
     - asynchronous
     - the port
     - 600 to the first stage of the top's reset synchronizer
     - no hold check
   * - ``lane_rst_nK``
     - asynchronous
     - the port
     - 600 to the partition's pin, and 600 more inside it to its
       synchronizer's first stage
     - no hold check
   * - ``scan_en``
     - none
     - held at 0
     -
     -

For an input, the maximum is the latest arrival after the reference edge that
the block accepts, and the minimum the earliest time at which the input may
change (a negative figure lies before the edge). For an output, the maximum
is what the chip may spend beyond the port, its register's setup included,
and the minimum is the hold that the chip's register may ask for.

The PHY launches its word on the lane clock that it hands over, so the lane
word counts from that clock's edge at the port, which lies on the partition's
``lane_clk`` pin (pin timing). Every other budget counts from the mean clock
arrival at the top's own registers. The SDC takes it from ``at_mean_arrival``
(``/opt/signoff/sdc.tcl``), which names the register nearest that mean as the
reference pin once the tree is built, and leaves the partitions' and SRAMs'
clock pins out of the mean. For ``core_clk`` that mean lies at about 550 ps
at SS and 325 ps at FF (see Clock arrival). The lane clocks reach no register
of the top's own, so their mean falls back to the edge at the port, and the
lane chains count from there as the lane word does.

The -55 ps minimum on the stream inputs is the 5% variation on about 545 ps
of clock path at each end that their first flops do not share with the
reference register (44 ps at FF), so that the top's hold repair puts that
delay on them. The lane chain's 534 ps is half of 1,066.3 ps rounded up.

In the shift mode (``constraints/cdr_top_shift.sdc``) all five clocks run at
10 ns and ``scan_en`` is held at 1. Every stream and ``core_clk`` chain port
has 5,000 ps in and out (minimum 0) from the mean ``core_clk`` arrival, and
each lane word and lane chain 5,000 ps from the mean arrival of its lane
clock, which is again the edge at the port. The resets are bounded as in the
functional mode.

Clock arrival
-------------

The figures in this section are estimates from the top's clock tree stage on
the flow of 7a92b3e, which HEAD keeps unchanged, on placement parasitics.
The top's figures are the late arrivals of the rising edge, with the 5%
derate, that the stage's ``cts_setup`` lines report once the branches are
tuned. The lane clocks' pin arrival comes from the stage's own timing
report. The partition's
figures come from the timing views of the routed partition of the run record
"Partition routed with the lane word timed from the pin" (flow 30da56e): the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``core_clk`` and
``lane_clk`` (earliest and latest register) and the lane clock's mean
register arrival in ``cdr_lane_CORNER_lane_clock.txt``. The routed, flat
figures follow the first table.

``core_clk`` enters at north center and runs down a balanced BUFx12 trunk to
a tap 3 um above each partition's pin. A second buffer beside each tap feeds
that partition's branches, which are delay chains tuned to the partitions'
register arrival.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at
     - SS (ps)
     - FF (ps)
   * - the port
     - 0
     - 0
   * - the ``core_clk`` pins of ``u_lane0`` to ``u_lane3``
     - 244.0, 243.7, 243.2, 242.9
     - 153.5, 153.2, 152.9, 152.6
   * - the partition's registers, from its pin (midpoint, earliest to
       latest)
     - 297.2 (258.9 to 335.5)
     - 185.8 (159.2 to 212.5)
   * - the registers of ``u_lane0`` to ``u_lane3``
     - 541.3, 540.9, 540.5, 540.1
     - 339.4, 339.1, 338.7, 338.4
   * - the interface registers above ``u_lane0`` to ``u_lane3`` (77, 78,
       77 and 150)
     - 539.5, 553.8, 561.0, 539.5
     - 316.4, 330.9, 331.7, 322.3
   * - the top's other registers nearest ``u_lane1`` (2,242) and
       ``u_lane2`` (3,073)
     - 548.2, 553.0
     - 322.7, 328.2
   * - the 632 flops behind the capture path gate
     - 545.2
     - 321.4
   * - capture SRAM banks 0 to 3
     - 547.6, 562.1, 554.3, 565.9
     - 316.8, 319.3, 312.9, 325.7
   * - mean of the top's 6,329 registers, weighted by sinks from the rows
       above
     - 550.1
     - 325.4

The trunk stays within the plan's 270 ps to the partition pins. The table
above is the clock tree stage's estimate for the flow of 7a92b3e. On the
routed levels of the RTL of 00fc5a1 (the partition as signed off, run record
"Partition sign-off on the RTL of 00fc5a1", and the top after its three
change passes and its chain end pass, run record "Top sign-off of the RTL of
00fc5a1 after the chain end pass"), ``make flat-checks`` measured, with the
extraction of both levels with the cuts' resistance:

.. list-table::
   :header-rows: 1

   * - ``core_clk``, flat, routed
     - SS (ps)
     - FF (ps)
   * - the top's 9,966 registers, earliest to latest (mean)
     - 520.4 to 600.4 (562.5)
     - 312.6 to 369.8 (343.1)
   * - the registers of ``u_lane0`` to ``u_lane3``, means
     - 538.0, 536.5, 542.5, 541.7
     - 339.6, 338.1, 342.9, 342.3
   * - all 29,406 registers: insertion and skew
     - 600.4 and 103.4
     - 369.8 and 58.2
   * - the interface registers above ``u_lane0`` to ``u_lane3``: means
     - 570.2, 574.0, 572.5, 557.4
     - 343.8, 347.6, 347.6, 343.1
   * - the port registers of ``u_lane0`` to ``u_lane3``: means
     - 530.4, 528.9, 534.9, 534.1
     - 341.2, 339.7, 344.6, 343.9
   * - interface registers, worst from their partition's port registers
     - 55.6, 59.0, 51.3, 34.9
     - 9.8, 13.3, 9.5, 9.9

At FF every target is met. At SS three are missed: the insertion (600.4 ps
against 595 ps), the skew (103.4 ps against 100 ps) and the interface
registers' offset (34.9 to 59.0 ps against 30 ps). The top's registers run
about 20 to 26 ps later than the partitions' at SS and match them at FF: the
clock tree stage tunes each branch on the mean of its SS and FF errors, and
the top's LVT branch and delay cells scale more between the corners than the
partition's tree. Sign-off's own clock check passes (port registers within
38.8 ps of the mean arrival at SS). A neighbour that times the boundary
should use these routed figures, not the estimates above.

Each lane clock has no tree at the top. Its port lies on the partition's pin,
and the partition's own tree drives its registers.

.. list-table::
   :header-rows: 1

   * - ``lane_clkK`` at
     - SS (ps)
     - FF (ps)
   * - the port
     - 0
     - 0
   * - the ``lane_clk`` pin of ``u_laneK`` (the constraints' BUFx4 driver,
       no wire)
     - 14.2
     - 6.6
   * - the partition's registers, from its pin (mean, earliest to latest)
     - 191.6 (178.8 to 208.9)
     - 114.7 (106.0 to 128.5)
   * - the registers of ``u_laneK``, from the port
     - 205.8
     - 121.3

The last row adds the two above it. The latest register, at 223.1 ps at SS,
and the spread of 30.1 ps lie within the lane clock's limits of 350 ps
insertion and 80 ps skew.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. The top's supply pins are its
M9 straps, 2 um wide and 228.96 um long, 81 of each rail, with ``VDD``
centered at x = 4 + 6 n um and ``VSS`` 3 um east of each. The abstract also
shows the ends of the lower straps that reach the outline (M1, M2 and M6 to
M8) as pin shapes on the same nets. The partition's supply pins are its 24
M6 straps of each rail, 0.544 um wide across its width, ``VSS`` centered at
y = 1.053 + 5.4 n um and ``VDD`` 0.64 um above each.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - width, spacing, pitch (um)
     - where
   * - both
     - M1, M2
     - 0.018 rails, pitch 0.54
     - on the rows
   * - both
     - M5
     - 0.12, 0.072, 5.4
     - over the rows, with a pair at each end of the short rows beside the
       partition's register files, and at a 2.7 pitch over the SRAMs
   * - ``cdr_lane``
     - M6
     - 0.544, 0.096, 5.4
     - the whole partition, as its pins
   * - ``cdr_top``
     - M6
     - 0.288, 0.096, 5.4
     - over the top's rows and the capture SRAMs
   * - ``cdr_top``
     - M7
     - 0.544, 1.0, 10.152
     - the whole outline, two pairs of the rails in each gap between the
       reserved bands, and four pairs over the partitions, 3.384 apart
   * - ``cdr_top``
     - M8
     - 2.0, 1.0, 6.0
     - over the top's rows and over each partition
   * - ``cdr_top``
     - M9
     - 2.0, 1.0, 6.0
     - the whole outline, as the top's pins

A third of the M7 tracks over the whole outline are reserved for the chip's
acquisition-memory buses. The top's floorplan draws them as 24 M7 blockages
of the full die height, 6.848 um wide, the first at x = 0 and one every
20.304 um, which is a sixth of the partition pitch, so that every partition
copy meets the M7 straps at the same places. The floorplan check on the top
placed with the flow of 7a92b3e reads 2,574 of 7,614 M7 tracks blocked
(33.8%). The top's M7 pairs sit in the gaps, ``VSS`` centered 7.448 um and
17.6 um east of each band's west edge and ``VDD`` 1.544 um east of each
(over the partitions also at 10.832 and 14.216 um). The abstract LEF blocks
every other layer that the top occupies over the whole outline, and on M7
it blocks the gaps alone, so the bands are open there. The top's DEF
(``build/cdr_top/final.def``) holds them as M7 routing blockages.

The top expects its supply from bumps on M9, as the specification derives
them in its Power section: a 12 x 6 array at a 40 um pitch with 20 um pads,
centered on the die (the first center at x = 23.648 um, y = 14.48 um), with
``VDD`` and ``VSS`` alternating in both directions and ``VDD`` at the
south-west corner. The top's sign-off feeds each bump as seven points on
every M9 strap of its rail under the pad, 840 points a rail, which
``scripts/feed_points.py`` writes into ``signoff/cdr_top.sources.toml`` from
the top's grid. If the chip's bumps have another pitch or pad, write them
again with the script and run the top's IR check again. The partition's own
check is fed where the top's M7 straps cross its M6 pins, 528 points on
``VDD`` and 552 on ``VSS``, the same in every copy
(``scripts/partition_feed_points.py``).

The static IR drop of 2% per rail is shared between the levels, since their
drops add:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - latest figure
     - from
   * - ``cdr_lane``
     - 0.7%
     - 0.66% ``VDD``, 0.59% ``VSS``
     - sign-off ``ir`` alone on the routed partition, fed by four M7 pairs a
       band period (run records "Four M7 pairs over the partitions" and,
       after the hold trim, "Partition sign-off after the hold trim")
   * - ``cdr_top``
     - 1.3%
     - 0.76% ``VDD``, 0.95% ``VSS``
     - sign-off ``ir`` on the routed top, fed at 840 points a rail (run
       records "Top sign-off of the layout against the signed-off
       partition" and, 0.77% and 0.95%, "Top sign-off of the layout against
       the earlier partition abstract")

Scan
----

The block has 24 chains, all stitched by location after placement. Chains
never mix clocks and never end on a synchronizer's first stage. The lengths
below were counted by tracing each chain from its ``scan_in`` port to its
``scan_out`` port in the placed partition and the placed top of the current
flow, and they agree with the placement stage's own log.

.. list-table::
   :header-rows: 1

   * - ports (K = 0 to 3)
     - clock
     - level
     - flops
   * - ``scan_in[5K]``, ``scan_out[5K]``
     - ``core_clk``
     - ``u_laneK``, chain 0
     - 1,214
   * - ``scan_in[5K+1]``, ``scan_out[5K+1]``
     - ``core_clk``
     - ``u_laneK``, chain 1
     - 1,214
   * - ``scan_in[5K+2]``, ``scan_out[5K+2]``
     - ``core_clk``
     - ``u_laneK``, chain 2
     - 1,214
   * - ``scan_in[5K+3]``, ``scan_out[5K+3]``
     - ``core_clk``
     - ``u_laneK``, chain 3
     - 1,211
   * - ``scan_in[5K+4]``, ``scan_out[5K+4]``
     - ``lane_clkK``
     - ``u_laneK``, chain 4
     - 306
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``core_clk``
     - ``cdr_top``
     - 1,583
   * - ``scan_in[21]``, ``scan_out[21]``
     - ``core_clk``
     - ``cdr_top``
     - 1,583
   * - ``scan_in[22]``, ``scan_out[22]``
     - ``core_clk``
     - ``cdr_top``
     - 1,583
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``core_clk``
     - ``cdr_top``
     - 1,580

A partition's chains cross the top without a flop of the top's, and each
leaves through a BUFx4 at its ``scan_out`` port. The longest chain has 1,583
flops, so a load takes 1,583 shift cycles, 15.83 us at 100 MHz.

``scan_en`` is the only test control. It drives every scan flop's SE pin and
the SE pin of every clock gate, so all gates are open while it is 1. The
functional constraints hold it at 0 and the shift constraints at 1. The
placement and clock tree stages free it (a false path from the port) so that
its net is buffered, and sign-off checks it as an inserted enable held at 0.
Neither mode times a change of ``scan_en``, so change it only while the
clocks are stopped. Shift runs with all five clock pins at 100 MHz, the lane
clocks included, and capture cycles are timed by the functional mode.

Resets
------

Every flop resets synchronously. Each domain has its own asynchronous,
active-low reset, which a ``reset_sync`` (two flops on the domain's clock)
releases.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizer
     - what is reset
     - what keeps running
   * - ``core_rst_n``
     - ``u_core_reset`` in the top and one register after it for the top's
       logic, then one register beside each partition (``u_portK``) and one
       at the partition's ``core_rst_n`` pin
     - all ``core_clk`` logic: registers to their defaults, the capture ring
       to idle, the integrator to ``FREQ_INIT``, the crossbar empty, each
       lane's core side
     - each lane's write side, which sees the core's request, empties its
       buffer and waits
   * - ``lane_rst_nK``
     - ``u_lane_reset`` in partition K, on ``lane_clkK``
     - lane K's write side: the input valid register, write pointer,
       acknowledge and overflow flag
     - the core side of lane K halts and empties the buffer, the crossbar
       leaves lane K out until it refills, and the other lanes run on

The partitions see the core reset two cycles after the top's own logic, and
the top ignores a partition's ``perr_valid``, ``dec_valid`` and
``dec_running`` until the reset has reached that partition's port registers.
Every clock gate opens for the reset of its domain, so the reset reaches the
flops behind a closed gate.

What the neighbours must do:

* Keep the domain's clock running while its reset is low, and hold the reset
  low for at least one full period of that clock so that the synchronizer's
  first stage samples it. A shorter pulse may be missed.
* Drive each reset free of glitches, since any low pulse is a reset. It may
  come from any clock or none.
* Expect ``cmd_ready`` and ``cap_valid`` to fall within three cycles of
  ``core_rst_n`` falling, because the reset passes the top's two-flop
  synchronizer, and to stay 0 until the reset has passed it again. A command
  accepted before ``cmd_ready`` falls is lost with the reset. A command
  presented in the first cycle after the release of a reset of two cycles or
  more waits and is accepted in the fourth.
* Expect lane K's words to be dropped while ``lane_rst_nK`` is low and for
  about six cycles of each clock after its release, while the buffer's reset
  handshake runs. Words sampled at the first two ``lane_clkK`` edges after
  ``lane_rst_nK`` falls may still be written and processed, because the reset
  passes the partition's two-flop synchronizer. A lane whose clock is stopped never completes the
  handshake, so its ``dec_running`` stays low.

Either reset may be asserted alone, at any time and for any length from one
cycle.

The interface description gives the behaviour seen at the ports during and
after each reset, in its section on requests that meet.

What the block needs from its neighbours
----------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - what the block assumes
     - set in
   * - PHY K
     - abuts the south edge under ``u_laneK``, with its ``lane_clkK``,
       ``lane_rst_nK``, ``lane_validK`` and ``lane_dataK`` pins on the top's
       at y = 0 on M5, and drives the partition's input pins directly
     - ``flow/cdr_top/floorplan.tcl``
   * - lane word
     - launched on ``lane_clkK``, valid at most 430 ps after its edge at the
       pin and not changing before that edge
     - both levels' functional SDC
   * - input drivers
     - a ``BUFx4_ASAP7_75t_R`` on every input, clocks included, in both
       modes
     - ``set_driving_cell`` in every SDC
   * - output loads
     - 10 fF on every output, in both modes
     - ``set_load`` in every SDC
   * - ``core_clk``
     - 1.0 GHz from the chip's acquisition PLL into the north center pin.
       The chip's registers on the streams are clocked near the block's mean
       arrival (about 550 ps at SS and 325 ps at FF), because the stream
       budgets count from it
     - ``constraints/cdr_top_func.sdc``
   * - lane clocks
     - 937.5 MHz ± 300 ppm from each PHY, asynchronous to ``core_clk`` and
       to one another, timed at 1,066.3 ps
     - ``constraints/cdr_top_func.sdc``
   * - clock jitter
     - within the 30 ps of setup and 8 ps of hold uncertainty that the
       constraints put on every clock, which is all that they allow for it
     - every SDC
   * - scan shift
     - all five clock pins at 100 MHz and ``scan_en`` at 1
     - ``constraints/cdr_top_shift.sdc``
   * - keep-out
     - the chip routes over the block only in the M7 bands. M1 to M7 carry
       the block's signals and M8 and M9 its supply mesh
     - ``flow/cdr_top/floorplan.tcl``, ``flow/cdr_top/pdn.tcl``
   * - M7 bands
     - 24 bands of 6.848 um every 20.304 um from x = 0, over the full
       height, free for the chip's buses
     - ``flow/cdr_top/floorplan.tcl``
   * - bumps
     - a 12 x 6 array on M9 at a 40 um pitch with 20 um pads, ``VDD`` and
       ``VSS`` alternating
     - ``signoff/cdr_top.sources.toml``
   * - resets
     - as in Resets above
     - the RTL

Partition port budgets
----------------------

The partition's port budgets come from the top floorplan. The lane side
faces the PHY that abuts the partition, and its budgets count from the lane
clock's edge at the partition's ``lane_clk`` pin (pin timing). Every other
port faces one of the top's interface registers beside the partition, and
its budget counts from the mean ``core_clk`` arrival at the partition's
registers. The figures below are for LVT cells from the kit's Liberty, with
the 5% late derate where a delay is derated.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max (ps)
     - min (ps)
   * - ``lane_valid``, ``lane_data``
     - ``lane_clk``, from its pin
     - input 430
     - input 0
   * - ``scan_in[4]``
     - ``lane_clk``, from its pin
     - input 534 (half the period, rounded up)
     - input 0
   * - ``scan_out[4]``
     - ``lane_clk``, from its pin
     - output 634
     - output 0
   * - ``core_rst_n``, ``cfg_valid``, ``cfg_addr``, ``cfg_data``,
       ``stat_addr``, ``freq_word``
     - ``core_clk``
     - input 200
     - input -30
   * - ``stat_data``, ``perr_valid``, ``perr_value``, ``dec_*``
     - ``core_clk``
     - output 145
     - output -100
   * - ``scan_in[0]`` to ``scan_in[3]``, ``scan_out[0]`` to ``scan_out[3]``
     - ``core_clk``
     - 500, half the period
     - 0
   * - ``lane_rst_n``
     - asynchronous
     - 600 to the synchronizer's first stage
     -

The PHY launches its word on the lane clock that it hands over, so the lane
word and the lane chain count from that clock's edge at the ``lane_clk``
pin. The word keeps the top's own budget of 430 ps at both levels, with no
partition arrival added, because the PHY abuts the partition and the top
adds no wire. Its nets run from the die edge straight into the partition,
and the top keeps them free of buffers, since any buffer would have to
stand above the partition, 130 um away.

The word reaches the pins before the lane clock has passed through the
partition's own tree, so its hold is met inside the partition. The
partition's hold repair puts delay on every bit of the word near its pins,
against the insertion of its own lane tree, and the top has no hold work on
these ports. The lane chain's output is different, because its path holds
the lane tree: it leaves the partition with the tree's insertion spent, so
its budget gives the top 100 ps beyond the top's own half period for the
98 um of M5 to its port on the north edge and the buffer there. The view
sessions still write the lane clock's mean arrival at the registers to
``cdr_lane_CORNER_lane_clock.txt`` beside each view, a record that the
clock arrival table above uses and no constraint reads.

On the ``core_clk`` side, the top's interface registers hang on a branch
from a buffer beside the tap that drives the partition's ``core_clk`` pin,
on the same trunk net. The clock tree stage tunes that branch to the
partition's mean register arrival (the pin arrival plus the insertion in the
partition's view), and the flat check holds the interface registers within
30 ps of the partition's port registers. The two private branches are about
300 ps each, and their 5% variation, late on one and early on the other,
adds about 30 ps. The budgets count from the mean arrival of all the
partition's registers, and its port registers may sit up to 20 ps from that
mean. An interface register's clock can therefore be about 81 ps from the
mean at SS, and about 69 ps at FF, where the branches are faster.

An input from the top arrives at most 81 ps (clock offset) + 89 ps (clock
to output of an SDFHx1 and a BUFx4 driving the wire, 85 ps at SS and 89 ps
with the late derate) + 5 ps (about 15 um of M4 or M5) after the mean,
which is 175 ps. The budget of 200 ps leaves 25 ps for a hold buffer that
the top may insert. At FF the same launch takes 42 ps against up to 69 ps
of offset, so an input can arrive 27 ps before the mean, and the minimum is
set to -30 ps.

An output must reach the top register 29 ps (SDFHx1 setup at SS) + 81 ps
(clock offset) + 5 ps (wire) + 30 ps (one buffer) before the next edge,
which sets the maximum at 145 ps. The top register's clock can arrive up to
81 ps after the mean at SS (69 ps at FF). With the 8 ps hold uncertainty
and the register's hold time (at most 8 ps in the kit's Liberty) that comes
to about 97 ps, so the minimum is -100 ps and the partition must hold an
output for 100 ps after the edge.

Each input has its first register next to its pin and each output leaves a
register through a buffer. The partition therefore spends little of what
remains of the cycle after the 30 ps setup uncertainty and the budget, which
is 770 ps for inputs and 825 ps for outputs. The rest is margin for the top,
whose own timing uses the partition's Liberty views below.

Partition views
---------------

The top reads an abstract LEF and one Liberty view per corner of the routed
partition (``make lane-views``, written to ``build/cdr_lane/views``), as
released under ``partition/cdr_lane`` (``make lane-release`` copies them),
so that the top's layout starts from a clean checkout without waiting for
the partition's. The partition's sign-off (``rebuilt``) fails unless every
released view equals the view of the partition as built. The top's synthesis reads the released LEF and
slow view, of which it needs the ports alone. Each
view is written in an OpenROAD session with only its own corner loaded,
because with several corners loaded every view gets the slow
clock-to-output. The constraints are read without their driving cells
while the views are written, since ``write_timing_model`` would otherwise
count the driving cell into every arc. The top's clock tree stage reads the
partition's ``core_clk`` insertion from the slow and fast views. Every top
stage after synthesis lists the three timing views among its inputs
(``TOP_LIBRARIES`` in the Makefile), so a partition with new timing redoes
the top's layout from its floorplan.

Hand-off views
--------------

``make views`` writes the views of each level into ``build/views/LEVEL``
(``cdr_lane`` and ``cdr_top``), each with a stamp of its own in the level's
build folder and a log ``build/LEVEL/handoff_VIEW.log``. It needs the routed
levels (``lane-final``, ``top-final``), their GDS and the partition's views.
``make views-lane`` and ``make views-top`` build one level each. The
views of both levels were last built on the RTL of 00fc5a1: the
partition's from its signed-off layout, the top's from its routed layout
after its chain end pass with that partition, which reads SIGNOFF OPEN and
is not signed off (see the README).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``LEVEL.gds``
     - a copy of ``build/LEVEL/final.gds``, which ``flow/gds.sh`` merges
       from the routed DEF and the kit's cell layouts. The top's includes the
       partition's GDS. The SRAM macros have abstracts only, so their cells
       are empty
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database,
       with the M7 blockage then cut back to the gaps between the reserved
       bands (``flow/handoff_views.tcl``)
   * - netlist
     - ``LEVEL.v``
     - a copy of the final Verilog netlist, without the cells that have no
       signal pins (taps and fillers)
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` in a session with that corner alone, the
       functional SDC read without ``set_driving_cell``, clocks propagated
       and the extracted SPEF. The top's view reads the partition's view of
       the same corner
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - copies of the level's extracted SPEF, since ASAP7 has one set of
       extraction rules
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``write_sdc`` after the SPEF of all three corners and the mode's SDC
       are read with clocks propagated, so that each mean-arrival budget
       names its reference register's clock pin and the file needs no
       sign-off script

To place the top in the chip, use ``cdr_top.lef`` with ``cdr_top_CORNER.lib``
and ``cdr_top.gds``. To time the top with its partitions as views, as the
top's own stages and sign-off do, read the kit's Liberty and
``fakeram_256x128.lib`` for the corner with ``cdr_lane_CORNER.lib``, then
``cdr_top.v``, ``link_design cdr_top``, ``cdr_top_CORNER.spef`` and
``cdr_top_MODE.sdc``, and propagate the clocks.

To time it flat, read the kit's Liberty and both SRAM views but not the
partition's view, so that ``cdr_lane`` links to its netlist, then one SPEF
for the top and one for each partition copy::

    read_verilog build/views/cdr_lane/cdr_lane.v
    read_verilog build/views/cdr_top/cdr_top.v
    link_design cdr_top
    read_spef build/views/cdr_top/cdr_top_slow.spef
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
      read_spef -path $lane build/views/cdr_lane/cdr_lane_slow.spef
    }
    read_sdc build/views/cdr_top/cdr_top_func.sdc
    set_propagated_clock [all_clocks]

The top's constraints see each partition as a view, so add the partition's
own exceptions to each copy: the 10% derate on ``fakeregfile_64x64``, and on
the first stage of every synchronizer (``u_laneK/*stage1*/D``) a 600 ps
``set_max_delay -ignore_clock_latency`` from each clock with no hold check.
``scripts/flat_run.py`` (``make flat-checks``) does all of this from the
routed databases. It reads the committed SDC, whose mean arrival then takes
in the partitions' registers too, so its stream budgets count from the flat
mean rather than from the top's own registers.
