Scan capture timing
===================

In the capture cycle test_mode is 1 and scan_en is 0. The core_clk pad then clocks the rx, tx and spi domains through their clock muxes, so every functional crossing (rx FIFO pointers and words, output-buffer hand-over toggles, SPI toggles and request registers) becomes a path on scan_clk. The shift constraints held scan_en at 1, which blocked every functional D input, so none of these paths was timed in any mode.

Cause and fix
-------------

The shift constraints now leave scan_en to the tester, as an input on scan_clk with the same budget as the other test inputs (0 ns min, 20 ns max). The mode then times the shift paths, the capture paths and scan_en itself at every corner.

Timed on the routed layout of route-12-resetmux (sign-off parasitics, ``signoff run --only slack``, out folder slack_before), the capture crossings already met hold, because in test mode the rx, tx and spi trees hang on the core_clk quadrant taps and arrive within 0.6 ns of the core registers. Every new miss was on scan_en. Its hold missed at 1,026 to 1,731 scan-enable pins, since the tester may change it at the clock edge and it reached the flops before the 3 ns clock tree did. Its setup missed at the one falling-edge flop, spi_miso, which captures 20 ns after the rising edge, exactly when the latest scan_en change arrives::

    fail setup/shift/slow_1p08V_125C: -0.63665 ns (at least 0), scan_en to u_spi_slave.spi_miso$_DFF_NN0_/SCE; 1 of 20826 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.70198 ns (at least 0), scan_en to u_regfile.pend_w0[2][10]$_DFFE_PN0P_/SCE; 1732 of 20826 endpoints miss

The flow reads the same constraints in its shift scenes, so the tree stage's repair now sees these paths. Setup repair gave the scan-enable pin of spi_miso its own branch of four inverters from the pad output, 0.30 ns at the slow corner where the tree had taken 1.63 ns, and hold repair delayed the rest of the scan_en tree. The hold buffers at the tree stage were 731 against 730 before, and the routed cell area grew by 0.003 mm2. The capture crossings needed no change, so the rx, tx and spi trees were not rebalanced.

Worst capture crossing in hold, shift mode, at each corner (sign-off parasitics):

.. list-table::
   :header-rows: 1

   * - corner
     - before (route-12-resetmux)
     - after (eco-12-capture)
   * - fast
     - +0.136 ns, rx_fifo wr_gray[3] to u_wr_gray_sync.stage1[3]
     - +0.135 ns, tx_port g_half[0] return toggle to its stage1
   * - typical
     - +0.216 ns, spi_slave write_toggle to u_write_sync.stage1
     - +0.220 ns, spi_slave write_data[1] to regfile pend_ratio[4][1]
   * - slow
     - +0.322 ns, spi_slave write_toggle to u_write_sync.stage1
     - +0.331 ns, spi_slave write_data[1] to regfile pend_ratio[4][1]

Shift mode as a whole:

.. list-table::
   :header-rows: 1

   * - figure
     - before (route-12-resetmux)
     - after (eco-12-capture)
   * - setup slack, slow / typical / fast (ns)
     - -0.637 / -0.356 / -0.231 (scan_en to spi_miso)
     - +0.800 / +0.494 / +0.303 (scan_en to spi_miso)
   * - hold slack, slow / typical / fast (ns)
     - -1.435 / -0.973 / -0.702 (scan_en)
     - +0.238 / +0.146 / +0.092
   * - scan_en hold, fast (ns)
     - -0.702, 1,731 pins missing
     - +0.256
   * - sign-off timing checks
     - slack fails in shift at every corner
     - slack, clocks, sdc, constrained, exceptions, electrical and crossings pass (out folder timing_after)

Setup slack over both modes is now set by scan_en into spi_miso at the fast corner (+0.303 ns), no longer by the functional +1.013 ns, so the sign-off record's setup figure moves with this run.

Not checked
-----------

The whole sign-off run, the gate-level bench and the scan shift simulation were not run on eco-12-capture. No simulation drives a capture cycle: the shift simulation holds scan_en at 1 throughout. The sign-off crossing check takes scan_en as 0 and does not search the chains.
