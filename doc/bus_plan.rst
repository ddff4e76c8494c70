Yildun-CE bus plan
==================

Three buses carry wide data between the SRAMs and the logic that uses them, over distances of several hundred um. The sample path takes 20-bit samples from the sample buffer to the lane window. The lane results leave the lane array as two 24-bit sums with their tap number and reach the estimate store as the Doppler tracker's 64-bit write word. The estimate path reads 128 bits from the two estimate-store banks, selects a 64-bit pair of taps and writes the interpolated tap into the output buffer.

The lane sequencer and the segment timing fix the sample path at 4 cycles and the estimate path at 8 cycles, and the stations below use up both exactly. No station can be added to either path, so every span must close in one core_clk cycle with repeaters alone. The lane results have no fixed latency beyond the estimate deadline.

Signals route on Metal1 to Metal5. The SRAMs block Metal1 to Metal4, so a wire over a macro can only run on Metal5, which is horizontal.

Placement
---------

Most stations are placed by the timing-driven placer next to the logic that they feed. Two steps of the placement scripts follow the data flow of the estimate path.

Each bit of the tap select picks from four pins, A_DOUT[k] and A_DOUT[k+32] of both estimate-store banks (k = 0 to 31). The point halfway between A_DOUT[k] of the west bank (u_es0) and A_DOUT[k+32] of the east bank (u_es1) reaches all four in the least distance. These points run from x 1109 to 1458. The tap select flops and the cells that drive only them (237 cells, 6,318 um2 with the flops, in the layout of run eco-12-bus at commit 3d84e86) are placed in a region of that width at half density. The region is moved east past the halo of u_es0 and lies below the tops of u_ts and u_ob, at (1154, 1867) to (1503, 1905), in the gap between those two macros. The strips between the banks' pin edge and u_ts or u_ob are about 100 um deep, and they carry the capture bank and the buses that leave the banks.

The east 300 um of the strip under u_es0 carries that bank's read data, the tracker's write bus and the read address towards the gap. Logic that the placer put there overflowed the global routes, so a soft placement blockage at (854, 1911) to (1154, 1985) keeps it out. The 30 um band at the pin edge stays free for the capture flops, and repair buffers may still use the strip.

Repeaters are inserted after timing repair at detailed placement, on every wire longer than 500 um, and are then kept from later repair steps. Timing repair removes buffers that it does not need for slack. When the repeaters were inserted after global placement (Long spans of the bus plan), it removed 1,288 buffers at detailed placement, and 42 nets of these spans were again longer than 500 um.

The run
-------

Every figure below was read from the ECO layout of the whole run at ff32a1e (``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ff32a1e, ``build/flow/12_eco.def``, 12 lanes), by ``make bus-plan`` on that build (``scripts/bus_plan.py`` and ``scripts/bus_timing.tcl``). Coordinates are die coordinates in um, and the core starts at (360, 359.1). A station's place is the bounding box of its flops, or of its macros. Synthesis removes register bits that no output depends on, so a station can hold fewer flops than its RTL width. Where a span changed materially from the earlier layout of run eco-12-bus (commit 3d84e86), the text below says so.

A span is the set of combinational cells on paths from one station's data outputs to the next station's data inputs (scan inputs excluded), with the nets that they and the first station drive. Its wire length per layer is summed over those nets whole, scan connections included. Repeaters are the buffers and inverters that the flow's repair steps inserted (max_length, rebuffer, fanout, load_slew and max_cap instances), max_length being the long-wire repeaters. Hold repair can turn a repeater into a delay cell, which is then still counted as a repeater. Hold buffers and delay cells (hold instances) are counted apart. The length of a span is its longest reach, the largest distance from a driver to one of its sinks on the span, measured from a macro's nearest edge. Cells are named without their ``sg13g2_`` prefix.

The worst slack of a span is that of its worst path from the first station to the second, and its worst slew is the largest slew at any pin of its nets. Both are setup figures at the slow corner (1.08 V, 125 C) in the functional mode, with propagated clocks, the constraints' 5% derates and the parasitics that the run's sign-off extracted from this layout (``build/signoff/yildun/parasitics``). The cells' slew limit is 2.507 ns.

Fixed latencies
---------------

Both latencies are counted in core_clk cycles, in the top-level simulation of the sign-off bench's workload and brackets runs. The check follows every sample and every tap and fails above the limit. ``make check-latency`` measures them on the RTL of commit ff32a1e. ``make check-latency-netlist`` measures them on the netlist that the sign-off of the whole run at ff32a1e wrote of its layout (``build/signoff/yildun/layout/final.v``), from the pins of the SRAMs and of a few named flops, in zero-delay simulation with the kit's cell and SRAM models. Each check has a case that must fail. On the RTL, one station is added to each path and the check reads 5 or more cycles on the sample path and 9 on the estimate path. On the netlist, port A of the output buffer takes its enables and address a cycle late and the check reads 9 cycles on every tap. Both cases failed as required in the whole run at ff32a1e, and both checks then passed with these figures:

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
     - (901, 571) to (1112, 631)
   * - 2 SRAM
     - u_sb0 to u_sb3
     - 4 macros
     - (360, 359) to (1234, 831)
   * - 3 capture bank
     - u_sample_buffer captured[0] to captured[3]
     - 80
     - (392, 559) to (1002, 635)
   * - 4 mux register
     - u_sample_buffer rd_data
     - 20
     - (595, 605) to (804, 650)
   * - 5 window
     - u_correlator window
     - 240
     - (575, 733) to (1120, 1323)

The capture bank and the mux register are placed in the sample-buffer channel, between the top edge of u_sb0 and u_sb1 (y 550) and the bottom edge of u_sb2 and u_sb3 (y 640). The mux register feeds only the window's entry, whose 20 flops lie within (575, 733) to (807, 934), around the 40 um gap between u_sb2 and u_sb3 (x 777 to 817) and above those banks.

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
     - 574 / 1,280 / 2,875 / 971 / 2,464
     - 10 buf_1, 3 buf_2, 3 buf_4, 9 inv_1, 2 inv_2, 4 inv_4, 1 inv_8
     - 20 buffers, 20 delay cells
     - 490
     - 0.614
     - +5.976
   * - 2 to 3
     - 223 / 1,020 / 1,991 / 28 / 0
     - 11 buf_1
     - none
     - 43
     - 0.125
     - +0.759
   * - 3 to 4
     - 965 / 1,929 / 10,034 / 328 / 5,960
     - none
     - none
     - 322
     - 0.476
     - +6.563
   * - 4 to 5
     - 224 / 1,903 / 2,823 / 2,752 / 1,604
     - 10 buf_1
     - 2 buffers
     - 455
     - 0.589
     - +6.503

The SRAM reads into the capture banks of this path and the estimate path are the tightest spans of the buses, since the macro's clock-to-output takes most of the cycle. The read into the capture bank now carries 11 repair buffers, where the eco-12-bus layout had none, and its slack fell from +0.994 to +0.759 ns. The first two spans have only 5 um and 22 um of Metal2 inside macro outlines, at the pins. The fourth span now crosses a bank. It has 178 um of Metal5 inside SRAM outlines, with one run of 122 um, where the eco-12-bus layout had 12 um.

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
     - (632, 1380) to (888, 1550)
   * - 2 unload station
     - u_correlator res_i, res_q, res_tap, res_last, res_valid
     - 44
     - (716, 1406) to (1282, 1864)
   * - 3 tracker intake
     - u_doppler next_r_i, next_r_q, next_tap, next_last, next_valid, state_addr
     - 50
     - (792, 1516) to (1266, 1950)
   * - 4 tracker write register
     - u_doppler es_wr_data, es_wr_mask, es_wr_addr, es_wr_bank, es_wr_req
     - 139
     - (689, 1572) to (1457, 2053)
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
     - 168 / 1,398 / 1,183 / 421 / 0
     - none
     - 13 buffers
     - 76
     - 0.208
     - +6.933
   * - 2 to 3
     - 429 / 2,980 / 3,331 / 1,470 / 663
     - 8 buf_1, 6 inv_1
     - none
     - 371
     - 0.669
     - +3.452
   * - 4 to 5
     - 19,746 / 15,233 / 76,110 / 10,034 / 56,711
     - 201 buf_1, 57 buf_2, 19 buf_4, 1 buf_16, 13 delay cells, 180 inv_1, 20 inv_2, 5 inv_4, 6 inv_8, 8 inv_16
     - 164 buffers, 234 delay cells
     - 496
     - 1.173
     - +5.399

The write span carries the data and the mask to both banks along their pin edges, and most of its cells are repeaters and hold cells in front of the SRAM pins. Its Metal5 inside SRAM outlines is 398 um, with two runs of 100 um or more (the longest 158 um), so the write bus crosses a bank again in this layout. The eco-12-bus layout had 54 um and no such run. The first span is shorter than in that layout (76 um against 183 um).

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
     - (1507, 1947) to (1599, 1988)
   * - 2 SRAM
     - u_es0, u_es1
     - 2 macros
     - (360, 2015) to (2207, 2206)
   * - 3 capture bank
     - u_estimate_store rd_data0, rd_data1
     - 128
     - (383, 1947) to (2190, 2019)
   * - 4 tap select
     - u_interpolator h0_i, h0_q, h1_i, h1_q
     - 64
     - (1218, 1867) to (1503, 1898)
   * - 5 difference
     - u_interpolator diff_i, diff_q, diff_h0_i, diff_h0_q
     - 66
     - (1316, 1625) to (1607, 1913)
   * - 6 product
     - u_interpolator low_i, low_q, high_i, high_q, product_h0_i, product_h0_q
     - 116
     - (1336, 1576) to (1677, 1867)
   * - 7 sum
     - u_interpolator out_i, out_q
     - 32
     - (1461, 1909) to (1659, 1962)
   * - 8 output-buffer write register
     - u_interpolator ob_a_en, ob_a_we, ob_a_addr, ob_a_wdata
     - 43
     - (1495, 1599) to (1872, 1950)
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
     - 1,660 / 1,858 / 7,119 / 685 / 3,350
     - 17 buf_1, 6 buf_2, 4 inv_1, 1 inv_4
     - 20 buffers, 10 delay cells
     - 492
     - 0.680
     - +4.949
   * - 2 to 3
     - 290 / 2,066 / 1,694 / 300 / 0
     - 32 buf_1
     - none
     - 77
     - 0.165
     - +0.952
   * - 3 to 4
     - 5,646 / 7,669 / 34,307 / 8,334 / 27,429
     - 65 buf_1, 2 buf_2
     - none
     - 488
     - 0.816
     - +5.293
   * - 4 to 5
     - 275 / 3,790 / 4,427 / 4,532 / 245
     - none
     - none
     - 343
     - 1.022
     - +2.194
   * - 5 to 6
     - 2,675 / 22,792 / 26,552 / 10,915 / 1,345
     - 107 buf_1, 3 buf_2, 1 buf_4, 77 inv_1, 1 inv_2
     - none
     - 294
     - 0.689
     - +0.700
   * - 6 to 7
     - 1,020 / 8,298 / 9,559 / 7,756 / 2,909
     - 29 buf_1, 24 inv_1
     - none
     - 428
     - 1.561
     - +1.189
   * - 7 to 8
     - 77 / 528 / 2,253 / 64 / 539
     - none
     - none
     - 273
     - 0.392
     - +7.170
   * - 8 to 9
     - 1,260 / 2,262 / 8,532 / 2,408 / 5,548
     - 39 buf_1, 16 buf_2, 2 buf_4, 4 delay cells, 2 inv_1
     - 26 buffers, 54 delay cells
     - 490
     - 0.716
     - +5.728

The 128-bit span from the capture bank to the tap select reaches 488 um, from 946 um with no repeater before the tap select was placed (run route-12-base below), and its 67 repeaters split every wire over 500 um. Its Metal5 inside macro outlines is 451 um, with one run of 165 um, where the eco-12-bus layout had 280 um in no run of 100 um or more. The last span no longer crosses the output buffer, and its only wire inside a macro outline is 5 um of Metal2 at the pins. The read into the capture bank carries 32 repair buffers, where the eco-12-bus layout had none.

After the SRAM read, the least slack of the path lies in the multiplier and adder logic and not in wire. The span from the difference to the product has +0.700 ns, down from +1.142 ns, and its path from diff_q[3] to high_q[23] is the worst setup path of the whole run in the functional mode. The span from the product to the sum now reaches 428 um (310 um before) with 53 repeaters, and its worst slew rose from 1.191 to 1.561 ns, within the 2.507 ns limit. The span from the tap select to the difference lost 0.446 ns of slack (+2.194 ns) and its worst slew rose from 0.587 to 1.022 ns.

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
   * - estimate path 1 to 2 (whole run at ff32a1e)
     - 492
     - 0.680
     - +4.949
     - 0
   * - estimate path 3 to 4 (route-12-base)
     - 946
     - 1.193
     - +5.021
     - 784
   * - estimate path 3 to 4 (whole run at ff32a1e)
     - 488
     - 0.816
     - +5.293
     - 451
   * - lane results 4 to 5 (route-12-base)
     - 1,046
     - 1.292
     - +5.533
     - 8,934
   * - lane results 4 to 5 (whole run at ff32a1e)
     - 496
     - 1.173
     - +5.399
     - 398

Not covered
-----------

Crosstalk on the long spans was not analysed. The slews and slacks above come from a timing run without coupling noise or delay change from aggressors, and the repeaters are set by wire length alone. Only the slow corner in the functional mode is given per span, while hold and the other corners and modes are left to the sign-off timing of the whole layout, whose slack check passed in the whole run at ff32a1e (setup +0.206 ns over both modes, hold +0.103 ns). The netlist latencies were measured without delays, so they show the cycle count of the layout's logic and not its timing. The crossings of SRAM outlines on Metal5 noted above were not checked for coupling into the macros. The layouts are recorded in the run records Long spans of the bus plan and Whole run at ff32a1e.
