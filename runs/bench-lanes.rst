Bench at 16, 20 and 24 lanes
============================

tb/bench_lanes.sh builds the RTL at 16, 20 and 24 lanes and runs every entry of the sign-off bench on each. At commit 78a5db5 it failed the tx_reset run at 16 and at 24 lanes, and passed at 20:

.. code-block:: text

   LANES 16  ERROR: output m = 46: 50 of 512 words differ      (12 errors)
   LANES 24  ERROR: output m = 46: 212 of 512 words differ     (every tap of the estimate)

Cause
-----

The correlator was traced in the tx_reset run at 16 lanes against the model: the lane sequencer's passes, the window snapshot and reload, and the unload chain at each pass end. Every pass ran 1,024 tokens, took its snapshot at token 16, reloaded after token 1,023 and found the unload chain empty, so the sequencer never waited. The raw taps of estimate 11 matched the model's sums up to tap 111 and differed from tap 112 on, by a few units. That is a single wrong stretch of samples at window index 1,135, the first symbol of stream segment 49. The sample buffer held zeros from there on, and the bench had driven zeros: the run's stream had ended at segment 49 while the hand-over probes were still running, and the run's end was moved on by the probes' length only after they returned. The scoreboard then counted the idle segments 49 and 50 as samples. At 24 lanes the least spacing is shorter, and the window of estimate 12 lies on the same two segments. The runs at 12 and 20 lanes passed.

The design was right, and the bench was wrong: a run's end must lie ahead of the stream whenever it is moved.

Fix
---

The tx_reset run keeps its stream open while the probes run and then ends it as many segments later as it had left (commit e7f5299). The scoreboard fails any sequence window that holds a segment driven idle (commit b15149a), which stops the old run with ``BENCH ERROR: window of the sequence at symbol 39665 holds stream segment 49, which was driven idle``. With the later probes of the tx reset and tx_clk stop the run grew by about ten segments, and at 16 and 20 lanes it then ran past the last sequence of its schedule, where late_estimate is now raised for every segment. The run plans its groups far past any length it can take (commits cccdab7 and ae5f290).

At 24 lanes the sequencer does wait at pass ends (12 waits in the traced run), so the wait of review case C6 is exercised there.

Result
------

.. list-table::
   :header-rows: 1

   * - lanes
     - before (78a5db5)
     - after
     - estimate latency (cycles)
   * - 12
     - pass
     - pass, 9 runs (ae5f290)
     - 25,399
   * - 16
     - tx_reset fails
     - pass, 9 runs (ae5f290)
     - 19,719
   * - 20
     - pass
     - pass, 9 runs (ae5f290)
     - 16,678
   * - 24
     - tx_reset fails
     - pass, 9 runs (ae5f290)
     - 14,478

tb/bench_lanes.sh took 5 min 9 s of wall time at commit ae5f290, on 4 threads with nothing else running: three Verilator builds of 87 to 93 s, and for each lane count runs that add up to 38 to 41 s, four at a time. It runs as ``make check-lanes``, one of the project's checks that ``make signoff`` runs. ``make test`` leaves it out, because CI already spends most of its 20 minutes on the mutants and the flow.
