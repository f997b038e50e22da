Nyasa-CDR specification
=======================

Nyasa-CDR is a four-lane clock and data recovery (CDR) emulation and deskew
engine for the acquisition ASIC of a serial-data oscilloscope. Each lane takes
32 eight-bit samples per lane clock from its digitizer link PHY, recovers the
data clock of the device under test and decides up to ``DECISION_SLOTS`` unit
intervals (UI) per word. The top shares one frequency integrator between the
four loops, maps and deskews the lanes, triggers on a multi-lane pattern, and
keeps the last 1,024 cycles of aligned bits and phase in a capture ring that
you read out on a 128-bit stream. The block is built in ASAP7 for a 1.0 GHz
core clock.

This document is the specification. The ports, registers, packets and the
behaviour seen at them are in the interface description, and the findings of
the design review with their covering tests are in the review table.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - instances
     - planned cells
   * - ``cdr_lane``
     - one lane, hardened once
     - ``u_lane0`` to ``u_lane3``
     - 26,000
   * - ``cdr_top``
     - shared loop, crossbar, trigger, capture ring
     - one
     - 15,000 of its own

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - period timed
     - source
   * - ``core_clk``
     - both
     - 1.000 ns
     - acquisition PLL, north center of the top
   * - ``lane_clk0`` to ``lane_clk3``
     - top
     - 1.0663 ns (937.5 MHz + 300 ppm)
     - the lane's PHY, south edge under its partition
   * - ``lane_clk``
     - ``cdr_lane``
     - 1.0663 ns
     - its PHY

There are two modes. In ``func`` the clocks run as above. In ``shift`` all
five clock pins run at 10 ns and ``scan_en`` is 1. The lane clocks are
asynchronous to ``core_clk`` and to one another.

``DECISION_SLOTS`` in ``cdr_pkg`` sets the number of decision slots per lane
word. It may be 9 to 12 and is 10. One slot carries one UI per word, so a lane
is rated at ``DECISION_SLOTS`` x 0.9372 Gb/s, which is the slot count times
the slowest lane clock (937.5 MHz - 300 ppm). At ten slots the rating is
9.37 Gb/s.

Number formats
--------------

All lane arithmetic is in two's complement. A sample is unsigned, 0 to 255.

.. list-table::
   :header-rows: 1

   * - quantity
     - symbol
     - format
   * - accumulator, position of the next center in samples from sample 0 of
       the word
     - A
     - signed, 32 bits, 24 fraction bits
   * - UI period in samples (``freq_word``)
     - P
     - unsigned, 32 bits, 24 fraction bits
   * - crossing time, in 1/16 sample from sample 0
     - T
     - signed, 10 bits
   * - center or edge position truncated to 1/16 sample, floor(16 x)
     - G
     - signed, 12 bits
   * - mean phase error in 1/256 sample (``perr_value``)
     - M
     - signed, 16 bits
   * - frequency integrator
     - F
     - unsigned, 36 bits, 28 fraction bits; P = F >> 4

Lane datapath
-------------

The lane datapath is defined word by word below. Every rule is exact integer
arithmetic, and the Python reference model under ``model/`` follows it bit for
bit. In the rules, ``s[i]`` for i = 0 to 31 are the samples of the current word
(``lane_data[8i+7:8i]``, sample 0 earliest), and ``s[-4]`` to ``s[-1]`` are
samples 28 to 31 of the previous word. They are held from the last word that
the datapath processed, and are 0 after a core reset and while the elastic
buffer is halted.

Crossing detection
~~~~~~~~~~~~~~~~~~

With the threshold ``thr`` (lane register ``THRESHOLD``), a sample is high if
``s[i] >= thr``. A crossing lies in interval i (i = 0 to 31) when ``s[i-1]``
and ``s[i]`` differ in level. Its time is interpolated to 1/16 sample:

* num = \|thr - s[i-1]\|, den = \|s[i] - s[i-1]\|, both 0 to 255, den > 0;
* q = min(15, floor(16 num / den));
* T = 16 (i - 1) + q, from -16 to 495.

The word has C crossings (0 to 32).

Centers and the accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accumulator A holds the position of the word's first center. The centers
of the word are the grid points g(j) = A + j P. The word holds ``count``
centers below 31.0, the smallest k >= 0 with A + k P >= 31. The lane decides
n = min(count, ``DECISION_SLOTS``) of them, the centers g(0) to g(n-1).

Every step of a word (its centers, decisions and edges G(j)) uses the P
with which the word is stepped. When the word is stepped, the accumulator
takes

* S(k) = A + k P - 32 + corr, for k = n to ``DECISION_SLOTS`` + 2;
* k* = the smallest such k with S(k) >= -4, or ``DECISION_SLOTS`` + 2 if none;
* A becomes S(k*), and the word has k* - n slips.

corr is the proportional correction that arrives in that cycle (0 if none).
In a cycle with a correction and no word, A becomes A + corr.

A word with more centers than slots therefore carries its remaining centers
into the next word, whose first center then lies below -1. Centers down to
-4.0 can be decided, because four samples of the previous word are held. A UI
is dropped (a slip) only when a carried center would lie below -4.0. A lane
that receives up to ``DECISION_SLOTS`` x 0.9372 Gb/s never slips, even when
jitter moves one center across a word boundary, because one extra center is
carried with at least 3 samples of margin.

The window for decided centers is thus [-4, 31). The lower edge at -4 is
reached only by carried centers. In steady state at the rating the first
center lies in about [-1.1, P - 1).

Decisions
~~~~~~~~~

For a center x = g(j), let xi = max(-4, floor(x)) and f = floor(16 (x - xi))
limited to 15. The center amplitude, in 1/16 of a sample step, is

    amp = 16 s[xi] + f (s[xi + 1] - s[xi])

and the decided bit is 1 if amp >= 16 thr. Bit j of ``dec_bits`` is the
decision for g(j), so bit 0 is the earliest. ``dec_phase`` is floor(16 A),
the first center in 1/16 sample, as a 10-bit signed value. ``dec_slip`` is 1
for a word with slips.

Phase error
~~~~~~~~~~~

Each crossing is measured against the nearest edge of the center grid. The
edges lie halfway between centers. With G(j) = floor(16 g(j)) for j = -1 to
``DECISION_SLOTS`` + 2 and H = floor(8 P):

* m = the smallest j in that range with G(j) > T, or ``DECISION_SLOTS`` + 2
  if none;
* e = T - G(m) + H, limited to -32 to 31.

e is positive when the crossing comes later than the grid expects. The word's
errors are summed, E = sum of e (-1,024 to 992), and normalized by the number
of crossings:

* R(C) = floor(1024 / C) for C = 1 to 32, R(0) = 0;
* M = (E x R(C)) >> 6, an arithmetic shift, so M is the mean error in
  1/256 sample;
* corr = (kp x M) << 8, in the accumulator's format, with kp the lane
  register ``KP``. The proportional gain is kp / 256 per word.

M leaves the lane as ``perr_value`` with ``perr_valid`` for every word.

The mean, rather than the sum, keeps the loop gain independent of the
transition density. The proportional path must hold a static phase offset of
up to 450 ppm, which is one lane at -300 ppm while three lanes at +300 ppm set
the shared frequency. That is 450e-6 x 32 = 0.0144 sample per word, and the
static error is 0.0144 / (kp / 256). At the default kp = 32 this is
0.115 sample, 0.036 UI, within the limit of 1/16 UI. With the loop delay of
about 8 words, a loop x(n+1) = x(n) - K x(n-8) is stable for K below
2 sin(pi / 34) = 0.18, so kp = 32 (0.125) leaves a margin of 1.5. A sum over
the word would make the gain ten times higher for alternating data than for
runs of ten equal bits, and no single kp would meet both bounds.

Frequency integrator
~~~~~~~~~~~~~~~~~~~~

The top adds ``perr_value`` of every running lane whose ``perr_valid`` is set
in a cycle, Sigma (18 bits), and integrates F = F + ki x Sigma, with ki the
top register ``KI`` (default 16). F is limited to P from 2.5 to 4.0 samples.
``freq_word`` is F >> 4 and goes to all four lanes alike. With ki = 16 the
integral gain is 1.5e-5 per word and lane, far below kp squared over four.
F is loaded from ``FREQ_INIT`` after a core reset and on each write of that
register, and holds its value while ``CONTROL`` bit 0 is set. A load takes any
32-bit value as written. The limits act at the next update, one cycle after
the load, unless ``CONTROL`` bit 0 holds F. A written P outside 2.5 to 4.0
samples therefore reaches the lanes for one cycle, so that each lane steps at
most one word with it, or for as long as the hold lasts.

Eye monitor
~~~~~~~~~~~

For each decided center the margin is \|amp - 16 thr\|. The monitor keeps the
smallest margin over a window of 2^w words (w from the lane register
``EYE_WINDOW``, 0 to 31), and at the end of each window copies it to
``EYE_MARGIN`` and starts again. Windows count the words processed since the
core reset. A write of ``EYE_WINDOW`` does not restart the window, which ends
with its 2^w-th word, or with the next word if it has passed that already.

Periods outside the integrator's limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules above take the sums of A and multiples of P as exact. The lane forms
them in the widths of the number formats, and its results equal those of the
rules above, for every A, while P lies from 1 to 96 / (``DECISION_SLOTS`` + 2)
samples (8.0 at ten slots). That range contains the integrator's limits, and
only a ``FREQ_INIT`` load can give the lanes a P outside it. The rules below
hold for every P, and inside the range they give the same results as the rules
above. In them, w(x) is x reduced to the 32-bit signed range of A, modulo 256
samples into [-128, 128), and a sum written without w is exact.

Point k (k = 0 to ``DECISION_SLOTS`` - 1) is reached when A + w(k P - 31) >= 0.
n is the smallest k reached, or ``DECISION_SLOTS`` if none is. When the word
is stepped:

* If point ``DECISION_SLOTS`` - 1 is reached, the word has no slip. Each
  reached k whose point k - 1 is not reached (k = 0 included) starts a run,
  and A becomes w(A + k P - 32 + corr) for that k. When the wrapped sums give
  more than one run, A becomes the bitwise OR of these 32-bit values.
* Otherwise the word carries. Let t(i) = A + corr + w((``DECISION_SLOTS`` + i)
  P - 28) for i = 0 and 1, reduced modulo 512 samples into [-256, 256). The
  word has no slip if t(0) >= 0, one if t(0) < 0 <= t(1), and two if both are
  negative, and A becomes w(A + (``DECISION_SLOTS`` + slips) P - 32 + corr).

A decided center g(j) is read from its grid value G(j). If G(j) lies below
-64, the center is read as -4.0. Otherwise the sample index is
floor(G(j) / 16) + 4, taken modulo 64 and counted from s[-4], and
f = G(j) modulo 16. An index above 34 reads both samples as 0.

Each crossing is measured against an edge found per sample boundary. For a
boundary b, a multiple of 16 in 1/16 sample, L(b) is the bitwise OR of the
12-bit grid values chosen as follows:

* G(-1), if it lies above b;
* every G(j), j = 0 to ``DECISION_SLOTS`` + 1, that lies above b while
  G(j - 1) does not;
* G(``DECISION_SLOTS`` + 2), if neither G(-1) nor G(``DECISION_SLOTS`` + 1)
  lies above b.

Only a wrapped grid chooses more than one value. For a crossing at T, with
b = 16 floor(T / 16), the edge is L(b + 16) if b < L(b) <= T, and L(b)
otherwise, and e = T - edge + H, limited to -32 to 31.

Pipeline and loop latencies
---------------------------

Edge 0 is the ``core_clk`` edge at which the elastic buffer's register file
is read.

.. list-table::
   :header-rows: 1

   * - edge
     - proportional path
     - decision path
   * - 1
     - read word registered
     -
   * - 2
     - levels, num and den; the accumulator steps with this word
     - A of the word registered
   * - 3
     - quotient bits 3 and 2
     - centers g(j) and G(j)
   * - 4
     - quotient bits 1 and 0, times T
     - samples selected for each slot
   * - 5
     - per-crossing error e
     - amplitudes
   * - 6
     - E, C and R(C)
     - decisions, eye margins
   * - 7
     - M = E x R(C) >> 6
     - ``dec_`` assembled
   * - 8
     - corr = kp x M << 8; ``perr_value`` port register
     - ``dec_`` port registers
   * - 9
     - accumulator updated with corr
     -

The proportional path takes 9 cycles against its limit of 10. The frequency
path counts from the partition's ``perr_value`` register.

.. list-table::
   :header-rows: 1

   * - cycle
     - frequency path
   * - 0
     - ``perr_value`` port register in the partition
   * - 1
     - top register beside the partition
   * - 2
     - error register beside the integrator
   * - 3
     - sum of the running lanes
   * - 4
     - partial products of ki x Sigma, one for each half of ki
   * - 5
     - product ki x Sigma
   * - 6
     - integrator F
   * - 7
     - ``freq_word`` register toward the partitions
   * - 8
     - partition input register
   * - 9
     - P registered beside the multiples
   * - 10
     - multiples k P - 32, k P - 28 and k P - 31 for k = -1 to
       ``DECISION_SLOTS`` + 2
   * - 11
     - accumulator update

The frequency path takes 11 cycles against its limit of 12, and the four lanes
see the same latency. The accumulator update forms S(k) for every k in
parallel from precomputed multiples and selects by sign, so that its own
arithmetic stays in one cycle.

Elastic buffer and resets
-------------------------

Four ``fakeregfile_64x64`` register files side by side form a 64-entry,
256-bit buffer, written on ``lane_clk`` and read on ``core_clk``. Bank b holds
``lane_data[64b+63:64b]``. The 7-bit pointers are Gray coded. Each side
synchronizes the other's pointer through a ``sync_2ff`` and one more register.
A side writes or reads only when the buffer is not halted. A word that
arrives when the buffer is full is dropped, and the lane side sets its sticky
overflow flag. A word that arrives while the buffer is halted or the lane is
disabled is dropped without a flag. The core reads whenever the buffer is not
empty. The core reads faster than a lane writes, so the buffer runs nearly
empty and the datapath sees about one idle cycle in 16.

Each side X (lane or core) has a request ``req_X`` and an acknowledge
``ack_X`` that cross to the other side through ``sync_2ff``:

* ``req_X`` is set while X is in reset, and on the core side also while the
  lane is disabled. Once that ends it is cleared when the synchronized
  ``ack_Y`` is seen. A new request waits until the synchronized ``ack_Y`` of
  the previous one has fallen, because an old acknowledge would otherwise end
  the new request before Y has cleared its pointer.
* While its own reset, request or pending request is up, or the synchronized
  ``req_Y`` is high, X holds its own pointer and its copy of Y's pointer
  at 0. X sets ``ack_X`` in the cycle after the synchronized ``req_Y`` rises,
  and clears it in the cycle after it falls.
* X is halted while it is in reset, or ``req_X``, ``ack_X``, the
  synchronized ``req_Y`` or the synchronized ``ack_Y`` is high. The
  synchronized ``req_Y`` blocks reads and writes in the cycle in which it
  rises.

A reset of either side alone, of any length from one cycle, therefore empties
the buffer, and neither side reads or writes against a stale pointer. The
pointer synchronizer has one stage more than the request synchronizer, so a
pointer that was cleared together with a rising request never reaches the
other side before the request. While the core side is halted, the datapath
receives no words, A is set to 0 and the held samples to 0. Words already
read finish their way through the pipeline, and whether the last of them
step from their own A or from A = 0 is free. After a disable the datapath clock gates stay open for nine more cycles,
until the last word read has left the pipeline, so that they never close
while a valid flop behind them is set. These words are counted in
``WORD_COUNT`` and leave the partition while ``dec_running`` is low, so the
top ignores them. After every halt ``dec_running`` stays low for nine more
cycles, until the last word read before the halt has passed the port
registers, because a halt can be shorter than the pipeline.

The sticky overflow flag is set by a dropped word on a full buffer and
cleared by a clear request or by the core's request, which empties the
buffer. A new overflow wins over a clear in the same cycle. At the rated
clocks an overflow needs ``core_clk`` stopped or slower than the lane clock.
Each clear crosses to the lane side as a four-phase request and acknowledge,
and clears the flag once, at the rise of the synchronized request. A clear
that arrives while the handshake runs waits for it and then raises the
request again. A clear acts when its request reaches the lane side, so a
clear that waits while ``core_clk`` is stopped also clears an overflow that
happens before the clock returns.

P must lie above 32 / (``DECISION_SLOTS`` + 2) samples, 2.67 at ten slots.
Below it a word drops more than two UI, A falls further with every word, and
the lane is outside its range.

Reset behaviour of each domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All resets are synchronous. ``core_rst_n`` passes the top's ``reset_sync``,
whose first stage feeds only its second, and the top's logic resets from one
register after the synchronizer's output. That output clears ``cmd_ready`` at
once and ``cap_valid`` at the next edge, so that neither stream moves at an
edge where the logic resets. The partitions see the core reset from the top's
port registers. Each ``lane_rst_n`` passes the partition's own
``reset_sync``.

.. list-table::
   :header-rows: 1

   * - reset
     - what is reset
     - what keeps running
   * - ``core_rst_n``
     - all ``core_clk`` logic: registers to their defaults, the capture ring
       to idle, the integrator to ``FREQ_INIT``, the crossbar empty
     - each lane's write side, which sees the core's request, empties its
       buffer and waits
   * - ``lane_rst_nK``
     - lane K's write side: input registers, write pointer, overflow flag
     - the core side of lane K halts and empties the buffer;
       ``dec_running`` of lane K falls, so the crossbar leaves lane K out and
       marks it, and refills it on return; all other lanes run on, aligned

``cmd_ready`` and ``cap_valid`` fall within three cycles of ``core_rst_n``
falling, because the reset passes the top's two-flop synchronizer, and a
command accepted before ``cmd_ready`` falls is lost with the reset. A command
in the first cycle after a reset of two cycles or more waits and is accepted
in the fourth. A lane word in the first
``lane_clk`` cycle after ``lane_rst_nK`` ends is dropped, because the buffer is
still halted by the handshake, which takes about six cycles of each clock.

Clock trees
-----------

``core_clk`` enters at north center. The top's tree drives the four
partition pins, the top's registers, clock gates and capture RAMs, and each
partition has its own tree behind its pin. Insertion delay is at most 595 ps
and skew at most 100 ps across top and partitions, measured flat. The budget
is 320 ps inside a partition and 270 ps from the port to a partition pin,
with clock wires estimated at M5's resistance and BUFx12 trunks.

The top's tree is built in two parts. A trunk of BUFx12 cells runs as an
H-tree from the port down to a point above the middle of the row of
partitions, then to a point between each pair, then to a tap 3 um above each
partition's pin. Every path has the same length and the same cells, so the
four pins are balanced at every corner, and the tap drives the pin alone.
Beside each tap, a second BUFx12 on the same net feeds that partition's
branches.

Every other sink of ``core_clk`` hangs on a branch: the interface registers
of each partition, the top's other registers grouped by the nearest
partition, and each clock gate. A branch is a chain of delay cells from the
branch buffer, ending in a driver at its sinks' centre below which the tree
builder grows the leaf tree. The chains are tuned to the partitions' own
register arrival, the pin arrival plus the partition's mean arrival after
its pin in flat timing of the routed partition (305.7 ps at SS and 190.9 ps
at FF for its registers, 298.1 and 192.6 ps for its port registers). The
partition's timing view can not give these figures, because it times its
clock tree paths with an ideal slew at the pin. Interface registers are
matched to their partition's port registers, so paths across the boundary
share the trunk, and the two private branches are allowed 30 ps of on-chip
variation in the boundary budgets of the integration notes. Each lane clock
has its tree inside its partition only, with insertion delay at most 350 ps
and skew at most 80 ps.

A branch is matched at both corners only if it scales between them as the
partition's tree does, which takes about 1.6 times as long at SS as at FF.
The leaf trees are LVT and scale about 1.8 times, as does an SLVT BUFx2
delay cell, while a lightly loaded SLVT BUFx24 scales about 1.5 times (run
record "Top clock branches in SLVT, judged at the clock tree stage" for the
LVT figures). Each chain is therefore a mix of the two, its count of each
solved for its target at SS and at FF together. The trunk's root and
centre, which every sink shares, are SLVT too, to shorten the insertion
delay. The leaf trees stay LVT, because the stage's tree builder takes only
its own LVT buffers for clock buffers and grows a second tree below an SLVT
leaf buffer. On the top of 6102a9c the flat tree meets every target at both
corners: 585.0 ps insertion and 81.2 ps skew at SS, interface registers
within 16.1 ps of their partitions' port registers at SS and 14.1 ps at FF
(run record "The top from the RTL of 6102a9c, with branches tuned at both
corners").

Clock gates
-----------

Every gate is an ``ICGx2_ASAP7_75t_L`` behind the ``clock_gate`` wrapper. The
cell's latch follows the enable while the clock is low, so an enable that is
set in a cycle passes the edge that ends that cycle. The wrapper's enable is
the OR of the gate's own enable, the synchronized reset of its domain and
``scan_en``, so that a synchronous reset reaches the flops behind a closed
gate. Every gate is therefore open in each cycle in which ``scan_en`` is 1,
which covers the whole ``shift`` mode, and in each cycle of a reset of its
domain. In ``func`` mode outside reset a gate is open exactly in the cycles
that the table gives and closed in every other cycle. Synchronizers, pointers
and the handshake flops are on ungated clocks.

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - reset that opens it
     - open in ``func`` mode outside reset
     - flops behind it
   * - lane datapath, four clones
     - ``core_clk``
     - the partition's ``core_rst_n``, as its pin register passes it on a
       cycle later
     - the lane enable (lane ``CONTROL`` bit 0, read back as ``STATUS`` bit 0)
       is set in this cycle or in any of the nine cycles before it, counting
       only cycles after the reset
     - crossing detector to decision slots, one clone per placement cluster
   * - lane write side
     - ``lane_clk``
     - ``lane_rst_n`` after the partition's ``reset_sync``
     - the lane enable as its ``sync_2ff`` passes it to ``lane_clk``, two
       ``lane_clk`` edges after the bit (three when the first stage resolves
       late)
     - input registers and the register files' write clock
   * - capture bank, four
     - ``core_clk``
     - the top's synchronized ``core_rst_n``
     - the bank's RAM is enabled in this cycle, for a write or a read in its
       quarter of the ring
     - one ``fakeram_256x128``
   * - capture path
     - ``core_clk``
     - the top's synchronized ``core_rst_n``
     - the capture state is not idle, or the command parser issued an arm in
       the cycle before
     - entry register and readout buffer

After a core reset the datapath gates stay closed until the lane enable is
written, and the capture path gate until the first arm. The nine cycles after
a disable are exactly what the pipeline needs. A word can still be read in
the cycle after the disable, and its correction register and the eye
monitor's update flag are still set in the ninth cycle, so no valid flop
stops while set. The capture path needs its clock in the cycle before each write of an
entry, which loads the entry register, and in each cycle that puts a read into
the readout buffer. Both fall in cycles in which the gate is open. An arm that
meets an abort opens the capture path gate for one cycle and leaves the state
idle.

The top's gates are balanced by what they drive, not by the gate. Each gate's
branch ends at the gate, and its delay chain is tuned so that the flops and
RAMs behind the gate, through the gate and its own leaf tree (about 100 ps at
SS for an ICG and its tree), meet the partitions' register arrival. The gate
is therefore clocked earlier than the flops that launch its enable, and the
gating check on the enable is timed against the gate's own clock arrival.

Top units
---------

Lane crossbar
~~~~~~~~~~~~~

``LANE_MAP`` maps each logical lane L to a physical lane. Each logical lane
writes its decided bits in order into a circular bit buffer of 128 bits. Its
fill is the number of bits written and not yet read, and its available count
is the fill less its deskew d(L) (``DESKEWL``, 0 to 64). A lane is included
in the common advance, or it is filling.

* In each cycle the common count c is the smallest available count of the
  included lanes and, as below, of the reference count m, at most 12 (0
  when no lane is included). Every included lane outputs its next c bits
  and advances by c.
* Joins are made against a reference count m, the available count that one
  physical lane, the reference lane, would have if it were included with no
  deskew. In every cycle m grows by the bits that the reference lane decides
  and falls by c, whether or not a logical lane on it is included, so
  ``LANE_MAP`` and ``DESKEW`` writes never move it. The oldest kept lane is
  the included lane that joined first and stays in the cycle, the lower
  index first among lanes that joined in one cycle. The reference holds
  while the reference lane's ``dec_running`` is high and m lies within 40 of
  the oldest kept lane's available count. In a cycle in which it does not
  hold, no lane joins, and the reference passes to the oldest kept lane's
  physical lane, with m set to that lane's available count at the end of
  the cycle. While the reference holds and no overflow is near, m counts in
  c as an included lane's count would, taken as 0 while it is negative, so
  c never passes m and a lane in step can always join at m.
* The middle count h is the mean of the smallest and the largest of the
  kept lanes' available counts and, while the reference holds, m, rounded
  down, taken at the end of the previous cycle. A lane's target is m until
  the reference first passes, and from then on h, except for a lane on the
  reference lane's physical lane, whose target stays m. A cycle with no
  lane kept sets the target of every lane back to m.
* A filling lane joins when it holds at least one bit and its available
  count reaches its target, while the reference holds, the target is at
  least c and the target + d(L) is at most 104. Its oldest bits beyond the
  target are discarded, so that its newest bit lines up with the lanes in
  step. With no lane kept, a filling lane joins at 0, and the first lane to
  join, the lowest index among those that join in one cycle, becomes the
  reference lane. A lane that joins sets its sticky realign bit and marks
  the entry.
* A lane whose ``dec_running`` is low is left out: its buffer is emptied and
  it is filling.
* When an included lane's fill exceeds 104, an overflow is near. An included
  lane that got no decided bit in two consecutive cycles of the last three,
  that cycle included, is starving, and the others are supplied. The
  starving lanes are left out, however many, and the supplied lanes are
  judged against the smallest available count s among them. A supplied lane
  is ahead when its available count exceeds s by more than 40. If the lanes
  ahead are at least as many as the other supplied lanes, those others are
  left out, else the lanes ahead are. The rest go on, aligned, and a lane
  that is left out refills as above.

The rule keeps the fill of every included lane at 116 bits or less at the
start of each cycle, so the word of up to 12 bits written in the cycle never
reaches the bits being read. A supplied lane that stays and is not ahead
holds at most d(L) + s + 40 bits, which is at most 104 + s because d(L) is at
most 64. When s is below 12 the common count is s, and the lane ends the
cycle with at most 116 bits. When s is 12 or more, and when only lanes ahead
stay, whose counts are above 40, the common count is 12, which no word
exceeds, so no fill grows. A lane joins with at most 104 bits and a word
of at most 12, so it ends its join cycle with at most 116.

Starving lanes are found by the bits that reach them, because their counts
cannot show them. The advance stalls with a starving lane, and the counts of
lanes in step can differ by several words. At its rating a lane idles for
one cycle in about 16 and never for two in a row, so it does not starve. A
synchronizer that resolves late can delay a word by one cycle, which makes
two idle cycles possible but rare. A lane whose clock or valid stops starves
from its second cycle without a word, and a lane that has just restarted
still starves in the cycle in which its first word is written. A lane that
runs ahead of the others fills and is left out once it is ahead and
outnumbered. A lane that gets decided bits is not starving however many
others are, so a single running lane stays while the others starve and
leave.

The margin at a deskew of 64 follows from the buffer. Of its 128 bits, 12
are kept free for the word written in a cycle, which gives the limit of 116,
and 12 more for a word written in a cycle in which the common count is 0,
which gives the limit of 104 at which an overflow is near. A lane at a
deskew of 64 holds 64 bits of deskew, so its count can lead s by
104 - 64 = 40 bits before it is ahead.

Lanes carry the same bits in step when each lane's newest bit lies within
one word of every other lane's, as the phases of their words and their idle
cycles turn. The bits of two lanes in step line up to within two words,
however many lanes stop, leave and join again, in any order, the reference
lane included. While the reference lane runs from the first join on, a join
sets the joining lane's count to m at one point of that movement, so its
bits line up with the reference lane's to within one word. A lane on the
reference lane's physical lane joins at m exactly. A pass sets m to a kept
lane's own count and moves no lane. A lane that joins at h lines up to
within one word with the middle of the lanes in step, so if those lie
within two words of one another it lies within two words of each of them.
A lane that leaves only narrows the spread. A move of the reference thus
never carries a join's error into the later joins.

The available counts of two lanes in step differ by the shift of their bits
and by at most one more word, so by at most three words, 30 bits at ten
slots, which leaves a margin of 10 bits before a lane in step is left out.
At twelve slots the margin is 4 bits. Until the reference first passes the
counts stay within two words, a margin of 20 bits at ten slots. A lane that
is left out this way refills and rejoins with its realign bit set.

A lane at a deskew of 64 joins only while its target is at most 40. The
common advance takes the smallest count of the included lanes below a word.
Until the first pass m stays within two words of that count, so below three
words, 30 bits at ten slots and 36 at twelve. After it h lies at most one
and a half words above that count, so below two and a half words, 25 bits
at ten slots and 30 at twelve. The lane joins once it holds its target + 64
bits. A filling lane whose deskew is too large for its target waits until
the target falls.

Within a cycle the crossbar works on the fills at the start of the cycle in
this order: lanes that are not running are left out, the overflow rule is
applied, filling lanes join, the included lanes advance by c, and the new
bits are written. A lane that is left out is emptied and cannot join in the
same cycle. A filling lane keeps only its newest 116 bits, so that the word
written in its join cycle cannot reach the bits being read. Every join,
including the first after a reset, sets the realign bit, because a lane that
joins is aligned only to within the bound above.

The phase travels with the word's first bit. For each word with n > 0, the
lane queues the index of its first bit, ``dec_phase`` and ``dec_slip``. This
holds for words of every length, down to one bit. An entry reports for each
lane the first word that starts within its c bits, with the bit's offset in
the entry, and the OR of the slip marks of the words that start there.

Pattern trigger
~~~~~~~~~~~~~~~

Each logical lane L has a 16-bit pattern and mask (``PATTERN`` and ``MASK``
bits 16L+15 to 16L). For each new aligned bit of an entry, the window of
that bit and the 15 before it is compared, bit 15 being the newest. The
trigger fires in the entry where, for some new bit, every lane's window
equals its pattern wherever its mask is 1. A lane that is left out contributes
0 bits while the others advance.

Capture ring
~~~~~~~~~~~~

Four ``fakeram_256x128`` banks form 1,024 entries, bank = address bits 9:8.
Arming restarts the write address at 0 and samples ``PRE_TRIGGER``. While
armed, one entry is written in every cycle. A trigger is taken once
``PRE_TRIGGER`` entries have been written since arming. A pattern match before
then is ignored, and a forced trigger is held until then. A forced trigger
while the ring is idle is ignored. The trigger entry is at ``TRIGGER_ADDRESS``, 1,023 - ``PRE_TRIGGER``
entries follow, and capture stops. The 1,024 entries are then read out in
order from ``TRIGGER_ADDRESS`` - ``PRE_TRIGGER`` on the ``cap_`` stream.
Status replies share the stream and take the next beat.

Floorplan
---------

The partition's size follows from its synthesized cell area. At 48,375 cells
and 6,130 um2 of standard cells, plus four register files of 234 um2 each and
their keep-outs, a utilization of 54% before the tree and repair gives an
outline of 111.7 x 131.2 um (placed at 52%). That is larger than the 85 x
100 um that the first estimate of 26,000 cells gave.

Inside the partition the lane word enters on the south edge. The register
files stand in two stacks of two, the west stack mirrored, with all pins
facing the lane input registers in a 17 um channel between them. Each stack
is about 34 x 60 um with its keep-outs, which are 4 um wide beside the pin
edges so that the read bits can leave on M4 and M2. The channel carries a
soft placement blockage of 40%, and the datapath runs north of the stacks to
the ports on the north edge. The lane word counts from the lane clock's edge
at its pin, so each bit carries hold delay against the lane tree's
insertion (about 129 ps at FF), and that delay stands next to the word's
pins, under the channel. The clock tree stage's repair, sized on estimated
wires, left the routed word a median 51.7 ps of hold slack at FF and the
channel 48.1% full; a pass on the routed partition (``make lane-trim``)
takes out or shrinks the hold buffers in the channel that the extracted
paths do not need. That leaves the channel 44.5% full against the 45%
target and every bit of the word at least 11.1 ps of hold at FF and 72.7 ps
at SS, read on the flow's extraction, which gives the cuts no resistance
(run record "Hold delay trimmed in the partition's channel"). The pass aims
at 20 ps, but its allowance for a removed buffer's wire and load fell short
by up to 6.4 ps. The stage hands the result on only after a check on the
trimmed layout extracted again: setup at SS and hold at SS and FF at 0 or
better, at least the repair's 12 ps on every endpoint that the pass
changed, no routing or antenna violation, and every floorplan target met
(run record "Hold trim with its own check"). Lane pins are on the south edge and every other pin on the north
edge.

The top places the four partitions in a row flush with the south edge, each
under its PHY's pins, with plain channels of about 10 um between them (at
most 12 um). Four partitions of 111.7 um and three channels make the die
487.3 um wide, with the partitions 121.824 um apart (six M7 band periods). The north strip above the partitions holds the top's 40,385
cells and the capture RAMs, which stand upright in a pair at each end of
the strip, mirrored so that their pins face the center, and gives a die
229.0 um high. The RAMs block M1 to M4, so only M6 crosses them from east
to west. With the pairs beside the crossbar, global route overflowed there,
and with the pairs at the ends it had 46 overflows after one round instead
of 15,056. The command parser, capture control and stream registers sit at
north center by their ports, the integrator, crossbar and trigger around
them, and each partition's interface registers just above that partition.
``core_clk`` enters at north center. Each partition's five chain ports stand
on the north edge straight above the partition's own scan pins, about 98 um
of M5 away, which crosses the capture RAMs over u_lane3; over the centre
they ran 230 um or more, and the far chains' functional-mode budgets
failed at placement. The top's own four chains keep their ports beside the
command stream.

Partitions route on M1 to M6 and the top on M1 to M7. A third of the M7
tracks over the whole outline are reserved for the chip's buses as routing
blockages, so the top uses at most two thirds.

Power
-----

The 2% static IR drop per rail is shared as 0.7% inside a partition and 1.3%
at the top. The register file's Liberty charges 1.345 pJ on each clock edge,
about 5 mW each at the workload, which stands in place of the 2 mW assumed.
Each ``fakeram_256x128`` is charged 4 mW on top of its Liberty power. Both
macros have typical timing only, so every figure that rests on them is an
estimate.

A partition has M1 and M2 rails and M5 and M6 straps at 5.4 um, and its M6
straps are its supply pins, 0.544 um wide, the widest M6 that the rules
allow. The rows beside the register-file stacks are short, and each of their
ends gets an M5 strap pair of its own. The top joins the partitions' pins
from M7 straps, 0.544 um wide, which sit in the gaps between the reserved M7
bands. Over the top's own rows there are two of each rail in every band
period, and over the partitions four, 3.384 um apart (a third of the top's
strap pitch, so that the first and last lie on the top's own two). The bands
are 6.848 um wide every 20.304 um, a sixth of the partition pitch of
121.824 um, so that every partition copy meets the M7 straps at the same
places: 22 VDD and 23 VSS straps cross each copy's 24 pins of their rail,
528 and 552 crossings. The top carries
the supply on to an M8 and M9 mesh that holds no signals, with one 2 um strap
of each rail every 6 um on both layers, two thirds of each layer's area.

A partition draws 41.7 mW in its sign-off run, 59.6 mA a rail at 0.7 V. Spread
evenly, that is 2.7 mA a rail in each M7 strap over the partition and
0.11 mA through each of its 528 or 552 crossings. The 22 M8 straps of a rail over a
partition and the 18 or 19 M9 straps of a rail across it carry about 2.7 and
3.2 mA each, and each of the four or five bumps of a rail over a partition
feeds 12 to 15 mA. Every figure is an average: the analysis below finds the
current crowding where a partition's pins meet the grid.

The bumps are 40 um apart with 20 um pads. A finer pitch helps little here
(below), so the 40 um of the first estimate stands. A bump feeds the top as seven
points on every M9 strap of its rail under its pad, 2.9 um apart over the
pad's height, since the pad contacts each strap over its whole 20 um and a
few points on a thin strap would overstate the drop around them. The bumps
form a 12 x 6 array centered on the die, with every pad inside the outline,
and VDD and VSS alternate in both directions, so that the four nearest bumps
of each bump belong to the other rail. ``scripts/feed_points.py`` writes
these points from the top's power grid into ``signoff/cdr_top.sources.toml``,
which the top's sign-off configuration includes. Run it again whenever the
top's grid or outline changes::

    openroad -python -no_splash -exit scripts/feed_points.py --rows 7 \
      build/cdr_top/pdn.odb signoff/cdr_top.sources.toml

The grid's sizes come from the top's drop analysis rather than from a sheet
model. Sign-off draws each partition's current through the pins that the top
sees, so the top's share covers the bumps, the mesh, M7, the cuts onto the
pins and the pins themselves. On the previous grid (1.6 um M8 and M9 straps
every 10 and 9.6 um, 0.288 um pins) the analysis gave 2.33% and 2.43%, as
sign-off did, and taking M6 as ideal removed nine tenths of the drop, while
twice the M7 crossings or a bump pitch of 32 um changed it by less than a
tenth. The pins' width therefore decides, and with 0.544 um pins and the
wider mesh the analysis reads 0.85% and 0.99% against the top's 1.3%, before
the top's own cells, which draw about 43 mW mostly in the north strip.

The partition's own share covers the way from its pins down to the rails.
Its sign-off feeds it where the top's M7 straps cross its M6 pins, the same
528 VDD and 552 VSS points in every copy, which ``scripts/partition_feed_points.py``
writes into ``signoff/cdr_lane.sources.toml`` from the top's power grid. The
script stops if the copies' crossings differ. With two M7 pairs a band period
over the partitions the partition read 0.75% and 0.77% fed this way, worst
under a register file at its south edge, and with four it reads 0.66% and
0.59%, since each cell's M6 run to the nearest crossing halves. Run the
script again whenever the top's grid or the partition's pins change::

    openroad -python -no_splash -exit scripts/partition_feed_points.py \
      build/cdr_top/pdn.odb signoff/cdr_lane.sources.toml

Scan
----

Full scan with synchronous resets. Each partition has four ``core_clk`` chains
and one ``lane_clk`` chain, and the top has four ``core_clk`` chains, 24 at
the top's ports. Chains never mix clock domains and never end on a
synchronizer's first stage. Flops are swapped for scan flops and stitched by
location by the project's own database script.
