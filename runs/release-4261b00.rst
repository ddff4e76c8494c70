Whole run of release 2.2 (4261b00)
==================================

Release 2.2 is the chip laid out again from RTL that holds the queue_overflow change of release 2.1.1 in its sources, with three mends of behaviour that the interface document specifies and release 2.1.1 broke: the bracket of an output segment after OUT_DELAY changes, soft resets at the tx outputs, and rst_n inside an SPI transaction. The outline, die, pads, pin order, floorplan, spare clusters and limits are release 2.1's, but for the planned size of the limits, now the requirements' 30,000 cells. The run is one ``make signoff SIGNOFF_FLAGS=--record`` at commit 4261b00, from a clean checkout with an empty build folder and an empty HOME, on 8 threads for every layout step and ``-j 8`` for the sign-off. ``make signoff`` wrote when each part started and ended (UTC):

.. list-table::
   :header-rows: 1

   * - part
     - started
     - ended
     - time
   * - layout from an empty build, with sign-off's parasitics of the routed layout for its last repair, and the GDS
     - 14:18:00
     - 14:24:46
     - 406 s
   * - sign-off (``signoff run signoff/yildun.toml -j 8 --record``), its DRC check 2,861 s
     - 14:24:48
     - 15:12:35
     - 48 min
   * - ``make checks``
     - 15:12:35
     - 15:19:32
     - 7 min

The machine was not shared with another layout. For 6 minutes of the sign-off a landing-check run on a clean clone of d7ef5f9 ran beside it, and for another 6 minutes one of 5341fe9. The commits after 4261b00 change documents, pending rows and the run record only.

The three mends
---------------

Each mend has a bench test that failed on release 2.1.1's RTL and passes on release 2.2's.

.. list-table::
   :header-rows: 1

   * - behaviour
     - test
     - on release 2.1.1's RTL
   * - bracket after an OUT_DELAY change
     - the late run, after its own checks: OUT_DELAY 11 raised to 16, which takes m back before t(0), then to 21, which repeats bracket 0 after bracket 1, then 38, above the span, and back to 13, every segment compared word for word with the reference model and the rise of ERROR_COUNT.schedule_error at each detection
     - 14 errors: m = -1 and 0 leave where none is due, m = 3 and m = 49 differ in 404 and 417 of 512 words, and late_estimate counts inside the bounds
   * - soft reset at the tx outputs
     - a pad monitor that fails on any change of tx_data, tx_valid or tx_seg_start away from a rising tx_clk edge, with CTRL = 0x9 then 0x1 in the tx_reset run and CTRL = 0x5 then 0x1 in the core_reset run, each some 50 words into a segment
     - "tx_valid 0 tx_seg_start 0 tx_data 000 changed at 6499314.6 ns, 42.6 ns after the last rising edge of tx_clk", in the tx_reset, core_reset and resets runs
   * - rst_n inside an SPI transaction
     - twelve trials in the resets run, four each at 20, 10 and 6.7 MHz: rst_n falls between the 2nd and 52nd rising edge of a 140-clock transaction, stays low 200 to 600 ns with spi_sck running and spi_cs_n low, and the 40 bits after the release are a write of 0x7f to IRQ_ENABLE
     - 12 of 12 trials leave IRQ_ENABLE at 0x7f

The interpolator now compares m with the segment numbers of all eight entries one cycle after each segment start and keeps an entry until its slot is written again (plan, section Interpolation). The tx output registers take rst_n alone through their own synchronizer and load the cleared stage before them at the next tx_clk edge. The SPI slave stays clear after rst_n until armed, a core_clk flag set through a two-stage synchronizer of spi_cs_n, shows spi_cs_n high, so its clear lifts only while spi_sck idles (interface document, section Resets).

Two bench changes follow from the mends. The tx_reset run's hand-over probes no longer skip segments that start a bracket, since every segment now takes the same two cycles to find its bracket. The long schedule_error stretch of ``make bench-long-gap`` (OUT_DELAY 1023) expected one late_estimate or output_underrun at each segment start, the behaviour of the old base pointer. m then lies before every estimate that the ring holds, and such a segment is not produced. Three existing steps of the bench started a read with spi_cs_n falling during rst_n, and now start 60 ns after the release, as the interface requires of the first transaction.

Sign-off
--------

::

    SIGNOFF OPEN yildun (not signed off): 26 passed; open: routing, electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc (2,861 s, 0 markers), lock, design, size, structure, placement, crossings (12 of 12), antenna, bench (18 of 18),
          coverage, equiv, grid, parasitics, corners, slack (36 of 36), constrained, clocks (16 of 16), exceptions, power, ir,
          macros, gatesim (24 of 24), rtl, lvs (27 of 27), mutants (27 of 30, 19 of 20), goals (3 of 3)
    OPEN  electrical   slew of the 16 output bond pads, 2.812 ns at slow (the tool row)
    OPEN  routing      top_layer: the 38 signal ports on TopMetal2 bond pads (the tool row)
    OPEN  sdc          limits/func: set_max_delay: 48 (at most 8) (the tool row of spi_cs_n into core_clk)
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Every open item is a 'tool:' row. The routing and electrical rows were tried again and found as before. The sdc row is new: spi_cs_n is timed against spi_sck with the host's 40 ns input delay and now also enters core_clk through the select synchronizer. The constrained check asks for a bound on that spi_sck-launched path, the timer counts the 40 ns in it, and the sdc check holds every set_max_delay to 8 ns. An early run with a second input delay of spi_cs_n against core_clk and the spi_sck launch cut failed the constrained check ("spi_sck to core_clk: no bound on the paths to u_spi_slave.u_select_sync.stage1"), so the constraints bound the path at 48 ns, and its slack is +3.428 ns at the slow corner. (This record first gave +6.128 ns, which is the slack of another path, into u_regfile.irq_enable[0], in the same report.)

The crossings check passes with the two changed entries: the SPI slave's "other" entry, whose reason now states the armed mechanism (the check lists it as "listed with a reason, and not verified"), and the soft resets' entry, which states that the tx output registers take rst_n alone. spi_cs_n's select synchronizer has a synchronizer entry of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (4261b00)
     - release 2.1 (929c93a)
   * - synthesized cells
     - 31,054
     - 31,852
   * - setup slack, func at slow
     - +0.168 ns
     - +0.332 ns
   * - hold slack, fast
     - +0.063 ns
     - +0.051 ns
   * - setup slack, shift at fast
     - +0.283 ns
     - +0.420 ns
   * - power on the workload, typical
     - 15.116 mW
     - 15.146 mW
   * - static IR drop
     - 0.12% (1.39 mV)
     - 0.12% (1.40 mV)
   * - mutants, default draw
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 98.9%, 97.4%
     - 98.9%, 97.4%
   * - estimate latency
     - 25,400 cycles
     - 25,399 cycles
   * - bench runs together
     - 57 s
     - 83 to 113 s

The size check now holds synthesis to 45,000 cells, 1.5 times the requirements' 30,000. Power splits into 7.19 mW in registers, 3.76 mW in the clock network, 2.04 mW in combinational logic, 0.42 mW in the SRAMs and 1.70 mW in the pads. The rtl check rests on 20,000 random cycles for 95 of its 22,438 compare points, the products of the tracker's shared multiplier and of the interpolator. Survivors of the default draw are 2 (queue_group_last not reset), 12 (the CORDIC's x not reset), 14 (a pending gate's clock inverted) and 107 (the CORDIC's busy not reset), of the kinds that the mutant record gives reasons for; no mutant was drawn in the changed lines of the interpolator, the tx port or the SPI slave.

Checks
------

``make checks`` passed every check, each with its own failing case failing as required:

- utilization: 50.54% placed and **51.84% final**, under the 52.0% limit. Release 2.1's layout ended at 52.05%, and seven earlier layouts with spares between 51.95% and 52.21%, so the margin rests on this placement.
- scan shift through four chains of 1,779, 1,747, 1,707 and 1,595 flops (1,708 cycles in chain 2), and the capture cycle with 25,928 bits compared and 1,384 masked.
- core_clk insertion 2.938 ns slow, 1.860 typical and 1.240 fast, skew 0.498 ns slow with the SRAM clock pins, clock-path transition 0.531 ns.
- four-state reset with ID 0x59434503; both latencies on the RTL and the final netlist (4 and 8 cycles); no data pin inside the pad ring over 0.85 ns; electromigration at most 8.8% of a limit; no signal wire above Metal5; wire reach 471 um; ``make spares``; the bench at 16, 20 and 24 lanes (estimate latency 19,719, 16,679 and 14,479 cycles); the long runs.

``make signoff`` ended with exit 0 after 3,692 s.

Hand-off
--------

``make handoff`` ran on the release's layout after the run, in 46 s: READBACK PASS within 5 ps of the sign-off slack, PADS PASS with 54 pads and BONDING PASS with 54 wires, and each damaged copy failed as required. Its manifest names 4261b00 with local changes, which are the rows that the run recorded in runs/signoff.csv.

After the run
-------------

The second mutant draw (``--seed 2``) on the release's sources and bench caught 26 of 30 and 18 of 20 in control logic, which meets the bar. Its control survivor 90 inverted the interpolator's state match in the logic of two_ended, so that the flag took the later estimate's state in every cycle of WEIGHT, RUN and DRAIN. It shows only when a later estimate completes during a late segment, and the scoreboard left such segments unchecked, since the completion time was in doubt. Commit fddcdf1 compares such a segment with both of the model's word sets, one of which it must match throughout, and ends the late run with a group whose estimate 1 completes about 1.5 us into a segment of bracket 0. With the mutant the run fails ("output m = 6 (stream segment 118) mixes its estimates: 178 of 512 words differ from estimate e at both ends, 228 from estimates e and e + 1"). On that bench the second draw caught 26 of 30 and 19 of 20 and the default draw 27 of 30 and 19 of 20, with the runs together at 57 s. The layout is unchanged.
