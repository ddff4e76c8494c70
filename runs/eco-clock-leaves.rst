ECO clock leaves grouped by field
=================================

Release 1.3's own sign-off failed its clocks check on one of the four new clock leaves of the ERROR_COUNT flops, at 160.49 ps of slew against 150 ps at the typical corner. Each leaf was an sg13g2_buf_2 with 8 flops, but the flops had been legalized one by one with the rest of the new logic and grouped afterwards by place, so a leaf's flops lay up to 121 um apart. The leaf buffer then drove about 75 fF, where an sg13g2_buf_2 meets the tree builder's aim of 0.15 ns at the slow corner up to about 43 fF.

The fix places each field's 8 flops as one group before the rest of the new logic, in free sites within a window that keeps their centres within 33 by 34 um, the median spread of the register file's leaves on release 1.2's layout. The leaf buffer takes the free site nearest the flops' centre and is sized by the builder's rule. The groups are then held like start cells, so that the later repair steps neither move nor resize them. The plan gives the rules (section The ERROR_COUNT change).

Figures
-------

Every figure comes from ``make eco-leaves`` on sign-off's parasitics of the layout named. "Before" is the ECO layout of the release 1.3 run at 76ab377 (final DEF md5 3398c6d4d950242d305815983131d7fe, which a second rebuild at 76ab377 matched), read with that run's ECO sign-off parasitics. "After" is the ECO layout built at 26901a5, read with the parasitics of ``signoff run signoff/yildun-eco.toml --only clocks,electrical,slack`` on it. Release 1.2's register file figures come from eco/leaves.tcl on the release 1.2 layout rebuilt in the release 1.3 run, with that run's frozen sign-off parasitics. Slew is the worst at the leaf's clock pins in ``func`` mode, and insertion is the arrival of core_clk at them from the port at the slow corner.

.. list-table::
   :header-rows: 1

   * - leaf
     - cell
     - spread (um)
     - slew slow / typical / fast (ns)
     - insertion at slow (ns)
   * - before, eco_clknet_leaf_0
     - sg13g2_buf_2
     - 45.6 x 26.5
     - 0.154 / 0.099 / 0.065
     - 2.719 to 2.721
   * - before, eco_clknet_leaf_1
     - sg13g2_buf_2
     - 68.9 x 79.4
     - 0.180 / 0.114 / 0.073
     - 2.716 to 2.719
   * - before, eco_clknet_leaf_2
     - sg13g2_buf_2
     - 63.1 x 64.3
     - 0.203 / 0.128 / 0.081
     - 2.792 to 2.794
   * - before, eco_clknet_leaf_3
     - sg13g2_buf_2
     - 66.7 x 121.0
     - 0.264 / 0.164 / 0.102
     - 2.833 to 2.842
   * - after, eco_clknet_leaf_0 (field 0)
     - sg13g2_buf_2
     - 22.6 x 26.5
     - 0.127 / 0.083 / 0.056
     - 2.717 to 2.718
   * - after, eco_clknet_leaf_1 (field 1)
     - sg13g2_buf_2
     - 26.9 x 30.2
     - 0.137 / 0.089 / 0.059
     - 2.725 to 2.726
   * - after, eco_clknet_leaf_2 (field 2)
     - sg13g2_buf_2
     - 30.7 x 26.5
     - 0.138 / 0.089 / 0.059
     - 2.675 to 2.676
   * - after, eco_clknet_leaf_3 (field 3)
     - sg13g2_buf_2
     - 31.7 x 30.2
     - 0.133 / 0.086 / 0.058
     - 2.678 to 2.679
   * - register file's 161 leaves, release 1.2
     - 153 sg13g2_buf_2, 6 _4, 2 _8
     - median 33.1 wide
     - 0.072 to 0.154 / 0.046 to 0.099 / 0.031 to 0.065
     - 2.475 to 2.700
   * - register file's leaves, before
     -
     -
     - 0.072 to 0.171 / 0.046 to 0.108 / 0.031 to 0.070
     - 2.526 to 2.769
   * - register file's leaves, after
     -
     -
     - 0.072 to 0.178 / 0.046 to 0.112 / 0.031 to 0.072
     - 2.529 to 2.763

The sg13g2_buf_2 met the aim for every group, on the placement's estimate (0.120 to 0.133 ns) and on sign-off's parasitics (0.127 to 0.138 ns). Two groups found room beside their cones. Fields 2 and 3 had to move 68 and 158 um from their flops' mean (in rings of the window's search), because the sites beside the register file are taken by the first two groups, by start cells and by the held nets' Metal1. The setup slack of the ECO nevertheless rose from +0.138 to +0.244 ns at the slow corner, and hold stayed at +0.087 ns (the same sign-off run). The goals held in ``signoff run --only frozen,goals`` on the same layout: frozen 9 of 9, 1,513 cells added (at most 1,978), 706 removed, none moved or resized, and 3,394 nets rerouted (at most 3,652).

The clocks check of that sign-off run then failed only on the two pending rows of the old leaf ("nothing fails under the pending row: remove the row"), so both rows were removed before the release run.

The timing step's new check was seen to stop once. eco/timing.tcl, run on the release 1.3 ECO's routed layout before its timing repair with that layout's sign-off parasitics, stopped with all four leaves over the aim (0.152 to 0.225 ns at slow). The step also stops when repair touches a clock net, and did so on the same input, where the old flops were not held and repair resized flops of eco_clknet_leaf_3. ``make eco-leaves`` fails on the same layout, and once on every layout with the first leaf's buffer swapped for sg13g2_buf_1.

The register file's own sinks are later in the ECO than in release 1.2
----------------------------------------------------------------------

The new sinks' insertion (2.675 to 2.726 ns) lies inside the register file's range in the same layout (2.529 to 2.763 ns), but that range itself is up to 0.199 ns later than release 1.2's. Every leaf of the south-east quadrant arrives later, by 0.054 ns at its earliest and 0.199 ns at the leaves below clknet_5_11__f_clock_tap_southeast_net, while the north-east leaves move by 0.005 ns. The wiring of the quadrant's upper tree nets is unchanged, but their capacitance is not. In the slow corner's parasitics, clknet_1_0_0_clock_tap_southeast_net grows from 62.9 to 102.7 fF, 45.3 fF of it coupling to new nets of the ECO (eco_n_690 alone 7.5 fF), and clknet_2_1_0_clock_tap_southeast_net from 59.5 to 82.3 fF. The new logic's wires were routed along those tree wires where the held nets left room. clknet_5_11__f_clock_tap_southeast_net also carries two of the new leaves, and grows from 22.6 to 38.7 fF. The leaf clknet_leaf_68_clock_tap_southeast_net, whose flops include SPI reply flops, goes from 15.2 to 26.0 fF, which is the register file's worst slew at slow (0.178 ns, 0.112 at typical).

Nothing is over a limit. core_clk's skew and insertion stay inside 0.7 and 3.5 ns, and the register file's worst slew at typical is well inside sign-off's 150 ps. The cause is written down here because the routing of a later ECO will add to it. Keeping the held clock wires a track clear of new wires in the held routing session would remove most of it. That was not tried, because it narrows the channels that the new nets need beside the register file.
