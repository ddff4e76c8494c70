Whole run at 76bdcbd (release 1.2)
===================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 76bdcbd with an empty build folder, on 8 threads, then ``make handoff`` in the same checkout, 22:47 to 01:11 UTC. The run carries every change since release 1.1 (commit 82ad5d8): the design-rule limits in both modes' constraints, long wires split at every repair and last in the ECO, Metal5 over the SRAMs held back in global routing, the SRAMs' constant pins on shared tie cells, the tree built to a 0.15 ns aim, the bench's resets in traffic, and three new project checks (check-scan-capture, check-data-slew, check-wire-reach). RTL, outline and limits are those of release 1.1. The flow to the GDS took 17 minutes, the sign-off run 108 minutes (the DRC check alone 6,460 s), the project's checks 18 minutes and the hand-off 2 minutes.

The synthesized netlist and every layout of the run are those of flow run rules-4 (Design-rule limits, long wires and the shared tie cells): the detailed placement and the bus plan's report came out the same.

Verdict
-------

::

    SIGNOFF OPEN yildun (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  electrical   13 of 19 items passed, 187 s
            fail slew/func/slow_1p08V_125C: 16 pins over; worst IO_BOND_u_pad_tx_data_11.u_pad/pad 2.812 ns (at most 0.85), IO_BOND_u_pad_tx_data_6.u_pad/pad 2.812 ns (at most 0.85) [open: tool: ...]
            fail slew/func/typ_1p20V_25C: 16 pins over; worst IO_BOND_u_pad_tx_data_6.u_pad/pad 1.834 ns (at most 0.85) [open: tool: ...]
            fail slew/func/fast_1p32V_m40C: 16 pins over; worst IO_BOND_u_pad_tx_data_6.u_pad/pad 1.298 ns (at most 0.85) [open: tool: ...]
            fail slew/shift/slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C: the same 16 pins and slews [open: tool: ...]
            note: 16 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
    OPEN  routing      5 of 6 items passed, 1470 s
            fail top_layer: 38 nets above Metal5: core_clk on TopMetal2 at 503.000 105.000 um, irq on TopMetal2 at 1888.000 2465.000 um, ... and 33 more [open: tool: ...]
    PASS  drc          3 of 3 items passed, 6460 s
            note: not counted: 680 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Every other check passed, among them lock, slack, clocks, sdc, crossings, equiv, rtl, gatesim (22 of 22), bench, coverage, mutants (28 of 30, 19 of 20 in control logic), power, ir, drc with the whole deck (0 markers), lvs (27 of 27) and goals. ``record`` is not applicable because the run wrote runs/signoff.csv, which is the only file that the checkout held changed at the end.

The electrical items are new. The constraints now hold every pin to a data transition of 0.85 ns, and the 16 bond pads of the outputs, which share each net with a pad pin that faces the 10 pF board load, are held to it too. The pad pins are listed under ``[[timing.macro_pin]]`` and not judged, but that list takes only macro and pad pins, so the bond pads cannot join it (Design-rule limits record). No other pin is over the limit in any mode or corner, and ``make check-data-slew`` stands in. The routing item is the same as in releases 1.0 and 1.1, and ``make check-signal-layers`` passed (46,917 routed signal nets, 0 with wires above Metal5).

The project's checks
--------------------

``make -k checks`` ran after the verdict, every check even after one failed, and ``make signoff`` then failed for check-utilization-final alone. Each check's own failing case failed as required in the same run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-scan
     - pass, chains of 1,754, 1,724, 1,685 and 1,574 shift cycles, alternating and random bits
   * - check-scan-capture
     - pass, 4 patterns, 25,560 captured bits compared with the netlist before scan, 1,384 masked as fed by SRAM reads (346 flops)
   * - check-xstate
     - pass
   * - check-latency, on the RTL
     - pass, 4 and 8 cycles on every access
   * - check-latency-netlist, on the final netlist
     - pass, 4 and 8 cycles on every access
   * - check-clock-tree
     - pass, core_clk insertion from the port 2.728 ns slow, 1.722 typical, 1.155 fast; skew 0.253, 0.146, 0.097 ns; scan_clk 2.735 ns and 0.260 ns skew at the slow corner; rx_clk, tx_clk and spi_sck skew at most 0.181 ns; clock slew at most 0.531 ns (limit 0.55), at the core_clk pad pin
   * - check-data-slew
     - pass, no pin inside the pad ring over 0.85 ns in either mode at any corner
   * - check-utilization
     - pass, 51.82% at placement (limit 52.0%)
   * - check-utilization-final
     - fail, 52.91% in the final layout (limit 52.0%, listed as utilization_final)
   * - check-em
     - pass, worst 26.9% of the LEF limit, a Metal1 rail at (795, 824)
   * - check-signal-layers
     - pass, no routed signal wire above Metal5
   * - check-wire-reach
     - pass, longest reach 469 um (limit 500)
   * - check-lanes
     - pass, the sign-off bench's runs at 16, 20 and 24 lanes

The worst DC current rose from 14.9% to 26.9% of the limit, 0.070 mA in a 0.26 um Metal1 rail segment beside a Via1 array, and every strap, ring segment and via array stays below 3.1%.

Worst paths
-----------

The three worst endpoints of each mode over the slow and fast corners, from the sign-off run's timing reports.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack (ns)
     - start
     - end
   * - func, slow, setup
     - +0.713
     - u_doppler.u_cordic.y[2]
     - u_doppler.u_scale_q.low_product[28]
   * - func, slow, setup
     - +0.767
     - u_interpolator.diff_q[9]
     - u_interpolator.high_q[24]
   * - func, slow, setup
     - +0.778
     - u_interpolator.diff_q[9]
     - u_interpolator.low_q[25]
   * - func, fast, hold
     - +0.087
     - u_correlator.table_enable
     - u_correlator.u_tt.u_mem/A_MEN
   * - func, fast, hold
     - +0.094
     - u_correlator.table_enable
     - u_correlator.u_tt.u_mem/A_WEN
   * - func, fast, hold
     - +0.096
     - u_sample_buffer.bank_enable[2]
     - u_sample_buffer.u_sb2.u_mem/A_MEN
   * - shift, fast, setup
     - +0.280
     - scan_en (port)
     - u_spi_slave.spi_miso/SCE (falling edge)
   * - shift, slow, setup
     - +0.783
     - scan_en (port)
     - u_spi_slave.spi_miso/SCE (falling edge)
   * - shift, slow, setup
     - +13.183
     - scan_en (port)
     - u_estimate_store.rd_data0[62]/SCE
   * - shift, fast, hold
     - +0.087
     - u_correlator.table_enable
     - u_correlator.u_tt.u_mem/A_MEN
   * - shift, fast, hold
     - +0.094
     - u_correlator.table_enable
     - u_correlator.u_tt.u_mem/A_WEN
   * - shift, fast, hold
     - +0.096
     - u_sample_buffer.bank_enable[2]
     - u_sample_buffer.u_sb2.u_mem/A_MEN

The worst setup path in ``func`` gained 0.35 ns and moved from the CORDIC's iteration count to the path from its y output into the scale stage's product. The worst hold paths end at SRAM enables (u_tt and u_sb2) at +0.087 ns, 23 ps tighter than release 1.1's, where they ended at u_tt's data and address pins. The shift setup path from scan_en to spi_miso is the same path, 106 ps looser.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, 82ad5d8
     - release 1.2, 76bdcbd
   * - verdict
     - SIGNOFF OPEN, 28 passed, routing open
     - SIGNOFF OPEN, 27 passed, routing and electrical open
   * - design rules in the constraints
     - none
     - data 0.85 ns, clock path 0.55 ns, fanout 8
   * - setup slack, func, slow (ns)
     - +0.365
     - +0.713
   * - setup slack over both modes (ns)
     - +0.174 (shift, fast)
     - +0.280 (shift, fast)
   * - hold slack over both modes (ns)
     - +0.110
     - +0.087
   * - placed cell area, utilization
     - 763,411 um2, 51.99%
     - 757,501 um2, 51.82%
   * - final cell area, utilization
     - 807,375 um2, 53.28%
     - 794,881 um2, 52.91%
   * - tie cells, placed
     - 1,456 cells, 10,567 um2
     - 409 cells, 2,968 um2
   * - timing-driven placement buffers, placed
     - 41,570 um2
     - 37,854 um2
   * - slew, capacitance and fanout repair, final
     - 10,055 um2
     - 13,046 um2
   * - setup repair, new cells, final
     - 4,541 um2
     - 10,271 um2
   * - repeaters of the long spans
     - 684 cells, 5,650 um2
     - 453 cells, 4,059 um2
   * - clock tree
     - 1,312 cells, 22,168 um2
     - 1,198 cells, 14,550 um2
   * - hold buffers in the final layout
     - 1,475 cells, 17,542 um2
     - 1,362 cells, 16,284 um2
   * - wire length
     - 2.520 m
     - 2.500 m
   * - worst slew of the long buses, slow (ns)
     - 1.220 (write span and estimate path's first span)
     - 0.738 (write span); estimate path's first span 0.541
   * - longest reach of the long buses (um)
     - 506 (write span)
     - 469 (write span)
   * - signal nets over 500 um (check-wire-reach)
     - 13, the longest 1,280 um
     - none, the longest 469 um
   * - write span's Metal5 inside SRAM outlines (um)
     - 3,227
     - 278
   * - capture bank to tap select, Metal5 inside SRAM outlines (um)
     - 83
     - 706
   * - core_clk insertion from the port, slow (ns)
     - 2.745
     - 2.728
   * - skew, slow, func and shift, check-clock-tree (ns)
     - 0.304, 0.440
     - 0.253, 0.260
   * - clock_skew_ns recorded by the sign-off command (ns)
     - 0.735
     - 0.769
   * - clock-pin slew at typical, sign-off (ps)
     - 60
     - 96
   * - capture cycle in test mode
     - not simulated
     - 25,560 bits compared, 1,384 masked
   * - power on the workload, typical corner
     - 27.5 mW
     - 26.1 mW
   * - static IR drop
     - 0.20% (2.37 mV)
     - 0.20% (2.43 mV)
   * - worst DC current, share of the LEF limit
     - 14.9%
     - 26.9%
   * - mutants, default draw, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - mutants, second draw
     - 25 of 30 (f77c1e5)
     - 25 of 30 (73368f6, bench with resets in traffic)
   * - lines and branches covered
     - 98.8%, 97.2%
     - 98.8%, 97.2%
   * - rtl check, compare points on random cycles
     - 97 of 22,297
     - 96 of 22,297
   * - LVS
     - clean, 27 of 27
     - clean, 27 of 27
   * - hand-off slack read back against sign-off
     - within 0.1 ps
     - within 0.1 ps (0.0 in every mode and corner)

Area, repeater and tree figures are from ``make area-by-class`` and ``make hold-by-sink`` on this build, the bus figures from ``make bus-plan``, and the reach of release 1.1 from check-wire-reach's script run on that release's layout. The clock_skew_ns figure counts each register at the edge it acts on, so it sets the falling-edge flop spi_miso (3.082 ns) against a rising-edge register (2.313 ns). On the rising edge the two stand 0.079 ns apart, and the rest is the input pad, which passes a falling edge 0.70 ns slower than a rising one at the slow corner (Yildun-CE plan, Clock tree).

Notes of the run
----------------

The sign-off command's notes are those of release 1.1. Among them, the rtl check's register mapping rests on 20,000 random cycles for 96 of its 22,297 compare points (31 of the Doppler datapath's shared multiplier products and 65 of the interpolator's product registers), so it is not a full proof there. Equivalence and register mapping are compared with scan_en and test_mode at 0. The capture check now simulates the test-mode capture against the netlist before scan, which shares that limitation, since both netlists come from the same synthesis. The span from the capture bank to the tap select runs 706 um of Metal5 inside SRAM outlines, its longest run 145 um, against 83 um in release 1.1, and coupling from Metal5 into the SRAM arrays was not analysed for any span (Yildun-CE bus plan).

Hand-off
--------

``make handoff`` wrote the GDS, the LEF abstract, the netlist, Liberty and SPEF at the three corners and the two modes' SDC, now with the design-rule limits, and read each back. The read-back slack equals the sign-off run's in every mode and corner to 0.0 ps. The damaged copies failed as planned. The pad table and the bonding plan's 54 wires passed. The manifest marks each view "with local changes" because runs/signoff.csv had been rewritten by the run.

Not run
-------

The second draw of mutants (``--seed 2``) was not part of this run. On commit 73368f6, with the release's RTL and bench, it caught 25 of 30 and stays listed (mutant record). The long-gap run at a ratio of 34 is its own make target, outside the sign-off bench. ``make bus-plan``, ``make area-by-class``, ``make hold-by-sink`` and ``make layout-image`` ran on this build after the hand-off.
