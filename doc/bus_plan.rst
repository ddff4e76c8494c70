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

Repeaters are inserted at detailed placement, after timing repair and after the downsizing that keeps 0.3 ns of setup slack, on every wire longer than 500 um, and are then kept from later repair steps. The whole run at 82ad5d8 (release 1.1) inserted 684 of them, against 628 in the whole run at ff32a1e (release 1.0). Timing repair removes buffers that it does not need for slack. When the repeaters were inserted after global placement (Long spans of the bus plan), it removed 1,288 buffers at detailed placement, and 42 nets of these spans were again longer than 500 um.

The run
-------

Every figure below was read from the ECO layout of the whole run at 82ad5d8 (release 1.1), by ``make bus-plan`` on that build (``scripts/bus_plan.py`` and ``scripts/bus_timing.tcl``). That run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 82ad5d8, and its ECO layout is ``build/flow/12_eco.def`` at 12 lanes. Coordinates are die coordinates in um, and the core starts at (360, 359.1). A station's place is the bounding box of its flops, or of its macros. Synthesis removes register bits that no output depends on, so a station can hold fewer flops than its RTL width. Where a span changed materially from the layout of release 1.0 (the whole run at ff32a1e), the text below says so.

A span is the set of combinational cells on paths from one station's data outputs to the next station's data inputs (scan inputs excluded), with the nets that they and the first station drive. Its wire length per layer is summed over those nets whole, scan connections included. Repeaters are the buffers and inverters that the flow's repair steps inserted (max_length, rebuffer, fanout, load_slew and max_cap instances), max_length being the long-wire repeaters. Hold repair can turn a repeater into a delay cell, which is then still counted as a repeater. Hold buffers and delay cells (hold instances) are counted apart. The length of a span is its longest reach, the largest distance from a driver to one of its sinks on the span, measured from a macro's nearest edge. Cells are named without their ``sg13g2_`` prefix.

The worst slack of a span is that of its worst path from the first station to the second, and its worst slew is the largest slew at any pin of its nets. Both are setup figures at the slow corner (1.08 V, 125 C) in the functional mode, with propagated clocks, the constraints' 5% derates and the parasitics that the run's sign-off extracted from this layout (``build/signoff/yildun/parasitics``). The cells' slew limit is 2.507 ns.

Fixed latencies
---------------

Both latencies are counted in core_clk cycles, in the top-level simulation of the sign-off bench's workload and brackets runs. The check follows every sample and every tap and fails above the limit. ``make check-latency`` measures them on the RTL of commit 82ad5d8. ``make check-latency-netlist`` measures them on the netlist that the sign-off of the whole run at 82ad5d8 (release 1.1) wrote of its layout, ``build/signoff/yildun/layout/final.v``, from the pins of the SRAMs and of a few named flops, in zero-delay simulation with the kit's cell and SRAM models. Each check has a case that must fail. On the RTL, one station is added to each path and the check reads 5 or more cycles on the sample path and 9 on the estimate path. On the netlist, port A of the output buffer takes its enables and address a cycle late and the check reads 9 cycles on every tap. Both cases failed as required in the whole run at 82ad5d8, and both checks then passed with these figures:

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

In the whole run at 82ad5d8 the same workload run gives an estimate latency of 25,399 cycles against the limit of 27,456, which is the only bound on the lane results.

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
     - (957, 582) to (1045, 627)
   * - 2 SRAM
     - u_sb0 to u_sb3
     - 4 macros
     - (360, 359) to (1234, 831)
   * - 3 capture bank
     - u_sample_buffer captured[0] to captured[3]
     - 80
     - (370, 556) to (1102, 635)
   * - 4 mux register
     - u_sample_buffer rd_data
     - 20
     - (749, 609) to (831, 714)
   * - 5 window
     - u_correlator window
     - 240
     - (721, 748) to (1438, 1255)

The capture bank is placed in the sample-buffer channel, between the top edge of u_sb0 and u_sb1 (y 550) and the bottom edge of u_sb2 and u_sb3 (y 640). The mux register lies where that channel meets the 40 um gap between u_sb2 and u_sb3 (x 777 to 817). Ten of its flops are in the channel and ten in the gap, up to y 714. The mux register feeds only the window's entry, whose 20 flops lie within (725, 748) to (832, 979), around the gap and above those banks.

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
     - 559 / 1,139 / 3,174 / 1,175 / 1,960
     - 9 buf_1, 3 buf_2, 2 buf_4, 6 delay cells, 5 inv_1, 1 inv_2, 1 inv_4
     - 27 buffers, 23 delay cells
     - 473
     - 0.591
     - +6.185
   * - 2 to 3
     - 138 / 903 / 192 / 0 / 0
     - none
     - none
     - 29
     - 0.079
     - +0.943
   * - 3 to 4
     - 743 / 2,551 / 10,029 / 682 / 8,125
     - none
     - none
     - 393
     - 0.577
     - +6.322
   * - 4 to 5
     - 27 / 1,471 / 741 / 2,931 / 66
     - none
     - none
     - 288
     - 0.455
     - +6.659

Apart from the estimate path's span from the difference to the product, the SRAM reads into the capture banks of this path and the estimate path are the tightest spans of the buses, since the macro's clock-to-output takes most of the cycle. The read into the capture bank carries no repair buffer in this layout, where release 1.0 had 11, and its slack is +0.943 ns against +0.759 ns. The first two spans have only 5 um and 22 um of Metal2 inside macro outlines, at the pins. The fourth span no longer crosses a bank. It has no wire inside an SRAM outline, where release 1.0 had 178 um of Metal5 with one run of 122 um, and it reaches 288 um with no repeater, against 455 um with 10 repeaters in release 1.0.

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
     - (825, 1297) to (1308, 1391)
   * - 2 unload station
     - u_correlator res_i, res_q, res_tap, res_last, res_valid
     - 44
     - (840, 1361) to (1376, 1584)
   * - 3 tracker intake
     - u_doppler next_r_i, next_r_q, next_tap, next_last, next_valid, state_addr
     - 50
     - (825, 1565) to (1364, 1735)
   * - 4 tracker write register
     - u_doppler es_wr_data, es_wr_mask, es_wr_addr, es_wr_bank, es_wr_req
     - 139
     - (703, 1588) to (1605, 2064)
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
     - 93 / 1,437 / 1,431 / 471 / 482
     - none
     - none
     - 218
     - 0.286
     - +6.922
   * - 2 to 3
     - 467 / 3,627 / 4,035 / 6,183 / 763
     - 9 buf_1, 3 inv_1
     - none
     - 289
     - 0.647
     - +3.138
   * - 4 to 5
     - 16,857 / 16,129 / 78,877 / 16,159 / 65,341
     - 240 buf_1, 90 buf_2, 17 buf_4, 23 delay cells, 182 inv_1, 15 inv_2, 3 inv_4, 2 inv_8, 3 inv_16
     - 114 buffers, 265 delay cells
     - 506
     - 1.220
     - +3.549

The write span carries the data and the mask to both banks along their pin edges, and most of its cells are repeaters and hold cells in front of the SRAM pins. Its Metal5 inside SRAM outlines is 3,227 um, in six runs of 100 um or more, where release 1.0 had 398 um in two such runs (the longest 158 um). Four of these runs cross the output buffer u_ob, which holds 2,081 um of the span's Metal5, and two run over u_es1 (1,138 um), the longest of them 784 um. The span's worst slack fell from +5.399 to +3.549 ns, at the A_MEN pin of u_es0. Its worst slew, 1.220 ns, is the largest of the buses, at an inverter on the pin edge of u_es1 whose net the estimate path's read address span shares. The longest reach, 506 um, runs between two cells that timing repair inserted at global placement, on a net that the repeater step did not split, and it is the only reach of the buses over 500 um. The first span reaches 218 um against 76 um in release 1.0, and it has no hold cells, where release 1.0 had 13 hold buffers.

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
     - (1596, 1614) to (1750, 1667)
   * - 2 SRAM
     - u_es0, u_es1
     - 2 macros
     - (360, 2015) to (2207, 2206)
   * - 3 capture bank
     - u_estimate_store rd_data0, rd_data1
     - 128
     - (370, 1988) to (2208, 2007)
   * - 4 tap select
     - u_interpolator h0_i, h0_q, h1_i, h1_q
     - 64
     - (1200, 1867) to (1503, 1905)
   * - 5 difference
     - u_interpolator diff_i, diff_q, diff_h0_i, diff_h0_q
     - 66
     - (1270, 1716) to (1766, 1992)
   * - 6 product
     - u_interpolator low_i, low_q, high_i, high_q, product_h0_i, product_h0_q
     - 116
     - (1287, 1659) to (1776, 1992)
   * - 7 sum
     - u_interpolator out_i, out_q
     - 32
     - (1409, 1826) to (1845, 1981)
   * - 8 output-buffer write register
     - u_interpolator ob_a_en, ob_a_we, ob_a_addr, ob_a_wdata
     - 43
     - (1452, 1542) to (1951, 1977)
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
     - 1,700 / 3,443 / 10,130 / 5,556 / 5,284
     - 34 buf_1, 14 buf_2, 6 inv_1
     - 9 buffers
     - 487
     - 1.220
     - +4.213
   * - 2 to 3
     - 325 / 1,914 / 446 / 34 / 0
     - none
     - none
     - 31
     - 0.081
     - +0.984
   * - 3 to 4
     - 4,153 / 7,194 / 33,595 / 9,322 / 31,191
     - 64 buf_1, 3 buf_2
     - none
     - 497
     - 0.837
     - +5.430
   * - 4 to 5
     - 424 / 3,679 / 3,957 / 1,446 / 1,348
     - none
     - none
     - 324
     - 0.675
     - +2.987
   * - 5 to 6
     - 3,042 / 20,219 / 36,294 / 9,384 / 7,584
     - 127 buf_1, 2 buf_2, 60 inv_1, 2 inv_2
     - none
     - 349
     - 0.747
     - +0.437
   * - 6 to 7
     - 597 / 4,928 / 7,084 / 1,089 / 1,177
     - 1 buf_1, 1 inv_1
     - none
     - 336
     - 0.584
     - +1.733
   * - 7 to 8
     - 52 / 663 / 1,829 / 117 / 133
     - none
     - none
     - 313
     - 0.511
     - +7.001
   * - 8 to 9
     - 1,347 / 3,871 / 8,413 / 2,066 / 3,433
     - 41 buf_1, 17 buf_2, 1 buf_4, 8 inv_1
     - 23 buffers, 65 delay cells
     - 484
     - 0.526
     - +6.246

The read address register lies south of the output buffer at (1596, 1614) to (1750, 1667), about 350 um from the banks' pin edge, where release 1.0 placed it at that edge. Its span carries 54 repeaters (28 in release 1.0) and 17 um of Metal5 inside the outline of the output buffer, and its worst slack fell from +4.949 to +4.213 ns.

The 128-bit span from the capture bank to the tap select reaches 497 um, from 946 um with no repeater before the tap select was placed (run route-12-base below), and its 67 repeaters split every wire over 500 um. Its Metal5 inside macro outlines is 83 um, over the tap state u_ts and the output buffer in no run of 100 um or more, where release 1.0 had 451 um with one run of 165 um. The last span does not cross the output buffer. Inside its outline the span has 5 um of Metal2 at the pins and 38 um of Metal5, in no run of 100 um or more. The read into the capture bank carries no repair buffer in this layout, where release 1.0 had 32.

After the SRAM read, the least slack of the path lies in the multiplier and adder logic and not in wire. The span from the difference to the product has +0.437 ns, down from +0.700 ns in release 1.0. Its path from diff_q[11] to high_q[24] is the second worst setup path of the whole run at 82ad5d8 in the functional mode at the slow corner. The worst, at +0.365 ns, runs in the Doppler tracker's CORDIC from u_doppler.u_cordic.iteration[1] to u_doppler.u_cordic.y[21]. The span from the product to the sum reaches 336 um with 2 repeaters, where release 1.0 had 428 um with 53, and its worst slew fell from 1.561 to 0.584 ns. The span from the tap select to the difference has +2.987 ns of slack (+2.194 ns in release 1.0), and its worst slew fell from 1.022 to 0.675 ns.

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
   * - estimate path 1 to 2 (whole run at 82ad5d8)
     - 487
     - 1.220
     - +4.213
     - 17
   * - estimate path 3 to 4 (route-12-base)
     - 946
     - 1.193
     - +5.021
     - 784
   * - estimate path 3 to 4 (whole run at 82ad5d8)
     - 497
     - 0.837
     - +5.430
     - 83
   * - lane results 4 to 5 (route-12-base)
     - 1,046
     - 1.292
     - +5.533
     - 8,934
   * - lane results 4 to 5 (whole run at 82ad5d8)
     - 506
     - 1.220
     - +3.549
     - 3,227

Not covered
-----------

Crosstalk on the long spans was not analysed. The slews and slacks above come from a timing run without coupling noise or delay change from aggressors, and the repeaters are set by wire length alone. Only the slow corner in the functional mode is given per span, while hold and the other corners and modes are left to the sign-off timing of the whole layout, whose slack check passed in the whole run at 82ad5d8 (release 1.1) with +0.174 ns of setup slack over both modes and +0.110 ns of hold slack. The netlist latencies were measured without delays, so they show the cycle count of the layout's logic and not its timing. The crossings of SRAM outlines on Metal5 noted above were not checked for coupling into the macros. The layouts are recorded in the run records Long spans of the bus plan, Whole run at ff32a1e and Whole run at 82ad5d8 (release 1.1).
