Whole run of releases 2.1 and 2.1.1 (929c93a)
=============================================

Release 2.1 is release 2.0's function laid out again with spare cell clusters and a revision byte from tie cells, and release 2.1.1 is the queue_overflow change made in metal on release 2.1's final database (`spare cells <spare-cells.rst>`__, `the metal change <metal-eco.rst>`__). Both come from one ``make signoff SIGNOFF_FLAGS=--record`` at commit 929c93a, from a clean checkout with an empty build folder and an empty HOME, on 8 threads for every layout step and ``-j 8`` for each sign-off level. That target builds release 2.1's layout, then runs the base's sign-off and checks beside the metal level's build, sign-off and checks. ``make signoff`` wrote when each part started and ended (UTC):

.. list-table::
   :header-rows: 1

   * - part
     - started
     - ended
     - time
   * - release 2.1's layout from an empty build, with sign-off's parasitics of the routed layout for its last repair, and the GDS
     - 01:56:05
     - 02:16:53
     - 1,248 s
   * - release 2.1's sign-off (``signoff run signoff/yildun.toml -j 8 --record``), its DRC check 6,243 s
     - 02:16:58
     - 04:01:12
     - 104 min
   * - release 2.1's ``make checks``
     - 04:01:12
     - 04:15:13
     - 14 min
   * - release 2.1.1's synthesis of the patched copy and the metal change (``make eco-synth metal-eco metal-gds``), beside the base's sign-off
     - 02:16:59
     - 02:35:43
     - 19 min
   * - release 2.1.1's sign-off (``signoff run signoff/yildun-metal.toml -j 8 --record``), its DRC check 6,000 s
     - 02:35:43
     - 04:15:56
     - 100 min
   * - release 2.1.1's checks (``make metal-checks``)
     - 04:15:56
     - 04:22:13
     - 6 min

Departures from the work order, each made for the session's time:

- Release 2.1 was not run alone. Its sign-off and checks ran beside the metal level's, on the same machine and build folder, and for its first 15 minutes also beside a CI check of main on a clean clone (732 s, every lane passed). No process of an earlier attempt was left when the run started.
- The base's record rows were written by this run, so no recorded rows of release 2.1 existed for it to be compared with, and the metal level was built from the layout that this run had just made rather than from a second rebuild.
- The pending rows of the metal level (the base's two tool rows under ``yildun-metal:``) were committed in c08e113 and copied into the run's checkout at 02:39, four minutes after the metal level's sign-off had started. The verdict below shows whether that run read them.

Release 2.1
-----------

::

    SIGNOFF OPEN yildun (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record
    PASS  goals        3 of 3 items passed (power_mw 15.146, at most 21.0)
    PASS  drc (6,243 s, 0 markers), lock, design, size, structure, antenna, bench (18 of 18), crossings, coverage,
          equiv, placement, grid, parasitics, slack (36 of 36), corners, constrained, clocks (16 of 16), exceptions,
          sdc, power, gatesim (24 of 24), macros, ir, rtl, lvs (27 of 27), mutants (27 of 30, 19 of 20)
    OPEN  electrical   slew of the 16 output bond pads, 2.812 ns at slow (the tool row)
    OPEN  routing      top_layer: the 38 signal ports on TopMetal2 bond pads (the tool row)
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Both open items are release 1.3.1's 'tool:' rows, tried again and found as before. Setup slack is +0.332 ns (func, slow) and +0.420 ns (shift, fast), hold +0.051 ns (fast). Power on the workload is 15.146 mW: 7.13 mW in registers, 3.72 mW in the clock network, 2.17 mW in combinational logic, 0.42 mW in the SRAMs and 1.70 mW in the pads. Static IR drop is 0.12%. The rtl check rests on 20,000 random cycles for 96 of its 22,396 compare points, the products of the tracker's shared multiplier and of the interpolator, as before. Survivors of the default draw are 1 (queue_group_last not reset), 12 (the CORDIC's x not reset), 14 (a pending gate's clock inverted) and 108 (the CORDIC's busy not reset), each with the written reason of the mutant record; survivor 101 of release 2.0 is now caught. Synthesis gave 31,852 cells, 30,416 of them logic.

``make checks`` ran every project check on release 2.1's final layout, each with its own failing case failing as required, and one check failed:

- check-utilization-final: **52.05%** of the core against 52.0% (placed 50.66%, which check-utilization passed). It stands in signoff/pending as utilization_final, with its cause in the spare cells record.
- Passed: scan shift through four chains of 1,773, 1,743, 1,705 and 1,594 shift cycles; the capture cycle with 25,872 bits compared and 1,384 masked; four-state reset; both latencies on the RTL and the final netlist; core_clk insertion 3.261 ns slow, 2.044 typical, 1.350 fast, skew 0.448 ns slow with SRAM pins, clock-path transition 0.531 ns; no data pin inside the pad ring over 0.85 ns; electromigration at most 10.6% of a limit; no signal wire above Metal5; wire reach 480 um; ``make spares``; the bench at 16, 20 and 24 lanes (estimate latency 19,719, 16,678 and 14,478 cycles); the long runs.

Release 2.1.1
-------------

::

    SIGNOFF FAIL yildun-metal (not signed off): 28 passed; failed: routing, electrical; not applicable: rebuilt, levels, faults, record
    PASS  frozen       10 of 10 items passed (cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 46)
    PASS  goals        8 of 8 items passed (power_mw 15.148 at most 21.0, the four cell counts at 0, nets_rerouted 46 at most 60)
    PASS  drc (6,000 s, 0 markers), equiv, rtl, lock, design, size, structure, bench (18 of 18), placement, crossings,
          parasitics, slack (36 of 36), corners, antenna, coverage, grid, constrained, sdc, clocks (16 of 16), exceptions,
          gatesim (24 of 24), power, macros, ir, lvs (27 of 27), mutants (27 of 30, 19 of 20)
    FAIL  electrical   slew of the 16 output bond pads, 2.812 ns at slow
    FAIL  routing      top_layer: the 38 signal ports on TopMetal2 bond pads

The routing failure is the base's 'tool:' item. The electrical failure holds the base's 'tool:' item and, at the slow corner in both modes, 5 pins of the metal change over the 0.85 ns limit, a real miss: spare22_inv_1_0/A and spare21_a21oi_1_0/Y at 1.20 ns, on the irq next-state net, which a size-1 a21oi drives 460 um along Metal3, and spare17_mux2_1_0/S, u_regfile.u_cg_irq_enable.u_icg/GATE and its driver at 1.01 ns, on the IRQ_ENABLE write strobe with its new branch. ``make check-data-slew`` on the metal layout fails on the same 5 pins. The run read signoff/pending as it started, before the rows under ``yildun-metal:`` were copied in, so they count as failures here. After the run, ``signoff run signoff/yildun-metal.toml --only routing,electrical`` in the same checkout, with the rows in place, ended "SIGNOFF PARTIAL yildun-metal: open: routing, electrical", so both are carried as open by their rows, the slow-corner rows naming the change's own 5 pins as a miss.

The equiv check proves the metal layout equal to the whole synthesized patched RTL (31,112 cells), so the hand-written delta does what the RTL patch says from any state. The frozen check finds every cell, place, pin, the clock tree and the base layers as release 2.1 has them, and the top metals with their vias unchanged. Setup slack is +0.332 ns and hold +0.049 ns, over both modes and every corner. Power on the workload is 15.148 mW. Coverage and mutants ran on the patched copy's bench; its survivors are those of release 2.1.

``make metal-checks`` ran on the metal layout. It passed ``make metal-report`` (no cell changed, no wire on TopMetal1 or TopMetal2 changed, 46 nets changed), ``make metal-masks`` (9 masks changed, each with its reason, and the copy with a moved cell failed as required), ``make spares`` (with the used spares taken, a cell of the register file now lies up to 460 um by route from the nearest free a21oi, mux2, sdfrbpq_1 and o21ai, and 452 um from a free nand2, xor2 and buf_4, inside the 500 um reach but over the 240 um of release 2.1, so a further change in that corner reaches further), the clock tree, electromigration, signal layers and wire reach. It failed check-data-slew on the 5 pins above, and check-utilization-final at 52.05%, as release 2.1 does, since the change adds no cell.

``make signoff`` ended with exit 2 after 8,769 s, for the failed checks of both levels and the metal level's verdict.

Hand-off
--------

``make handoff`` ran on release 2.1's layout and, with HANDOFF_DEF, HANDOFF_GDS, HANDOFF_SIGNOFF and HANDOFF_DIR pointed at the metal level's layout, GDS, sign-off folder and build/handoff_metal, on release 2.1.1's. Both passed: READBACK PASS within 5 ps of the sign-off slack, PADS PASS with 54 pads and BONDING PASS with 54 wires, and each damaged copy failed as required. The metal level's mask comparison (build/handoff/masks.txt) belongs to its hand-off.
