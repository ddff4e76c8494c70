# Yildun-CE

Yildun-CE is the ATSC-M/H training channel estimator chip. It takes 8-VSB symbols from the demodulator, correlates the six training sequences of each M/H group with the known training symbols, tracks each tap's Doppler rotation between sequences, and sends one interpolated 256-tap channel estimate per data segment to the equalizer. It is one flat chip, `yildun`, in IHP SG13G2 at 118.38 MHz, with twelve correlator lanes, nine SRAMs and a 54-pad ring, taken to a sealed and filled GDS.

<img src="doc/layout.png" alt="layout: SRAMs in blue, standard-cell rows in green, pad ring in orange, top power straps in grey" width="400">

The picture is drawn from the GDS of the release 1.1 run: SRAMs in blue, standard-cell rows in green, the pad ring in orange and the top power straps in grey.

## Status

The chip is **not signed off**. Release 1.1 is commit `82ad5d8`. Its whole run, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty build folder, ended **SIGNOFF OPEN**: 28 checks passed in both modes (`func`, `shift`) at every corner, the DRC check ran the kit's whole deck with its extra rules and found no marker, and one item stayed open on the pending list ([runs/release-82ad5d8.rst](runs/release-82ad5d8.rst)). Of the project's checks, which `make signoff` runs after the verdict, only `check-utilization-final` failed, and it is listed. `make handoff` on the same build wrote the hand-off views, which read back within 0.1 ps of the sign-off slack ([doc/integration.rst](doc/integration.rst)). The figures below are from that run unless their row names another. Later commits change documents and report targets only.

Release 1.1 gives back area at placement (synthesis with the area goal, and downsizing where setup slack exceeds 0.3 ns), draws the fill as whole rectangles that keep the fill space, and checks the kit's extra DRC rules in every whole run.

Open items, each in `signoff/pending`:

- `routing:top_layer` is a fault of the check. It counts the 38 signal ports, which sit on the kit's bond pads in TopMetal2 as every pad of the ring needs, as nets above Metal5. The layout has no routed wire or via above Metal5, and `make check-signal-layers` stands in and passes.
- `utilization_final`: the final layout holds 53.28% of the frozen square core, over the 52.0% that `make check-utilization-final` holds it to. The placed design holds 51.99% and passes `make check-utilization`. The clock tree, hold buffers and repair added after placement take 44,000 um2, and the SRAM inputs' hold time alone needs 9,600 um2 of hold buffers ([runs/area-recovery.rst](runs/area-recovery.rst)).
- `mutants_seed_2`: the second draw of mutants (`--seed 2`) catches 25 of 30, one short of the bar, on commit `f77c1e5` with the release's RTL and bench. Four of its five survivors take away the reset of a register that is written before it is read or samples its input during reset too, and the fifth lets the FILTER write fire from the held SPI address and data without its strobe, and no bench run tells them apart. The default draw of the release run catches 28 of 30 and 19 of 20 in control logic.

The 680 DRC markers where the kit's bond pads meet their I/O cells (Pad.fR on Metal2 to TopMetal2) lie wholly inside the kit's cells. The sign-off command notes them and does not count them, and nothing is waived ([runs/extra-drc.rst](runs/extra-drc.rst)).

Release 1.0, the previous release, is commit `ff32a1e`. Its whole run ended SIGNOFF OPEN with the same open routing item, with the kit's main and density DRC rules only, and with the placed design at 52.12% ([runs/release-ff32a1e.rst](runs/release-ff32a1e.rst)). Both releases were made with their open items, not signed off.

RTL was frozen at commit `fa6505a`. Four RTL changes followed, each with the failing check that asked for it: late_estimate before the next sequence is detected, a segment started during a tx reset, the order of the halves after tx_clk stops, and the tracker's rotation after a gap between groups.

## Targets and results

Figures are from the release 1.1 run at commit `82ad5d8` (`make signoff SIGNOFF_FLAGS=--record`, figures in `runs/signoff.csv`), with release 1.0 (`ff32a1e`) beside them where they changed. Timing is flat, with 5% OCV and extracted parasitics, at the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for hold.

| target | limit | release 1.1 | release 1.0 | from |
|---|---|---|---|---|
| core clock, func | 8.447 ns | setup slack +0.365 ns (slow), hold slack +0.110 ns (fast) | +0.701 ns, +0.103 ns | sign-off slack |
| shift and capture, 25 MHz | 40 ns | setup slack +0.174 ns (scan_en into spi_miso, fast), hold +0.110 ns | +0.206 ns, +0.103 ns | sign-off slack |
| estimate latency | 27,456 cycles | 25,399 cycles | same | bench `+test=workload` |
| sample-buffer read address to lane window | 4 cycles | 4 on every sample, RTL and final netlist | same | `make check-latency`, `make check-latency-netlist` |
| estimate-store read to output-buffer write | 8 cycles | 8 on every even and odd tap, RTL and final netlist | same | same |
| core_clk insertion from the pad | 3.5 ns | 2.745 ns slow, 1.770 typical, 1.200 fast, counted from the core_clk port | 2.779 ns slow | `make check-clock-tree` on the run's parasitics |
| core_clk skew, SRAM clock pins included | 0.7 ns | 0.304 ns slow, 0.148 ns fast (scan_clk 0.440, 0.192) | 0.425 ns slow (scan_clk 0.425) | same |
| port budgets, skew at port registers | the specification's | met | met | sign-off sdc, clocks |
| power of the workload | none set | 27.5 mW at the typical corner | 28.0 mW | sign-off power |
| static IR drop per rail | 3% | 0.20% (2.37 mV) | 0.19% (2.34 mV) | sign-off ir |
| DC electromigration | technology LEF | worst 14.9% of its limit, a Metal1 rail | 13.5% | `make check-em` |
| square core at 52%, fixed at RTL freeze | 52% | 51.99% placed, 53.28% final | 52.12% placed, 53.40% final | `make check-utilization`, `make check-utilization-final` |
| die area | 6,604,900 um2 | 6,604,900 um2 (2,570 um square) | same | sign-off goals |
| logic cells | about 30,000 | 35,302 at 12 lanes, the count nearest the estimate | 35,154 | sign-off size, [runs/lanes.rst](runs/lanes.rst) |
| DRC | none | none with the kit's whole deck, extra rules included (680 markers where the kit's bond pads meet their I/O cells not counted) | none with the main and density rules | sign-off drc |
| LVS | clean | clean, 27 of 27 | same | sign-off lvs |
| equivalence and register mapping | proved | passed; register mapping rests on random simulation for 97 of 22,297 compare points | passed, 95 points on random simulation | sign-off equiv, rtl |
| gate-level simulation | passes | 22 of 22 | same | sign-off gatesim |
| coverage | 90% lines and branches | 98.8% lines, 97.2% branches | same | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | same | sign-off mutants |
| scan shift through four chains | every bit out after the chain's length | passes, 1,755, 1,724, 1,685 and 1,573 shift cycles | passes | `make check-scan` |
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
| `make signoff` | the routed layout's parasitics, the ECO stage, the GDS with seal ring and fill, the whole sign-off run and the project's own checks, and fails if any of them fails; `SIGNOFF_FLAGS=--record` records its figures. From a clean checkout it takes about 2 h 20 min on 8 threads, 111 minutes of it the sign-off run with the kit's whole DRC deck |
| `make checks` | the project's own checks, each run even after another fails: scan shift, four-state reset, fixed latencies on the RTL and the final netlist, clock insertion and skew, utilization of the placed and the final layout, electromigration, signal layers, the bench at 16 to 24 lanes |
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
