Long spans of the bus plan
==========================

On the routed layout of commit 78a5db5 (route-12-base), three spans ran for far more than 500 um without a repeater. The estimate path's 128-bit span from the capture bank to the tap select reached 946 um, since the placer had put the tap select beside the output buffer, about 1,000 um from the west end of u_es0's pin edge. The tracker's write span reached 1,046 um and ran 8,934 um of Metal5 over the two estimate-store banks. The estimate path's read address reached 905 um. All three closed with more than 4 ns of slack, but with slews of 1.07 to 1.29 ns.

Tap select
----------

Each tap select bit reads A_DOUT[k] and A_DOUT[k+32] of both banks, so its best place is halfway between u_es0's A_DOUT[k] and u_es1's A_DOUT[k+32]. Global placement now holds the tap select and the cells that drive only it in a region over those points. The first region lay in the strip between u_es0's pin edge and u_ts (gp-tapselect-a) and overflowed at the strip's east end, where u_es0's read data leaves it::

    Total          2892445        343007           11.86%            10 /  2 / 846
    [INFO GRT-9011] Tightest area (1051.2, 1915.2) (1080.0, 1944.0) um: 99% of what detailed routing can fill

Moving it out of that strip (gp-tapselect-b) left 719 tracks. Below the tops of u_ts and u_ob, in the gap between them (gr-tapselect-c), it left 423, fewer than route-12-base's 469.

Repeaters
---------

The first repeater step ran repair_design with a wire limit of 500 um after global placement and inserted 1,308 buffers, most of them on 536 long wires. The placed layout showed none of them where they were needed: timing repair at detailed placement reported ``Removed 1288 buffers``, and 42 nets of the three spans were again longer than 500 um, the longest reaching 1,091 um once routed. The step now runs after timing repair at detailed placement, and its 645 repeaters are marked do-not-touch, so that the repairs of the clock tree and global route stages keep them (gr-repeaters-d). One rebuffered net of the write span is left at 505 um.

The repeaters in the strip under u_es0 brought the overflow back to 850 tracks, again at the strip's east end, where about 680 logic cells also sat. A soft placement blockage over the east 300 um of that strip, below the capture flops' band, moves that logic out and leaves 9 tracks (route-12-bus).

.. list-table::
   :header-rows: 1

   * - run
     - tap select
     - repeaters
     - overflow at global route
     - setup, slow (ns)
     - routed
   * - route-12-base
     - beside the output buffer
     - none
     - 469
     - +1.015
     - 0 violations, +0.760
   * - gp-repeaters
     - beside the output buffer
     - after global placement
     - 511
     - +0.916
     - not routed
   * - gp-tapselect-a
     - region in the strip
     - after global placement
     - 846
     - +0.959
     - not routed
   * - gp-tapselect-b
     - region past u_es0's halo
     - after global placement
     - 719
     - +0.898
     - not routed
   * - gr-tapselect-c
     - region in the gap
     - after global placement
     - 423
     - +0.953
     - 0 violations, +1.008
   * - gr-repeaters-d
     - region in the gap
     - after timing repair, kept
     - 850
     - +0.970
     - 0 violations, +0.979
   * - route-12-bus
     - region in the gap, strip blocked
     - after timing repair, kept
     - 9
     - +0.995
     - 0 violations, +0.991

Setup is the flow's own figure at global route after repair, and after routing with its own extraction. gr-tapselect-c and gr-repeaters-d were routed to see that they route, which they did with no violation, before the strip was blocked.

Result
------

The ECO of route-12-bus on its sign-off parasitics (eco-12-bus) is the layout of doc/bus_plan.rst. Every span of the three buses now reaches 505 um at most.

.. list-table::
   :header-rows: 1

   * - span
     - length, um
     - worst slew, ns
     - worst slack, ns
   * - estimate path, read address (before, after)
     - 905, 485
     - 1.068, 0.760
     - +4.446, +5.041
   * - estimate path, capture bank to tap select
     - 946, 494
     - 1.193, 0.779
     - +5.021, +5.417
   * - lane results, tracker write register to SRAM
     - 1,046, 505
     - 1.292, 1.100
     - +5.533, +5.224

Both fixed latencies stay at 4 and 8 cycles on the RTL and on the netlist of eco-12-bus. The ECO's own timing gave +0.991 ns of setup and +0.103 ns of hold, with no router violation and no antenna violation.

Sign-off's slack and electrical checks (``signoff run --only slack,electrical``) passed on eco-12-bus, with +0.995 ns of setup and +0.093 ns of hold over both modes and all corners, and every slew, capacitance and fanout limit met.

Not checked: no whole sign-off run was made on eco-12-bus, only the parasitics, slack and electrical checks. Coupling noise on the long spans was not analysed. The blockage's 300 um and the region's half density were each tried once and not varied.
