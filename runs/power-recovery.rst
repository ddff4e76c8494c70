Power recovery of release 2.0
=============================

The base of release 2.0 drew 26.08 mW on the sustained workload at the typical corner, 14.6 mW of it on register clock pins, and 7.3 mW in the register file alone, whose 1,207 flops were clocked on every cycle and changed in at most 2.9% of them (run record "Power baseline of release 2.0"). Every change below puts registers behind a clock gate whose enable follows the registers' own loads, so the power went where the baseline said it was. The budget of 21.0 mW was met by the first change, and the release draws 14.131 mW.

Changes
-------

Each change was laid out from RTL with the base's flow and judged by the sign-off command's power, ir, slack and clocks checks on the routed layout, under an output folder of its own. The power of those development runs is read on the routed layout before the flow's last repair, which changes it by a few microwatts (14.137 mW before it and 14.144 mW after it on the second change's layout).

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - gates added
     - synthesis, cells
     - power, routed layout
     - gain
   * - base
     - f4657ec
     - 8 in all
     - 39,525
     - 26.076 mW (final layout)
     -
   * - register file and SPI reply: each setting, each pending field, the active set, the counters, ERROR_COUNT, the table word and the reply load only on their own writes, commits and events; the pending and active sets lose their hold multiplexers
     - 4cf8d68
     - 38
     - 35,907
     - 18.577 mW
     - 7.50 mW
   * - framer, sample buffer, correlator, lane groups, tracker and interpolator: gates for the framer's and sample buffer's registers by their load, for the correlator's per-pass snapshot, table capture, table write data and result station, for each lane group's accumulators and result registers, and for the tracker's and interpolator's registers loaded once a sequence, job, tap or estimate; narrower unit and lane group enables in the correlator
     - 8562dd6
     - 44
     - 31,179
     - 14.137 mW
     - 4.44 mW

The second change was judged as one layout. Its gain by unit is in the table below: the framer and the sample buffer returned 1.25 mW, the correlator and its lane groups 2.03 mW, and the tracker and the interpolator 1.21 mW, each net of its new gates and their subtrees.

Before and after by unit
------------------------

From ``scripts/power_by_unit.py`` on the base's run and on the release run, in mW. Clock pins are the registers' clock-pin power, clock network the buffers and gates that serve the unit.

.. list-table::
   :header-rows: 1

   * - unit
     - clock pins, before
     - clock pins, after
     - clock network and gates, before
     - clock network and gates, after
     - total, before
     - total, after
   * - regfile
     - 5.963
     - 0.044
     - 1.361
     - 0.094
     - 7.331
     - 0.145
   * - correlator, own
     - 1.770
     - 0.964
     - 0.674
     - 0.361
     - 3.113
     - 2.244
   * - lane groups 0, 1, 2
     - 3.097
     - 2.467
     - 1.030
     - 0.859
     - 6.846
     - 5.722
   * - doppler
     - 1.628
     - 0.744
     - 0.577
     - 0.294
     - 2.438
     - 1.257
   * - sample_buffer
     - 0.655
     - 0.219
     - 0.201
     - 0.138
     - 1.246
     - 0.811
   * - framer
     - 0.788
     - 0.084
     - 0.214
     - 0.054
     - 1.041
     - 0.193
   * - rx_port
     - 0.263
     - 0.267
     - 0.067
     - 0.071
     - 0.388
     - 0.384
   * - spi_slave
     - 0.215
     - 0.061
     - 0.025
     - 0.021
     - 0.252
     - 0.088
   * - interpolator
     - 0.104
     - 0.068
     - 0.033
     - 0.021
     - 0.197
     - 0.143
   * - tx_port
     - 0.067
     - 0.069
     - 0.035
     - 0.024
     - 0.116
     - 0.103
   * - estimate_store, output buffer
     - 0.017
     - 0.020
     - 0.018
     - 0.016
     - 0.108
     - 0.106
   * - reset synchronizers, top-level cells
     - 0.044
     - 0.045
     - 0.051
     - 0.054
     - 0.143
     - 0.148
   * - clock tree above the gates
     - 0.000
     - 0.000
     - 1.147
     - 1.080
     - 1.147
     - 1.080
   * - pads
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 1.707
     - 1.707
   * - total
     - 14.611
     - 5.052
     - 5.433
     - 3.087
     - 26.076
     - 14.131

The clock network above the gates (trunk, H-tree and upper levels) went from 1.147 to 1.080 mW, the leaves of ungated registers from 1.947 to 0.195 mW, and the subtrees below the gates from 2.307 mW under 8 gates to 1.631 mW under 90 gates.

By gate
-------

The gate table of the plan (section Clock gates) gives every gate with its enable, its flops and its share of clocked cycles on the workload. The largest groups, before and after:

.. list-table::
   :header-rows: 1

   * - registers
     - before: gates, flops, share of cycles clocked, clock-pin power
     - after
   * - register file
     - no gate: 1,207 flops at 100%, 5.963 mW
     - 34 gates over 1,198 flops, each open 0.0 to 0.2%; 9 flops without a gate (IRQ_STATUS, irq, commit, cfg_dropped); 0.044 mW
   * - correlator, own
     - one gate: 786 flops at 48.7%, 1.770 mW
     - unit gate over 368 flops and the training table at 48.4%; snapshot 240 flops at 0.05%; table capture 64 at 3.0%; table write data 64 at 0.1%; result station 51 at 0.5%; 0.964 mW
   * - each lane group
     - one gate: 454 or 455 flops at 46.1 to 48.3%, 1.005 to 1.049 mW
     - products 118 flops and accumulators 200 or 201 at 46.1 to 48.3%; results 136 or 137 at 0.6%; 0.809 to 0.849 mW
   * - doppler
     - one gate: 1,521 flops at 23.9%, 1.628 mW
     - unit gate over 656 flops and the tap state at 23.9%; 14 gates below it over 865 flops at 0.1 to 0.7%; 0.744 mW
   * - interpolator
     - one gate: 908 flops at 2.4%, 0.104 mW
     - unit gate over 515 flops at 2.4%; 8 entry gates over 392 flops at 0.1%; 0.068 mW
   * - framer
     - no gate: 184 flops at 100%, 0.788 mW
     - 6 gates over 183 flops at 0.1 to 31.5%; the running flag without a gate; 0.084 mW
   * - sample_buffer
     - no gate: 144 flops at 100%, 0.655 mW
     - request registers 31 and 13 flops at 52.9 and 57.5%; four capture banks of 20 at 11.8 to 12.6%; output 20 at 48.4%; 0.219 mW
   * - spi_slave, core side
     - no gate: 39 flops at 100%, 0.179 mW
     - reply gate over 33 flops at 0.0%; 6 toggle flops without a gate; 0.023 mW

Area
----

Registers behind a gate that opens only when they load take their new value on every gated edge, so synthesis builds no hold multiplexer for them. Synthesis fell from 39,525 cells to 35,907 with the register file's change and to 31,179 with the rest in the development layouts (31,154 in the release run), against 82 new gates of 30.8 um2 each, and its area by 66,665 um2. The placed utilization of the frozen core went from 52.08% on the base, which failed the specification's 52%, to 50.28% in the release run, and the final utilization from 53.27% to 51.53%, so the final layout now meets 52% too (``make check-utilization`` and ``make check-utilization-final``).

Tried and not taken
-------------------

- The sample buffer's four SRAM clock pins stay on core_clk. An SRAM that is not enabled draws no clock power in the kit's model (the banks' 0.343 mW is the same before and after), and a gate would only add delay to the read cycle.
- A separate gate for the estimate store's capture flops would save under a microwatt, since the store's gate is open 2.7% of cycles.
- The lane groups' result gates open for every shift of the chain, although group g needs only the shifts while more than 4g results remain, and groups 1 and 2 need no load in the last pass at 12 lanes. Narrowing them needs a comparator in each group for about 3 uW.
- The correlator's unit gate stays open while its sequencer waits in WAIT or FLUSH, which lasts at most a cycle on the workload.

What failed or went unchecked
-----------------------------

- The bench runs more slowly on the gated RTL in the simulator: the sign-off bench's twelve runs took 87 s against 57 s on the base when run alone, because every gated clock is a clock of its own to the simulator. The runs still pass well within the sign-off's time-outs.
- The tracker's and the interpolator's second-level gates sit below their unit gate, so those flops see two gates in series. The tree builder balances them, and the release's insertion and skew are within their limits (plan, section Clock tree).
- ``make gate-plants`` keeps each gate closed in one cycle in which its enable rises and runs the sign-off bench's runs until one fails. On the release's RTL it caught 85 of the 90 gates with rises 1, 2, 3, 1,000 and 10,000 tried in turn, most at the first rise in the workload run. Rises 20, 40, 20,000 and 30,000 were then added, and the script, run again on the five that were left, caught four more: the framer's fetch and count gates at rise 20,000 (inside a training window, where the dropped symbol reaches an estimate), its segment gate and the interpolator's unit gate at rise 20. An early rise of those gates falls on a symbol or a segment that no estimate uses.
- No tried rise of the correlator's unit gate was caught. Each falls on a request that holds until it is served (a table write, the result handshake, a shift of the result chain), so a dropped cycle delays the work by one cycle and loses nothing. Planted by hand, an enable without its result-handshake term or without its chain-shift term failed the workload run (``output m = 8 tap 0 I is 0, model -1``, and an estimate_done before its sequence ended). This is listed: the script alone does not show a needed cycle of that gate.
