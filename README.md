# Yildun-CE

Yildun-CE is the ATSC-M/H training channel estimator chip. It takes 8-VSB symbols from the demodulator, correlates the six training sequences of each M/H group with the known training symbols, tracks each tap's Doppler rotation between sequences, and sends one interpolated 256-tap channel estimate per data segment to the equalizer. It is one flat chip, `yildun`, in IHP SG13G2 at 118.38 MHz, with twelve correlator lanes, nine SRAMs and a 54-pad ring, taken to a sealed and filled GDS.

<img src="doc/layout.png" alt="layout: SRAMs in blue, standard-cell rows in green, pad ring in orange, top power straps in grey, spare clusters in red" width="400">

The picture is drawn from the GDS of release 2.2.2 in the run at `517430f`: SRAMs in blue, standard-cell rows in green, the pad ring in orange, the top power straps in grey and the 45 spare clusters as red squares, each drawn larger than the cluster. [doc/ring_corner.png](doc/ring_corner.png) shows the core ring's south-west corner from the same GDS: the VDD and VSS rings, 10 um wide and 5 um apart, on TopMetal1 (blue, north to south) and TopMetal2 (red, east to west), with the pads in orange.

## Status

The chip is **not signed off**: the sign-off verdict is OPEN, and every open item is a fault of the check ('tool:' rows in `signoff/pending`). Release 2.2.2 is made from commit `517430f` in one run ([runs/release-517430f.rst](runs/release-517430f.rst)), and the commits after it on main change documents, pending rows' reasons, the run record, the recorded figures and the layout picture.

Release 2.2.2 is release 2.2.1 with the core ring's VDD and VSS rings 5 um apart instead of 2 um, laid out again from RTL with release 2.2.1's sources, outline, die, pads, pin order, floorplan, spare clusters, limits and constraints. The two 10 um rings ran 1,885.65 um side by side on TopMetal2 along the south and north sides, 2 um apart, where the kit asks 5.0 um beside a line wider than 5.0 um over a parallel run of more than 50 um (rule TM2.bR). The sign-off run holds TM2.bR as the kit codes it, which finds no pair of which both lines are wide, so its DRC passed the gaps. `make check-top-metal-space` holds such pairs to the rule on the final GDS: it found the two gaps on release 2.2.1's layout and finds none now (plan, section Power grid). The placement is release 2.2.1's, and the scan chains with it. ID reads 0x59434503, as in releases 2.2 and 2.2.1.

Release 2.2.1 is release 2.2 with one mend in the interpolator, laid out again from RTL with release 2.2's outline, die, pads, pin order, floorplan, spare clusters, limits and constraints. Segment numbers are 16 bits, and each entry of the interpolator's estimate table now also counts how far m has passed it, so brackets, the weight and the estimates that the output still needs hold however long no estimate comes (plan, section Interpolation). In release 2.2, 32,768 segments without an estimate (2.5 s of 832-symbol segments, as with no M/H groups or CTRL.enable at 0) stopped the output until the next estimate, the first detections after a gap of 32,768 to 65,535 segments raised schedule_error, and the weight of a bracket of 65,536 segments or more took m - t(e) modulo 65,536. Each of the three cases has a long run of the bench that failed on release 2.2's RTL and passes now, and the late run's last step reaches the same rules inside the sign-off bench. ID reads 0x59434503, as in release 2.2.

Release 2.2 was laid out from RTL with release 2.1's outline, die, pads, pin order, floorplan, spare clusters and limits, but for the planned size, now the requirements' 30,000 cells, which holds synthesis to 45,000. Its sources, and so release 2.2.1's, hold release 2.1.1's queue_overflow change, bit 6 of IRQ_STATUS and IRQ_ENABLE, and three mends of behaviour that the interface document specifies:

- Output segments take the bracket t(e) <= m < t(e + 1) from the segment numbers of all eight estimates that the ring holds, so OUT_DELAY can be raised or brought back inside its bounds, and schedule_error counts a detection of e + 8 only while the output still needs estimate e (plan, section Interpolation).
- tx_data, tx_valid and tx_seg_start take rst_n alone, so CTRL.tx_reset and core_reset reach them at a rising edge of tx_clk.
- After rst_n the SPI slave stays clear until the core has seen spi_cs_n high, so the rest of a transaction that rst_n cuts writes nothing, and the slave leaves its clear only while spi_sck idles. The first transaction after rst_n needs spi_cs_n high for 50 ns (interface document, section Resets).

The release run was one `make signoff SIGNOFF_FLAGS=--record` at `517430f` from a clean checkout with an empty build folder. It ended **SIGNOFF OPEN yildun: 26 passed; open: routing, electrical, sdc**. Among the passes are goals (power 14.955 mW against 21.0), drc with the kit's whole deck, its recommended rules included (0 markers), lvs (27 of 27), equiv, rtl, size (31,494 cells against 45,000), crossings, slack (36 of 36), clocks, gatesim (24 of 24), coverage and mutants (27 of 30, 19 of 20). Setup slack is +0.181 ns and hold +0.051 ns. `make checks` then passed every check, no pair of wide TopMetal2 lines under 5 um and the final utilization at 52.00% among them, and `make handoff` passed (READBACK, PADS with 54 pads, BONDING with 54 wires).

Open items, each in `signoff/pending`:

- `routing:top_layer` is a fault of the check. It counts the 38 signal ports, which sit on the kit's bond pads in TopMetal2 as every pad of the ring needs, as nets above Metal5. The layout has no routed wire or via above Metal5, and `make check-signal-layers` stands in and passes.
- `electrical:slew/MODE/CORNER`, six items, are a fault of the check. The 16 output bond pads share each net with a pad pin that faces the 10 pF board load, which the sign-off configuration lists as facing the board, but that list takes only macro and pad pins, so the bond pads are held to the 0.85 ns data limit (2.812 ns at the slow corner). No other pin is over the limit, and `make check-data-slew` stands in and passes.
- `sdc:limits/func` (with its row for the early run) is a fault of the check. spi_cs_n is timed against spi_sck with the host's 40 ns input delay and also enters core_clk through the SPI slave's select synchronizer. The constrained check asks for a bound on that path, the timer counts the 40 ns in it, and the sdc check holds every set_max_delay to 8 ns. The constraints bound it at 48 ns, 8 ns inside the chip, and the slack check passes it with +2.968 ns at the slow corner. A form with a second input delay against core_clk failed the constrained check.

Weaknesses listed, not failing any check:

- The tx output registers load a stage that a soft reset clears asynchronously. A soft reset that lands in a tx_clk edge's setup window can leave an output register metastable for that edge, and the last word of the cut segment can then mix the word and the idle value. With tx_clk stopped, a soft reset leaves the tx outputs as they were until the clock restarts.
- The SPI slave's clear is the XOR of spi_cs_n and the armed flag. It is free of glitches because armed sets two to three core_clk cycles after spi_cs_n rises, inside the 50 ns that spi_cs_n must stay high, and never changes while spi_cs_n is low; no check proves it. A transaction that starts within about 34 ns of rst_n rising can be taken misaligned, which the interface's 50 ns rule excludes.
- A sequence detected in the cycle of the bracket compare is handled by reasoning alone, since no run reaches it. The e + 8 decision uses the m of the last segment start that the interpolator took, so a start ignored while it was busy leaves it one segment old, on the side that raises schedule_error. The interpolator's lap counts (plan, section Interpolation) are run across up to 66,040 segment numbers in the long runs, on segments of 16 symbols; the late run's last step and the long run stretch_slots take an estimate past 65,536 and then step OUT_DELAY to 1023, which takes m back below it. No run goes past 98,304 segments, so the third lap rests on reasoning, and the bench drives no segment shorter than one symbol or longer than 832.
- The bench's model of the least spacing leaves out the waits at pass ends, so it gives 2,305 symbols at 24 lanes where the plan derives 2,312; no run spaces sequences between the two. The interface's core_reset row names the rx FIFO but not the rest of the rx port, which core_reset also resets. The bench's monitor of a segment's end misses a segment cut after an odd number of words, which the new tx test checks another way.
- Output port B of the output buffer changes its enable and address off a tx_clk edge under a soft reset, and the read is discarded.
- `make gate-plants` at `5f25e29` (release 2.2.1's sources, which are release 2.2.2's) caught 89 of 90 clock gates by one dropped cycle, in 26 minutes on four cores beside the release run. The correlator's unit gate is not caught, since every cycle that it drops falls on a request that waits, and is caught only by enables planted by hand.
- The register file's gate of one pending field can take its clock inverted (mutant 14 of the default draw) without any output of the bench changing in zero-delay simulation, since the field loads held SPI-side data; the long runs do not write ERROR_COUNT in the cycle of a late_estimate or output_underrun event with that field at 255.
- The second draw of mutants (`signoff run ... --only lock,design,bench,coverage,mutants --seed 2`) on release 2.2.1's sources (`5f25e29`), which are release 2.2.2's, catches 26 of 30 and 17 of 20 in control logic, so it meets the bar. Its survivors are the resets of registers written before they are read (the hand-over's handed bits, the rx FIFO's entries, a lane group's training digits, the correlator's res_last), the FILTER write strobe fired early inside the interface's 8 cycles, the CORDIC's start held at 0, which the mutant record argues, and survivor 95, which holds one slot's lap 2 condition at 1 so that the slot steps to lap 3 at the next compare. The sign-off bench takes only slot 0 past 65,536, since the lap logic has one copy for each of the eight slots and each slot past 65,536 takes 6 ms of simulated stream; the long run stretch_slots takes every slot past 65,536 and back and fails with slot 2's condition held at 1. On the same sources the default draw catches 27 of 30 and 19 of 20, as in the release run.
- The final utilization is 52.00% (51.996%) against the 52.0% limit, a margin of 143 um2 of cells that rests on this layout: release 2.2.1's layout, with the same placement and the rings 2 um apart, ended at 51.99%, release 2.2's at 51.84% with 440 fewer cells, seven earlier layouts with spares between 51.95% and 52.21%, and release 2.1's at 52.05%.
- The kit codes its other wide-line spacing rules, M1.e, M1.f, Mn.e and Mn.f on Metal1 to Metal5, as it codes TM2.bR, so the sign-off run would not find two wide lines too close on those layers either, and no project check holds them. A probe of release 2.2.2's GDS (the run at `517430f`), not kept as a check, held pairs of wide lines on those layers to those rules and found none in the chip's own wiring, power grid and vias; it did not look inside the kit's cells.
- The bench's twelve runs took 68 s together in the sign-off run of release 2.2.2 (59 s in release 2.2.1's) against the 40 s that the sign-off command asks for, since every gated clock is a clock of its own in the simulator; the late run's stretch step adds about 10 s. CI took 358 s on a clean clone of `517430f`, beside the release run, and 269 s on one of `e52494d`, each with every lane passed.
- Releases 2.2.2 and 2.2.1 read the same ID as release 2.2, so software cannot tell the three apart; no silicon of any exists.

Not analysed or not delivered: coupling from Metal5 into the SRAM arrays, an ATPG pattern set and stuck-at coverage (no ATPG tool is installed; the capture check masks the flops that SRAM reads feed), and a full proof of register mapping for 96 registers in the run of release 2.2.2, which rest on random cycles. The 680 DRC markers where the kit's bond pads meet their I/O cells lie wholly inside the kit's cells; the sign-off command notes them and does not count them, and nothing is waived ([runs/extra-drc.rst](runs/extra-drc.rst)).

Earlier releases each rebuild at their own commit, and all were made with their open items, not signed off: release 2.2.1 at `5f25e29`, release 2.2 at `4261b00`, release 2.1 and 2.1.1 at `929c93a` (the metal change's scripts as last changed at `d7181a2`), release 2.0 at `cb4c463`, release 1.3.1 at `784dcf5`, release 1.3 at `76ab377`, release 1.2 at `76bdcbd`, release 1.1 at `82ad5d8` and release 1.0 at `ff32a1e`. The metal change of release 2.1.1 (`eco/`, `metal.mk`, `tools/metal.mk`, `flow/metal_eco.tcl`, `flow/route_held.tcl`, `flow/metal_final.tcl` and its configuration `eco/yildun-metal.toml`) stays in the tree outside the build and CI, and runs at `d7181a2`; the plan's section Release 2.1.1 describes it.

## Targets and results

Figures are from the release run of release 2.2.2 at commit `517430f` and from release 2.2.1's run at `5f25e29`, both recorded in `runs/signoff.csv` in their time. Timing is flat, with 5% OCV and extracted parasitics, at the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for hold.

| target | limit | release 2.2.2 (517430f) | release 2.2.1 (5f25e29) | from |
|---|---|---|---|---|
| core clock, func | 8.447 ns | +0.181 ns (slow), hold +0.051 ns (fast) | +0.197 ns, hold +0.051 ns | sign-off slack |
| shift and capture, 25 MHz | 40 ns | +0.371 ns (fast), hold +0.051 ns | +0.360 ns, hold +0.051 ns | sign-off slack |
| writes from the SPI side into the core, spi_cs_n into its synchronizer | 8.0 ns | met; spi_cs_n +2.968 ns against 48 ns from the port (the sdc row) | met; spi_cs_n +2.820 ns | sign-off slack |
| power on the workload, typical corner | 21.0 mW | 14.955 mW | 14.954 mW | sign-off power, goals |
| static IR drop | 3% | 0.11% (1.33 mV) | 0.11% (1.33 mV) | sign-off ir |
| size | 45,000 cells (1.5 times 30,000) | 31,494 | 31,494 | sign-off size |
| estimate latency | 27,456 cycles | 25,400 cycles | 25,400 cycles | bench `+test=workload` |
| sample-buffer read address to lane window | 4 cycles | 4, RTL and final netlist | 4 | `make check-latency`, `make check-latency-netlist` |
| estimate-store read to output-buffer write | 8 cycles | 8, RTL and final netlist | 8 | same |
| core_clk insertion from the port | 3.5 ns | 3.015 ns slow, 1.908 typical, 1.289 fast | 3.040 ns slow, 1.911 typical, 1.288 fast | `make check-clock-tree` on the run's parasitics |
| core_clk skew, SRAM clock pins included | 0.7 ns | 0.464 ns slow | 0.513 ns slow | same |
| clock-path transition | 0.55 ns | 0.531 ns | 0.531 ns | same |
| clock slew at the sinks, sign-off's bar | 150 ps | 103.5 ps | 100.2 ps | sign-off clocks |
| data transition inside the pad ring | 0.85 ns | met | met | `make check-data-slew` |
| wire reach from a driver to a sink | 500 um | 479 um | 479 um | `make check-wire-reach` |
| DC electromigration | technology LEF | worst 9.8% of its limit | worst 9.8% | `make check-em` |
| square core at 52%, fixed at RTL freeze | 52% | 50.76% placed, 52.00% final | 50.76% placed, 51.99% final | `make check-utilization`, `make check-utilization-final` |
| DRC | none | none with the kit's whole deck | none | sign-off drc |
| TopMetal2 space between two lines wider than 5.0 um over a run of more than 50 um (TM2.bR) | 5.0 um | no pair under it | 2 pairs at 2 um, the core rings (on a rebuild of release 2.2.1's sources) | `make check-top-metal-space` |
| LVS | clean | 27 of 27 | 27 of 27 | sign-off lvs |
| equivalence and register mapping | proved | passed; 6,707 of 6,803 register next states proved, the other 96 rest on 64 random runs | passed, 97 points on random runs | sign-off equiv, rtl |
| crossings | each with its scheme | 12 of 12 | 12 of 12 | sign-off crossings |
| gate-level simulation | passes | 24 of 24 | 24 of 24 | sign-off gatesim |
| coverage | 90% lines and branches | 98.8%, 97.2% | 98.8%, 97.2% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | sign-off mutants |
| scan shift through four chains | longest at most release 1.2's 1,754 and 32 | 1,780, 1,753, 1,712 and 1,600 flops | the same | `make check-scan` |
| capture cycle in test mode | every captured bit as the netlist before scan | 25,996 bits compared, 1,384 masked | the same | `make check-scan-capture` |
| no control output unknown after reset | none | none | none | `make check-xstate` |
| every lane count from 12 to 24 | bench passes | passes at 16, 20 and 24 lanes | passes | `make check-lanes` |
| a narrow gate enable loses data | every gate caught | 89 of 90 (`make gate-plants` at `5f25e29`, the same sources) | 89 of 90 | `make gate-plants` |

## Building

The project needs the installed `signoff` command, which is its sign-off, the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`. `build/` holds everything that is built, and may be a link to a cache folder. A stage is redone when the content of its inputs changes.

| command | what it does |
|---|---|
| `make test` | the landing checks, as CI runs them: the bench with coverage and mutants, beside synthesis and the flow to detailed placement, the floorplan check, the flow's bad inputs, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design |
| `make bench` | the bench runs on the RTL |
| `make place` | synthesis and the flow to detailed placement |
| `make route` | clock trees, repair and routing |
| `make signoff` | the layout from an empty build, with its routed parasitics for the flow's last repair, then the whole sign-off run (`SIGNOFF_FLAGS=--record` records its figures in `runs/signoff.csv`), then the project's checks; fails if any part fails, and writes the time of each part to `build/signoff/times.txt` |
| `make checks` | the project's own checks on the final layout, each run even after another fails: scan shift, a capture cycle in test mode on the final netlist, four-state reset, fixed latencies on the RTL and the final netlist, clock insertion, skew and clock slew, the data slew limit inside the pad ring, utilization, electromigration, TopMetal2 wide-line spacing, signal layers, wire reach, the bench at 16 to 24 lanes, and the long bench runs |
| `make handoff` | the hand-off views of the final layout in `build/handoff/` (GDS, LEF abstract, Liberty at each corner, netlist, SPEF, SDC, manifest), each read back, with the pad table and bonding checks |
| `make area-by-class` | cell area of the placed and final layouts by the step that placed each cell |
| `make hold-by-sink` | hold buffers of the final layout by the pin where each chain of them ends |
| `make bus-plan`, `make density-windows`, `make layout-image`, `make ring-corner-image` | the bus plan's figures, the metal coverage of every density window, the picture above and the close view of the core ring's corner, from the final layout |
| `make pad-list`, `make bonding-diagram` | the pad table of `doc/pads.rst` and `doc/bonding.png` from the final layout |
| `make bench-long-gap` | the bench's long runs, outside the sign-off bench for run time: across a gap of 34 sequence spacings, schedule_error taken past 255, and three stretches of 40,040 to 66,040 segment numbers without an estimate, and one of 65,728 after each of the eight ring slots |
| `make gate-plants` | every clock gate in turn closed in one cycle in which its enable rises; the bench's runs must catch each |
| `make spares` | every spare cluster with its place and cells, the spare area, and the reach from the logic to a free spare of each kind around the SRAMs |
| `python3 scripts/power_by_unit.py RUN` | power of a sign-off run by unit, lane group and clock gate, with each gate's clocked share |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with arithmetic, units, sizing, latencies, floorplan, clock tree, power grid and scan as built
- [doc/interface.rst](doc/interface.rst): pads, SPI, registers, resets and contention
- [doc/integration.rst](doc/integration.rst): supplies, clocks, reset, start-up, test, power, the hand-off views and what an integrator must know
- [doc/pads.rst](doc/pads.rst) and [doc/bonding.png](doc/bonding.png): pad list and QFN-80 bonding plan
- [doc/bus_plan.rst](doc/bus_plan.rst): stations, layers and repeaters of the long buses
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers them
- [runs/](runs/runs.rst): the run table and the records of runs that decided something
