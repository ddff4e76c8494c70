Whole run at 82ad5d8 (release 1.1)
===================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 82ad5d8 with an empty build folder, on 8 threads, then ``make handoff`` in the same checkout. The run carries every change since release 1.0 (commit ff32a1e): synthesis with the area goal, downsizing at placement that keeps 0.3 ns of setup slack, the fill drawn as whole rectangles that keep the fill space, and the kit's extra DRC rules in the sign-off run. RTL, bench, constraints, outline and limits are those of release 1.0. The flow to the GDS took 16 minutes, the sign-off run 111 minutes (the DRC check alone 6,636 s), the project's checks 13 minutes and the hand-off 2 minutes.

The placed and final layouts are the same as those of run D of the area record: the flow is pinned to 8 threads, and the two runs give the same cell count and area at every stage.

Verdict
-------

::

    SIGNOFF OPEN yildun (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  routing      5 of 6 items passed, 1437 s
            fail top_layer: 38 nets above Metal5: core_clk on TopMetal2 at 503.000 105.000 um, irq on TopMetal2 at 1888.000 2465.000 um, rst_n on TopMetal2 at 726.000 105.000 um, rx_clk on TopMetal2 at 105.000 1540.000 um, rx_data[0] on TopMetal2 at 105.000 805.000 um and 33 more [open: tool: ...]
    PASS  drc          3 of 3 items passed, 6636 s
            note: not counted: 680 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Every other check passed, among them lock, slack, clocks, electrical, sdc, crossings, equiv, rtl, gatesim (22 of 22), bench, coverage, mutants, power, ir, drc with the whole deck (863 rules and density, 0 markers), lvs (27 of 27) and goals. ``record`` is not applicable because the run wrote runs/signoff.csv, which is the only file that the checkout held changed at the end.

The routing item is the same as in release 1.0. The 38 nets that the check counts are the signal ports on their bond pads in TopMetal2, the routed wire length on TopMetal1 and TopMetal2 is 0.0 um, and ``make check-signal-layers`` passed on this run's layout (47,859 routed signal nets, 0 with wires above Metal5). The check was tried again with ``signoff run --only routing`` before this run, with the same result.

The project's checks
--------------------

``make -k checks`` ran after the verdict, every check even after one failed, and ``make signoff`` then failed for check-utilization-final alone.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-scan
     - pass, chains of 1,755, 1,724, 1,685 and 1,573 shift cycles, alternating and random bits
   * - check-xstate
     - pass
   * - check-latency, on the RTL
     - pass, 4 and 8 cycles on every access
   * - check-latency-netlist, on the final netlist
     - pass, 4 and 8 cycles on every access
   * - check-clock-tree
     - pass, core_clk insertion from the port 2.745 ns slow, 1.770 typical, 1.200 fast; skew 0.304, 0.213, 0.148 ns; scan_clk 2.881 ns and 0.440 ns skew at the slow corner
   * - check-utilization
     - pass, 51.99% at placement (limit 52.0%)
   * - check-utilization-final
     - fail, 53.28% in the final layout (limit 52.0%, listed as utilization_final)
   * - check-em
     - pass, worst 14.9% of the LEF limit, a Metal1 rail
   * - check-signal-layers
     - pass, no routed signal wire above Metal5
   * - check-lanes
     - pass, the sign-off bench's runs at 16, 20 and 24 lanes

Each check's own failing case failed as required in the same run.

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
     - +0.365
     - u_doppler.u_cordic.iteration[1]
     - u_doppler.u_cordic.y[21]
   * - func, slow, setup
     - +0.437
     - u_interpolator.diff_q[11]
     - u_interpolator.high_q[24]
   * - func, slow, setup
     - +0.444
     - u_doppler.u_cordic.iteration[2]
     - u_doppler.u_cordic.z[17]
   * - func, fast, hold
     - +0.110
     - u_correlator.table_wdata[4]
     - u_correlator.u_tt.u_mem (SRAM data pin)
   * - func, fast, hold
     - +0.111
     - u_correlator.table_address[7]
     - u_correlator.u_tt.u_mem (SRAM address pin)
   * - func, fast, hold
     - +0.112
     - u_correlator.table_wdata[5]
     - u_correlator.u_tt.u_mem (SRAM data pin)
   * - shift, fast, setup
     - +0.174
     - scan_en (port)
     - u_spi_slave.spi_miso (falling edge)
   * - shift, slow, setup
     - +9.880
     - u_doppler.es_wr_mask[14]
     - tx_data[3] (port)
   * - shift, slow, setup
     - +10.760
     - u_tx_port.captured[7]
     - tx_data[1] (port)
   * - shift, fast, hold
     - +0.110
     - u_correlator.table_wdata[4]
     - u_correlator.u_tt.u_mem
   * - shift, fast, hold
     - +0.111
     - u_correlator.table_address[7]
     - u_correlator.u_tt.u_mem
   * - shift, fast, hold
     - +0.112
     - u_correlator.table_wdata[5]
     - u_correlator.u_tt.u_mem

Downsizing at placement spent setup slack where the flow's timing had more than 0.3 ns of it, so the worst setup path in ``func`` moved from the interpolator's product (+0.701 ns in release 1.0) to the Doppler CORDIC's iteration count (+0.365 ns). The shift setup path from scan_en to spi_miso is the same path as in release 1.0, 32 ps tighter. The worst hold paths end at the inputs of the training table u_tt. In release 1.0 they ended at the tap state u_ts, a sample-buffer register and u_tt.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, ff32a1e
     - release 1.1, 82ad5d8
   * - verdict
     - SIGNOFF OPEN, 28 passed, routing open
     - SIGNOFF OPEN, 28 passed, routing open
   * - DRC rules run
     - main and density
     - the whole deck, extra rules included
   * - DRC markers outside the kit's cells
     - none
     - none
   * - setup slack, func, slow (ns)
     - +0.701
     - +0.365
   * - setup slack over both modes (ns)
     - +0.206 (shift, fast)
     - +0.174 (shift, fast)
   * - hold slack over both modes (ns)
     - +0.103
     - +0.110
   * - synthesized cells, registers
     - 37,965, 6,736
     - 37,976, 6,736
   * - placed cell area, utilization
     - 767,758 um2, 52.12%
     - 763,411 um2, 51.99%
   * - final cell area, utilization
     - 811,636 um2, 53.40%
     - 807,375 um2, 53.28%
   * - repeaters of the long spans
     - 628
     - 684
   * - hold buffers in the final layout
     - 1,580 cells, 18,481 um2
     - 1,475 cells, 17,542 um2
   * - wire length
     - 2.468 m
     - 2.520 m
   * - core_clk insertion from the port, slow (ns)
     - 2.779
     - 2.745
   * - core_clk skew, slow, func and shift (ns)
     - 0.425, 0.425
     - 0.304, 0.440
   * - power on the workload, typical corner
     - 28.0 mW
     - 27.5 mW
   * - static IR drop
     - 0.19% (2.34 mV)
     - 0.20% (2.37 mV)
   * - worst DC current, share of the LEF limit
     - 13.5%
     - 14.9%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - lines and branches covered
     - 98.8%, 97.2%
     - 98.8%, 97.2%
   * - LVS
     - clean, 27 of 27
     - clean, 27 of 27
   * - hand-off slack read back against sign-off
     - within 0.1 ps
     - within 0.1 ps

The area that the flow gives back at placement (4,300 um2) keeps the placed design under 52.0%. The final layout stays over it, since the clock tree, hold buffers and repair after placement add 44,000 um2 (area record, What limits the final layout).

Notes of the run
----------------

The sign-off command's notes are those of release 1.0 but for the DRC deck, which now runs the extra rules. Among them, the rtl check's register mapping rests on 20,000 random cycles for 97 of its 22,297 compare points (the Doppler datapath's shared multiplier products, 95 in release 1.0), so it is not a full proof there. Equivalence and register mapping are compared with scan_en and test_mode at 0. The command records a clock_skew_ns figure of 0.735 ns (0.911 ns in release 1.0) and judges no limit on it. That figure was not broken down here. The skew limit of the specification is held by check-clock-tree, which measures the spread of the latest clock arrivals over every register and SRAM clock pin. ``make bus-plan`` on this build found one reach of the long buses over the flow's 500 um repeater length, 506 um in the write span of the lane results, between two cells that timing repair inserted at global placement, and that span now runs 3,227 um of Metal5 over SRAMs (398 um in release 1.0). Its slack is +3.549 ns and its worst slew 1.220 ns. Coupling into the SRAMs from it was not analysed (Yildun-CE bus plan, Lane results).

Hand-off
--------

``make handoff`` wrote the GDS, the LEF abstract, the netlist, Liberty and SPEF at the three corners and the two modes' SDC, and read each back. The read-back slack equals the sign-off run's in every mode and corner to 0.1 ps. The damaged copies failed as planned, among them the slow corner timed with the fast corner's SPEF (setup +0.541 against +0.365 ns, hold +0.250 against +0.228 ns). The pad table and the bonding plan's 54 wires passed. The manifest marks each view "with local changes" because runs/signoff.csv had been rewritten by the run.

Not run
-------

A second draw of mutants (``--seed 2``) was not part of this run. With the same RTL and bench it caught 25 of 30 on commit f77c1e5, and stays listed. The long-gap run at a ratio of 34 is its own make target, outside the sign-off bench. ``make bus-plan``, ``make area-by-class`` and ``make layout-image`` ran on this build after the hand-off. The picture did not change.
