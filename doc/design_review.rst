Design review
=============

The plan was reviewed against the requirements before design work began, and
again later from the plan alone. Each finding below gives the failing case,
its severity, the fix that the specification now holds, and the test or run
that covers it. Bench runs are named by their ``+test=`` argument. Findings
S1 to S5 come from the second review. Cases C1 to C5 come from a review of the
closure plan, D1 to D4 from a review of the changed specification (power
grid and lane boundary) against the requirements, and D5 to D7 from a review
of the hold trim pass on the routed partition against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 9.35 Gb/s the first center sweeps all of [0, P). With x = 2.6 the
       tenth center needs the next word's sample 0, and after a correction
       of -0.02 at x = 0.01 the first center lies before sample 0. A window
       of [0, 32) fails about a third of all words.
     - serious
     - Centers are decided in [-4, 31) with four samples of the previous word
       held.
     - bench run ``workload`` (x sweeps [0, P) many times, every bit checked)
   * - R2
     - Lanes idle on different core cycles. A fixed deskew delay then pairs
       lane 0's bits 1000 to 1009 with lane 1's bits 990 to 999 for up to 15
       cycles.
     - serious
     - The crossbar aligns by bit index: a 128-bit buffer per lane, read at
       its deskew, with one common advance.
     - bench run ``ppm`` (deskew 0 and 64, alignment checked in every entry)
   * - R3
     - A 9.375 Gb/s source on a lane at -300 ppm needs 11 centers in one
       word in 333, and the eleventh UI was lost silently.
     - serious
     - The first ``DECISION_SLOTS`` centers are decided, the rest are carried
       into the next word, and a UI that cannot be carried is counted as a
       slip with a sticky bit and an entry mark. The rating is
       ``DECISION_SLOTS`` x 0.9372 Gb/s.
     - bench runs ``workload``, ``ssc`` (no slip) and ``overrate`` (slips
       counted)
   * - R4
     - Four 32-bit phases do not fit a 128-bit entry, and a phase that
       bypasses the deskew is four words older than its bits at d = 40.
     - serious
     - The phase travels through the crossbar with the word's first bit. An
       entry keeps a 10-bit phase and a 4-bit offset per lane.
     - bench run ``ppm`` (stored phases and offsets checked)
   * - R5
     - A status read during a 1,024-entry readout had no port.
     - serious
     - Replies share the capture stream, marked by ``cap_data[127]``, take the
       next beat and keep command order.
     - bench run ``readout`` (read in mid-readout and at the last beat)
   * - R6
     - A 3-cycle core reset with wp = 42 and rp = 41 left the core reading
       stale entry 0 and then counting 125 entries.
     - serious
     - Four-phase request and acknowledge, pointers and copies held at 0,
       no access until both have fallen.
     - bench run ``reset``; unit test of the elastic buffer (1, 3 and 20
       cycles, 1 and 63 entries)
   * - R7
     - A reset of a disabled lane zeroed rp behind an open gate but left wp
       at 45 behind a closed one.
     - serious
     - Every gate opens for its domain's reset and for ``scan_en``, and the
       pointers and handshake sit on ungated clocks.
     - bench run ``disable``; four-state simulation of ``cdr_top``
       (``tests/fourstate/run.sh``), with lanes enabled and with all lanes
       disabled and lane 2 reset while disabled
   * - R8
     - One lane held in reset stopped the crossbar, and the other lanes
       overflowed and lost alignment.
     - serious
     - ``dec_running`` leaves the lane out of the common advance, which goes
       on; the lane refills on return and sets its realign bit.
     - bench runs ``reset`` and ``disable``
   * - R9
     - The sticky overflow flag could not be cleared.
     - minor
     - A clear request crosses from core to lane through ``sync_2ff``.
     - bench run ``disable``
   * - R10
     - Forming n x P, choosing n and adding took about 950 ps against
       865 ps, and one-stage Kp and Ki products missed the same way.
     - serious
     - Multiples of P a stage ahead, every S(k) in parallel with selection by
       sign, one stage per product.
     - placed timing at SS (run records of both levels)
   * - R11
     - The IR split assumed 2 mW per register file, while its Liberty
       charges about 5 mW at the workload.
     - serious
     - Liberty power stands, 4 mW is added to each 256x128, and the split is
       0.7% in a partition and 1.3% at the top.
     - ir check of each level: ``cdr_lane`` 0.50% at 41.7 mW (run record
       "Partition sign-off after port buffers follow the stitching");
       ``cdr_top`` at its 216 feed points on the 40 um bump pitch: missed,
       2.33% on VDD and 2.43% on VSS at the partitions' supply pins once
       each partition's 41.7 mW is counted, 210.1 mW in all (run record
       "Top after the second change pass"); the earlier 0.70% left the
       partitions' power out
   * - R12
     - A tuned tree at this size takes about 300 ps plus a cluster gate,
       against 250 ps planned in a partition.
     - minor
     - 320 ps in a partition, 270 ps from the port to a partition pin, M5
       wire resistance, BUFx12 trunks.
     - flat clock tree script (``scripts/clock_tree.tcl``) on the routed
       partition and the routed top (run record "Top after the second
       change pass"): missed, 713.5 ps flat at SS; met after the designed
       trunk and the third change pass, 584.4 ps flat at SS (run record
       "Third change pass on the routed top"); 585.0 ps flat at SS and
       380.1 ps at FF on the final top of 6102a9c (run record "The top from
       the RTL of 6102a9c, with branches tuned at both corners"); inside the
       partition the tree meets 320 ps (314 ps, run record "Partition
       sign-off from a clean checkout")
   * - R13
     - Two stacked 28 um register files and 256 read bits overflowed the
       south half of the partition.
     - minor
     - Columns of about 34 x 60 um with a 17 um channel, datapath above
       60 um, half of the read bits over the stacks on M6.
     - global route of ``cdr_lane`` with no overflow
   * - R14
     - Paths across the partition boundary shared only the clock root and
       paid 58 ps of OCV.
     - minor
     - The top's interface registers hang on the trunk buffer that feeds
       their partition.
     - clock taps built by the top's clock tree stage; flat timing at FF
       and the clock tree script's interface register offsets on the routed
       top (run record "Top sign-off on the second routed top"): two of the
       four groups 59 and 62 ps from their partition's port registers, and
       flat hold out of the partitions -10.3 ps at FF
   * - S1
     - A lane whose clock or valid stops keeps ``dec_running`` high. The
       common advance stops, and a lane with a deskew of 64 overwrites
       unread bits after about 7 cycles.
     - serious
     - When a fill passes 104 bits, the lanes that got no decided bit in two
       consecutive cycles of the last three are left out, however many. Of the
       others, a lane whose available count leads the smallest
       of theirs by more than 40 bits is ahead, and the lanes ahead are left
       out if they are fewer than the rest, else the rest are. They refill with
       the realign bit set.
     - bench run ``stop``; model tests of a stopped lane and of a lane
       that runs ahead; crossbar unit test steps 6, 9, 10, 11 and 12 (three
       starved lanes, lanes in step never left out, one or two starved lanes,
       joins of lanes that carry the same bits, a single running lane), and
       13 to 15 (every lane in turn rejoining, the reference lane too, lanes
       in step within two words, a deskew of 64 after such rejoins, the
       reference lane's rejoins exact) and 16 (every physical lane in turn
       stopped and run again 120 times, the reference lane too, lanes in
       step within two words); ``tb_lane_stops`` (the whole top with its
       partitions, every lane in turn stopped 120 times by a lane reset or
       a disable, every pair of lanes within two words in 11 captures)
   * - S2
     - At the rated speed, jitter at a word boundary selects an eleventh
       center that ten slots cannot decide.
     - serious
     - The center is carried into the next word, whose held samples reach
       down to -4.0. Only a center below -4.0 is a slip.
     - bench runs ``jitter`` and ``exact`` (carried centers checked word by
       word against the model)
   * - S3
     - Errors summed over the word give a loop gain that follows the
       transition density, so no single Kp keeps a 450 ppm offset under
       1/16 UI and the loop stable.
     - serious
     - The word's error is the mean over its crossings, so the gain is kp /
       256 for any data. kp = 32 gives 0.036 UI against the limit.
     - bench run ``static`` (runs of ten equal bits and alternating bits)
   * - S4
     - A cleared pointer can reach the other side one cycle before the
       request that comes with it, and one stale word is read.
     - serious
     - The pointer synchronizer has one stage more than the request's, and
       the synchronized request blocks access in the cycle it rises.
     - unit test of the elastic buffer with a random extra cycle on each
       synchronized bit (the cleared pointer arrived with the request 3 to
       6 times a run, and no stale word was read)
   * - S5
     - Interface registers clocked at the partition pin's latency see about
       290 ps of skew against the partition's port registers.
     - serious
     - The top's interface registers branch at the trunk buffer and are
       balanced to the partition's port registers, not its pin. About 30 ps
       of variation between the two branches is part of the boundary budget.
     - flat skew and insertion script, flat timing at SS and FF
       (``make flat-checks``); the interface registers missed 30 ps on the
       routed top of the run record "Both levels from a clean checkout, first
       change pass" (31.8 to 94.3 ps), which C2
       and the designed trunk address; met at SS and FF after the third
       change pass (22.6 ps at SS, 28.1 ps at FF, run record "Third change
       pass on the routed top"); on the top of 00fc5a1 met at FF (9.5 to
       13.3 ps) and **missed** at SS (34.9 to 59.0 ps, run record "Top
       sign-off of the RTL of 00fc5a1 after the chain end pass", listed in
       the README's open work); the clock tree set-up of 2146fd3 tunes
       each branch at SS and FF from the partition's flat arrival, within
       9 ps at both at the clock tree stage of the top from 6102a9c (run
       record "The top from the RTL of 6102a9c, with branches tuned at both
       corners"), and on that top's final layout met flat at both (7.7 to
       16.1 ps at SS, 6.5 to 14.1 ps at FF, same record); the top of the
       current RTL is not yet routed
   * - C1
     - The ``core_clk`` budgets of the partition allowed 30 ps between the
       two clocks, while an interface register may also sit up to 30 ps
       from the partition's port registers. The offset then reaches about
       61 ps at SS and 49 ps at FF. An input arrives at 155 ps against its
       150 ps budget, and at SS an output must stay stable for 77 ps after
       the edge at the top register, where the old budget gave 48 ps.
     - serious
     - The partition's ``core_clk`` budgets are derived again for both
       corners from an offset window of about 61 ps at SS and 49 ps at FF,
       which is the variation of the two private branches plus up to 30 ps
       between an interface register and the port registers, with 20 ps more
       for the port registers' offset from the partition's mean (D2). Inputs
       are held to 200 ps (max) and -30 ps (min), outputs to 145 ps and
       -100 ps, in the partition's functional constraints and its sign-off
       configuration.
     - sign-off timing of ``cdr_lane`` with these budgets; flat timing at
       SS and FF (``make flat-checks``)
   * - C2
     - The partition's registers are clocked at about 584 ps (270 + 314).
       A top clock gate tapped at that arrival adds 56 to 86 ps at SS and
       its leaf stage 43 to 54 ps, so the capture registers and SRAM clock
       pins behind it are clocked at 640 to 685 ps, above the
       specification's 595 ps insertion delay.
     - serious
     - Each of the top's clock gates is tapped earlier by its own delay and
       that of its subtree, at both corners, and the sinks behind it are
       balanced. The gating check is budgeted on the enable.
     - flat clock tree script (``scripts/clock_tree.tcl``) at SS and FF, in
       ``make flat-checks``; on the top of 00fc5a1 the insertion is 369.8 ps
       at FF and **600.4 ps at SS**, a miss listed in the README's open work;
       at the clock tree stage of the top from 6102a9c the top's sinks lie
       at most 549.9 ps at SS, and on that top's final layout the flat
       insertion is 585.0 ps at SS and 380.1 ps at FF, with the top's
       registers at 506.1 to 564.9 ps at SS (run record "The top from the
       RTL of 6102a9c, with branches tuned at both corners"); the top of
       the current RTL is not yet routed
   * - C3
     - The first flops of the command stream and the flat reference register
       in a partition share only the clock root. The 5% variation on about
       545 ps of unshared path at each end (about 54 ps at SS) is more than
       the 35 ps input path, so hold on ``cmd_valid``, ``cmd_data`` and
       ``cap_ready`` comes to about -27 ps at SS before the flop's hold time
       and -22 ps at FF. Flat timing gave -22.0 ps at SS and -23.2 ps at FF
       (run record "Both levels from a clean checkout, first change pass").
     - serious
     - Hold on these inputs is planned from the unshared clock path at both
       corners. The top's constraints give them a minimum input delay of
       -55 ps, the variation at SS (44 ps at FF), and the top's hold repair
       puts that delay on them.
     - flat timing in the functional mode at SS and FF
       (``make flat-checks``): hold met, +14.75 ps at SS and +5.07 ps at FF
       on the top after its third change pass (run record "Third change
       pass on the routed top")
   * - C4
     - The reserved M7 bands (6.4 um every 19.2 um from x = 0) cross the
       four copies at 14.0, 8.3, 2.1 and 15.5 um from their west edges, so
       every copy takes its supply onto its M6 pins in other places. An ir
       run of the partition fed at the crossings of one copy tells nothing
       of the others.
     - serious
     - The M7 bands are 6.848 um wide every 20.304 um, a sixth of the
       partition pitch of 121.824 um, so that every copy meets the M7 straps
       at the same 264 places a rail. ``scripts/partition_feed_points.py``
       writes those crossings as the partition's IR feed points and stops if
       the copies differ.
     - ir at both levels; the feed point script on the top's grid
   * - C5
     - The two mutants that survive at the top hold a clock gate's enable at
       1, which changes nothing at the ports, and the sign-off bench may not
       look inside the design to catch them.
     - serious
     - The specification states when each clock gate must be closed. A unit
       test outside the sign-off bench (``tests/unit/clock_gates``) fails
       when either gate stays open at such a time, and the two survivors
       stay listed with that argument, marked as reasoning.
     - unit test ``tests/unit/clock_gates``; sign-off ``mutants`` check
   * - D1
     - With the lane chain timed from the lane clock's pin, the lane tree
       (up to 367 ps at SS with derate) lies inside the path to
       ``scan_out[4]``. With 533 ps at both levels the partition may use
       all of 503 ps, and the top's 98 um of M5 and its port buffer (about
       55 ps) arrive some 37 ps late.
     - serious
     - The partition's ``scan_out[4]`` budget is 634 ps, which leaves the
       top 100 ps beyond its own half period.
     - setup to ``scan_out[4]``, ``[9]``, ``[14]`` and ``[19]`` at the
       top's sign-off and in flat timing at SS
   * - D2
     - The ``core_clk`` budgets count from the mean arrival of all the
       partition's registers, while the top's interface registers are
       balanced to its port registers. With the port registers 15 ps off
       the mean, a ``cfg_*`` input misses hold by 12 ps flat at FF while
       the partition passes.
     - minor
     - Each budget adds 20 ps for the port registers' offset from the mean
       (C1's figures).
     - flat timing at SS and FF on every ``core_clk`` partition port
   * - D3
     - The top's drop analysis draws a partition's current where its M6
       pins meet the grid first, so the pins' width, not the grid, set most
       of the top's drop, while the wider pins take about a tenth more of
       the partition's M6 tracks.
     - minor
     - The pins are 0.544 um wide. The partition's global route is the test
       of the M6 tracks, and the top's sign-off IR, with its own cells
       drawing current, the test of the drop.
     - global route of ``cdr_lane`` with 0.544 um pins; ir at the top
   * - D4
     - The M7 reservation loop added a period at a time and, with the die
       exactly 24 periods wide, drew a 25th blockage of zero width at the
       east edge.
     - minor
     - The loop counts whole bands.
     - floorplan check on the top (``scripts/check_floorplan.py``)
   * - D5
     - The hold trim pass costs a removed buffer as its own delay plus
       5 ps, which leaves out the joined wire and the driver's lighter
       load, and it writes its database without checking hold, the
       channel's density or the router's report. On the partition
       ``lane_data[48]`` ended at 13.6 ps at FF against the pass's 20 ps,
       and a result over 45% would pass the stage and fail later.
     - serious
     - The stage checks the pass's result before it hands it on: the
       trimmed layout is extracted again and timed one corner a session
       (setup at SS, hold at SS and FF, and the repair's 12 ps on every
       endpoint that the pass changed), the router's and antenna
       checker's last counts are read from the pass's log, and the
       floorplan check runs on it. Any miss stops the stage.
     - ``flow/cdr_lane/trim_check.tcl`` in ``make lane-trim``;
       ``make test-trim-check`` (a layout without its hold buffers, the
       layout before the pass, a log with routing violations)
   * - D6
     - The top's stages read the partition's timing views, but their
       stamps hash only its abstract, so after the trim the top's layout
       stands and nothing redoes its timing against the new views.
     - serious
     - The top's sign-off, flat timing in both modes at SS and FF and the
       Gray table are run again on the trimmed partition. Every top stage
       after synthesis now hashes the partition's three timing views with
       its scripts (``TOP_LIBRARIES`` in the Makefile), and the droute
       stages hash the timing setup that they source.
     - top sign-off and ``make flat-checks`` on the trimmed partition
       (func FF hold +5.1 ps flat); the clean-checkout build of this
       Makefile builds the top from the partition's own views
   * - D7
     - The trimmed partition's database was made by a trial of the pass in
       a folder of its own and copied into the build under the stage's
       stamp, so make had not yet shown that it builds the same database.
     - minor
     - The same stage runs from a clean checkout, and its database is
       compared with the copied one.
     - the clean-checkout build of f1d6415: its trimmed and final partition
       databases equal the copied ones byte for byte, and its GDS and SPEF
       differ only in their dates
