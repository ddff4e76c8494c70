Bench and CI time
=================

CI runs the sign-off command's bench, coverage and mutant checks on the RTL (``make mutants``) as one lane of ``make test``, beside the flow to placement. On clean clones of cb4c463 and 7f13396 CI took 862 s and 1,362 s against its 20-minute aim, and the mutant lane set the time. A lane for the ECO copy's bench is to be added beside these two. The bench's twelve runs took 87 to 95 s together on the gated RTL, against the 40 s together that the sign-off command asks for.

Cause
-----

Each of the three checks builds the bench on its own: as it is for the bench check, with line coverage for the coverage check, and around the mutated netlist for the mutant check. The simulator inlines every task that a module calls into its caller, and the tests were tasks of the bench module, all called from its one initial block. That block became a single coroutine of 120,754 lines of C++, 8.4 MB in one file, which the compiler took 7.6 minutes for on one core. The sign-off command ran the three builds one after another, so 22 of the 45 minutes of ``make mutants`` on commit 06d009c went to compiling the same testbench three times::

    PASS  bench        18 of 18 items passed, 1409 s
            note: the runs took 104 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 1421 s
    PASS  mutants      2 of 2 items passed, 2700 s

The rest of the lane is the runs. The twelve runs simulate 7.1 million core_clk cycles (60.5 ms), at about 13 us of processor time a cycle. A profile of the workload run puts most of it in the evaluation of the RTL, where every clock gate's output is a clock of its own, and about 5% in the bench's own processes. The mutant check repeats the runs many times: twice unmutated, then for each mutant until one run fails. A mutant that survives runs all twelve, so each survivor costs a whole bench.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - gain
   * - e81a3cc
     - The tests' steps are methods of one class declared inside the bench module, and the clocks, pad monitors and the SPI host stay module processes. The simulator compiles a class method as a function of its own and never inlines it, so each step is compiled once.
     - The largest file of the build is 11,190 lines. A build takes 18 to 50 s instead of 7.6 minutes, and every run printed the same lines and the same core_clk counts as before.
   * - 4233bbf
     - The error_count run takes schedule_error to 255 and writes 0 in the cycle of a drop (run record "Mutants after the bench's event and level checks", section "Release 2.1 draws").
     - One survivor fewer: the mutant of schedule_error's saturated value no longer runs all twelve runs.
   * - b8de22c
     - The overflow run ends once the output has passed the next group's first sequence. Its eight core_clk stops all fall in the first group, and the second group repeated the workload's stream.
     - 3.57 ms simulated instead of 4.65 ms
   * - 6daca38
     - The reuse run ends two segments after the detection from which its output is unchecked, and away from any estimate's completion.
     - 4.27 ms simulated instead of 4.57 ms, with the same 14 output segments checked

With the steps in a class, the simulator's lifetime pass took the counter of the error count tests' saturation loop for its value before the loop, and the run failed (``BENCH ERROR: fifo_overflow did not reach 255``). That loop now tests its limit inside the loop. The pass's debug output was then read for every constant that it put in place of a variable in the bench's methods. The two left are a run's period and a Doppler step, each read after a plain assignment and before any loop.

Left as they are:

- The length of each run. A run ends once the output has passed the last bracket that it checks, and that is set by OUT_DELAY, which is the longest bracket and 6 segments so that late_estimate stays quiet, and by the least spacing of sequences. The first group starts at segment 6, where the table load lets it. An earlier start would save 2 to 3 segments a run and move every run's stream against the clocks.
- Polling. The SPI idle check wakes every 50 ns while spi_cs_n is high, and a step that waits in a class method is woken by the simulator at every time step. Together with the bench's other processes this is about 5% of a run.
- The lane's parallelism. The sign-off command takes as many cores as it may use, and ``make test`` starts the two lanes together. The three builds differ (plain, coverage, mutated) and cannot be shared, and they now take about 2 minutes together.

Results
-------

``make bench`` took 504 s on commit 06d009c (``signoff run signoff/yildun.toml -j 4 --only lock,design,bench``) and 66 s on commit 6daca38, each alone on four cores. Simulated time and core_clk edges are those that the runs print. Wall time is each run's own in the same bench check, four runs at a time. The machine was shared with other jobs, and its load average was below 3 during the run before and about 8 during the run after, so wall times of one run vary by up to a factor of two between checks.

.. list-table::
   :header-rows: 1

   * - run
     - simulated, before
     - simulated, after
     - core_clk edges, before
     - core_clk edges, after
     - wall, before
     - wall, after
   * - workload
     - 4.731 ms
     - 4.731 ms
     - 560,066
     - 560,066
     - 7.5 s
     - 7.6 s
   * - brackets
     - 7.283 ms
     - 7.283 ms
     - 862,142
     - 862,142
     - 12.1 s
     - 17.8 s
   * - doppler
     - 4.883 ms
     - 4.883 ms
     - 578,018
     - 578,018
     - 9.3 s
     - 8.5 s
   * - schedule, all levels
     - 3.337 ms
     - 3.337 ms
     - 395,051
     - 395,051
     - 5.8 s
     - 8.3 s
   * - rx_reset
     - 4.806 ms
     - 4.806 ms
     - 568,924
     - 568,924
     - 6.9 s
     - 6.7 s
   * - core_reset
     - 4.886 ms
     - 4.886 ms
     - 578,369
     - 578,369
     - 5.9 s
     - 12.3 s
   * - tx_reset
     - 6.816 ms
     - 6.816 ms
     - 806,856
     - 806,856
     - 11.7 s
     - 11.2 s
   * - late
     - 2.796 ms
     - 2.796 ms
     - 330,993
     - 330,993
     - 6.2 s
     - 3.4 s
   * - resets
     - 4.961 ms
     - 4.961 ms
     - 587,000
     - 587,000
     - 10.1 s
     - 6.1 s
   * - overflow
     - 4.652 ms
     - 3.569 ms
     - 549,250
     - 421,133
     - 5.3 s
     - 9.0 s
   * - reuse
     - 4.574 ms
     - 4.265 ms
     - 541,471
     - 504,866
     - 7.0 s
     - 6.6 s
   * - error_count
     - 6.819 ms
     - 7.160 ms
     - 758,621
     - 799,014
     - 6.9 s
     - 15.6 s
   * - all twelve
     - 60.54 ms
     - 59.49 ms
     - 7,116,761
     - 6,992,432
     - 94.8 s
     - 113.0 s

To compare the two builds under one load, each run was started with both at once, one on each of two cores, three times over with the cores swapped in the second round. The least of the three times summed to 99.2 s for the bench of 06d009c and 98.5 s for that of 6daca38. A run of the class build costs the same as before for the cycles that it simulates.

The lane was timed with ``make mutants`` alone on four cores, so with ``-j 4``, which is how the sign-off command runs on a machine of four cores:

.. list-table::
   :header-rows: 1

   * - figure
     - before (06d009c)
     - after (b8de22c)
     - after (6daca38)
   * - ``make mutants``
     - 2,703 s
     - 1,101 s
     - 1,238 s
   * - three builds of the bench
     - 455, 438 and about 440 s, one after another
     - 18, 39 and 34 s
     - 48, 27 and 36 s
   * - bench check, coverage check
     - 1,409 s, 1,421 s
     - 112 s, 128 s
     - 157 s, 167 s
   * - mutant check
     - 2,700 s
     - 1,099 s
     - 1,236 s
   * - the runs in the bench check (rtl_simulation_s)
     - 104.0 s
     - 83.4 s
     - 104.6 s

The second draw on 6daca38 (``--seed 2``, its own output folder) took 1,190 s. The draws and coverage are unchanged but for the survivor caught (run record "Mutants after the bench's event and level checks", section "Release 2.1 draws").

What was not met or not checked
-------------------------------

- The twelve runs still take 83 to 113 s together on this machine against the sign-off command's 40 s. Their simulated cycles fell by 1.7% only, since the rest of each run carries a check. The lane's gain is the builds and the caught survivor.
- The lane took 18 to 21 minutes on four cores of a shared machine. CI's time on a clean clone, and the lane's time beside the ECO copy's lane, were not measured here.
- Wall times before and after were taken under different loads, so only simulated time, core_clk edges and build times compare exactly.
- The bench at 16, 20 and 24 lanes (``make check-lanes``), the long runs (``make bench-long-gap``, the schedule_error stretch included) and the latency check on the RTL (``make check-latency``) passed on 6daca38 with the bench's class. ``make gate-plants`` caught 89 of the 90 gates, 84 of them in the workload run, and again not the correlator's unit gate, which is listed in the README. The other checks of ``make checks`` read the layout and were not run.
