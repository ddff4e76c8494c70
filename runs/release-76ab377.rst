Whole run of release 1.3 (76ab377)
==================================

Release 1.3 is release 1.2 with the ERROR_COUNT change, made as an ECO on release 1.2's final database. The run built both designs from a clean checkout with an empty build folder, on 8 threads for every layout step, in the steps that ``make signoff`` takes:

- At commit 56821c4, ``make route``, sign-off's parasitics of the routed layout, ``make eco gds`` and ``make signoff-release`` (``signoff run signoff/yildun.toml -j 7``, without ``--record``), 05:11 to 07:10 UTC. Release 1.2's layout from an empty build took 908 s.
- At commit 2904348 in the same checkout, the ECO's layout from release 1.2's final database, 05:58 to 06:21 UTC (1,406 s). Its sign-off failed setup at the slow corner by 0.182 ns on the count paths, and that run was stopped.
- At commits fbb28c4 and 76ab377, the timing repair on sign-off's parasitics, then slew repair as well, and the steps after it again (``make eco-gds``), and the ECO's sign-off (``signoff run signoff/yildun-eco.toml -j 12 --record``), 07:33 to 09:20 UTC, its DRC check 6,033 s.
- ``make checks`` and ``make eco-checks`` on both layouts, and ``make handoff`` on the ECO's layout at 09:21 UTC, which passed: the views read back the sign-off slack within its 5 ps tolerance, and each damaged copy failed as required.

Commits 56821c4 to 76ab377 change eco/, tools/eco.mk, the ECO's sign-off configuration, the Makefile's ECO targets and documents. Not one file that release 1.2's build reads differs between them (``git diff 56821c4 76ab377`` on rtl, tb, model, constraints, flow, scripts, tools/synth.tcl, tools/tools.mk, design.json, signoff/yildun.toml and the pending list's release rows is empty), so the frozen run stands for commit 76ab377 too. A rebuild of the ECO at 76ab377 in a second folder, from the same release 1.2 database with 8 threads, gave a final DEF identical to the run's, and its whole path from release 1.2's final database to the GDS, the ECO's synthesis and sign-off's parasitics run included, took 1,617 s on the loaded machine.

Verdicts
--------

::

    SIGNOFF OPEN yildun (not signed off): 28 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s

    SIGNOFF FAIL yildun-eco (not signed off): 27 passed; failed: clocks; open: routing, electrical; not applicable: rebuilt, levels, faults, record
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 160.49 ps (at most 150), u_regfile.error_count[1][2]$_DFFE_PN0P_/CLK; 8 of 6776 pins over
            fail slew/shift/typ_1p20V_25C: the same
    PASS  drc (6,033 s, 0 markers), goals (7 of 7), lock, design, size, structure, frozen (9 of 9), equiv, placement, antenna, grid, bench (18 of 18),
          parasitics, crossings, clocks, constrained, sdc, exceptions, slack (36 of 36), corners, power,
          coverage, ir, gatesim (24 of 24), macros, rtl, mutants, lvs (27 of 27)
    OPEN  electrical   13 of 19 items passed: the 16 bond pads of the outputs, 2.812 ns at slow [open: tool: ...]
    OPEN  routing      5 of 6 items passed: top_layer, the 38 bond-pad ports on TopMetal2 [open: tool: ...]

The frozen run's record check compared its main figures with release 1.2's rows of runs/signoff.csv and passed. Its layout DEF is identical to release 1.2's, and every figure equals release 1.2's: setup +0.713 ns in func at the slow corner, +0.280 ns over both modes, hold +0.087 ns, power 26.1 mW, IR drop 0.20%, 0 DRC markers, LVS 27 of 27.

The ECO's worst setup slack is +0.138 ns in func at the slow corner, on the count logic of ERROR_COUNT (release 1.2: +0.713 ns), and +0.298 ns in shift at the fast corner. Its worst hold slack is +0.087 ns, the same as release 1.2's. Its electrical and routing items are the release's own faults of the check. The slew item counts the same 16 bond pads, and no other pin is over a limit. The mutant draw caught 26 of 30, 18 of 20 in control logic. Two survivors lie in the new logic: a bit of the count plus one dropped before the subtraction, and the value 255 changed where a write of 0 meets an event at saturation. Both got bench cases after the run (commit b1c9a66), and each case fails on its mutant planted by hand. The other survivors are in frozen logic and were known. Register mapping rests on random runs for 95 of 22,393 compare points. The frozen check held ports, pins, pin order, outline, placement, clock tree, TopMetal1 and TopMetal2, with the 706 removed cells and the 36 new flops and leaf buffers as exceptions. Its figures, which the goals check judged: 1,492 cells added (bound 1,978), 706 removed, 0 moved, 0 resized, 3,377 nets rerouted (bound 3,652), every ECO goal met.

The ECO's layout
----------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - cone copy
     - 32 new ERROR_COUNT flops and 32 changed reply flops of the SPI slave; 1,283 gates copied from the new netlist, the register file's reset taken from an unchanged register's pin; 706 gates of the old read path removed
   * - placement
     - new cells legalized beside the register file with a site free each side and 31,588 blockages over held Metal1 and clock Metal2; four leaf buffers (sg13g2_buf_2) of 8 flops each on clknet_5_9, clknet_5_20 and clknet_5_11 (twice) of the southeast tap; the 32 flops in chain 3 between u_tx_port.g_half[1].u_give.src_toggle and u_tx_port.first_half, 589 um from their centre
   * - repair at placement
     - +0.196 ns before and +0.682 ns after, at the slow corner on the placement's estimate; no start cell moved or resized
   * - held routing, pass 1
     - 2,226 changed nets routed around 45,585 held nets: 337 violations, 2 antenna violations
   * - held routing, pass 2
     - 556 held nets released, diodes on the 2 antenna nets: 10 violations, none of them on antennas
   * - cleanup
     - 16 nets of the last violations routed with nothing held; 23 nets rewired, 12 of them beside the violations; 0 violations
   * - timing repair on sign-off's parasitics
     - -0.593 ns at the slow corner before; 7 slew violations, 10 buffers, 25 new cells resized; 87 nets routed again, 0 violations
   * - fill and GDS
     - the flow's extraction gives +0.618 ns setup in func at the slow corner and +0.097 ns hold at the fast

The project's checks
--------------------

``make -k checks`` on release 1.2's rebuilt layout gave release 1.2's results, and only check-utilization-final failed (52.91%, listed). ``make -k eco-checks`` on the ECO's layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-eco-held
     - pass: every line outside the 2,782 routed nets equals the unrouted input; the moved held segment failed as required
   * - check-scan
     - pass, chains of 1,754, 1,724, 1,685 and 1,606 shift cycles
   * - check-scan-capture
     - pass, 25,688 bits compared over 4 patterns, 1,384 masked; the reference is the patched synthesis
   * - check-xstate, check-latency, check-latency-netlist
     - pass on the patched sources and the ECO's final netlist; latencies 4 and 8 cycles
   * - check-clock-tree
     - pass: core_clk 2.842 ns insertion and 0.344 ns skew at slow, the new flops latest; clock slew 0.531 ns
   * - check-data-slew
     - pass, no pin inside the pad ring over 0.85 ns in either mode at any corner
   * - check-utilization-final
     - fail, 53.17% (listed)
   * - check-em, check-signal-layers, check-wire-reach
     - pass: 26.9% of the current limit, no signal wire above Metal5, longest reach 481 um
   * - check-lanes
     - pass at 16, 20 and 24 lanes on the patched sources

Each check's own failing case failed as required.

What failed or went unchecked
-----------------------------

- The ECO failed sign-off's clock slew bar at the typical corner on one new leaf: 160.49 ps against 150 ps at the 8 flops of error_count[1][*]. The leaf buffer is the register file leaves' own sg13g2_buf_2, and legalization spread its flops up to 120 um apart. ``make eco-checks``' clock tree check holds the tree to the constraints' 0.55 ns and passed. The miss is listed in signoff/pending. A stronger leaf buffer or a tighter grouping is the next step, and was not run.

- The first ECO sign-off failed setup by 0.182 ns at the slow corner on count-to-count paths of error_count[3][2], where the flow's own nominal extraction had shown +0.293 ns. Its 12 pins of new nets over the 0.85 ns slew limit were hidden behind the pending slew rows, whose reason says that no pin inside the pad ring is over the limit. Both came from the timing repair reading the flow's nominal extraction, and both are fixed by repairing slew and setup on sign-off's parasitics, as the release's own ECO stage does. That run was stopped before its DRC check.
- Held-net routing holds every unchanged net exactly but can't reach every changed pin: 556 held nets were released to the second pass and 23 nets rewired by the cleanup, against the stated allowance of 720. No clock net of release 1.2 was released or moved; the timing repair routed two of the new leaf nets again, since it resized flops on them.
- The ECO's path to the GDS is slower than a whole rebuild of release 1.2's layout (1,617 s against 908 s), because each held routing pass is a whole router session.
- No bench case drives a write-back of ERROR_COUNT across saturation, and only fifo_overflow is driven to 255.
