Meridian-ACQ interface
======================

Meridian-ACQ has two clock domains. The core domain (``core_clk``, 87.5 MHz, or 100 MHz in the 3.2 GS/s speed grade) takes the eight lanes, records and reads out. The ring domain (``ring_clk``, 20 MHz, asynchronous to the core) holds the register ring node and the configuration registers. This page gives what you see at the ports and in the registers. The internal structure is in *Meridian-ACQ specification*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 11.428 ns (10 ns in the 3.2 GS/s grade)
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low. Asserted asynchronously, released through a two-stage synchronizer
   * - ``lane_data``
     - in
     - 320
     - Lane *k* on bits 40k+39..40k. Four 10-bit symbols per word, symbol 0 in bits 9..0 and first in time
   * - ``trig_valid``
     - out
     - 1
     - High for one cycle for every sample word that holds a trigger crossing while the trigger is enabled
   * - ``trig_position``
     - out
     - 5
     - Position (0 to 31) of the first crossing in that word
   * - ``ts_valid``
     - out
     - 1
     - High for one cycle, exactly 10 core cycles after each ``trig_valid``, whether or not a record takes that crossing
   * - ``ts_word``
     - out
     - 32
     - Index of the sample word that holds the crossing
   * - ``ts_position``
     - out
     - 5
     - Equal to the ``trig_position`` of that crossing
   * - ``ts_fraction``
     - out
     - 8
     - Interpolated distance of the crossing before sample ``ts_position``, in 1/256 of a sample interval
   * - ``rd_valid``, ``rd_data``, ``rd_last``
     - out
     - 1, 32, 1
     - Readout stream
   * - ``rd_ready``
     - in
     - 1
     - Readout flow control
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 50 ns
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low. Asserted asynchronously, released through a two-stage synchronizer
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - Ring input from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - Ring output to the next node
   * - ``test_mode``
     - in
     - 1
     - Must be 0 in functional mode. 1 bypasses both reset synchronizers for scan
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Must be 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - Scan chains 0 to 8. Chain *k* < 8 sits in the core domain, chain 8 in the ring domain

Every output except ``scan_out`` comes straight from a register. No input reaches an output in the same cycle.

Lanes
-----

Each lane carries one converter slice as an 8b/10b stream. Within a lane, bit 0 of a word is first in time, and word *n* is followed by word *n*\ +1. A 10-bit symbol holds the code bits a, b, c, d, e, i, f, g, h, j in bits 0 to 9. The comma K28.5 is ``0x17C`` at negative running disparity and ``0x283`` at positive running disparity.

Alignment
~~~~~~~~~

The lane searches every bit offset 0 to 39 of the previous and the current word for K28.5. It keeps one candidate offset. A comma at the candidate offset confirms it, a comma elsewhere becomes the new candidate. Once a candidate is confirmed, the lane locks to that offset, or moves its lock there if it was locked elsewhere. Two commas at one offset therefore lock the lane, and a slip of the serial stream moves the lock after two markers. Where several offsets hold a comma in one window, the lowest offset is taken. While the core is not configured, every lane holds its lock and candidate clear, so a lane counts only the commas of words presented from the cycle before the execute cycle of the APPLY that configures the core. Revisions ``0x01`` and ``0x02`` lock on commas that arrive while the core waits for its configuration, and can then report a deskew error on a legal link.

Word kinds
~~~~~~~~~~

After alignment each word is decoded with running disparity. When a lane locks or moves its lock, the running disparity continues from the comma that confirmed the lock: ``0x17C`` leaves it positive and ``0x283`` leaves it negative. The locking marker also reseeds the descrambler.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Kind
     - Symbols
     - Meaning
   * - Marker
     - K28.5, then three data symbols (the transmitter sends the lane number, 0, 0; the values are not checked)
     - Not scrambled. Reseeds the descrambler. Carries no samples
   * - Data
     - Four data symbols
     - Four scrambled samples, byte *j* from symbol *j*
   * - Error
     - Anything else: an invalid code, a control symbol in a data position, K28.5 after symbol 0
     - Counts as a data word with invalid symbols decoded as 0x00, and sets the lane's code error flag

Symbols are decoded sub-block by sub-block. A symbol other than K28.5 is invalid when its 6b or 4b sub-block is in neither column of the 8b/10b data code table, or when it breaks the rule for D.x.7. An invalid symbol decodes as 0x00 and sets the lane's code error flag. A valid symbol decodes to its value, also when its two sub-blocks are not a pair from one column. Each sub-block that the running disparity forbids sets the lane's disparity error flag, within an invalid symbol too. The running disparity follows every sub-block as the 8b/10b standard gives it, through invalid symbols as well.

Scrambling
~~~~~~~~~~

Data bytes are scrambled with a 16-bit LFSR, polynomial x^16 + x^15 + x^13 + x^4 + 1, state s[15:0]. A marker word sets the state to ``0xFFFF``. For each data byte, in symbol order, eight key bits k0 to k7 are taken, each as s[15] followed by one step ``s = {s[14:0], s[15] ^ s[14] ^ s[12] ^ s[3]}``. The key byte is {k7, ..., k0}, and the sample is the received byte XOR the key byte. Error words step the LFSR like data words.

Training check
~~~~~~~~~~~~~~

With the training check on (register TRAINING), the *n*-th data word after a marker (*n* = 0, 1, ...) must hold the descrambled bytes (4n + j) mod 256 in byte *j*. A mismatch sets the lane's training error flag.

Deskew
~~~~~~

Each lane's words enter an elastic buffer of ``DESKEW_DEPTH`` words. When every lane is locked, the block waits for one marker on each lane and then reads all lanes so that their marker words leave together. The lanes may differ by at most ``DESKEW_DEPTH`` - 2 words. To acquire, the buffer restarts each lane's write position at its marker, and opens a round only on a marker that follows at least ``DESKEW_DEPTH`` words without one, so the markers of one lane must be at least ``DESKEW_DEPTH`` + skew words apart (2 ``DESKEW_DEPTH`` - 2 at the largest skew). Once the deskew is locked, the write and read positions run free and any marker spacing is accepted. A lane that shows a second marker before every lane has shown one, a later marker that does not leave together with the others, or no marker where the others leave theirs, sets ``deskew_error`` and the deskew waits for the next round of markers. The count of words without a marker restarts at each marker on any lane, whether the deskew acquires or is locked, at REALIGN and while a lane is out of lock, but not at a deskew error. A marker out of place is found as its word leaves the buffer, 3 cycles after the latest lane's copy of that word has entered it, and markers that enter before then pass as data. After an error the deskew therefore locks at the first round whose markers all enter after the error is found and whose first marker follows at least ``DESKEW_DEPTH`` words without a marker on any lane, and the sample words from the misplaced marker to that round are lost. Revisions ``0x01`` and ``0x02`` restart the count at the error and can let that round pass. Revision ``0x03`` restarts it only at markers written while the deskew acquires, so after an error it can open a round on a marker that follows the misplaced one by fewer than ``DESKEW_DEPTH`` words. When the deskew unlocks, words still in its buffers are dropped, and words that have left them are delivered. Marker words leave a gap in the sample stream.

Sample order
~~~~~~~~~~~~

Each sample word holds 32 samples, position 0 earliest. Position *p* takes the deskewed byte ``slice_map[p]``, where byte *i* is lane *i*/4, byte *i* mod 4. The reset map is ``slice_map[p]`` = 4(p mod 8) + p/8, so that lane *k* carries converter slice *k*'s samples *k*, *k*\ +8, *k*\ +16 and *k*\ +24.

Trigger and timestamp
---------------------

Samples are unsigned 8-bit values. With the rising slope, a sample is *below* when x < level - hysteresis (compared with sign, so nothing is below when the hysteresis exceeds the level) and *above* when x >= level. With the falling slope, *below* means x > level + hysteresis and *above* means x <= level. A below sample arms the trigger and an above sample disarms it. A sample fires when it is above and the trigger was armed just before it. The armed state carries from word to word, and is cleared by reset, while the trigger is disabled, and by every APPLY that is not refused. After such an APPLY, a fire therefore needs a below sample under the new settings first, even where the old settings had left the trigger armed.

Each sample word is compared, checked for a fire and interpolated with one set of settings. A word that reached the trigger before the APPLY uses the old settings throughout, and every later word the new ones.

For every sample word with at least one firing sample, ``trig_valid`` is high for one cycle with the first firing position. It follows the latest lane's word that holds the sample by at most 12 core cycles (10 in this design, 11 when the latest lane's word starts at bit offset 0).

The timestamp follows 10 cycles later, for every crossing that ``trig_valid`` reports. A record takes at most one of them, and its descriptor names it by ``ts_word`` and ``ts_position`` (below). ``ts_word`` counts sample words since the core reset ended (the first is 0, and it wraps at 2^32). ``ts_fraction`` is floor(256 (x[i] - level) / (x[i] - x[i-1])) on the rising slope and floor(256 (level - x[i]) / (x[i-1] - x[i])) on the falling slope, where x[i-1] is sample 31 of the previous sample word when i is 0. The crossing then lies ``ts_fraction``/256 of a sample interval before sample ``ts_position``.

Recording
---------

An ARM command starts a record. The first sample word after the core executes the command is record word 0. Its ``ts_word`` index is reported as ``record_start_word``.

Decimation
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Output sample *m*, with ratio R = 2^shift
   * - 0 pass
     - Input sample *m* (the shift is ignored)
   * - 1 pick
     - Input sample *m*\ R
   * - 2 average
     - floor of the mean of input samples *m*\ R to *m*\ R + R - 1

Input samples are counted from record word 0. One output word of 32 samples leaves for every R input words. A crossing at input word *W* (counted from record word 0), position *i*, lies at output sample d = (32W + i) >> shift, which is position d mod 32 of output word d / 32. Where several crossings fall into one output word, the earliest counts.

Record format
~~~~~~~~~~~~~

Output words are written to all eight banks at one address, with samples 4b to 4b+3 in bank *b*. The first output word goes to address 0, and addresses wrap at 512.

The record controller ignores crossings in the first ``pre`` output words. The first crossing after that, in output word A at position p, is the trigger. Words up to and including A are written as they are. From address A+1 on, each written word holds the previous output word's samples p to 31 followed by the current output word's samples 0 to p-1, so the trigger sample is sample 0 of address T = A+1. ``post`` such words are written, at T to T + post - 1, and the record is complete. Samples p to 31 of word A thus appear twice, once at A and once at the start of T.

The descriptor (DESCRIPTOR0 to DESCRIPTOR3) gives T, p, ``pre_words``, ``post_words``, the decimation, the forced flag, ``record_start_word``, and the trigger's input location ``trigger_word`` and ``trigger_input_position``. ``pre_words`` is the number of words written before A, at most ``pre``. It is below ``pre`` only for a forced trigger (STOP) in the first ``pre`` words, and readout then starts at A - ``pre_words`` and never returns words of an earlier record.

``trigger_word`` and ``trigger_input_position`` are the ``ts_word`` and ``ts_position`` of the crossing that the record took, so you can pick its timestamp among all those reported while the record ran. With decimation, the trigger sample is the output sample that holds this input sample. For a forced trigger they give the first input sample of output word A, that is the ``ts_word`` index of that word's first input word and position 0.

Readout
-------

A READ command reads the complete record in time order: the ``pre_words`` words before the trigger word, the trigger word, then the ``post_words`` words from T. That is ``pre_words`` + 1 + ``post_words`` record words. Each record word leaves as eight 32-bit words, bank 0 first, with sample 4b+j in bits 8j+7..8j of bank *b*'s word. ``rd_last`` marks the final word.

A word transfers at a rising edge of ``core_clk`` when ``rd_valid`` and ``rd_ready`` are both high. Once ``rd_valid`` is high, ``rd_valid``, ``rd_data`` and ``rd_last`` hold until the transfer, and every readout ends with a transfer that has ``rd_last`` high. With ``rd_ready`` held high, one word transfers every cycle. A record can be read again, until the next ARM.

A STOP command abandons a readout. No further bank reads are issued. Words keep leaving the port in record order until the reads in flight have landed, which takes a few cycles. The words then left in the FIFO are dropped, except the word that the port is offering. That word stays until it transfers. Unless it carries ``rd_last``, one end word follows it with ``rd_data`` = 0 and ``rd_last`` high, so the host always sees the record end. Readout abandoned is set, and the readout stays active until the end word has transferred. Once the reads have landed the banks are free, so an ARM is accepted while the port still holds its last words, but a READ is refused until the end word has transferred.

Ring
----

The ring node passes frames from ``ring_in_*`` to ``ring_out_*``. A frame is a run of consecutive ``ring_clk`` cycles with the valid bit high. Every frame that the node takes leaves it two ``ring_clk`` cycles later, byte for byte and with the same length.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Byte
     - Field
     - Use
   * - 0
     - response (bit 7), hop (bits 6:0)
     - A node that executes the frame sets response. Other nodes decrement a non-zero hop and pass a response unchanged
   * - 1
     - write (bit 7), address (bits 6:0)
     - Register address. Write = 1 writes, 0 reads
   * - 2 to 5
     - data, least significant byte first
     - Write data, or on a read the register value put in by the executing node
   * - 6
     - status
     - Bit 0 done, bit 1 error (unknown address, write to a read-only register, or a refused command write), set by the executing node, which writes 0 to bits 7:2

The node executes a frame with hop 0 and response 0 only when the frame has exactly 7 bytes. Because the length is known only at the last byte, a frame of another length addressed to the node still leaves with the response bit set and, for a read, with register data in bytes 2 to 5. It is not executed, and its byte 6 and any later bytes pass unchanged, so its done bit stays 0.

Registers
~~~~~~~~~

Registers are 32 bits wide. Unused bits read 0 and ignore writes. Reads have no side effects. A read of an unknown address returns 0 with the error bit.

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 68

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x00
     - ID
     - RO
     - ``0x4D41_0004`` (revision ``0x04``, release 2.4). Bits 7:0 are the block's revision, which a metal-only release may change, and bits 31:8 are fixed. Revisions ``0x01`` (release 2.1), ``0x02`` (release 2.2) and ``0x03`` (release 2.3) read ``0x4D41_0001``, ``0x4D41_0002`` and ``0x4D41_0003``
   * - 0x01
     - COMMAND
     - WO
     - Bit 0 APPLY, 1 ARM, 2 STOP, 3 READ, 4 REALIGN, 5 CLEAR. Reads 0
   * - 0x02
     - STATUS
     - RO
     - Bit 0 core in reset, 1 command busy, 2 all lanes locked, 3 deskew locked, 6:4 record state (0 idle, 1 prefill, 2 waiting for trigger, 3 post-trigger, 4 complete), 7 readout active, 8 record valid, 9 core configured. Sticky: 16 apply refused, 17 arm refused, 18 read refused, 19 command overrun, 20 deskew error, 21 readout abandoned, 22 level crossed (revision ``0x02`` and later, 0 in revision ``0x01``)
   * - 0x03
     - LANE_STATUS
     - RO
     - Bits 7:0 lane locked. Sticky, one bit per lane: 15:8 code error, 23:16 disparity error, 31:24 training error
   * - 0x04
     - DESCRIPTOR0
     - RO
     - Bits 8:0 T, 13:9 p, 17:14 decimation shift (the shift applied at the record's ARM, also in pass mode, where the record ignores it), 19:18 decimation mode, 20 forced, 21 valid, 26:22 ``trigger_input_position``
   * - 0x05
     - DESCRIPTOR1
     - RO
     - Bits 8:0 ``pre_words``, 24:16 ``post_words``
   * - 0x06
     - DESCRIPTOR2
     - RO
     - ``record_start_word``
   * - 0x07
     - DESCRIPTOR3
     - RO
     - ``trigger_word``
   * - 0x08
     - TRIGGER
     - RW
     - Bits 7:0 level (0x80), 15:8 hysteresis (0x04), 16 falling slope (0), 17 enable (1)
   * - 0x09
     - DECIMATION
     - RW
     - Bits 1:0 mode (0), 7:4 shift (0)
   * - 0x0A
     - PRE
     - RW
     - Bits 8:0, pre-trigger words (256)
   * - 0x0B
     - POST
     - RW
     - Bits 8:0, post-trigger words (255)
   * - 0x0C
     - TRAINING
     - RW
     - Bit 0 training check (0)
   * - 0x10 to 0x17
     - SLICE_MAP0 to 7
     - RW
     - Register 0x10+q holds ``slice_map`` entries 4q to 4q+3 in bits 4:0, 12:8, 20:16 and 28:24 (reset: the interleave map)

The RW registers take effect in the core only through an APPLY. Their values read back as written, whatever the core uses.

Sticky flags are cleared by the CLEAR command. Core flags are also cleared by the core reset, and command overrun by the ring reset.

Level crossed (STATUS bit 22, from revision ``0x02``) is set in every core cycle in which ``trig_valid`` is high, whether or not a record is armed or running, so it tells you whether the programmed level and hysteresis see the signal at all. Like the other core flags it reaches STATUS through the status snapshot, and it is kept through a ring reset. While the core waits for its configuration after a core reset, it ignores the lanes, so no crossing can set the flag before the automatic APPLY has executed. Revision ``0x01`` reads the bit as 0.

Commands
~~~~~~~~

A write to COMMAND starts one command transfer to the core. The RW registers are copied into an apply image first, and the core uses the image only when APPLY is set. The core loads the image and the command bits, checks two core cycles later that the transfer is still standing, and then executes in one cycle: APPLY, then REALIGN, CLEAR, STOP, ARM and READ. At the end of that core cycle, the execute cycle, CLEAR clears the sticky flags and REALIGN, STOP, ARM and READ take effect. An APPLY loads its configuration one cycle earlier, so that the other commands of the same write already use it. Command busy stays high until the transfer has completed in both directions. A COMMAND write while busy, while the core is in reset, or while the core waits for its configuration after a reset, is refused: it has no effect, the frame returns the error bit and command overrun is set. A COMMAND write with no command bit set starts no transfer, so bit 1 stays low, but it is refused like any other COMMAND write in these three cases.

REALIGN clears every lane's lock and candidate offset and restarts the deskew. The lanes lock again on two commas and the deskew on the next round of markers, and words still in the deskew buffers are dropped.

STATUS bit 1 also stays high after a command until a status snapshot taken after the command has reached the ring side, so a STATUS read after bit 1 falls shows the command's effect. With ``core_clk`` at 87.5 MHz the snapshot repeats every 6 to 8 ``ring_clk`` cycles, and with a slower core clock it repeats less often. Until the first snapshot after a reset has arrived, STATUS bit 0 reads 1 and the core fields read 0. After a ring reset, bit 1 stays high until the core has finished its side of a command that was in transfer.

The snapshot takes every field in one core cycle, but the units report with lags. The record state and the descriptor show the crossing that a record takes one cycle after level crossed does, and with decimation only once the last input word of its output word has passed as well, up to 2^shift - 1 input words later, plus a cycle for each marker gap among them. Deskew locked falls at the end of a REALIGN's execute cycle, two cycles before the lane lock bits, and rises only after a round of markers once every lane is locked, so no snapshot shows deskew locked beside an unlocked lane. Apply refused is set at the end of the execute cycle, arm refused one cycle later and read refused two cycles later. Readout abandoned is set when the reads in flight have landed, at most 7 cycles after the end of the execute cycle.

The execute cycle can be found from the ports with an ARM, because its record starts at a known word. ``trig_valid`` of a crossing in word ``record_start_word`` is high exactly 4 core cycles after the ARM's execute cycle. A crossing in word ``record_start_word`` - *k* has its ``trig_valid`` *k* cycles earlier, and a marker word between the two, which leaves a gap in the sample stream, moves it one cycle further. Send CLEAR with the ARM in one write to place a crossing against a CLEAR.

An APPLY with ``post`` = 0, ``pre`` + ``post`` > 511, mode 3 or shift > 8 is refused: the old configuration stays and apply refused is set. The trigger settings and the slice map take effect at once. The decimation and the pre and post counts take effect at the next ARM.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome
   * - ``core_rst_n``
     - Clears every core register. Lane lock, deskew, the record, the readout and the applied configuration are lost. ``trig_valid``, ``ts_valid`` and ``rd_valid`` are low and ``rd_ready`` is ignored. The ring keeps forwarding frames, reads of core status return reset values with STATUS bit 0 set, and writes land in the RW registers. When the reset ends, the core asks for its configuration. The ring side withdraws a command that is still in transfer without having executed, copies the RW registers as they stand, and starts an APPLY by itself. The core executes no command until that APPLY arrives, and ignores the lanes until it has executed, so the core always starts with the RW registers as they stand after the reset. If those registers would be refused, the automatic APPLY sets apply refused, and the core stays unconfigured (STATUS bit 9 clear) and passes no sample. It then takes commands, and a valid APPLY configures it. A command withdrawn this way has no effect
   * - ``ring_rst_n``
     - Clears the ring node, the RW registers and any command in transfer. The core keeps its applied configuration and keeps recording and reading out. The apply image is not cleared

After ``ring_rst_n`` rises, the reset synchronizer releases at the second ``ring_clk`` rising edge, and the node first samples its input at the third. It takes a frame only if it sampled ``ring_in_valid`` low at the edge before the frame's first byte, so the earliest frame that it takes has its first byte at the fourth edge. A frame that a reset cuts, or that was under way when the node came out of reset, is neither executed nor forwarded in full.

After ``core_rst_n`` rises, the core synchronizer releases at the second ``core_clk`` rising edge. The first command that the core can execute is the automatic APPLY.

Core clock and core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

You must hold ``core_rst_n`` low for at least four rising edges of ``ring_clk``, so that the ring side sees the reset before the core asks for its configuration again. A shorter reset during the automatic APPLY can leave the core with the registers as they stood before it.

The reset takes effect without a ``core_clk`` edge, so you can stop ``core_clk`` while ``core_rst_n`` is low, and the ring can meanwhile read status and write the RW registers. ``core_rst_n`` can also rise while ``core_clk`` is stopped. The core then stays in reset, and STATUS bit 0 stays set, until the second ``core_clk`` rising edge. No number of ``core_clk`` edges is needed before or at the release. Stop ``core_clk`` only while ``core_rst_n`` is low.

``core_clk`` can run at any rate up to 87.5 MHz (100 MHz in the 3.2 GS/s grade), with no lower limit, for example from a slow reference clock at bring-up. It can change its rate from one cycle to the next, as long as neither phase of a cycle is shorter than 5.714 ns (5.0 ns in the 3.2 GS/s grade). The automatic APPLY, every later command and the status snapshot complete at any such rate. Figures that are counted in core cycles stay as given, and the lanes carry one word per ``core_clk`` cycle at every rate.

You must hold ``ring_rst_n`` low for at least two ``core_clk`` cycles, because a shorter ring reset during a command transfer can let the cut command execute and drop the next one.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ARM while a readout is active
     - Refused, arm refused set. The readout goes on. Once a STOP has ended the bank reads and the reads in flight have landed, an ARM is accepted
   * - ARM while recording (record state 1 to 3)
     - A new record starts
   * - READ while recording (record state 1 to 3), or with no complete record
     - Refused, read refused set
   * - READ while a readout is active
     - Refused, read refused set. The readout goes on
   * - ARM or READ whose execute cycle ends with the transfer that has ``rd_last``
     - The readout still counts as active, so the command is refused. A READ is accepted if its execute cycle is the first cycle after that transfer or later, and an ARM if it is the second or later
   * - STOP while waiting for the trigger or in prefill
     - Forced trigger, position 0, forced flag set, at the next output word that the record controller writes, with or without decimation. Its last input word can have reached the trigger up to 4 cycles before the execute cycle, so the word can hold samples that arrived before the STOP. ``trigger_word`` names it. ``pre_words`` is the number of words written before it, at most ``pre``
   * - STOP in post-trigger (record state 3)
     - No effect. The record completes
   * - STOP during a readout
     - No further reads. Once the reads in flight have landed, the word on offer stays until it transfers, the words behind it are dropped, and an end word with ``rd_last`` follows unless the word on offer was the last. Readout abandoned is set
   * - STOP when idle or complete, without a readout
     - No effect
   * - ARM and READ in one command
     - ARM executes first, so the READ is refused
   * - Ring writes during a command transfer
     - Change only the RW registers. The transfer carries the image taken at the COMMAND write
   * - Ring reset during a command transfer
     - If the core has not reached its execute point, nothing executes and the old configuration stays. Otherwise the command has executed and the handshake completes without the ring side. ``ring_rst_n`` must stay low for at least two ``core_clk`` cycles, because a shorter ring reset can let the cut command execute and drop the next one
   * - Ring reset while the automatic APPLY after a core reset is in transfer
     - If the core has not reached its execute point, the ring side starts the automatic APPLY again with the RW registers' reset values. Otherwise the APPLY has executed with the registers as they stood before the ring reset
   * - Core reset during a readout
     - The readout ends at once, ``rd_valid`` falls, nothing is flagged
   * - Core reset during a command transfer
     - The command is withdrawn if it has not executed, and the core starts with the automatic APPLY of the RW registers as they stand after the reset
   * - APPLY while the trigger is armed
     - The trigger is disarmed. The next fire needs a below sample under the new settings
   * - CLEAR and a ``trig_valid`` pulse in the same core cycle (the CLEAR's execute cycle)
     - Level crossed stays set, like every sticky flag raised in the cycle of a CLEAR. A pulse one cycle before the execute cycle is cleared
   * - CLEAR and a line error
     - The lane's code, disparity or training flag is raised 3 cycles after the cycle that presents the last bits of its word. ``deskew_error`` is raised 4 cycles after the cycle that presents a lane's second marker of a round, and 6 cycles after the cycle that presents the latest lane's word of a round whose markers do not leave together. Each count is one cycle longer when that word starts at bit offset 0. A flag raised before the execute cycle is cleared, and one raised in it or later stays set
   * - APPLY that disables the trigger
     - Words that reached the trigger up to the execute cycle keep the old settings, so ``trig_valid`` can still be high in the execute cycle and the three cycles after it and set level crossed. A CLEAR in the same write can therefore leave the flag set. After it, nothing sets the flag until the trigger is enabled again, and a CLEAR in a later write leaves it clear
   * - Core reset with level crossed set
     - The flag is cleared. STATUS reads 0 in every core field, this bit included, until bit 0 falls, and the flag stays clear until a crossing after the automatic APPLY
   * - A frame cut by a ring reset
     - Dropped: not executed, and its remaining bytes are not forwarded
   * - Write and read of one SRAM address
     - Cannot happen: recording and readout never overlap
   * - Configuration change while recording
     - Trigger settings and the slice map change at once. Decimation and counts wait for the next ARM
