Whole run of release 2.2.1 (5f25e29)
====================================

Release 2.2.1 is release 2.2 with one mend in the interpolator, laid out again from RTL. Release 2.2's interpolator ordered each estimate's segment number and the output's m by the sign of their 16-bit difference, and took m - t(e) for the weight as that difference, so a stretch of 32,768 or more segments without an estimate broke the interface's rules on brackets, schedule_error and the weight. Outline, die, pads, pin order, floorplan, spare clusters, limits and constraints are release 2.2's, and ID still reads 0x59434503. The run is one ``make signoff SIGNOFF_FLAGS=--record`` at commit 5f25e29, from a clean checkout with an empty build folder and an empty HOME, on 8 threads for every layout step and ``-j 8`` for the sign-off. ``make signoff`` wrote when each part started and ended (UTC):

.. list-table::
   :header-rows: 1

   * - part
     - started
     - ended
     - time
   * - layout from an empty build, with sign-off's parasitics of the routed layout for its last repair, and the GDS
     - 19:14:10
     - 19:22:07
     - 477 s
   * - sign-off (``signoff run signoff/yildun.toml -j 8 --record``), its DRC check 2,672 s
     - 19:22:09
     - 20:06:45
     - 45 min
   * - ``make checks``
     - 20:06:45
     - 20:15:56
     - 9 min

A landing-check run on a clean clone of 5f25e29 ran beside its first 6 minutes, and ``make gate-plants`` on four cores beside its first 26 minutes (89 of 90 gates caught, the correlator's unit gate not, as before). The commits after 5f25e29 change documents, pending rows' reasons, the run record and the recorded figures only.

An earlier run of the same command at 0a8d692, the mend with the first three long runs and before the bench's late-run step, built the same final layout (its final DEF is identical, byte for byte) and ended OPEN on the same three tool rows, with 25 passed, since the lock check was not applicable in that clone; its ``make checks`` passed, with the final utilization at 51.99%. The sign-off bench of 0a8d692 did not yet reach the new logic, and the release is the run below.

The mend and its tests
----------------------

Each interpolator entry keeps a two-bit lap count, stepped at the compare after each segment start: lap 1 once the 16-bit difference d lies in its third quarter (m - t(e) from 32,768), lap 2 once d then lies in its first (from 65,536), and lap 3 once d lies in the third again (from 98,304). An entry is reached in lap 0 unless d lies in the fourth quarter, and always from lap 1 on. A distance of 65,536 or more gives the weight 65,536 unless STEP is 0 (plan, section Interpolation). Synthesis gives 31,494 cells against release 2.2's 31,054, and 16 more registers for the lap counts and one for the far flag. Every segment takes the same cycles as before.

Each case of the fault has a long run of ``make bench-long-gap``, on segments of 16 symbols so that a stream segment carries 52 segment numbers. Each failed on release 2.2's RTL.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - on release 2.2's RTL
   * - output and late_estimate stop 32,768 segments after the latest estimate
     - stretch_late: one sequence, OUT_DELAY 4, 66,040 segment numbers without a group start, IRQ_STATUS read and cleared every 1,040 starts, each read showing late_estimate or output_underrun
     - "IRQ_STATUS reads 00000001 with m 34348 segments after t(0): no late_estimate and no output_underrun over 1,040 segment starts", 30 of 63 reads
   * - the first detections after a gap of 32,768 to 65,535 segments raise schedule_error
     - stretch_schedule: twelve estimates fill the ring, 40,040 segment numbers, two more groups; ERROR_COUNT.schedule_error must stay 0
     - schedule_error 7, and 12 output segments missing
   * - the weight takes m - t(e) modulo 65,536
     - stretch_weight: W0 = 0, STEP = 1, OUT_DELAY 12, 65,624 segment numbers, then a group start; the segments of bracket 0 sent with both estimates must carry estimate 1 alone
     - "output m = 65651: 270 of 512 words differ", and each of the 7 such segments

The sign-off bench reaches the same rules in the late run's last step. It runs on one-symbol segments (832 segment numbers a stream segment, 65,728 in 79 stream segments), and the channel's path gains change sign as the stretch starts. The step takes the bracket past 65,536 (7 segments compared at weight 1.0), then steps OUT_DELAY to 1023, which takes m back below 65,536 (5 segments compared at weight m - t(e)), and reads IRQ_STATUS every 832 starts. It failed on release 2.2's interpolator and on three planted faults of the new logic (the far flag never loaded, lap 2 going to lap 3 at once, lap 1 never set). The second mutant draw (``--seed 2``) then left survivor 95, one slot's lap 2 condition held at 1. The long run stretch_slots therefore takes each of the eight slots past 65,536 and back, and fails with slot 2's condition held at 1 ("output m = 196239: 38 of 512 words differ").

Sign-off
--------

::

    SIGNOFF OPEN yildun (not signed off): 26 passed; open: routing, electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc (2,672 s, 0 markers), lock, design, size (31,494 cells), structure, placement, crossings (12 of 12), antenna,
          bench (18 of 18), coverage, equiv, grid, parasitics, corners, slack (36 of 36), constrained, clocks (16 of 16),
          exceptions, power, ir, macros, gatesim (24 of 24), rtl, lvs (27 of 27), mutants (27 of 30, 19 of 20), goals (3 of 3)
    OPEN  electrical   slew of the 16 output bond pads, 2.812 ns at slow (the tool row)
    OPEN  routing      top_layer: the 38 signal ports on TopMetal2 bond pads (the tool row)
    OPEN  sdc          limits/func: set_max_delay: 48 (at most 8) (the tool row of spi_cs_n into core_clk)
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Every open item is a 'tool:' row, tried again and found as before. The path from spi_cs_n into the select synchronizer has +2.820 ns of slack against its 48 ns bound at the slow corner. Release 2.2's record gave +6.128 ns there, which is the slack of another path (into u_regfile.irq_enable[0]); that run's own figure for the path was +3.428 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2.1 (5f25e29)
     - release 2.2 (4261b00)
   * - synthesized cells
     - 31,494
     - 31,054
   * - setup slack, func at slow
     - +0.197 ns
     - +0.168 ns
   * - hold slack, fast
     - +0.051 ns
     - +0.063 ns
   * - setup slack, shift at fast
     - +0.360 ns
     - +0.283 ns
   * - power on the workload, typical
     - 14.954 mW
     - 15.116 mW
   * - static IR drop
     - 0.11% (1.33 mV)
     - 0.12% (1.39 mV)
   * - clock slew at the sinks
     - 100.2 ps
     - 94.5 ps
   * - mutants, default draw
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - estimate latency
     - 25,400 cycles
     - 25,400 cycles
   * - bench runs together
     - 59 s
     - 57 s

Power splits into 5.31 mW at register clock pins, 1.86 mW in register data, 3.47 mW in the clock network, 2.02 mW in combinational logic, 0.42 mW in the SRAMs and 1.70 mW in the pads; the interpolator draws 0.150 mW (``scripts/power_by_unit.py`` on the run). Survivors of the default draw are 2, 12, 14 and 107, as in release 2.2. The second draw (``--seed 2``) on 5f25e29 catches 26 of 30 and 17 of 20. Its survivors are 0, 10, 19, 27, 104 and 108, of the kinds that release 2.2's record lists, and 95, which stretch_slots catches and the sign-off bench does not.

Checks
------

``make checks`` passed every check, each with its own failing case failing as required:

- utilization: 50.76% placed and **51.99% final**, under the 52.0% limit by 0.01 points. Release 2.2's layout ended at 51.84%, with 440 fewer cells.
- scan shift through four chains of 1,780, 1,753, 1,712 and 1,600 flops (1,713 cycles in chain 2), and the capture cycle with 25,996 bits compared and 1,384 masked.
- core_clk insertion 3.040 ns slow, 1.911 typical and 1.288 fast, skew 0.513 ns slow with the SRAM clock pins, clock-path transition 0.531 ns.
- four-state reset with ID 0x59434503; both latencies on the RTL and the final netlist (4 and 8 cycles); no data pin inside the pad ring over 0.85 ns; electromigration at most 9.8% of a limit (Metal1); no signal wire above Metal5; wire reach 479 um; ``make spares``; the bench at 16, 20 and 24 lanes (estimate latency 19,719, 16,679 and 14,479 cycles); the seven long runs, stretch_slots among them (87 s).

``make signoff`` ended with exit 0 after 3,707 s.

``make handoff`` then passed on the release's final layout in 43 s: READBACK within 5 ps of the sign-off slacks, PADS with 54 pads, each bond pad labelled with its net in the GDS, and BONDING with 54 wires. ``make layout-image`` drew the README's picture from the release's GDS.
