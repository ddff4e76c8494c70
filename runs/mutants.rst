Mutants after the bench's event and level checks
================================================

The mutant check was run with ``signoff run signoff/yildun.toml -j 4 --only lock,design,bench,coverage,mutants``, on the default draw (``make mutants``) and, for comparison, on a second draw (``--seed 2``). The RTL is that of the freeze (``fa6505a``) in both. Before the change the bench had the eight runs of the last whole sign-off; after it, ten (``+test=overflow`` and ``+test=reuse`` added, and the schedule run with ``+all_levels``), and the test-mode capture in the resets run also checks that tx_valid and tx_seg_start stay at 0.

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - default
     - before
     - 25 of 30
     - 17 of 20
   * - default
     - after
     - 26 of 30
     - 17 of 20
   * - seed 2
     - before
     - 24 of 30
     - 19 of 20
   * - seed 2
     - after
     - 25 of 30
     - 19 of 20

The default draw passes both bars, so the pending row of the mutant check is closed. The second draw stays one short on all modules (its own row in the pending list).

Two survivors fell to the new checks. On the default draw, bit 8 of the sample inverted in the doubled partial product of a lane (``corr_lane.sv``, lane 0 of group 1) now fails the schedule run: the odd training levels never set the low digit's "two", and sequence 0 with every 4-bit level does. On the second draw, the hand-over's reset synchronizer with its test-mode bypass input stuck at 1 now fails the resets run: the hand-over is not cleared by rst_n in test mode, and the tx port starts a segment (``tx_valid 1 tx_seg_start 1 in test mode after rst_n at 626.0 ns``).

Survivors
---------

Each survivor was read against the RTL. None of those below changes a pad in any run that the interface allows, so no further test was written for them.

.. list-table::
   :header-rows: 1

   * - draw, number
     - change
     - why no run shows it
   * - default 0
     - interpolator, underrun condition stuck at 0 in the logic of ``slot0``
     - ``slot0`` then takes ``base`` for a segment that is not produced. It is written again before the next segment that is, and until then it only selects the estimate-store bank whose data reaches the output buffer's write data, while the write enable is low
   * - default 1
     - correlator, ``res_last`` not reset
     - the tracker reads ``res_last`` only with ``res_valid``, which is reset and is set in the same cycle that ``res_last`` is written
   * - default 11
     - CORDIC, ``x`` not reset
     - ``x`` is loaded at every start, and after a reset the tracker's step sequence begins at TAKE and starts the CORDIC before it samples its outputs
   * - default 24
     - lane group 1's clock gate, test pin stuck at 0
     - shows only with scan_en at 1, which every functional run holds at 0, and which the RTL uses only at the clock gates. The scan shift simulation of the stitched netlist (``make check-scan``) shifts through these gates
   * - default 93 (control)
     - tx port, ``given[0]`` stuck at 1 in the logic of ``ready_first``
     - changes ``ready_first`` only while half 1 is not ready, which decides the order only when both halves wait after half 1 went out of turn. That is the case of the pending row segment_order_after_tx_stop, which the sign-off runs do not reach
   * - default 101 (control)
     - interpolator, ``!handover_up`` stuck at 0 in the logic of ``ev_output_underrun``
     - not explained. In the RTL, ``!handover_up`` raises output_underrun in two places: at a segment start during a tx reset, and when a tx reset ends a segment under way. The tx_reset run counts 13 output_underrun with and without the mutant, and its resets at hand-over positions accept 2 to 14 of them beyond those of its hand-over search, a range wide enough to hide a lost event
   * - default 109 (control)
     - CORDIC, ``busy`` not reset
     - after a core reset in mid-rotation the CORDIC runs on from zeros to its last iteration. The tracker starts it again before it reads any output
   * - seed 2, 7
     - rx FIFO entries not reset
     - an entry is read only after the synchronized write pointer shows it written
   * - seed 2, 15
     - SPI slave, ``write_toggle_seen`` not reset
     - it copies the reset write toggle on every core_clk edge, and rst_n is held for at least 200 ns with core_clk running
   * - seed 2, 24
     - return synchronizer of half 1, second stage inverted
     - gives one return pulse only while the hand-over reset also holds ``held`` at 0, and none after it
   * - seed 2, 28
     - register file, ``wr_valid`` inverted in the FILTER write
     - FILTER then takes the held SPI write data whenever the held address is FILTER. That data is the value last written to FILTER, so it changes a few cycles earlier and never differs
   * - seed 2, 30
     - lane 0 of group 2, ``carry_i`` not reset
     - every pass starts with ``first``, which clears the carry before any result is loaded
   * - seed 2, 105 (control)
     - CORDIC, ``start`` stuck at 0 in the logic of ``iteration``
     - a completed rotation leaves ``iteration`` at 0, and the tracker never starts the CORDIC while it is busy

The default run took 1,081 s for the mutants. Its bench figure ``rtl_simulation_s`` is 30.1 s for the ten runs, against 35.9 s for the eight runs before the change, both with the two draws running at once. A second run of the default draw on the final bench, with the mutant row gone from the pending list, passed the check (26 of 30, 17 of 20 in control logic, 688 s); its bench took 40 s for the ten runs, the budget at which sign-off notes that gate simulation and mutants slow down.

After the interface fixes and the gap rotation
----------------------------------------------

The release run at ff32a1e draws by default and catches 28 of 30, 19 of 20 in control logic. ``signoff run ... --only lock,design,bench,coverage,mutants --seed 2`` on commit f77c1e5, with the same RTL and bench, catches 25 of 30 (1 more proved equivalent), one short of the bar::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    note: survivor 1 (all): rtl/tx_port.sv:75: u_tx_port.handed is never reset
    note: survivor 8 (all): rtl/rx_fifo.sv:40: u_rx_port.u_fifo.entry is never reset
    note: survivor 15 (all): rtl/spi_slave.sv:127: u_spi_slave.write_toggle_seen is never reset
    note: survivor 28 (all): rtl/regfile.sv:110: u_regfile.wr_valid inverted in 'wr_valid & (wr_addr == ADDR_FILTER)', in the logic of u_regfile.write_filter
    note: survivor 30 (all): rtl/corr_lane.sv:75: u_correlator.group[2].u_group.lane[0].u_lane.carry_i is never reset

Read against the RTL, the rx FIFO entries are read only behind the reset pointers after being written, a lane's carry is loaded by the first accumulate of a pass, the hand-over's handed bits decide the order only while both halves wait, when both have been given again since the reset, and write_toggle_seen samples its input in every cycle, during a core reset too. The fifth lets FILTER be written in every cycle without a write strobe from the SPI side's address and data, which hold from one write frame to the next, so FILTER takes each written value a few cycles from the strobe. The bench has no run that tells either apart, and the row mutants_seed_2 stays open with these reasons.
