Yildun-CE integration notes
===========================

Yildun-CE is delivered as one flat chip, ``yildun``, in IHP SG13G2 with its pad ring, seal ring and fill, for the QFN-80 footprint of the part it replaces. On the receiver board it sits between the front-end demodulator, which sends it symbols on the west pads, and the equalizer, which takes one 256-tap channel estimate per data segment from the east pads. A host configures it over SPI on the north pads. The pads, registers and protocols are specified in the interface document, and the pad positions and package pins in the pad list. This document gives what a board and a system need, and the views handed to chip and package integration.

Release 2.2.2
-------------

Release 2.2.2 is release 2.2.1 with the VDD and VSS core rings 5 um apart instead of 2 um, laid out again from RTL with release 2.2.1's sources, outline, die, pads, pin order, floorplan, spare clusters, limits and constraints. Its function, pins, clocks, port budgets, latencies, registers and scan chains are release 2.2.1's, and ID reads 0x59434503, as in releases 2.2 and 2.2.1, so software cannot tell the three apart. The rings, each 10 um wide, ran side by side on TopMetal2 along the south and north sides 2 um apart, under the kit's 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um (TM2.bR). The outer ring, VDD's, now ends 29 um outside the core and 10 to 14 um inside the pads, and the hand-off GDS carries the new ring; the LEF abstract blocks the whole die on every metal, so it shows no ring. In the release run (commit 517430f) setup slack is +0.181 ns, hold slack +0.051 ns, core_clk reaches the registers 3.015 ns after its port at the slow corner with 0.464 ns of skew, and the chip draws 14.955 mW on the workload at the typical corner.

Release 2.2.1
-------------

Release 2.2.1 is release 2.2 with one mend in the interpolator, laid out again from RTL with release 2.2's outline, die, pads, pin order, floorplan, spare clusters, limits and constraints, so every pin, clock, port budget, latency and register is unchanged. ID reads 0x59434503, as in release 2.2, so software cannot tell the two apart.

.. list-table::
   :header-rows: 1

   * - behaviour
     - release 2.2
     - release 2.2.1
   * - output from 32,768 to 65,535 segments after the latest estimate
     - no output segment, and neither late_estimate nor output_underrun
     - every segment start uses the latest estimate at both ends and raises late_estimate, or raises output_underrun while the tx port holds both halves
   * - the first detections after a gap of 32,768 to 65,535 segments
     - raise schedule_error, up to seven times
     - raise none, since the output needs no estimate from before the gap
   * - weight of a bracket of 65,536 segments or more
     - W0 + ((m - t(e)) mod 65,536) x STEP
     - min(W0 + (m - t(e)) x STEP, 65,536), so 1.0 unless STEP is 0

32,768 segments of 832 symbols last 2.5 s, a stretch that a stream without M/H groups, or CTRL.enable held at 0, can reach. Scan chains are stitched again from the new placement, 1,780, 1,753, 1,712 and 1,600 flops, so a tester program must be regenerated from the release's stitched netlist. In the release run (commit 5f25e29) core_clk reaches the registers 3.040 ns after its port at the slow corner with 0.513 ns of skew, and the chip draws 14.954 mW on the workload at the typical corner.

Release 2.2
-----------

Release 2.2 is laid out from RTL with the same outline, die, pads, pin order, floorplan and spare clusters as release 2.1, and its limits and constraints but for the planned size and a bound on spi_cs_n into core_clk. It holds queue_overflow, bit 6 of IRQ_STATUS and IRQ_ENABLE, in the RTL itself, and three mends of behaviour that the interface document already specified. ID reads 0x59434503.

.. list-table::
   :header-rows: 1

   * - behaviour
     - release 2.1.1 and before
     - release 2.2
   * - output segments after OUT_DELAY is raised, or brought back inside its bounds
     - segments of an earlier bracket go out as the later estimate alone, and segments before t(0) can go out
     - every segment uses the bracket t(e) <= m < t(e + 1) from the estimates that the ring still holds, and schedule_error counts only detections whose estimate e the output still needs
   * - tx outputs under CTRL.tx_reset or core_reset
     - go to 0 as soon as the reset is written, between tx_clk edges
     - go to 0 at the next rising edge of tx_clk
   * - SPI clocks after rst_n rises inside a transaction
     - the rest of the transaction can write a register
     - ignored until spi_cs_n has been high, so the first transaction after rst_n needs spi_cs_n high for at least 50 ns after rst_n rises

A host that wrote the first transaction after rst_n with spi_cs_n already low, or within 50 ns of the release, must raise spi_cs_n first. Scan chains are stitched again from the new placement, 1,779, 1,747, 1,707 and 1,595 flops, with one more shift cycle in chain 2, so a tester program must be regenerated from the release's stitched netlist. In the release run (commit 4261b00) core_clk reaches the registers 2.938 ns after its port at the slow corner with 0.498 ns of skew, and the chip draws 15.116 mW on the workload at the typical corner.

Releases 2.1 and 2.1.1
----------------------

Release 2.1 is release 2.0's function laid out again from RTL with the same outline, die, pads, pin order, floorplan, limits and constraints, so every pin, clock, port budget, latency and register is unchanged. It adds two things that only a later metal change uses. The layout holds 45 clusters of spare cells (Yildun-CE plan, section Spare cells), and the low byte of ID comes from eight pairs of tie cells, one of each pair connected, so that a metal change can flip any bit of it. ID reads 0x59434501 in release 2.1.

Release 2.1.1 is a metal-only change on release 2.1's final layout: it remakes only metal and via masks, and every cell, place and base layer of release 2.1 stays. It adds bit 6, queue_overflow, to IRQ_STATUS and IRQ_ENABLE, and ID reads 0x59434502 (interface document, section Registers). For the host, bit 6 is the sure sign that the schedule outruns the tracker: schedule_error still follows its own rule and can stay quiet for a lost sequence at 12 and 16 lanes. Software that masks IRQ_ENABLE with 0x3F keeps release 2.1's behaviour. A host that needs to tell the two releases apart reads the revision byte, the low byte of ID.

A later metal change uses the spares in the same way (Yildun-CE plan, section The metal change): each gate takes the nearest free spare of its kind, an input leaves its cluster's tie net, and new wires route on Metal1 to Metal4 with every other net held. Each cluster holds one scan flop with reset, already a sink of the ungated core_clk tree and a link of a scan chain, two each of nand2, nor2 and inv, one each of a21oi, o21ai, mux2 and xor2, a buf_4 for a long wire and a dlygate4sd3 for hold. Every place in the rows lies within 240 um of a free spare of every kind by a route around the SRAMs (``make spares``). A change that adds a register leaves the chains' lengths as they are, since the spare flops are already links of the chains, but a tester program must be regenerated from the changed netlist, because a used spare flop captures its new logic in test mode.

Release 2.0
-----------

Release 2.0 is laid out from RTL on a new base that holds release 1.3.1's function, ERROR_COUNT included, in the RTL itself. It keeps the frozen outline, die, pads, pin order, floorplan, limits and the constraints of both modes, so every pin, pad, clock, port budget, latency and register of release 1.3.1 is unchanged. What changed is power: registers that need not see every clock edge now sit behind clock gates, one or more per unit and lane group (Yildun-CE plan, section Clock gates), and the chip draws 14.131 mW on the sustained workload at the typical corner, against 26.4 mW in release 1.3.1. 

For test, every clock gate opens while scan_en is 1, so shift is unchanged in form. The chains are stitched again from the new placement, so their order and lengths differ from release 1.3.1's: 1,764, 1,731, 1,693 and 1,581 flops, with one more shift cycle in chain 2 for its falling-edge flop, so the longest load takes 1,764 cycles. A tester program must be regenerated from the release's stitched netlist. In a capture cycle (scan_en at 0) a gated register takes a new value only if its gate's enable is true in the loaded state, as the functional logic would.

The run of release 2.0 (commit cb4c463) gave these figures, beside release 1.3.1's (commit 784dcf5):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.3.1
   * - setup slack, func at the slow corner
     - +0.480 ns
     - +0.244 ns
   * - setup slack over both modes
     - +0.269 ns
     - +0.244 ns
   * - hold slack
     - +0.103 ns
     - +0.087 ns
   * - core_clk insertion from the port, slow corner
     - 3.044 ns
     - 2.763 ns
   * - core_clk skew, slow corner
     - 0.390 ns (scan_clk 0.482 ns)
     - 0.265 ns (scan_clk 0.390 ns)
   * - clock slew at the register clock pins, typical corner
     - 99.9 ps
     - 109.0 ps
   * - clock-path transition
     - 0.531 ns at the core_clk pad pin
     - the same
   * - longest wire reach
     - 480 um
     - 481 um
   * - final utilization of the core
     - 51.53%
     - 53.18%
   * - workload power, typical corner
     - 14.131 mW
     - 26.4 mW
   * - static IR drop
     - 0.11% (1.29 mV)
     - 0.20% (2.45 mV)
   * - worst DC electromigration
     - 10.4% of the limit, a Metal1 rail
     - 26.9% of the limit, a Metal1 rail

A board that needs the clock's phase at the registers must allow for 3.044 ns at the slow corner, 0.28 ns more than in release 1.3.1, which the gated subtrees add. Of the 14.131 mW, the pads draw 1.70 mW.

Release 1.3.1
-------------

Release 1.3.1 is release 1.2 with the ERROR_COUNT change, made as an ECO on release 1.2's final layout (Yildun-CE plan, section The ERROR_COUNT change). It adds one register, ERROR_COUNT at 0x0B, which counts the fifo_overflow, schedule_error, late_estimate and output_underrun events between a host's polls (interface document, section Error counts). Release 1.3 made the same change, and release 1.3.1 replaces it: the new flops sit in one group per field around their own clock leaf, which release 1.3's sign-off had failed on, and the specification now states what a segment start that is both late and underrun counts and what a write-back across saturation leaves. Every pin, pad, clock, port budget, latency and other register is unchanged, and so is the hand-off's form: ``make handoff`` writes the views from the ECO's layout, with the same ports. In the run of release 1.3.1 it wrote them and read back the sign-off slack within its 5 ps tolerance. The detailed read-back figures under Hand-off views are release 1.2's. Every figure of this document is release 1.2's unless it is marked as a later release's.

For test, the 32 new flops are scan flops in chain 3, which grows from 1,574 to 1,606 flops. The other chains keep their lengths, so the longest chain is still chain 0 with 1,754 flops, and a tester program for release 1.2 must lengthen chain 3's load and unload by 32 cycles. Chain 3's order changes at the new flops, which sit between u_tx_port.g_half[1].u_give.src_toggle and u_tx_port.first_half. Their order within that link differs between releases 1.3 and 1.3.1, since it follows their places.

The change is an all-layer change on a frozen placement, not a metal-only one. Release 1.2's base has no spare cells, so the new gates take free sites and every mask from the front-end layers up is new, although no cell of release 1.2 moved or changed. A metal-only change would need spare cells in the base, and this one needs about 1,300 gates and 32 flops, far beyond any spare set that the 52% core can hold (plan, section Metal-only changes).

The run of release 1.3.1 (commit 784dcf5) gave these figures for the ECO's layout, beside release 1.3's (commit 76ab377) and release 1.2's. Its sign-off ended with only the two faults of the check that release 1.2 carries, and its DRC check with the kit's whole deck found no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3.1
     - release 1.3
     - release 1.2
   * - setup slack, func at the slow corner
     - +0.244 ns
     - +0.138 ns
     - +0.713 ns
   * - setup slack over both modes
     - +0.244 ns
     - +0.138 ns
     - +0.280 ns
   * - hold slack
     - +0.087 ns
     - +0.087 ns
     - +0.087 ns
   * - core_clk insertion from the port, slow corner
     - 2.763 ns
     - 2.842 ns, latest at a new ERROR_COUNT flop
     - 2.728 ns
   * - core_clk skew, slow corner
     - 0.265 ns (scan_clk 0.390 ns)
     - 0.344 ns (scan_clk 0.389 ns)
     - 0.253 ns (scan_clk 0.260 ns)
   * - clock slew at the register clock pins, typical corner
     - 109.0 ps
     - 160.49 ps
     - 95.5 ps
   * - clock-path transition
     - 0.531 ns at the core_clk pad pin
     - the same
     - the same
   * - data transition inside the pad ring
     - under 0.85 ns in both modes at every corner
     - the same
     - the same
   * - longest wire reach
     - 481 um
     - 481 um
     - 469 um
   * - final utilization of the core
     - 53.18%
     - 53.17%
     - 52.91%
   * - workload power, typical corner
     - 26.4 mW
     - 26.4 mW
     - 26.1 mW
   * - static IR drop
     - 0.20% (2.45 mV)
     - 0.20% (2.45 mV)
     - 0.20%
   * - worst DC electromigration
     - 26.9% of the limit, a Metal1 rail
     - the same
     - the same

The ECO's insertion and skew come from ``make eco-checks``, which holds its new sinks to the same limits as every other sink. The new leaves hang one level below the tree nets that feed the register file's leaves, and their sinks arrive within the register file's own range. Some of the register file's sinks arrive up to 0.199 ns later than in release 1.2, and the latest core_clk sink 0.035 ns later, because the new logic's wires couple onto the upper tree nets of the south-east quadrant. Board timing, the pins' budgets and the integrator's constraints are unchanged.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - net
     - nominal
     - timed over
     - pads
     - feeds
   * - VDD
     - 1.2 V
     - 1.08 to 1.32 V
     - one a side, 4
     - core logic, SRAMs and the core side of every pad
   * - VSS
     - 0 V
     -
     - one a side, 4
     - core ground, substrate and the exposed pad
   * - IOVDD
     - 3.3 V
     - 3.0 to 3.6 V
     - one a side, 4
     - pad drivers and input receivers
   * - IOVSS
     - 0 V
     -
     - one a side, 4
     - pad ground

All 16 supply pads must be connected. The signal pads switch at IOVDD levels, so the demodulator, the equalizer and the host must use 3.3 V CMOS levels. The kit's I/O library states no order in which the two supplies must come up, and the design adds none of its own. rst_n must be held low while the supplies ramp and until both are within the ranges above with all three clocks running, and then for the least length given under Reset.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - frequency
     - tolerance and timing
   * - core_clk
     - first south pad beside the south-west corner
     - 118.38 MHz from the board VCXO (11 times 10.762 Msym/s)
     - timed at 8.447 ns with 0.25 ns of setup uncertainty. The rx FIFO absorbs rx_clk up to 100 ppm above or below 2/11 of core_clk
   * - rx_clk
     - west
     - 21.524 MHz, forwarded with the data
     - data and flags change 2 to 20 ns after the rising edge that launches them, and are sampled on the next rising edge
   * - tx_clk
     - east
     - 21.524 MHz from the equalizer
     - outputs valid at most 12 ns after its rising edge into 10 pF
   * - spi_sck
     - north
     - 20 MHz at most, idle low
     - SPI mode 0, spi_cs_n high for 50 ns at least between transactions

The four clocks are asynchronous to each other, and each must run free of glitches. Every crossing between them passes a two-stage synchronizer or a handshake behind one.

In the whole run of release 1.2 (commit 76bdcbd), core_clk reaches the registers 2.728 ns after its port at the slow corner, 2.246 ns of it after the pad cell's output, with 0.253 ns of skew (1.722 ns and 0.146 ns typical, 1.155 ns and 0.097 ns fast, against limits of 3.5 ns and 0.7 ns). In test mode scan_clk reaches them 2.735 ns after the port with 0.260 ns of skew at the slow corner. A board that needs the clock's phase at the registers must allow for this delay. Skew is held to the one definition of the plan (Yildun-CE plan, section Clock tree), the spread of the latest arrivals of the clock's rising edge over every register, latch and SRAM clock pin, and ``make check-clock-tree`` measures it so. The sign-off command records a figure of its own, clock_skew_ns, which reads 0.769 ns in the same run. It takes each register's latency on the edge that the register acts on, so it mixes rising-edge and falling-edge latencies. The input pad passes a falling edge 0.70 ns slower than a rising one at the slow corner, so at every sink the latency of core_clk's falling edge is about 0.7 ns longer than that of its rising edge, and the high phase at the registers is that much longer than at the pin. A board that uses the falling edge of core_clk must allow for it.

The constraints of both modes state three design rules, which the hand-off constraints carry for the integrator: a data transition of 0.85 ns, a clock-path transition of 0.55 ns and a fanout of 8 (Yildun-CE plan, section Design rules). The clock-path limit holds every pin of the clock trees, the clock pads' own pins included, and the constraints' board driver gives 0.531 ns there at the slow corner, the worst edge that ``make check-clock-tree`` finds on any tree. The board's clock drivers must therefore give edges no slower than that driver's. The outputs drive the 10 pF board load with edges of 2.812 ns at their bond pads at the slow corner (1.834 ns typical, 1.298 ns fast). The sign-off's slew check counts these against the data limit although the bond pads face the board, so its six slew items stay open as a fault of the check (see Open items). ``make check-data-slew`` holds every other pin to the data limit in both modes at every corner, and passed in the same run.

Reset
-----

rst_n is active low. It asserts every domain at once, asynchronously, and each of the rx, core and tx domains releases it on its own clock through a two-stage synchronizer. It must stay low for at least 200 ns with core_clk, rx_clk and tx_clk running, which covers four periods of the slowest of them. rst_n clears the registers and the SPI slave but not the SRAMs. The three soft resets in CTRL hold one domain each and leave the registers, the training table and the SPI slave as they are. The interface document, section Resets, gives what each reset clears.

Start-up
--------

1. Hold rst_n low as given under Reset, then release it. CTRL resets to 0x0000000E, so the rx, core and tx domains stay in reset.
2. Load the training table over SPI: write TABLE_ADDR to 0, then 384 pairs of TABLE_DATA_LO and TABLE_DATA_HI. Each write is 40 clocks, so at 20 MHz the 769 writes take about 1.6 ms.
3. Write FILTER and OUT_DELAY, then the pending set (SEQ_POS, BRACKET_W0, BRACKET_STEP, BRACKET_RATIO), then 1 to COMMIT.
4. Write IRQ_ENABLE, then CTRL = 0x00000001 to release the domains and enable sequence detection.

The committed set becomes active at the first group start after the release. The first estimate is taken raw. Output segments start once the first estimate exists, OUT_DELAY segments after their own segment. To change the schedule later, write the whole pending set, then COMMIT, and poll STATUS.commit_pending until it reads 0 before writing the next set. A write while the commit is pending is ignored and sets STATUS.cfg_dropped.

Output protocol
---------------

Each output segment is 512 words on tx_data[11:0], one on each rising edge of tx_clk, with tx_valid at 1 for all 512: tap 0 I, tap 0 Q, tap 1 I, and on to tap 255 Q. tx_seg_start is 1 with the first word only. Between segments tx_valid and tx_data are 0. A segment leaves during the segment numbered OUT_DELAY after its own, once it is complete and the previous one has gone, so the equalizer sees one estimate per data segment with idle words between them.

Interrupts
----------

irq is an active-high level, 1 while any bit of IRQ_STATUS AND IRQ_ENABLE is 1. The host clears a bit by writing 1 to it in IRQ_STATUS. An event in the same cycle as the clearing write sets the bit again, so no event is lost, and irq stays high until every enabled bit is clear. irq is launched from a core_clk register and its wire is bounded, but it is timed against no clock, so the host must sample it as a level.

.. list-table::
   :header-rows: 1

   * - bit
     - event
     - action expected of the host
   * - estimate_done
     - an estimate is in the estimate store
     - none in normal operation
   * - group_done
     - the estimate of a group's sequence 5 is done
     - a new pending set may be committed
   * - fifo_overflow
     - a symbol found the rx FIFO full
     - check rx_clk against core_clk
   * - schedule_error
     - a sequence was dropped, or output fell 8 estimates behind
     - check SEQ_POS and OUT_DELAY
   * - late_estimate
     - an output segment started before its later estimate was complete
     - raise OUT_DELAY
   * - output_underrun
     - an output segment was not produced because the tx port still held both buffer halves
     - check tx_clk

Test mode and scan
------------------

test_mode and scan_en are on south pads and must be tied to 0 on the board in functional use. With test_mode at 1, core_clk carries scan_clk to every domain through the test clock muxes, the reset synchronizers pass rst_n straight through, the soft-reset bits are ignored and spi_miso is 0. scan_en at 1 selects shift and at 0 capture. The tester holds rst_n high while it shifts, because any reset clears the chains.

Every flop is a scan flop. Four chains are stitched by location, with lockup latches where a chain changes clock domain or edge. Shift is timed at 25 MHz (40 ns) in the ``shift`` mode.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - flops
     - shift cycles
   * - 0
     - rx_data[0]
     - tx_data[0]
     - 1,754
     - 1,754
   * - 1
     - rx_data[1]
     - tx_data[1]
     - 1,724
     - 1,724
   * - 2
     - rx_data[2]
     - tx_data[2]
     - 1,684
     - 1,685
   * - 3
     - rx_data[3]
     - tx_data[3]
     - 1,574
     - 1,574

The flops and shift cycles are those of the whole run of release 1.2. ``make check-scan`` traces the chains in that run's stitched netlist and shifts alternating and random patterns through every chain in simulation, and it passed. Chain 2 takes one shift cycle more than it has flops. The tester drives scan_en and the scan inputs between 0 and 20 ns after each rising edge of scan_clk at the core_clk pin, and the ``shift`` mode times shift and capture together with that budget. ``make check-scan-capture`` simulates the capture cycle between a load and an unload on the netlist of the final layout, as the next section describes.

Test procedure
--------------

No ATPG tool has been run on the design, so no pattern set and no stuck-at coverage are delivered, and fault coverage is not known. This section gives the procedure that a tester's scan patterns must follow. It is the one that ``make check-scan-capture`` simulates, and its timing is the one that the ``shift`` mode of the constraints times at every corner. The pins take these roles in test mode:

.. list-table::
   :header-rows: 1

   * - pin
     - package pin
     - direction
     - in test
   * - test_mode
     - 34
     - input
     - 1 throughout the test
   * - scan_en
     - 33
     - input
     - 1 to shift, 0 for the one capture cycle of each pattern
   * - core_clk
     - 27
     - input
     - scan_clk, which clocks every domain
   * - rst_n
     - 28
     - input
     - 1 throughout the test
   * - rx_data[0], rx_data[1], rx_data[2], rx_data[3]
     - 15, 14, 13, 12
     - input
     - scan_in of chains 0 to 3 while scan_en is 1, functional inputs in capture
   * - tx_data[0], tx_data[1], tx_data[2], tx_data[3]
     - 42, 43, 44, 45
     - output
     - scan_out of chains 0 to 3
   * - rx_data[9:4], rx_seg_sync, rx_field_sync, rx_group_start, spi_cs_n, spi_mosi
     - as in the pad list
     - input
     - the pattern's functional inputs, held from the capture cycle's start to its capture edge
   * - rx_clk, tx_clk, spi_sck
     - as in the pad list
     - input
     - unused, held at a constant level, since the test clock muxes give their domains core_clk
   * - spi_miso
     - as in the pad list
     - output
     - 0 while test_mode is 1

The timing is given at the core_clk pin:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - scan_clk
     - 40 ns period (25 MHz), rising at 0 ns, falling at 20 ns
   * - scan_en, scan inputs and functional inputs
     - driven from 0 to 20 ns after a rising edge, held until the next rising edge
   * - scan outputs
     - strobed from 20 ns after a rising edge until the next rising edge, which reads the bit that the earlier edge shifted out
   * - load and unload
     - 1,754 cycles, the length of chain 0
   * - capture
     - one period with scan_en at 0

A pattern runs as follows.

1. With core_clk, rx_clk, tx_clk and spi_sck stopped, set test_mode to 1 and rst_n to 1. The test clock muxes are plain multiplexers, so test_mode may change only while the clocks are stopped, or a domain can see a short clock pulse.
2. Load with scan_en at 1. Each rising edge shifts one bit into each chain from rx_data[3:0]. Chains 1, 2 and 3 are shorter than chain 0, so the first 30, 69 and 180 bits of their load leave them again before the capture.
3. Within 20 ns after the last load edge, set scan_en to 0 and the functional inputs to the pattern's values. The falling edge 20 ns later is the capture edge of the one falling-edge flop, u_spi_slave.spi_miso, and the next rising edge is the capture edge of every other flop.
4. Within 20 ns after that rising edge, set scan_en back to 1. The first strobe of the unload comes before the next rising edge, and each chain's captured bits come out over the following cycles while the next pattern loads. A last unload follows the last pattern.
5. Before functional use, stop the clocks, set test_mode and scan_en to 0 and reset the chip with rst_n.

rst_n stays high from the first load edge to the last unload, because any reset clears the chains. In chains 0, 1 and 3, which hold rising-edge flops alone, the bits of a load lie in the chain in the order of their shift, and an unload shows the flops from the scan output back to the scan input. Chain 2 holds spi_miso between two lockup latches, the one ahead of it open while the clock is low and the one after it open while the clock is high, and takes 1,685 cycles for 1,684 flops. At the capture the latch ahead of spi_miso holds one bit of the load that no flop holds, and that bit is lost. In the unload, spi_miso's captured bit is the 57th bit of chain 2 in release 1.2, one later than in release 1.1. The 58th is the bit that the flop ahead of spi_miso held before the capture, and the 59th is that flop's captured bit. A pattern that leaves out the 58th bit reads every later bit of chain 2 one cycle early.

The nine SRAMs are in no chain. Their clocks run during shift, straight from core_clk or through clock gates that scan_en holds open, and their enables come from flops of the chains, so shifting can write them and their read data are unknown to a pattern. The flops that take an SRAM's read data within one clock capture an unknown value, and a pattern masks them. There are 346 of them in release 1.2, behind the read ports of the sample buffer, the estimate store, the training table, the tap state and the output buffer.

``make check-scan-capture`` writes the netlist of the final layout from its database, traces its chains and works out, in half clock periods through every flop and lockup latch, which load bit each flop holds at the capture and which flop each unload cycle shows. It then simulates four patterns of random bits by this procedure, with scan_en and the inputs driven 5 ns after each rising edge and the outputs strobed 2 ns before the next one. Before each capture it compares every flop with the load bit worked out for it, and loads the same state into the synthesized netlist before scan, which sees the same pins. Each unloaded bit is compared with that netlist's state after the capture edges, or with the load bit that it carries, and the flops fed by SRAM reads are masked and counted. The check fails on a flop loaded with another bit, on any bit that differs, on a reference bit left unknown outside the mask, and when no bit is compared. It runs first on a reference in which the gate in front of one register file flop is turned into its complement, and must fail at that flop.

The check ran in the whole run of release 1.2 (commit 76bdcbd), on that run's final layout and synthesized netlist:

.. list-table::
   :header-rows: 1

   * - chain
     - captured bits compared
     - masked, fed by SRAM reads
     - load bits shifted out again
   * - 0
     - 6,440
     - 576
     - 0
   * - 1
     - 6,792
     - 104
     - 0
   * - 2
     - 6,720
     - 16
     - 4
   * - 3
     - 5,608
     - 688
     - 0
   * - all, four patterns
     - 25,560
     - 1,384
     - 4

Every flop held the bit shifted into it, and every compared bit matched. Of the 346 flops fed by SRAM reads, 144, 26, 4 and 172 lie in chains 0 to 3. The complemented gate failed as planned, with four bits differing from the reference, the first at u_regfile.act_ratio_reg[0][0] in pattern 0. The whole target took about 70 s of wall time on 4 threads, most of it in the two simulations. It runs in zero delay, so it shows the capture's logic and the order of the chains, not its timing, which the ``shift`` mode's slack covers. The synthesized netlist that serves as the reference is proved equal to the RTL only with test_mode and scan_en at 0, so a fault of synthesis in the test-mode logic would stand in both netlists alike. The run record "Scan capture cycle in simulation" describes the check, and the run record "Whole run at 76bdcbd (release 1.2)" gives this run.

Workload power
--------------

The whole run of release 1.2 (commit 76bdcbd) puts the chip at 26.1 mW on the bench's workload run (``+test=workload``), which streams symbols through every unit at the specified rates, read at the typical corner (1.2 V core, 3.3 V I/O, 25 C) with the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - part
     - power
   * - clock network
     - 5.6 mW
   * - registers
     - 16.2 mW
   * - logic
     - 2.2 mW
   * - SRAMs
     - 0.42 mW
   * - pads
     - 1.7 mW
   * - total (19.1 mW internal, 7.0 mW switching, 0.01 mW leakage)
     - 26.1 mW

The activity comes from a simulation without cell delays, so glitch power is left out. The figure is read at the typical corner only, is not split between VDD and IOVDD, and leaves out SRAM leakage, which the kit's views do not give. Release 1.1 (commit 82ad5d8) drew 27.5 mW on the same run, with 6.9 mW in the clock network, whose tree has since shrunk from 22,168 to 14,550 um2. Static IR drop at this power is 0.20% (2.43 mV) in the same run, against a limit of 3%, with each supply fed at its four pads.

Hand-off views
--------------

``make handoff`` gathers the views of the final layout into build/handoff/ and reads each back once as a user would. None of them is kept in the repository. It reads the final layout's DEF and the GDS that ``make signoff`` builds, and the netlist and parasitics of that sign-off run. HANDOFF_DEF, HANDOFF_GDS and HANDOFF_SIGNOFF point it at another finished run, and HANDOFF_SOURCE at the checkout that built it, whose commit the manifest records.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - file
     - view
     - how it is made
     - what it models and leaves out
   * - yildun.gds
     - layout with seal ring and fill
     - the GDS of ``make signoff``, copied
     - the whole chip as taped out
   * - yildun.lef
     - abstract
     - the router's abstract writer on the final DEF, with every layer in use blocked over the die, then each bond-pad pin cut out of the TopMetal2 obstruction
     - the 2,570 um outline, the 38 signal pins and the four supply nets, each pin on its 70 um bond pad in TopMetal2 (a supply net has four), and obstructions on Metal1 to TopMetal2. It holds no antenna figures of the core, and nothing inside the die can be reached
   * - yildun_CORNER.lib
     - timing model at each corner (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C)
     - the router's timing-model writer, one corner a session, on the final netlist with that corner's sign-off parasitics and the ``func`` constraints without the board's driving cell
     - setup and hold of the rx and SPI inputs, clock-to-output of tx and spi_miso, pin loads and limits, and the clocks' period and pulse-width checks, all in ``func``. It leaves out the exceptions with -to or -through (the interrupt's bound, the SPI select's multicycle), so those arcs are tighter than the chip. rst_n has setup arcs to each clock and no hold arc. irq has a clock-to-output arc from core_clk although it is used as a level. test_mode and scan_en have no arcs, and ``shift`` has no model
   * - yildun.v
     - netlist
     - the sign-off run's netlist of the final layout
     - every cell, with scan, clock tree and repair buffers. Pad filler and corner cells are empty boxes to a timing tool
   * - yildun_CORNER.spef
     - parasitics at each corner
     - the sign-off run's extraction, slow with maximum RC, fast with minimum RC, typical with nominal
     - every routed net of the core and the ring. The SRAMs and pads are read by their Liberty views
   * - yildun_func.sdc, yildun_shift.sdc
     - constraints of each mode
     - constraints/, copied
     - the board's driving cell and 10 pF load, the design rules, port budgets, crossings and exceptions, each with its reason
   * - MANIFEST
     - list of the files
     - scripts/handoff_manifest.py
     - size, SHA-256 and the commit each file came from

The read-back checks are part of the target, and each is seen to fail once on a damaged copy from tests/cases/ before it runs on the real view:

- The abstract and each corner's model are read by the timing tool into a board netlist that instantiates the chip on every port. The pins of both must equal the netlist's ports in name and direction, the abstract's supply pins must be the layout's four supply nets, and the model must time the board's tx outputs and the rx and SPI inputs. A copy of the abstract without rx_data[3], and a model with spi_miso renamed, must fail.
- The netlist, each corner's SPEF and each mode's SDC are timed as a user would, with clocks propagated, and the worst setup and hold slack must lie within 5 ps of the sign-off run's in every mode and corner. The slow corner timed with the fast corner's SPEF must fail.
- The GDS must have one top cell, ``yildun``, of the abstract's size, and a label with the pin's name inside every port shape of the abstract, with no other label on a pin layer. A copy with the tx_valid label moved off its bond pad must fail.

The target also checks that the pad table of the pad list still matches the final DEF and GDS, and repeats the bonding plan's wire checks, each with its own failing case.

Read back from the layout of the whole run of release 1.2 (``make handoff`` in the same checkout after the sign-off), the abstract and the three models each show the 38 signal pins of the netlist, and the abstract the four supply nets on 16 bond pads. The parasitics gave the sign-off run's worst slack in every mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack
     - hold slack
   * - func
     - slow_1p08V_125C
     - +0.713 ns
     - +0.260 ns
   * - func
     - typ_1p20V_25C
     - +3.498 ns
     - +0.174 ns
   * - func
     - fast_1p32V_m40C
     - +4.015 ns
     - +0.087 ns
   * - shift
     - slow_1p08V_125C
     - +0.783 ns
     - +0.260 ns
   * - shift
     - typ_1p20V_25C
     - +0.474 ns
     - +0.174 ns
   * - shift
     - fast_1p32V_m40C
     - +0.280 ns
     - +0.087 ns

Each read-back figure equals the sign-off run's, with a difference of 0.0 ps in every mode and corner. The worst setup slack is +0.713 ns in ``func`` at the slow corner, and +0.280 ns over both modes, in ``shift`` at the fast corner on the path from scan_en to the falling-edge flop spi_miso. The worst hold slack is +0.087 ns, at an SRAM enable at the fast corner. Release 1.1 had +0.365, +0.174 and +0.110 ns. The damaged copies failed as planned: the abstract without rx_data[3] and the model with spi_miso renamed were each reported for the missing pin, the fast corner's SPEF at the slow corner gave setup 187 ps and hold 27 ps away from the sign-off run's, and the moved tx_valid label was reported as missing from its pin. The manifest marks the views of this run "with local changes", because the sign-off run had rewritten runs/signoff.csv with its recorded figures.

A board that instantiates the chip through the models of the whole run of release 1.2 sees these figures at the pins, with the pads and the clock trees inside the model, no board delay and 10 pF on each output. Outputs are counted from the rising edge of their clock at the pin (spi_miso from the falling edge), and an input's setup from the edge that samples it.

.. list-table::
   :header-rows: 1

   * - figure
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
     - limit
   * - tx outputs, latest clock to output
     - 5.62 ns
     - 3.42 ns
     - 2.34 ns
     - 12 ns
   * - tx outputs, earliest clock to output
     - 4.58 ns
     - 2.62 ns
     - 1.74 ns
     - 0 ns
   * - spi_miso after the falling spi_sck edge
     - 6.34 ns
     - 3.83 ns
     - 2.58 ns
     - 20 ns
   * - rx inputs, setup needed before rx_clk
     - 4.56 ns
     - 2.83 ns
     - 1.85 ns
     - 26.46 ns, what the 20 ns input delay leaves
   * - rx inputs, hold needed after rx_clk
     - -3.19 ns
     - -2.00 ns
     - -1.35 ns
     - 2 ns, the least input delay
   * - spi_cs_n, setup needed before the falling spi_sck edge
     - 5.53 ns
     - 3.41 ns
     - 2.18 ns
     - 35 ns, the select's 10 ns before the first rising edge and the high phase

The read-back gives the worst SPI input alone, and at every corner it is spi_cs_n at the falling-edge flop spi_miso. The model leaves out the select's multicycle, so it checks spi_cs_n at the falling edge that follows the rising edge launching it. The host brings spi_cs_n low at least 10 ns before the first rising edge, and with the clock idle low the first falling edge follows 25 ns after that rising edge at 20 MHz.

Figures that rest on the SRAM models
------------------------------------

The nine SRAMs are the kit's macros, read by their Liberty, LEF and behavioural Verilog views. Their Liberty has slow, typical and fast corners, so no timing figure rests on a typical-only view, but every one is an estimate wherever an SRAM is on the path, because the views are the kit's characterisation and not an extraction of the layout. The fast corner of the SRAM views is characterised at -55 C against -40 C for the cells, so hold into and out of the SRAMs at the fast corner is judged at a slightly faster memory than the rest. The SRAM views carry no leakage, so the workload power leaves out SRAM leakage and its SRAM part is an estimate from the views' internal power. The fixed latencies and the throughput are measured in simulation on the behavioural models, whose read data arrive in the cycle after the clock edge, and the two-port output buffer is simulated with the kit's ideal model.

Open items
----------

The chip is not signed off. The release run of release 2.2.2 (commit 517430f) ends "SIGNOFF OPEN yildun (not signed off): 26 passed; open: routing, electrical, sdc", and every open item is a fault of the check. The routing and electrical items are those below. The sdc item holds the bound of spi_cs_n into the SPI slave's core_clk synchronizer at 48 ns from the port, which counts the host's 40 ns input delay, against the 8 ns that the check allows any set_max_delay. Its slack is +2.968 ns at the slow corner. ``make checks`` passed every check in that run, the final utilization at 52.00% (51.996% against 52.0%) and no pair of TopMetal2 lines wider than 5.0 um closer than 5.0 um over a run of more than 50 um (``make check-top-metal-space``) among them. The sign-off DRC holds TM2.bR as the kit codes it, which finds no pair of which both lines are wide; that check stands in for such pairs on TopMetal2, and nothing holds them on Metal1 to Metal5 (M1.e, M1.f, Mn.e, Mn.f), where a probe of the release's GDS found none in the chip's own wiring. The list below is release 1.2's, as its whole run found it.

The whole run of release 1.2 (commit 76bdcbd) ends "SIGNOFF OPEN yildun (not signed off): 27 passed; open: routing, electrical". Release 1.1 passed 28 checks with routing open alone, and the electrical items came with the design rules. The first four items stand in signoff/pending, and the rest are not delivered or not analysed:

- routing:top_layer. The sign-off's top-layer check counts the 38 signal pins on the bond pads in TopMetal2 as signal routing above Metal5, although every pad of the kit's ring needs its port there. No routed signal wire lies above Metal5 (``make check-signal-layers``, 46,917 routed signal nets), so the item is a fault of the check.
- electrical:slew, six items, one for each mode and corner. The check holds the 16 bond pads of the outputs to the data limit of 0.85 ns, and finds them at 2.812 ns at the slow corner, 1.834 ns typical and 1.298 ns fast. Each bond pad shares its net with a pad pin that faces the 10 pF board load. That pin is listed in the sign-off configuration as facing the board and its slew is not judged, but the list takes only macro and pad pins, so the bond pads cannot join it. The items are a fault of the check, and no pin inside the pad ring is over the limit (``make check-data-slew``).
- mutants_seed_2. The default draw catches 28 of 30 mutants, and 19 of 20 in control logic, in the whole run of release 1.2. A second draw (``--seed 2``) catches 25 of 30, one short of the 26 needed, on commit 73368f6, which has the release's RTL and a bench with resets in traffic. Survivor 28 lets the FILTER write fire without its strobe. rst_n also clears the SPI side's held address and data, and CTRL.core_reset leaves the registers alone, so the mutant only writes FILTER's last written value up to two cycles early, inside the 8 cycles that the interface allows. The other four take away the reset of a register that is written before it is read or that samples its input in every cycle, and each is argued equivalent in the run record "Mutants after the bench's event and level checks".
- utilization_final. The final layout holds 52.91% of the core against 52.0% (``make check-utilization-final``), and release 1.1 held 53.28%. Its placed design holds 51.82% and passes ``make check-utilization``. The clock tree, hold buffers and repair added after placement take 37,380 um2, 65% of the hold buffers sit at SRAM inputs (run record "Area by class and its recovery"), and the core cannot grow without leaving the frozen outline and die area, so the outline is kept.
- No ATPG patterns are delivered, so stuck-at coverage, and fault coverage of any kind, is not known.
- The capture simulation (``make check-scan-capture``) leaves out the 346 flops that SRAM reads feed, and no pattern exercises the SRAMs in test mode. It runs in zero delay, and its reference netlist is proved equal to the RTL only in functional mode.
- Coupling from Metal5 into the SRAM arrays is not analysed. The bus plan reports 278 um of the write span and 706 um of the span from the capture bank to the tap select on Metal5 inside SRAM outlines (Yildun-CE bus plan).
- The rtl check's register mapping rests on 20,000 random cycles, not on a proof, for 96 of its 22,297 compare points, the product registers of the Doppler tracker's shared multiplier (31) and of the interpolator (65).

The sign-off's DRC check ran the kit's whole deck, extra rules included, on the GDS of release 1.2 and found no marker. The 680 markers where the kit's bond pads meet their I/O cells lie inside the kit's cells and are not counted by the sign-off command (run record "The kit's whole DRC deck").
