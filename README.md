# Yildun-CE

Yildun-CE is the ATSC-M/H training channel estimator chip. It takes 8-VSB symbols from the demodulator, correlates the six training sequences of each M/H group with the known training symbols, tracks each tap's Doppler rotation between sequences, and sends one interpolated 256-tap channel estimate per data segment to the equalizer. It is one flat chip, `yildun`, in IHP SG13G2 at 118.38 MHz, with twelve correlator lanes, nine SRAMs and a 54-pad ring, taken to a sealed and filled GDS.

<img src="doc/layout.png" alt="layout: SRAMs in blue, standard-cell rows in green, pad ring in orange, top power straps in grey" width="400">

The picture is drawn from the GDS of the release 1.2 run: SRAMs in blue, standard-cell rows in green, the pad ring in orange and the top power straps in grey. The layout of release 1.3.1 differs from it only inside the core, beside the register file.

## Status

The chip is **not signed off**. Release 1.3.1 is release 1.2 with the ERROR_COUNT register, made as an ECO on release 1.2's final database. Its commit is `784dcf5`, and the commits after it on main change documents and run records only. It finishes release 1.3's ECO (commit `76ab377`): each field's flops now sit as one group around their own clock leaf, and the bench takes every field to saturation. Release 1.2 (commit `76bdcbd`) is the frozen design: its sources, constraints and flow scripts are unchanged, and the ECO lives in `eco/` as patches and scripts ([doc/plan.rst](doc/plan.rst), section The ERROR_COUNT change).

The release run built both designs from a clean checkout with an empty build folder, in one `make signoff` ([runs/release-784dcf5.rst](runs/release-784dcf5.rst)):

- The frozen rebuild of release 1.2 ended **SIGNOFF OPEN yildun: 28 passed; open: routing, electrical**, and its record check passed 17 of 17 against release 1.2's rows, so the rebuild equals release 1.2. Its layout DEF is identical to release 1.2's.
- The ECO's own sign-off ended **SIGNOFF OPEN yildun-eco: 28 passed; open: routing, electrical**, the same two faults of the check that release 1.2 carries, and recorded its rows in `runs/signoff.csv`. Among the passes are clocks (16 of 16; release 1.3 failed it on one new leaf), frozen (9 of 9), goals (7 of 7: 1,513 cells added, 706 removed, none moved or resized, 3,394 nets rerouted), equiv, rtl, slack (36 of 36), drc with the kit's whole deck (0 markers), lvs, gatesim, bench, coverage and mutants.
- The project's checks ran on both layouts (`make checks`, `make eco-checks`), and each check's own failing case failed as required. Every check passed except check-utilization-final, which is listed. The ECO's checks include every new leaf's clock slew against the tree's aim (`make eco-leaves`: 0.127 to 0.138 ns at the slow corner), the long bench runs with schedule_error taken past 255, scan shift with chain 3 at 1,606 flops, the capture cycle against the patched synthesis (25,688 bits compared), the comparison of every held net's wires, and the bench at 16, 20 and 24 lanes on the patched sources.

`make handoff` on the same build then wrote the views of the ECO's layout, read them back with the sign-off slack within its 5 ps tolerance, and passed its pad table and bonding checks ([doc/integration.rst](doc/integration.rst)). The figures below are from that run unless their row names another.

Open items, each in `signoff/pending`, for both designs unless noted:

- `routing:top_layer` is a fault of the check. It counts the 38 signal ports, which sit on the kit's bond pads in TopMetal2 as every pad of the ring needs, as nets above Metal5. The layout has no routed wire or via above Metal5, and `make check-signal-layers` stands in and passes.
- `electrical:slew/MODE/CORNER`, six items, are a fault of the check. The 16 output bond pads share each net with a pad pin that faces the 10 pF board load, which the sign-off configuration lists as facing the board, but that list takes only macro and pad pins, so the bond pads are held to the 0.85 ns data limit (2.812 ns at the slow corner). No other pin is over the limit, and `make check-data-slew` stands in and passes.
- `utilization_final`: the final layout holds 53.18% of the frozen square core in release 1.3.1 (53.17% in release 1.3) and 52.91% in release 1.2, over the 52.0% that `make check-utilization-final` holds it to. The placed design of release 1.2 holds 51.82% and passes `make check-utilization` ([runs/area-recovery.rst](runs/area-recovery.rst)).
- `mutants_seed_2`: the second draw of mutants (`--seed 2`) catches 25 of 30, one short of the bar, with release 1.2's RTL and bench and with the ECO's, on the same six survivors in frozen logic, the ECO's draw made on `784dcf5` beside the release run ([runs/mutants.rst](runs/mutants.rst), [runs/eco-error-count-saturation.rst](runs/eco-error-count-saturation.rst)). The default draw passes.

Weaknesses listed, not failing any check: the ECO's new wires couple onto the south-east quadrant's upper tree nets, so the register file's own sinks arrive up to 0.199 ns later than in release 1.2, inside the skew limit ([runs/eco-clock-leaves.rst](runs/eco-clock-leaves.rst)); schedule_error reaches 255 only in the long runs, outside sign-off, so the sign-off draws keep the mutant of its saturated value as a survivor; a sequence found while the tracker's queue of 8 is full is never estimated, and the interface gives no least spacing for that case.

Not analysed or not delivered: coupling from Metal5 into the SRAM arrays, an ATPG pattern set and stuck-at coverage (no ATPG tool is installed; the capture check masks the flops that SRAM reads feed), and a full proof of register mapping for some compare points, which rest on random cycles. The 680 DRC markers where the kit's bond pads meet their I/O cells (Pad.fR on Metal2 to TopMetal2) lie wholly inside the kit's cells; the sign-off command notes them and does not count them, and nothing is waived ([runs/extra-drc.rst](runs/extra-drc.rst)).

The ECO is an all-layer change on a frozen placement: no cell of release 1.2 moved or changed its cell, 706 gates of the old read path were removed, and every new gate took free sites, so every mask is new. A metal-only change would need spare cells in the base (plan, section Metal-only changes). Its path from release 1.2's final database to GDS took 1,304 s in the release run (1,617 s in release 1.3's second rebuild, with its synthesis on a loaded machine), against 896 s for the whole layout of release 1.2 from an empty build, because every held-net routing pass routes in a session of its own.

Release 1.3 is commit `76ab377`, release 1.1 commit `82ad5d8` and release 1.0 commit `ff32a1e`. All releases were made with their open items, not signed off. RTL was frozen at commit `fa6505a`; four RTL changes followed before release 1.1, each with the failing check that asked for it, and the ERROR_COUNT change is the only one since, as a patch.

## Targets and results

Figures are from the release 1.3.1 run at commit `784dcf5`: the ECO's sign-off, recorded in `runs/signoff.csv` under `yildun-eco`, and the frozen rebuild beside it, whose figures equal release 1.2's (`76bdcbd`, recorded under `yildun`). Release 1.3's come from its run at `76ab377`. Timing is flat, with 5% OCV and extracted parasitics, at the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for hold.

| target | limit | release 1.3.1 (ECO) | release 1.3 (ECO) | release 1.2 | from |
|---|---|---|---|---|---|
| core clock, func | 8.447 ns | setup slack +0.244 ns (slow), hold +0.087 ns (fast) | +0.138 ns, +0.087 ns | +0.713 ns, +0.087 ns | sign-off slack |
| shift and capture, 25 MHz | 40 ns | setup slack +0.287 ns (fast), hold +0.087 ns | +0.298 ns, +0.087 ns | +0.280 ns, +0.087 ns | sign-off slack |
| writes from the SPI side into the core | 8.0 ns | met | met | met | sign-off slack |
| estimate latency | 27,456 cycles | 25,399 cycles | same | same | bench `+test=workload` |
| sample-buffer read address to lane window | 4 cycles | 4 on every sample, RTL and final netlist | same | same | `make check-latency`, `make check-latency-netlist` |
| estimate-store read to output-buffer write | 8 cycles | 8 on every even and odd tap, RTL and final netlist | same | same | same |
| core_clk insertion from the port | 3.5 ns | 2.763 ns slow, 1.750 typical, 1.174 fast | 2.842 ns slow | 2.728 ns slow | `make check-clock-tree` on the run's parasitics |
| core_clk skew, SRAM clock pins included | 0.7 ns | 0.265 ns slow (scan_clk 0.390) | 0.344 ns (scan_clk 0.389) | 0.253 ns (scan_clk 0.260) | same |
| clock-path transition | 0.55 ns | 0.531 ns at the core_clk pad pin | same | same | same |
| clock slew at the sinks, sign-off's bar | 150 ps | 109.0 ps at typical | 160.49 ps, failed | 95.5 ps | sign-off clocks |
| new clock leaves against the tree's aim at slow | 0.15 ns | 0.127 to 0.138 ns | 0.154 to 0.264 ns | not applicable | `make eco-leaves` |
| data transition inside the pad ring | 0.85 ns | met in both modes at every corner | same | same | `make check-data-slew` |
| wire reach from a driver to a sink | 500 um | 481 um | 481 um | 469 um | `make check-wire-reach` |
| DC electromigration | technology LEF | worst 26.9% of its limit, a Metal1 rail | same | same | `make check-em` |
| square core at 52%, fixed at RTL freeze | 52% | 53.18% final | 53.17% final | 51.82% placed, 52.91% final | `make check-utilization-final` |
| ECO: start cells moved, resized | 0 | 0 moved, 0 resized | same | not applicable | sign-off frozen, goals |
| ECO: cells added, removed | 1,978, 706 | 1,513 added, 706 removed | 1,492, 706 | not applicable | same |
| ECO: nets rerouted | 3,652 | 3,394 | 3,377 | not applicable | same |
| DRC | none | none with the kit's whole deck | same | same | sign-off drc |
| LVS | clean | clean, 27 of 27 | same | same | sign-off lvs |
| equivalence and register mapping | proved | passed; 6,676 of 6,771 register next states proved, the other 95 rest on 64 random runs | passed, 95 of 22,393 compare points on random runs | passed, 96 of 22,297 | sign-off equiv, rtl |
| gate-level simulation | passes | 24 of 24 | same | 22 of 22 | sign-off gatesim |
| coverage | 90% lines and branches | 98.8% lines, 97.3% branches | passed | 98.8%, 97.2% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 26 of 30, 18 of 20 | 28 of 30, 19 of 20 | sign-off mutants |
| scan shift through four chains | every bit out after the chain's length | 1,754, 1,724, 1,685 and 1,606 shift cycles | same | 1,754, 1,724, 1,685 and 1,574 | `make check-scan` |
| capture cycle in test mode | every captured bit as the netlist before scan | 25,688 bits compared, 1,384 masked | same | 25,560, 1,384 | `make check-scan-capture` |
| no control output unknown after reset | none | none in four states | same | same | `make check-xstate` |
| every lane count from 12 to 24 | bench passes | passes at 16, 20 and 24 lanes | same | same | `make check-lanes` |

Power on the workload at the typical corner is 26.4 mW with the ECO and 26.1 mW in release 1.2; static IR drop is 0.20% in both (2.45 and 2.43 mV).


## Building

The project needs the installed `signoff` command, which is its sign-off, the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`. `build/` holds everything that is built, and may be a link to a cache folder. A stage is redone when the content of its inputs changes.

| command | what it does |
|---|---|
| `make test` | the landing checks, as CI runs them: the bench with coverage and mutants, the ECO's bench and coverage on its patched copy, beside synthesis and the flow to detailed placement, the floorplan check, the flow's bad inputs, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design |
| `make bench` | the bench runs on the RTL |
| `make eco-source`, `make eco-bench`, `make eco-bench-long`, `make eco-layout` | the patched copy of the sources, its bench and coverage, its long bench runs (schedule_error past 255 among them), and the ECO's layout from release 1.2's final database |
| `make eco-leaves` | every new clock leaf's slew at each corner and its sinks' insertion beside the register file's leaves, on the ECO sign-off's parasitics; fails on a new leaf over 0.15 ns at the slow corner |
| `make place` | synthesis and the flow to detailed placement |
| `make route` | clock trees, repair and routing |
| `make signoff` | release 1.2's layout rebuilt with its routed parasitics for the flow's last repair, the ECO's layout built on it, and both sign-off runs side by side, release 1.2's compared with its recorded rows and the ECO's recorded with `SIGNOFF_FLAGS=--record`; then the project's checks on both; fails if any of them fails. `make signoff-release` and `make eco-signoff` run one side |
| `make checks`, `make eco-checks` | the project's own checks on release 1.2's layout and on the ECO's, each run even after another fails: scan shift, a capture cycle in test mode on the final netlist, four-state reset, fixed latencies on the RTL and the final netlist, clock insertion, skew and clock slew, the data slew limit inside the pad ring, utilization, electromigration, signal layers, wire reach, the bench at 16 to 24 lanes; the ECO's also compare every held net's wires, report the new clock leaves and run the long bench runs |
| `make handoff` | the hand-off views of the ECO's final layout in `build/handoff/` (GDS, LEF abstract, Liberty at each corner, netlist, SPEF, SDC, manifest), each read back, with the pad table and bonding checks |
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
