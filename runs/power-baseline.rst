Power baseline of release 2.0
=============================

The base of release 2.0 is release 1.3.1's function in the RTL: the ERROR_COUNT register lives in the register file, and the layout comes from release 1.2's flow with no change (commit f4657ec). This run is the "before" of every power figure of release 2.0. Nothing in the RTL was changed for power when it was made.

What was run
------------

The layout was built from an empty build folder with ``make route``, then the routed layout's parasitics for the flow's last repair, the last repair stage and the GDS, as ``make signoff`` does. The sign-off command then ran on the final layout with ``--only parasitics,power,ir,slack,clocks,electrical,placement`` under its own folder. Power is read over the whole sustained workload run (61 segments, 4.731 ms) at the typical corner. ``make check-clock-tree``, ``make check-utilization`` and ``make check-utilization-final`` ran on the same layout and parasitics. The tables by unit and by gate come from ``scripts/power_by_unit.py`` on that run's power/instances.tsv, activity and final netlist.

DRC, LVS, equivalence and the gate-level bench were not run on this layout, because nothing in it is judged by them here.

.. list-table::
   :header-rows: 1

   * - figure
     - base, commit f4657ec
     - release 1.3.1 (ECO)
   * - power on the workload, typical
     - 26.076 mW
     - 26.372 mW
   * - sequential, clock network, combinational
     - 16.389, 5.427, 2.134 mW
     - 16.342, 5.706, 2.199 mW
   * - SRAMs, pads
     - 0.420, 1.705 mW
     - 0.420, 1.705 mW
   * - static IR drop
     - 2.15 mV (0.18%)
     - 2.45 mV (0.20%)
   * - setup slack, func at slow, shift at fast
     - +0.720 ns, +0.258 ns
     - +0.244 ns, +0.287 ns
   * - hold slack, fast
     - +0.099 ns
     - +0.087 ns
   * - placed cells and utilization (check-utilization)
     - 44,416 cells, 52.08%, failed
     - 51.82% (release 1.2)
   * - final cells and utilization (check-utilization-final)
     - 48,357 cells, 53.27%
     - 53.18%
   * - core_clk insertion and skew at slow
     - 2.913 ns, 0.401 ns (scan_clk 0.438 ns)
     - 2.763 ns, 0.265 ns
   * - synthesis
     - 39,525 cells, 6,768 registers
     - not comparable (ECO)

The base places at 52.08% of the frozen core, 0.08 points over the specification's 52%, because the ERROR_COUNT logic now takes placed area where the ECO took free sites. Step two has to give that back.

Power by unit
-------------

A register's clock-pin power is its clock rate times the energy of one clock cycle on a register of its cell whose data and output never toggle in the same run. For sg13g2_sdfrbpq_1 the power check gives 42.2 fJ a cycle (4.99 uW at 118.38 MHz), about twice the 21.4 fJ of one edge in the kit's typical Liberty, because both edges of every cycle are counted. A combinational cell belongs to the unit whose registers, memories or pads its output reaches. Each clock buffer belongs to the gate above it, or, without a gate, to the unit of the registers that it drives alone, or else to the tree above the gates. In mW:

.. list-table::
   :header-rows: 1

   * - unit
     - clock pins
     - register data
     - gates and latches
     - combinational
     - clock network
     - SRAM
     - total
   * - regfile
     - 5.963
     - 0.006
     - 0
     - 0.001
     - 1.361
     - 0
     - 7.331
   * - correlator, own
     - 1.770
     - 0.461
     - 0.004
     - 0.201
     - 0.670
     - 0.006
     - 3.113
   * - lane groups 0, 1, 2
     - 3.097
     - 1.170
     - 0.013
     - 1.550
     - 1.017
     - 0
     - 6.846
   * - doppler
     - 1.628
     - 0.043
     - 0.003
     - 0.188
     - 0.574
     - 0.003
     - 2.438
   * - sample_buffer
     - 0.655
     - 0.029
     - 0
     - 0.019
     - 0.201
     - 0.343
     - 1.246
   * - framer
     - 0.788
     - 0.004
     - 0
     - 0.035
     - 0.214
     - 0
     - 1.041
   * - rx_port
     - 0.263
     - 0.010
     - 0
     - 0.048
     - 0.067
     - 0
     - 0.388
   * - spi_slave
     - 0.215
     - 0.005
     - 0
     - 0.006
     - 0.025
     - 0
     - 0.252
   * - interpolator
     - 0.104
     - 0.029
     - 0.002
     - 0.031
     - 0.031
     - 0
     - 0.197
   * - tx_port
     - 0.067
     - 0.006
     - 0.001
     - 0.008
     - 0.034
     - 0
     - 0.116
   * - estimate_store, output buffer
     - 0.017
     - 0.005
     - 0.002
     - 0
     - 0.016
     - 0.068
     - 0.108
   * - reset synchronizers, top-level cells
     - 0.044
     - 0.001
     - 0.008
     - 0.047
     - 0.043
     - 0
     - 0.143
   * - clock tree above the gates
     - 0
     - 0
     - 0
     - 0
     - 1.147
     - 0
     - 1.147
   * - pads
     - 0
     - 0
     - 0
     - 0.002
     - 0
     - 0
     - 1.707
   * - total
     - 14.611
     - 1.769
     - 0.034
     - 2.137
     - 5.399
     - 0.420
     - 26.076

The three lane groups draw 2.315, 2.301 and 2.230 mW. The rows add up to the run's 26.076 mW, and the pads' 1.705 mW sit in the pads row's total. 14.6 mW of the 16.4 mW that the registers draw is clock-pin power, and only 1.8 mW follows data. The clock network's 5.40 mW splits into 1.147 mW in the trunk, H-tree and the upper levels that feed gates and free registers alike, 1.947 mW in leaves that drive ungated registers only (1.361 of it in the register file), and 2.307 mW below the eight gates, whose own cells draw 0.025 mW more.

Gates and ungated registers
---------------------------

Clocked is the share of core_clk cycles in which the registers see an edge. Changes is the share of cycles in which at least one of them changes, bounded below by the busiest flop (the true share of cycles that need a clock lies at or above it). Power in mW.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - clocked
     - changes, at least
     - clock pins
     - subtree or leaves
     - cause of the gap
   * - regfile, no gate
     - 1,207
     - 100%
     - 0.14%
     - 5.963
     - 1.361
     - a unit with no gate: settings, pending and active sets, counters and the table word load on SPI writes, commits and events
   * - correlator gate
     - 786
     - 48.7%
     - 48.3%
     - 1.770
     - 0.670
     - the 240 snapshot flops and the unload chain load once per pass but are clocked with the sequencer
   * - lane group gates, each
     - 454 to 455
     - 46.1 to 48.3%
     - 26.0 to 27.2%
     - 1.005 to 1.049
     - 0.322 to 0.357
     - the result registers load once per pass; the accumulators follow the passes
   * - doppler gate
     - 1,521
     - 23.9%
     - 22.6%
     - 1.628
     - 0.574
     - the enable follows the tracker's schedule (21% of the workload); job registers are clocked with the CORDIC
   * - interpolator gate
     - 908
     - 2.4%
     - 2.1%
     - 0.104
     - 0.031
     - none: the enable follows the segment's work
   * - framer, no gate
     - 184
     - 100%
     - 17.9%
     - 0.788
     - 0.214
     - a unit with no gate: counters move once a symbol (one cycle in 11)
   * - sample_buffer, no gate
     - 144
     - 100%
     - 52.8%
     - 0.655
     - 0.201
     - a unit with no gate: writes once a symbol, reads on every cycle of a pass
   * - estimate_store gate
     - 129
     - 2.7%
     - 0.5%
     - 0.017
     - 0.009
     - the enable holds open while a write waits; small
   * - tx_port gate (tx_clk)
     - 80
     - 4.0%
     - 4.0%
     - 0.016
     - 0.006
     - none
   * - spi_slave core side, no gate
     - 39
     - 100%
     - 0.14%
     - 0.179
     - 0.025
     - the reply registers (33 flops) load only on a read; six synchronizer and edge flops must run
   * - rx_port core side, no gate
     - 19
     - 100%
     - 8.9%
     - 0.080
     - 0.067
     - synchronizer stages and the FIFO read pointer, which must run
   * - tx_port core side, no gate
     - 11
     - 100%
     - 0.01%
     - 0.044
     - 0.029
     - synchronizers of the output-buffer halves, which must run
   * - reset synchronizers
     - 12
     - 100% (core), 18% (rx)
     - 0
     - 0.044
     - 0.010
     - must run

The rx-side registers of rx_port (229 flops) and the SPI-side registers of spi_slave (128) run on their own clocks at 18% and 6% of core_clk's rate and draw 0.18 and 0.04 mW on their clock pins.

The register file alone holds 7.3 mW, 28% of the chip, for registers that change in at most 2.9% of cycles. Gated by its writes, commits and events, it returns nearly all of that, which by itself reaches the 21.0 mW budget. The framer, the sample buffer and the SPI reply return up to about 1.4 mW more, and the per-pass registers of the correlator and the lane groups a further share of their 4.9 mW on clock pins. The units that already have a gate open it for close to the share of cycles their busiest register needs, so no gate enable is wider than its unit's schedule by more than a few per cent.
