Yildun-CE bus plan
==================

Three buses carry wide data between the SRAMs and the logic that uses them, over distances of several hundred um. The sample path takes 20-bit samples from the sample buffer to the lane window. The lane results leave the lane array as two 24-bit sums with their tap number and reach the estimate store as the Doppler tracker's 64-bit write word. The estimate path reads 128 bits from the two estimate-store banks, selects a 64-bit pair of taps and writes the interpolated tap into the output buffer.

The lane sequencer and the segment timing fix the sample path at 4 cycles and the estimate path at 8 cycles, and the stations below use up both exactly. No station can be added to either path, so every span must close in one core_clk cycle with repeaters alone. The lane results have no fixed latency beyond the estimate deadline.

Signals route on Metal1 to Metal5. The SRAMs block Metal1 to Metal4, so a wire over a macro can only run on Metal5, which is horizontal. Over an SRAM, Metal5 also carries the macro's grid straps and couples into its array, so the global router has 70% less Metal5 capacity over each SRAM outline than elsewhere. Routes therefore stay in the channels beside the SRAMs unless those are full.

Placement
---------

Most stations are placed by the timing-driven placer next to the logic that they feed. Two steps of the placement scripts follow the data flow of the estimate path.

Each bit of the tap select picks from four pins, A_DOUT[k] and A_DOUT[k+32] of both estimate-store banks (k = 0 to 31). The point halfway between A_DOUT[k] of the west bank (u_es0) and A_DOUT[k+32] of the east bank (u_es1) reaches all four in the least distance. These points run from x 1109 to 1458. The tap select flops and the cells that drive only them (237 cells, 6,318 um2 with the flops, in the layout of run eco-12-bus at commit 3d84e86) are placed in a region of that width at half density. The region is moved east past the halo of u_es0 and lies below the tops of u_ts and u_ob, at (1154, 1867) to (1503, 1905), in the gap between those two macros. The strips between the banks' pin edge and u_ts or u_ob are about 100 um deep, and they carry the capture bank and the buses that leave the banks.

The east 300 um of the strip under u_es0 carries that bank's read data, the tracker's write bus and the read address towards the gap. Logic that the placer put there overflowed the global routes, so a soft placement blockage at (854, 1911) to (1154, 1985) keeps it out. The 30 um band at the pin edge stays free for the capture flops, and repair buffers may still use the strip.

The SRAMs' constant BIST, mask and delay pins share tie cells, each serving up to eight neighbouring pins of one value within 20 um, 396 cells in all. Release 1.1 gave each of these 1,446 pins a tie cell of its own, which crowded the channels at the SRAM pin edges.

Repeaters are inserted at detailed placement, after timing repair and after the downsizing that keeps 0.3 ns of setup slack, on every wire longer than 500 um, and are then kept from later timing repair. Repair at detailed placement, on the global routes and in the ECO sizes drivers and repeaters against the constraints' data transition limit, so the repeaters are no longer sized for wire length alone. The placer's own timing-driven repair sees only the cells' limits. The repair at the clock tree stage and on the global routes applies the same 500 um, and the ECO splits once more at 475 um after every stage that moves cells. ``make check-wire-reach`` fails on any signal net of the final layout whose driver reaches a sink over 500 um away, and it does not judge clock nets or pad nets. Release 1.1 would have failed it on 13 nets, the write span's reach of 506 um among them. The whole run at 76bdcbd (release 1.2) inserted 453 repeaters at detailed placement, against 684 in the whole run at 82ad5d8 (release 1.1). Timing repair removes buffers that it does not need for slack. When the repeaters were inserted after global placement (Long spans of the bus plan), it removed 1,288 buffers at detailed placement, and 42 nets of these spans were again longer than 500 um.

The run
-------

Every figure below was read from the ECO layout of the whole run at 76bdcbd (release 1.2), by ``make bus-plan`` on that build (``scripts/bus_plan.py`` and ``scripts/bus_timing.tcl``). That run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 76bdcbd, and its ECO layout is ``build/flow/12_eco.def`` at 12 lanes. Coordinates are die coordinates in um, and the core starts at (360, 359.1). A station's place is the bounding box of its flops, or of its macros. Synthesis removes register bits that no output depends on, so a station can hold fewer flops than its RTL width. Where a span changed materially from the layout of release 1.1 (the whole run at 82ad5d8), the text below says so, with the figure that ``make bus-plan`` gave on that run's build.

A span is the set of combinational cells on paths from one station's data outputs to the next station's data inputs (scan inputs excluded), with the nets that they and the first station drive. Its wire length per layer is summed over those nets whole, scan connections included. Repeaters are the buffers and inverters that the flow's repair steps inserted (max_length, rebuffer, fanout, load_slew and max_cap instances), max_length being the long-wire repeaters. Hold repair can turn a repeater into a delay cell, which is then still counted as a repeater. Hold buffers and delay cells (hold instances) are counted apart. The length of a span is its longest reach, the largest distance from a driver to one of its sinks on the span, measured from a macro's nearest edge. Cells are named without their ``sg13g2_`` prefix.

The worst slack of a span is that of its worst path from the first station to the second, and its worst slew is the largest slew at any pin of its nets. Both are setup figures at the slow corner (1.08 V, 125 C) in the functional mode, with propagated clocks, the constraints' 5% derates and the parasitics that the run's sign-off extracted from this layout (``build/signoff/yildun/parasitics``). The constraints' data transition limit is 0.85 ns, a tenth of the core period, and the cells' own slew limit is 2.507 ns.

Release 1.1 and release 1.2
---------------------------

Release 1.1 stated no transition limit in its constraints and sized its repeaters for wire length alone, so the write span and the estimate path's read address span reached 1.220 ns at an inverter that they share. In that release four of the write span's long-wire nets, each about 490 um along the strip under u_es1 with a drive-2 repeater at its head, found the strip's own tracks taken and ran 685 to 784 um each on Metal5 over u_es1 and u_ob. Release 1.2 holds data pins to 0.85 ns, splits long wires at every repair after placement, and keeps such nets in the channels more often through the reduced Metal5 capacity over the SRAMs and the shared tie cells, as described above.

Every span now stays under the data limit of 0.85 ns, the worst being the write span at 0.738 ns. No span reaches over 500 um, and the longest reach, 469 um, is again the write span's. The write span's Metal5 inside SRAM outlines fell from 3,227 to 278 um, while that of the span from the capture bank to the tap select rose from 83 to 706 um, so the reduced capacity lowers the router's use of Metal5 over the macros without holding it to zero.

.. list-table::
   :header-rows: 1

   * - span
     - worst slew, ns (release 1.1 / 1.2)
     - longest reach, um (release 1.1 / 1.2)
     - Metal5 inside SRAM outlines, um (release 1.1 / 1.2)
     - worst slack, ns (release 1.1 / 1.2)
   * - sample path 1 to 2
     - 0.591 / 0.515
     - 473 / 428
     - 0 / 0
     - +6.185 / +6.307
   * - sample path 2 to 3
     - 0.079 / 0.074
     - 29 / 21
     - 0 / 0
     - +0.943 / +1.023
   * - sample path 3 to 4
     - 0.577 / 0.456
     - 393 / 459
     - 0 / 0
     - +6.322 / +5.848
   * - sample path 4 to 5
     - 0.455 / 0.387
     - 288 / 437
     - 0 / 0
     - +6.659 / +6.535
   * - lane results 1 to 2
     - 0.286 / 0.195
     - 218 / 115
     - 0 / 0
     - +6.922 / +6.922
   * - lane results 2 to 3
     - 0.647 / 0.471
     - 289 / 428
     - 0 / 0
     - +3.138 / +3.399
   * - lane results 4 to 5
     - 1.220 / 0.738
     - 506 / 469
     - 3,227 / 278
     - +3.549 / +5.740
   * - estimate path 1 to 2
     - 1.220 / 0.541
     - 487 / 468
     - 17 / 0
     - +4.213 / +5.065
   * - estimate path 2 to 3
     - 0.081 / 0.081
     - 31 / 28
     - 0 / 0
     - +0.984 / +1.013
   * - estimate path 3 to 4
     - 0.837 / 0.562
     - 497 / 468
     - 83 / 706
     - +5.430 / +5.219
   * - estimate path 4 to 5
     - 0.675 / 0.420
     - 324 / 127
     - 0 / 0
     - +2.987 / +2.640
   * - estimate path 5 to 6
     - 0.747 / 0.557
     - 349 / 199
     - 0 / 0
     - +0.437 / +0.767
   * - estimate path 6 to 7
     - 0.584 / 0.428
     - 336 / 294
     - 0 / 0
     - +1.733 / +1.644
   * - estimate path 7 to 8
     - 0.511 / 0.377
     - 313 / 334
     - 0 / 0
     - +7.001 / +7.021
   * - estimate path 8 to 9
     - 0.526 / 0.441
     - 484 / 409
     - 38 / 0
     - +6.246 / +6.441

Fixed latencies
---------------

Both latencies are counted in core_clk cycles, in the top-level simulation of the sign-off bench's workload and brackets runs. The check follows every sample and every tap and fails above the limit. ``make check-latency`` measures them on the RTL of commit 76bdcbd. ``make check-latency-netlist`` measures them on the netlist that the sign-off of the whole run at 76bdcbd (release 1.2) wrote of its layout, ``build/signoff/yildun/layout/final.v``, from the pins of the SRAMs and of a few named flops, in zero-delay simulation with the kit's cell and SRAM models. Each check has a case that must fail. On the RTL, one station is added to each path and the check reads 5 or more cycles on the sample path and 9 on the estimate path. On the netlist, port A of the output buffer takes its enables and address a cycle late and the check reads 9 cycles on every tap. Both cases failed as required in the whole run at 76bdcbd, and both checks then passed with these figures:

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

In the whole run at 76bdcbd the same workload run gives an estimate latency of 25,399 cycles against the limit of 27,456, which is the only bound on the lane results.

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
     - (646, 559) to (896, 627)
   * - 2 SRAM
     - u_sb0 to u_sb3
     - 4 macros
     - (360, 359) to (1234, 831)
   * - 3 capture bank
     - u_sample_buffer captured[0] to captured[3]
     - 80
     - (371, 556) to (1108, 635)
   * - 4 mux register
     - u_sample_buffer rd_data
     - 20
     - (879, 575) to (1140, 843)
   * - 5 window
     - u_correlator window
     - 240
     - (937, 590) to (1475, 1285)

The capture bank is placed in the sample-buffer channel, between the top edge of u_sb0 and u_sb1 (y 550) and the bottom edge of u_sb2 and u_sb3 (y 640). The read address register lies in the same channel, below the 40 um gap between u_sb2 and u_sb3 (x 777 to 817), where release 1.1 placed it further east at (957, 582) to (1045, 627). The mux register lies east of that gap, from x 879 to 1140 and up to y 843, where release 1.1 placed it at the gap itself. It feeds only the window's entry, whose flops lie within (937, 590) to (1190, 881).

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
     - 259 / 1,348 / 2,742 / 1,021 / 2,218
     - 2 buf_1, 10 buf_2, 2 buf_4, 1 delay cell, 12 inv_1, 2 inv_2
     - 7 buffers, 19 delay cells
     - 428
     - 0.515
     - +6.307
   * - 2 to 3
     - 89 / 878 / 345 / 0 / 0
     - none
     - none
     - 21
     - 0.074
     - +1.023
   * - 3 to 4
     - 830 / 2,575 / 11,576 / 594 / 8,346
     - 7 buf_1
     - none
     - 459
     - 0.456
     - +5.848
   * - 4 to 5
     - 130 / 681 / 1,254 / 168 / 224
     - 1 buf_1
     - none
     - 437
     - 0.387
     - +6.535

Apart from the estimate path's span from the difference to the product, the SRAM reads into the capture banks of this path and the estimate path are the tightest spans of the buses, since the macro's clock-to-output takes most of the cycle. The read into the capture bank carries no repair buffer, as in release 1.1, and its slack is +1.023 ns against +0.943 ns. The first two spans have only 5 um and 22 um of Metal2 inside macro outlines, at the pins. With the mux register east of the gap, the span from the capture bank to it reaches 459 um with 7 repeaters, against 393 um with none in release 1.1, and its slack fell from +6.322 to +5.848 ns. The span from the mux register to the window reaches 437 um with one repeater, against 288 um with none, and it still has no wire inside an SRAM outline. The first span's hold cells fell from 50 to 26.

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
     - (945, 1274) to (1258, 1391)
   * - 2 unload station
     - u_correlator res_i, res_q, res_tap, res_last, res_valid
     - 44
     - (929, 1380) to (1224, 1788)
   * - 3 tracker intake
     - u_doppler next_r_i, next_r_q, next_tap, next_last, next_valid, state_addr
     - 50
     - (902, 1429) to (1236, 1996)
   * - 4 tracker write register
     - u_doppler es_wr_data, es_wr_mask, es_wr_addr, es_wr_bank, es_wr_req
     - 139
     - (660, 1799) to (1523, 2053)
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
     - 406 / 1,634 / 1,297 / 785 / 0
     - none
     - none
     - 115
     - 0.195
     - +6.922
   * - 2 to 3
     - 611 / 3,903 / 4,227 / 1,912 / 394
     - 14 buf_1, 2 buf_2, 2 inv_1
     - none
     - 428
     - 0.471
     - +3.399
   * - 4 to 5
     - 17,347 / 15,620 / 75,320 / 8,870 / 62,745
     - 183 buf_1, 122 buf_2, 9 buf_4, 19 delay cells, 177 inv_1, 48 inv_2, 18 inv_4, 3 inv_8, 1 inv_16
     - 279 buffers, 259 delay cells
     - 469
     - 0.738
     - +5.740

The write span carries the data and the mask to both banks along their pin edges, and most of its cells are repeaters and hold cells in front of the SRAM pins. Its Metal5 inside SRAM outlines is 278 um, with one run of 100 um or more (122 um), where release 1.1 had 3,227 um in six such runs, four of them over the output buffer u_ob and two over u_es1, the longest 784 um. The span's worst slack rose from +3.549 to +5.740 ns, at the A_MEN pin of u_es0. Its worst slew, 0.738 ns, is still the largest of the buses, against 1.220 ns in release 1.1. The repeaters number about the same (580 against 575), with more drive-2 buffers and more drive-2 and drive-4 inverters (122, 48 and 18 against 90, 15 and 3), and the hold cells grew from 379 to 538. The longest reach is 469 um. In release 1.1 it was 506 um, between two cells that timing repair inserted at global placement, on a net that the repeater step did not split.

The span from the unload station to the tracker intake reaches 428 um with 18 repeaters, against 289 um with 12 in release 1.1, and the intake's flops now spread from y 1429 to 1996, against 1565 to 1735. The first span reaches 115 um against 218 um.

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
     - (1591, 1625) to (1738, 1992)
   * - 2 SRAM
     - u_es0, u_es1
     - 2 macros
     - (360, 2015) to (2207, 2206)
   * - 3 capture bank
     - u_estimate_store rd_data0, rd_data1
     - 128
     - (371, 1992) to (2206, 2007)
   * - 4 tap select
     - u_interpolator h0_i, h0_q, h1_i, h1_q
     - 64
     - (1196, 1867) to (1503, 1905)
   * - 5 difference
     - u_interpolator diff_i, diff_q, diff_h0_i, diff_h0_q
     - 66
     - (1204, 1777) to (1549, 1992)
   * - 6 product
     - u_interpolator low_i, low_q, high_i, high_q, product_h0_i, product_h0_q
     - 116
     - (1220, 1690) to (1567, 1992)
   * - 7 sum
     - u_interpolator out_i, out_q
     - 32
     - (1397, 1916) to (1681, 1981)
   * - 8 output-buffer write register
     - u_interpolator ob_a_en, ob_a_we, ob_a_addr, ob_a_wdata
     - 43
     - (1514, 1595) to (1962, 1969)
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
     - 979 / 1,857 / 7,408 / 1,459 / 4,618
     - 14 buf_1, 13 buf_2, 3 inv_1, 1 inv_2, 1 inv_4
     - 23 buffers, 12 delay cells
     - 468
     - 0.541
     - +5.065
   * - 2 to 3
     - 166 / 1,875 / 511 / 7 / 0
     - none
     - none
     - 28
     - 0.081
     - +1.013
   * - 3 to 4
     - 2,813 / 5,333 / 31,039 / 11,785 / 35,415
     - 53 buf_1, 41 buf_2, 29 inv_1, 7 inv_2
     - none
     - 468
     - 0.562
     - +5.219
   * - 4 to 5
     - 182 / 3,507 / 2,758 / 3,080 / 176
     - 3 buf_1
     - none
     - 127
     - 0.420
     - +2.640
   * - 5 to 6
     - 3,101 / 22,772 / 27,813 / 17,154 / 1,960
     - 125 buf_1, 59 inv_1, 1 inv_2
     - none
     - 199
     - 0.557
     - +0.767
   * - 6 to 7
     - 608 / 5,870 / 7,364 / 1,946 / 913
     - 3 buf_1, 1 inv_1
     - none
     - 294
     - 0.428
     - +1.644
   * - 7 to 8
     - 314 / 489 / 2,735 / 191 / 2,331
     - none
     - none
     - 334
     - 0.377
     - +7.021
   * - 8 to 9
     - 1,161 / 1,892 / 5,345 / 991 / 2,404
     - 22 buf_1, 3 buf_2, 2 delay cells, 4 inv_1, 1 inv_2, 1 inv_4
     - 20 buffers, 72 delay cells
     - 409
     - 0.441
     - +6.441

The read address register spans x 1591 to 1738, inside the width of the output buffer. Most of its flops lie north of u_ob, between it and the banks' pin edge (their centre is at y 1904), and the rest south of it. Release 1.1 placed all of them south of u_ob, about 350 um from that edge. Its span carries 32 repeaters against 54, has no Metal5 inside an SRAM outline against 17 um, and its worst slack rose from +4.213 to +5.065 ns. Its worst slew fell from 1.220 to 0.541 ns.

The 128-bit span from the capture bank to the tap select reaches 468 um, against 497 um in release 1.1 and 946 um with no repeater before the tap select was placed (run route-12-base below). It carries 130 repeaters against 67, more of them of drive 2, and its worst slew fell from 0.837 to 0.562 ns. Its Metal5 inside SRAM outlines rose from 83 to 706 um, with one run of 100 um or more (145 um). The last span does not cross the output buffer. Inside its outline the span has 5 um of Metal2 at the pins and no Metal5, where release 1.1 had 38 um. The read into the capture bank carries no repair buffer, as in release 1.1, and its slack is +1.013 ns against +0.984 ns.

After the SRAM read, the least slack of the path lies in the multiplier and adder logic and not in wire. The span from the difference to the product has +0.767 ns at high_q[24], up from +0.437 ns in release 1.1, and it is the least slack of the three buses. The two stations' centres now lie 44 um apart against 138 um, and the span's longest reach fell from 349 to 199 um. The span from the tap select to the difference reaches 127 um against 324 um, and its slack is +2.640 ns against +2.987 ns. The span from the product to the sum reaches 294 um with 4 repeaters, against 336 um with 2.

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
   * - estimate path 1 to 2 (whole run at 76bdcbd)
     - 468
     - 0.541
     - +5.065
     - 0
   * - estimate path 3 to 4 (route-12-base)
     - 946
     - 1.193
     - +5.021
     - 784
   * - estimate path 3 to 4 (whole run at 76bdcbd)
     - 468
     - 0.562
     - +5.219
     - 706
   * - lane results 4 to 5 (route-12-base)
     - 1,046
     - 1.292
     - +5.533
     - 8,934
   * - lane results 4 to 5 (whole run at 76bdcbd)
     - 469
     - 0.738
     - +5.740
     - 278

Not covered
-----------

Crosstalk on the long spans was not analysed. The slews and slacks above come from a timing run without coupling noise or delay change from aggressors, and the repeaters are sized against the data transition limit without regard to coupling. Only the slow corner in the functional mode is given per span, while hold and the other corners and modes are left to the sign-off timing of the whole layout. The netlist latencies were measured without delays, so they show the cycle count of the layout's logic and not its timing. Coupling from Metal5 into the SRAM arrays was not analysed, so the crossings of SRAM outlines on Metal5 noted above (278 um on the write span and 706 um on the span to the tap select) were not checked for it. The layouts are recorded in the run records Long spans of the bus plan, Whole run at ff32a1e, Whole run at 82ad5d8 (release 1.1) and Design-rule limits, long wires and the shared tie cells.
