Whole run of release 2.0 (cb4c463)
===================================

Release 2.0 is laid out from RTL on a base that holds release 1.3.1's function, with clock gates at the causes that the power baseline named (`power baseline <power-baseline.rst>`__, `power recovery <power-recovery.rst>`__). The run was ``make signoff SIGNOFF_FLAGS=--record`` at commit cb4c463, from a clean checkout with an empty build folder, on 8 threads for every layout step and ``-j 8`` for the sign-off, followed by ``make handoff``. No other layout ran beside it. ``make signoff`` wrote when each part started and ended (UTC):

.. list-table::
   :header-rows: 1

   * - part
     - started
     - ended
     - time
   * - layout from an empty build, with sign-off's parasitics of the routed layout for its last repair, and the GDS
     - 18:27:09
     - 18:41:33
     - 864 s
   * - sign-off (``signoff run signoff/yildun.toml -j 8 --record``), its DRC check 5,650 s
     - 18:52:02
     - 20:26:19
     - 94 min
   * - ``make checks``
     - 20:26:19
     - 21:04:38
     - 38 min
   * - ``make handoff``
     - 21:04:38
     - 21:06:09
     - 91 s

The first invocation built the layout and then stopped at its sign-off step with ``SIGNOFF ERROR: ... holds files that signoff did not write``. A sign-off process of the earlier attempt at commit 435214d, stopped by hand during its sign-off step, had outlived the stop and written into the same output folder, which has the same path. Once that process had ended, the folder was emptied and ``make signoff SIGNOFF_FLAGS=--record`` was run a second time in the same checkout. It found every layout stage up to date and rebuilt nothing, ran the routed layout's extraction again (2 minutes), and then the sign-off and the checks whose times are above. The run's record in runs/signoff.csv was restored to the committed copy before that second invocation, since the stray process had rewritten it.

Verdict
-------

::

    SIGNOFF OPEN yildun (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record
    PASS  goals        3 of 3 items passed (power_mw 14.131, at most 21.0)
    PASS  drc (5,650 s, 0 markers), lock, design, size, structure, placement, antenna, crossings, equiv, parasitics,
          slack (36 of 36), corners, grid, exceptions, constrained, clocks (16 of 16), sdc, coverage, power, lvs (27 of 27),
          bench (18 of 18), rtl, ir, macros, gatesim (24 of 24), mutants (27 of 30, 17 of 20)
    OPEN  electrical   13 of 19 items passed: the 16 bond pads of the outputs, 2.812 ns at slow [open: tool: ...]
    OPEN  routing      5 of 6 items passed: top_layer, the 38 bond-pad ports on TopMetal2 [open: tool: ...]
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The open items are the two faults of the check that release 1.3.1 carries, tried again in this run and found as before. The record check is not applicable because the run recorded its rows. Register mapping rests on 64 random runs of 20,000 cycles for 97 of 6,772 register next states (release 1.3.1: 95 of 6,771), all of them products of the tracker's shared multiplier.

The mutant draw caught 27 of 30 and 17 of 20 in control logic. Survivors 1 and 12 take away the reset of u_doppler.queue_group_last and of the CORDIC's x register, which are written before they are read. Survivor 14 inverts the clock at the input of one register file pending gate (g_pending[1].u_cg_step): the register then loads on the falling edge of the same cycle, from SPI-side data that is held for many cycles, so no output of the bench can differ in zero-delay simulation, and only timing would see it. Survivor 101 is schedule_error's saturated value, which only the long runs reach, as in release 1.3.1. Survivor 105 forces the PRELOAD case of the correlator's token decode, and survivor 108 takes away the reset of the CORDIC's busy flag, which is set before it is read. The bench is locked for this release, so these are listed and no test was added.

Before and after
----------------

"Base" is the power baseline's run at f4657ec (release 1.3.1's RTL on release 1.2's flow). "Release 1.3.1" is its release run at 784dcf5, the ECO on release 1.2's final database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - base
     - release 1.3.1
   * - workload power at typical
     - 14.131 mW
     - 26.076 mW
     - 26.372 mW
   * - sequential, clock network, combinational
     - 6.922, 3.079, 2.006 mW
     - 16.389, 5.427, 2.134 mW
     - 16.342, 5.706, 2.199 mW
   * - SRAMs, pads
     - 0.420, 1.705 mW
     - 0.420, 1.705 mW
     - 0.420, 1.705 mW
   * - static IR drop
     - 1.29 mV (0.11%)
     - 2.15 mV (0.18%)
     - 2.45 mV (0.20%)
   * - setup slack, func at slow / shift at fast
     - +0.480 / +0.269 ns
     - +0.720 / +0.258 ns
     - +0.244 / +0.287 ns
   * - hold slack
     - +0.103 ns
     - +0.099 ns
     - +0.087 ns
   * - core_clk insertion and skew at slow (check-clock-tree)
     - 3.044 ns, 0.390 ns (scan_clk 0.482 ns)
     - 2.913 ns, 0.401 ns (scan_clk 0.438 ns)
     - 2.763 ns, 0.265 ns (scan_clk 0.390 ns)
   * - clock slew at the sinks, typical (sign-off)
     - 99.9 ps
     - 97.9 ps
     - 109.0 ps
   * - synthesis cells
     - 31,154
     - 39,525
     - not comparable (ECO)
   * - placed and final utilization (check-utilization, -final)
     - 50.28%, 51.53%
     - 52.08% (failed), 53.27%
     - 51.82%, 53.18%
   * - final cells, cell area
     - 40,228, 747,787 um2
     - 48,357, 807,078 um2
     - 0.804 mm2 of cells
   * - longest wire reach
     - 480 um
     - not run
     - 481 um
   * - worst DC electromigration
     - 10.4% of the limit, a Metal1 rail
     - not run
     - 26.9%
   * - scan chains (flops)
     - 1,764, 1,731, 1,693 and 1,581
     - not run
     - 1,754, 1,724, 1,685 and 1,606

The insertion delay grew by 0.28 ns over release 1.3.1's, because 90 gates now stand in the tree, the tracker's and the interpolator's second-level gates below their unit gates, and the gated subtrees are balanced against the free sinks. It is within the 3.5 ns limit by 0.456 ns, and the skew within 0.7 ns by 0.31 ns. The longest chain is 10 flops longer than release 1.2's, against the 32 new flops that the order allows.

Project checks
--------------

``make checks`` on the final layout with the sign-off run's parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - own failing case
   * - check-scan
     - four chains shifted, every bit out after exactly the chain's length
     - the rx domain reset from its synchronizer during shift, failed as required
   * - check-scan-capture
     - 25,692 captured bits compared, 1,384 masked as fed by SRAM reads, CAPTURE PASS
     - the gate ahead of u_regfile.cfg_dropped, a flop on the ungated clock, complemented; failed at that flop
   * - check-xstate
     - 2 output segments, 996 words, no unknown sample
     - the tracker primed at reset, failed with tx_data unknown
   * - check-latency, check-latency-netlist
     - 4 cycles to the lane window and 8 to the output buffer on every access, RTL and final netlist
     - an extra station on each path, and a late output-buffer write in the netlist, failed
   * - check-clock-tree
     - insertion and skew as above, clock-path transition 0.531 ns at the core_clk pad pin
     - a late SRAM clock pin and a 0.05 ns slew limit, failed
   * - check-data-slew
     - no pin inside the pad ring over 0.85 ns in either mode at any corner
     - a 0.2 ns limit, failed
   * - check-utilization, check-utilization-final
     - 50.28% placed, 51.53% final (limit 52.0%)
     - a core cut to four fifths of its width, failed
   * - check-em
     - worst 10.4% of the technology LEF's limit, a Metal1 rail
     - an overloaded strap and via, failed
   * - check-signal-layers
     - no routed signal wire above Metal5
     - a wire moved onto TopMetal1, failed
   * - check-wire-reach
     - 480 um at most (limit 500)
     - a repeater moved to the far corner, failed
   * - check-lanes
     - the sign-off bench's 12 runs passed at 16, 20 and 24 lanes (estimate latency 19,719, 16,678 and 14,478 cycles; 120, 146 and 145 s of runs)
     -
   * - bench-long-gap
     - the three long runs passed: long_gap (70.5 s), long_gap with alpha 224 (64.5 s) and the schedule_error stretch (87.5 s)
     -

Every check passed, and ``make signoff`` ended with exit 0. ``make handoff`` passed: the views read back the sign-off slack within its 5 ps tolerance (READBACK PASS), the 54 pads and 54 bond wires passed (PADS PASS, BONDING PASS), and each damaged copy failed as required. Its manifest marks the views as written at cb4c463 "with local changes", the run's own rows in runs/signoff.csv.

What failed or went unchecked
-----------------------------

- The sign-off bench's twelve runs took 95 s on the gated RTL in this run, against about 57 s on the base, because the simulator treats every gated clock as a clock of its own. Sign-off notes that over 40 s makes gatesim and mutants slow; its mutant check took 4,570 s of this run.
- The second mutant draw (``--seed 2``), run on the release's RTL beside the release run, caught 25 of 30 (one short of 26, as in release 1.3.1) and 19 of 20 in control logic. It stays in the pending list.
- The correlator's unit gate was not caught by ``make gate-plants`` (see the power recovery record); it was caught by enables planted by hand.
- Two earlier attempts at the release were stopped. The one at 4eaf8b8 stopped where the routed layout's extraction found a net that the router had left open, which the last repair routes again since 435214d. The one at 435214d was stopped during its sign-off, once its layout, like the development layout of 4eaf8b8, was found to fail ``make check-wire-reach`` at 597 um on a shared tie net; this commit gives each constant pin of the logic its own tie cell at detailed placement.
