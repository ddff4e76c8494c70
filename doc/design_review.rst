Design review
=============

The plan was reviewed twice before design work, against the requirements and the plan alone, the ERROR_COUNT change of release 1.3 once more before its layout work, and the work orders of releases 1.3.1 and 2.0 before their work began. Each finding has a failing case worked through the plan, and the fix now in the specification. The last column names the test or run that covers it; where that test does not exist yet or does not pass, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One 128-bit read gives two taps of each estimate, but the output buffer takes one tap a cycle, so the odd tap is written 9 cycles after its read
     - serious
     - each estimate-store word is read on two cycles running and the tap is selected at the station, so every tap passes the same 8 stations
     - latency script on the top-level simulation, every tap even and odd
   * - R2
     - a single weight step cannot serve brackets of 16 and 76 segments: with a step of 1/16 the weight reaches 2.5 at segment 40 of the gap
     - serious
     - a start weight and a step for each bracket, in the double-buffered configuration
     - bench run with unequal brackets and a gap of several slots
   * - R3
     - at 70 Hz Doppler the phase step over a 76-segment gap is 2.58 rad, and near 85 Hz it reaches pi and aliases
     - moderate
     - the prediction is the filtered step times the bracket's ratio, and only the residual is filtered
     - bench run with a Doppler rotation near the top of the range across a group gap
   * - R4
     - at 24 lanes 44 cycles a tap is 1,056 cycles against a 1,024-cycle pass, and lane slots 256 to 263 alias onto taps 0 to 7
     - moderate
     - at most 40 cycles a tap, results from lane slot 256 up dropped, window depth and snapshot from LANES
     - bench at 16 lanes, and the project's simulation of the RTL at 12 and 24 lanes
   * - R5
     - a fixed 11-cycle read strobe loses the FIFO after about 80,000 symbols at 50 ppm
     - moderate
     - the framer reads whenever the FIFO holds a symbol, and every wait counts symbols
     - bench runs with rx_clk at +100 and -100 ppm
   * - R6
     - spi_miso launched on the falling edge misses the 40 ns shift period by about 6 ns through a 10 pF pad
     - serious
     - spi_miso is held at 0 by a mux at its pad in test mode
     - sign-off timing in shift mode
   * - R7
     - shifting a 0 through a reset synchronizer's output stage resets its domain for a cycle
     - serious
     - reset synchronizers pass rst_n through in test mode, and soft-reset bits are gated by test_mode
     - scan shift simulation through every chain with alternating ones and zeros
   * - R8
     - an rx reset with both Gray pointers at 5 moves three bits at once, and the core reads stale entries
     - serious
     - a crossing is reset as a unit, on both sides, each released through its own synchronizer
     - bench runs of each soft reset alone, in mid-traffic and at each cycle of a transfer
   * - R9
     - with a release synchronizer on the idle spi_sck, the first two clocks of the first transaction are lost
     - serious
     - the SPI bit counter and shift register are cleared asynchronously while spi_cs_n is high or the chip is in reset
     - bench run of an SPI access as the first transaction after each reset
   * - R10
     - the first estimate after reset reads unwritten tap state, and X stays in the recursive filter
     - serious
     - a primed flag; the first estimate is taken raw with zero step, and both brackets use it until a second exists
     - bench run from a random start state; four-state reset simulation
   * - R11
     - two sequences 2,500 symbols apart drop the second, and the segments between need two slots in one bank
     - moderate
     - the tracker writes its prediction into the dropped sequence's slot
     - bench run with a schedule that breaks the least spacing
   * - R12
     - output pads are rated for 2.1 to 9.7 pF against the 10 pF board load
     - moderate
     - each output pad's pad pin listed as a macro pin with its reason, 16 mA pads kept
     - sign-off electrical check
   * - R13
     - an SRAM clock advance of 0.4 ns spends most of the 0.7 ns skew budget
     - moderate
     - no advance; SRAM clock pins are balanced with the flops and hold into them is repaired with delay cells
     - the project's insertion and skew script, at every corner
   * - R14
     - Metal5 straps over the pin zone alone leave VDDARRAY! open
     - moderate
     - a Metal5 band over the interface zone for VDD! and VSS!, straps over the array for VDDARRAY! and VSS!
     - sign-off grid and LVS
   * - R15
     - the planned size of 60,000 cells lets synthesis reach 90,000
     - minor
     - the planned size is the requirements' estimate of 30,000 cells, so the size check fails above 45,000
     - sign-off size check on every layout

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - with sequences at segments 0 to 80 and the next group's first at 156, segment 100 can be interpolated only after segment 159; no rule said which segment an output belongs to
     - serious
     - output segment m leaves during segment m + OUT_DELAY, with OUT_DELAY at least the longest bracket plus 6; brackets and slots follow from m
     - bench workload and bracket runs compare every output segment by its number
   * - C2
     - group start replaces the step and ratio of the previous group's last bracket while that bracket is still in use (gaps of 76 and 232 segments)
     - serious
     - bracket settings are copied into the estimate's entry when its sequence is detected, and used until the bracket ends
     - bench run with a configuration change between groups
   * - C3
     - the residual over a gap is filtered unscaled: with a ratio of 34, gain 1/8 and a 2 degree error the step error grows from group to group
     - serious
     - the residual is multiplied by the bracket's reciprocal ratio before the filter. At a ratio of 34 that was not enough, because the smoothed tap kept most of the gap's prediction error in its phase and the next measurement took it as step. A measured estimate at the end of a bracket of ratio 2.0 or more now rotates the smoothed tap by the measured angle
     - bench Doppler run across a gap with a ratio of 6.5, and the long-gap runs (make bench-long-gap, ratio 34.22, 4 degrees a spacing, gain 1/8, three groups, outside the sign-off bench for their length), which match the model in every output word. At commit 7b77bf8 the main path's step error after each group is 0.45, 0.08 and 0.05 degrees at FILTER's reset value (alpha 64), against 0.45, 1.91 and 7.04 before, and 1.95, 0.86 and 0.40 degrees at alpha 224, against 1.95, 0.37 and 0.06 before
   * - C4
     - the scan capture cycle is timed in neither mode, so a crossing can fail hold on the tester
     - moderate
     - the shift mode leaves scan_en to the tester as an input on scan_clk, so the capture cycle with test clocking is timed with the shift cycles, and the flow repairs its paths in that mode
     - sign-off slack in shift at every corner with capture paths included, worst capture crossing +0.135 ns hold at the fast corner (run eco-12-capture, runs/scan-capture.rst); no simulation drives a capture cycle
   * - C5
     - a group start during a half-written configuration activates new positions with old steps
     - serious
     - a COMMIT bit written last; a group start takes the pending set only when it is set; writes during a pending commit are ignored and flagged
     - bench run of a group start during a half-written set
   * - C6
     - at 20 and 24 lanes an interpolator burst of 256 cycles delays tracker writes, and the next pass overwrites results still in the unload chain
     - moderate
     - the sequencer waits at the end of a pass until the unload chain is empty
     - the bench at 16, 20 and 24 lanes (tb/bench_lanes.sh) and the correlator's own runs with a stalled tracker

Release 1.3 change
------------------

The ERROR_COUNT change, its specification and the ECO plan were read against the requirements, the project and the sign-off command's help. E1 to E8 were found on the work order before design work, and E9 to E14 on the change as written, by a reader who had no part in it, working counts at saturation and at a subtracting write, each reset, the SPI read, the clock and scan of the new flops, and the frozen table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The new flops cannot hang on the register file's clock leaves. The tree clusters 8 sinks a leaf and the kit's fanout limit of 8 binds clock nets, so 32 more flops on one leaf give it up to 40 loads: fanout fails in both modes at every corner, and the frozen register file flops' clock moves
     - serious
     - four new leaf buffers, 8 flops each, each hung from a tree net above a register file leaf with room under the limit, so the new leaves sit at the same depth; the new cells are listed under the frozen table's exceptions. In release 1.3.1 each leaf serves one field's flops, placed as a group within the register file leaves' median spread, with the leaf cell sized by the tree builder's rule (E15 to E19)
     - release 1.3 run at 76ab377: no fanout or capacitance miss, but one new leaf failed sign-off's clock slew bar, 160.49 ps against 150 ps at the typical corner. Release 1.3.1 run at 784dcf5: the ECO's clocks check passed 16 of 16 with no fanout or capacitance miss; the four new leaves reach 0.127 to 0.138 ns at the slow corner and 0.083 to 0.089 ns at typical (make eco-leaves), and check-clock-tree gives core_clk 2.763 ns of insertion and 0.265 ns of skew at slow
   * - E2
     - A clear by any write loses events. A read samples between the 8th and 15th spi_sck edge and the clearing write takes effect after its 40th edge and up to 8 core_clk cycles, at least 3.7 us later at 20 MHz, in which about 40 symbols can be lost and cleared unseen. A clear on read breaks the rule that a transaction cut short has no effect
     - serious
     - a write subtracts each written byte from its field, never below 0, and the host writes back what it read
     - bench run error_count, which passed in the ECO's sign-off: losses between a read and its write-back survive it
   * - E3
     - Resized start cells move. Repair upsizes a start driver of a changed net, the wider cell overlaps its locked neighbour and legalization shifts it, so the frozen table's placement and the cells_moved goal fail on a cell that no exception names
     - serious
     - start cells are dont_touch through repair and locked by name, and repair fails if one moved or changed its cell; fixes use new cells only
     - the ECO's repair step, and the ECO's sign-off: frozen passed 9 of 9, cells_moved and cells_resized 0 (release run at 76ab377)
   * - E4
     - A bound on rerouted nets from the changed nets alone fails, because the router also moves neighbours and clock trunks, and the count takes every net whose shapes differ
     - serious
     - the changed nets are routed around held special wiring; the bound is the changed, removed and new nets, plus the nets released in later routing passes and those moved by the last cleanup, which the record counts
     - sign-off's nets_rerouted goal, 3,377 against a bound of 3,652 (release run at 76ab377)
   * - E5
     - Recording the frozen run voids the comparison with release 1.2: with --record the record check does not apply and release 1.2's rows are overwritten
     - moderate
     - make signoff never records the frozen run, which must pass its record check against release 1.2's rows; only the ECO's run records
     - the frozen run of the release 1.3 run, whose record check passed 17 of 17 against release 1.2's rows
   * - E6
     - The reset tests skip the new crossings: the count takes the overflow toggle from rx_clk and the subtracting write from the SPI side
     - moderate
     - each reset at its least length over an overflow's crossing and a subtracting write's crossing, and all resets together, with IRQ_STATUS and the count agreeing; the outcome is in the interface document
     - bench run error_count
   * - E7
     - CI would not cover the patched RTL: a run of lock, design and bench alone leaves its coverage to make signoff
     - minor
     - CI runs the ECO's configuration with lock, design, bench and coverage beside the frozen one; its mutants run in make signoff
     - make test (lane eco-bench), which passed in CI on a clean clone
   * - E8
     - ERROR_COUNT and IRQ_STATUS cannot be read in one frame, since a frame carries one command and extra clocks are ignored
     - minor
     - consecutive frames, each checked against the events between the two sample points
     - bench run error_count
   * - E9
     - The subtracting path missed the 8.0 ns limit on writes from the SPI side: at placement the write data passed a subtractor, a compare with 255, an increment and a mux in series, -0.099 ns at the slow corner
     - serious
     - the register forms the sums with and without the event beside each other from the count, so the write data meets one subtractor and a mux; the function is unchanged (all 262,144 cases of count, byte, event and write compared)
     - sign-off slack of the ECO passed 36 of 36 (release run at 76ab377), after a timing repair on sign-off's parasitics; the first ECO sign-off on the flow's nominal extraction had failed by 0.182 ns
   * - E10
     - Two start cells moved in repair, by 2.40 and 0.48 um, after repair swapped their input pins, and no exception names them
     - moderate
     - pin swapping off, start cells locked by name, and a check in the repair step that no start cell moved or changed its cell
     - the ECO's repair step, and the ECO's sign-off frozen placement check, which passed
   * - E11
     - The nearest register file link lay in chain 1, which grew from 1,724 to 1,756 flops, longer than chain 0's 1,754, so a tester program for release 1.2 would shift chain 1 two bits short
     - moderate
     - the new flops join chain 3, the shortest, which grows from 1,574 to 1,606, so the longest chain keeps 1,754
     - check-scan on the ECO's final netlist passed with chains of 1,754, 1,724, 1,685 and 1,606 shift cycles
   * - E12
     - Released nets included 55 clock leaf nets, so the tree would be rerouted in part
     - moderate
     - clock nets are never released
     - the release run: no clock net of release 1.2 released or moved
   * - E13
     - The routing loop stopped early: a pass whose only news was an antenna net looked like a pass that released nothing, and each pass found one more antenna net
     - moderate
     - the stop test compares the lists before the pass's additions, and the antenna nets of the last pass get their diodes in the cleanup
     - the release run: two passes, the cleanup and the timing repair ended with no violation
   * - E14
     - A write-back loses events once the field saturates: a field read at 250 with ten losses before the write-back of 250 leaves 5
     - minor
     - the interface document limits the write-back promise to a field below 255 until the write, and says that 255 means 255 or more
     - interface document, whose text since release 1.3.1 gives the outcome of a write-back across saturation (255 - 255 = 0, plus one for an event in the write's cycle); bench run error_count writes back across saturation on fifo_overflow, late_estimate and output_underrun, and the long run on schedule_error, each seen to fail on a change planted by hand

Also read as sound: the counting rule, saturation and the subtract-first order agree with IRQ_STATUS's rule, since both take one event vector; rst_n reaches the counts and the soft resets do not; a read samples the four fields in one core_clk cycle; at the specified clocks losses are at least 11 core_clk cycles apart, so none merge in the toggle crossing; the new flops need no lockup latch, since their link joins two flops of the same clock and edge; the frozen table's keep list suits a functional change; no start cell but the listed ones is removed.

Release 1.3.1 change
--------------------

The release 1.3.1 work order, which closes the ECO's new clock leaves at their cause, takes every ERROR_COUNT field to saturation and repeats the release run, was read against the requirements, the release 1.3 records and scripts and the sign-off command's help before work began. E15 to E19 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E15
     - The fixed ECO would still fail sign-off. Its two clock-slew rows in the pending list are not faults of the check, and sign-off turns a listed row with nothing failing under it into a failure ("remove the row"). Removing them only after the release run's clocks check passed would need a second ECO sign-off of about 107 minutes
     - serious
     - the fixed layout was judged first with sign-off's clocks, electrical and slack checks under an output folder of its own, and the rows were removed in a commit before the release run
     - ``signoff run signoff/yildun-eco.toml --only clocks,electrical,slack`` on the layout of 26901a5, whose clocks check failed only on "remove the row"; the rows went in 4d506bd, and the release 1.3.1 run signed the ECO off once: SIGNOFF OPEN yildun-eco, 28 passed, open only on routing and electrical, the faults of the check that release 1.2 carries
   * - E16
     - The saturation cases do not fit as first written. The ECO's design file already holds 12 bench runs, the most that sign-off takes, and late_estimate and output_underrun rise at most once per segment start, about 20 ms of simulation each to reach 255 at the full segment length. The interface did not say whether one segment start that meets both conditions counts both fields
     - moderate
     - the interface states that such a start raises output_underrun alone; late_estimate and output_underrun reach 255 on segments of 4 symbols inside the error_count run, and schedule_error, which the tracker's queue limits to one dropped sequence per group, reaches it in a stretch of 37 ms that runs with the long runs outside sign-off
     - bench run error_count (7 ms, 4.5 s) and ``make eco-bench-long`` (its stretch 44.4 s), each case seen to fail on a change planted by hand; the long runs are part of ``make eco-checks`` in the release 1.3.1 run: the three long runs passed, the stretch in 33.9 s
   * - E17
     - The before column of the leaves' figures has no source. The release 1.3 record holds only the worst leaf at the typical corner, the run table holds no clock figure, and no routed database is kept
     - moderate
     - ``make eco-leaves`` reports every leaf's slew at each corner and its sinks' insertion; it was run on the ECO layout of the release 1.3 run at 76ab377, whose final DEF a second rebuild matched, with that run's sign-off parasitics
     - the record of the grouped leaves, before and after, and ``make eco-checks`` in the release 1.3.1 run
   * - E18
     - A fresh default mutant draw repeats release 1.3's, since the draw is ranked from the design's text and the seed
     - moderate
     - every survivor of the default draw and of a second draw with seed 2 on the ECO's configuration is read, those in frozen logic against release 1.2's draws, and a survivor that the change made visible gets a test
     - the saturation record: default draw 28 of 30 and 18 of 20, whose survivors are release 1.2's three in frozen logic and one in the new logic (schedule_error's saturated value), which only the long run's new case reaches; second draw 25 of 30, one short, whose six survivors are release 1.2's of that seed, none on an event path (listed); both draws again on the release commit: 28 of 30 and 18 of 20 in its ECO sign-off with the same four survivors, and 25 of 30 and 19 of 20 in the second draw with the same six
   * - E19
     - The timing repair legalizes and routes new cells again after the grouping, and in release 1.3 it resized flops on two leaf nets; nothing measured the leaves after it
     - minor
     - the grouped flops and leaves are held as start cells, locked and dont_touch with their clock nets, from the repair on; the timing repair checks every new leaf against 0.15 ns at the slow corner on sign-off's parasitics and stops above it
     - the timing step stopped on the release 1.3 layout (four leaves at 0.152 to 0.225 ns); it passed in the release 1.3.1 run: every new leaf 0.121 to 0.133 ns at slow, and no clock net touched

Also read as sound: an sg13g2_buf_2 meets 0.15 ns at the slow corner up to about 43 fF and an sg13g2_buf_4 up to about 84 fF; an earlier capture at the new flops costs core paths into the counts at most 0.114 ns; hold on the count-to-reply and scan-out paths stays on changed nets; chain 3 at 1,606 flops needs no lockup latch; the goals' bounds and the exceptions' names hold while the names stay; the subtract-and-floor rule defines a write-back across saturation; the frozen run ignores the ECO's pending rows.

Release 2.0 change
------------------

The release 2.0 work order, which folds the ERROR_COUNT change into the RTL on a new base, locks the testbench and recovers power at its causes, was read against the requirements, the plan, release 1.3.1's RTL, records and make targets, the kit's Liberty and the sign-off command's help before work began. E20 to E27 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E20
     - The new base misses placed utilization before any gate is added. Release 1.2 placed at 51.82%, about 6,150 um2 under the 52.0% of the 3,416,770 um2 core, and the ERROR_COUNT logic that the ECO placed in free sites now counts at placement
     - serious
     - the base's placed utilization is recorded first; registers behind a gate that opens only when they load lose their hold multiplexers, and the area is recorded beside the power
     - the power baseline: the base placed at 52.08% and failed ``make check-utilization``; the release 2.0 run at cb4c463 placed at 50.28% and holds 51.53% final, both passing, with 31,154 cells at synthesis against 39,525
   * - E21
     - A budget of 20.0 mW rested on a wrong reading of where the power goes. About 4,600 of the 6,768 flops already sat behind gates, and the ungated core flops' clock pins could return about 4 mW at most
     - serious
     - the budget is 21.0 mW, 20% below release 1.3.1's 26.4 mW, with its basis in a table of the base's own run that adds up to its total and splits clock-pin from data power; a miss after three attempts is listed
     - the power baseline (14.6 of 26.1 mW on register clock pins, 7.3 mW in the register file) and the goal on power_mw in the sign-off configuration, which the release 2.0 run passed at 14.131 mW
   * - E22
     - Removing the event pulses' own terms from the interpolator's and the tracker's enables would leave a pulse high until the gate next opens, up to 9,152 cycles, and ERROR_COUNT would count it on every cycle
     - moderate
     - only synchronizer stages and registers that take a pulse, toggle or pointer from another domain stay ungated; a register that must return to a value on its own keeps its own term in its gate's enable
     - the unit gates of the tracker and the interpolator keep their event terms; the error_count bench run counts each event once
   * - E23
     - The capture check's failing case would stop failing. It complements the gate ahead of the first register file flop, and behind a gate that a random capture pattern rarely opens all four patterns miss that flop
     - moderate
     - the case takes the first register file flop on the ungated clock, which every capture pattern clocks
     - ``make check-scan-capture`` in the release 2.0 run: the complemented gate ahead of u_regfile.cfg_dropped failed at that flop, and the real capture passed with 25,692 bits compared
   * - E24
     - ``make signoff`` would stop running the long bench runs, which it ran through the ECO's checks, and they hold the only case that takes schedule_error to 255
     - moderate
     - ``make checks`` runs ``make bench-long-gap``
     - ``make checks`` in the release 2.0 run ran the three long runs, which passed
   * - E25
     - The locked testbench was not in place when the work order was read
     - moderate
     - release 1.3.1's testbench is the project's tb/, with the lock's copy compared by sign-off
     - sign-off lock 3 of 3 and bench 18 of 18 on the base, commit f4657ec
   * - E26
     - The rx port's core side holds only synchronizer stages and the FIFO read pointer, whose exact enable depends on the synchronized write pointer, and the SPI slave's core-side reply registers (33 flops that change only on a read) had no gate
     - minor
     - the rx port's core side stays ungated, with its reason in the plan; the reply registers get a gate opened by the read
     - the plan, section Clock gates; ``make gate-plants`` drops one cycle of the reply gate and the workload run fails at the first read after reset
   * - E27
     - ``--record`` would reach no run: the Makefile passed SIGNOFF_FLAGS only to the ECO's run, so once the ECO left, the record check would compare the new base with release 1.2's rows
     - minor
     - the release run takes SIGNOFF_FLAGS, and release 2.0 is run with ``--record``
     - the release 2.0 run wrote 15 figures to runs/signoff.csv under ``yildun``

Also read as sound: 38,269 = (3,329 + 150) x 11 and 22,528 = 22 passes of 1,024 cycles at 12 lanes; the workload is 61 segments, about 4.73 ms; a gate at a subtree root sees its clock about 0.8 ns before its flops, which leaves about 6 ns for a short enable cone, and its enable's hold holds by construction; an SPI-domain address in a write-strobe enable is covered by the 8 ns maximum delay through the write toggle's synchronizer; in the last pass at 12 lanes only lane group 0 is used; in shift, scan_en on each gate's test pin opens every gate without a glitch; sg13g2_slgcp_1 meets 0.15 ns at typical only up to about 33 fF, so each gate needs the buffers that the builder's aim gives it.

Release 2.1 and 2.1.1 change
----------------------------

The work order for release 2.1 (spare cells and a metal-programmable revision on a new base) and release 2.1.1 (a metal-only change on its final database) was read against the requirements, the plan, release 2.0's RTL, flow, make targets and records, the kit's LEF and the sign-off command's help before work began. E28 to E34 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E28
     - The spares break their area cap: the tie split at detailed placement gives each tied pin after the first a tie cell of its own, about 23 more a cluster and 14,660 um2 over 40 clusters against the 10,000 um2 cap
     - serious
     - the clusters' tie nets are dont_touch, which the tie split skips, and the spare area counts the tie cells
     - ``make spares`` reports SPARE_AREA and fails on a cluster tie net that hangs on another tie cell (case split_tie)
   * - E29
     - A synthesized cone of the patched RTL cannot be the metal delta: its gate names are new and it uses a22oi, nand4 and a read multiplexer of 30 sources, which no cluster holds
     - serious
     - the delta is written by hand in the spare kinds on nets that release 2.1 already has (eco/metal_delta.tcl), and the exact lost-sequence condition is used
     - the metal level's equiv check against the whole synthesized patched RTL
   * - E30
     - A lost sequence does not always raise schedule_error: at 12 and 16 lanes it can be lost while the output no longer needs the estimate whose ring slot it takes, with the buffer writing
     - moderate
     - the interface says that bit 6 is the sure sign of a lost sequence and schedule_error follows the slot rule alone, and the model applies that rule
     - the bench's schedule run, whose second part at 12 lanes loses a sequence with no schedule_error
   * - E31
     - A simulation-only clock-gate model would cut CI time but needs an ifdef on a tool in the RTL and would synthesize to a latch
     - moderate
     - the bench's time is cut in its own runs and build, with no check, mutant or lane dropped, and the patched copy's lane is timed apart
     - runs/bench-time.rst and the CI times of the release records
   * - E32
     - The model cannot place a job's end to the cycle, so a sequence detected in the cycle after a job's end is lost and one a cycle later is queued
     - moderate
     - every detection of the stretch is kept more than 300 cycles from any job's end, and the bench asserts that margin
     - the plan's section Release 2.1.1, table of margins at 12 to 24 lanes
   * - E33
     - A plain 240 um grid misses the enclosed channels: a capture-bank cell at (50, 236) lies 478 um in a straight line and about 828 um by route from the nearest cluster
     - moderate
     - clusters go along each channel and gap first, found by query, and the grid fills the rest
     - ``make spares`` measures the route around the SRAM keep-outs from every cell to the nearest free spare of each kind
   * - E34
     - The frozen table's nets_rerouted bound has no basis, and about 600 spare cells and 8 open revision ties serve no function of release 2.1
     - minor
     - the plan derives the bound from the delta, and gives the spares' reason and leaves them out of the cell counts that size the design
     - the plan's sections Spare cells and The metal change
   * - E35
     - The interpolator walks a base pointer forward and releases each entry as it leaves it, so after OUT_DELAY is raised, or brought back inside its bounds, segments take the wrong bracket or leave before t(0), and schedule_error reads the released entries
     - serious
     - the bracket is found among all eight entries by their segment numbers at each segment start, entries stay until their slot is written again, and schedule_error asks whether m has reached estimate e + 1
     - the late run's OUT_DELAY steps, word for word against the model, whose own bracket choice follows t(e) <= m < t(e + 1)
   * - E36
     - The soft resets reach tx_data, tx_valid and tx_seg_start through the tx domain's asynchronous reset, so the pads change between tx_clk edges
     - serious
     - the three output registers take rst_n alone and load the cleared stage before them at the next tx_clk edge
     - the bench's pad monitor, with soft resets written inside a segment in the tx_reset and core_reset runs
   * - E37
     - After rst_n inside an SPI transaction the slave's clear lifts with spi_cs_n still low, so the counter restarts against a running spi_sck and the host's remaining bits write a register
     - serious
     - the slave stays clear until armed, set through a core_clk synchronizer of spi_cs_n, shows spi_cs_n high
     - the resets run's twelve trials at 20, 10 and 6.7 MHz, and the sign-off crossing entry that states the mechanism
   * - E38
     - The interpolator orders m and t(e) by the sign of their 16-bit difference and takes m - t(e) modulo 65,536, so after 32,768 segments without an estimate output stops and the first detections raise schedule_error, and after 65,536 the weight restarts near W0
     - serious
     - each entry keeps a two-bit count of how far m has passed it (32,768, 65,536 and 98,304 segments), so reached and the weight's distance hold however long no estimate comes, and a distance of 65,536 or more gives the weight 65,536
     - the late run's last step, across 65,728 segment numbers on one-symbol segments, and the long runs stretch_late, stretch_schedule, stretch_weight and stretch_slots, the last taking each of the eight slots past 65,536 and back
   * - E39
     - The VDD and VSS core rings, each 10 um wide, stand 2 um apart, and on TopMetal2 that breaks the kit's recommended spacing of 5.0 um beside a line wider than 5.0 um over a parallel run of more than 50 um (TM2.bR) along the south and north sides; the sign-off run holds the rule as the kit codes it, which finds no pair of which both lines are wide
     - moderate
     - the rings stand 5 um apart, and the outer one ends 29 um outside the core
     - ``make check-top-metal-space``, an own rule for pairs of wide TopMetal2 lines on the final GDS, beside the kit's TM2.bR in the sign-off run
