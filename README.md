# Yildun-CE

Yildun-CE is the ATSC-M/H training channel estimator chip. It takes 8-VSB symbols from the demodulator, correlates the six training sequences of each M/H group with the known training symbols, tracks each tap's Doppler rotation between sequences, and sends one interpolated 256-tap channel estimate per data segment to the equalizer. It is one flat chip, `yildun`, in IHP SG13G2 at 118.38 MHz, with twelve correlator lanes, nine SRAMs and a 54-pad ring, taken to a sealed and filled GDS.

<img src="doc/layout.png" alt="layout: SRAMs in blue, standard-cell rows in green, pad ring in orange, top power straps in grey" width="400">

The picture is drawn from the GDS of the release 1.2 run: SRAMs in blue, standard-cell rows in green, the pad ring in orange and the top power straps in grey.

## Status

The chip is **not signed off**. Release 1.2 is commit `76bdcbd`. Its whole run, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty build folder, ended **SIGNOFF OPEN**: 27 checks passed in both modes (`func`, `shift`) at every corner, the DRC check ran the kit's whole deck with its extra rules and found no marker, and two checks stayed open on items of the pending list, both faults of the check ([runs/release-76bdcbd.rst](runs/release-76bdcbd.rst)). Of the project's checks, which `make signoff` runs after the verdict, only `check-utilization-final` failed, and it is listed. `make handoff` on the same build wrote the hand-off views, which read back the sign-off slack to 0.0 ps ([doc/integration.rst](doc/integration.rst)). The figures below are from that run unless their row names another. Later commits change documents only.

Release 1.2 states design-rule limits in both modes' constraints (data transition 0.85 ns, clock-path transition 0.55 ns, fanout 8), builds the tree to a 0.15 ns aim, splits long wires at every repair and last in the ECO, holds Metal5 over the SRAMs back in global routing, shares tie cells among the SRAMs' constant pins, and adds three project checks: a capture cycle in test mode, the data slew limit inside the pad ring, and the 500 um wire reach ([runs/design-rules.rst](runs/design-rules.rst)). Skew is held to one definition, given in [doc/plan.rst](doc/plan.rst), which also explains the sign-off command's recorded clock_skew_ns.

Open items, each in `signoff/pending`:

- `routing:top_layer` is a fault of the check. It counts the 38 signal ports, which sit on the kit's bond pads in TopMetal2 as every pad of the ring needs, as nets above Metal5. The layout has no routed wire or via above Metal5, and `make check-signal-layers` stands in and passes.
- `electrical:slew/MODE/CORNER`, six items, are a fault of the check. The 16 output bond pads share each net with a pad pin that faces the 10 pF board load, which the sign-off configuration lists as facing the board, but that list takes only macro and pad pins, so the bond pads are held to the 0.85 ns data limit (2.812 ns at the slow corner). No other pin is over the limit, and `make check-data-slew` stands in and passes.
- `utilization_final`: the final layout holds 52.91% of the frozen square core, over the 52.0% that `make check-utilization-final` holds it to. The placed design holds 51.82% and passes `make check-utilization`. The clock tree, hold buffers and repair after placement add 37,380 um2, and 65% of the hold buffers sit at SRAM inputs ([runs/area-recovery.rst](runs/area-recovery.rst)).
- `mutants_seed_2`: the second draw of mutants (`--seed 2`) catches 25 of 30, one short of the bar, on commit `73368f6` with the release's RTL and bench. Survivor 28 makes a FILTER write take effect up to two cycles early, inside the 8 cycles that the interface allows, and the other four take away resets that no pad can show ([runs/mutants.rst](runs/mutants.rst)). The default draw of the release run catches 28 of 30 and 19 of 20 in control logic.

Not analysed or not delivered: coupling from Metal5 into the SRAM arrays (the bus plan reports 278 um of the write span and 706 um of the capture-to-tap-select span inside SRAM outlines), an ATPG pattern set and stuck-at coverage (no ATPG tool is installed; the capture check masks the 346 flops that SRAM reads feed), and a full proof of register mapping for 96 of 22,297 compare points, which rest on random cycles.

The 680 DRC markers where the kit's bond pads meet their I/O cells (Pad.fR on Metal2 to TopMetal2) lie wholly inside the kit's cells. The sign-off command notes them and does not count them, and nothing is waived ([runs/extra-drc.rst](runs/extra-drc.rst)).

Release 1.1, the previous release, is commit `82ad5d8`. Its whole run ended SIGNOFF OPEN with the routing item alone open, with no design-rule limit in its constraints, and with the final layout at 53.28% ([runs/release-82ad5d8.rst](runs/release-82ad5d8.rst)). Release 1.0 is commit `ff32a1e`. All releases were made with their open items, not signed off.

RTL was frozen at commit `fa6505a`. Four RTL changes followed, each with the failing check that asked for it: late_estimate before the next sequence is detected, a segment started during a tx reset, the order of the halves after tx_clk stops, and the tracker's rotation after a gap between groups.

## Targets and results

Figures are from the release 1.2 run at commit `76bdcbd` (`make signoff SIGNOFF_FLAGS=--record`, figures in `runs/signoff.csv`), with release 1.1 (`82ad5d8`) beside them. Timing is flat, with 5% OCV and extracted parasitics, at the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for hold.

| target | limit | release 1.2 | release 1.1 | from |
|---|---|---|---|---|
| core clock, func | 8.447 ns | setup slack +0.713 ns (slow), hold slack +0.087 ns (fast) | +0.365 ns, +0.110 ns | sign-off slack |
| shift and capture, 25 MHz | 40 ns | setup slack +0.280 ns (scan_en into spi_miso, fast), hold +0.087 ns | +0.174 ns, +0.110 ns | sign-off slack |
| estimate latency | 27,456 cycles | 25,399 cycles | same | bench `+test=workload` |
| sample-buffer read address to lane window | 4 cycles | 4 on every sample, RTL and final netlist | same | `make check-latency`, `make check-latency-netlist` |
| estimate-store read to output-buffer write | 8 cycles | 8 on every even and odd tap, RTL and final netlist | same | same |
| core_clk insertion from the pad | 3.5 ns | 2.728 ns slow, 1.722 typical, 1.155 fast, counted from the core_clk port | 2.745 ns slow | `make check-clock-tree` on the run's parasitics |
| core_clk skew, SRAM clock pins included | 0.7 ns | 0.253 ns slow, 0.097 ns fast (scan_clk 0.260, 0.163) | 0.304 ns slow (scan_clk 0.440) | same |
| skew of rx_clk, tx_clk, spi_sck | 0.7 ns, held by the project | 0.131, 0.047, 0.181 ns slow | not measured | same |
| clock-path transition | 0.55 ns | 0.531 ns at the core_clk pad pin, below 0.35 ns inside the pads | no limit | same |
| data transition inside the pad ring | 0.85 ns | met in both modes at every corner; worst of the long buses 0.738 ns | no limit; 1.220 ns | `make check-data-slew`, `make bus-plan` |
| wire reach from a driver to a sink | 500 um | 469 um | 1,280 um, 13 nets over | `make check-wire-reach` |
| port budgets, skew at port registers | the specification's | met | met | sign-off sdc, clocks |
| power of the workload | none set | 26.1 mW at the typical corner | 27.5 mW | sign-off power |
| static IR drop per rail | 3% | 0.20% (2.43 mV) | 0.20% (2.37 mV) | sign-off ir |
| DC electromigration | technology LEF | worst 26.9% of its limit, a Metal1 rail | 14.9% | `make check-em` |
| square core at 52%, fixed at RTL freeze | 52% | 51.82% placed, 52.91% final | 51.99% placed, 53.28% final | `make check-utilization`, `make check-utilization-final` |
| die area | 6,604,900 um2 | 6,604,900 um2 (2,570 um square) | same | sign-off goals |
| logic cells | about 30,000 | 35,302 at 12 lanes, the count nearest the estimate | same | sign-off size, [runs/lanes.rst](runs/lanes.rst) |
| DRC | none | none with the kit's whole deck, extra rules included (680 markers where the kit's bond pads meet their I/O cells not counted) | same | sign-off drc |
| LVS | clean | clean, 27 of 27 | same | sign-off lvs |
| equivalence and register mapping | proved | passed; register mapping rests on random simulation for 96 of 22,297 compare points | passed, 97 points | sign-off equiv, rtl |
| gate-level simulation | passes | 22 of 22 | same | sign-off gatesim |
| coverage | 90% lines and branches | 98.8% lines, 97.2% branches | same | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | same | sign-off mutants |
| scan shift through four chains | every bit out after the chain's length | passes, 1,754, 1,724, 1,685 and 1,574 shift cycles | passes | `make check-scan` |
| capture cycle in test mode | every captured bit as the netlist before scan | 25,560 bits compared over 4 patterns, 1,384 fed by SRAM reads masked | not simulated | `make check-scan-capture` |
| no control output unknown after reset | none | none in four states | same | `make check-xstate` |
| every lane count from 12 to 24 | bench passes | passes at 16, 20 and 24 lanes | same | `make check-lanes` |

## Building

The project needs the installed `signoff` command, which is its sign-off, the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`. `build/` holds everything that is built, and may be a link to a cache folder. A stage is redone when the content of its inputs changes.

| command | what it does |
|---|---|
| `make test` | the landing checks, as CI runs them: the bench with coverage and mutants, beside synthesis and the flow to detailed placement, the floorplan check, the flow's bad inputs, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design |
| `make bench` | the bench runs on the RTL |
| `make place` | synthesis and the flow to detailed placement |
| `make route` | clock trees, repair and routing |
| `make signoff` | the routed layout's parasitics, the ECO stage, the GDS with seal ring and fill, the whole sign-off run and the project's own checks, and fails if any of them fails; `SIGNOFF_FLAGS=--record` records its figures. From a clean checkout it takes about 2 h 25 min on 8 threads, 108 minutes of it the sign-off run with the kit's whole DRC deck |
| `make checks` | the project's own checks, each run even after another fails: scan shift, a capture cycle in test mode on the final netlist, four-state reset, fixed latencies on the RTL and the final netlist, clock insertion, skew and clock slew, the data slew limit inside the pad ring, utilization of the placed and the final layout, electromigration, signal layers, wire reach, the bench at 16 to 24 lanes |
| `make handoff` | the hand-off views of the final layout in `build/handoff/` (GDS, LEF abstract, Liberty at each corner, netlist, SPEF, SDC, manifest), each read back, with the pad table and bonding checks |
| `make area-by-class` | cell area of the placed and final layouts by the step that placed each cell |
| `make hold-by-sink` | hold buffers of the final layout by the pin where each chain of them ends |
| `make bus-plan`, `make density-windows`, `make layout-image` | the bus plan's figures, the metal coverage of every density window, and the picture above, from the final layout |
| `make pad-list`, `make bonding-diagram` | the pad table of `doc/pads.rst` and `doc/bonding.png` from the final layout |
| `make bench-long-gap` | the bench's run across a gap of 34 sequence spacings, outside the sign-off bench for run time |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with arithmetic, units, sizing, latencies, floorplan, clock tree, power grid and scan as built
- [doc/interface.rst](doc/interface.rst): pads, SPI, registers, resets and contention
- [doc/integration.rst](doc/integration.rst): supplies, clocks, reset, start-up, test, power, the hand-off views and what an integrator must know
- [doc/pads.rst](doc/pads.rst) and [doc/bonding.png](doc/bonding.png): pad list and QFN-80 bonding plan
- [doc/bus_plan.rst](doc/bus_plan.rst): stations, layers and repeaters of the long buses
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers them
- [runs/](runs/runs.rst): the run table and the records of runs that decided something
