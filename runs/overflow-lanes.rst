Overflow run at 20 and 24 lanes
===============================

``make check-lanes`` failed the overflow run (``+test=overflow``) at 20 and 24 lanes and passed it at 16. The same failure was present at commit 76e723f, before the tracker change for gaps between groups:

.. code-block:: text

   LANES 20  ERROR: output m = 37: 303 of 512 words differ
             ERROR: overflow: estimate_done: 11 interrupts, expected 9 to 10
   LANES 24  ERROR: output m = 21: 316 of 512 words differ

Cause
-----

The run stops core_clk twice in the free segment after each window, at symbols 250 and 600, so that the rx FIFO fills and symbols are lost. The scoreboard then treats the rest of that segment as not taken. The chip does take the rest, but counts it short by the symbols lost, about 6 to 13 per stop. At 12 lanes the sequences are 3,479 symbols apart and the next window always starts in a later segment. At 20 lanes they are 2,642 apart and at 24 lanes 2,455, so the free segment can hold the next sequence itself or the start of its window. The verbose 20-lane run shows both cases:

.. code-block:: text

   core_clk stopped for 18 symbols at symbol 250 of stream segment 38: 1 fifo_overflow
   core_clk stopped for 19 symbols at symbol 600 of stream segment 38: 1 fifo_overflow
   sequence 8 of epoch 1: k 4 at symbol 34796 (segment 41, number 42)

Sequence k 3, scheduled at symbol 538 of segment 38, was found by the chip on a later stream symbol, with the second stop inside its window. The model had left it out, so the chip had eleven estimates against ten, and the outputs of the brackets around it differed. The first stop pair (segment 24) also removed sequence k 5 at symbol 830 from both chip and model, because the shortened count never reached 830.

The interface does not fix how many symbols a stop loses, so neither case has a specified outcome. The design was right and the bench compared outputs that the interface leaves open. That section of the interface (Symbol input) now says so.

Fix
---

The scoreboard fails any scheduled sequence that falls after a loss in its segment (commit 5b9d2cd). With that check alone the 20-lane run reports ``BENCH ERROR: sequence k 3 is scheduled at symbol 538 of stream segment 38, after symbols lost at 248`` and the 24-lane run ``sequence k 4 is scheduled at symbol 768 of stream segment 22``, next to the existing window check. The 12-lane run passes unchanged.

The run now places its two stops in the last segment that ends before the next window, after the last symbol of the current one (commit 8f17526). That segment is the free segment at 12 lanes, so the stops there stay at symbols 250 and 600. At 20 and 24 lanes it can be the segment before, and the first stop moves to 20 symbols after the window when the window ends beyond symbol 230.

Result
------

Overflow run, seed 1, each lane count built on its own:

.. list-table::
   :header-rows: 1

   * - lanes
     - before
     - after (8f17526)
   * - 12
     - pass, 42 segments checked (5b9d2cd)
     - pass, 42 segments checked
   * - 16
     - not run
     - pass, 34 segments checked
   * - 20
     - 3 of 28 segments differ, 11 estimates against 10 (516714a)
     - pass, 30 segments checked
   * - 24
     - 19 segments differ from m = 21, 12 estimates against 11 (5b9d2cd)
     - pass, 28 segments checked

Every run had 8 stops, each with fifo_overflow. Commit 5b9d2cd adds only the check to 516714a, so its chip and stimulus are those of 516714a.

At commit 8f17526 ``make check-lanes`` passed all eleven runs at 16, 20 and 24 lanes (45.5, 45.1 and 49.2 s of runs, estimate latency 19,719, 16,678 and 14,478 cycles), and ``make bench`` gave ``PASS bench 17 of 17 items passed, 42 s`` with an estimate latency of 25,399 cycles at 12 lanes. Only seed 1 was run. The sign-off bench notes that its runs took over 40 s, which slows the gate-level simulation and the mutants.
