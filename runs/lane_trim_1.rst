Hold delay trimmed in the partition's channel
=============================================

The floorplan check on the routed partition (:doc:`signoff_12`) read the
channel between the register file stacks 48.1% full against its 45% target:
28.2% at placement and 46.8% after the clock tree stage, whose hold repair
puts the lane word's delay next to the word's pins, which lie under the
channel. This pass, ``make lane-trim`` (``flow/extract.tcl`` and
``flow/cdr_lane/trim.tcl``), runs on the change stage's database of the
signed-off partition (:doc:`signoff_11`, layout of ff3b64f), 8 threads, in a
build folder of its own, and its result was copied into the build as the
stage's output with the stage's stamp.

Cause read before the pass
--------------------------

The channel (51.24 to 60.24 um in x, 2.16 to 60.40 um in y, 524.2 um2) held
252.1 um2 of cells: 102.0 um2 of flops (the lane input registers and some
datapath registers), 80.0 um2 of the hold repair's buffers (56.6 um2 of them
on the lane word's paths, 23.4 um2 on other paths), 15.4 um2 of the word's
port buffers, 12.9 um2 of clock buffers and the rest logic and repair
buffers. The lowest 10 um of the channel, by the pins, was 96% full.

With the routed partition's extracted wires (``final.spef``), one session a
corner, the 257 bits of the lane word met hold at FF by 12.8 to 146.5 ps,
median 51.7 ps, and at SS by 77.3 to 381.1 ps; setup at SS by 34.1 ps at
least. The hold repair of the clock tree stage aims at a 12 ps margin on
estimated wires, so most bits carry one or more hold buffers beyond their
need. On ``lane_data[100]`` at FF, for example, the clock reaches the
register at 134.0 ps through eight stages, the data at 199.5 ps through
four hold buffers and its port buffer, a slack of 65.0 ps.

What the pass does
------------------

1. Extraction of the change stage's layout in a session of its own.
2. Candidates: the hold repair's buffers (``hold*``, kit cells ``HB*``) with
   half or more of their area in the channel and one load: 772.
3. Before any change, the worst hold path through each candidate, read from
   the timer's JSON report at SS and FF on the extracted wires: its slack,
   its endpoint and the buffer's own delay on it.
4. Removal, candidates with the most slack first, where the path keeps
   20 ps after the buffer's delay and an allowance of 5 ps; each endpoint
   keeps the sum of what was taken from its paths, and an input port keeps
   a buffer behind it. 104 buffers (all HB4xp67) were taken out.
5. For candidates that stay, on endpoints that lose nothing to a removal,
   the smallest of the kit's hold buffers that keeps 20 ps at the buffer's
   output, read live on the extracted wires: 288 made smaller (101 to
   HB1xp67, 66 to HB2xp67, 121 to HB3xp67).
6. The 664 nets on removed or resized buffers routed again, fill and
   supplies as after the first route.

Tool lines::

    trim: before: setup at SS 0.4 ps, hold at FF 7.3 ps
    trim: channel 48.1% full before
    trim: 772 hold buffers in the channel with one load
    trim: 104 hold buffers to take out
    trim: 288 hold buffers made smaller
    trim: channel 44.5% full after
    trim: 664 wires removed for rerouting
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:32:09, elapsed time = 00:21:26, memory = 16101.39 (MB), peak = 18628.90 (MB)
    [INFO ANT-0001] Found 0 pin violations.

The first line's setup at SS after the downsizing read -875.8 ps in the
trial, a figure of the timer's worst-slack call after ``replace_cell`` that
no path report bore out; the pass no longer prints it. The final stage's
extraction and reports judge the result.

Result
------

Read with the final stage's extraction of the trimmed layout (the flow's
rules, which give the cuts no resistance and so read hold a little worse
than sign-off), one session a corner:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - channel fill (``scripts/check_floorplan.py``)
     - 48.1% (252.1 um2)
     - 44.5% (233.3 um2), limit 45%
   * - lane word hold at FF, worst, 10th percentile, median
     - 12.8, 27.5, 51.7 ps
     - 11.1, 19.6, 28.6 ps
   * - lane word setup at SS, worst
     - 34.1 ps
     - 184.1 ps
   * - partition setup at SS, worst
     - +0.4 ps
     - +0.62 ps
   * - partition hold at FF, worst (not on the word)
     - +7.28 ps
     - +7.28 ps
   * - hold buffer area taken out
     -
     - 18.7 um2 (10.6 removed, 8.1 by smaller cells)

Every other check of ``scripts/check_floorplan.py`` still passes on the
trimmed partition. The worst bit after the pass, ``lane_data[220]``
(11.1 ps), was not a candidate's endpoint; it read 13.4 ps before and lost
2.3 ps to its rerouted neighbours. Of the trimmed bits the worst reads
13.6 ps (``lane_data[48]``, 142.8 ps before): the removals' allowance of
5 ps fell short by up to 6.4 ps, so the trimmed bits keep the repair's
12 ps but not the pass's 20 ps. The partition's sign-off on this layout is
:doc:`signoff_15`.
