Design-rule limits, long wires and the shared tie cells
=======================================================

Release 1.1 carried no transition, capacitance or fanout limit in its constraints. The lane results' write span and the estimate path's first span reached 1.220 ns at the slow corner on repeaters sized for wire length alone, one net of the write span reached 506 um against the flow's 500 um repeater length, and that span ran 3,227 um of Metal5 over SRAM outlines. Four flow runs (rules-1 to rules-4) took the constraints' new limits through the flow, each from synthesis to the ECO with the routed layout's sign-off parasitics. Runs 3 and 4 were timed by ``signoff run --only slack,electrical,clocks`` on their ECO layouts. rules-3 is the flow of commit ad57753 and rules-4 that of commit 2164154. rules-1 and rules-2 ran the constraints of commit 69f2bd9 with the flow changes of their paragraphs below, before those were committed.

Limits
------

Both modes' constraints now state ``set_max_transition 0.85`` on the design, ``set_max_transition -clock_path 0.55`` on every clock and ``set_max_fanout 8``. The basis of each value is in the Yildun-CE plan, Design rules. The first sign-off of a layout under them failed only at the outputs' bond pads::

    fail slew/func/slow_1p08V_125C: 16 pins over; worst IO_BOND_u_pad_tx_data_6.u_pad/pad 2.812 ns (at most 0.85)

Each of these pads shares its net with an output pad's board-facing pin, which the sign-off configuration lists under ``[[timing.macro_pin]]``, where its slew is not judged. Listing the bond pads there as well stopped the run::

    error run: [[timing.macro_pin]] IO_BOND_u_pad_tx_data_*.u_pad/pad matches no macro or pad pin (INSTANCE/PIN)

The six slew items stay listed as a fault of the check, and ``make check-data-slew`` holds every pin inside the pad ring to the limit in both modes at every corner. It found none over it in run 4.

Runs
----

rules-1 added the limits alone. Timing-driven global placement then buffered against the data limit at places where cells do not yet stand: its buffers grew from 41,570 to 49,092 um2, and the placed design rose to 52.10%. The clock tree builder took the clock-path limit as its aim and built a smaller, weaker tree (12,926 against 22,168 um2).

rules-2 let the placer's repair see only the cells' own 2.507 ns limit, and left the data limit to detailed placement and later repair. It also gave the 500 um wire length to the repair at the tree and global-route stages, split once more at 475 um in the ECO after every stage that moves cells, and cut the global router's Metal5 capacity over each SRAM by 70%. The placed design fell to 52.04%. One net still reached 604 um, a synthesized tie cell that global placement had put at the middle of its 1,100 loads and that kept one mux input after repair gave the others their own ties.

That tie cell pointed at the largest avoidable class at placement. Synthesis ties the SRAMs' BIST, mask and delay pins (1,446 of them) to two cells, global placement buffered those nets through inverter trees, and repair at detailed placement then gave every pin its own tie cell, 1,456 cells and 10,567 um2 in the channels beside the SRAMs. The class had been read as tie cells under the fanout limit, which was wrong: every tie held one pin. rules-3 shares a tie cell among up to eight neighbouring pins of one value on one SRAM, within 20 um, before global placement, and keeps those nets from repair. 396 shared cells serve the 1,446 pins, the tie class fell to 2,968 um2, and the placed design to 51.82%. No net reached over 474 um, and the write span kept no Metal5 run over 50 um inside an SRAM outline.

rules-3's tree, built to the 0.55 ns aim, gave 0.505 ns of skew at the slow corner and 103 ps of clock-pin slew at typical. rules-4 gives the builder an aim of 0.15 ns on register clock pins at the slow corner, which keeps them near 0.1 ns at typical, inside sign-off's 150 ps. The tree grew to 14,550 um2 and skew fell to 0.253 ns in ``func`` and 0.260 ns in ``shift``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - rules-1
     - rules-2
     - rules-3
     - rules-4
   * - placed utilization
     - 51.99%
     - 52.10%
     - 52.04%
     - 51.82%
     - 51.82%
   * - final utilization
     - 53.28%
     - 53.13%
     - 53.13%
     - 52.90%
     - 52.91%
   * - timing-driven placement buffers, placed, um2
     - 41,570
     - 49,092
     - 38,039
     - 37,854
     - 37,854
   * - tie cells, um2
     - 10,567
     - 10,567
     - 10,567
     - 2,968
     - 2,968
   * - clock tree, um2
     - 22,168
     - 12,926
     - 13,483
     - 13,388
     - 14,550
   * - hold buffers, final, um2
     - 17,542
     - 18,197
     - 18,556
     - 17,023
     - 16,284
   * - longest reach of a signal net, um
     - 1,280 (a test_mode branch)
     - 761 (a test_mode branch)
     - 604
     - 474
     - 469
   * - write span, Metal5 over SRAMs in nets with 50 um or more, um
     - 3,202
     - 0
     - 1,239
     - 0
     - 232
   * - ECO setup, slow ``func`` (flow's own)
     - +0.365 (sign-off)
     - +0.350
     - +0.536
     - +0.530
     - +0.706
   * - sign-off setup over both modes
     - +0.174
     - not run
     - not run
     - +0.270
     - +0.280
   * - sign-off hold
     - +0.110
     - not run
     - not run
     - +0.102
     - +0.087
   * - core_clk skew, slow, check-clock-tree
     - 0.304
     - not run
     - not run
     - 0.505
     - 0.253

In release 1.1 four of the write span's long-wire nets, each about 490 um along the strip under u_es1 with a drive-2 repeater at its head, ran 685 to 784 um of Metal5 over u_es1 and u_ob, where the strip's own tracks were taken. Over an SRAM, Metal5 also carries the macro's grid straps and couples into its array. The reduced capacity there and the 1,050 tie cells that no longer stand at the SRAM pin edges leave those nets in the strip more often, but the figure still moves with placement from run to run, from none to 1,239 um, so the reduction does not hold it to zero by itself. The bus plan reports it for each release.

Area and reach figures are from ``make area-by-class``'s script and ``scripts/wire_reach.py`` on each run's layouts, and the write span's Metal5 from the bus plan's span tracing. The release 1.1 reach of 1,280 um was on a test_mode branch that repair does not split under case analysis; release 1.1 had 13 signal nets over 500 um in all.

The final layout stays over 52.0%. After placement the tree (14,550 um2), hold buffers (16,284 um2, more than half at SRAM data and mask inputs) and repair add 37,380 um2, and with the placed design at 51.82% that leaves the final layout at 52.91%. The reasons that earlier attempts found, the SRAMs' hold and the skew limit, still hold (Area by class and its recovery).

Not checked
-----------

Coupling from Metal5 into the SRAM arrays was not analysed. The sign-off timing of runs 1 and 2 was not run. The whole run of release 1.2 rebuilt run 4's flow from a clean checkout (Release 1.2 record).
