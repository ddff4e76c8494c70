Area by class and its recovery
==============================

The square core was sized at RTL freeze (commit fa6505a) for 52% of cells and macros at detailed placement. Release 1.0 (commit ff32a1e) placed 52.12%, and its final layout holds 53.40%. The core holds 3,416,747 um2 and the macros 1,013,017 um2, so 52.0% leaves 763,691 um2 for standard cells.

Area by class
-------------

``make area-by-class`` counts each core cell (fill excluded, as the utilization check does) by the step that put it there. A cell of the stitched netlist keeps its class at its area before repair, and what repair added or took back by resizing it is a class of its own. The freeze layout was rebuilt from a clean checkout of fa6505a through the ECO for this table. Areas in um2.

.. list-table::
   :header-rows: 1

   * - class
     - freeze, placed
     - freeze, final
     - 1.0, placed
     - 1.0, final
   * - logic
     - 28,032 / 267,101
     - 27,929 / 266,143
     - 28,149 / 269,999
     - 28,127 / 269,778
   * - buffers of timing-driven placement
     - 5,716 / 41,671
     - 5,300 / 38,385
     - 6,813 / 48,911
     - 6,771 / 48,561
   * - flops and lockup latches
     - 6,740 / 427,952
     - 6,782 / 428,389
     - 6,746 / 428,222
     - 6,781 / 428,510
   * - tie cells
     - 1,456 / 10,567
     - 1,456 / 10,567
     - 1,456 / 10,567
     - 1,456 / 10,567
   * - clock gates
     - 8 / 247
     - 8 / 247
     - 8 / 247
     - 8 / 247
   * - clock tree
     - 0
     - 1,238 / 20,715
     - 0
     - 1,190 / 22,038
   * - slew, capacitance and fanout repair
     - 607 / 5,269
     - 1,142 / 9,415
     - 655 / 5,405
     - 1,133 / 9,304
   * - repeaters of the long spans
     - 0
     - 0
     - 628 / 4,968
     - 628 / 4,968
   * - setup repair, new cells
     - 757 / 5,458
     - 1,083 / 7,969
     - 93 / 922
     - 138 / 1,250
   * - resizing by repair
     - 1,098 / -820
     - 991 / -2,143
     - 789 / -1,769
     - 1,066 / -2,134
   * - hold buffers
     - 23 / 281
     - 1,304 / 15,402
     - 16 / 232
     - 1,580 / 18,481
   * - antenna diodes
     - 0
     - 6 / 33
     - 0
     - 2 / 11
   * - total
     - 43,345 / 757,777 (51.83%)
     - 46,254 / 795,174 (52.92%)
     - 44,570 / 767,758 (52.12%)
     - 47,820 / 811,636 (53.40%)

Cells are given as count / area. The synthesized netlist's own buffers (about 26,000 um2) do not appear, because timing-driven global placement takes them out and buffers again; its buffers are the second row. Flops are 53% of the cell area and are the smallest scan flop of the kit (sg13g2_sdfrbpq_1, 63.5 um2) but for 95 of drive 2. The tie cells were read here as holding the reset pins of flops at up to 8 pins each. In fact each held one pin, almost all of them the SRAMs' constant BIST, mask and delay pins, and release 1.2 shares them (Design-rule limits, long wires and the shared tie cells).

Of the 10,000 um2 that placement gained since freeze, the repeaters of the long spans took 5,000, timing-driven placement's buffers 7,200 and the RTL fixes 2,900 of logic, while setup repair at placement added 4,500 less. The final layout gained 16,500 um2, the same three and 3,100 of hold buffers.

Margins against sign-off
------------------------

The release 1.0 logs give the flow's timing at each stage beside sign-off's on the same layout. Worst slack in ns:

.. list-table::
   :header-rows: 1

   * - stage, timer
     - setup, func, slow
     - hold, fast
   * - global route after repair, flow estimate
     - +0.774
     - +0.100
   * - routed, flow extraction
     - +0.766
     - +0.072
   * - routed, sign-off parasitics read by the ECO
     - +0.700
     - +0.074
   * - after the ECO, flow with sign-off parasitics
     - +0.766
     - +0.107
   * - after the ECO, sign-off run
     - +0.701
     - +0.103

The hold margin of 0.1 ns at global route lost 28 ps to detailed routing, and the ECO's 0.05 ns with sign-off parasitics came within 4 ps of the sign-off run. The hold margins are larger than these differences, so run C below halved them at the tree and at global route. The setup margins of 0.05 ns are spent on no path, since every stage ends with at least 0.26 ns of setup slack at the slow corner in ``func``. The 500 um wire limit sets the repeaters of the bus plan and was kept.

Attempts
--------

Each attempt was judged at placement or global route against release 1.0. Figures are the flow's own, slow corner, on commit 4491db5 with the change named.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed area, utilization
     - placed setup slack, flow constraints
     - outcome
   * - release 1.0
     - none
     - 767,758 um2, 52.12%
     - +0.086 ns
     -
   * - A
     - synthesis with the area goal
     - 766,586 um2, 52.09%
     - +0.341 ns
     - 1,200 um2 less, taken into D
   * - B
     - timing-driven placement leaves the netlist alone (keep_resize_below_overflow 0)
     - 765,891 um2, 52.07%
     - -0.368 ns
     - placement repair buffered 3,960 nets for slew and fanout instead; dropped
   * - C
     - hold margin 0.05 ns at the tree and at global route
     - as release 1.0
     - as release 1.0
     - 1,321 hold buffers of 15,901 um2 at global route against 1,293 of 16,360; the ECO adds what the routes need either way; dropped
   * - D
     - A, and spare slack at placement given back by downsizing, keeping 0.3 ns of setup margin
     - 763,411 um2, 51.99%
     - +0.442 ns
     - taken: placed under 52.0%

The margin of 0.3 ns kept by D's downsizing is the setup slack that the tree and the routes took from the placed design of release 1.0 (+1.0 ns placed in ``func`` against +0.70 at sign-off).

Run D through the ECO
---------------------

Run D was taken through the tree, routing, the routed layout's parasitics, the ECO and the GDS with the redrawn fill. The sign-off command then ran every check but drc and mutants on it (``signoff run --only``, 8 cores, 43 minutes), with the project's clock and latency checks. Its final layout holds 807,375 um2 of cells, 53.28%. The run ended::

    SIGNOFF PARTIAL yildun (not signed off): 25 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults; not run: mutants, drc, record

slack, clocks, electrical, equiv, rtl, gatesim (22 of 22), lvs (27 of 27), power and ir passed, and routing failed only on top_layer, the fault of the check that is listed. The lock is not applicable in a scratch folder, and is compared by every landing's test. drc was left out for its 90 minutes, and mutants because the RTL and bench are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run D
   * - placed utilization
     - 52.12%
     - 51.99%
   * - final utilization
     - 53.40%
     - 53.28%
   * - setup slack func, slow (ns)
     - +0.701
     - +0.365
   * - setup slack shift, fast (ns)
     - +0.206
     - +0.174
   * - hold slack, fast (ns)
     - +0.103
     - +0.110
   * - core_clk insertion from the port, slow (ns)
     - 2.779
     - 2.745
   * - core_clk skew, slow, func and shift (ns)
     - 0.425, 0.425
     - 0.304, 0.440
   * - repeaters of the long spans
     - 628
     - 684
   * - latencies on the final netlist, workload and brackets runs (cycles)
     - 4 and 8
     - 4 and 8
   * - power of the workload, typical (mW)
     - 28.0
     - 27.5

What limits the final layout
----------------------------

The whole run of release 1.1 (commit 82ad5d8, record "Whole run at 82ad5d8") rebuilt the same layouts from a clean checkout, with the same cell count and area at placement and in the final layout as run D, and its sign-off slack, tree and power equal run D's above. ``make check-utilization-final`` failed there at 53.28%, and ``make check-utilization`` passed at 51.99%.

The final layout needs 47,900 um2 less than release 1.0 to reach 52.0%, and run D gives back 4,300. The classes that the tree, repair and hold add after placement (clock tree 22,000, hold buffers 17,500 to 18,500, repair 10,000) come to 50,000 um2 on their own, and the placed design would have to leave that much room below 52%. The flops (428,000 um2), the tie cells that the fanout limit sets, and the clock tree that the skew and insertion limits need are not reduced by a flow margin. The final utilization stays open with run D's figure.

Release 1.2 found a fifth attempt that these did not. One tie cell a constant SRAM pin had taken 10,567 um2, and sharing a tie among up to eight neighbouring pins brought the class to 2,968 um2. With the new data slew limit and a clock tree built to a 0.15 ns aim, the placed design holds 51.82% and the final layout 52.91% (Design-rule limits, long wires and the shared tie cells). The tree, hold buffers and repair after placement still add 37,380 um2, and the final layout stays over 52.0%.

``make hold-by-sink`` follows each chain of hold buffers to the pin where it ends. On run D's final layout, 1,475 hold cells of 17,542 um2:

.. list-table::
   :header-rows: 1

   * - end of the chain
     - cells
     - um2
   * - SRAM data and bit-mask inputs (A_DIN, A_BM)
     - 640
     - 8,651
   * - SRAM address and controls
     - 89
     - 928
   * - scan data of the next flop in the chain (SCD)
     - 401
     - 3,618
   * - flop data (D)
     - 144
     - 1,555
   * - other logic, and scan enable
     - 200
     - 2,791

More than half of the hold area sits at the SRAM inputs, whose hold time at the fast corner is 0.41 ns on data and bit mask and 0.34 ns on address and controls (the kit's Liberty at 1.32 V, -55 C), against a clock-to-output of about 0.15 ns from the launching flops. An SRAM clock made earlier than its registers' would need that much less delay, but the SRAM clock pins count in the 0.7 ns skew limit, and the slow corner's 0.30 ns of skew in ``func`` and 0.44 ns in ``shift`` leave 0.26 ns. Insertion at the fast corner is 0.43 of the slow corner's (1.183 against 2.779 ns in release 1.0), so that room gives about 0.11 ns at the fast corner, a third of what the SRAM inputs ask. Of the tree's 1,312 cells and 22,168 um2 in run D, 954 are buffers of drive 4, 212 of drive 8, 91 of drive 2 and 55 of drive 16 (the hand-placed trunk, h-tree and balancing buffers among them); with 6,700 flops and the kit's fanout limit of 8 the leaf level alone needs about 850 buffers.
