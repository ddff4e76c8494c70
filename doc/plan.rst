Yildun-CE plan
==============

Yildun-CE estimates the channel of an ATSC-M/H 8-VSB signal from the six training sequences of each M/H group. Symbols from the demodulator are written into a circular sample buffer and correlated with the known 8-level training symbols by an array of lanes. A Doppler tracker smooths each tap between successive training estimates, and an interpolator produces one 256-tap estimate for every data segment, which leaves on the east pads towards the equalizer. The pads, registers and protocols are specified in the interface document. This plan gives the arithmetic, the units, the memories, the floorplan and the clocking.

The chip is one flat level, ``yildun``, in IHP SG13G2, with a pad ring, seal ring and fill. It holds about 30,000 logic cells and nine SRAMs.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - core_clk
     - core_clk pad, south-west corner
     - 8.447 ns (118.38 MHz, 11 times 10.762 Msym/s)
     - func
   * - rx_clk
     - rx_clk pad, west
     - 46.46 ns (21.524 MHz)
     - func
   * - tx_clk
     - tx_clk pad, east
     - 46.46 ns
     - func
   * - spi_sck
     - spi_sck pad, north
     - 50.0 ns at most 20 MHz
     - func
   * - scan_clk
     - core_clk pad
     - 40.0 ns (25 MHz)
     - shift

The four functional clocks are asynchronous to each other. In ``func``, test_mode and scan_en are 0. In ``shift``, test_mode is 1, and a clock mux in each of the rx, tx and spi domains selects the core_clk pad, which then carries scan_clk. The core domain has no mux. scan_en is driven by the tester within the same 0 to 20 ns budget as the other test inputs, so the mode times both the shift cycles and the capture cycle between them. In capture every functional crossing is a path on scan_clk.

Design rules
~~~~~~~~~~~~

Both modes' constraints state three design rules beside the cells' own limits, and the flow's constraints take them from the functional ones. The hand-off constraints carry them for the integrator.

.. list-table::
   :header-rows: 1

   * - rule
     - value
     - basis
   * - data transition
     - 0.85 ns
     - a tenth of the core period, at the slow corner
   * - clock-path transition
     - 0.55 ns
     - the board driver's edge at the clock pads, at the slow corner
   * - fanout
     - 8
     - the kit's Liberty limit, which also binds clock nets

The data limit was set from the slow corner's slews on the layout of release 1.1. Of its 120,789 input pins inside the pad ring, 97 were above 0.85 ns. They lie on long wires, among them the lane results' write span and the estimate path's first span at 1.220 ns, whose repeaters were sized for length alone. The rest of the logic stays below it, so the limit binds only the under-driven wires, and the repair at detailed placement, on the global routes and in the ECO sizes their drivers and repeaters for it. The SRAMs' own pins keep their Liberty limit of 0.595 ns at the slow corner. The output pads drive the 10 pF board load with edges of 2.812 ns at their bond pads at the slow corner (sign-off extraction), inside the pads' delay tables, which reach 30 pF. The pads' outer pins are listed in the sign-off configuration as facing the board, and their slew is not judged there. The bond pads on the same nets cannot be listed, so the sign-off's slew items stay open on them as a fault of the check, and ``make check-data-slew`` holds every other pin to the limit in both modes at every corner.

The board driver of the constraints gives 0.531 ns at the clock pads' pins and 0.398 ns at their bond pads at the slow corner, and a clock-path limit holds every pin of a tree, so the limit stands just above that edge. Inside the pads the trees stay below 0.35 ns. ``make check-clock-tree`` holds every pin of every clock tree to the limit at each corner and mode.

No capacitance limit is stated. Each output pin's Liberty limit binds, and a single design value would only repeat the smallest of them.

Sizing
------

``LANES``, the number of correlator lanes, may be 12, 16, 20 or 24, and is 12. The value was set at the first synthesis as the one whose logic cells come nearest the estimate of 30,000 (35,700 at 12 lanes, 39,700 at 16; the run record on lane count has every value). Lanes come in groups of four, each group with its own clock gate and its own copy of the training-symbol register. One estimate takes ceil(256 / LANES) passes of 1,024 cycles, 22,528 cycles at 12 lanes and 16,384 at 16. At 12, 20 and 24 lanes the last pass runs past tap 255, and results from lane slot 256 up are dropped before the tracker.

Arithmetic
----------

This section decides every output word. The reference model and the RTL follow it bit for bit. Signed values are two's complement. ``>>>`` is an arithmetic shift right (floor). ``sat(v, n)`` limits v to the signed n-bit range. ``wrap16(v)`` keeps the low 16 bits of v as a signed value. Angles are 16-bit, with 65,536 units to a full turn.

Correlation
~~~~~~~~~~~

A sequence's first symbol is sample x[0]. The symbols of its window are x[-32] to x[1246], each with a 10-bit I and Q part. For sequence k, s[n] is table symbol n (n = 0 to 1,023). For tap t (0 to 255)::

    acc_i[t] = sum over n of s[n] * x_i[n + t - 32]
    acc_q[t] = sum over n of s[n] * x_q[n + t - 32]

Each sum is exact in 24 bits, because the magnitude of s is at most 7 and that of x at most 512. The raw tap is::

    r_i[t] = sat((acc_i[t] + 128) >>> 8, 16)
    r_q[t] = sat((acc_q[t] + 128) >>> 8, 16)

CORDIC
~~~~~~

Both CORDIC modes run 16 iterations, i = 0 to 15, with the angle table::

    ATAN[0..15] = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0

Vectoring of (x0, y0), inputs of 18 bits, works in 22-bit signed registers::

    if x0 < 0:  x = -x0, y = -y0, a = 32768
    else:       x = x0,  y = y0,  a = 0
    for i in 0..15:
        if y >= 0:  x, y, a = x + (y >>> i), y - (x >>> i), a + ATAN[i]
        else:       x, y, a = x - (y >>> i), y + (x >>> i), a - ATAN[i]
    angle = wrap16(a)

The updates of one iteration all use the values from before it.

Rotation of (x0, y0), inputs of 16 bits, by angle z0 (16 bits) works in 20-bit signed registers and an 18-bit signed angle::

    if 16384 <= (z0 mod 65536) < 49152:  x = -x0, y = -y0, z = wrap16(z0 - 32768)
    else:                                x = x0,  y = y0,  z = wrap16(z0)
    for i in 0..15:
        if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
        else:       x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
    out_x = sat((x * 19898) >>> 15, 16)
    out_y = sat((y * 19898) >>> 15, 16)

19898 is 32768 divided by the CORDIC gain of 1.64676.

Doppler tracker
~~~~~~~~~~~~~~~

Each tap t has a state of a smoothed tap h (16-bit I and Q) and a phase step phi (16 bits, angle units per sequence spacing). Estimate e uses the ratio R (unsigned, 1,024 = 1.0) and reciprocal Q (unsigned, 32,768 = 1.0) of the bracket that ends at e, that is the bracket entry of estimate e - 1, and the FILTER register's alpha A (0 to 255) and gain_shift G (0 to 7). For each tap, in one of three cases:

Unprimed (the first estimate after a core reset)::

    h = r,  phi = 0

Dropped sequence (prediction only)::

    rot = wrap16((phi * R) >>> 10)
    h   = rotate(h, rot)

Measured::

    z_i   = sat((r_i * h_i + r_q * h_q) >>> 14, 18)
    z_q   = sat((r_q * h_i - r_i * h_q) >>> 14, 18)
    theta = vector(z_i, z_q)
    pred  = wrap16((phi * R) >>> 10)
    err   = wrap16(theta - pred)
    corr  = (err * Q) >>> 15
    phi   = wrap16(phi + (corr >>> G))
    rot   = theta                          if R >= 2048
    rot   = wrap16((phi * R) >>> 10)       if R < 2048
    hr    = rotate(h, rot)
    h_i   = sat(hr_i + (((r_i - hr_i) * A) >>> 8), 16)
    h_q   = sat(hr_q + (((r_q - hr_q) * A) >>> 8), 16)

phi * R uses the signed phi and unsigned R; err * Q the signed err and unsigned Q. A dropped sequence whose tracker job starts before the tracker is primed gives an estimate of zero taps with phi = 0, and leaves the tracker unprimed, so the next measured estimate is taken raw. FILTER is read once per estimate, when its tracker job starts (interface document, section Queue overflow).

The new h and phi are written to the tap state, and h to the estimate store as tap t of estimate e. The tracker is primed once every tap of its first estimate is written. Scaling the residual by Q keeps the filter in units of one sequence spacing, so an error that grew over a long gap between groups does not enter the filter magnified.

A bracket of ratio 2.0 or more (R >= 2048) is taken as the gap between two groups, and the measured estimate at its end rotates h by the measured angle theta instead of the prediction. Over a gap the prediction misses by R times the error of phi. The filter moves phi by only 2^-G of that, so a rotation by the new prediction would leave about (1 - 2^-G) of the miss in the phase of hr, and the blend would keep (1 - A/256) of it in h. The next measurement, one spacing later, would read that phase as step, and at FILTER's reset value with a ratio of 34 the step error grows from group to group. Rotated by theta, h takes the phase of the measurement, and phi is updated as in any other bracket. Brackets within a group are close to one spacing, and the shortest gap between groups (76 segments after sequences 16 segments apart) is 4.75 spacings, so 2.0 lies clear of both. Brackets below 2.0, and dropped sequences, keep the predicted rotation.

Interpolation
~~~~~~~~~~~~~

Output segment m lies in bracket e when t(e) <= m < t(e + 1), with t(e) the estimate's segment number. The weight starts at W0 of bracket e for m = t(e) and grows by STEP of bracket e for every later segment, and is limited to 65,536::

    w = min(W0 + (m - t(e)) * STEP, 65536)

With h0 from estimate e and h1 from estimate e + 1 (or h1 = h0, as the interface document states)::

    d   = h1 - h0                              (17 bits)
    out = sat(h0 + ((d * w + 32768) >>> 16), 16)

for I and Q alike. The tx port sends sat((out + 8) >>> 4, 12).

At each segment start the interpolator compares m with the segment numbers of all eight entries of its table, in a registered step, and takes the last entry that m has reached as bracket e, so the bracket follows m wherever a write to OUT_DELAY moves it. An entry stays in the table until the sequence eight later takes its slot. A segment whose m lies before every entry is not produced. Segment numbers wrap at 65,536, so each entry also records in a two-bit count when m has passed it by 32,768, 65,536 and 98,304 segments. The order of m and t(e), and m - t(e) in the weight, then hold however long no estimate comes: from 65,536 segments on the weight is 65,536, or W0 where STEP is 0.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - u_rx_port
     - rx_port
     - rx_clk, core_clk
     - registers words and flags at the pads, pairs I and Q, writes the 8-entry FIFO with Gray pointers, read side in core_clk
   * - u_framer
     - framer
     - core_clk
     - reads the FIFO whenever it holds a symbol, counts symbols, segments and group segments, detects sequences, writes the sample buffer, holds it while a window is in use, drops sequences that break the spacing
   * - u_sample_buffer
     - sample_buffer
     - core_clk
     - four 512x32 banks, address bits 10:9 select the bank, registered read path
   * - u_correlator
     - correlator
     - core_clk
     - lane sequencer, window and snapshot registers, training table u_tt and its broadcast register per lane group, lane groups of corr_lane, result unload chain
   * - u_doppler
     - doppler
     - core_clk
     - estimate descriptor queue, tap state u_ts, CORDIC, recursive filter and blend, estimate store writes, primed flag
   * - u_estimate_store
     - estimate_store
     - core_clk
     - banks u_es0 and u_es1, arbitration with the interpolator first
   * - u_interpolator
     - interpolator
     - core_clk
     - estimate table of 8 entries (segment number and bracket settings), output segment count OUT_DELAY behind the framer, 8-station tap pipeline, output buffer port A, hand-over to the tx port
   * - u_ob
     - sram_2p_512x32
     - core_clk, tx_clk
     - output buffer, two halves of 256 taps
   * - u_tx_port
     - tx_port
     - tx_clk
     - reads the halves from port B in the order written, sends them and returns them. The order is kept in core_clk, because both hand-overs can arrive in one tx_clk cycle
   * - u_spi_slave
     - spi_slave
     - spi_sck
     - SPI mode 0 shifter, request and reply hand-over to the core
   * - u_regfile
     - regfile
     - core_clk
     - registers, pending and active configuration, commit, interrupts, table load

Estimates are kept in a ring of 8 slots: estimate e lies in bank e mod 2, slot (e >> 1) mod 4, words 128 slot + t / 2, with tap t in bits 31:0 (t even) or 63:32 (t odd) as {Q, I}. The two estimates of a bracket are then in different banks and are read in one cycle. The interpolator's entry table holds, for each of the 8 slots, the estimate's segment number, the count of how far m has passed it, whether it is complete, and its bracket's W0, STEP, R and Q.

Two fixed latencies are counted in core_clk cycles and are measured in the top-level simulation:

.. list-table::
   :header-rows: 1

   * - path
     - stations
     - latency
   * - sample-buffer read address to lane window
     - read address register, SRAM, capture bank, mux register, window
     - 4 cycles
   * - estimate-store read to output-buffer write
     - read address register, SRAM, capture bank, tap select, difference, product, sum, write register
     - 8 cycles for every tap

Each estimate-store word is read on two cycles running, once for the even tap and once for the odd one, so every tap passes the same eight stations.

Between passes the window reloads in parallel from a snapshot taken LANES samples into the previous pass. At the end of a pass the sequencer waits until the unload chain has passed every result to the tracker, so results are never overwritten, whatever the lane count and however long the tracker waits for the interpolator.

Least spacing of sequences
~~~~~~~~~~~~~~~~~~~~~~~~~~

A window is complete 1,246 symbols after its sequence's first symbol. The passes then take ceil(256 / LANES) times 1,024 cycles and the waits W at their ends, during which the buffer does not write. The next window needs 32 symbols written before its first symbol. With two symbol times of margin for the pipeline and the FIFO, the least distance between the first symbols of two sequences, rounded up to a whole symbol, is::

    1,247 + (ceil(256 / LANES) * 1,024 + W) / 11 + 2 + 32

A pass other than the last ends only once the unload chain has passed the previous pass's LANES results to the tracker, which takes one every 39 cycles, so the chain is empty 8 + (LANES - 2) * 39 cycles into the pass. A tracker write waits up to 256 cycles for an interpolator burst, and the tracker stops at the next tap's rotation until the write is done, which delays the chain by up to 225 cycles. Only at 24 lanes is that more than the rest of the pass, and the pass then waits for up to 68 cycles. Bursts come once a segment (9,152 cycles). The writes that can delay a pass end at 24 lanes, in passes 1 to 9, lie within about 9,000 cycles, so one correlation waits at most once.

.. list-table::
   :header-rows: 1

   * - LANES
     - passes
     - chain empty, cycle of the pass
     - W, cycles
     - passes and W, symbol times
     - least distance, symbols
   * - 12
     - 22
     - 398
     - 0
     - 2,048
     - 3,329
   * - 16
     - 16
     - 554
     - 0
     - 1,489.5
     - 2,771
   * - 20
     - 13
     - 710
     - 0
     - 1,210.2
     - 2,492
   * - 24
     - 11
     - 866
     - 68
     - 1,030.2
     - 2,312

Estimate latency
~~~~~~~~~~~~~~~~

From a sequence's last symbol, the window needs 223 more symbols (2,453 cycles), the first window load 15 cycles, the passes 22,528 cycles at 12 lanes, and the tracker's tail at most 40 cycles a tap for the last pass's taps plus the pipeline, about 500 cycles. That is about 25,500 cycles at 12 lanes (19,600 at 16), against the limit of 27,456 cycles (three segments). A tracker write that waits for an interpolator burst adds up to 256 cycles. The limit holds when no job waits ahead in the tracker's queue. Each job that waits ahead adds its own time.

Floorplan
---------

The core is square and sized at RTL freeze for 52% utilization at placement. At 12 lanes the placed cells take 0.758 mm2 and the SRAMs 1.013 mm2, so the core is 1,848.48 by 1,848.42 um (489 rows of 3.78 um, 3,851 sites of 0.48 um) and holds 51.8%. The pad ring adds 360 um a side (180 um pads, 70 um bond pads, 70 um to the seal ring and 40 um from the pads to the core), so the die is 2,570 um square. The repeaters of the long spans and the fixes made after freeze brought the placed design to 52.12% in release 1.0. Synthesis with the area goal, downsizing at placement and shared tie cells at the SRAMs' constant pins bring it back to 51.82%, and clock tree, repair and ECO cells bring the routed core to 52.91% (whole run of release 1.2 at 76bdcbd). The outline stays as frozen.

.. list-table::
   :header-rows: 1

   * - macro
     - lower left (core, um)
     - orientation
     - pin edge faces
   * - u_sb0, u_sb1
     - (0, 0), (457, 0)
     - MX
     - north, the sample-buffer channel
   * - u_sb2, u_sb3
     - (0, 281), (457, 281)
     - R0
     - south, the same channel
   * - u_tt
     - (914, 0)
     - MX
     - north, towards the window and the lanes
   * - u_ts
     - (0, 1428)
     - MX
     - north
   * - u_ob
     - (1162, 1327)
     - MX
     - north, beside the east pads
   * - u_es0, u_es1
     - (0, 1656), (1063, 1656)
     - R0
     - south, the estimate channel

The south and west macros keep the places of the trial floorplan, and the north and east ones keep their distance from the far edges of the larger core. Rows stop 10 um beside and 5 um above and below each SRAM. The flow places the macros by query from this table (flow/settings.tcl), and the floorplan check holds the placed design to it.

The estimate path's tap select is placed in a region halfway between the read pins of the two estimate-store banks, in the gap between u_ts and u_ob, and a soft blockage keeps other logic out of the east end of the strip under u_es0. Repeaters split every wire over 500 um at detailed placement and at each later repair, and once more at 475 um in the ECO, after every stage that moves cells. ``make check-wire-reach`` holds every signal wire of the final layout to 500 um from its driver to each sink. The section Placement of the Yildun-CE bus plan derives the region, the blockage and the repeaters. The SRAMs' constant BIST, mask and delay pins share tie cells, up to eight neighbouring pins of one value within 20 um.

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry the power grid. Only Metal5 is open over an SRAM, where it also carries the macro's grid straps and couples into the array, so the global router's Metal5 capacity over each SRAM is cut by 70%.

Clock, power and test
---------------------

Clock tree
~~~~~~~~~~

core_clk enters at the first south pad beside the south-west corner. Three trunk buffers on Metal4 and Metal5, at double width and spacing, take it to the core centre, where two bar buffers feed four quadrant taps. The tree builder then serves each quadrant's registers and clock gates, and the SRAM clock pins are balanced with the flops with no advance. rx_clk, tx_clk and spi_sck get short trees of their own. In test mode the three test clock muxes hang the other domains on the quadrant taps of the core_clk tree. scan_en has its own buffer tree with a fanout of 8 at most, and the falling-edge flop spi_miso gets its own short branch of it.

Skew is held to one definition. It is the spread of the latest arrivals of a clock's rising edge at the port, with the board driver of the constraints and their 5% late derate, over every sink of the clock in one mode at one corner: register and latch clock pins and SRAM clock pins. A sink clocked through an inversion (the falling-edge flop spi_miso, and the lockup latches whose GATE_N is driven from an inverted branch) is read at the arrival of that same rising edge, at which its pin falls. The specification's 0.7 ns binds core_clk in ``func`` and scan_clk in ``shift`` at every corner, SRAM clock pins included, and insertion from the core_clk port is held to 3.5 ns. The rx_clk, tx_clk and spi_sck trees are held to the same 0.7 ns of skew, their insertion is reported only, and sign-off holds their port registers to its own rule. ``make check-clock-tree`` measures all of this on the sign-off run's parasitics, and holds every pin of every tree to the constraints' clock-path limit. The builder aims at 0.15 ns on the register clock pins at the slow corner. Left to aim at the clock-path limit of 0.55 ns, it built a tree of 13,388 um2 with 0.505 ns of skew.

The whole run of release 1.2 gives:

.. list-table::
   :header-rows: 1

   * - clock, mode
     - limit
     - slow corner
     - typical corner
     - fast corner
   * - core_clk, func
     - 3.5 ns insertion, 0.7 ns skew
     - 2.728 ns, skew 0.253 ns
     - 1.722 ns, skew 0.146 ns
     - 1.155 ns, skew 0.097 ns
   * - scan_clk, shift
     - 3.5 ns insertion, 0.7 ns skew
     - 2.735 ns, skew 0.260 ns
     - 1.786 ns, skew 0.211 ns
     - 1.221 ns, skew 0.163 ns
   * - rx_clk, func
     - 0.7 ns skew
     - 1.503 ns, skew 0.131 ns
     - 0.958 ns, skew 0.082 ns
     - 0.637 ns, skew 0.052 ns
   * - tx_clk, func
     - 0.7 ns skew
     - 1.787 ns, skew 0.047 ns
     - 1.129 ns, skew 0.048 ns
     - 0.753 ns, skew 0.052 ns
   * - spi_sck, func
     - 0.7 ns skew
     - 2.011 ns, skew 0.181 ns
     - 1.291 ns, skew 0.107 ns
     - 0.862 ns, skew 0.059 ns

In release 2.0 the tree serves 90 clock gates, each at the root of its own subtree, and the gated subtrees are balanced against the free sinks. Its whole run gives core_clk 3.044 ns of insertion with 0.390 ns of skew at the slow corner (1.927 ns and 0.268 ns typical, 1.279 ns and 0.192 ns fast), and scan_clk 0.482 ns of skew at the slow corner. The insertion grew by about 0.3 ns against release 1.2 with the gates and the second-level gates below the tracker's and the interpolator's unit gates.

About 0.5 ns of the insertion lies in the port and the input pad, 1.0 ns in the trunk, bar and quadrant tap, and the rest in the six to seven levels below each tap. The pad's edge is set by the board driver of the constraints and the pad's own input capacitance, so moving the first trunk buffer against the pad gains little.

The sign-off command records a figure of its own, clock_skew_ns, and judges no limit on it. It counts the level's registers and latches, not the SRAM pins, and takes each sink's latency on the edge that the sink acts on. In release 1.1 it read 0.735 ns, and in release 1.2 0.769 ns, both from scan_clk in ``shift`` at the slow corner, between the falling-edge flop u_spi_slave.spi_miso (3.082 ns) and a rising-edge register (u_framer.corr_start, 2.313 ns, in release 1.1 u_rx_port.u_overflow_sync.dst_toggle_last). On those two pins and the rising edge, check-clock-tree reads 2.554 and 2.475 ns, 0.079 ns apart. The rest is the input pad. At the slow corner sg13g2_IOPadIn takes 0.186 ns to pass a rising edge from its pad pin to p2c and 0.886 ns to pass a falling one, so every sink's falling-edge latency stands about 0.67 ns after its rising-edge latency. That delay is common to the whole tree and lengthens the high phase, and shortens the low phase, at every sink alike. It is not a spread between sinks, and the timing of the half-cycle paths through spi_miso and the lockup latches includes it. The command's latencies stand about 6.5% below check-clock-tree's on both pins.

Clock gates
~~~~~~~~~~~

A register that need not see every edge of its clock sits behind a clock gate, the kit's scan-enabled gate sg13g2_slgcp_1 inside the wrapper clock_gate, with scan_en on its test pin so that shift opens every gate. A unit has one gate for each set of registers that loads at its own rate. An enable is true only in cycles in which its registers load or must see an edge, and it comes from flops or a short cone, since the gate's latch must meet its own setup at the gate's clock pin. The unit gates of the tracker and the interpolator keep the terms of their event pulses (ev_estimate_done and ev_group_done, and ev_late_estimate, ev_output_underrun and ev_schedule_error), so that each pulse clears in the cycle after it is raised and ERROR_COUNT and IRQ_STATUS count it once. Asynchronous resets reach every flop with its gate closed. A register behind a gate that opens only when it loads takes its new value on every gated edge and has no hold multiplexer.

These stay on their domain's clock without a gate: every synchronizer stage and reset synchronizer, the register that takes a pulse, toggle or pointer from another domain, the rx port's core side (its synchronizer stages and the FIFO read pointer, whose exact enable depends on the synchronized write pointer), the SPI slave's toggle edge flops, the framer's running flag, and the register file's IRQ_STATUS, irq, commit and cfg_dropped flops, which take events or strobes in any cycle. The four sample-buffer banks also stay on core_clk, because an SRAM draws no clock power in a cycle in which it is not enabled, and a gate would only add delay to the read cycle. The training table's clock pin is behind the correlator's unit gate, which opens for every table read and write.

The tracker's and the interpolator's gates for registers that load once a sequence, job, tap or estimate hang below their unit gate, since the unit gate is closed most of the time, and the tree builder balances the second gate's delay like any other.

The gates of release 2.0, with the share of core_clk cycles (tx_clk cycles for the tx port) in which each opens on the sustained workload, from the power check of the release 2.0 run (``scripts/power_by_unit.py``):

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - enable
     - registers
     - flops
     - SRAM clock pins
     - clocked on the workload
   * - regfile
     - u_cg_ctrl, u_cg_irq_enable, u_cg_out_delay, u_cg_filter, u_cg_table_data
     - the register's own write
     - CTRL, IRQ_ENABLE, OUT_DELAY, FILTER and TABLE_DATA_LO
     - 4, 6, 10, 11 and 32
     - none
     - 0.0 to 0.1%
   * - regfile
     - g_pending[0] to [5]: u_cg_position, u_cg_w0, u_cg_step, u_cg_ratio (24 gates)
     - a write of that field while no commit is pending
     - the pending set
     - 18, 17, 16 and 32 for each sequence, 498 in all
     - none
     - 0.0%
   * - regfile
     - u_cg_active_position, u_cg_active_bracket, u_cg_active_ratio
     - a pending commit taken at a group start
     - the active set
     - 108, 198 and 192
     - none
     - 0.0%
   * - regfile
     - u_cg_estimate_count, u_cg_field_count
     - ev_estimate_done, the field-sync pulse
     - the STATUS counts
     - 8 and 16
     - none
     - 0.0%
   * - regfile
     - u_cg_error_count
     - an ERROR_COUNT write or an error event
     - ERROR_COUNT
     - 32
     - none
     - 0.0%
   * - regfile
     - u_cg_table
     - a TABLE_ADDR or TABLE_DATA_HI write, or a table request still waiting
     - the table address and request
     - 10
     - none
     - 0.2%
   * - regfile
     - u_cg_table_word
     - a TABLE_DATA_HI write
     - the table write's address and word
     - 73
     - none
     - 0.1%
   * - spi_slave
     - u_cg_reply
     - a read request taken from the SPI side
     - the reply and its toggle
     - 33
     - none
     - 0.0%
   * - framer
     - u_cg_fetch
     - a FIFO read
     - the fetched symbol and flags
     - 22
     - none
     - 9.0%
   * - framer
     - u_cg_count
     - a symbol counted
     - the symbol count and counted sample
     - 31
     - none
     - 9.0%
   * - framer
     - u_cg_segment, u_cg_sequence
     - a segment start, a schedule hit
     - segment and slot numbers, the sequence and its window
     - 26 and 34
     - none
     - 0.1%
   * - framer
     - u_cg_write
     - a sample-buffer write
     - write address and data
     - 42
     - none
     - 4.7%
   * - framer
     - u_cg_control
     - from a FIFO read to the cycle after the write, and the correlator's done
     - pulses, valid flags and window state
     - 28
     - none
     - 31.5%
   * - sample_buffer
     - u_cg_address, u_cg_control
     - a read or write request, and the pipeline's valid flags
     - row, write data, bank and valid stages
     - 31 and 13
     - none
     - 52.9% and 57.5%
   * - sample_buffer
     - u_cg_capture0 to u_cg_capture3
     - the cycle after a read of that bank
     - that bank's capture flops
     - 20 each
     - none
     - 11.8 to 12.6%
   * - sample_buffer
     - u_cg_output
     - captured data valid
     - the bank multiplexer register
     - 20
     - none
     - 48.4%
   * - correlator
     - u_cg
     - the sequencer's passes, window loads, table reads and writes, and unload handshakes
     - sequencer, window, table control, training symbol
     - 368
     - u_tt
     - 48.4%
   * - correlator
     - u_cg_snapshot
     - the snapshot stage of a pass
     - the window snapshot
     - 240
     - none
     - 0.05%
   * - correlator
     - u_cg_table_capture
     - a table read's capture cycle
     - the table capture bank
     - 64
     - none
     - 3.0%
   * - correlator
     - u_cg_table_data
     - a table write waiting
     - the table write data
     - 64
     - none
     - 0.1%
   * - correlator
     - u_cg_station
     - a shift of the result chain
     - the result station
     - 51
     - none
     - 0.5%
   * - lane group, each of three
     - u_cg
     - the product stages of a used lane
     - training digits and products
     - 118
     - none
     - 46.1 to 48.3%
   * - lane group, each of three
     - u_cg_accumulator
     - the accumulate stage of a used lane
     - accumulators
     - 200 to 201
     - none
     - 46.1 to 48.3%
   * - lane group, each of three
     - u_cg_result
     - a result load or a chain shift
     - the lanes' result registers
     - 136 to 137
     - none
     - 0.6%
   * - doppler
     - u_cg
     - the tracker's job steps, its queue and write requests, and its event pulses
     - control, CORDIC and filter
     - 656
     - u_ts
     - 23.9%
   * - doppler, below u_cg
     - u_cg_entry, g_queue[0] to [7].u_cg_queue, u_cg_job
     - a detected sequence, a push into that slot, a job start
     - interpolator entry, descriptor slots, job settings
     - 87, 37 each, 49
     - none
     - 0.1%
   * - doppler, below u_cg
     - u_cg_vector, u_cg_scale, u_cg_write
     - the CORDIC's vectoring start, the scale result, a tap write
     - the current tap, the post stations, the write data
     - 164, 66 and 203
     - none
     - 0.7%
   * - estimate_store
     - u_cg
     - a read, a write, a waiting write and the capture cycle
     - addresses and capture banks
     - 129
     - u_es0, u_es1
     - 2.7%
   * - interpolator
     - u_cg
     - a segment's work, the hand-over and its event pulses
     - control and datapath
     - 515
     - none
     - 2.4%
   * - interpolator, below u_cg
     - g_entry[0] to [7].u_cg_entry
     - a new estimate taking that slot
     - the slot's segment, weight and step
     - 49 each
     - none
     - 0.1%
   * - tx_port (tx_clk)
     - u_cg
     - a segment's send and the hand-over pulses
     - the send state and data
     - 80
     - u_ob port B
     - 4.0%

Power
~~~~~

The specification's power budget is 21.0 mW on the sustained workload at the typical corner, 20% below release 1.3.1's 26.4 mW. It is a goal on power_mw in the sign-off configuration. Its basis is the base's own run (run record "Power baseline of release 2.0"): of 26.08 mW, 14.6 mW was the clock-pin power of registers, and 1.8 mW their data, and the ungated register file alone drew 7.3 mW with its leaf buffers, for registers that change in at most 2.9% of cycles. Gating the register file reaches the budget by itself, and the rest of the gates give the margin.

Power grid
~~~~~~~~~~

The core ring (10 um on TopMetal1 and TopMetal2, 4 um outside the core) is fed by the VDD and VSS pads of each side. Its VDD and VSS rings stand 5 um apart, the kit's spacing beside a TopMetal2 line wider than 5.0 um over a parallel run of more than 50 um (rule TM2.bR), so the outer ring ends 29 um outside the core and 10 to 14 um inside the pads. The kit codes TM2.bR from every TopMetal2 line to the wide ones, which finds no pair of which both lines are wide, such as the two rings, so ``make check-top-metal-space`` holds such pairs to the rule on the final GDS. Straps 5 um wide run at a 60 um pitch on TopMetal1 (vertical) and TopMetal2 (horizontal), and every Metal1 rail (0.44 um) is joined to each TopMetal1 strap it crosses by a via stack. Each SRAM has a Metal5 band over its interface zone for VDD! and VSS!, and Metal5 straps over its array for VDDARRAY! and VSS!, joined to TopMetal1.

The pitch is not set by the rails. On the workload the core draws about 21 mA over 3.42 mm2, 6.2 mA per mm2 on average. A row of 3.78 um then takes 23 nA per um of rail, so a rail carries 1.4 uA into each via stack and drops 3 uV between straps (0.135 ohm a square, 0.31 ohm per um). Even at twenty times the average, at the clock edges, the rails stay far below their drop and current limits. The pitch trades routing against the SRAMs' supply. Each stack is as wide as its strap, so the stacks of both nets block 10 um of every 60 um, a sixth of the vertical tracks of Metal2 and Metal4, which the router afforded at 53% utilization with no overflow left. A wider pitch would free tracks, but the narrowest SRAM, 417 um wide, would then meet fewer straps with its Metal5 bands. At 60 um it meets six of each net.

The whole run of release 1.2 gives a static drop of 2.43 mV (0.20% of 1.2 V, limit 3%) at the typical corner with the supply pads as sources, and 26.1 mW on the workload. ``make check-em`` on that run's currents finds the worst DC current at 26.9% of the technology LEF's limit, in a Metal1 rail, and every strap, ring segment and via array below 4%.

Scan
~~~~

Every flop is a scan flop with a reset. The flow swaps the flops after the floorplan and stitches four chains by location after global placement, with lockup latches where a chain changes clock domain or edge. Each chain starts at an rx_data pad and ends at a tx_data pad through the test mux, and no chain ends on a synchronizer's first stage. The tester shifts at 25 MHz, and drives scan_en and the scan inputs between 0 and 20 ns after each rising edge of scan_clk, so the ``shift`` mode times shift and capture together.

The whole run of release 1.2 stitched these chains, and ``make check-scan`` shifted alternating and random bits through each of them in simulation of the placed netlist:

.. list-table::
   :header-rows: 1

   * - chain
     - scan in, scan out
     - flops
     - lockup latches
     - shift cycles
   * - 0
     - rx_data[0], tx_data[0]
     - 1,754
     - 2
     - 1,754
   * - 1
     - rx_data[1], tx_data[1]
     - 1,724
     - 2
     - 1,724
   * - 2
     - rx_data[2], tx_data[2]
     - 1,684
     - 3
     - 1,685
   * - 3
     - rx_data[3], tx_data[3]
     - 1,574
     - 1
     - 1,574

Chain 2 holds the one falling-edge flop, spi_miso, so it takes one shift cycle more than it has flops.

Spare cells
-----------

The layout holds 45 clusters of spare cells, so that a change after tape-out can be made in the metal and via masks alone. A metal-only change can connect only cells that already stand in the base, and it must be able to reach any logic, so the clusters are spread over every part of the core that holds rows. The spares serve no function of the chip, while every other cell serves the function. The cell counts and areas that size the core (sections Sizing and Floorplan) leave the spares out, and the spares take their area from the margin below 52%.

Cluster
~~~~~~~

.. list-table::
   :header-rows: 1

   * - cell
     - in each cluster
     - use in a change
   * - sg13g2_sdfrbpq_1
     - 1
     - a register with reset, already on the scan chains
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1
     - 2 each
     - logic
   * - sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_mux2_1, sg13g2_xor2_1
     - 1 each
     - logic
   * - sg13g2_buf_4
     - 1
     - a repeater on a long change wire
   * - sg13g2_dlygate4sd3_1
     - 1
     - hold delay
   * - sg13g2_tiehi
     - 1
     - the flop's reset
   * - sg13g2_tielo
     - 3
     - the gate inputs and the flop's D

A cluster stands in three rows with two free sites after each cell, because a change puts neighbouring pins on different nets, and in routing trials the router left a Metal1 spacing fault beside a tied pin next to a connected one with the cells abutted or one site apart (run record "The queue_overflow change in metal"). Its widest row is 28.8 um. It holds 214.1 um2 of cells on 86.4 um of row. Each low tie cell stands just ahead of the gates that it holds.

Every gate input and the flop's D are tied low, and the flop's RESET_B is tied high, to the cluster's own tie cells. The 24 low pins need three tie cells under the constraints' fanout limit of 8. Gate outputs are left open. The gates, the tie cells and the tie nets are dont_touch. The tie split at detailed placement gives every constant pin of the logic a tie cell of its own but passes dont_touch nets by, so it adds no tie cell to a cluster. Without that it would add 21 to each cluster (6,900 um2 over the 45). A change that uses a gate takes its inputs off the tie net and connects its output.

The spare flop is a sink of the ungated core_clk tree and a link of a scan chain. Its clock pin is joined to the core clock net of the register file's irq_status flops and its SCE to scan_en, and the scan stitch takes it into a chain by its place like any other core_clk flop. It is not dont_touch, because the tree builder must hang it on a leaf. Its reset is tied inactive, since a register that a change adds must take the reset of the register group that it joins, which metal connects. While its D stays tied it captures 0 in test mode, and the capture check expects that value.

Placement
~~~~~~~~~

The spares stage (flow/spares.tcl) runs after global placement and before the scan stitch. It finds its keep-outs by query: each SRAM with its halo, the tap select region, the soft blockage in the strip under u_es0 and every fixed cell. Every cluster stands on legal sites with the orientation of its rows and is FIXED. The clusters are placed in three passes with a pitch of 240 um. Distances are routes along x and y around the SRAM keep-outs, as a wire on Metal1 to Metal4 runs, on a grid of 8 um.

1. Along the enclosed channels. A channel is the rows between two SRAM keep-outs that face each other less than a pitch apart, and channels in line that only a gap between SRAMs separates count as one. Clusters stand on each channel's middle line, at most a pitch apart. A plain grid misses these channels, because its points there fall on the SRAMs around them.
2. On a checkerboard grid, every other point of a square grid of the pitch, so that every place lies within a pitch of a point along x and y. On this core the points are 231 um apart (eight steps across the core). A point whose nearest free spot lies more than half a pitch away, inside an SRAM, or within half a pitch of a cluster already placed is left out.
3. At the place in the rows furthest from every cluster, as long as that route is longer than a pitch and the spare area stays within 10,000 um2. Without this pass 40 clusters left places up to 360 um away, at the closed ends of the 20 um gaps between SRAMs.

.. list-table::
   :header-rows: 1

   * - pass
     - where
     - clusters
   * - channels
     - the sample-buffer channel
     - 4
   * - channels
     - the estimate channel under u_es0, and under u_es1
     - 4, 3
   * - grid
     - the rest of the core
     - 29
   * - furthest places
     - two at the open ends of the gaps beside u_sb1, two below u_ts, one above u_tt
     - 5

The gaps between u_sb0 and u_sb1, between u_sb2 and u_sb3 and between u_sb1 and u_tt are found as channels too, but at 20 um they are narrower than a cluster, so they hold none. The third pass puts a cluster at the open end of two of them, and every place in the gaps then lies within the pitch of a cluster.

At placement every place in the rows lies within 240 um of a cluster. On the final layout every cell of the logic lies within 240 um of a free spare of each kind (``make spares``), about half the 500 um wire reach. The distance is counted along x and y, as wires run, and in a straight line the furthest place lies about 170 um from a cluster.

Cost
~~~~

These figures are from the layout at 995f310 and its sign-off run of parasitics, power, IR drop, slack, clocks, electrical rules, placement and structure, beside release 2.0's whole run at cb4c463.

.. list-table::
   :header-rows: 1

   * - figure
     - with spares
     - release 2.0
     - basis
   * - spare cells
     - 45 clusters, 765 cells, 9,635 um2
     - none
     - 214.1 um2 a cluster, at most 10,000 um2 (0.29% of the 3,416,770 um2 core)
   * - placed utilization
     - 50.70%
     - 50.28%
     - at most 52.0%
   * - final utilization
     - 51.96%
     - 51.53%
     - at most 52.0%
   * - spare flops' clock pins
     - 0.232 mW
     - none
     - typical corner, on the workload
   * - leaf buffers that clock only spare flops
     - 20 buffers, 0.256 mW
     - none
     - the same run
   * - workload power
     - 15.171 mW
     - 14.131 mW
     - at most 21.0 mW
   * - scan chains (flops)
     - 1,773, 1,743, 1,704 and 1,594
     - 1,764, 1,731, 1,693 and 1,581
     - 45 spare flops among them

The spares take 0.28% of the core, and the final layout keeps 0.04% below 52%. That margin is smaller than the spread of the final utilization from one placement to the next. Six development layouts with the same last repair, with 38 to 46 clusters in different shapes and places, ended between 51.95% and 52.21%, and in the two that were broken down most of the difference lay in hold buffers. The spare count alone therefore does not decide whether a layout stays below 52%, and any later change of the placement may push the final layout over it. The last repair mends hold only at the ends under its margin, since padding the ends that already met it took 928 hold buffers (6,800 um2) in the first of these layouts.

Holding the spares in place
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No repair may move, resize or remove a spare. Every spare is FIXED, and every gate and tie cell is dont_touch. The spares stage lists each spare with its cell, place and orientation (build/flow/spares.txt), and every later stage stops when a spare differs from that list. ``make spares`` holds the latest layout to the same list, fails where a cluster's tied input hangs on a tie cell that is not the cluster's own, and reports each cluster with its place and cells, the spare area with its tie cells, and the longest route from the logic to the nearest free spare of each kind (a gate is free while its output is open, a flop while its D is tied). It must fail on three damaged copies of the layout: one without spares, one with a cluster tie net split, and one with spares moved, resized and removed.

The ERROR_COUNT change
----------------------

Since release 2.0 the ERROR_COUNT register is part of the register file's RTL and of the reference model, and the chip is laid out from RTL with it, so the ECO's patches, scripts and sign-off configuration are no longer on main. This section describes the ECO as releases 1.3 and 1.3.1 made it, and each of those releases rebuilds at its own commit.

Release 1.3 adds the ERROR_COUNT register of the interface document to release 1.2 as an ECO on release 1.2's final database. The sources, constraints and flow scripts of release 1.2 stay as they are, so ``make`` still rebuilds that database. The change itself is held in eco/ as patches to the register file, the reference model and the testbench, which make applies to a copy under build/eco.

Netlist
~~~~~~~

The patched copy is synthesized with release 1.2's synthesis script. A register is changed when it is new or when its next state in the new netlist depends on a new register. That gives the 32 ERROR_COUNT flops and the 32 reply flops of the SPI slave, whose input is the read multiplexer. Each changed register's fan-in cone is copied from the new netlist into the database under new names. A cone ends at the outputs of registers, pads and SRAMs, which pair with the database by register name, and at nets that an unchanged register's input pin shares in both netlists (the register file's reset). Every gate of a cone is copied, even where the database holds an equal gate on the same nets, since a start cell can't be resized for the new load and a shared gate behind repeaters gets its inputs late. The gates of the old read multiplexer that then drive nothing are removed, back to the first gate that still has a load.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

Every start cell is locked where it stands, and the fill cells are taken out. Each new cell starts at the mean place of the cells that it connects to and is then legalized into free sites beside the register file and the SPI slave. Legalization keeps a site free on each side of every new cell for its pins' access, and keeps new cells off the held nets' Metal1 wires, which lie over free sites beside the pins that they reach. Both push new cells up to about 130 um from their start.

The tree is not rebuilt. Most of its leaves carry 8 sinks, and the kit's fanout limit of 8 also binds clock nets, so no register file leaf can take another flop. The new flops therefore get leaves of their own, one for each 8-bit field of ERROR_COUNT. A field's bits share the cone of its adder and saturation logic, so a leaf and its cone sit together. Each field's flops are placed as one group before the rest of the new logic. The group takes the free sites nearest the mean place of its flops within a window that keeps the flops' centres within 33 by 34 um, the median spread of the register file's 161 leaves on release 1.2's layout (``make eco-leaves`` reads the spread of every leaf). The leaf buffer takes the free site nearest the flops' centre. Where the sites beside the cones are full, the window moves outward in rings of 2 um until the group fits, at most 150 um.

Each leaf buffer hangs from the nearest tree net above a register file leaf that has room under the fanout limit, so the new flops sit at the same depth of the tree as the register file. Its cell is the smallest of the tree builder's buffers (sg13g2_buf_2, _4, _8 and _16) whose slew at the flops' clock pins meets the builder's aim of 0.15 ns at the slow corner on the placement's wire estimate, which is the builder's own rule. The register file's leaves got sg13g2_buf_2 by that rule, apart from 8 larger ones. Once placed, the groups and their leaves are held like start cells, locked and dont_touch with their clock nets, since the later repair steps legalize new cells and route their nets again.

``make eco-leaves`` reports every new leaf's slew at each corner and its sinks' insertion beside the register file's leaves, on sign-off's parasitics, and fails when a new leaf is over 0.15 ns at the slow corner. The ECO's timing repair makes the same check at the slow corner on sign-off's parasitics and stops there. ``make eco-checks`` also runs the clock tree check on the ECO's layout, which holds the new sinks to the same insertion, skew and slew limits as every other sink.

The new flops are scan flops. They join chain 3, the shortest, between two of its flops on the core clock's own tree, nearest first, so the chip stays full scan and the longest chain keeps its length. Chain 3 grows from 1,574 to 1,606 flops.

Repair and routing
~~~~~~~~~~~~~~~~~~

Repair after the change works on the changed nets with new cells only. A net is changed when its pins differ from the start's. Start cells and the nets that the change leaves alone are marked dont_touch, start cells are locked by name around legalization, pin swapping is off, and the step fails if a start cell has moved or changed its cell. Setup is repaired with 0.2 ns in hand, since the placement's wire estimate is all that the new nets have at this step.

Only changed nets are routed, and every other net is held. In a session of its own the router sees each held net's wires as fixed special wiring, routes the changed nets around them, and their new wires are copied into the patched layout, in which every other net keeps its wires exactly. Where a changed pin can be reached only through a held net's metal, the router leaves a violation. The held nets in such violations, and where a violation lies between changed nets alone the held nets of the cells within 2 um of it, are released to the next pass, which routes them too. Clock nets are never released. A net that breaks an antenna rule gets a diode beside each gate input before the next pass. After two passes, or once a pass releases nothing new, the last few violations are routed again in the whole layout with nothing held, and the router may then move their neighbours. The record of the release run counts the nets of each kind.

Targets
~~~~~~~

The ECO has targets of its own, beside the specification's limits, which it meets unchanged. They are the [[goal]] entries of its sign-off configuration.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - basis
   * - cells_added
     - 1,978
     - 1.5 times the cells of the resynthesized cones (1,283 gates and 32 flops) and the 4 new leaf buffers, for repair's buffers and sizes, hold cells and diodes
   * - cells_removed
     - 706
     - the gates of the old read path that the cone copy leaves driving nothing
   * - cells_moved
     - 0
     - start cells are locked
   * - cells_resized
     - 0
     - start cells are dont_touch, and repair fails on a start cell that changed its cell
   * - nets_rerouted
     - 3,652
     - the changed and new nets (2,226) and the removed nets (706), which the change decides, and 720 for the nets that the router cannot hold: the held nets released after the first pass (556 in the release 1.3 run, 530 in release 1.3.1's, 584 in a development run), the nets that the cleanup and the timing repair route again (49 in a development run), and about a tenth in hand

A start cell that the change must resize would be named under the frozen table's exceptions with its reason and counted by these bounds. None is.

Timing repair
~~~~~~~~~~~~~

The routed wires of the new logic run longer than placement showed, where they pass held nets, and its small cells lose most at the maximum RC that sign-off reads at the slow corner. Slew, setup and hold are therefore repaired once more on sign-off's own parasitics of the routed layout, one file a corner, with new cells only, as the release's own ECO stage does. Cells that it resizes or adds, and their nets, are legalized and routed again with nothing held. In a development run on the first RTL's netlist it upsized 8 new cells and took the worst setup slack of the new logic from -0.400 to +0.250 ns at the flow's extraction.

Metal-only changes
~~~~~~~~~~~~~~~~~~

This is an all-layer change on a frozen placement. The base has no spare cells, so every new gate takes free sites and every mask changes. A change made in metal alone needs spare cells placed in the base, with their inputs tied, and this one needs about 1,300 gates and 32 flops, far beyond any spare set that the core can hold: a spare set of 1% of the cells (about 450 gates and flops at 12 to 16 um2 each) takes about 6,000 um2, 0.2% of the core, and the final layout already holds 52.91% against the 52.0% target.

Release 2.1.1
-------------

Since release 2.2 queue_overflow is part of the RTL, the reference model and the testbench, and the chip is laid out from RTL with it. The metal change's patches, scripts and configuration stay in the tree (eco/, metal.mk, tools/metal.mk, flow/metal_eco.tcl, flow/route_held.tcl, flow/metal_final.tcl), outside the build and the landing checks, and run at commit d7181a2, where release 2.1's sources still rebuild release 2.1. This section describes the change as release 2.1.1 made it.

Release 2.1.1 adds queue_overflow, bit 6 of IRQ_STATUS and IRQ_ENABLE in the interface document, as a metal-only change on release 2.1's final layout. The change is held in eco/ as patches to release 2.1's RTL, reference model and testbench. ``make eco-source`` applies them to a copy in build/eco/src, with a design file that names the copy's sources. ``make eco-bench`` runs the sign-off bench on the copy under the metal level's configuration, and ``make eco-mutants`` adds coverage and mutants.

RTL of the change
~~~~~~~~~~~~~~~~~

The tracker gives queue_overflow as seq_valid and not queue_push, the exact condition under which a detected sequence is lost. The top bit of the count would differ from it in states that equivalence must still cover, since the check of the metal change against the synthesized RTL starts from any state. The register file takes the event as a seventh beside the other six, and irq_status[6] is set, cleared and reset as they are, on the ungated core_clk. Bit 6 of IRQ_ENABLE is a register of its own on the ungated core_clk, held through a multiplexer that the IRQ_ENABLE write strobe selects, and not a seventh bit behind u_cg_irq_enable. The metal change builds it from a spare flop that is already a sink of the ungated tree, and joining the gated clock would change the tree. irq ORs seven terms, and the read multiplexer gives bit 6 of both registers. The revision byte in rtl/revision.sv becomes 0x02.

Queue overflow stretch
~~~~~~~~~~~~~~~~~~~~~~

The schedule run of the patched bench ends with a stretch that outruns the tracker. It has two parts, each after a core reset that empties the tracker's queue and the estimate ring, with OUT_DELAY at 4 and queue_overflow alone enabled. After each detection the bench reads ERROR_COUNT and IRQ_STATUS, then clears IRQ_STATUS, and compares the rise of the schedule_error field and bits 3 and 6 with the reference model's queue and ring, and irq with bit 6.

The model counts no cycles, and it cannot place a job's end in them. With eight jobs waiting and the running job's last tap write granted in cycle t, the next job starts at t + 1, so a sequence detected at t + 1 is lost and one detected at t + 2 is queued. The grant moves by up to 256 cycles behind interpolator reads. The bench therefore keeps each detection more than 300 cycles from any job's end, on bounds that it computes and asserts, and gives the model detections and job ends in that order.

In the first part two group starts one segment apart each put six sequences into the group's first segment, at symbols 100 to 740. They are 128 symbols apart so that the reads and the clear after one detection end before the next. The first sequence is kept and its job starts at its detection. The other eleven fall into its window or its correlation, so the framer drops them and each queues a job. The first job cannot end before its window and passes are done, 1,246 symbol times (13,706 cycles) and ceil(256 / LANES) times 1,024 cycles after the first detection, and the twelfth detection comes 1,472 symbols (16,192 cycles) after the first.

.. list-table::
   :header-rows: 1

   * - LANES
     - earliest end of the first job, cycles after the first detection
     - margin after the twelfth detection, cycles
   * - 12
     - 36,234
     - 20,042
   * - 16
     - 30,090
     - 13,898
   * - 20
     - 27,018
     - 10,826
   * - 24
     - 24,970
     - 8,778

No job ends during the twelve detections, so the queue follows from counting alone. The first detection starts the job, the next eight wait and the last three are lost. These three are dropped by the framer as well, and the ninth to twelfth detections take the ring slots of the first four while the output still needs them, so each also raises schedule_error by the slot rule. The rise of irq after the first loss places the event's cycle, and the fall of irq after the clear that follows gives the cycle in which a write takes effect. The second loss then meets a clear of bit 6 in its own cycle, and the bit must stay set.

The second part, at 12 lanes, loses a sequence that the framer keeps while the output no longer needs its ring slot, so that only bit 6 shows the loss. Nine detections as above, six and then three a segment later, fill the queue behind the first job. That job ends after its earliest end (36,234 cycles) and before the estimate deadline, 27,456 cycles after its sequence's last symbol, which is 38,709 cycles after the first detection. A dropped sequence at 3,320 symbols (36,520 cycles) refills the queue once the job has ended, and the kept sequence at 3,828 symbols (42,108 cycles) is lost. It comes 3,399 cycles after the first job's latest end and 4,110 cycles before the earliest end of the second job, which takes at least 9,984 cycles (256 taps of 39 cycles). By then the segment starts have moved the output past the brackets whose slots the two sequences take, so neither raises schedule_error by the slot rule.

The dropped sequence is the one detection that the margin cannot cover. The framer drops sequences during the 32 symbols (352 cycles) after a correlation ends, and the first job ends within them. In a simulation of the patched schedule run that also printed the tracker's job ends and the framer's written count, which the bench itself cannot see, the job ended 189 cycles after the correlation, and the dropped sequence came 82 cycles after the job's end and 76 cycles before the framer kept sequences again. The tracker's tail after a correlation is not in the specification, so the bench checks bit 6 after the dropped sequence and fails, naming the case, when the bit shows that the job had not yet ended. At 16, 20 and 24 lanes the stretch runs the first part alone.

The stretch adds 732 us of simulated time to the schedule run, which ends at 4.08 ms instead of 3.34 ms, and no other run changes. The wall-clock figures below come from a machine shared with other work, four cores for each sign-off run and one core for each single run, so they vary by more than the stretch. For release 2.1 the sign-off runs are two runs of lock, design and bench on its sources as at 06d009c, one of them ``make bench``. For the patched copy they are ``make eco-bench`` and the bench of ``make eco-mutants``, both at 6e9e3b9. The single runs paired the two sign-off builds side by side.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.1.1, patched copy
   * - schedule run, simulated time
     - 3.34 ms
     - 4.08 ms
   * - schedule run alone on one core, four paired runs
     - 5.5 to 6.5 s
     - 6.3 to 8.0 s
   * - the twelve runs together, from the sign-off note
     - 103 s and 108 s
     - 85 s and 110 s

Both stand above the 40 s that the sign-off command asks of the runs together, as release 2.1's bench already did.

The sign-off check of the patched copy with coverage and mutants (``make eco-mutants`` at 6e9e3b9) passed: lines 98.9% (1,329 of 1,344) and branches 97.4% (526 of 540), mutants 27 of 30 and 18 of 20 in control logic. No mutant was drawn in the changed lines. The survivors are those of release 2.0's draw (1, 12, 14, 101 and 108), and release 2.0's survivor 105 was proved equivalent here.

The metal change
~~~~~~~~~~~~~~~~

Release 2.1.1 is made on release 2.1's final database by ``make metal-eco``, which remakes no base layer. Every cell stays where it stands with its master, and the change only connects spare cells and revision ties. The RTL, model and testbench changes are patches in eco/, applied to a copy, and equivalence proves the layout against the whole synthesized patched RTL.

A synthesized cone of the patched RTL cannot be used as the delta. Its gate names are new, and it maps the seven irq terms to a22oi and nand4 cells and read data bit 6 to a multiplexer of 30 sources, which no cluster holds. The delta (eco/metal_delta.tcl) is therefore written by hand in the spare kinds, on nets that release 2.1 already has:

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - nets read
   * - lost sequence, ``seq_valid & ~queue_push``
     - nand2
     - seq_valid, and the complement of queue_push
   * - IRQ_STATUS bit 6, ``(status & ~(write & wr_data[6])) | lost``
     - inv, o21ai, nand2, flop
     - the complement of the IRQ_STATUS write strobe, wr_data[6]
   * - IRQ_ENABLE bit 6, held by a multiplexer on the ungated clock
     - mux2, flop
     - the write strobe that opens u_cg_irq_enable, wr_data[6]
   * - irq, the old next state or both bit 6 terms
     - a21oi, inv
     - the irq register's old next state
   * - read data bit 6: status at address 3, enable at 4
     - mux2, 2 xor2, nor2, nand2, 2 inv, a21oi
     - read address bits 0 to 2, the complement of "bits 3 to 6 are zero", the reply register's old next state
   * - ID 0x59434502
     - revision ties of bits 0 and 1
     - their loads

Addresses 3 and 4 are the only ones below 8 whose two low bits are equal and differ from bit 2, and bit 0 then selects between them, which costs two xor2 and a mux2 where two full decodes would take about ten gates. The lost-sequence term is the exact condition, not the top bit of the queue's count, since equivalence compares next states from any state. That gives 15 gates and 2 flops. The two flops take the reset of the other IRQ bits by metal (the RESET_B net of irq_status[0]).

The nets that the change reads are found in the final netlist by their function, not by name, because synthesis and repair name internal nets freely (eco/metal_anchors.txt). Each is searched in the fan-in of the registers that use it today and is proved by evaluating its cone over every value of the registers that it reads (at most 9 bits). A net found only in the other polarity would take a spare inverter. Each gate of the delta then takes the nearest free spare of its kind to the mean place of what it connects to, within the 500 um wire reach, and the script stops where a needed kind has none. A new load that lies further than 500 um from its net's driver takes a spare buf_4 placed to halve the reach, and a register that the change feeds with less than 0.05 ns of hold slack on the placement's wire estimate takes a spare dlygate4sd3 before its input.

Only the changed nets are routed. A net is changed when its pins differ from the base's: the new nets, the nets that gain or lose a load (among them the cluster tie nets that the used inputs leave) and the revision nets. In a session of its own every other net's wires become fixed special wiring, the changed nets lose their wires and are routed on Metal1 to Metal4, and their wires are then spliced into a copy of the base's DEF, in which every other line stays as it was (``splice_nets.py`` compares the two). A changed net that breaks an antenna rule takes a metal bridge and the router clears what the bridge broke, since a metal change adds no diode. The east-west runs below Metal5 lie on Metal3, whose cumulative antenna ratio of 200 a run of about 330 um into one gate input exceeds.

The frozen table of the metal level keeps ports, pins, pin order, outline, base layers and the clock tree, and holds TopMetal1, TopMetal2 and their vias. Metal5 and Via4 are not held: the irq register's old next-state net ran 192 um on Metal5, and once the register's input moves to the new gate that net is routed again below Metal5, so its run there goes. No new wire is drawn on Metal5.

The reroute bound of the frozen goals comes from the delta. Its 15 gates and one repeater drive 16 new nets. Nets that gain or lose a pin are the two flops' outputs, which are scan links, the nine nets that the delta reads (seq_valid, the complement of queue_push, wr_data[6], the two write strobes, read address bits 0 to 2 and the complement of "bits 3 to 6 are zero"), the reset net, the two old next-state nets, the four revision nets and the tie nets of the clusters whose inputs the delta takes (about 11 in three or four clusters). That makes about 45, the count of the development run, where the held routing's second pass released one held net whose wire the router could not pass. The bound of 60 leaves room for three more repeaters or delay cells and a few released nets.

Revision byte
~~~~~~~~~~~~~

The low byte of ID comes from rtl/revision.sv: eight pairs of tie cells, sg13g2_tiehi and sg13g2_tielo, of which the RTL connects one cell of each pair to the read multiplexer. Synthesis keeps both cells (keep on each instance), and the floorplan marks all sixteen dont_touch, so no repair removes or resizes them. After global placement the open cell of each pair is set beside its connected twin, since nothing pulls it and it had landed up to 550 um away, out of a metal change's reach. A metal change flips a bit by moving the bit's one load to the other cell of its pair. Release 2.1.1 flips bits 0 and 1. Release 2.2 sets 0x03 in the RTL.
