ERROR_COUNT at saturation and the ECO's mutant draws
====================================================

The release 1.3 bench drove only fifo_overflow to 255. late_estimate and output_underrun rise at most once per segment start, so at the full segment length of 9,152 core_clk cycles each field needs at least 255 segments (about 20 ms) to saturate. A segment start that meets both conditions counts only one of them (interface document, section Output), so both fields together need at least 510 segment starts. schedule_error rises once per dropped sequence, and once more for the sequence of estimate e + 8 while the output still needs estimate e.

Segment starts on short segments
--------------------------------

A segment sync starts a segment on any symbol, so the error_count run now starts a segment every 4 symbols (44 core_clk cycles) where it needs many. After its last rst_n it releases the domains with OUT_DELAY at 4, stops tx_clk once the tx side is out of reset, and sends a group start on a segment of 4 symbols, in which only sequence 0 (symbol 2) can be found. From the fifth start on, since OUT_DELAY is 4, each start raises late_estimate alone while the estimate is not complete (304 starts over two stream segments). The first two starts after the estimate is complete write both buffer halves, and every later start raises output_underrun alone (308 starts), since the estimate is complete, no later sequence comes and the tx port holds both halves. The bench takes the event of each start from the model's rule for one segment start. For each of the two fields the run then:

* reads 255 and the IRQ_STATUS bit at 1, in consecutive frames between two segment starts,
* writes 1 to the field and reads 254,
* reads 255 again after 25 more starts,
* writes back the value read at 255 after one more start, and reads 0.

Three starts between the two parts raise late_estimate or output_underrun, depending on when the estimate completes, and the run checks that the two fields rose by 3 in all. fifo_overflow gained a write of 255 at 255 that takes effect in the cycle of a loss (it reads 1 plus the later losses of the pause) and a write-back across saturation with losses between the read and the write (it reads 0). The cases of commit b1c9a66 stay as they were.

schedule_error cannot be driven as fast. Every sequence found, dropped or kept, takes a place in the tracker's descriptor queue of 8, and a predicted estimate takes up to 40 cycles a tap, so sequences must come no faster than the tracker empties the queue. The stretch sends one sequence a group, with group starts 1,714 symbols apart, so that every other sequence is dropped and the next is kept, and OUT_DELAY at 1023, so that from the 8th sequence on each also raises schedule_error as estimate e + 8. It reaches 255 after 175 group starts, and the whole run takes 37 ms of simulation and 35 to 42 s of wall time, against the 40 s that sign-off allows for all twelve runs together. It therefore runs only with ``+schedule_stretch``, in the long runs of the patched copy (``make eco-bench-long``), as the long-gap runs do. late_estimate and output_underrun keep rising in the same stretch, one per segment start, and are checked against the number of starts until they pass 255. schedule_error is then taken to 254 by a write and read at 255 after the next sequence. With only its IRQ_ENABLE bit set, irq places the first schedule_error of a dropped sequence, and writes of 0 are aimed from a cycle before to a cycle after that of the next three dropped sequences, after each of which the field must read 255 (one of the three met its cycle). Last, a value read at 255 is written back across saturation after one more sequence, leaving 0.

Cases seen to fail
------------------

Each case was run on a copy of the patched RTL with one change planted by hand in the new logic of the register file, chosen by a plusarg of the copy, which was not committed. The copy with no change passes both runs.

.. list-table::
   :header-rows: 1

   * - change planted
     - case
     - first failing line
   * - late_estimate holds at 254
     - late_estimate past 255
     - ``late_estimate: late_estimate reads 254 after 304 segment starts, expected 255``
   * - output_underrun wraps past 255
     - output_underrun past 255, held
     - ``output_underrun: output_underrun reads 53 after 308 segment starts, expected 255``
   * - a write of 255 to a field at 255 subtracts nothing
     - write-backs across saturation, all four fields
     - ``write-back of 255 across saturation, 2 losses after the read: ERROR_COUNT fifo_overflow reads 255, expected 0 to 0``, ``late_estimate: write-back of the value read at 255, after one more segment start: ERROR_COUNT late_estimate reads 255, expected 0 to 0``, and the same for output_underrun and schedule_error
   * - at 255 a write with an event in its cycle leaves 255
     - write of 255 at 255 in the cycle of a loss
     - ``write of 255 to fifo_overflow at 255, 0 core_clk cycles after the first of 2 losses: ERROR_COUNT fifo_overflow reads 255, expected 2 to 2``
   * - late_estimate also counts output_underrun events
     - one event per segment start
     - ``3 late_estimate and 1 output_underrun over three segment starts, expected 3 in all``, then ``output_underrun: ... ERROR_COUNT late_estimate reads 255, expected 3 to 3``
   * - late_estimate and output_underrun ignore writes at 255
     - write of 1 at 255
     - ``late_estimate: late_estimate reads 255 after a write of 1 at 255, expected 254``
   * - schedule_error holds at 254
     - schedule_error past 255 (long run)
     - ``schedule_error after group start 174: ERROR_COUNT schedule_error reads 254, expected 255 to 255``
   * - schedule_error ignores writes at 255
     - schedule_error written to 254 (long run)
     - ``schedule_error reads 255 after a write of 1 at 255, expected 254``
   * - schedule_error's 255 after a write of 0 that meets an event at 255 has bit 4 inverted (survivor 101 below)
     - writes of 0 aimed at a drop (long run)
     - ``schedule_error after group start 183: ERROR_COUNT schedule_error reads 240, expected 255 to 255``

The change that makes late_estimate count output_underrun events also fails two earlier cases (a tx reset held over a segment start), and the change that ignores a write of 255 at 255 fails every write-back case.

Bench time
----------

.. list-table::
   :header-rows: 1

   * - figure
     - before (e4f16a9)
     - after (9a1f478)
   * - error_count run, simulated
     - 5 ms
     - 7 ms
   * - error_count run, wall time
     - 5.4 s
     - 4.5 s
   * - rtl_simulation_s, twelve runs
     - 64.1 s
     - 59.3 s
   * - lines, branches
     - 98.80%, 97.28%
     - 98.80%, 97.28%
   * - schedule_error stretch (long run)
     - none
     - 37 ms, 35 to 42 s

The figure before is from ``make eco-bench`` on commit e4f16a9 (the release 1.3 bench with the cases of b1c9a66), alone on the machine but for a layout run. Both come from ``make eco-bench``, the second on commit 9a1f478, alone on the machine but for a layout run. The default draw below gave 4.5 s and 59.6 s on commit b1f471e. Wall times move by about a second from run to run with the machine's load, so the 2 ms that the error_count run now adds do not show in them. Both are above the 40 s at which sign-off notes that gate simulation and mutants slow down, as the release 1.3 run was (50.6 s).

Mutant draws
------------

Both draws ran on the ECO's configuration with the bench of commit b1f471e, whose twelve sign-off runs are those of the branch head, one after the other:

* ``signoff run signoff/yildun-eco.toml -j 4 --only lock,design,bench,coverage,mutants --out build/mut_default``
* ``signoff run signoff/yildun-eco.toml -j 6 --seed 2 --only lock,design,bench,coverage,mutants --out build/mut_seed2``

Both draws were made again on the release commit 784dcf5, whose sign-off runs are the same. Its ECO sign-off in the release run (``make signoff``) made the default draw, and ``signoff run signoff/yildun-eco.toml -j 4 --seed 2 --only lock,design,bench,coverage,mutants`` on a clean checkout of 784dcf5 the second (2,306 s for its mutants). The table gives both commits.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - proved equivalent, set aside
   * - release 1.2, default (76bdcbd)
     - 28 of 30
     - 19 of 20
     - not recorded
   * - release 1.3, default (76ab377)
     - 26 of 30
     - 18 of 20
     - not recorded
   * - default, b1f471e
     - 28 of 30
     - 18 of 20
     - 4 and 1 proved, 1 set aside
   * - release 1.2, second (73368f6, frozen configuration)
     - 25 of 30
     - 19 of 20
     - 1 proved
   * - second, b1f471e
     - 25 of 30, fails
     - 19 of 20
     - 1 and 3 proved, 1 set aside
   * - default, release 1.3.1 (784dcf5)
     - 28 of 30
     - 18 of 20
     - 4 proved over all modules, 1 proved and 1 set aside in control logic
   * - second, release 1.3.1 (784dcf5)
     - 25 of 30, fails
     - 19 of 20
     - 1 proved over all modules, 1 set aside in control logic

The draw follows the design's text and the seed, and the RTL patch is release 1.3's. The release run's list of mutants was not kept, so the two draws were not compared mutant by mutant. The default draw's survivors::

    note: survivor 12 (all): rtl/cordic.sv:58: u_doppler.u_cordic.x is never reset
    note: survivor 24 (all): rtl/clock_gate.sv:8: u_correlator.group[0].u_group.u_cg.scan_enable stuck at 0 at pin SCE of u_correlator.group[1].u_group.u_cg.u_icg
    note: survivor 101 (control): rtl/regfile.sv:298: bit 4 of a constant inverted in 'error_next[k] = 8'hFF;', in the logic of u_regfile.error_next (Yosys's $mux, pin B, bit 4 of 8)
    note: survivor 109 (control): rtl/cordic.sv:58: u_doppler.u_cordic.busy is never reset

The three in frozen logic (12, 24 and 109) are the three survivors of release 1.2's default draw, and the mutant record gives why no run shows them. None of them lies on a path of the four events. The correlator's ``res_last`` not reset (1) and the PRELOAD case match stuck at 1 in the logic of ``token`` (106) were proved equivalent in this run. The sign-off check gives up on a proof after about a minute, so on a busier machine either can stay a survivor, as they did in development draws of the ECO.

Survivor 101 is in the new logic, and the mutated netlist places it in the schedule_error field: the mux that it changes selects on bit 8 of the sum formed from wr_data[15:8]. It turns the 255 that a write with a byte of 0 leaves when it meets an event at 255 into 239. The case of commit b1c9a66 writes 0 at 255 in the cycle of a loss, so it answers only the fifo_overflow copy of that line. The sign-off runs cannot bring schedule_error to 255, so the long run's stretch now also aims three writes of 0 at 255 from a cycle before to a cycle after a dropped sequence's first schedule_error, placed by irq with only that bit enabled. With the same change planted by hand in schedule_error, that case fails (table above). The draw's own mutant was not run on the long run, and the sign-off draws will keep 101 as a survivor, because the long runs are not among the benches that they repeat. It is listed here with that reason. The default draw passes both bars with it. The release run's default draw on 784dcf5 left the same four survivors (12, 24, 101 and 109).

The second draw fails its bar over all modules by one, as release 1.2's did::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    note: survivor 1 (all): rtl/tx_port.sv:75: u_tx_port.handed is never reset
    note: survivor 8 (all): rtl/rx_fifo.sv:40: u_rx_port.u_fifo.entry is never reset
    note: survivor 15 (all): rtl/spi_slave.sv:127: u_spi_slave.write_toggle_seen is never reset
    note: survivor 28 (all): rtl/regfile.sv:117: u_regfile.wr_valid inverted in 'wr_valid & (wr_addr == ADDR_FILTER)', in the logic of u_regfile.write_filter
    note: survivor 30 (all): rtl/corr_lane.sv:75: u_correlator.group[2].u_group.lane[0].u_lane.carry_i is never reset
    note: survivor 105 (control): rtl/cordic.sv:66: u_doppler.u_cordic.start stuck at 0 as the condition of 'if (start) begin', in the logic of u_doppler.u_cordic.iteration

Every survivor lies in frozen logic and is one of the six of release 1.2's second draw (commit 73368f6), with the same number, and the mutant record gives why no run that follows the interface shows it. Survivor 28 sits in the register file, four lines lower than in release 1.2 because the patch adds lines above it, and writes FILTER only. None of them lies on a path of the four events, so the change made none of them visible and no test was added for them. The draw stays a listed miss (pending row mutants_seed_2), with the ECO's figure added. The lane group's ``digits_copy`` not reset (18), which survived a development draw of the ECO, was proved equivalent here, and so were three mutants in control logic. On the release commit the second draw left exactly the same six survivors, with the same numbers.

The default draw took 2,463 s for its mutants and the second 1,420 s, each with its bench and coverage beside it (rtl_simulation_s 59.6 s and 56.4 s).

What was not run
----------------

The error_count run, with and without the stretch, was also run on a copy built at 24 lanes, where the estimate completes soonest, and passed. The bench at 16 and 20 lanes (check-lanes) was not run on the new cases. The stretch was run at 12 lanes on the copy with no change and on the copies with a change in schedule_error or in every field's write. The draws' own mutant 101 was not run on the stretch. ``make eco-bench-long`` as a whole (with the two long-gap runs) was not run, and neither were gate-level runs of the new cases.

Why the tracker's queue must not fill was found by reading the RTL. A sequence found while the queue holds 8 descriptors is not queued, and nothing then completes its estimate. The interface document gives no least distance between sequences found when some are dropped, and no run tries it. It is listed here as a weakness found by reasoning.
