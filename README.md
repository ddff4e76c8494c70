# Yildun-CE

Yildun-CE is the ATSC-M/H training channel estimator chip. It takes 8-VSB symbols from the demodulator, correlates the six training sequences of each M/H group with the known training symbols, tracks each tap's Doppler rotation between sequences, and sends one interpolated 256-tap channel estimate per data segment to the equalizer. It is one flat chip, `yildun`, in IHP SG13G2 at 118.38 MHz, with twelve correlator lanes, nine SRAMs and a 54-pad ring, taken to a sealed and filled GDS.

<img src="doc/layout.png" alt="layout: SRAMs in blue, standard-cell rows in green, pad ring in orange, top power straps in grey, spare clusters in red" width="400">

The picture is drawn from the GDS of release 2.1.1 in the run at `929c93a`: SRAMs in blue, standard-cell rows in green, the pad ring in orange, the top power straps in grey and the 45 spare clusters as red squares, each drawn larger than the cluster.

## Status

The chip is **not signed off**. Releases 2.1 and 2.1.1 are made from commit `929c93a`, and the commits after it on main change documents, run records, pending rows, the layout picture, the metal change's path report and its buffering of slow new loads (flow/metal_eco.tcl and one setting), which only the metal level reads. Release 2.0 (`cb4c463`) stays as recorded below.

- **Release 2.1** is release 2.0's function laid out again from RTL with the frozen outline, pads, floorplan, limits and constraints, and two additions for a later metal-only change: 45 clusters of spare cells (9,635 um2, each a scan flop with reset, two nand2, nor2 and inv, an a21oi, o21ai, mux2, xor2, buf_4 and dlygate4sd3 and their own tie cells), placed along the enclosed channels first and then on a 240 um grid, and an ID whose revision byte comes from eight pairs of tie cells (plan, sections Spare cells and Revision byte). ID reads 0x59434501.
- **Release 2.1.1** is a metal-only change on release 2.1's final database: IRQ_STATUS and IRQ_ENABLE bit 6, queue_overflow, and ID 0x59434502 (interface document). The RTL, model and bench changes are patches in `eco/` applied to a copy. `make metal-eco` writes the change by hand in 15 spare gates, 2 spare flops and one spare repeater over four clusters, finds the nets that it reads by their function in the final netlist, and routes only the 46 changed nets on Metal1 to Metal4 with every other net held ([runs/metal-eco.rst](runs/metal-eco.rst)). Its own sign-off level, `yildun-metal`, proves the layout equal to the whole synthesized patched RTL and checks a frozen table against release 2.1's final layout: no cell added, removed, moved or resized, and ports, pins, pin order, outline, base layers, clock tree and the top metals unchanged.

The release run was one `make signoff SIGNOFF_FLAGS=--record` at `929c93a` from a clean checkout with an empty build folder, which built release 2.1's layout and then signed off both levels side by side, each followed by its own checks ([runs/release-929c93a.rst](runs/release-929c93a.rst)). Release 2.1 was therefore not run alone, as its work order asked, and its recorded rows were written by the same run.

- Release 2.1 ended **SIGNOFF OPEN yildun: 27 passed; open: routing, electrical**, the two faults of the check that release 2.0 carries, and recorded its rows in `runs/signoff.csv`. Among the passes are goals (power 15.146 mW against 21.0), drc with the kit's whole deck (0 markers), lvs (27 of 27), equiv, rtl, slack (36 of 36), clocks, gatesim (24 of 24), coverage and mutants (27 of 30, 19 of 20). Setup slack is +0.332 ns and hold +0.051 ns.
- Release 2.1.1 ended **SIGNOFF FAIL yildun-metal: 28 passed; failed: routing, electrical**. Routing is the base's tool item. Electrical holds the base's tool item and, at the slow corner, a real miss of the metal change: 5 pins of two of its nets over the 0.85 ns slew limit (1.20 ns on the irq next-state net, which runs 460 um from a size-1 spare gate, and 1.01 ns on the IRQ_ENABLE write strobe with its new branch). The run also read `signoff/pending` before the metal level's rows were copied into its checkout, so even the tool items counted as failures. Among its passes are equiv against the whole synthesized patched RTL, frozen (no cell added, removed, moved or resized; 46 nets rerouted), its goals, drc (0 markers) and lvs.
- `make checks` on release 2.1 passed every check but one: the final layout holds **52.05%** of the core against the 52.0% limit (placed 50.66%). The 45 spare clusters take 0.28 points, and layouts with spares varied between 51.95% and 52.21% from one placement to the next ([runs/spare-cells.rst](runs/spare-cells.rst)). The metal level's checks found no cell changed, no held layer's wire changed, and 9 masks changed, each with its reason (Metal1 to Metal5 and Via1 to Via4; the base layers and the top metals are unchanged).

Power on the workload at the typical corner is **15.146 mW** in release 2.1 and 15.148 mW in release 2.1.1, against the specification's budget of 21.0 mW, a sign-off goal that passed: 7.13 mW in registers, 3.72 mW in the clock network, 2.17 mW in combinational logic, 0.42 mW in the SRAMs and 1.70 mW in the pads. Release 2.0 drew 14.131 mW; the spare flops' clock pins and the leaf buffers that clock only spares take about half of the rise.

Open items, each in `signoff/pending`:

- `utilization_final`: the final layout of release 2.1 holds 52.05% of the core against 52.0% (`make check-utilization-final`), with the cause and the options not tried in [runs/spare-cells.rst](runs/spare-cells.rst). The metal level keeps every cell, so release 2.1.1 holds the same.
- `routing:top_layer` (both levels) is a fault of the check. It counts the 38 signal ports, which sit on the kit's bond pads in TopMetal2 as every pad of the ring needs, as nets above Metal5. The layout has no routed wire or via above Metal5, and `make check-signal-layers` stands in and passes.
- `electrical:slew/MODE/CORNER`, six items at each level, are a fault of the check, but for the metal level's two slow-corner items, which also hold the 5 pins of the metal change above, a miss of the change. After the release the change's script gained a spare buf_4 before such loads. Its first form left 21 pins over in a development run with a partial sign-off, since the buffers stood beside the loads, and its last form, the slowest load first with the buffer nearest the driver, cured the irq next-state net but left the IRQ_ENABLE strobe's 3 pins at 1.06 ns in a development run; no whole sign-off ran on it ([runs/metal-eco.rst](runs/metal-eco.rst)). The 16 output bond pads share each net with a pad pin that faces the 10 pF board load, which the sign-off configuration lists as facing the board, but that list takes only macro and pad pins, so the bond pads are held to the 0.85 ns data limit (2.812 ns at the slow corner). No other pin is over the limit, and `make check-data-slew` stands in and passes.
- `mutants_seed_2`: the second draw of mutants (`--seed 2`) catches 25 of 30, one short of the bar, and 19 of 20 in control logic, on release 2.1's RTL and bench (commit 6daca38). Its five survivors are of the kinds that release 1.2's second draw left: the resets of registers that are written before they are read (the rx FIFO's entries, a lane group's training digits, the hand-over's handed bits, spi_slave write_toggle_seen) and the FILTER write strobe fired early inside the interface's 8 cycles ([runs/release-cb4c463.rst](runs/release-cb4c463.rst)). The default draw passes.

Weaknesses listed, not failing any check: the register file's gate of one pending field can take its clock inverted (mutant 14 of the default draw) without any output of the bench changing in zero-delay simulation, since the field loads held SPI-side data; the correlator's unit gate is caught only by enables planted by hand, since every cycle that `make gate-plants` drops from it falls on a request that waits; a sequence found while the tracker's queue of 8 is full is never estimated, and the interface gives no least spacing for that case, though release 2.1.1 now raises IRQ_STATUS bit 6 for it; the patched bench's case at 12 lanes in which a lost sequence raises no schedule_error keeps one detection about 80 cycles from a job's end, not the 300 that the other detections keep, and fails loudly if that timing moves; no run writes ERROR_COUNT in the cycle of a late_estimate or output_underrun event with that field at 255, as the error_count run now does for fifo_overflow and schedule_error, so a mutant of the saturated value in those two fields would survive; the bench's twelve runs take 83 to 113 s together in the simulator against the 40 s that the sign-off command asks for, since every gated clock is a clock of its own there. CI's mutant lane took 14 and 23 minutes on clean clones of `cb4c463` and `7f13396`; with the bench built once a step instead of as one inlined coroutine, `make mutants` took 18 to 21 minutes on four cores of a shared machine against 45 before ([runs/bench-time.rst](runs/bench-time.rst)), and CI with the patched copy's bench as a lane of its own took 732 s on a clean clone of `16f6056`.

Not analysed or not delivered: coupling from Metal5 into the SRAM arrays, an ATPG pattern set and stuck-at coverage (no ATPG tool is installed; the capture check masks the flops that SRAM reads feed), and a full proof of register mapping for some compare points, which rest on random cycles. The 680 DRC markers where the kit's bond pads meet their I/O cells (Pad.fR on Metal2 to TopMetal2) lie wholly inside the kit's cells; the sign-off command notes them and does not count them, and nothing is waived ([runs/extra-drc.rst](runs/extra-drc.rst)).

Release 1.3.1 is commit `784dcf5`, the ERROR_COUNT change made as an ECO on release 1.2's final database; release 1.3 is `76ab377`, release 1.2 `76bdcbd`, release 1.1 `82ad5d8` and release 1.0 `ff32a1e`. Each rebuilds at its own commit, and all were made with their open items, not signed off. The ECO's scripts and configuration left main with release 2.0, and the plan's section The ERROR_COUNT change describes them as they were.

## Targets and results

Figures are from the release run of releases 2.1 and 2.1.1 at commit `929c93a` and from release 2.0's run at `cb4c463`, both recorded in `runs/signoff.csv`. Timing is flat, with 5% OCV and extracted parasitics, at the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for hold.

| target | limit | release 2.1 (929c93a) | release 2.0 | from |
|---|---|---|---|---|
| core clock, func | 8.447 ns | +0.332 ns (slow), hold +0.051 ns (fast); 2.1.1 +0.332 ns, +0.049 ns | setup slack +0.480 ns (slow), hold +0.103 ns (fast) | sign-off slack |
| shift and capture, 25 MHz | 40 ns | +0.420 ns (fast), hold +0.051 ns | setup slack +0.269 ns (fast), hold +0.103 ns | sign-off slack |
| writes from the SPI side into the core | 8.0 ns | met | met | sign-off slack |
| power on the workload, typical corner | 21.0 mW | 15.146 mW; 2.1.1 15.148 mW | 14.131 mW | sign-off power, goals |
| static IR drop | 3% | 0.12% (1.40 mV) | 0.11% (1.29 mV) | sign-off ir |
| estimate latency | 27,456 cycles | 25,399 cycles | 25,399 cycles | bench `+test=workload` |
| sample-buffer read address to lane window | 4 cycles | 4, RTL and final netlist | 4 on every sample, RTL and final netlist | `make check-latency`, `make check-latency-netlist` |
| estimate-store read to output-buffer write | 8 cycles | 8, RTL and final netlist | 8 on every even and odd tap, RTL and final netlist | same |
| core_clk insertion from the port | 3.5 ns | 3.261 ns slow, 2.044 typical, 1.350 fast | 3.044 ns slow, 1.927 typical, 1.279 fast | `make check-clock-tree` on the run's parasitics |
| core_clk skew, SRAM clock pins included | 0.7 ns | 0.448 ns slow | 0.390 ns slow (scan_clk 0.482) | same |
| clock-path transition | 0.55 ns | 0.531 ns | 0.531 ns at the core_clk pad pin | same |
| clock slew at the sinks, sign-off's bar | 150 ps | 96.4 ps | 99.9 ps at typical | sign-off clocks |
| data transition inside the pad ring | 0.85 ns | met | met in both modes at every corner | `make check-data-slew` |
| wire reach from a driver to a sink | 500 um | 480 um | 480 um | `make check-wire-reach` |
| DC electromigration | technology LEF | worst 10.6% of its limit | worst 10.4% of its limit, a Metal1 rail | `make check-em` |
| square core at 52%, fixed at RTL freeze | 52% | 50.66% placed, **52.05% final, failed** | 50.28% placed, 51.53% final | `make check-utilization`, `make check-utilization-final` |
| DRC | none | none at either level | none with the kit's whole deck | sign-off drc |
| LVS | clean | 27 of 27 at either level | clean, 27 of 27 | sign-off lvs |
| equivalence and register mapping | proved | passed at both levels, 96 points on random runs | passed; 6,675 of 6,772 register next states proved, the other 97 rest on 64 random runs | sign-off equiv, rtl |
| gate-level simulation | passes | 24 of 24 at both levels | 24 of 24 | sign-off gatesim |
| coverage | 90% lines and branches | 98.9%, 97.4% | 98.9% lines, 97.4% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 at both levels | 27 of 30, 17 of 20 | sign-off mutants |
| scan shift through four chains | longest at most release 1.2's 1,754 and 32 | 1,773, 1,743, 1,705 and 1,594 | 1,764, 1,731, 1,694 and 1,581 shift cycles | `make check-scan` |
| capture cycle in test mode | every captured bit as the netlist before scan | 25,872 bits compared, 1,384 masked | 25,692 bits compared, 1,384 masked | `make check-scan-capture` |
| no control output unknown after reset | none | none | none in four states | `make check-xstate` |
| every lane count from 12 to 24 | bench passes | passes at 16, 20 and 24 lanes | passes at 16, 20 and 24 lanes | `make check-lanes` |
| a narrow gate enable loses data | every gate caught | 89 of 90 (`make gate-plants` on the release 2.1 bench) | 89 of 90 by one dropped cycle, the correlator's unit gate by planted enables | `make gate-plants` |


## Building

The project needs the installed `signoff` command, which is its sign-off, the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`. `build/` holds everything that is built, and may be a link to a cache folder. A stage is redone when the content of its inputs changes.

| command | what it does |
|---|---|
| `make test` | the landing checks, as CI runs them: the bench with coverage and mutants, beside synthesis and the flow to detailed placement, the floorplan check, the flow's bad inputs, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design |
| `make bench` | the bench runs on the RTL |
| `make place` | synthesis and the flow to detailed placement |
| `make route` | clock trees, repair and routing |
| `make signoff` | the layout from an empty build, with its routed parasitics for the flow's last repair, then the whole sign-off run (`SIGNOFF_FLAGS=--record` records its figures in `runs/signoff.csv`), then the project's checks, and beside them the metal level (`make signoff-metal`); fails if any part fails, and writes the time of each part to `build/signoff/times.txt` |
| `make checks` | the project's own checks on the final layout, each run even after another fails: scan shift, a capture cycle in test mode on the final netlist, four-state reset, fixed latencies on the RTL and the final netlist, clock insertion, skew and clock slew, the data slew limit inside the pad ring, utilization, electromigration, signal layers, wire reach, the bench at 16 to 24 lanes, and the long bench runs |
| `make handoff` | the hand-off views of the final layout in `build/handoff/` (GDS, LEF abstract, Liberty at each corner, netlist, SPEF, SDC, manifest), each read back, with the pad table and bonding checks |
| `make area-by-class` | cell area of the placed and final layouts by the step that placed each cell |
| `make hold-by-sink` | hold buffers of the final layout by the pin where each chain of them ends |
| `make bus-plan`, `make density-windows`, `make layout-image` | the bus plan's figures, the metal coverage of every density window, and the picture above, from the final layout |
| `make pad-list`, `make bonding-diagram` | the pad table of `doc/pads.rst` and `doc/bonding.png` from the final layout |
| `make bench-long-gap` | the bench's long runs, outside the sign-off bench for run time: across a gap of 34 sequence spacings, and schedule_error taken past 255 |
| `make gate-plants` | every clock gate in turn closed in one cycle in which its enable rises; the bench's runs must catch each |
| `make eco-source`, `make eco-bench`, `make eco-mutants` | release 2.1.1's patches in `eco/` applied to a copy of the sources in `build/eco/src`, and the sign-off bench, then also coverage and mutants, on that copy under `signoff/yildun-metal.toml` |
| `make metal-eco`, `make metal-gds` | release 2.1.1's metal change on release 2.1's final database: nets found by function, spares connected, the changed nets routed with every other net held, and its GDS |
| `make signoff-metal` | the metal level alone: the patched copy's synthesis, the metal change, `signoff run signoff/yildun-metal.toml` and its checks (`make metal-checks`: spares used and nets changed by layer, masks changed with their reasons, spares, clock tree, data slew, final utilization, electromigration, signal layers and wire reach on the metal layout) |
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
