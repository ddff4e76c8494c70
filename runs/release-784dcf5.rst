Whole run of release 1.3.1 (784dcf5)
====================================

Release 1.3.1 finishes the ERROR_COUNT ECO of release 1.3. Each field's flops now sit as one group around their own clock leaf (`record of the grouped leaves <eco-clock-leaves.rst>`__), and the bench drives every field to saturation (`record of the saturation cases <eco-error-count-saturation.rst>`__). The run was one ``make signoff SIGNOFF_FLAGS=--record`` at commit 784dcf5, from a clean checkout with an empty build folder, on 8 threads for every layout step, followed by ``make handoff``. ``make signoff`` wrote when each part started and ended (UTC):

.. list-table::
   :header-rows: 1

   * - part
     - started
     - ended
     - time
   * - release 1.2's layout from an empty build, with sign-off's parasitics for its last repair
     - 11:46:23
     - 12:01:19
     - 896 s
   * - release 1.2's sign-off (``signoff run signoff/yildun.toml -j 7``, compared, not recorded)
     - 12:01:20
     - 13:46:11
     - 105 min
   * - the ECO's layout from release 1.2's final database to GDS, its synthesis and the parasitics for its timing repair included
     - 12:01:20
     - 12:23:04
     - 1,304 s
   * - the ECO's sign-off (``signoff run signoff/yildun-eco.toml -j 8 --record``), its DRC check 6,414 s
     - 12:23:04
     - 14:10:09
     - 107 min
   * - ``make checks`` and ``make eco-checks`` side by side
     - 14:10:09
     - 14:47:37
     - 37 min
   * - ``make handoff`` on the ECO's layout
     - 14:47:37
     - 14:49:39
     - 122 s

``make handoff`` passed: the views read back the sign-off slack within its 5 ps tolerance, the 54 pads and 54 bond wires passed, and each damaged copy failed as required. Its manifest marks the views as written at 784dcf5 "with local changes", the run's own rows in runs/signoff.csv. ``make signoff`` ended with exit 2 on check-utilization-final alone.

Release 1.2's rebuilt layout DEF is identical to release 1.2's (md5 4f4a59e2283178a7dc74cefdef89b46d), and ``git diff 76bdcbd 784dcf5`` on rtl, tb, model, constraints, flow, scripts, tools/synth.tcl, tools/tools.mk, design.json and signoff/yildun.toml is empty. The ECO's final DEF (md5 19f93b28559b71209e389fad33ddbe75) is identical to that of the development build at 26901a5, in another folder. The ECO's path from release 1.2's final database to GDS took 1,304 s, against 1,617 s in release 1.3's second rebuild, which also counted the ECO's synthesis on a loaded machine.

Verdicts
--------

::

    SIGNOFF OPEN yildun (not signed off): 28 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s

    SIGNOFF OPEN yildun-eco (not signed off): 28 passed; open: routing, electrical; not applicable: rebuilt, levels, faults, record
    PASS  clocks       16 of 16 items passed, 1812 s
    PASS  goals        7 of 7 items passed
            cells_added 1513 (at most 1978), cells_removed 706 (at most 706), cells_moved 0, cells_resized 0,
            nets_rerouted 3394 (at most 3652)
    PASS  drc (6,414 s, 0 markers), lock, design, size, structure, frozen (9 of 9), placement, equiv, antenna, grid,
          parasitics, slack (36 of 36), corners, crossings, bench (18 of 18), constrained, sdc, exceptions, coverage,
          lvs (27 of 27), power, macros, rtl, ir, gatesim (24 of 24), mutants (28 of 30, 18 of 20)
    OPEN  electrical   13 of 19 items passed: the 16 bond pads of the outputs, 2.812 ns at slow [open: tool: ...]
    OPEN  routing      5 of 6 items passed: top_layer, the 38 bond-pad ports on TopMetal2 [open: tool: ...]

Both designs end with the same open items, the two faults of the check that release 1.2 carries, which both runs tried again and found as before. The ECO's sign-off recorded its rows in runs/signoff.csv. Its clocks check passed, where release 1.3's failed on one new leaf, and sign-off's worst clock slew at the sinks is 109.0 ps at the typical corner (release 1.2: 95.5 ps). Register mapping rests on random runs for 95 of 6,771 register next states, as in release 1.3.

Before and after
----------------

"Release 1.3" is the ECO of the release 1.3 run at 76ab377. Its leaf figures come from ``make eco-leaves`` on that run's layout and sign-off parasitics, read again for this record, and the rest from its records. "Release 1.3.1" is this run: sign-off figures from the ECO's sign-off, clock figures from ``make eco-checks`` (check-clock-tree and eco-leaves) on its parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.3.1
     - release 1.2
   * - eco_clknet_leaf_0, slew at slow / typical / fast
     - 0.154 / 0.099 / 0.065 ns
     - 0.127 / 0.083 / 0.056 ns
     -
   * - eco_clknet_leaf_1
     - 0.180 / 0.114 / 0.073 ns
     - 0.137 / 0.089 / 0.059 ns
     -
   * - eco_clknet_leaf_2
     - 0.203 / 0.128 / 0.081 ns
     - 0.138 / 0.089 / 0.059 ns
     -
   * - eco_clknet_leaf_3
     - 0.264 / 0.164 / 0.102 ns
     - 0.133 / 0.086 / 0.058 ns
     -
   * - new sinks' insertion at slow
     - 2.716 to 2.842 ns
     - 2.675 to 2.726 ns
     -
   * - register file sinks' insertion at slow
     - 2.526 to 2.769 ns
     - 2.529 to 2.763 ns
     - 2.475 to 2.700 ns
   * - core_clk insertion and skew at slow (check-clock-tree)
     - 2.842 ns, 0.344 ns
     - 2.763 ns, 0.265 ns
     - 2.728 ns, 0.253 ns
   * - setup slack, func at slow / shift at fast
     - +0.138 / +0.298 ns
     - +0.244 / +0.287 ns
     - +0.713 / +0.280 ns
   * - hold slack
     - +0.087 ns
     - +0.087 ns
     - +0.087 ns
   * - cells added
     - 1,492
     - 1,513
     -
   * - nets rerouted
     - 3,377
     - 3,394
     -
   * - final utilization
     - 53.17%
     - 53.18%
     - 52.91%
   * - workload power at typical, IR drop
     - 26.4 mW, 0.20%
     - 26.4 mW, 0.20% (2.45 mV)
     - 26.1 mW, 0.20%

The ECO's layout
----------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - cone copy
     - 1,315 cells added (32 ERROR_COUNT flops and 1,283 gates), 706 gates of the old read path removed
   * - placement
     - each field's 8 flops as a group: fields 0 and 1 beside their cones (0 and 12 um from their flops' mean), fields 2 and 3 at 68 and 158 um, where the sites beside the register file were taken; four sg13g2_buf_2 leaves, estimated at 0.120 to 0.133 ns at slow, on clknet_5_11 (twice), clknet_5_20 and clknet_5_8 of the south-east tap; the 32 flops in chain 3 between u_tx_port.g_half[1].u_give.src_toggle and u_tx_port.first_half
   * - repair at placement
     - -0.195 ns before and +0.682 ns after, at the slow corner on the placement's estimate; no start, grouped flop or leaf moved or resized
   * - held routing, pass 1
     - 2,245 changed nets around 45,585 held nets: 290 markers, 3 antenna nets
   * - held routing, pass 2
     - 530 held nets released, diodes on the antenna nets: 16 markers
   * - cleanup
     - 23 nets in the markers and 5 diodes, 25 nets routed with nothing held, 34 rewired, 0 violations
   * - timing repair on sign-off's parasitics
     - -0.998 ns at the slow corner before; 11 slew violations, 12 buffers, 41 new cells resized; every new leaf 0.121 to 0.133 ns at slow, under the 0.15 ns aim; 120 nets routed again, 0 violations
   * - fill and GDS
     - the flow's extraction gives +0.706 ns setup in func at the slow corner and +0.096 ns hold at the fast

The setup slack before the timing repair (-0.998 ns) is worse than release 1.3's (-0.593 ns), because fields 2 and 3 sit 68 and 158 um from their cones. The repair closes it to +0.244 ns at sign-off, better than release 1.3's +0.138 ns, on the count logic of ERROR_COUNT again.

The project's checks
--------------------

``make -k checks`` on release 1.2's rebuilt layout gave release 1.2's results, and only check-utilization-final failed (52.91%, listed). ``make -k eco-checks`` on the ECO's layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-eco-held
     - pass: every line outside the 2,775 routed nets equals the unrouted input; the moved held segment failed as required
   * - eco-leaves
     - pass: the four new leaves at 0.127 to 0.138 ns at slow, 0.083 to 0.089 at typical and 0.056 to 0.059 at fast, their sinks at 2.675 to 2.726 ns, inside the register file's 2.529 to 2.763 ns; the weakened leaf failed as required
   * - eco-bench-long
     - pass: the two long-gap runs and the schedule_error stretch (33.9 s), 97.1 s in all
   * - check-scan
     - pass, chains of 1,754, 1,724, 1,685 and 1,606 shift cycles
   * - check-scan-capture
     - pass, 25,688 bits compared over 4 patterns, 1,384 masked; the reference is the patched synthesis
   * - check-xstate, check-latency, check-latency-netlist
     - pass on the patched sources and the ECO's final netlist; latencies 4 and 8 cycles
   * - check-clock-tree
     - pass: core_clk 2.763 ns insertion and 0.265 ns skew at slow, latest at u_spi_slave.reply[5]; scan_clk 0.390 ns; clock slew 0.531 ns at the core_clk pad pin
   * - check-data-slew
     - pass, no pin inside the pad ring over 0.85 ns in either mode at any corner
   * - check-utilization-final
     - fail, 53.18% (listed)
   * - check-em, check-signal-layers, check-wire-reach
     - pass: 26.9% of the current limit, no signal wire above Metal5, longest reach 481 um
   * - check-lanes
     - pass at 16, 20 and 24 lanes on the patched sources

Each check's own failing case failed as required. The two parts took 37 minutes side by side, most of it in the benches at 16, 20 and 24 lanes.

What failed or went unchecked
-----------------------------

- check-utilization-final failed on both layouts, at 52.91% and 53.18% against 52.0%, and stays listed. The ECO adds 0.27 points to release 1.2's figure.
- The routing and electrical items of both sign-off runs are the faults of the check that release 1.2 carries. Both runs tried them again and found them as before.
- Two of the four field groups could not sit beside their cones. Fields 2 and 3 lie 68 and 158 um from their flops' mean, since the free sites beside the register file are few. The timing repair closed the longer paths.
- The ECO's new wires couple onto the south-east quadrant's upper tree nets. Some register file leaves arrive up to 0.199 ns later than in release 1.2, and the latest core_clk sink 0.035 ns later. Every limit is met, and the cause is recorded with the grouped leaves. Holding the clock wires a track clear of new wires was not tried.
- schedule_error reaches 255 only in the long runs, outside the sign-off bench, so the sign-off mutant draws keep survivor 101 (its saturated value with bit 4 inverted), which the long run's case kills when planted by hand. The draws' own mutant was not run on the long run.
- The second mutant draw (``--seed 2``) catches 25 of 30 on this commit, one short of the bar, with release 1.2's six survivors. It stays listed.
- Register mapping rests on 64 random runs for 95 register next states.
- Not run: gate-level runs of the new bench cases, and the frozen bench's long-gap runs outside ``make eco-bench-long``.
