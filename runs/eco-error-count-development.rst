ERROR_COUNT ECO, development runs
==================================

These runs built the ERROR_COUNT ECO on the final database of release 1.2, rebuilt unchanged from commit 76bdcbd, in a development folder, while its scripts were written. Each decided a step of eco/. None of them was a sign-off run. The whole run of release 1.3 gives the figures of record.

Cone copy
---------

The first copy took a gate from the database wherever a gate of the same kind sat on the same nets with buffers seen through, which saved 33 of 992 gates. At placement the worst path of the new logic then began at a start inverter behind three repeaters of write_data, 1.5 ns from the register, and missed the 8.0 ns limit on writes from the SPI side. Seeing through buffers was dropped, and a later copy still took a weak start inverter (sg13g2_inv_1, 0.418 ns) that repair could not resize. The copy now takes no gate from the database.

Routing with held nets
----------------------

With every unchanged net held as special wiring, the first routing of the 1,891 changed nets left 1,194 violations. Most were shorts on Metal1 between held nets and new cells, which legalization had put on free sites over held nets' Metal1 (a wire that reaches a pin from beside its cell), and shorts on Metal2 where a held net's wire ran over a new cell's pin. Placement blockages over the held nets' Metal1 took the first pass to 363 violations. A site kept free on each side of a new cell took it to 337, and two sites to 337 with worse timing.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - first pass
     - later passes
     - last
   * - route-1
     - mean place, no blockage
     - 1,194 violations
     - none
     - stopped
   * - route-3
     - Metal1 blockages, a site each side
     - 363
     - 25 and 27, after 188 held nets released
     - 27 violations between changed nets alone
   * - route-4
     - two sites each side
     - 337
     - 15
     - stopped on an antenna violation
   * - route-6
     - two sites, neighbours released
     - 365
     - 19, 12, 10, 9
     - 2, after 614 held nets released, each pass with one more antenna violation
   * - route-8
     - the RTL's parallel sums, no copied gate shared
     - 370
     - 51, 49, 57, 51
     - 51; the cleanup routed them with 85 nets moved, 22 of them clock nets

Releasing the held nets of each violation, and the held nets around violations between changed nets alone, took the count down by a factor of ten in the second pass but not to zero. Each pass also met one more antenna violation on a released net that had been routed longer. The cleanup routes the last violations' nets with nothing held, as an ECO round on the routed layout does, and the router then fixed every violation in seconds. Clock nets are now never released, and their Metal2 is kept clear of new cells, since route-8's last violations were mostly shorts with clock leaves.

Timing of the new logic
-----------------------

The first RTL formed the new count as a subtraction, a compare with 255 and an increment in series. At placement with repair on new cells only it missed the limit on writes from the SPI side by 0.099 ns at the slow corner, and the register was changed to form the sums with and without the event beside each other, so that the write data meets one subtractor. The development runs from route-6 on still used the first RTL's netlist, because the ECO's synthesis was redone only when its design file changed and not when a patched source did. The synthesis step now follows the patched sources. On that netlist synthesis with the release's script builds each field as about 28 gates in series, since it maps for area, and at the flow's extraction of route-8 the worst path, from write_data through 27 new gates to error_count[3][5], missed by 0.122 ns, with setup repaired to 0.2 ns at placement and cells moved up to 133 um by legalization. A site each side instead of two and setup repaired to 0.5 ns gave +0.329 ns at placement, -0.400 ns after routing, and +0.250 ns after a timing repair on the routed wires that upsized 8 new cells. That repair is now a step of the ECO. The release run synthesized the RTL as committed, with 1,283 gates in the cones against 1,008, and its placement reached +0.682 ns.

Start cells
-----------

Repair upsized no start cell, but two start cells moved by 2.40 and 0.48 um, which no exception names. They had been left unlocked while repair legalized its own cells. Start cells are now locked by name before repair, pin swapping is off, and the repair step fails if a start cell has moved or changed its cell.
