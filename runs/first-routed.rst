First routed layouts
====================

The 16-lane trial on the 1,750 um core did not route. Global routing left 37,304 tracks of overflow, mostly on Metal2 (35% used), and the tightest spot was 421% of capacity in the channel between the estimate-store SRAMs under the north pads::

    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 421% near (1108.8, 1684.8) um.
    Metal2          277409         97340           35.09%

The cause was area, not the router's settings: placement sat at 60.2% of the core against the planned 52%. The lane count went to 12 (the count nearest the cell estimate) and the core to 1,848 um, which brought placement to 52.0%. The next global route left 469 tracks of overflow (Metal2 at 20%), which detailed routing cleared with no violation.

The first sign-off run on that layout found three faults that the flow had not shown:

- The hand-placed clock trunk and tap buffers shared their names with their output nets, which a netlist reader refuses. Each net now carries its own name.
- The crossing check saw rst_n reach about 6,000 registers directly. Synthesis had merged the reset synchronizer's test bypass with the released reset, since the released reset is low whenever rst_n is. The bypass is now a kit mux cell, and the check passes.
- One hold path, from the tracker's mask register into an SRAM mask pin, missed by 5 ps at the fast corner. The ECO stage, run on the sign-off parasitics, added 215 delay buffers and rerouted 470 nets.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup slack, slow corner (ns)
     - +0.415 (route-12)
     - +0.760 (eco-12)
   * - hold slack, fast corner (ns)
     - -0.005 (sign-off of route-12-resetmux)
     - +0.104 (ECO's own timing)
   * - crossings
     - 13,106 unlisted
     - every crossing listed and its structure checked
   * - router violations
     - 0
     - 0

The kit's extra DRC rules were still running after 40 minutes on the first GDS and were then left out of the project's runs; one of their decks had finished clean.
