Runs
====

Each row is one run of the flow. Slack is setup at the slow corner in ``func`` (hold at the fast corner where given), in ns. Placement rows are timed with ideal clocks and estimated wires. Area is cells (without macros) in mm2, with the utilization of the core.

.. list-table::
   :header-rows: 1

   * - run
     - lanes, core
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - place-16
     - 16, 1,750 um
     - detailed placement
     - +1.059
     - 0
     - not timed
     - not routed
     - not routed
     - 0.831 (60.2%)
   * - route-16-trial
     - 16, 1,750 um
     - global route, stopped
     - not read
     - not read
     - not read
     - 37,304 tracks (Metal2 35%)
     - not routed
     - 0.872 (61.8%)
   * - place-12
     - 12, 1,750 um
     - detailed placement
     - +0.143
     - 0
     - not timed
     - not routed
     - not routed
     - 0.763 (58%)
   * - place-12-core
     - 12, 1,848 um
     - detailed placement
     - +0.810
     - 0
     - not timed
     - not routed
     - not routed
     - 0.763 (52.0%)
