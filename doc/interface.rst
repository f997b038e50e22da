Nyasa-CDR interface
===================

This is what you see at the ports and registers of ``cdr_top`` and of the lane
partition ``cdr_lane``. It is complete enough to verify the block from. Times
are in ``core_clk`` cycles unless a lane clock is named.

Top ports
---------

K is 0 to 3. Every input has its first flop next to its pin, and every output
leaves a flop through a buffer only.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - north, center
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - core reset, active low, synchronized in the top
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 1, 64
     - ``core_clk``
     - north
     - command stream
   * - ``cmd_ready``
     - out
     - 1
     - ``core_clk``
     - north
     - command stream ready
   * - ``cap_valid``, ``cap_data``
     - out
     - 1, 128
     - ``core_clk``
     - north
     - capture and reply stream
   * - ``cap_ready``
     - in
     - 1
     - ``core_clk``
     - north
     - capture stream ready
   * - ``lane_clkK``
     - in
     - 1
     -
     - south, under partition K
     - lane K's clock from its PHY
   * - ``lane_rst_nK``
     - in
     - 1
     - asynchronous
     - south, under partition K
     - lane K's reset, active low, synchronized in the partition
   * - ``lane_validK``, ``lane_dataK``
     - in
     - 1, 256
     - ``lane_clkK``
     - south, under partition K
     - lane word, 32 samples, sample i in bits 8i+7 to 8i
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     -
     - north
     - scan chains; chains 5K to 5K+4 run through partition K (5K+4 on
       ``lane_clkK``), chains 20 to 23 are the top's

Both streams follow the valid/ready rule: a beat moves in a cycle in which
valid and ready are both 1. ``cap_valid`` never falls and ``cap_data`` never
changes while a beat waits for ``cap_ready``. ``cmd_ready`` does not depend on
``cmd_valid``.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``lane_clk``, ``lane_rst_n``, ``lane_valid``, ``lane_data``
     - in
     - 1, 1, 1, 256
     - south
     - as at the top
   * - ``core_clk``
     - in
     - 1
     - north
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - north
     - core reset, synchronous to ``core_clk``, from the top's synchronizer
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 4, 32
     - north
     - register write, taken in the cycle after it is presented
   * - ``stat_addr``
     - in
     - 4
     - north
     - status address
   * - ``stat_data``
     - out
     - 32
     - north
     - status selected by ``stat_addr`` two cycles earlier
   * - ``perr_valid``, ``perr_value``
     - out
     - 1, 16
     - north
     - mean phase error M of each word
   * - ``freq_word``
     - in
     - 32
     - north
     - UI period P from the shared integrator
   * - ``dec_valid``, ``dec_count``, ``dec_bits``, ``dec_phase``,
       ``dec_slip``
     - out
     - 1, 4, ``DECISION_SLOTS``, 10, 1
     - north
     - decisions of one word: n, the bits (bit 0 earliest), floor(16 A) and
       the slip mark
   * - ``dec_running``
     - out
     - 1
     - north
     - lane enabled, both sides of its buffer out of reset and handshake,
       and the words read before the last halt out of the pipeline
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     - north
     - chains 0 to 3 on ``core_clk``, chain 4 on ``lane_clk``

Every partition port is registered next to its pin inside the partition.

Commands
--------

A command is one 64-bit word on the command stream.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - opcode
   * - 57:56
     - physical lane, for lane opcodes
   * - 55:48
     - register address (4 bits for a lane register)
   * - 47:32
     - tag, returned in the reply
   * - 31:0
     - data

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - action
   * - 0
     - ``NOP``
     - none
   * - 1
     - ``WRITE_TOP``
     - write a top register
   * - 2
     - ``WRITE_LANE``
     - write a lane register of the physical lane
   * - 3
     - ``READ_TOP``
     - reply with a top register
   * - 4
     - ``READ_LANE``
     - reply with a lane status word of the physical lane
   * - other
     -
     - ignored, no reply

Bits 59:58, bits 57:56 of top opcodes and bits 55:52 of lane opcodes are
ignored. A write to an address that does not exist is ignored. A read of an
address that does not exist replies with 0. Writes take effect in command order, and
a read sees every write that was accepted before it.

Replies
~~~~~~~

A reply is one beat on the ``cap_`` stream.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127
     - 1, a reply
   * - 95:64
     - ``cmd_data[63:32]`` of the read
   * - 31:0
     - the register value
   * - others
     - 0

Replies keep command order. A pending reply takes the next beat of the stream,
ahead of capture data. With ``cap_ready`` at 1 a reply moves 3 cycles after
its read is accepted, or 9 for a ``READ_LANE`` or a ``READ_TOP`` of 0x10 to
0x13. ``cmd_ready`` is 1 while fewer than three replies are pending or in
flight, and can be 0 while three are; a reply still counts in the cycle
after its beat moves. ``cmd_ready`` and ``cap_valid`` fall
within three cycles of ``core_rst_n`` falling, because the reset passes the
top's two-flop synchronizer, and a command accepted before ``cmd_ready``
falls is lost with the reset.

Top registers
-------------

Bits outside the listed fields of a top or lane register read 0 and are
ignored when written.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``CONTROL``
     - read, write
     - 0
     - 0: hold the integrator
   * - 0x01
     - ``FREQ_INIT``
     - read, write
     - 0x0334_8348
     - P loaded into the integrator after reset and on every write, as
       written (3.2051 samples, 9.36 Gb/s at 937.5 MHz). The integrator
       limits it to 2.5 to 4.0 samples at its next update unless ``CONTROL``
       bit 0 holds it
   * - 0x02
     - ``KI``
     - read, write
     - 16
     - 7:0 ki
   * - 0x03
     - ``LANE_MAP``
     - read, write
     - 0xE4
     - 2L+1:2L, physical lane of logical lane L
   * - 0x04 to 0x07
     - ``DESKEW0`` to ``DESKEW3``
     - read, write
     - 0
     - 6:0 deskew of logical lane L in UI, 0 to 64; larger values read and act
       as 64
   * - 0x08, 0x09
     - ``PATTERN_LOW``, ``PATTERN_HIGH``
     - read, write
     - 0
     - pattern bits 31:0 and 63:32
   * - 0x0A, 0x0B
     - ``MASK_LOW``, ``MASK_HIGH``
     - read, write
     - 0
     - mask bits 31:0 and 63:32
   * - 0x0C
     - ``PRE_TRIGGER``
     - read, write
     - 512
     - 9:0 entries kept before the trigger entry
   * - 0x0D
     - ``CAPTURE``
     - write
     -
     - value written: 0 arms, 1 forces a trigger, 2 aborts; other values are
       ignored. Reads 0
   * - 0x10
     - ``STATUS``
     - read
     -
     - 1:0 capture state (0 idle, 1 armed, 2 triggered, 3 readout); 7:4
       running lanes (physical); 11:8 included lanes (logical); 15:12 realign
       sticky (logical)
   * - 0x11
     - ``FREQ_WORD``
     - read
     -
     - P now sent to the lanes
   * - 0x12
     - ``TRIGGER_ADDRESS``
     - read
     -
     - 9:0 entry of the last trigger
   * - 0x13
     - ``REALIGN``
     - read, write 1 to clear
     - 0
     - 3:0 realign sticky bits, logical lanes
   * - 0x1F
     - ``ID``
     - read
     - 0x4344_520A
     - design identifier, low byte ``DECISION_SLOTS``

Lane registers
--------------

Writes use ``WRITE_LANE`` with the address in bits 51:48. Reads use
``READ_LANE`` and return the status word at that address.

.. list-table::
   :header-rows: 1

   * - address
     - write
     - reset
     - bits
   * - 0x0
     - ``CONTROL``
     - 0
     - 0: lane enable; 1: clear the slip count and sticky slip bit (write 1);
       2: clear the sticky overflow flag (write 1)
   * - 0x1
     - ``THRESHOLD``
     - 128
     - 7:0 decision and crossing threshold
   * - 0x2
     - ``KP``
     - 32
     - 7:0 kp, proportional gain kp / 256
   * - 0x3
     - ``EYE_WINDOW``
     - 10
     - 4:0 w, eye monitor window of 2^w words, 0 to 31. Windows count the
       words processed since the core reset. A write does not restart the
       window, which ends with its 2^w-th word, or with the next word if it
       has passed that already

.. list-table::
   :header-rows: 1

   * - address
     - read
     - bits
   * - 0x0
     - ``STATUS``
     - 0: enable; 1: ``dec_running``; 2: sticky slip; 3: sticky overflow;
       4: buffer halted by the reset handshake
   * - 0x1
     - ``SLIP_COUNT``
     - 31:0 slips since the last clear, saturating
   * - 0x2
     - ``OVERFLOW_COUNT``
     - 31:0 rising edges of the synchronized overflow flag, saturating
   * - 0x3
     - ``EYE_MARGIN``
     - 11:0 smallest margin of the last window; 0 until the first window
       ends, and 4,095 for a window without a decided center
   * - 0x4
     - ``WORD_COUNT``
     - 31:0 words processed by the datapath, wrapping
   * - 0x5
     - ``PHASE``
     - 31:0 accumulator A
   * - 0x8
     - ``THRESHOLD``
     - read back
   * - 0x9
     - ``KP``
     - read back
   * - 0xA
     - ``EYE_WINDOW``
     - read back
   * - others
     -
     - 0

The overflow flag is set on the lane side and cleared by a request that
crosses from the core side. A clear that meets a new overflow in the same
cycle leaves the flag set.

Capture entry
-------------

A capture entry has bit 127 at 0. Lane field L (L = 0 to 3) holds bits
30L+29 to 30L.

.. list-table::
   :header-rows: 1

   * - bits of the field
     - content
   * - 11:0
     - the c aligned bits of logical lane L, bit 0 earliest; bits at c and
       above are 0, and all are 0 for a lane that is left out
   * - 21:12
     - ``dec_phase`` of the first word that starts in the entry
   * - 25:22
     - offset of that word's first bit in the entry
   * - 26
     - a word starts in the entry (phase and offset are valid)
   * - 27
     - a word that starts in the entry had a slip
   * - 28
     - the lane joined the common advance in this entry
   * - 29
     - the lane is included

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 123:120
     - common count c, 0 to 12
   * - 126:124
     - 0
   * - 127
     - 0, capture data

Requests that meet
------------------

The bench run is the sign-off testbench's ``+test`` run that exercises the case
and checks its outcome.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - bench run
   * - status read during readout
     - the reply takes the next beat; readout resumes after it
     - ``readout``
   * - status read at the last beat of a readout
     - the reply follows the last beat, or precedes it if the last beat has
       not yet been loaded
     - ``readout``
   * - read of a register followed by a write to it
     - a ``READ_TOP`` outside 0x10 to 0x13 takes its value in the cycle
       after it is accepted, so the write never shows. A ``READ_LANE`` or a
       ``READ_TOP`` of 0x10 to 0x13 takes it six cycles after acceptance, so
       a write accepted in between can show. Wait for the reply before you
       write the register that you read
     - none; the bench waits for every reply
   * - arm while armed or triggered
     - capture restarts from the arm; entries written before are lost
     - ``readout``
   * - arm during readout
     - ignored; the readout goes on
     - ``readout``
   * - force trigger before ``PRE_TRIGGER`` entries are written
     - held, and taken once they are written
     - ``readout``
   * - abort
     - capture or readout ends; a beat already on ``cap_data`` stays until it
       is taken
     - ``readout``, ``exact``
   * - a pattern trigger and a force in the same cycle
     - one trigger, in that entry
     - ``readout``
   * - configuration write in mid-traffic (``THRESHOLD``, ``KP``,
       ``DESKEW``, ``LANE_MAP``)
     - takes effect for words that reach the stage after the write; a
       ``LANE_MAP`` or ``DESKEW`` write empties and refills the lanes that it
       changes, which set their realign bits
     - ``ppm``, ``workload``; the word at which ``KP`` takes effect only in
       ``exact``, between words
   * - ``FREQ_INIT`` write while the loops run
     - the integrator is loaded, as written, and limited at its next
       update; the lanes step with the new P within ten cycles of the
       command's acceptance
     - ``workload``, for the integrator
   * - ``FREQ_INIT`` write of a P outside 2.5 to 4.0 samples
     - each lane steps at most one word with the written P, and the next
       update sets F to the nearer limit. With ``CONTROL`` bit 0 set the
       written P stays until the hold is cleared or another value is
       written. The specification's section on periods outside the
       integrator's limits gives the lane's rules for every value
     - ``workload``, for the integrator
   * - command in the first cycle after ``core_rst_n`` rises
     - after a reset of two cycles or more it waits, because ``cmd_ready``
       stays 0 until the reset has passed the top's synchronizer, and is
       accepted in the fourth cycle. It sees every register at its reset
       value. After a reset of one cycle ``cmd_ready`` can still be 1 in that
       cycle, and a command accepted then is lost with the reset
     - ``reset``
   * - lane reset in mid-traffic
     - the lane leaves the common advance at once and refills after the
       handshake; the other lanes stay aligned
     - ``reset``
   * - ``WRITE_LANE`` to lane K in the first cycle after ``lane_rst_nK``
       rises
     - accepted as any other command, and it acts, because the core side of
       lane K is not reset
     - ``reset``, ``disable``
   * - lane word in the first ``lane_clkK`` cycle after ``lane_rst_nK`` rises
     - dropped, because the handshake still halts the buffer
     - ``stop``
   * - lane disable in mid-traffic
     - as a lane reset; its buffer is emptied by the handshake. No word is
       read from the fifth edge after the disable is accepted, and which of
       the words read before then reach the aligned stream is free
     - ``disable``
   * - overflow clear meeting a new overflow
     - the flag stays set
     - ``disable``, a clear while the buffer overflows
   * - slip clear meeting a slip
     - the count after the clear holds the slips of the word that met it (1
       or 2), and the sticky bit is set
     - ``overrate``, a clear while the lane slips
