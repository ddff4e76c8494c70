The queue_overflow change in metal
==================================

Release 2.1.1 adds IRQ_STATUS and IRQ_ENABLE bit 6 (queue_overflow) and sets ID's revision byte to 0x02 as a metal-only change on release 2.1's final database, made by ``make metal-eco`` (flow/metal_eco.tcl, flow/route_held.tcl, flow/metal_final.tcl). The delta is eco/metal_delta.tcl, derived in the plan's section The metal change. Every figure below is from the release run at commit 929c93a unless another run is named.

Nets read
---------

``scripts/eco_anchors.py`` found each net that the delta reads by its function in release 2.1's final netlist and proved it over every value of the registers that its cone reads.

.. list-table::
   :header-rows: 1

   * - net of the delta
     - function
     - found
   * - irq_status_write_n
     - not (write valid and write address 3)
     - _24195_, the complement, 7 loads
   * - irq_enable_write
     - write valid and write address 4, the enable of u_cg_irq_enable
     - _01805_
   * - queue_push_n
     - not (seq_valid and a count other than 8)
     - _00985_, the complement
   * - read_high_zero_n
     - read address bits 3 to 6 not all zero
     - _22540_

No anchor was found only in the other polarity, so no inverter was added for one. The register outputs (seq_valid, wr_data[6], read address bits 0 to 2), the old next states of irq and of reply bit 6, and the reset of irq_status[0] are taken by name.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - cluster
   * - lost sequence, IRQ_STATUS bit 6, irq's OR
     - nand2 x2, inv, o21ai, a21oi, mux2, flop
     - spare21, at (1,505, 1,053)
   * - IRQ_ENABLE bit 6 and most of the read term
     - mux2, xor2, nor2, nand2, inv x2, a21oi, flop
     - spare17, at (1,740, 822)
   * - irq's inverter and one xor2 of the read term
     - inv, xor2
     - spare22, at (1,977, 1,054)
   * - repeater on queue_push_n
     - buf_4
     - spare25, at (1,285, 1,287)

Each gate took the nearest free spare of its kind to the mean place of what it connects to, from 127 to 273 um away. queue_push_n's driver in the tracker lies 568 um from the lost-sequence gate, so the script put the spare buf_4 of cluster spare25 between them, 454 um from the driver and under 500 um from the gate. No register that the change feeds had less than 0.05 ns of hold slack on the placement's estimate (0.266 ns at the least, at the IRQ_STATUS bit 6 flop), so no delay cell was used. The revision bits 0 and 1 moved their loads to the other tie cell of their pairs.

Nets and routing
----------------

The change altered 45 nets: 16 new ones, the nets that gain or lose a pin (the two flops' scan links, the nets read, the reset, the two old next states, the four revision nets) and 13 cluster tie nets. The held routing's first pass left two markers in cluster spare17, a Metal1 spacing between the enable flop's output and wr_data[6] and a short against the held net u_regfile.pend_symbol[2][1], which passes over the flop's output pin on Metal2. The second pass released that net and routed 46 nets with no marker and no antenna violation. Every other line of the base's DEF stayed as it was (``splice_nets.py``). ``make metal-report`` lists each changed net with its length by layer before and after, and finds no cell added, removed, moved or resized and no wire on TopMetal1 or TopMetal2 changed. The changed nets carry 7,085 um of wire after the change. The longest are the new east-west runs between clusters spare21, spare17 and spare22, about 460 um on Metal3 and Metal4, and the old irq next-state net (net8191), which loses its 192 um run on Metal5 and routes on Metal2 to Metal4.

What was tried and did not route
--------------------------------

- Abutted spare gates. On a development layout whose clusters abutted their cells, the router left a Metal1 spacing marker between a connected nand2 pin and the tied pins of its neighbour in every trial (seeds 0 and 7, wires off the tracks, the router's mending step). One free site after each cell moved the marker beside a tied o21ai. Two free sites removed it, and the base was laid out so.
- Metal3 alone for the long east-west runs. A 460 um run into one inverter input broke the cumulative antenna ratio of 200 on Metal3 (279). The router's metal bridges cured it without a cell.

Timing
------

The metal level's sign-off timed the change's layout at the slow, typical and fast corners in both modes on its own extraction and passed all 36 slack items: worst setup slack +0.332 ns and worst hold slack +0.049 ns, against +0.332 ns and +0.051 ns on release 2.1. Neither worst path runs through a changed net. The change's own report of every path through a changed net (build/flow/13_metal_eco.paths.txt) named no scene in this run, so it gives the first scene's figures alone: setup slack 2.483 ns at the least (into reply bit 6) and hold slack 0.157 ns (from the IRQ_STATUS bit 6 flop). The report names each scene from commit 79d48d3 on, after the run.

Masks
-----

``make metal-masks`` compared release 2.1's GDS with release 2.1.1's layer by layer and found 9 masks changed, each with its reason in eco/masks.txt: Metal1 to Metal4 and Via1 to Via3 for the new wires, vias and the fill where they run, and Metal5 and Via4, where the old irq next-state net lost its 192 um run and its two vias. Activ, GatPoly, Cont, the wells and implants, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged. A copy of the change's GDS with one inverter moved by one site failed the comparison on Activ, as required.

After the release: the slew miss
--------------------------------

The release run found 5 pins of the change over the 0.85 ns data slew limit at the slow corner: spare21_a21oi_1_0/Y and spare22_inv_1_0/A at 1.20 ns, where a size-1 a21oi drives the irq next-state net 460 um along Metal3, and the IRQ_ENABLE write strobe's driver, u_cg_irq_enable's GATE pin and spare17_mux2_1_0/S at 1.01 ns, once the strobe gained its 240 um branch. The script's only guard had been the 500 um wire reach. On the placement's estimate the same pins read 1.08 and 0.82 ns.

Commit 95eb77f puts a spare buf_4 before each new load whose slew on that estimate exceeds 0.65 ns. A development run on release 2.1's final database (the release run's, copied) buffered 5 loads and routed 53 nets in two passes with no marker. ``signoff run --only parasitics,electrical,equiv,frozen,slack`` on it passed equiv, frozen (53 nets rerouted, no cell changed) and slack (+0.332 ns, hold +0.049 ns), but still found 21 pins over at the slow corner: the buffer that halved the reach stood in the cluster beside the load, so the weak driver still drove the long wire (spare22_buf_4_0/A at 1.22 ns, spare17_buf_4_0/A at 1.06 ns). The script then took the free buffer nearest the driver (3f96708), and finally the slowest load first, so that it gets the nearest one.

The same partial sign-off on a development run of that last form (53 nets, two routing passes, no marker) passed equiv, frozen and slack (+0.332 ns, hold +0.049 ns) and found 19 pins over at the slow corner, 3 of them the change's. The irq next-state net is cured: its buffer stands in the driver's own cluster. The IRQ_ENABLE write strobe is not (spare17_buf_4_0/A, u_cg_irq_enable's GATE and its driver _26751_ at 1.06 ns), because no cluster holds a free buffer nearer its driver than the 240 um branch's far end. It needs the strobe taken from a stronger point, or a second buffer, and it stays open with its pending rows. None of these runs is a whole sign-off.
