Whole run at ff32a1e
====================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ff32a1e with an empty build folder, on 8 threads: synthesis, the flow to routing, the routed layout's parasitics, the ECO, the GDS with seal ring and fill, the whole sign-off run in ``func`` and ``shift`` at the slow, typical and fast corners, and the project's checks. It carries every change since the whole run at 78a5db5: the three interface fixes, the tracker's rotation after a gap, the capture cycle timed in ``shift``, the flow's extraction without the port nets, the estimate path's placement region and repeaters, and the bench's new runs. The flow took 15 minutes and the sign-off run 47.

Verdict
-------

::

    SIGNOFF OPEN yildun (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  routing      5 of 6 items passed, 1263 s
            fail top_layer: 38 nets above Metal5: core_clk on TopMetal2 at 503.000 105.000 um, irq on TopMetal2 at 1888.000 2465.000 um, rst_n on TopMetal2 at 726.000 105.000 um, rx_clk on TopMetal2 at 105.000 1540.000 um, rx_data[0] on TopMetal2 at 105.000 805.000 um and 33 more [open: tool: ...]
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Every other check passed, among them slack, clocks, electrical, sdc, crossings, equiv, rtl, gatesim (22 of 22), bench, coverage, mutants, power, ir, drc, lvs (27 of 27) and goals. ``record`` is not applicable because the run wrote runs/signoff.csv.

routing:top_layer
-----------------

The check counts 38 nets above Metal5. The layout the check read (signoff/yildun/routing/shapes.tsv) holds 42 ports, each a 70 by 70 um TopMetal2 box on a bond pad, for example::

    port	core_clk	TopMetal2 468000 70000 538000 140000
    port	irq	TopMetal2 1853000 2430000 1923000 2500000
    port	tx_valid	TopMetal2 2430000 1945000 2500000 2015000

38 of them are the signal ports and 4 the supplies. None of the 48,158 signal nets' routed wires or vias lies on TopMetal1 or TopMetal2: the report's wire lengths on those layers are 0.0 um, and no ``net`` row of the shapes names a top metal. Every item that the check counts is therefore a port on a bond pad, which every pad of the kit's ring needs, and the row stays open as a fault of the check. ``make check-signal-layers`` stands in and passed: 48158 routed signal nets, 0 with wires above Metal5.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack (ns)
     - start
     - end
   * - func, slow, setup
     - +0.701
     - u_interpolator.diff_q[3]
     - u_interpolator.high_q[23]
   * - func, slow, setup
     - +0.740
     - u_doppler.u_cordic.x[2]
     - u_doppler.u_scale_i.low_product[27]
   * - func, slow, setup
     - +0.751
     - u_doppler.u_cordic.x[2]
     - u_doppler.u_scale_i.low_product[28]
   * - func, fast, hold
     - +0.103
     - u_doppler.state_wdata[28]
     - u_doppler.u_ts.u_mem (SRAM data pin)
   * - func, fast, hold
     - +0.104
     - u_sample_buffer.bank_enable[0]
     - u_sample_buffer.write_data[13]
   * - func, fast, hold
     - +0.106
     - u_correlator.table_address[4]
     - u_correlator.u_tt.u_mem (SRAM address pin)
   * - shift, slow, setup
     - +0.579
     - scan_en (port)
     - u_spi_slave.spi_miso (falling edge)
   * - shift, slow, setup
     - +10.101
     - u_doppler.es_wr_mask[27]
     - tx_data[3] (port)
   * - shift, slow, setup
     - +10.265
     - u_tx_port.captured[24]
     - tx_data[1] (port)
   * - shift, fast, hold
     - +0.103
     - u_doppler.state_wdata[28]
     - u_doppler.u_ts.u_mem
   * - shift, fast, hold
     - +0.104
     - u_sample_buffer.bank_enable[0]
     - u_sample_buffer.write_data[13]
   * - shift, fast, hold
     - +0.106
     - u_correlator.table_address[4]
     - u_correlator.u_tt.u_mem

The worst setup slack of the run, +0.206 ns, is scan_en into spi_miso at the fast corner in ``shift``, where the clock arrives earliest against the tester's latest scan_en change at 20 ns. In ``func`` the tracker's rotation after a gap moved the synthesis of the Doppler datapath, and the worst setup path at the slow corner went from +1.013 to +0.701 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 78a5db5
     - ff32a1e
   * - setup slack, func, slow corner (ns)
     - +1.013
     - +0.701
   * - setup slack over both modes (ns)
     - +1.013
     - +0.206 (shift, fast)
   * - hold slack over both modes (ns)
     - +0.098
     - +0.103
   * - synthesized cells, registers
     - 38,126, 6,732
     - 37,965, 6,736
   * - cell area after ECO, utilization of the core
     - 0.795 mm2, 52.9%
     - 0.812 mm2, 53.4%
   * - wire length
     - 2.450 m
     - 2.468 m
   * - power on the workload, typical corner
     - 27.2 mW
     - 28.0 mW
   * - static IR drop
     - 0.19% (2.31 mV)
     - 0.19% (2.34 mV)
   * - mutants, all and control
     - 25 of 30, 17 of 20
     - 28 of 30, 19 of 20
   * - lines and branches covered
     - 98.8%, 97.0%
     - 98.8%, 97.2%
   * - DRC markers, main and density rules
     - none
     - none
   * - LVS
     - clean, 27 of 27
     - clean, 27 of 27

The project's checks
--------------------

Run by the same ``make signoff`` after the verdict, and by ``make -k`` for those after the first failure:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-scan
     - pass, chains of 1,763, 1,721, 1,685 and 1,568 shift cycles, alternating and random bits
   * - check-xstate
     - pass
   * - check-latency, on the RTL
     - pass, 4 and 8 cycles on every access
   * - check-latency-netlist, on the final netlist
     - pass, 4 and 8 cycles on every access
   * - check-clock-tree
     - pass, core_clk insertion from the port 2.779 ns slow, 1.772 typical, 1.183 fast; skew 0.425, 0.245, 0.134 ns; scan_clk the same to within 0.03 ns
   * - check-utilization
     - fail, 52.12% at placement against the check's 52.0% (listed, utilization_after_freeze)
   * - check-em
     - pass, worst 13.5% of the LEF limit, a Metal1 rail
   * - check-signal-layers
     - pass, no routed signal wire above Metal5
   * - check-lanes
     - pass, the sign-off bench's eleven runs at 16, 20 and 24 lanes

The utilization check fails because the outline was fixed at RTL freeze at 51.8%, and the repeaters of the long spans and the fixes that failing checks asked for added 0.34 points since. The core cannot grow without leaving the frozen outline and the locked die area, so the miss is listed and the outline kept.

Not run
-------

The kit's extra DRC rules (``[decks] extra_rules = false``). A second draw of mutants (``--seed 2``) in this run. Run afterwards on commit f77c1e5, which has the same RTL and bench, it catches 25 of 30, one short of the bar, and stays listed with the survivors' reasons. The long-gap run at a ratio of 34 is its own make target, outside the sign-off bench.

``make handoff``, the last three checks and the picture targets ran side by side in the same checkout after the run. Their content stamps raced (one make found the synthesis stamp half written), so synthesis ran once more on unchanged inputs. No layout stage was redone, and the hand-off netlist is the sign-off run's.
