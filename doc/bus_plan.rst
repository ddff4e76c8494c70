Yildun-CE bus plan
==================

Three buses carry wide data between the SRAMs and the logic that uses them, over distances of several hundred um. The sample path takes 20-bit samples from the sample buffer to the lane window. The lane results leave the lane array as two 24-bit sums with their tap number and reach the estimate store as the Doppler tracker's 64-bit write word. The estimate path reads 128 bits from the two estimate-store banks, selects a 64-bit pair of taps and writes the interpolated tap into the output buffer.

The lane sequencer and the segment timing fix the sample path at 4 cycles and the estimate path at 8 cycles, and the stations below use up both exactly. No station can be added to either path, so every span must close in one core_clk cycle with repeaters alone. The lane results have no fixed latency beyond the estimate deadline.

Signals route on Metal1 to Metal5. The SRAMs block Metal1 to Metal4, so a wire over a macro can only run on Metal5, which is horizontal.

The run
-------

Places, layers and repeaters were read from the routed layout of commit 18e861e (``build/flow/11_route.def``, LANES = 12) by ``scripts/bus_plan.py``. Coordinates are die coordinates in um, and the core starts at (360, 359.1). A station's place is the bounding box of its flops, or of its macros, and its centre is the mean of their centres. Synthesis removes register bits that no output depends on, so a station can hold fewer flops than its RTL width.

A span is the set of combinational cells on paths from one station's data outputs to the next station's data inputs (scan inputs excluded), with the nets that they and the first station drive. Its wire length per layer is summed over those nets whole, scan connections included. Repeaters are the buffers and inverters that the flow's repair steps inserted (rebuffer, fanout, load_slew and max_cap instances). Hold buffers and delay cells (hold instances) are counted apart, and every other cell on the span counts as logic. The longest reach is the largest distance from a driver to one of its sinks on the span, measured from a macro's nearest edge. Cells are named without their ``sg13g2_`` prefix.

For orientation, the registers of the lane groups lie within (397, 839) to (1195, 1584), and those of the interpolator within (1395, 1191) to (1933, 1981).

Fixed latencies
---------------

Both latencies are counted in core_clk cycles and were measured by ``make check-latency`` at commit 18e861e with LANES = 12, in the top-level simulation of the RTL. The check follows every sample and every tap of the sign-off bench's workload and brackets runs. Its case with one station added to each path fails as it must, with 5 to 17 cycles on the sample path and 9 cycles on the estimate path.

.. list-table::
   :header-rows: 1

   * - path
     - limit
     - workload run
     - brackets run
   * - sample-buffer read address to lane window
     - 4
     - 4 to 4 over 270,216 samples
     - 4 to 4 over 349,549 samples
   * - estimate-store read to output-buffer write
     - 8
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
     - centre
   * - 1 read address register
     - u_sample_buffer row, bank_enable, read_bank
     - 15
     - (908, 567) to (1143, 631)
     - (1080, 595)
   * - 2 SRAM
     - u_sb0 to u_sb3
     - 4 macros
     - (360, 359) to (1234, 831)
     -
   * - 3 capture bank
     - u_sample_buffer captured[0] to captured[3]
     - 80
     - (498, 559) to (966, 646)
     - (723, 595)
   * - 4 mux register
     - u_sample_buffer rd_data
     - 20
     - (637, 612) to (805, 699)
     - (722, 640)
   * - 5 window
     - u_correlator window
     - 240
     - (601, 707) to (1146, 1365)
     - (888, 1092)

The capture bank and the mux register lie in the sample-buffer channel, between the top edge of u_sb0 and u_sb1 (y 550) and the bottom edge of u_sb2 and u_sb3 (y 640). Part of the mux register and one capture flop reach into the 40 um gap between u_sb2 and u_sb3 (x 777 to 817). The mux register feeds only the window's entry, whose 20 flops lie within (601, 707) to (807, 892), seven of them in that gap. The path therefore leaves the channel through the gap and not over the macros.

.. list-table::
   :header-rows: 1

   * - span
     - wire, um (Metal1 / 2 / 3 / 4 / 5)
     - repeaters
     - hold cells
     - logic cells
     - longest reach, um
   * - 1 to 2
     - 637 / 1,303 / 3,646 / 1,090 / 1,985
     - 9 buf_1, 5 buf_2, 1 buf_4, 9 inv_1, 2 inv_2, 5 inv_4
     - 11 buffers, 21 delay cells
     - 8
     - 447
   * - 2 to 3
     - 1,896 / 1,090 / 3,798 / 62 / 1,154
     - 1 buf_8, 15 inv_2, 15 inv_4
     - none
     - 0
     - 243
   * - 3 to 4
     - 773 / 1,898 / 7,640 / 521 / 3,560
     - none
     - none
     - 60
     - 252
   * - 4 to 5
     - 83 / 1,764 / 1,969 / 2,045 / 1,101
     - none
     - 1 buffer, 1 delay cell
     - 40
     - 260

No span of the sample path crosses a macro. The only wire inside macro outlines is 5 um and 22 um of Metal2 at the pins on the first two spans, and 17 um of Metal5 along the south edge of u_sb2, less than 1 um inside it, on the fourth.

Lane results
------------

The unload chain shifts the results of a pass out of the lane groups towards lane 0 of group 0, whose result register is the head of the chain. The unload station takes one result a cycle from the head at the lane array's north edge, and the tracker takes it into its intake registers when it is ready. The tap then passes the tracker's own pipeline (CORDIC, filter and blend, 39 cycles a tap), which is not part of the bus, and leaves through the tracker's write register to the estimate-store bank of its estimate, one tap under a 32-bit half of the 64-bit mask. The tracker rounds away bits 6:0 of each 24-bit sum, so synthesis keeps 17 bits of each.

.. list-table::
   :header-rows: 1

   * - station
     - registers
     - flops
     - place
     - centre
   * - 1 unload chain head
     - u_correlator group[0] lane[0] result
     - 34
     - (675, 1410) to (900, 1584)
     - (773, 1516)
   * - 2 unload station
     - u_correlator res_i, res_q, res_tap, res_last, res_valid
     - 44
     - (716, 1459) to (1401, 1671)
     - (914, 1594)
   * - 3 tracker intake
     - u_doppler next_r_i, next_r_q, next_tap, next_last, next_valid, state_addr
     - 50
     - (765, 1614) to (1384, 1905)
     - (1001, 1717)
   * - 4 tracker write register
     - u_doppler es_wr_data, es_wr_mask, es_wr_addr, es_wr_bank, es_wr_req
     - 139
     - (621, 1693) to (1415, 2056)
     - (1137, 2002)
   * - 5 SRAM
     - u_es0, u_es1
     - 2 macros
     - (360, 2015) to (2207, 2206)
     -

The result sums of the unload station lie within (716, 1459) to (848, 1622), at the north edge of the lane groups, as planned.

.. list-table::
   :header-rows: 1

   * - span
     - wire, um (Metal1 / 2 / 3 / 4 / 5)
     - repeaters
     - hold cells
     - logic cells
     - longest reach, um
   * - 1 to 2
     - 204 / 1,863 / 1,031 / 1,142 / 120
     - none
     - 3 buffers
     - 68
     - 199
   * - 2 to 3
     - 315 / 3,497 / 2,975 / 3,616 / 884
     - 5 buf_1, 9 inv_1
     - 2 buffers
     - 153
     - 334
   * - 4 to 5
     - 11,932 / 13,028 / 69,183 / 14,504 / 77,915
     - 111 buf_1, 31 buf_2, 21 buf_4, 7 delay cells, 203 inv_1, 41 inv_2, 7 inv_4, 3 inv_8, 1 inv_16
     - 104 buffers, 263 delay cells
     - 83
     - 1,087

The write span carries the data and the mask to both banks along their pin edges, and most of its cells are repeaters and hold cells in front of the SRAM pins. It is the only span of the three buses that crosses a macro. Of its Metal5, 9,585 um lies inside the outlines of u_es0 (7,221 um) and u_es1 (2,364 um), in 14 runs of 100 um or more. Eleven of them cross a whole bank (784 um) between 24 um and 83 um inside its pin edge. The floorplan keeps the buses in channels, and these runs are the router's own use of the Metal5 tracks over the banks.

Estimate path
-------------

The read address register addresses the word of a tap pair in the bank of each estimate of the bracket, and each word is read on two cycles running, once for the even tap and once for the odd one. The banks read on the next edge and the capture bank at their pin edge takes both 64-bit words. The tap select station takes the even or odd tap of each word (h0 and h1, 64 bits), and the difference, product and sum stations compute h0 + w (h1 - h0). The write register then writes the tap into port A of the output buffer.

.. list-table::
   :header-rows: 1

   * - station
     - registers
     - flops
     - place
     - centre
   * - 1 read address register
     - u_interpolator es_rd_addr0, es_rd_addr1, es_rd_en0, es_rd_en1
     - 20
     - (1395, 1629) to (1578, 1966)
     - (1527, 1863)
   * - 2 SRAM
     - u_es0, u_es1
     - 2 macros
     - (360, 2015) to (2207, 2206)
     -
   * - 3 capture bank
     - u_estimate_store rd_data0, rd_data1
     - 128
     - (480, 1981) to (2023, 2011)
     - (1344, 1997)
   * - 4 tap select
     - u_interpolator h0_i, h0_q, h1_i, h1_q
     - 64
     - (1396, 1890) to (1725, 1981)
     - (1537, 1956)
   * - 5 difference
     - u_interpolator diff_i, diff_q, diff_h0_i, diff_h0_q
     - 66
     - (1398, 1614) to (1751, 1977)
     - (1554, 1853)
   * - 6 product
     - u_interpolator low_i, low_q, high_i, high_q, product_h0_i, product_h0_q
     - 116
     - (1396, 1572) to (1825, 1966)
     - (1603, 1723)
   * - 7 sum
     - u_interpolator out_i, out_q
     - 32
     - (1472, 1882) to (1836, 1969)
     - (1663, 1930)
   * - 8 output-buffer write register
     - u_interpolator ob_a_en, ob_a_we, ob_a_addr, ob_a_wdata
     - 43
     - (1490, 1523) to (1928, 1958)
     - (1763, 1850)
   * - 9 output buffer
     - u_ob port A
     - 1 macro
     - (1522, 1686) to (2207, 1906)
     -

.. list-table::
   :header-rows: 1

   * - span
     - wire, um (Metal1 / 2 / 3 / 4 / 5)
     - repeaters
     - hold cells
     - logic cells
     - longest reach, um
   * - 1 to 2
     - 590 / 2,909 / 7,885 / 1,707 / 3,788
     - 12 buf_1, 1 buf_4, 9 inv_1, 1 inv_4
     - 10 buffers, 9 delay cells
     - 43
     - 715
   * - 2 to 3
     - 2,582 / 2,358 / 5,912 / 1,296 / 13,853
     - 9 buf_1, 16 buf_2, 4 buf_4, 23 buf_8, 5 inv_4, 11 inv_8
     - none
     - 0
     - 538
   * - 3 to 4
     - 3,629 / 4,444 / 26,027 / 3,048 / 15,513
     - none
     - none
     - 191
     - 964
   * - 4 to 5
     - 300 / 4,226 / 3,531 / 3,771 / 770
     - 2 buf_1
     - none
     - 170
     - 466
   * - 5 to 6
     - 3,530 / 23,032 / 26,648 / 14,380 / 6,037
     - 107 buf_1, 1 buf_2, 1 buf_4, 1 buf_8, 109 inv_1, 1 inv_2
     - none
     - 2,204
     - 463
   * - 6 to 7
     - 3,657 / 8,764 / 11,054 / 5,996 / 5,040
     - 6 buf_1, 2 buf_2, 5 inv_1, 1 inv_4
     - none
     - 376
     - 407
   * - 7 to 8
     - 58 / 557 / 1,828 / 30 / 255
     - none
     - none
     - 0
     - 139
   * - 8 to 9
     - 1,319 / 3,350 / 6,422 / 1,842 / 4,119
     - 23 buf_1, 4 buf_2, 3 buf_4, 2 delay cells, 7 inv_1, 3 inv_2
     - 8 buffers, 71 delay cells
     - 2
     - 647

The capture bank runs along the pin edges of both banks, while stations 4 to 8 lie within x 1396 to 1928, next to u_ob. The 128-bit span from the capture bank to the tap select is therefore the longest of the path, reaching 964 um from the capture flops of u_es0, and it runs mostly on Metal3 and Metal5 with no repeaters. No span of the path crosses a macro. Its Metal5 inside the outline of u_ob runs along the macro's south and north edges, within 5 um of them, in runs of up to 229 um on the fifth span, 191 um on the sixth and 192 um on the eighth. Every other wire inside a macro outline is at the pins.

Not covered
-----------

The timing of each span is not restated here. It is part of the sign-off timing of the routed layout, and no slack per span was extracted for this plan. The latencies were measured on the RTL and not on the routed netlist.
