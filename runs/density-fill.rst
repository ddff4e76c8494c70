Metal fill by window
====================

The kit's density rules ask for 25% to 75% of every 800 um window on each metal, drawing and fill together (M1Fil.h to M5Fil.h and M1Fil.k to M5Fil.k). The whole run at fa6505a failed M2Fil.h in 4 windows and M3Fil.h in 3 windows, all in the routed core centre.

Cause
-----

The fill of fa6505a placed 3 um squares on one 4.2 um grid, each with its keep-out from the wires. Between the logic's routed wires on Metal2 and Metal3 the free space is mostly narrower than a square with its keep-out, so the squares found room only in the channels and over the SRAMs, and the core centre stayed near the routing's own density.

Fix
---

The fill is now placed by 100 um tile (flow/gds.py, commit 78a5db5). Each tile gets only what it lacks of 30%: its free space, after the same keep-out, is cut by a mesh into pieces of 3, 3.8 or 4.4 um at 5 um spacing, the smallest piece that reaches the tile's goal is taken, and slivers under 1 um are dropped. A tile already at 30% gets no fill, so no window nears the 75% limit. The GDS step took 13 minutes on 8 threads, on a loaded machine.

Coverage by window
------------------

Read from the GDS by ``make density-windows`` (scripts/density_windows.py), on the routed and ECO layout of commit 78a5db5 with each fill. The script's windows are 800 um, 400 um apart from the die's lower-left corner, with the last row and column moved to end on the die's upper and right edges. The kit's deck places its windows from the seal ring's box with its own origin rule, so the counts below differ from the deck's, which the sign-off drc check reports.

Metal2, fill of fa6505a (36 windows, coverage 15.6 to 44.9 %, 8 below 25 %)::

    y \ x        0     400     800    1200    1600    1770
      1770    43.5    39.6    38.3    39.0    43.1    44.9
      1600    43.1    34.3    31.3    34.5    41.6    44.8
      1200    39.7    23.0    17.1    22.3    34.8    41.4
       800    37.4    19.8    15.6    18.3    31.9    40.5
       400    37.9    25.5    22.7    23.4    33.9    41.6
         0    42.9    39.7    38.9    39.1    42.1    44.2

Metal2, tiled fill of 78a5db5 (36 windows, coverage 33.9 to 39.3 %, 0 below 25 %)::

    y \ x        0     400     800    1200    1600    1770
      1770    37.5    37.4    37.5    37.4    38.0    39.3
      1600    37.0    35.8    35.8    36.2    37.3    39.3
      1200    36.5    34.4    33.9    34.9    36.6    39.3
       800    36.3    34.6    34.4    34.3    35.6    38.7
       400    35.9    35.1    35.3    34.9    35.2    38.1
         0    37.2    36.6    36.9    37.0    36.5    37.8

Metal3, fill of fa6505a (36 windows, coverage 17.1 to 56.3 %, 6 below 25 %)::

    y \ x        0     400     800    1200    1600    1770
      1770    54.5    49.2    47.7    48.0    55.6    55.8
      1600    54.3    42.4    40.0    42.3    53.9    56.3
      1200    46.8    24.8    19.8    23.8    42.0    49.3
       800    45.1    21.2    17.1    19.9    39.3    48.7
       400    46.7    27.4    25.0    25.4    41.9    50.4
         0    55.0    49.2    47.8    47.1    54.3    55.9

Metal3, tiled fill of 78a5db5 (36 windows, coverage 34.5 to 52.8 %, 0 below 25 %)::

    y \ x        0     400     800    1200    1600    1770
      1770    50.8    46.7    45.3    45.3    50.4    51.2
      1600    51.2    43.0    42.1    43.6    50.8    52.8
      1200    47.9    34.8    34.5    36.2    43.8    48.3
       800    47.6    34.9    35.4    35.3    41.6    46.6
       400    47.5    35.9    36.5    36.1    42.1    47.0
         0    50.1    45.6    45.6    45.6    49.6    50.6

The other metals, over the same windows:

.. list-table::
   :header-rows: 1

   * - layer
     - fill of fa6505a
     - tiled fill of 78a5db5
   * - Metal1
     - 36 windows, coverage 25.0 to 49.5 %, 1 below 25 %
     - 36 windows, coverage 34.1 to 47.5 %, 0 below 25 %
   * - Metal4
     - 36 windows, coverage 21.3 to 59.4 %, 3 below 25 %
     - 36 windows, coverage 36.6 to 53.8 %, 0 below 25 %
   * - Metal5
     - 36 windows, coverage 29.9 to 59.4 %, 0 below 25 %
     - 36 windows, coverage 33.3 to 52.1 %, 0 below 25 %

Result
------

The whole run at 78a5db5 (`record <baseline-78a5db5.rst>`_) found no marker of the main or density rules. Its drc check failed only on the two pending rows, which matched nothing and were removed::

    FAIL  drc          3 of 5 items passed, 3560 s
            fail pending/rule/M2Fil.h: nothing fails under the pending row yildun:drc:rule/M2Fil.h: remove the row
            fail pending/rule/M3Fil.h: nothing fails under the pending row yildun:drc:rule/M3Fil.h: remove the row
            note: not counted: 680 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The kit's extra rules were not run (``[decks] extra_rules = false``). The before table was made by running the fill of fa6505a on the layout of 78a5db5, so both tables share one routing.
