Yildun-CE pads and bonding
==========================

Yildun-CE has 54 pads in a ring of kit I/O cells around a die of 2,570 um square: 38 signal pads and 16 supply pads, with one VDD, VSS, IOVDD and IOVSS pad on each side. The core is 1,848 um square and lies from (360, 359.1) to (2208.48, 2207.52). Each pad cell is 80 um wide and 180 um deep. Its 70 um bond pad (bondpad_70x70) sits against the cell's outer edge on the same axis, with its centre 105 um from the die edge. A 180 um corner cell fills each corner, and the pads of a side are spread evenly between the corner cells in the order below, with the kit's filler cells in the gaps.

Coordinates are in um from the die's south-west corner. They were read from the routed layout of commit 18e861e (``build/flow/11_route.def``).

Pad list
--------

Order counts from the south end of the west and east sides, and from the west end of the north and south sides, as the pad ring places them. The centre is that of the pad cell. Its bond pad has the same coordinate along the side and lies at x 105 on the west side, x 2465 on the east side, y 105 on the south side and y 2465 on the north side. The pad pitch is 105 um on the west side, 100 um on the east side, 201 um on the north side and 223 um on the south side. The package pin is the one given by the bonding plan below.

.. csv-table::
   :header: side, order, instance, kit cell, signal, direction, x, y, package pin
   :widths: 6, 5, 26, 18, 13, 8, 6, 6, 7

   west, 1, ``u_pad_iovdd_w``, sg13g2_IOPadIOVdd, IOVDD, power, 230, 385, 19
   west, 2, ``u_pad_rx_group_start.u_pad``, sg13g2_IOPadIn, rx_group_start, in, 230, 490, 18
   west, 3, ``u_pad_rx_field_sync.u_pad``, sg13g2_IOPadIn, rx_field_sync, in, 230, 595, 17
   west, 4, ``u_pad_rx_seg_sync.u_pad``, sg13g2_IOPadIn, rx_seg_sync, in, 230, 700, 16
   west, 5, ``u_pad_rx_data_0.u_pad``, sg13g2_IOPadIn, rx_data[0], in, 230, 805, 15
   west, 6, ``u_pad_rx_data_1.u_pad``, sg13g2_IOPadIn, rx_data[1], in, 230, 910, 14
   west, 7, ``u_pad_rx_data_2.u_pad``, sg13g2_IOPadIn, rx_data[2], in, 230, 1015, 13
   west, 8, ``u_pad_rx_data_3.u_pad``, sg13g2_IOPadIn, rx_data[3], in, 230, 1120, 12
   west, 9, ``u_pad_rx_data_4.u_pad``, sg13g2_IOPadIn, rx_data[4], in, 230, 1225, 11
   west, 10, ``u_pad_vdd_w``, sg13g2_IOPadVdd, VDD, power, 230, 1330, 10
   west, 11, ``u_pad_vss_w``, sg13g2_IOPadVss, VSS, ground, 230, 1435, 9
   west, 12, ``u_pad_rx_clk.u_pad``, sg13g2_IOPadIn, rx_clk, in, 230, 1540, 8
   west, 13, ``u_pad_rx_data_5.u_pad``, sg13g2_IOPadIn, rx_data[5], in, 230, 1645, 7
   west, 14, ``u_pad_rx_data_6.u_pad``, sg13g2_IOPadIn, rx_data[6], in, 230, 1750, 6
   west, 15, ``u_pad_rx_data_7.u_pad``, sg13g2_IOPadIn, rx_data[7], in, 230, 1855, 5
   west, 16, ``u_pad_rx_data_8.u_pad``, sg13g2_IOPadIn, rx_data[8], in, 230, 1960, 4
   west, 17, ``u_pad_rx_data_9.u_pad``, sg13g2_IOPadIn, rx_data[9], in, 230, 2065, 3
   west, 18, ``u_pad_iovss_w``, sg13g2_IOPadIOVss, IOVSS, ground, 230, 2170, 2
   east, 1, ``u_pad_iovdd_e``, sg13g2_IOPadIOVdd, IOVDD, power, 2340, 380, 41
   east, 2, ``u_pad_tx_data_0.u_pad``, sg13g2_IOPadOut16mA, tx_data[0], out, 2340, 480, 42
   east, 3, ``u_pad_tx_data_1.u_pad``, sg13g2_IOPadOut16mA, tx_data[1], out, 2340, 580, 43
   east, 4, ``u_pad_tx_data_2.u_pad``, sg13g2_IOPadOut16mA, tx_data[2], out, 2340, 680, 44
   east, 5, ``u_pad_tx_data_3.u_pad``, sg13g2_IOPadOut16mA, tx_data[3], out, 2340, 780, 45
   east, 6, ``u_pad_tx_data_4.u_pad``, sg13g2_IOPadOut16mA, tx_data[4], out, 2340, 880, 46
   east, 7, ``u_pad_tx_data_5.u_pad``, sg13g2_IOPadOut16mA, tx_data[5], out, 2340, 980, 47
   east, 8, ``u_pad_tx_clk.u_pad``, sg13g2_IOPadIn, tx_clk, in, 2340, 1080, 48
   east, 9, ``u_pad_vdd_e``, sg13g2_IOPadVdd, VDD, power, 2340, 1180, 49
   east, 10, ``u_pad_vss_e``, sg13g2_IOPadVss, VSS, ground, 2340, 1280, 50
   east, 11, ``u_pad_tx_data_6.u_pad``, sg13g2_IOPadOut16mA, tx_data[6], out, 2340, 1380, 51
   east, 12, ``u_pad_tx_data_7.u_pad``, sg13g2_IOPadOut16mA, tx_data[7], out, 2340, 1480, 52
   east, 13, ``u_pad_tx_data_8.u_pad``, sg13g2_IOPadOut16mA, tx_data[8], out, 2340, 1580, 53
   east, 14, ``u_pad_tx_data_9.u_pad``, sg13g2_IOPadOut16mA, tx_data[9], out, 2340, 1680, 54
   east, 15, ``u_pad_tx_data_10.u_pad``, sg13g2_IOPadOut16mA, tx_data[10], out, 2340, 1780, 55
   east, 16, ``u_pad_tx_data_11.u_pad``, sg13g2_IOPadOut16mA, tx_data[11], out, 2340, 1880, 56
   east, 17, ``u_pad_tx_valid.u_pad``, sg13g2_IOPadOut16mA, tx_valid, out, 2340, 1980, 57
   east, 18, ``u_pad_tx_seg_start.u_pad``, sg13g2_IOPadOut16mA, tx_seg_start, out, 2340, 2080, 58
   east, 19, ``u_pad_iovss_e``, sg13g2_IOPadIOVss, IOVSS, ground, 2340, 2180, 59
   north, 1, ``u_pad_iovdd_n``, sg13g2_IOPadIOVdd, IOVDD, power, 481, 2340, 74
   north, 2, ``u_pad_spi_sck.u_pad``, sg13g2_IOPadIn, spi_sck, in, 682, 2340, 73
   north, 3, ``u_pad_spi_cs_n.u_pad``, sg13g2_IOPadIn, spi_cs_n, in, 883, 2340, 72
   north, 4, ``u_pad_vdd_n``, sg13g2_IOPadVdd, VDD, power, 1084, 2340, 71
   north, 5, ``u_pad_vss_n``, sg13g2_IOPadVss, VSS, ground, 1285, 2340, 70
   north, 6, ``u_pad_spi_mosi.u_pad``, sg13g2_IOPadIn, spi_mosi, in, 1486, 2340, 69
   north, 7, ``u_pad_spi_miso.u_pad``, sg13g2_IOPadOut16mA, spi_miso, out, 1687, 2340, 68
   north, 8, ``u_pad_irq.u_pad``, sg13g2_IOPadOut16mA, irq, out, 1888, 2340, 67
   north, 9, ``u_pad_iovss_n``, sg13g2_IOPadIOVss, IOVSS, ground, 2089, 2340, 66
   south, 1, ``u_pad_core_clk.u_pad``, sg13g2_IOPadIn, core_clk, in, 503, 230, 27
   south, 2, ``u_pad_rst_n.u_pad``, sg13g2_IOPadIn, rst_n, in, 726, 230, 28
   south, 3, ``u_pad_iovdd_s``, sg13g2_IOPadIOVdd, IOVDD, power, 949, 230, 29
   south, 4, ``u_pad_vdd_s``, sg13g2_IOPadVdd, VDD, power, 1172, 230, 30
   south, 5, ``u_pad_vss_s``, sg13g2_IOPadVss, VSS, ground, 1395, 230, 31
   south, 6, ``u_pad_iovss_s``, sg13g2_IOPadIOVss, IOVSS, ground, 1618, 230, 32
   south, 7, ``u_pad_scan_en.u_pad``, sg13g2_IOPadIn, scan_en, in, 1841, 230, 33
   south, 8, ``u_pad_test_mode.u_pad``, sg13g2_IOPadIn, test_mode, in, 2064, 230, 34

Inputs are sg13g2_IOPadIn and outputs are sg13g2_IOPadOut16mA. core_clk is on the first pad beside the south-west corner. When test_mode is 1, rx_data[3:0] carry scan_in[3:0] and tx_data[3:0] carry scan_out[3:0], so scan needs no pads of its own.

Bonding plan
------------

The chip is planned for the QFN-80 footprint of the part it replaces, with 20 pins a side. Pins are numbered counter-clockwise in top view, from pin 1 at the north end of the west side: pins 1 to 20 are on the west side, 21 to 40 on the south side, 41 to 60 on the east side and 61 to 80 on the north side. The die is mounted with its north side towards pins 61 to 80.

Each pad is bonded to a pin on its own side. The pads of a side take consecutive pins in their own order, centred on the side. Where a side has an odd number of spare pins, its end with the higher pin numbers takes the extra one. Every other pin is not connected.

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

The previous part's pinout is not available to the project, so this assignment keeps only the pads' side and order. It must be checked against that part's pin list before the bonding diagram goes to assembly.

The exposed pad is planned as ground. It carries the die, whose substrate is tied to VSS, and is soldered to the board's ground. No pad is bonded down to it, so every VSS and IOVSS pad has its own pin.

Bonding diagram
---------------

.. figure:: bonding.png
   :width: 100%

   Bonding plan for the pads of ``build/flow/11_route.def`` at commit 18e861e. Signal wires are blue, VDD and IOVDD wires red, VSS and IOVSS wires black, and unconnected pins are marked nc.

``doc/bonding.png`` is generated by ``scripts/bonding_diagram.py``, which reads the pads, bond pads and their nets from the routed DEF, assigns the pins as above and prints the assignment that it drew. That list must agree with the pad list.

The package outline in the diagram is drawn to a nominal 10 mm body, 0.4 mm pitch and a 6 mm exposed pad, because the package drawing is not among the project's inputs. In that outline the wires are 3.4 to 4.5 mm long, the longest going to the end pins of the east and west sides. Wire lengths and loop heights must be confirmed against the real package drawing before assembly.
