# Yildun-CE

Yildun-CE is the ATSC-M/H training channel estimator chip. It takes 8-VSB symbols from the demodulator, correlates the six training sequences of each M/H group with the known training symbols, tracks each tap's Doppler rotation between sequences, and sends one interpolated 256-tap channel estimate per data segment to the equalizer. It is one flat chip, `yildun`, in IHP SG13G2 at 118.38 MHz, with twelve correlator lanes, nine SRAMs and a 54-pad ring, taken to a sealed and filled GDS.

![layout](doc/layout.png)

## Status

The design is **not signed off**. The whole sign-off run in both modes (`func`, `shift`) on the ECO database and its GDS, at commit `fa6505a`, ends SIGNOFF FAIL: 25 checks pass, and `mutants`, `rtl` and `drc` fail, with `routing` open. Every timing, layout, logic and function check passes except those below, each listed in `signoff/pending`:

- `drc`: Metal2 and Metal3 density, 4 and 3 windows of 800 um in the routed core centre under 25%. The fill's squares find too little room between the wires there.
- `mutants`: 25 of 30 caught, against 26 (control logic passes, 17 of 20).
- `rtl`: 18 flag registers of the tracker's queue, which synthesis re-encodes, failed the register comparison. They are now compared by their effects (`[[retimed]]`, proved by `make equivalence`), and `signoff run --only rtl` passes on commit `1c4efe2`; the whole run has not been repeated.
- `routing:top_layer`: a fault of the check, which counts the 38 signal ports on the kit's bond pads in TopMetal2; `make check-signal-layers` shows no routed signal wire above Metal5.

Since that run the shift mode also times the capture cycle, with scan_en driven by the tester. On eco-12-capture the timing checks and the crossing check pass, with shift setup slack of +0.303 ns at the fast corner ([runs/scan-capture.rst](runs/scan-capture.rst)); the whole run has not been repeated.

RTL is frozen at commit `fa6505a`: from then on an RTL change needs a reason from a report, a review or a failing test. The outline is fixed from the frozen design's placed area, 0.758 mm2 of cells and 1.013 mm2 of SRAM: a square core of 1,848.48 by 1,848.42 um gives 51.8% at placement (run `place-12-core` in [runs/](runs/runs.rst), repeated by CI), and the die with the pad ring is 2,570 um square.

## Targets and results

Figures are from the whole sign-off run at commit `fa6505a` unless the run column says otherwise. Timing is flat over the one level, at the slow corner (1.08 V, 125 C) for setup and the fast corner for hold, with 5% OCV and extracted parasitics.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 8.447 ns | setup slack +1.013 ns, hold slack +0.098 ns, both modes and all corners | sign-off slack |
| estimate latency | 27,456 cycles | 25,399 cycles | bench `+test=workload` |
| sample-buffer read address to lane window | 4 cycles | 4 on every sample | `make check-latency` |
| estimate-store read to output-buffer write | 8 cycles | 8 on every even and odd tap | `make check-latency` |
| core_clk insertion from the pad | 3.5 ns | 3.002 ns slow, func and shift, counted from the core_clk port (2.518 ns from the pad's output) | `make check-clock-tree` on eco-12-capture with its sign-off parasitics, [runs/clock-insertion.rst](runs/clock-insertion.rst) |
| core_clk skew, SRAM clock pins included | 0.7 ns | 0.316 ns func, 0.534 ns shift, slow corner | `make check-clock-tree` on eco-12-capture |
| port budgets, skew at port registers | the specification's | met | sign-off sdc, clocks |
| power of the workload | none set | 27.2 mW | sign-off power |
| static IR drop per rail | 3% | 0.19% (VDD 2.32 mV, VSS 1.82 mV at the typical corner) | sign-off ir |
| DC electromigration | technology LEF | worst 15% of its limit (a Metal1 rail) | `make check-em` |
| utilization of the square core | 52% | 51.8% placed, 52.9% after tree, repair and ECO | `make check-utilization`, sign-off placement |
| logic cells | about 30,000 | 35,678 at 12 lanes (the count nearest the estimate) | first synthesis, [runs/lanes.rst](runs/lanes.rst) |
| DRC, main and density rules | none | Metal2 and Metal3 density short in 7 windows; no other marker (680 bond-pad markers of the kit's own pads not counted) | sign-off drc |
| LVS | clean | clean, 27 of 27 | sign-off lvs |
| coverage | 90% lines and branches | 98.8% lines, 96.8% branches | sign-off coverage |
| scan shift through four chains | every bit out after the chain's length | passes, chains of 1,573 to 1,752 shift cycles | `make check-scan` |
| no control output unknown after reset | none | none in four states | `make check-xstate` |

The kit's extra DRC rules are not run on this die (`[decks] extra_rules = false`), for run time; the main rules and the density rules are.

## Building

The project needs the installed `signoff` command, which is its sign-off, the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`. `build/` holds everything that is built; it may be a link to a cache folder. A stage is redone when the content of its inputs changes.

| command | what it does |
|---|---|
| `make test` | the landing checks, as CI runs them: the bench with coverage and mutants, synthesis and the flow to detailed placement, the floorplan check, the flow's bad inputs, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design |
| `make bench` | the bench runs on the RTL |
| `make place` | synthesis and the flow to detailed placement |
| `make route` | clock trees, repair and routing |
| `make signoff` | the routed layout's parasitics, the ECO stage, the GDS with seal ring and fill, the whole sign-off run and the project's own checks |
| `make checks` | the project's own checks: scan shift, four-state reset, fixed latencies, clock insertion and skew, utilization, electromigration, signal layers |
| `make handoff` | the hand-off views of the final layout in `build/handoff/` (GDS, LEF abstract, Liberty at each corner, netlist, SPEF, SDC, manifest), each read back, with the pad table and bonding checks |
| `make pad-list`, `make bonding-diagram` | the pad table of `doc/pads.rst` and `doc/bonding.png` from the final layout |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with arithmetic, units, sizing, latencies and spacing
- [doc/interface.rst](doc/interface.rst): pads, SPI, registers, resets and contention
- [doc/integration.rst](doc/integration.rst): supplies, clocks, reset, start-up, test, power, the hand-off views and what an integrator must know
- [doc/pads.rst](doc/pads.rst) and [doc/bonding.png](doc/bonding.png): pad list and QFN-80 bonding plan
- [doc/bus_plan.rst](doc/bus_plan.rst): stations, layers and repeaters of the long buses
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers them
- [runs/](runs/runs.rst): the run table and the records of runs that decided something
