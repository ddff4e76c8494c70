Lane count at the first synthesis
=================================

The lane count was set at the first synthesis of the full RTL, to the value whose logic cells come nearest 30,000. Each count below is from one synthesis at the slow corner (tools/synth.tcl, registers kept by name), counting every cell of the netlist except buffers, tie cells and pads. The slack is synthesis's own estimate with ideal clocks, before any repair.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - logic cells
     - synthesis slack (ns)
   * - 12
     - 38,541
     - 35,678
     - -1.48
   * - 16
     - 42,590
     - 39,706
     - -1.77
   * - 20
     - 46,340
     - 42,861
     - -1.68
   * - 24
     - 50,525
     - 46,906
     - -1.61

No value comes within 5,000 of the estimate. LANES = 12 comes nearest and was taken. The Doppler tracker (about 10,800 cells with its five multipliers) and the interpolator (about 6,200) are larger than the plan assumed, and every register is a scan flop with a reset. Neither was cut nor padded to reach the estimate.

At 12 lanes an estimate takes 22 passes, or 22,528 cycles, and the least spacing of sequences grows to 3,330 symbols (1,247 + 2,048 + 2 + 32). The latency stays inside the limit of 27,456 cycles, as the bench's figure shows.

The placed area at 12 lanes, 1.776 mm2 of cells and macros, sets the core at 1,848 um square for 52% utilization, and the die at 2,570 um with the pad ring.
