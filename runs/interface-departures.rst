Three departures of the RTL from the interface
==============================================

Probes of the frozen RTL (fa6505a) found three places where the chip does not do what the interface document asks. Each became a bench check that failed on that RTL, and each RTL change below names its failing check. The model is unchanged, because it takes the late flag of a segment as an input and does not model the output buffer halves.

late_estimate before the later sequence is detected
---------------------------------------------------

The interface raises late estimate when the bracket's later estimate is not complete or its sequence not yet detected. The interpolator raised it only for a detected sequence whose estimate was not complete, although it already sent those segments one-ended. The new ``late`` run sets OUT_DELAY to 4 against brackets of 8 segments, so that every output segment is late, 12 of them before the later sequence is detected:

.. code-block:: text

   ERROR: late: late_estimate, one for each late output segment: 13 interrupts, expected 26 to 26

The interpolator now raises late_estimate whenever it sends a segment one-ended (commit 1a0f1c8). The run then counts 26 of 26.

A tx reset over a segment's start
---------------------------------

The interface loses only a segment finished during a tx reset. The interpolator dropped every segment whose start found the hand-over in reset. The tx_reset run now asserts two tx resets 625 ns before a segment starts and releases them 1,500 ns into it, about 950 ns before the segment is written:

.. code-block:: text

   ERROR: stream segment 49 lost after a tx reset from 625.0 ns before its start to 1500.0 ns into it

The interpolator now looks at the hand-over only when the segment is finished, and drops it there if the reset is still on (commit 3947632). Both segments then go out with no output_underrun.

Segment order after tx_clk stops
--------------------------------

The interface sends the halves in the order they were written. With tx_clk stopped while both halves were handed over, both give toggles reached the tx side in one cycle, and the tx port sent half 1 first whatever the order. The tx_reset run now stops tx_clk after a segment has gone out and keeps it stopped over three segment starts, once with half 0 written first and once with half 1:

.. code-block:: text

   ERROR: output m = 44: 252 of 512 words differ
   ERROR: output m = 45: 252 of 512 words differ

The core side of the tx port now records which half was handed over first and passes it through a two-stage synchronizer, read only while both halves wait (commit 8e718b6). The crossing is listed in the sign-off configuration with the other hand-over synchronizers.

Results
-------

At commit ae5f290 the bench (``make bench``, signoff --only lock,design,bench) passes its 9 runs at 12 lanes, whose run times add up to 36.8 s (the late run 2.2 s, tx_reset 5.9 s), and tb/bench_lanes.sh passes at 16, 20 and 24 lanes. One synthesis of each RTL at 12 lanes (``make synth``, 4 threads; the run at 78a5db5 was repeated and gave the same netlist):

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - area (um2, macros and pads included)
     - synthesis slack (ns)
   * - 78a5db5 (as fa6505a)
     - 38,151
     - 6,732
     - 2,417,164
     - -1.685
   * - 8e718b6
     - 39,003
     - 6,736
     - 2,420,971
     - -1.743

The 4 registers are the tx port's order flag, its two-stage synchronizer and the two flags of the halves still out, less the tx side's old order flag. The other 848 cells are spread over many cell types across the netlist, where synthesis chose other gates (3,806 um2, 0.16% of the area). The slack is synthesis's own estimate with ideal clocks, before repair.

Not run on the changed RTL: the layout, and with it the crossings, equivalence, gate-level and timing checks of the sign-off, and the mutants.
