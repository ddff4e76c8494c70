core_clk insertion from the port
================================

The flow's own timing after routing and after the ECO gave core_clk an insertion of 4.71 ns at the slow corner, counted from the core_clk port, with 2.33 ns of it between the port and the output (p2c) of the input pad. Against the 3.5 ns limit that was a miss of 1.2 ns, while the project's clock check passed at 2.134 ns.

Cause
-----

The sign-off timing of the same layout shows no slow edge at the pad and no heavy load on p2c. Its first stages at the slow corner (setup report of eco-12, recovery path into u_doppler.u_blend_i)::

    Fanout       Cap      Slew     Delay      Time   Description
         2  244.0250    0.3980    0.2974    0.2974 ^ core_clk (in)
         1   66.9160    0.2127    0.1852    0.4826 ^ u_pad_core_clk.u_pad/p2c (sg13g2_IOPadIn)
         1  101.7727    0.0562    0.1985    0.6811 ^ clock_trunk_0/X (sg13g2_buf_16)

The board driver of the constraints (sg13g2_buf_4) sees 0.24 pF, the pad's own input capacitance, and gives a 0.40 ns edge. The pad then drives 67 fF on p2c in 0.19 ns, inside its table, over the 250 um of wire to the first trunk buffer, so moving that buffer against the pad would gain little.

The flow's extraction of the routed database differs on exactly one kind of net. It gives every signal port's net, which reaches its pad by abutment and its bond pad by pin shapes alone, 1.62 pF, of which 1.52 pF sits on the pad pin::

    *D_NET *28647 1.61992
    *P core_clk I
    *I *74482:pad B *D sg13g2_IOPadIn
    4 *74482:pad 1.51897

All 38 signal ports carry the same figure. Sign-off's extraction has no entry for these nets and times them on the pad's Liberty capacitance. With 1.6 pF on the port, the board driver runs past the end of its table and the pad sees a 3 ns edge, which gave the 2.33 ns.

The clock check had the opposite fault. It extracted the routed DEF itself, and that extraction kept almost none of the wire capacitance (0.016 pF on the first trunk net, where sign-off has 0.102 pF), so it read 2.134 ns where the sign-off parasitics give 3.032 ns.

Fix
---

The flow now reads its extraction without the signal ports' nets, as sign-off does, after routing and after the ECO. The clock check counts insertion from the port and also reports the part from the pad output, at every corner in both modes, and it times a routed layout only on the sign-off run's parasitics of that layout. It fails when they are missing or older than the layout, and it still fails on the case with an SRAM clock pin hung late.

.. list-table::
   :header-rows: 1

   * - figure, slow corner, func
     - before (route-12-resetmux)
     - after (eco-12-capture)
   * - flow's timing after routing, from the port
     - 4.712 ns (2.383 ns from p2c)
     - 2.848 ns (2.369 ns from p2c)
   * - clock check, own extraction
     - 2.134 ns
     - refused for a routed layout
   * - clock check on sign-off parasitics, from the port
     - 3.032 ns (2.549 ns from p2c)
     - 3.002 ns (2.518 ns from p2c)
   * - same, fast corner
     - 1.310 ns
     - 1.289 ns
   * - skew, func / shift, slow corner
     - 0.368 / 0.563 ns
     - 0.316 / 0.534 ns

No change to the pad placement, the trunk or the tree depth was needed, so none was tried. The margin to the limit is 0.5 ns at the slow corner. The largest parts are the port and pad (0.48 ns), the three-buffer trunk, bar and quadrant tap (about 1.0 ns), and the tree builder's six to seven levels below each tap.

Not checked
-----------

The before figures on sign-off parasitics come from the routed database, not from its ECO. The clock-path slew is not judged by the check, since the constraints set no clock-path limit.
