Yildun-CE interface
===================

Yildun-CE takes 8-VSB symbols from the demodulator on its west pads, finds the six training sequences of each M/H group, estimates a 256-tap channel from each, and sends one interpolated 256-tap estimate per data segment to the equalizer on its east pads. A host configures it and loads the training table over SPI on the north pads. This document gives what is seen at the pads and in the registers. The internal arithmetic that decides each output word is in the plan, section Arithmetic.

Pads
----

.. list-table::
   :header-rows: 1

   * - port
     - side
     - direction
     - clock
     - function
   * - core_clk
     - south-west corner pad
     - in
     - own
     - 118.38 MHz core clock, scan_clk (25 MHz) in test mode
   * - rst_n
     - south
     - in
     - async
     - chip reset, active low
   * - scan_en
     - south
     - in
     - core_clk
     - scan shift enable, 0 in functional use
   * - test_mode
     - south
     - in
     - static
     - 1 selects test clocking, scan pads and reset bypass, 0 in functional use
   * - rx_clk
     - west
     - in
     - own
     - 21.524 MHz clock forwarded with the data
   * - rx_data[9:0]
     - west
     - in
     - rx_clk
     - I or Q word, two's complement; rx_data[3:0] are scan_in[3:0] in test mode
   * - rx_seg_sync
     - west
     - in
     - rx_clk
     - 1 on the I word of a segment's first symbol
   * - rx_field_sync
     - west
     - in
     - rx_clk
     - 1 on the I word of the first symbol of a field's first segment
   * - rx_group_start
     - west
     - in
     - rx_clk
     - 1 on the I word of the first symbol of an M/H group's first segment
   * - tx_clk
     - east
     - in
     - own
     - 21.524 MHz clock from the equalizer
   * - tx_data[11:0]
     - east
     - out
     - tx_clk
     - tap word, two's complement; tx_data[3:0] are scan_out[3:0] in test mode
   * - tx_valid
     - east
     - out
     - tx_clk
     - 1 while tx_data holds a tap word
   * - tx_seg_start
     - east
     - out
     - tx_clk
     - 1 with the first word of a segment
   * - spi_sck
     - north
     - in
     - own
     - SPI clock, 20 MHz at most, idle low
   * - spi_cs_n
     - north
     - in
     - spi_sck
     - SPI select, active low
   * - spi_mosi
     - north
     - in
     - spi_sck
     - SPI data in
   * - spi_miso
     - north
     - out
     - spi_sck
     - SPI data out, 0 when spi_cs_n is high and in test mode
   * - irq
     - north
     - out
     - core_clk
     - interrupt, active high level

Outputs are launched on the rising edge of their clock (spi_miso on the falling edge of spi_sck) and change nowhere else. The port budgets are the specification's and stand in the plan, section Port budgets.

Symbol input
------------

Each rising edge of rx_clk samples one 10-bit word and the three flags. A symbol is two words, I first, then Q. A word with rx_seg_sync at 1 is always taken as an I word, so pairing recovers after any error. Between segment syncs, words alternate I and Q. The flags are read on I words only, and are ignored on Q words.

A segment has 832 symbols. A segment starts on rx_seg_sync, or after symbol 831 when no sync comes. rx_group_start is taken only together with rx_seg_sync. rx_field_sync is counted and shown in STATUS, and has no other effect.

Every symbol passes the rx FIFO (8 entries) into the core. A symbol that finds the FIFO full is lost and sets FIFO overflow. The core reads the FIFO whenever it holds a symbol, so rx_clk may lie 100 ppm above or below a half of 11 core_clk periods without loss.

Lost symbols are not counted, so the rest of their segment is numbered short by the number lost, and the next rx_seg_sync restores the count. That number depends on the timing of the FIFO's two clocks and is not specified. A sequence scheduled in that part of the segment may therefore be found on a later symbol or not at all. An estimate whose window holds a lost symbol, or the symbols after one in its segment, has no specified value. Because the tracker carries its state from one estimate to the next, neither has any later estimate until a core reset or rst_n unprimes the tracker, nor any output segment interpolated from these estimates. A loss outside every window, in a segment that holds no scheduled sequence after it, changes no estimate as long as the sequences stay the least distance apart counted in symbols taken.

Framing and the slot schedule
-----------------------------

The core counts symbols within a segment (0 to 831), a free-running segment number (16 bits, wrapping, 0 for the first segment after a core reset, one step for each segment start that the core receives, so segments lost while the rx port is in reset are not counted), and segments since the last group start (0 to 1023, held at 1023, and 1023 until the first group start). After core_reset or rst_n the framer takes symbols from the next rx_seg_sync, which begins segment 0. A group start sets the group segment count to 0 on that segment, and the schedule of a newly committed set already applies to that segment's first symbol. Where two entries of SEQ_POS name the same symbol, the lower k is taken.

The active configuration gives six sequence positions SEQ_POS[k], k = 0 to 5, each a segment offset from the group start and a symbol index in that segment. Sequence k begins on the symbol where the group segment count and the symbol index equal SEQ_POS[k]. It is 1,024 symbols long. Its window runs from 32 symbols before its first symbol to 223 symbols after its last, 1,279 symbols in all, and its estimate has 256 taps, tap t for delay t - 32 symbols.

Estimates are numbered e = 0, 1, 2 and on after a core reset, one for each scheduled sequence, including dropped ones. The estimate's segment number t(e) is the segment number of its sequence's first symbol.

While the correlator works on a window, the sample buffer does not write. Symbols that arrive then are counted but not stored. A sequence whose window begins before the buffer writes again, before the previous window is complete, or before 32 symbols have been written since the core left reset, is dropped: it raises schedule error, and its estimate is the previous one's prediction (see the plan, section Doppler tracker). The buffer holds until the correlator's last pass ends, and every earlier pass ends only once the tracker has taken the results of the pass before it, so a job waiting ahead in the tracker's queue lengthens the hold. The least distance between the first symbols of two sequences is 3,329 symbols at the chip's 12 lanes, and 2,771, 2,492 and 2,312 symbols at 16, 20 and 24 lanes (the plan derives them). Sequences 16 segments apart (13,312 symbols) meet it with a wide margin.

Configuration is double-buffered. The host writes the pending set (SEQ_POS, BRACKET_W0, BRACKET_STEP, BRACKET_RATIO), then writes COMMIT. At the next group start the pending set becomes active, and COMMIT clears. A write to a pending register while COMMIT is 1 is ignored, and sets STATUS.cfg_dropped, so a group never runs on a half-written set. A group start with COMMIT at 0 keeps the active set.

Bracket settings
----------------

Bracket k of a group runs from its sequence k to sequence k + 1, and bracket 5 from its sequence 5 to the next group's sequence 0. When the core detects sequence k of a group, it copies bracket k's start weight, weight step, ratio and reciprocal from the active set into a table entry kept with estimate e. The tracker and the interpolator use that entry until the bracket ends, so a new active set taken at the next group start does not change a bracket that is already under way. A ratio of 2.0 (2,048) or more marks a gap between groups: the tracker then aligns each smoothed tap's phase with the measured sequence instead of the predicted rotation, so the host must give brackets within a group a ratio below 2.0.

Output
------

Output segment m is the interpolated estimate for segment number m. It leaves during the segment whose number is m + OUT_DELAY. The host sets OUT_DELAY to at least the longest bracket plus 6 segments, and to at most the span of any seven consecutive brackets. The 6 segments are the estimate latency of 3 segments, counted from the sequence's last symbol, which can lie in the third segment after its first, and one segment for the interpolator to start. A write to OUT_DELAY takes effect at the next segment start. Inside these bounds every output segment uses the two estimates that bracket it, and the output does not depend on when an estimate was computed.

Each output segment is 512 words on tx_data, one per rising edge of tx_clk, with tx_valid at 1 for all 512: tap 0 I, tap 0 Q, tap 1 I, and on to tap 255 Q. tx_seg_start is 1 with the first word only. Each word is the 16-bit tap value rounded to 12 bits: (v + 8) >> 4 (arithmetic), saturated to -2048 to 2047. Between segments tx_valid is 0 and tx_data is 0. A segment is sent once it is complete in the output buffer and the tx port has finished the previous one, so the output runs at the segment rate with idle words between segments. At least one idle word separates two segments, also when tx_clk restarts after a stop with both halves waiting.

No output segment is produced for m before the first estimate's segment number after a core reset, nor for m before every estimate that the ring holds. Until a second estimate exists, both ends of the bracket are the first estimate. Brackets, the weight and the rule below on the estimates that the output still needs take the whole distance from t(e) to m, however many segments pass without an estimate, although the segment number wraps.

Estimate e is kept until the sequence of estimate e + 8 takes its slot of the ring. The output still needs estimate e while the output segment of the latest segment start lies before t(e + 1). A sequence of estimate e + 8 detected while the output still needs estimate e raises schedule error.

If estimate e + 1 is not complete, or its sequence has not yet been detected, when output segment m of bracket e starts, the segment uses estimate e at both ends and raises late estimate. If estimate e itself is not complete, the segment is not produced and late estimate is raised. The interpolator writes a segment into half m mod 2 of the output buffer, or into the other half when only that one is free, and the tx port sends the halves in the order they were written. If the interpolator must start a segment while the tx port still holds both buffer halves, the segment is not produced and output underrun is raised.

A segment start raises at most one of these two events. When estimate e is complete and the start meets both other conditions (estimate e + 1 not ready and both halves with the tx port), the segment is not produced and raises output underrun alone, without late estimate, so only the output_underrun field of ERROR_COUNT counts it. When estimate e itself is not complete, the start raises late estimate alone, whether or not the tx port holds both halves.

SPI protocol
------------

SPI mode 0: the host changes spi_mosi on the falling edge of spi_sck, and the chip samples it on the rising edge. spi_miso changes on the falling edge. Bits go most significant first. A transaction starts when spi_cs_n falls and ends when it rises. The chip's bit counter and shift register are cleared while spi_cs_n is high or the chip is in reset, so every transaction starts at bit 0, the first after a reset included.

.. list-table::
   :header-rows: 1

   * - bits
     - write
     - read
   * - 0 to 7
     - command: bit 7 = 0, bits 6:0 = address
     - command: bit 7 = 1, bits 6:0 = address
   * - 8 to 39
     - data 31:0; the write takes effect after bit 39
     - bits 8 to 15 dummy, bits 16 to 47 read data 31:0 on spi_miso, which is 0 in every other bit
   * - total
     - 40 clocks
     - 48 clocks

A write takes effect after its 40th rising edge, within 8 core_clk cycles. A transaction cut short by spi_cs_n rising has no effect. A read samples the register during the dummy clocks, after the 8th rising edge and before the 15th. Extra clocks after the last bit are ignored. Consecutive transactions need spi_cs_n high for at least 50 ns between them, and the first transaction after rst_n needs spi_cs_n high for at least 50 ns after rst_n rises.

Registers
---------

Addresses are word addresses in the command. Unlisted addresses read 0 and ignore writes. Bits outside a register's fields read 0 and ignore writes. RW registers read back what was written. Reset values apply after rst_n.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x59434503
     - chip identifier, 0x59434502 in release 2.1.1 and 0x59434501 in release 2.1 and before
   * - 0x01
     - CTRL
     - RW
     - 0x0000000E
     - 0 enable (sequence detection; framing, buffering and work under way continue without it), 1 rx_reset, 2 core_reset, 3 tx_reset
   * - 0x02
     - STATUS
     - RO
     - 0
     - 0 primed, 1 commit_pending, 2 cfg_dropped, 3 buffer_hold (the sample buffer holds its writes for a correlation), 15:8 estimates done (count, wraps), 31:16 field syncs seen (count, wraps). The counts are cleared by rst_n alone
   * - 0x03
     - IRQ_STATUS
     - RW1C
     - 0
     - 0 estimate_done, 1 group_done, 2 fifo_overflow, 3 schedule_error, 4 late_estimate, 5 output_underrun, 6 queue_overflow (release 2.1.1)
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0
     - one enable per IRQ_STATUS bit, 6:0
   * - 0x05
     - COMMIT
     - RW
     - 0
     - 0 commit: write 1 to commit the pending set; reads 1 until a group start takes it. Writing 0 has no effect
   * - 0x06
     - OUT_DELAY
     - RW
     - 240
     - 9:0 output delay in segments, 4 to 1023
   * - 0x07
     - FILTER
     - RW
     - 0x00000340
     - 7:0 alpha (blend of the new raw tap, in 1/256), 10:8 gain_shift (phase-step filter gain 2^-gain_shift)
   * - 0x08
     - TABLE_ADDR
     - RW
     - 0
     - 8:0 training table word address, 0 to 383. It counts on past 383 and wraps after 511, and words 384 to 511 hold no training symbol
   * - 0x09
     - TABLE_DATA_LO
     - RW
     - 0
     - bits 31:0 of the next table word
   * - 0x0A
     - TABLE_DATA_HI
     - WO
     - n/a
     - bits 63:32; the write stores the 64-bit word at TABLE_ADDR and increments TABLE_ADDR. Reads 0
   * - 0x0B
     - ERROR_COUNT (release 1.3)
     - RO, write subtracts
     - 0
     - 7:0 fifo_overflow, 15:8 schedule_error, 23:16 late_estimate, 31:24 output_underrun (see Error counts)
   * - 0x10 + k
     - SEQ_POS[k], k = 0..5
     - RW, pending
     - 0
     - 7:0 segment offset from the group start, 25:16 symbol index 0 to 831
   * - 0x18 + k
     - BRACKET_W0[k]
     - RW, pending
     - 0
     - 16:0 start weight, unsigned, 65536 = 1.0
   * - 0x20 + k
     - BRACKET_STEP[k]
     - RW, pending
     - 0
     - 15:0 weight step per segment, 65536 = 1.0
   * - 0x28 + k
     - BRACKET_RATIO[k]
     - RW, pending
     - 0x80000400
     - 15:0 ratio of the bracket's length to the sequence spacing, 1024 = 1.0; 31:16 its reciprocal, 32768 = 1.0

Reads of pending registers return the pending value. The active set is not readable. CTRL resets with all three domain resets held, so after rst_n the host releases them by writing CTRL (for example 0x00000001).

The training table holds six sequences of 1,024 symbols, 16 symbols to a 64-bit word. Symbol n of sequence k is bits 4(n mod 16) + 3 to 4(n mod 16) of word 64k + n / 16, a 4-bit two's complement level of -7, -5, -3, -1, 1, 3, 5 or 7. The correlator multiplies by any 4-bit value as written, the even values -8 to 6 included. A table write waits for a cycle in which the correlator does not read the table. The correlator reads one table word in 16 cycles, so the wait is at most 16 cycles, far shorter than the next SPI write (about 2 us), and no write is lost. Table writes are served while the core domain is in reset. A host that writes a word of the sequence being correlated changes the result of that correlation in an order that is not specified. Writes to other words leave it exact.

Interrupts
----------

An event sets its IRQ_STATUS bit. irq is 1 while any bit of IRQ_STATUS AND IRQ_ENABLE is 1. Writing 1 to a bit clears it. An event in the same cycle as the clearing write sets the bit again.

.. list-table::
   :header-rows: 1

   * - bit
     - event
   * - estimate_done
     - the last tap of an estimate is written to the estimate store, including a predicted one
   * - group_done
     - estimate_done for sequence 5 of a group
   * - fifo_overflow
     - a symbol found the rx FIFO full
   * - schedule_error
     - a sequence was dropped, or the sequence of estimate e + 8 was detected while output still needed estimate e. A detection with both causes raises it in two cycles, so ERROR_COUNT counts 2
   * - late_estimate
     - an output segment started before its later estimate was complete
   * - output_underrun
     - an output segment was not produced because both buffer halves were still with the tx port
   * - queue_overflow
     - a detected sequence found eight estimate jobs waiting in the tracker and was lost

Error counts
------------

Release 1.3 adds ERROR_COUNT at 0x0B with the ERROR_COUNT change. The build of release 1.2 has no such register: it reads 0 at 0x0B and ignores writes there. Every other address, reset value, port, latency and interrupt is the same in both releases.

Each field of ERROR_COUNT counts the core_clk cycles in which the event of the IRQ_STATUS bit of the same name occurs, one per cycle, whether or not that bit is already 1 and whether or not IRQ_ENABLE enables it. A field holds at 255. The count and the bit take the same event, so an event that sets the bit is counted, and an event that never reaches the bit is not.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - fifo_overflow
   * - 15:8
     - schedule_error
   * - 23:16
     - late_estimate
   * - 31:24
     - output_underrun

A read returns the four fields as they stood in one core_clk cycle, the one in which the read samples the register, and changes nothing. A write subtracts each of its four bytes from its field, and a field that would go below 0 becomes 0. An event in the cycle in which the write takes effect is counted after the subtraction. A host that writes back the value it read therefore loses no event that came after its read, as long as the field stays below 255 until the write takes effect. A field at 255 means 255 events or more. A clear by any write would lose the events between a read's sample and the write taking effect, at least 3.7 us at a 20 MHz spi_sck, or about 40 symbol periods, and a clear on read would break the rule that a transaction cut short has no effect.

A write-back across saturation loses the events after the read. A field read at 255 holds at 255 through any later events, and a write-back of 255 leaves 255 - 255 = 0, or 1 if an event occurs in the cycle in which the write takes effect.

rst_n clears every field. CTRL.rx_reset, core_reset and tx_reset leave the fields, as they leave every register, and an event during a soft reset is counted (a segment that finishes during tx_reset raises output_underrun and counts).

Lost symbols
^^^^^^^^^^^^

A symbol that finds the rx FIFO full is lost in the rx_clk domain. The loss crosses to core_clk as a change of a toggle through a two-stage synchronizer, and the core takes it within 4 core_clk cycles of the rx_clk edge at which the symbol was lost. A symbol is two words, so two losses are at least two rx_clk periods (11 core_clk cycles) apart. While core_clk runs at its specified frequency, each loss therefore crosses on its own, and every lost symbol counts exactly once. At the specified clocks the core reads each symbol as it arrives, so the FIFO fills only while core_clk is stopped. The symbols that arrive after the restart, before the rx side sees the entries freed, are lost at the specified clocks and count one each.

While core_clk is stopped, the toggle changes with every lost symbol, and the core sees only its level when core_clk restarts. The losses during a stop therefore count as one event, and set fifo_overflow, if their number is odd, and count as none if it is even.

A loss whose toggle is in the crossing when rx_reset, core_reset or rst_n asserts is dropped with the crossing, because each of these resets both sides of it. It neither sets IRQ_STATUS.fifo_overflow nor counts. A loss that the core has taken before the reset asserts keeps its count and its bit, except under rst_n, which clears both. tx_reset does not touch the crossing. The count and the bit agree in every case.

Subtracting writes
^^^^^^^^^^^^^^^^^^

A write to ERROR_COUNT crosses from spi_sck to core_clk as every write does, and takes effect within 8 core_clk cycles of its 40th rising edge, in the same cycle as a write to any other register with the same timing. The soft resets leave the crossing alone, so a write during a soft reset subtracts once. A soft reset begins and ends with writes of its own to CTRL, so it can meet a subtracting write only by being held across it. rst_n clears both sides of the crossing, including the address and data that the SPI side holds, so a write still in its crossing when rst_n asserts is lost. The fields read 0 after rst_n whether or not the write took effect, and no write is taken after rst_n ends without a new transaction.

Queue overflow
--------------

Release 2.1.1 adds bit 6 of IRQ_STATUS and IRQ_ENABLE, queue_overflow, with ID 0x59434502, and release 2.2 keeps it. Release 2.1 has no such bit: it reads 0 at bit 6 of both registers and ignores writes there, and its ID reads 0x59434501. Every other address, reset value, port, latency and interrupt is the same in both releases, and ERROR_COUNT has no field for the new event.

The tracker works on one estimate at a time and keeps the jobs of the sequences detected after it waiting in a queue of eight, in the order of detection. A job starts when the one before it ends, or at its sequence's detection when the tracker is idle. A measured estimate's job ends when its last tap is written, after its correlation, and a dropped sequence's job takes at least 9,984 core_clk cycles (256 taps of 39 cycles) and at most 10,503. The pipeline adds up to 38 cycles, and the job's writes can meet two interpolator bursts, which lengthen it by up to 225 cycles at one tap and by up to 256 at its last write. Sequences at least the least distance apart (see Framing and the slot schedule) are never dropped and never fill the queue. It fills when dropped sequences queue faster than their jobs end.

A sequence detected while eight jobs wait is lost: the tracker makes no estimate for it. It still takes its estimate number e and a slot of the estimate ring, so later estimates keep their numbers. queue_overflow is raised in each core_clk cycle in which a detected sequence is lost. In the cycle in which a job raises estimate_done the next job has not yet left the queue, so a sequence detected in that cycle is lost if eight wait, and one detected in the cycle after is queued.

A lost sequence raises schedule_error only under that bit's own rule: when the framer drops it, or when it is the sequence of estimate e + 8 and the output still needs estimate e. A sequence that the framer keeps can be lost when the output no longer needs the estimate whose ring slot it takes, so that it raises no schedule_error. This can occur shortly after a correlation ends, when eight jobs wait as the sample buffer writes again. queue_overflow is therefore the sure sign of a lost sequence.

After a lost sequence, estimates and output segments have no specified value until a core reset or rst_n, because the tracker's state has missed the lost estimate. A lost sequence that the framer kept also leaves its correlation without a job, and the sample buffer then holds its writes, and drops every later sequence, until a core reset. The host resets the core with CTRL.core_reset when it sees queue_overflow.

Bit 6 clears by writing 1 to it, and an event in the cycle of the clearing write sets it again, as for every bit of IRQ_STATUS. rst_n clears bit 6 of both registers as it clears the other bits, and the soft resets leave them. core_reset empties the tracker's queue.

Resets
------

rst_n asserts every domain at once, asynchronously. Each domain (rx_clk, core_clk, tx_clk) releases on its own clock through a two-stage synchronizer. The SPI slave is cleared while rst_n is low or spi_cs_n is high. After rst_n it stays cleared until the core has seen spi_cs_n high through a two-stage synchronizer on core_clk, so the rest of a transaction that rst_n interrupts is ignored, and the slave is released only while spi_sck idles, as spi_cs_n falls. rst_n must stay low for at least 200 ns with core_clk, rx_clk and tx_clk running, which covers 4 periods of the slowest clock. With rx_clk or tx_clk stopped, that domain leaves reset at its second edge after rst_n rises, and takes or sends no word at that edge.

rst_n does not clear the SRAMs: the training table keeps its words, and the tap state and estimate store are treated as empty through the primed flag and the estimate table. CTRL.rx_reset, core_reset and tx_reset hold their domains in reset while they are 1. They reset the datapath only: the registers, the training table and the SPI slave keep their contents. The soft resets assert asynchronously inside each domain, but tx_data, tx_valid and tx_seg_start are reset by rst_n alone and go to 0 at the first rising edge of tx_clk after tx_reset or core_reset asserts. The least length of a soft reset is 200 ns, which any CTRL write sequence exceeds (a write takes 2 us at 20 MHz).

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what continues
   * - rx_reset
     - rx port, and the FIFO on both sides: write side in rx_clk, read side in core_clk. Symbols at the pads are ignored
     - framer counts hold; correlations and output continue on stored data
   * - core_reset
     - framer, sample buffer control, correlator, tracker (primed flag cleared), estimate table, interpolator, the FIFO and output-buffer hand-over on both sides, and the tx port, so a segment being sent is cut and tx_valid is 0
     - registers with the active set and a pending commit, training table, IRQ_STATUS
   * - tx_reset
     - tx port and the output-buffer hand-over on both sides. tx_valid is 0
     - the interpolator; a segment finished during the reset is not produced and raises output_underrun
   * - rst_n
     - all of the above, the registers and the SPI slave
     - nothing

A crossing is reset as a unit: a reset of either side resets the FIFO, or the hand-over, on both sides, and each side releases through its own synchronizer. A port in reset accepts no transfer. An SPI access is served during any soft reset. The first symbol after rx_reset ends is taken only at the next rx_seg_sync, so the framer never sees a half symbol. After core_reset ends the tracker is unprimed, and the first estimate is taken raw, as after rst_n.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - estimate store bank
     - interpolator read and tracker write in one cycle
     - the read goes first; the write waits and keeps its data
   * - training table
     - correlator read and host write
     - the read goes first; the write waits for a free cycle
   * - output buffer halves
     - interpolator write and tx read
     - never on one half: a half belongs to one side until handed over
   * - rx FIFO
     - write when full
     - the symbol is lost and fifo_overflow is raised
   * - rx FIFO
     - read and write in one cycle
     - both take place; order free
   * - IRQ_STATUS
     - event and clearing write in one cycle
     - the bit stays set
   * - tracker job queue (release 2.1.1)
     - a sequence detected with eight jobs waiting, in the cycle in which the running job raises estimate_done
     - the sequence is lost and raises queue_overflow, and one detected in the cycle after is queued
   * - ERROR_COUNT (release 1.3)
     - event and subtracting write in one cycle
     - the write subtracts first and the event then counts, so a field at 0 written with 1 reads 1
   * - ERROR_COUNT (release 1.3)
     - event with the field at 255
     - the field stays at 255
   * - ERROR_COUNT (release 1.3)
     - write of 255 to a field at 255, with an event in the write's cycle
     - the field becomes 1
   * - segment start
     - estimate e + 1 not ready, and both output buffer halves with the tx port
     - output_underrun alone when estimate e is complete, with no late_estimate raised or counted
   * - pending registers
     - write while COMMIT is 1
     - ignored, STATUS.cfg_dropped set; cleared by the next write of 1 to COMMIT
   * - COMMIT
     - host write and group start in one cycle
     - the group start takes the set committed before that cycle; the new commit waits for the next group start
   * - SPI
     - access while a domain is in soft reset
     - served
