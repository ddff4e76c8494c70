Yildun-CE pads and bonding
==========================

Yildun-CE has 54 pads in a ring of kit I/O cells around a die of 2,570 um square: 38 signal pads and 16 supply pads, with one VDD, VSS, IOVDD and IOVSS pad on each side. The core is 1,848 um square and lies from (360, 359.1) to (2208.48, 2207.52). Each pad cell is 80 um wide and 180 um deep. Its 70 um bond pad (bondpad_70x70) sits against the cell's outer edge on the same axis, with its centre 105 um from the die edge. A 180 um corner cell fills each corner, and the pads of a side are spread evenly between the corner cells, with the kit's filler cells in the gaps.

Inputs are sg13g2_IOPadIn and outputs are sg13g2_IOPadOut16mA. core_clk is on the first pad beside the south-west corner. When test_mode is 1, rx_data[3:0] carry scan_in[3:0] and tx_data[3:0] carry scan_out[3:0], so scan needs no pads of its own.

Pad list
--------

The table is written by ``scripts/pad_list.py`` (``make pad-list``) from the final layout: the pad cells, bond pads and their nets are read from the ECO database's DEF, and each bond pad's net is confirmed by its pin label in the final GDS. ``make pad-list-check`` fails when the table no longer matches the layout. The table below was written from the layout of commit 78a5db5 (``build/flow/12_eco.def`` and ``build/flow/yildun.gds``), and ``make pad-list-check`` found it unchanged on the layouts of the whole runs at ff32a1e (release 1.0) and 82ad5d8 (release 1.1).

Coordinates are in um from the die's south-west corner. The order counts from the south end of the west and east sides, and from the west end of the north and south sides, as the pad ring places them. The pad centre is that of the pad cell. The bond-pad centre has the same coordinate along the side, 125 um further out. The package pin comes from the bonding plan below.

.. pad table begin: written by scripts/pad_list.py from the final layout

.. csv-table::
   :header: side, order, instance, kit cell, net, direction, pad x, pad y, bond x, bond y, package pin
   :widths: 6, 5, 24, 17, 13, 7, 6, 6, 6, 6, 7

   west, 1, ``u_pad_iovdd_w``, sg13g2_IOPadIOVdd, IOVDD, power, 230, 385, 105, 385, 19
   west, 2, ``u_pad_rx_group_start.u_pad``, sg13g2_IOPadIn, rx_group_start, input, 230, 490, 105, 490, 18
   west, 3, ``u_pad_rx_field_sync.u_pad``, sg13g2_IOPadIn, rx_field_sync, input, 230, 595, 105, 595, 17
   west, 4, ``u_pad_rx_seg_sync.u_pad``, sg13g2_IOPadIn, rx_seg_sync, input, 230, 700, 105, 700, 16
   west, 5, ``u_pad_rx_data_0.u_pad``, sg13g2_IOPadIn, rx_data[0], input, 230, 805, 105, 805, 15
   west, 6, ``u_pad_rx_data_1.u_pad``, sg13g2_IOPadIn, rx_data[1], input, 230, 910, 105, 910, 14
   west, 7, ``u_pad_rx_data_2.u_pad``, sg13g2_IOPadIn, rx_data[2], input, 230, 1015, 105, 1015, 13
   west, 8, ``u_pad_rx_data_3.u_pad``, sg13g2_IOPadIn, rx_data[3], input, 230, 1120, 105, 1120, 12
   west, 9, ``u_pad_rx_data_4.u_pad``, sg13g2_IOPadIn, rx_data[4], input, 230, 1225, 105, 1225, 11
   west, 10, ``u_pad_vdd_w``, sg13g2_IOPadVdd, VDD, power, 230, 1330, 105, 1330, 10
   west, 11, ``u_pad_vss_w``, sg13g2_IOPadVss, VSS, ground, 230, 1435, 105, 1435, 9
   west, 12, ``u_pad_rx_clk.u_pad``, sg13g2_IOPadIn, rx_clk, input, 230, 1540, 105, 1540, 8
   west, 13, ``u_pad_rx_data_5.u_pad``, sg13g2_IOPadIn, rx_data[5], input, 230, 1645, 105, 1645, 7
   west, 14, ``u_pad_rx_data_6.u_pad``, sg13g2_IOPadIn, rx_data[6], input, 230, 1750, 105, 1750, 6
   west, 15, ``u_pad_rx_data_7.u_pad``, sg13g2_IOPadIn, rx_data[7], input, 230, 1855, 105, 1855, 5
   west, 16, ``u_pad_rx_data_8.u_pad``, sg13g2_IOPadIn, rx_data[8], input, 230, 1960, 105, 1960, 4
   west, 17, ``u_pad_rx_data_9.u_pad``, sg13g2_IOPadIn, rx_data[9], input, 230, 2065, 105, 2065, 3
   west, 18, ``u_pad_iovss_w``, sg13g2_IOPadIOVss, IOVSS, ground, 230, 2170, 105, 2170, 2
   east, 1, ``u_pad_iovdd_e``, sg13g2_IOPadIOVdd, IOVDD, power, 2340, 380, 2465, 380, 41
   east, 2, ``u_pad_tx_data_0.u_pad``, sg13g2_IOPadOut16mA, tx_data[0], output, 2340, 480, 2465, 480, 42
   east, 3, ``u_pad_tx_data_1.u_pad``, sg13g2_IOPadOut16mA, tx_data[1], output, 2340, 580, 2465, 580, 43
   east, 4, ``u_pad_tx_data_2.u_pad``, sg13g2_IOPadOut16mA, tx_data[2], output, 2340, 680, 2465, 680, 44
   east, 5, ``u_pad_tx_data_3.u_pad``, sg13g2_IOPadOut16mA, tx_data[3], output, 2340, 780, 2465, 780, 45
   east, 6, ``u_pad_tx_data_4.u_pad``, sg13g2_IOPadOut16mA, tx_data[4], output, 2340, 880, 2465, 880, 46
   east, 7, ``u_pad_tx_data_5.u_pad``, sg13g2_IOPadOut16mA, tx_data[5], output, 2340, 980, 2465, 980, 47
   east, 8, ``u_pad_tx_clk.u_pad``, sg13g2_IOPadIn, tx_clk, input, 2340, 1080, 2465, 1080, 48
   east, 9, ``u_pad_vdd_e``, sg13g2_IOPadVdd, VDD, power, 2340, 1180, 2465, 1180, 49
   east, 10, ``u_pad_vss_e``, sg13g2_IOPadVss, VSS, ground, 2340, 1280, 2465, 1280, 50
   east, 11, ``u_pad_tx_data_6.u_pad``, sg13g2_IOPadOut16mA, tx_data[6], output, 2340, 1380, 2465, 1380, 51
   east, 12, ``u_pad_tx_data_7.u_pad``, sg13g2_IOPadOut16mA, tx_data[7], output, 2340, 1480, 2465, 1480, 52
   east, 13, ``u_pad_tx_data_8.u_pad``, sg13g2_IOPadOut16mA, tx_data[8], output, 2340, 1580, 2465, 1580, 53
   east, 14, ``u_pad_tx_data_9.u_pad``, sg13g2_IOPadOut16mA, tx_data[9], output, 2340, 1680, 2465, 1680, 54
   east, 15, ``u_pad_tx_data_10.u_pad``, sg13g2_IOPadOut16mA, tx_data[10], output, 2340, 1780, 2465, 1780, 55
   east, 16, ``u_pad_tx_data_11.u_pad``, sg13g2_IOPadOut16mA, tx_data[11], output, 2340, 1880, 2465, 1880, 56
   east, 17, ``u_pad_tx_valid.u_pad``, sg13g2_IOPadOut16mA, tx_valid, output, 2340, 1980, 2465, 1980, 57
   east, 18, ``u_pad_tx_seg_start.u_pad``, sg13g2_IOPadOut16mA, tx_seg_start, output, 2340, 2080, 2465, 2080, 58
   east, 19, ``u_pad_iovss_e``, sg13g2_IOPadIOVss, IOVSS, ground, 2340, 2180, 2465, 2180, 59
   north, 1, ``u_pad_iovdd_n``, sg13g2_IOPadIOVdd, IOVDD, power, 481, 2340, 481, 2465, 74
   north, 2, ``u_pad_spi_sck.u_pad``, sg13g2_IOPadIn, spi_sck, input, 682, 2340, 682, 2465, 73
   north, 3, ``u_pad_spi_cs_n.u_pad``, sg13g2_IOPadIn, spi_cs_n, input, 883, 2340, 883, 2465, 72
   north, 4, ``u_pad_vdd_n``, sg13g2_IOPadVdd, VDD, power, 1084, 2340, 1084, 2465, 71
   north, 5, ``u_pad_vss_n``, sg13g2_IOPadVss, VSS, ground, 1285, 2340, 1285, 2465, 70
   north, 6, ``u_pad_spi_mosi.u_pad``, sg13g2_IOPadIn, spi_mosi, input, 1486, 2340, 1486, 2465, 69
   north, 7, ``u_pad_spi_miso.u_pad``, sg13g2_IOPadOut16mA, spi_miso, output, 1687, 2340, 1687, 2465, 68
   north, 8, ``u_pad_irq.u_pad``, sg13g2_IOPadOut16mA, irq, output, 1888, 2340, 1888, 2465, 67
   north, 9, ``u_pad_iovss_n``, sg13g2_IOPadIOVss, IOVSS, ground, 2089, 2340, 2089, 2465, 66
   south, 1, ``u_pad_core_clk.u_pad``, sg13g2_IOPadIn, core_clk, input, 503, 230, 503, 105, 27
   south, 2, ``u_pad_rst_n.u_pad``, sg13g2_IOPadIn, rst_n, input, 726, 230, 726, 105, 28
   south, 3, ``u_pad_iovdd_s``, sg13g2_IOPadIOVdd, IOVDD, power, 949, 230, 949, 105, 29
   south, 4, ``u_pad_vdd_s``, sg13g2_IOPadVdd, VDD, power, 1172, 230, 1172, 105, 30
   south, 5, ``u_pad_vss_s``, sg13g2_IOPadVss, VSS, ground, 1395, 230, 1395, 105, 31
   south, 6, ``u_pad_iovss_s``, sg13g2_IOPadIOVss, IOVSS, ground, 1618, 230, 1618, 105, 32
   south, 7, ``u_pad_scan_en.u_pad``, sg13g2_IOPadIn, scan_en, input, 1841, 230, 1841, 105, 33
   south, 8, ``u_pad_test_mode.u_pad``, sg13g2_IOPadIn, test_mode, input, 2064, 230, 2064, 105, 34

.. pad table end

Bonding plan
------------

The chip is planned for the QFN-80 footprint of the part it replaces, with 20 pins a side. Pins are numbered counter-clockwise in top view, from pin 1 at the north end of the west side: pins 1 to 20 are on the west side, 21 to 40 on the south side, 41 to 60 on the east side and 61 to 80 on the north side. The die is mounted with its north side towards pins 61 to 80.

The requirement keeps the previous part's pinout, but that pinout is not among the project's inputs. The pin numbers in this document are therefore the project's own placeholder, made by a rule and not taken from the previous part: each pad is bonded to a pin on its own side, and the pads of a side take consecutive pins in their own order, centred on the side. Where a side has an odd number of spare pins, its end with the higher pin numbers takes the extra one. Every other pin is not connected. Before the package is ordered, every pin number must be held to the previous part's pin list. Where the two differ, the previous part's list goes into a pinout file (columns pin and instance) and ``make bonding-diagram BONDING_PINOUT=FILE`` redraws the diagram and repeats the wire checks below on it. A pinout that keeps the pads' side and order can be bonded as drawn. One that does not may need the pad ring reordered.

.. list-table::
   :header-rows: 1

   * - side
     - pads
     - bonded pins
     - no-connect pins
   * - west
     - 18
     - 2 to 19
     - 1, 20
   * - south
     - 8
     - 27 to 34
     - 21 to 26, 35 to 40
   * - east
     - 19
     - 41 to 59
     - 60
   * - north
     - 9
     - 66 to 74
     - 61 to 65, 75 to 80

The exposed pad is planned as ground. It carries the die, whose substrate is tied to VSS, and is soldered to the board's ground. No pad is bonded down to it, so every VSS and IOVSS pad has its own pin.

Bonding diagram
---------------

.. figure:: bonding.png
   :width: 100%

   Bonding plan for the pads of the final layout, the whole run of release 1.1 at 82ad5d8. Signal wires are blue, VDD and IOVDD wires red, VSS and IOVSS wires black, and unconnected pins are marked nc.

``doc/bonding.png`` is drawn by ``scripts/bonding_diagram.py`` (``make bonding-diagram``), which reads the pads, bond pads and their nets from the final DEF, assigns the pins and prints the assignment that it drew with each wire's length and angle.

The package drawing is not among the project's inputs either, so the outline in the diagram is a nominal one: a 10 mm body, 0.4 mm pitch, 0.5 by 0.2 mm leads and a 6 mm exposed pad, with each wire landing 60 um inside the inner end of its lead. The script checks every wire in that outline and fails when one breaks a rule:

- the pad and its pin are on the same side of the package,
- the wire is at most 4.5 mm long, the common limit for gold wire in a QFN of this size,
- the wire leaves the die at most 45 degrees from the normal to the die edge,
- no two wires cross.

The limits stand until the assembly house gives its rules for the real package. A pinout in which two pads swap pins (tests/cases/bonding_swapped_pins.csv) fails the check with crossing wires.

In the nominal outline every wire passes, at 3.38 to 4.45 mm. The longest go from the pads nearest the corners to the end pins of the east and west sides:

.. list-table::
   :header-rows: 1

   * - pin
     - net
     - wire length
     - angle from the edge normal
   * - 41
     - IOVDD (east)
     - 4.45 mm
     - 40.6 degrees
   * - 42
     - tx_data[0]
     - 4.26 mm
     - 37.5 degrees
   * - 2
     - IOVSS (west)
     - 4.21 mm
     - 36.7 degrees
   * - 59
     - IOVSS (east)
     - 4.21 mm
     - 36.5 degrees
   * - 19
     - IOVDD (west)
     - 4.20 mm
     - 36.5 degrees

Pin 41 is within 0.05 mm and 4.4 degrees of the limits, so the east side is the first to check against the real package drawing. Loop heights are not checked, because they depend on the package's cavity and the die thickness.
