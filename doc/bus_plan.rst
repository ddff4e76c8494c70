Yildun-CE bus plan
==================

Three buses carry wide data between the SRAMs and the logic that uses them, over distances of several hundred um. The sample path takes 20-bit samples from the sample buffer to the lane window. The lane results leave the lane array as two 24-bit sums with their tap number and reach the estimate store as the Doppler tracker's 64-bit write word. The estimate path reads 128 bits from the two estimate-store banks, selects a 64-bit pair of taps and writes the interpolated tap into the output buffer.

The lane sequencer and the segment timing fix the sample path at 4 cycles and the estimate path at 8 cycles, and the stations below use up both exactly. No station can be added to either path, so every span must close in one core_clk cycle with repeaters alone. The lane results have no fixed latency beyond the estimate deadline.

Signals route on Metal1 to Metal5. The SRAMs block Metal1 to Metal4, so a wire over a macro can only run on Metal5, which is horizontal.

Placement
---------

Most stations are placed by the timing-driven placer next to the logic that they feed. Two steps of the placement scripts follow the data flow of the estimate path.

Each bit of the tap select picks from four pins, A_DOUT[k] and A_DOUT[k+32] of both estimate-store banks (k = 0 to 31). The point halfway between A_DOUT[k] of the west bank (u_es0) and A_DOUT[k+32] of the east bank (u_es1) reaches all four in the least distance. These points run from x 1109 to 1458. The tap select flops and the cells that drive only them (237 cells, 6,318 um2 with the flops) are placed in a region of that width at half density. The region is moved east past the halo of u_es0 and lies below the tops of u_ts and u_ob, at (1154, 1867) to (1503, 1905), in the gap between those two macros. The strips between the banks' pin edge and u_ts or u_ob are about 100 um deep, and they carry the capture bank and the buses that leave the banks.

The east 300 um of the strip under u_es0 carries that bank's read data, the tracker's write bus and the read address towards the gap. Logic that the placer put there overflowed the global routes, so a soft placement blockage at (854, 1911) to (1154, 1985) keeps it out. The 30 um band at the pin edge stays free for the capture flops, and repair buffers may still use the strip.

Repeaters are inserted after timing repair at detailed placement, on every wire longer than 500 um, and are then kept from later repair steps. Timing repair removes buffers that it does not need for slack. When the repeaters were inserted after global placement, it removed 1,288 buffers at detailed placement, and 42 nets of these spans were again longer than 500 um.

The run
-------

Every figure below was read from the ECO layout of run eco-12-bus, made at commit 3d84e86 (``build/flow/12_eco.def``, LANES = 12), by ``make bus-plan`` (``scripts/bus_plan.py`` and ``scripts/bus_timing.tcl``). Coordinates are die coordinates in um, and the core starts at (360, 359.1). A station's place is the bounding box of its flops, or of its macros. Synthesis removes register bits that no output depends on, so a station can hold fewer flops than its RTL width.

A span is the set of combinational cells on paths from one station's data outputs to the next station's data inputs (scan inputs excluded), with the nets that they and the first station drive. Its wire length per layer is summed over those nets whole, scan connections included. Repeaters are the buffers and inverters that the flow's repair steps inserted (max_length, rebuffer, fanout, load_slew and max_cap instances), max_length being the long-wire repeaters. Hold repair can turn a repeater into a delay cell, which is then still counted as a repeater. Hold buffers and delay cells (hold instances) are counted apart. The length of a span is its longest reach, the largest distance from a driver to one of its sinks on the span, measured from a macro's nearest edge. Cells are named without their ``sg13g2_`` prefix.

The worst slack of a span is that of its worst path from the first station to the second, and its worst slew is the largest slew at any pin of its nets. Both are setup figures at the slow corner (1.08 V, 125 C) in the functional mode, with propagated clocks, the constraints' 5% derates and the parasitics that sign-off extracted from this layout (``signoff run --only parasitics``, ``build/signoff/eco``). The cells' slew limit is 2.507 ns.

Fixed latencies
---------------

Both latencies are counted in core_clk cycles, in the top-level simulation of the sign-off bench's workload and brackets runs. The check follows every sample and every tap and fails above the limit. ``make check-latency`` measures them on the RTL, at commit 3d84e86 (RTL of fa6505a). ``make check-latency-netlist`` measures them on the netlist that the sign-off parasitics run wrote of the eco-12-bus layout (``build/signoff/eco/layout/final.v``), from the pins of the SRAMs and of a few named flops, in zero-delay simulation with the kit's cell and SRAM models. Each check has a case that must fail. On the RTL, one station is added to each path and the check reads 5 to 17 cycles on the sample path and 9 on the estimate path. On the netlist, port A of the output buffer takes its enables and address a cycle late and the check reads 9 cycles on every tap.

.. list-table::
   :header-rows: 1

   * - path
     - limit
     - view
     - workload run
     - brackets run
   * - sample-buffer read address to lane window
     - 4
     - RTL
     - 4 to 4 over 270,216 samples
     - 4 to 4 over 349,549 samples
   * - sample-buffer read address to lane window
     - 4
     - netlist
     - 4 to 4 over 270,216 samples
     - 4 to 4 over 349,549 samples
   * - estimate-store read to output-buffer write
     - 8
     - RTL
     - 8 to 8 over 5,632 even and 5,632 odd taps
     - 8 to 8 over 9,216 even and 9,216 odd taps
   * - estimate-store read to output-buffer write
     - 8
     - netlist
     - 8 to 8 over 5,632 even and 5,632 odd taps
     - 8 to 8 over 9,216 even and 9,216 odd taps

The same workload run gives an estimate latency of 25,399 cycles against the limit of 27,456, which is the only bound on the lane results.

Sample path
-----------

The read address register takes the correlator's read pointer and enables one bank (address bits 10:9). The bank reads on the next edge, the capture bank at the macro pins takes all four banks' data, the mux register selects the bank that was read, and the window takes the sample at its entry, window[11].

.. list-table::
   :header-rows: 1

   * - station
     - registers
     - flops
     - place
   * - 1 read address register
     - u_sample_buffer row, bank_enable, read_bank
     - 15
     - (913, 563) to (1087, 620)
   * - 2 SRAM
     - u_sb0 to u_sb3
     - 4 macros
     - (360, 359) to (1234, 831)
   * - 3 capture bank
     - u_sample_buffer captured[0] to captured[3]
     - 80
     - (366, 556) to (1105, 635)
   * - 4 mux register
     - u_sample_buffer rd_data
     - 20
     - (614, 609) to (810, 673)
   * - 5 window
     - u_correlator window
     - 240
     - (552, 680) to (1214, 1274)

The capture bank and the mux register lie in the sample-buffer channel, between the top edge of u_sb0 and u_sb1 (y 550) and the bottom edge of u_sb2 and u_sb3 (y 640). The mux register feeds only the window's entry, whose 20 flops lie within (552, 680) to (807, 937), in the 40 um gap between u_sb2 and u_sb3 (x 777 to 817) and above those banks.

.. list-table::
   :header-rows: 1

   * - span
     - wire, um (Metal1 / 2 / 3 / 4 / 5)
     - repeaters
     - hold cells
     - length, um
     - worst slew, ns
     - worst slack, ns
   * - 1 to 2
     - 663 / 1,202 / 2,723 / 1,132 / 2,212
     - 9 buf_1, 4 buf_2, 3 buf_4, 10 inv_1, 3 inv_2, 2 inv_4, 1 inv_8
     - 16 buffers, 15 delay cells
     - 466
     - 0.516
     - +6.314
   * - 2 to 3
     - 51 / 957 / 366 / 0 / 0
     - none
     - none
     - 25
     - 0.079
     - +0.994
   * - 3 to 4
     - 1,032 / 2,120 / 11,643 / 405 / 6,271
     - none
     - none
     - 415
     - 0.540
     - +6.511
   * - 4 to 5
     - 409 / 1,633 / 2,994 / 2,611 / 917
     - 7 buf_1, 1 buf_2
     - 3 buffers
     - 442
     - 0.556
     - +6.345

No span of the sample path crosses a macro. The only wire inside macro outlines is 5 um and 22 um of Metal2 at the pins on the first two spans, and 12 um of Metal5 on the fourth. The SRAM reads into the capture banks of this path and the estimate path are the tightest spans of the buses, since the macro's clock-to-output takes most of the cycle.

Lane results
------------

The unload chain shifts the results of a pass out of the lane groups towards lane 0 of group 0, whose result register is the head of the chain. The unload station takes one result a cycle from the head at the lane array's north edge, and the tracker takes it into its intake registers when it is ready. The tap then passes the tracker's own pipeline (CORDIC, filter and blend, 39 cycles a tap), which is not part of the bus, and leaves through the tracker's write register to the estimate-store bank of its estimate, one tap under a 32-bit half of the 64-bit mask. The tracker rounds away bits 6:0 of each 24-bit sum, so synthesis keeps 17 bits of each.

.. list-table::
   :header-rows: 1

   * - station
     - registers
     - flops
     - place
   * - 1 unload chain head
     - u_correlator group[0] lane[0] result
     - 34
     - (778, 1300) to (1113, 1546)
   * - 2 unload station
     - u_correlator res_i, res_q, res_tap, res_last, res_valid
     - 44
     - (804, 1353) to (1351, 1709)
   * - 3 tracker intake
     - u_doppler next_r_i, next_r_q, next_tap, next_last, next_valid, state_addr
     - 50
     - (846, 1470) to (1420, 1958)
   * - 4 tracker write register
     - u_doppler es_wr_data, es_wr_mask, es_wr_addr, es_wr_bank, es_wr_req
     - 139
     - (689, 1584) to (1581, 2049)
   * - 5 SRAM
     - u_es0, u_es1
     - 2 macros
     - (360, 2015) to (2207, 2206)

.. list-table::
   :header-rows: 1

   * - span
     - wire, um (Metal1 / 2 / 3 / 4 / 5)
     - repeaters
     - hold cells
     - length, um
     - worst slew, ns
     - worst slack, ns
   * - 1 to 2
     - 169 / 1,397 / 1,200 / 634 / 232
     - none
     - 14 buffers
     - 183
     - 0.255
     - +6.911
   * - 2 to 3
     - 393 / 3,504 / 2,954 / 3,683 / 927
     - 7 buf_1, 7 inv_1
     - 2 buffers
     - 386
     - 0.616
     - +3.804
   * - 4 to 5
     - 17,852 / 14,940 / 80,465 / 8,425 / 56,372
     - 211 buf_1, 64 buf_2, 17 buf_4, 26 delay cells, 204 inv_1, 11 inv_2, 4 inv_4, 1 inv_8, 4 inv_16
     - 162 buffers, 266 delay cells
     - 505
     - 1.100
     - +5.224

The write span carries the data and the mask to both banks along their pin edges, and most of its cells are repeaters and hold cells in front of the SRAM pins. Its Metal5 inside the banks' outlines is 54 um, in no run of 100 um or more, so the write bus no longer crosses the banks.

Estimate path
-------------

The read address register addresses the word of a tap pair in the bank of each estimate of the bracket, and each word is read on two cycles running, once for the even tap and once for the odd one. The banks read on the next edge and the capture bank at their pin edge takes both 64-bit words. The tap select station takes the even or odd tap of each word (h0 and h1, 64 bits), and the difference, product and sum stations compute h0 + w (h1 - h0). The write register then writes the tap into port A of the output buffer.

.. list-table::
   :header-rows: 1

   * - station
     - registers
     - flops
     - place
   * - 1 read address register
     - u_interpolator es_rd_addr0, es_rd_addr1, es_rd_en0, es_rd_en1
     - 20
     - (1590, 1943) to (1664, 1992)
   * - 2 SRAM
     - u_es0, u_es1
     - 2 macros
     - (360, 2015) to (2207, 2206)
   * - 3 capture bank
     - u_estimate_store rd_data0, rd_data1
     - 128
     - (369, 1992) to (2208, 2007)
   * - 4 tap select
     - u_interpolator h0_i, h0_q, h1_i, h1_q
     - 64
     - (1212, 1867) to (1503, 1905)
   * - 5 difference
     - u_interpolator diff_i, diff_q, diff_h0_i, diff_h0_q
     - 66
     - (1281, 1659) to (1560, 1943)
   * - 6 product
     - u_interpolator low_i, low_q, high_i, high_q, product_h0_i, product_h0_q
     - 116
     - (1303, 1591) to (1619, 1947)
   * - 7 sum
     - u_interpolator out_i, out_q
     - 32
     - (1463, 1920) to (1682, 1966)
   * - 8 output-buffer write register
     - u_interpolator ob_a_en, ob_a_we, ob_a_addr, ob_a_wdata
     - 43
     - (1504, 1501) to (1866, 1969)
   * - 9 output buffer
     - u_ob port A
     - 1 macro
     - (1522, 1686) to (2207, 1906)

.. list-table::
   :header-rows: 1

   * - span
     - wire, um (Metal1 / 2 / 3 / 4 / 5)
     - repeaters
     - hold cells
     - length, um
     - worst slew, ns
     - worst slack, ns
   * - 1 to 2
     - 2,107 / 1,608 / 7,353 / 329 / 2,506
     - 17 buf_1, 8 buf_2, 3 inv_1
     - 13 buffers, 10 delay cells
     - 485
     - 0.760
     - +5.041
   * - 2 to 3
     - 51 / 1,987 / 564 / 32 / 0
     - none
     - none
     - 28
     - 0.081
     - +1.002
   * - 3 to 4
     - 3,752 / 6,869 / 34,402 / 9,166 / 31,117
     - 65 buf_1, 2 buf_2
     - none
     - 494
     - 0.779
     - +5.417
   * - 4 to 5
     - 338 / 4,207 / 3,511 / 2,939 / 166
     - none
     - none
     - 380
     - 0.587
     - +2.640
   * - 5 to 6
     - 3,005 / 22,949 / 24,558 / 16,722 / 1,358
     - 92 buf_1, 10 buf_2, 92 inv_1, 5 inv_2, 1 inv_4
     - none
     - 261
     - 0.646
     - +1.142
   * - 6 to 7
     - 785 / 7,140 / 7,232 / 5,584 / 1,119
     - 2 buf_2, 3 inv_1
     - none
     - 310
     - 1.191
     - +1.073
   * - 7 to 8
     - 31 / 732 / 2,383 / 262 / 915
     - 1 buf_1
     - none
     - 453
     - 0.517
     - +6.408
   * - 8 to 9
     - 1,101 / 3,048 / 10,406 / 2,500 / 3,820
     - 44 buf_1, 9 buf_2, 1 delay cell, 4 inv_1
     - 29 buffers, 58 delay cells
     - 488
     - 0.680
     - +5.870

The 128-bit span from the capture bank to the tap select reaches 494 um, from 946 um with no repeater before the tap select was placed (run route-12-base below), and its 67 repeaters split every wire over 500 um. Its Metal5 inside macro outlines is 280 um, in no run of 100 um or more. The last span has one run of 139 um on Metal5 inside a macro outline, and every other wire of the path inside a macro outline is at the pins. After the SRAM read, the product and sum spans hold the path's least slack, in the multiplier and adder logic and not in wire.

Before the placement steps
--------------------------

Run route-12-base is the routed layout of commit 78a5db5, read by the same script with that layout's sign-off parasitics. It had the tap select beside the output buffer and no long-wire repeaters.

.. list-table::
   :header-rows: 1

   * - span
     - length, um
     - worst slew, ns
     - worst slack, ns
     - Metal5 inside SRAM outlines, um
   * - estimate path 1 to 2 (route-12-base)
     - 905
     - 1.068
     - +4.446
     - 204
   * - estimate path 1 to 2 (eco-12-bus)
     - 485
     - 0.760
     - +5.041
     - 0
   * - estimate path 3 to 4 (route-12-base)
     - 946
     - 1.193
     - +5.021
     - 784
   * - estimate path 3 to 4 (eco-12-bus)
     - 494
     - 0.779
     - +5.417
     - 280
   * - lane results 4 to 5 (route-12-base)
     - 1,046
     - 1.292
     - +5.533
     - 8,934
   * - lane results 4 to 5 (eco-12-bus)
     - 505
     - 1.100
     - +5.224
     - 54

Not covered
-----------

Crosstalk on the long spans was not analysed: the slews and slacks above come from a timing run without coupling noise or delay change from aggressors, and the repeaters are set by wire length alone. Only the slow corner in the functional mode is given per span, while hold and the other corners and modes are left to the sign-off timing of the whole layout. The netlist latencies were measured without delays, so they show the cycle count of the layout's logic and not its timing. No whole sign-off run has been made on eco-12-bus, whose sign-off slack and electrical checks alone passed (setup +0.995 ns, hold +0.093 ns). The runs and their records are in runs/runs.rst and runs/long-spans.rst.
