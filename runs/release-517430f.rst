Whole run of release 2.2.2 (517430f)
====================================

Release 2.2.2 is release 2.2.1 with the core ring's two rings 5 um apart instead of 2 um, laid out again from RTL. The RTL, the outline, die, pads, pin order, floorplan, spare clusters, limits and constraints are release 2.2.1's, and ID still reads 0x59434503. The run is one ``make signoff SIGNOFF_FLAGS=--record`` at commit 517430f, from a clean checkout with an empty build folder and an empty HOME, on 8 threads for every layout step and ``-j 8`` for the sign-off. ``make signoff`` wrote when each part started and ended (UTC):

.. list-table::
   :header-rows: 1

   * - part
     - started
     - ended
     - time
   * - layout from an empty build, with sign-off's parasitics of the routed layout for its last repair, and the GDS
     - 04:46:26
     - 04:56:03
     - 577 s
   * - sign-off (``signoff run signoff/yildun.toml -j 8 --record``), its DRC check 3,188 s
     - 04:56:05
     - 05:49:21
     - 53 min
   * - ``make checks``
     - 05:49:21
     - 05:59:21
     - 10 min

A landing-check run on a clean clone of 517430f ran beside its first 6 minutes (358 s, every lane passed). A run of the same command at dc6f038, whose layout sources are the release's and whose wide-line check still ran the kit's TopMetal2 table as well, built the same final DEF, byte for byte, and was stopped during its sign-off DRC once that DRC's command lines showed that it runs the kit's recommended rules. A trial layout of dc6f038 in the working tree built the same final DEF too.

The fault and its check
-----------------------

The VDD and VSS core rings are each 10 um wide. On TopMetal2 they run along the south and north sides, 1,885.65 um side by side, and stood 2 um apart. The kit asks 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of more than 50 um (TM2.bR, a recommended rule). The sign-off run's DRC holds TM2.bR with the kit's recommended rules on, as the kit codes it: the space from every TopMetal2 line to the parts of lines wider than 5.0 um. That finds a wide line beside a narrow one, but no pair of which both lines are wide, so it passed the ring gaps. On small test layouts read with the kit's table alone, a 10 um line 2 um from a 4 um line gave one TM2.bR marker, and a 10 um line 2 um from another 10 um or an 8 um line gave none.

``make check-top-metal-space`` holds such pairs to the rule with an own KLayout rule on the final GDS: lines wider than 5.0 um, found as the kit finds them (shrunk by 2.5 um and grown back), and the space between them at 5.0 um over a projection of more than 50 um. It first runs on a generated test layout, where it must find the one pair of wide lines 2 um apart and leave a wide line beside a narrow one alone. On a rebuild of 70f8790 (release 2.2.1's sources) it found two markers, at (1284.24, 344.10) and (1284.24, 2222.52), each 1,885.65 by 2.00 um: the two ring gaps on TopMetal2. On TopMetal1 the rings run north to south, and the kit has no wide-line rule for TopMetal1.

The kit codes its wide-line rules for Metal1 to Metal5 (M1.e and Mn.e, 0.24 um beside a line wider than 0.39 um over more than 1.0 um; M1.f and Mn.f, 0.60 um beside a line wider than 10.0 um over more than 10.0 um) in the same way, so the sign-off run would not find a pair of wide lines too close there either. A probe of this release's GDS, a short script not kept as a check, merged the top cell's own drawn shapes (wiring and power grid; the fill lies on the filler datatype and was left out) with the via cells on each of those layers, without the kit's cells, and held lines wider than each rule's width to its space over its run: it found no pair on any layer. No project check holds those rules.

The rings now stand 5 um apart (plan, section Power grid), so the outer ring ends 29 um outside the core and 10 to 14 um inside the pads. Placement is unchanged: the detailed placement's DEF is the same as release 2.2.1's. The VDD rails on Metal1 run on to the far edge of the outer ring, which is VDD's, so each now ends 3 um further out on both sides, while the VSS rails end at the inner ring as before. From the clock tree on, the layout differs in detail, with 17 more cells and 188 um2 more cell area in the final layout. ``doc/ring_corner.png`` (``make ring-corner-image``) shows the ring's south-west corner from the release's GDS.

Sign-off
--------

::

    SIGNOFF OPEN yildun (not signed off): 26 passed; open: routing, electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc (3,188 s, 0 markers), lock, design, size (31,494 cells), structure, placement, crossings (12 of 12), antenna,
          bench (18 of 18), coverage, equiv, grid, parasitics, corners, slack (36 of 36), constrained, clocks (16 of 16),
          exceptions, power, ir, macros, gatesim (24 of 24), rtl, lvs (27 of 27), mutants (27 of 30, 19 of 20), goals (3 of 3)
    OPEN  electrical   slew of the 16 output bond pads, 2.812 ns at slow (the tool row)
    OPEN  routing      top_layer: the 38 signal ports on TopMetal2 bond pads (the tool row)
    OPEN  sdc          limits/func: set_max_delay: 48 (at most 8) (the tool row of spi_cs_n into core_clk)
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Every open item is a 'tool:' row, tried again and found as before. The path from spi_cs_n into the select synchronizer has +2.968 ns of slack against its 48 ns bound at the slow corner (the sign-off run's timing table).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2.2 (517430f)
     - release 2.2.1 (5f25e29)
   * - synthesized cells
     - 31,494
     - 31,494
   * - setup slack, func at slow
     - +0.181 ns
     - +0.197 ns
   * - hold slack, fast
     - +0.051 ns
     - +0.051 ns
   * - setup slack, shift at fast
     - +0.371 ns
     - +0.360 ns
   * - power on the workload, typical
     - 14.955 mW
     - 14.954 mW
   * - static IR drop
     - 0.11% (1.33 mV)
     - 0.11% (1.33 mV)
   * - clock slew at the sinks
     - 103.5 ps
     - 100.2 ps
   * - mutants, default draw
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - estimate latency
     - 25,400 cycles
     - 25,400 cycles
   * - bench runs together
     - 68 s
     - 59 s

Power splits into 5.31 mW at register clock pins, 1.86 mW in register data, 3.47 mW in the clock network, 2.02 mW in combinational logic, 0.42 mW in the SRAMs and 1.71 mW in the pads (``scripts/power_by_unit.py`` on the run). Survivors of the default draw are 2, 12, 14 and 107, as before. The RTL is release 2.2.1's, so the second draw and the gate plants were not run again.

Checks
------

``make checks`` passed every check, each with its own failing case failing as required:

- TopMetal2 pairs of wide lines: 0 markers.
- utilization: 50.76% placed and **52.00% final** (51.996%: 763,559 um2 of cells and 1,013,017 um2 of SRAMs in a core of 3,416,767 um2), under the 52.0% limit by 143 um2. Release 2.2.1's layout ended at 51.99%.
- scan shift through four chains of 1,780, 1,753, 1,712 and 1,600 flops (1,713 cycles in chain 2), as in release 2.2.1, since the chains are stitched from the same placement, and the capture cycle with 25,996 bits compared and 1,384 masked.
- core_clk insertion 3.015 ns slow, 1.908 typical and 1.289 fast, skew 0.464 ns slow with the SRAM clock pins, clock-path transition 0.531 ns.
- four-state reset; both latencies on the RTL and the final netlist (4 and 8 cycles); no data pin inside the pad ring over 0.85 ns; electromigration at most 9.8% of a limit (Metal1); no signal wire above Metal5; wire reach 479 um; ``make spares`` (45 clusters, 9,634.5 um2); the bench at 16, 20 and 24 lanes; the seven long runs.

``make signoff`` ended with exit 0 after 4,375 s.

``make handoff`` then passed on the release's final layout: READBACK within 5 ps of the sign-off slacks at every mode and corner, PADS with 54 pads, each bond pad labelled with its net in the GDS, and BONDING with 54 wires. ``make layout-image`` and ``make ring-corner-image`` drew the README's picture and the ring's corner from the release's GDS.
