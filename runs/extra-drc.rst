The kit's whole DRC deck
========================

The whole runs up to release 1.0 checked the kit's main and density rules only. The extra rules were first run on the GDS of the release 1.0 layout (commit ff32a1e), with ``signoff run --only drc`` and the configuration without ``extra_rules = false``, on 8 cores. The check took 5,357 s, of which the extra rules took 72 minutes on one core.

Before
------

The main, front-end, well and density rules found nothing. The extra rules found 1,718 markers, every one of them on the fill of the metals::

    fail rule/M2Fil.a1: 851 of 'Min. Metal2:filler width = 1.00' at (1082.81, 1292.13) in yildun, ...
    fail rule/M2Fil.b: 353 of 'Min. Metal2:filler space = 0.42' at (1911.60, 1416.24) in yildun, ...
    figures: drc_violations=1718

.. list-table::
   :header-rows: 1

   * - rule
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - MxFil.a1, fill width 1.00 um
     - 2
     - 851
     - 204
     - 98
     - 12
   * - MxFil.b, fill space 0.42 um
     - 2
     - 353
     - 168
     - 26
     - 2

Cause
-----

The fill of Metal1 to Metal5 cuts the free space of each 100 um tile into pieces of one mesh square each, opens them by 1 um and keeps what is left. 28,813 of the 168,141 Metal2 pieces (16% of the fill area) were not rectangles but shapes cut by the keep-out around wires, pins and the seal ring's chamfered corners. Squared off and snapped to the 5 nm grid, some kept steps of 5 to 100 nm and notches. Each marker's edge pair lies across such a step (for example 1082.805 against 1082.810 um), so the rules counted a width under 1 um or a space under 0.42 um inside one piece. No marker lies between two pieces or between a piece and a wire.

Fix
---

Each piece is now replaced by its largest rectangle on the 5 nm grid that is at least 1 um wide and high, from its convex decomposition. Rectangles of different pieces stay at least 0.6 um apart, as the mesh squares do. On the release 1.0 layout the new fill keeps 167,924 Metal2 pieces against 168,141; the largest rectangles hold 61% of the area of the pieces that were not rectangles.

After
-----

The whole deck ran again on the release 1.0 layout with the fill of commit 87e41b6 (``signoff run --only drc``, 8 cores, 5,617 s). The width markers are gone, and 321 space markers remain, all between two fill rectangles:

.. list-table::
   :header-rows: 1

   * - rule
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - MxFil.a1, fill width 1.00 um
     - 0
     - 0
     - 0
     - 0
     - 0
   * - MxFil.b, fill space 0.42 um
     - 2
     - 192
     - 110
     - 15
     - 2

Each remaining pair lies in one mesh square, for example two Metal2 rectangles 0.35 um apart at (1232.8, 1507.6) um. The opening by 1 um splits a square's piece at a neck narrower than 1 um, and both parts grow back to within less than 0.42 um of each other. The fill now keeps, within each mesh square, the rectangles that stand at least 0.42 um from a larger one of that square, since rectangles of different squares stand at least 0.6 um apart. This second fix (commit 184f613) was drawn on the release 1.0 layout and checked by the whole deck there.

The second fill
---------------

The whole deck ran on the release 1.0 layout with the fill of commit 184f613 (``signoff run --only drc``, 5,725 s)::

    PASS  drc          3 of 3 items passed, 5725 s
            note: not counted: 680 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

No marker of any rule remains outside the kit's cells: MxFil.a1 and MxFil.b are 0 on Metal1 to Metal5, and the main, front-end, well and density rules stay clean. The whole run of release 1.1 checks the deck again on its own layout.

Markers inside the kit's cells
------------------------------

The sign-off command does not count, and reports as notes, 680 markers where the kit's 70 um bond pad meets its I/O cell: Pad.fR_M2 (386), Pad.fR_M3, Pad.fR_M4, Pad.fR_M5 and Pad.fR_TM1 (54 each) and Pad.fR_TM2 (78). Each lies in the 4 um strip at the inner edge of a bond pad, for example (468, 143) to (538, 147) um on the south side, wholly inside the bond pad and pad cells of the kit. They are the same in the main deck and are listed in the README. Nothing was waived and no rule was taken out of the deck.

Release 1.1
-----------

The whole run of release 1.1 (commit 82ad5d8) checked the whole deck on its own GDS, with run D's layout and the second fill. The DRC check passed in 6,636 s with no marker outside the kit's cells, and the same 680 Pad.fR markers inside them were noted and not counted (record "Whole run at 82ad5d8").
