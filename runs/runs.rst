Runs
====

Each row is one run of the flow. Slack is setup at the slow corner in ``func`` (hold at the fast corner where given), in ns. Placement rows are timed with ideal clocks and estimated wires; routed rows with the flow's own extraction, and the ECO row by the sign-off run. Area is cells (without macros) in mm2, with the utilization of the core.

.. list-table::
   :header-rows: 1

   * - run
     - lanes, core
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - place-16
     - 16, 1,750 um
     - detailed placement
     - +1.059
     - 0
     - not timed
     - not routed
     - not routed
     - 0.831 (60.2%)
   * - route-16-trial
     - 16, 1,750 um
     - global route, stopped
     - not read
     - not read
     - not read
     - 37,304 tracks (Metal2 35%)
     - not routed
     - 0.872 (61.8%)
   * - place-12
     - 12, 1,750 um
     - detailed placement
     - +0.143
     - 0
     - not timed
     - not routed
     - not routed
     - 0.763 (58%)
   * - place-12-core
     - 12, 1,848 um
     - detailed placement
     - +0.810
     - 0
     - not timed
     - not routed
     - not routed
     - 0.763 (52.0%)
   * - route-12
     - 12, 1,848 um
     - detailed route
     - +0.415
     - 0
     - +0.028
     - none left
     - 0
     - 0.804 (53.2%)
   * - route-12-resetmux
     - 12, 1,848 um
     - detailed route
     - +0.760
     - 0
     - +0.031
     - 469 tracks at global route, none after
     - 0
     - 0.794 (53%)
   * - eco-12
     - 12, 1,848 um
     - ECO on the routed database
     - +0.760
     - 0
     - +0.104 (sign-off before the ECO: -0.005)
     - none left
     - 0
     - 0.795 (53.3%)
   * - route-12-base
     - 12, 1,848 um
     - detailed route
     - +0.760
     - 0
     - +0.031
     - 469 tracks at global route, none after
     - 0
     - 0.794 (52.9%)
   * - gp-repeaters
     - 12, 1,848 um
     - global route
     - +0.916
     - 0
     - +0.071
     - 511 tracks
     - not routed
     - 0.794 (52.9%)
   * - gp-tapselect-a
     - 12, 1,848 um
     - global route
     - +0.959
     - 0
     - +0.100
     - 846 tracks
     - not routed
     - 0.798 (53.0%)
   * - gp-tapselect-b
     - 12, 1,848 um
     - global route
     - +0.898
     - 0
     - +0.100
     - 719 tracks
     - not routed
     - 0.797 (53.0%)
   * - gr-tapselect-c
     - 12, 1,848 um
     - detailed route
     - +1.008
     - 0
     - +0.083
     - 423 tracks at global route, none after
     - 0
     - 0.798 (53.0%)
   * - gr-repeaters-d
     - 12, 1,848 um
     - detailed route
     - +0.979
     - 0
     - +0.067
     - 850 tracks at global route, none after
     - 0
     - 0.804 (53.2%)
   * - route-12-bus
     - 12, 1,848 um
     - detailed route
     - +0.991
     - 0
     - +0.068
     - 9 tracks at global route, none after
     - 0
     - 0.801 (53.1%)
   * - eco-12-bus
     - 12, 1,848 um
     - ECO on the routed database
     - +0.991
     - 0
     - +0.103 (on sign-off's parasitics before the ECO: +0.052)
     - none left
     - 0
     - 0.801 (53.1%)

   * - route-12-capture
     - 12, 1,848 um
     - detailed route
     - +0.887
     - 0
     - +0.039
     - 450 tracks at global route, none after
     - 0
     - 0.797 (53.0%)
   * - eco-12-capture
     - 12, 1,848 um
     - ECO on the routed database
     - +0.804 (sign-off; shift +0.303 at the fast corner)
     - 0
     - +0.092 (sign-off; before the ECO: -0.003)
     - none left
     - 0
     - not read
   * - signoff-78a5db5
     - 12, 1,848 um
     - whole sign-off run from an empty build folder
     - +1.013 (sign-off)
     - 0
     - +0.098 (sign-off)
     - none left
     - 0 (main and density rules)
     - 0.795 (52.9%)
   * - eco-12-merged
     - 12, 1,848 um
     - ECO on the routed database, timing checks only
     - +0.168 (sign-off, shift at the fast corner; func +0.936 by the flow)
     - 0
     - +0.102 (sign-off)
     - none left
     - not run
     - not read
   * - eco-12-tracker
     - 12, 1,848 um
     - ECO on the routed database, timing, function and mutant checks
     - +0.206 (sign-off, shift at the fast corner; func +0.701 at the slow corner)
     - 0
     - +0.103 (sign-off)
     - none left
     - not run
     - not read
   * - signoff-e9887f2
     - 12, 1,848 um
     - whole sign-off run from an empty build folder, SIGNOFF OPEN
     - +0.168 (sign-off, shift at the fast corner; func +0.957)
     - 0
     - +0.102 (sign-off)
     - none left
     - 0 (main and density rules)
     - 0.808 (53.3%)
   * - signoff-ff32a1e
     - 12, 1,848 um
     - whole sign-off run from a clean checkout, SIGNOFF OPEN, recorded
     - +0.206 (sign-off, shift at the fast corner; func +0.701)
     - 0
     - +0.103 (sign-off)
     - none left
     - 0 (main and density rules)
     - 0.812 (53.4%)
   * - freeze-rebuilt
     - 12, 1,848 um
     - ECO on the routed database, from a clean checkout of fa6505a
     - +0.766 (flow)
     - 0
     - not read
     - none left
     - not run
     - 0.795 (52.9%)
   * - drc-extra-ff32a1e
     - 12, 1,848 um
     - the kit's whole DRC deck on the release 1.0 GDS
     - not timed
     - not timed
     - not timed
     - none left
     - 1,718 (extra rules, fill width and space)
     - 0.812 (53.4%)
   * - place-area-goal (A)
     - 12, 1,848 um
     - detailed placement
     - +0.341 (flow constraints)
     - 0
     - not timed
     - not routed
     - not routed
     - 0.767 (52.09% placed)
   * - place-keep-netlist (B)
     - 12, 1,848 um
     - detailed placement
     - -0.368 (flow constraints)
     - -1.480
     - not timed
     - not routed
     - not routed
     - 0.766 (52.07% placed)
   * - gr-hold-margin (C)
     - 12, 1,848 um
     - global route
     - +0.773 (flow)
     - 0
     - +0.052 (flow, fast)
     - none left
     - not routed
     - 0.809 (53.3%)
   * - eco-12-recover (D)
     - 12, 1,848 um
     - ECO and GDS, every sign-off check but drc and mutants, SIGNOFF PARTIAL
     - +0.174 (sign-off, shift at the fast corner; func +0.365)
     - 0
     - +0.110 (sign-off)
     - none left
     - not run
     - 0.807 (53.28%; 51.99% placed)
   * - drc-fill2-ff32a1e
     - 12, 1,848 um
     - the kit's whole DRC deck on the release 1.0 layout with the fill of commit 184f613
     - not timed
     - not timed
     - not timed
     - none left
     - 0 (drc passed, 5,725 s)
     - 0.812 (53.4%)
   * - signoff-82ad5d8
     - 12, 1,848 um
     - whole sign-off run from a clean checkout, SIGNOFF OPEN, recorded
     - +0.174 (sign-off, shift at the fast corner; func +0.365)
     - 0
     - +0.110 (sign-off)
     - none left
     - 0 (the whole deck, extra rules included)
     - 0.807 (53.28%; 51.99% placed)
   * - rules-1
     - 12, 1,848 um
     - ECO, the constraints' design-rule limits alone
     - +0.350 (flow, ECO)
     - 0
     - +0.108 (flow, ECO)
     - none left
     - 0
     - 0.802 (53.13%; 52.10% placed)
   * - rules-2
     - 12, 1,848 um
     - ECO, with long wires split at every stage, Metal5 over SRAMs held back and the placer's repair on the cells' limits
     - +0.536 (flow, ECO)
     - 0
     - +0.094 (flow, ECO)
     - none left
     - 0
     - 0.802 (53.13%; 52.04% placed)
   * - rules-3
     - 12, 1,848 um
     - ECO, with shared tie cells; slack, electrical and clocks signed off
     - +0.270 (sign-off, shift at the fast corner; func +0.530 flow)
     - 0
     - +0.102 (sign-off)
     - none left
     - 0
     - 0.794 (52.90%; 51.82% placed)
   * - rules-4
     - 12, 1,848 um
     - ECO, with the tree's 0.15 ns aim; slack, electrical and clocks signed off
     - +0.280 (sign-off, shift at the fast corner; func +0.713)
     - 0
     - +0.087 (sign-off)
     - none left
     - 0
     - 0.795 (52.91%; 51.82% placed)
   * - signoff-76bdcbd
     - 12, 1,848 um
     - whole sign-off run from a clean checkout, SIGNOFF OPEN, recorded
     - +0.280 (sign-off, shift at the fast corner; func +0.713)
     - 0
     - +0.087 (sign-off)
     - none left
     - 0 (the whole deck, extra rules included)
     - 0.795 (52.91%; 51.82% placed)
   * - signoff-76ab377-frozen
     - 12, 1,848 um
     - release 1.2 rebuilt from a clean checkout and signed off, SIGNOFF OPEN, record check passed
     - +0.280 (sign-off, shift at the fast corner; func +0.713)
     - 0
     - +0.087 (sign-off)
     - none left
     - 0 (the whole deck)
     - 0.795 (52.91%)
   * - route-8
     - 12, ECO
     - ECO development run, flow's nominal extraction after the cleanup
     - -0.122 (func, slow)
     - -0.435
     - +0.096 (flow)
     - none left
     - 51 markers left to the cleanup, 0 after it
     - not read
   * - signoff-76ab377-eco-a
     - 12, ECO
     - ECO layout at 2904348, sign-off stopped after slack failed
     - -0.182 (sign-off, func at the slow corner)
     - -0.741
     - not read
     - none left
     - 0 router violations
     - not read
   * - signoff-76ab377-eco
     - 12, ECO
     - ECO layout with the timing repair on sign-off's parasitics, SIGNOFF FAIL on one new leaf's clock slew
     - +0.138 (sign-off, func at the slow corner; shift +0.298)
     - 0
     - +0.087 (sign-off)
     - none left
     - 0 (the whole deck)
     - 53.17% final
   * - eco-leaves-26901a5
     - 12, ECO
     - ECO layout with each field's flops grouped around its own leaf; sign-off's clocks, electrical and slack, and frozen and goals
     - +0.244 (sign-off, func at the slow corner)
     - 0
     - +0.087 (sign-off)
     - none left
     - 0 router violations (drc not run)
     - not read

   * - signoff-784dcf5-frozen
     - 12, 1,848 um
     - release 1.2 rebuilt from a clean checkout and signed off, SIGNOFF OPEN, record check passed
     - +0.280 (sign-off, shift at the fast corner; func +0.713)
     - 0
     - +0.087 (sign-off)
     - none left
     - 0 (the whole deck)
     - 0.795 (52.91%)
   * - signoff-784dcf5-eco
     - 12, ECO
     - release 1.3.1: ECO with grouped leaves, SIGNOFF OPEN with release 1.2's open items only, recorded
     - +0.244 (sign-off, func at the slow corner; shift +0.287)
     - 0
     - +0.087 (sign-off)
     - none left
     - 0 (the whole deck)
     - 0.804 (53.18% final)
   * - base-f4657ec
     - 12, 1,848 um
     - release 2.0's base: release 1.3.1's RTL on release 1.2's flow, final layout with parasitics, power, ir, slack, clocks, electrical and placement signed off (electrical open on its two tool rows)
     - +0.258 (sign-off, shift at the fast corner; func +0.720)
     - 0
     - +0.099 (sign-off)
     - none left
     - 0 router violations (drc not run)
     - 0.807 (52.08% placed, failed; 53.27% final)
   * - gates-regfile-4cf8d68
     - 12, 1,848 um
     - register file and SPI reply gated; routed layout, sign-off's parasitics, power, ir, slack and clocks
     - +0.184 (sign-off, before the last repair)
     - 0
     - +0.059 (sign-off, before the last repair)
     - none left
     - 0 router violations (drc not run)
     - 51.8% placed (the router's figure)
   * - gates-all-8562dd6
     - 12, 1,848 um
     - every gate of release 2.0; routed layout, sign-off's parasitics (one open net), power, ir, slack and clocks
     - +0.259 (sign-off, shift at the fast corner)
     - 0
     - +0.040 (sign-off, before the last repair)
     - none left
     - 0 router violations (drc not run)
     - 50.7% placed (the router's figure)
   * - gates-final-4eaf8b8
     - 12, 1,848 um
     - the same with the last repair routing the open net again; sign-off's layout and timing checks, and make checks
     - +0.259 (sign-off, shift at the fast corner; func +0.427)
     - 0
     - +0.101 (sign-off)
     - none left
     - 0 router violations (drc not run)
     - 0.752 (51.67% final); check-wire-reach failed at 597 um on a tie net
   * - signoff-cb4c463
     - 12, 1,848 um
     - release 2.0 from a clean checkout, SIGNOFF OPEN with release 1.3.1's two tool rows only, recorded
     - +0.269 (sign-off, shift at the fast corner; func +0.480)
     - 0
     - +0.103 (sign-off)
     - none left
     - 0 (the whole deck)
     - 0.748 (50.28% placed, 51.53% final)
   * - signoff-929c93a
     - 12, 1,848 um
     - release 2.1 with 45 spare clusters, from a clean checkout, SIGNOFF OPEN with the two tool rows only, recorded
     - +0.332 (sign-off, func at the slow corner)
     - 0
     - +0.051 (sign-off)
     - none left
     - 0 (the whole deck)
     - 0.765 (50.66% placed, 52.05% final, over the limit)
   * - metal-929c93a
     - 12, 1,848 um
     - release 2.1.1, the metal change on signoff-929c93a's final layout, SIGNOFF FAIL on the same two tool items read before their pending rows, recorded
     - +0.332 (sign-off)
     - 0
     - +0.049 (sign-off)
     - none left, 46 nets rerouted
     - 0 (the whole deck)
     - 0.765 (no cell changed)
   * - signoff-4261b00
     - 12, 1,848 um
     - release 2.2 from RTL with queue_overflow and the three mends, from a clean checkout, SIGNOFF OPEN with the three tool rows only, recorded
     - +0.168 (sign-off, func at the slow corner)
     - 0
     - +0.063 (sign-off)
     - none left
     - 0 (the whole deck)
     - 0.758 (50.54% placed, 51.84% final)
   * - signoff-0a8d692
     - 12, 1,848 um
     - the interpolator's lap counts before the bench's late-run step, from a clean checkout, SIGNOFF OPEN with the three tool rows only (the lock check not applicable in that clone)
     - +0.197 (sign-off, func at the slow corner)
     - 0
     - +0.051 (sign-off)
     - none left
     - 0 (the whole deck)
     - 0.763 (50.76% placed, 51.99% final)
   * - signoff-5f25e29
     - 12, 1,848 um
     - release 2.2.1, the same final layout as signoff-0a8d692, from a clean checkout, SIGNOFF OPEN with the three tool rows only, recorded
     - +0.197 (sign-off, func at the slow corner)
     - 0
     - +0.051 (sign-off)
     - none left
     - 0 (the whole deck)
     - 0.763 (50.76% placed, 51.99% final)
   * - signoff-dc6f038
     - 12, 1,848 um
     - the core rings 5 um apart, from a clean checkout, stopped in the sign-off DRC; final DEF the same as signoff-517430f's
     - not read
     - not read
     - not read
     - none left
     - not finished
     - 0.764 (50.76% placed, 52.00% final)
   * - signoff-517430f
     - 12, 1,848 um
     - release 2.2.2, the core rings 5 um apart, from a clean checkout, SIGNOFF OPEN with the three tool rows only, recorded
     - +0.181 (sign-off, func at the slow corner)
     - 0
     - +0.051 (sign-off)
     - none left
     - 0 (the whole deck); no pair of wide TopMetal2 lines under 5 um
     - 0.764 (50.76% placed, 52.00% final)

route-12-capture and eco-12-capture time the capture cycle in shift mode (scan_en left to the tester) and read the flow's extraction without the signal ports' nets.

signoff-78a5db5 is ``make signoff`` on commit 78a5db5 (`record <baseline-78a5db5.rst>`__). eco-12-merged is the layout of commit eaaa807, with the interface fixes, the capture timing and the bus plan's placement together, timed by ``signoff run --only slack,clocks,electrical,crossings,equiv,rtl,structure``, which passed. eco-12-tracker is the layout of commit 516714a, with the tracker's rotation after a gap; the same checks with bench, coverage and mutants passed, the mutants at 28 of 30 and 19 of 20 in control logic.

signoff-e9887f2 is ``make signoff`` on commit e9887f2, the interface fixes, the capture timing and the bus plan without the tracker's gap rotation: 28 checks passed and only routing:top_layer stayed open, and the project's utilization check then failed at 52.09%. signoff-ff32a1e is the release run (`record <release-ff32a1e.rst>`__), with the gap rotation and the bench's last runs. signoff-82ad5d8 is release 1.1 (`record <release-82ad5d8.rst>`__), with run D's flow, the second fill and the kit's whole DRC deck. rules-1 to rules-4 take the constraints' design-rule limits through the flow (`record <design-rules.rst>`__). signoff-76bdcbd is release 1.2 (`record <release-76bdcbd.rst>`__), with rules-4's flow, the bench's resets in traffic and the new project checks. signoff-76ab377 is release 1.3 (`record <release-76ab377.rst>`__): release 1.2 rebuilt and compared with its rows, beside the ERROR_COUNT ECO on its final database, whose development runs route-1 to route-8 are recorded apart (`record <eco-error-count-development.rst>`__). eco-leaves-26901a5 is the ECO with each field's flops grouped around its own leaf, judged by sign-off's clocks, electrical and slack before the release (`record <eco-clock-leaves.rst>`__). signoff-784dcf5 is release 1.3.1 (`record <release-784dcf5.rst>`__), with the saturation cases of the bench (`record <eco-error-count-saturation.rst>`__). base-f4657ec is the base of release 2.0, the "before" of its power work (`record <power-baseline.rst>`__). gates-regfile-4cf8d68, gates-all-8562dd6 and gates-final-4eaf8b8 are its development layouts (`record <power-recovery.rst>`__), and signoff-cb4c463 is release 2.0 (`record <release-cb4c463.rst>`__). signoff-929c93a and metal-929c93a are releases 2.1 and 2.1.1 from one run (`record <release-929c93a.rst>`_, `spare cells <spare-cells.rst>`__, `metal change <metal-eco.rst>`__), and the bench's time record is `bench and CI time <bench-time.rst>`__. signoff-4261b00 is release 2.2, laid out from RTL with queue_overflow and the three mends (`record <release-4261b00.rst>`__). signoff-5f25e29 is release 2.2.1, with the interpolator's lap counts (`record <release-5f25e29.rst>`__), and signoff-0a8d692 the same layout before the bench reached the new logic. signoff-517430f is release 2.2.2, with the core rings 5 um apart (`record <release-517430f.rst>`__), and signoff-dc6f038 the same layout with the first form of the wide-line check.

Records: `lanes <lanes.rst>`_, `first routed layouts <first-routed.rst>`_, `scan capture timing <scan-capture.rst>`_, `core_clk insertion from the port <clock-insertion.rst>`_, `bench at 16, 20 and 24 lanes <bench-lanes.rst>`_, `three departures from the interface <interface-departures.rst>`_, `long spans of the bus plan <long-spans.rst>`_, `whole run at 78a5db5 <baseline-78a5db5.rst>`_, `metal fill by window <density-fill.rst>`_, `tracker across a long gap <long-gap.rst>`_, `overflow run at 20 and 24 lanes <overflow-lanes.rst>`_, `mutants <mutants.rst>`_, `whole run at ff32a1e <release-ff32a1e.rst>`_, `whole run at 82ad5d8 <release-82ad5d8.rst>`_, `area by class and its recovery <area-recovery.rst>`_, `the kit's whole DRC deck <extra-drc.rst>`_, `design-rule limits, long wires and shared tie cells <design-rules.rst>`_, `whole run at 76bdcbd <release-76bdcbd.rst>`_, `ERROR_COUNT ECO, development runs <eco-error-count-development.rst>`_, `release 1.3 run at 76ab377 <release-76ab377.rst>`_, `ERROR_COUNT at saturation and the ECO's mutant draws <eco-error-count-saturation.rst>`_, `power baseline of release 2.0 <power-baseline.rst>`_, `power recovery of release 2.0 <power-recovery.rst>`_, `whole run of release 2.0 <release-cb4c463.rst>`_.

freeze-rebuilt, A, B, C and D are described in the area record; D is the flow of commit e043d81, drc-extra-ff32a1e is ``signoff run --only drc`` on the release 1.0 GDS without ``extra_rules = false``, and drc-fill2-ff32a1e the same on that layout's GDS drawn again with the second fill.

route-12-base is the layout of commit 78a5db5. The runs from gp-repeaters to eco-12-bus place the tap select and the repeaters of the bus plan. gr-tapselect-c is commit ec20dae, and route-12-bus and eco-12-bus are commit 3d84e86. The others ran trial versions of the placement scripts, which were not committed. Rows at global route give the flow's timing on global routes after repair.

The whole sign-off run on eco-12 (commit fa6505a, build/signoff/yildun) gave setup slack +1.013 ns and hold slack +0.098 ns over both modes and all corners, no router violation, LVS clean, static IR drop of 0.19%, 27.2 mW on the workload, and DRC short of Metal2 and Metal3 density in 7 windows of 800 um.

RTL freeze is declared at commit fa6505a, the RTL of eco-12. The outline above was fixed from its placed area.
