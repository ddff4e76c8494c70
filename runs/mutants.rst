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

Resets in traffic and the second draw again
-------------------------------------------

The resets run gained rst_n alone at its least length of 200 ns in traffic, with the soft resets released. It asserts while an output segment goes out, symbols cross the rx FIFO and a FILTER write is on the bus, cut after 23 of its 40 bits. spi_cs_n stays low over the reset, and the next transaction, a read of FILTER, has its first rising spi_sck edge 10 ns after the release. It must read 0x340, the reset values are then read back as after the first rst_n of the run, and irq, tx_valid and spi_miso must be 0 just after the release. rst_n then asserts in each of the eight core_clk cycles after the 40th rising edge of a FILTER write, which covers the write's crossing to the core, and each time the read in the first spi_sck cycle after the release must return 0x340. The run then writes the registers again and goes on as before, with rst_n under the held soft resets. The runs before already had each soft reset alone in traffic, the three together, and releases in each cycle of an rx FIFO transfer and at the tx hand-over, so rst_n alone was the case that was missing.

Both draws were run on commit 73368f6 with ``signoff run signoff/yildun.toml -j 4 --seed 2 --only lock,design,bench,coverage,mutants --out build/signoff_mutants_seed2`` and the same command without ``--seed 2`` and with ``--out build/signoff_mutants_default``, one after the other. The bench figure before the change is from ``signoff run signoff/yildun.toml -j 4 --only lock,design,bench --out build/signoff_bench_before`` on commit 27485b4. The other figures before it are those of the earlier runs (the second draw on f77c1e5, the default draw and coverage in the release runs at ff32a1e and 82ad5d8), whose RTL and bench are those of 27485b4.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (73368f6)
   * - default draw, all modules
     - 28 of 30
     - 28 of 30
   * - default draw, control logic
     - 19 of 20
     - 19 of 20
   * - second draw, all modules
     - 25 of 30
     - 25 of 30
   * - second draw, control logic
     - 19 of 20
     - 19 of 20
   * - rtl_simulation_s
     - 48.0 s
     - 46.6 s (second draw), 47.1 s (default draw)
   * - lines, branches
     - 98.8%, 97.2%
     - 98.8%, 97.2%
   * - bench_estimate_latency_cycles
     - 25,399
     - 25,399

The default draw passes with the same survivors as before, the CORDIC's ``x`` and ``busy`` not reset and the test pin of a lane group's clock gate stuck at 0. The second draw still fails by one::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    note: survivor 1 (all): rtl/tx_port.sv:75: u_tx_port.handed is never reset
    note: survivor 8 (all): rtl/rx_fifo.sv:40: u_rx_port.u_fifo.entry is never reset
    note: survivor 15 (all): rtl/spi_slave.sv:127: u_spi_slave.write_toggle_seen is never reset
    note: survivor 28 (all): rtl/regfile.sv:110: u_regfile.wr_valid inverted in 'wr_valid & (wr_addr == ADDR_FILTER)', in the logic of u_regfile.write_filter
    note: survivor 30 (all): rtl/corr_lane.sv:75: u_correlator.group[2].u_group.lane[0].u_lane.carry_i is never reset

The mutant check took 892 s on the second draw and 1,069 s on the default draw. The bench figure is within what the machine varies between runs. The resets run now simulates 4.96 ms instead of 4.80 ms (568,697 and 587,000 core_clk edges), and run alone it took 3.8 s and 4.6 s before the change and 4.6 s and 4.5 s after.

Survivor 28 and the new runs
----------------------------

The new cases do not catch survivor 28, because rst_n clears the SPI side's held address and data together with the registers. After any rst_n the held address is ID, so the mutant has nothing to write. A probe in a copy of the RTL outside the repository, with that reset also taken from ``write_address`` and ``write_data``, fails the new sweep in all eight cycles (``FILTER reads 0000000b after rst_n 0 core_clk cycles into its write's crossing, expected 00000340``), so the cases do reach the path that was suspected.

The mutant makes FILTER follow the held data whenever the held address is FILTER. The held address and data change only at the 40th rising edge of a write, and the write strobe follows within three core_clk cycles with the same data, while rst_n clears both the held address and FILTER. FILTER therefore takes each written value up to two core_clk cycles earlier than the RTL does, and equals it at all other times. The interface lets a write take effect anywhere within 8 core_clk cycles of its 40th rising edge, and the tracker reads FILTER once per estimate, so an estimate that starts in those two cycles may use either value. The mutant is not equivalent, but no check that follows the interface can fail on it, and it stays a survivor.

The other four survivors
------------------------

Each of these was read against the RTL from rst_n, and none can change a pad, so no run can tell it apart and no test was added for it. No formal equivalence run of them was made here, and the sign-off check's own proof gave no answer on them within its time limit.

.. list-table::
   :header-rows: 1

   * - survivor
     - why it is equivalent at the pads
   * - 1, tx port ``handed``
     - ``handed`` is read only when a half is given, to set ``first_half``, and ``first_half_sync`` is read only while both halves are ready on the tx side. A stale bit belongs to a half that has not been given since the reset. Both halves can be ready only once that half has been given too, and that give sets ``first_half`` again from the other half's bit, which was set by its own give in both designs. The give toggle and ``first_half`` change on the same core_clk edge and pass two-stage synchronizers on the same tx_clk edges, so the tx side never reads the earlier value. Both sides of the hand-over are reset together from tx_side_rst_n
   * - 8, rx FIFO ``entry``
     - the framer uses ``rd_data`` only when it pops a valid word. rx_rst_n and fifo_rst_n both come from rx_side_rst_n, so both pointers are cleared at once, and the write pointer moves only in the cycle that writes the entry behind it. Every entry read after a reset was written after that reset
   * - 15, SPI slave ``write_toggle_seen``
     - it only forms ``wr_valid``, which only the register file uses. The register file, ``write_toggle_core`` and the held address are all cleared as rst_n falls, and the register file is released two core_clk edges after rst_n rises. If the flop samples during reset, it is 0 from the first edge, while the register file is still held. If it holds, the one extra ``wr_valid`` after the release writes data 0 to ID, which is read-only, because no SPI write can end within three core_clk cycles of the release
   * - 30, lane ``carry_i``
     - ``carry_i`` is read only by an accumulate without ``first`` and by a result load. After a core reset the correlator's stages are cleared and the sequencer goes through PRELOAD to token 0 of pass 0, whose accumulate carries ``first`` and clears the carry. Loads are issued only at token 0 of later passes and in FLUSH, so the carry is always written before it is read

Release 2.1 draws
-----------------

Release 2.1 keeps release 2.0's RTL apart from the revision ties, and with the bench no longer locked, each survivor of release 2.0's default draw was read against the RTL again. The exact change of each is that of a ``make mutants`` run on commit 06d009c (``build/signoff_mutants/mutants/mutants.csv``). One of them can reach an output, and the error_count run gained a test for it. The other five change no output, and each keeps its written reason.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - outcome
   * - 1
     - ``u_doppler.queue_group_last`` is never reset (``doppler.sv``)
     - No output can show it. Slot k is written on every push into it, and the job reads only the head slot at job start. A core reset clears head, tail and count together, so each slot read after a reset was written after it.
   * - 12
     - ``u_doppler.u_cordic.x`` is never reset (``cordic.sv``)
     - No output can show it. x is loaded at every start, and the tracker starts the CORDIC at ROTATE_START and VECTOR_START of every tap slot. Its products reach the tap state and the estimate store only for a tap marked valid at VECTOR_START, and the first rotation after a reset, before any VECTOR_START, is for a tap that the reset left invalid.
   * - 14
     - the clock inverted at pin CLK of the gate of pending field 1's BRACKET_STEP (``u_regfile.g_pending[1].u_cg_step``)
     - No output can show it in zero-delay simulation. The field then loads at the falling core_clk edge of its write cycle instead of the next rising edge, from write data that is held for many cycles. Nothing samples the field in that half cycle: its readers are clocked on rising edges, a SPI read of it is served cycles later, and a write to a pending field is refused while a commit waits, which is the only time a group start copies the field. Only timing would see the early load.
   * - 101
     - bit 4 of the saturated value inverted in ``error_next[k] = 8'hFF`` (``regfile.sv:460``), the case of a write in the cycle of an event with the field at 255
     - Test (commit 4233bbf). The error_count run takes schedule_error to 255 with 260 group starts 4 symbols apart, where every sequence after the first falls inside the first one's window or correlation and is dropped. It then aims writes of 0 at the cycles of six single drops, placed by irq, and reads each back. Planted by hand in a copy of the RTL for schedule_error's field, the run fails: ``ERROR: write of 0 at schedule_error 255, 0 core_clk cycles from a drop: ERROR_COUNT schedule_error reads 239, expected 255 to 255``. The draw's mutant is caught by the same run.
   * - 105
     - the case match for ``PRELOAD`` stuck at 1 in the logic of ``u_correlator.token`` (``correlator.sv:194``)
     - No output can show it. Outside PASS the token then takes PRELOAD's next value, ``preload == LANES - 1 ? 0 : token``. preload equals LANES - 1 only in the last cycle of PRELOAD, since a start clears it and PRELOAD leaves it at LANES, so the token holds as before. The check sets this mutant aside by rule on this branch's draws.
   * - 108
     - ``u_doppler.u_cordic.busy`` is never reset (``cordic.sv``)
     - No output can show it. After a core reset in mid-rotation busy stays set with x, y, z and the iteration cleared, and the CORDIC steps on from zeros, which moves only z, until its last iteration or the next start. That z is read only at the first ROTATE_START after the reset, for a tap that the reset left invalid. Every later rotation takes the angle of the vectoring started at VECTOR_START of the slot before.

Both draws were run on commit 6daca38, each alone on four cores (so with ``-j 4``): ``make mutants``, and ``signoff run signoff/yildun.toml --only lock,design,bench,coverage,mutants --seed 2 --out build/signoff_mutants_seed2``. The figures before are release 2.0's (cb4c463) and those of ``make mutants`` on commit 06d009c, the base of this branch. The second draw was not run on 06d009c.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (cb4c463)
     - before (06d009c)
     - after (6daca38)
   * - default draw, all modules
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - default draw, control logic
     - 17 of 20
     - 18 of 20
     - 19 of 20
   * - second draw, all modules
     - 25 of 30
     - not run
     - 25 of 30
   * - second draw, control logic
     - 19 of 20
     - not run
     - 19 of 20
   * - lines, branches
     - 98.9%, 97.4%
     - 98.88%, 97.39%
     - 98.88%, 97.39%

On 06d009c the check set survivor 105 aside by rule, so the default draw's control logic had 18 of 20 before any change. After the change the default draw's survivors are 1, 12 and 14 over all modules and 108 in control logic, the four above that no output can show::

    PASS  mutants      2 of 2 items passed, 1236 s
        note: survivor 1 (all): rtl/doppler.sv:309: u_doppler.queue_group_last is never reset
        note: survivor 12 (all): rtl/cordic.sv:58: u_doppler.u_cordic.x is never reset
        note: survivor 14 (all): rtl/clock_gate.sv:8: u_correlator.group[0].u_group.u_cg.clk inverted at pin CLK of u_regfile.g_pending[1].u_cg_step.u_icg
        note: survivor 108 (control): rtl/cordic.sv:58: u_doppler.u_cordic.busy is never reset

The second draw still fails by one, with the five survivors over all modules that release 1.3.1 and release 2.0 left (the tx port's ``handed``, the rx FIFO's entries, ``write_toggle_seen``, a lane group's ``digits_copy`` and the early FILTER write strobe, each read above) and the CORDIC's ``start`` stuck at 0 in the logic of ``iteration`` in control logic. Its pending row is unchanged. The new test reaches only schedule_error's field: the same constant for late_estimate and output_underrun is still reached only with a write in the cycle of a segment start's event at 255, which no run makes.
