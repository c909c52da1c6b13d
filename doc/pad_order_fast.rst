Collagen-FCM 125 MHz grade pad order
====================================

The 125 MHz grade keeps the deep-log part's die of 4,002 by 2,306 um, its pad
cells and every pad of its rows in place, and adds one VDD and VSS pair at the
north end of the west row and one at the north end of the east row, for the
drop in an all-fail burst at 125 MHz. Slots, cells and coordinates follow the
rules of the integration notes (section Pad order). The layout's pad order is
kept as doc/pad_order_fast.csv, and the tables below are written from that
file by ``checks/pad_order.py --table``.

South, west to east (42 pads), as in the deep-log part.

.. list-table::
   :header-rows: 1
   :widths: 12 40 30 18

   * - Slots
     - Pads
     - Cell
     - x (um)
   * - 1, 2
     - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 360, 440
   * - 3 to 6
     - ``rx0_data[0]`` to ``rx0_data[3]``
     - sg13g2_IOPadIn
     - 520 to 760
   * - 7
     - ``clk_rx0``
     - sg13g2_IOPadIn
     - 840
   * - 8 to 11
     - ``rx0_data[4]`` to ``rx0_data[7]``
     - sg13g2_IOPadIn
     - 920 to 1160
   * - 12, 13
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 1240, 1321
   * - 14 to 17
     - ``rx1_data[0]`` to ``rx1_data[3]``
     - sg13g2_IOPadIn
     - 1401 to 1641
   * - 18
     - ``clk_rx1``
     - sg13g2_IOPadIn
     - 1721
   * - 19 to 22
     - ``rx1_data[4]`` to ``rx1_data[7]``
     - sg13g2_IOPadIn
     - 1801 to 2041
   * - 23, 24
     - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 2121, 2201
   * - 25 to 28
     - ``rx2_data[0]`` to ``rx2_data[3]``
     - sg13g2_IOPadIn
     - 2281 to 2521
   * - 29
     - ``clk_rx2``
     - sg13g2_IOPadIn
     - 2601
   * - 30 to 33
     - ``rx2_data[4]`` to ``rx2_data[7]``
     - sg13g2_IOPadIn
     - 2681 to 2921
   * - 34, 35
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 3001, 3082
   * - 36, 37
     - ``seq_data[0]``, ``seq_data[1]``
     - sg13g2_IOPadIn
     - 3162, 3242
   * - 38
     - ``clk_seq``
     - sg13g2_IOPadIn
     - 3322
   * - 39, 40
     - ``seq_data[2]``, ``seq_data[3]``
     - sg13g2_IOPadIn
     - 3402, 3482
   * - 41, 42
     - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 3562, 3642

East, south to north (supply pads only). The deep-log part's six, then a VDD
and VSS pair at the north end of the row.

.. list-table::
   :header-rows: 1
   :widths: 12 40 30 18

   * - Slots
     - Pads
     - Cell
     - y (um)
   * - 1, 2
     - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 656, 736
   * - 3, 4
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 1113, 1194
   * - 5, 6
     - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 1570, 1650
   * - 7, 8
     - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 1786, 1866

North, west to east (35 pads), as in the deep-log part.

.. list-table::
   :header-rows: 1
   :widths: 12 40 30 18

   * - Slots
     - Pads
     - Cell
     - x (um)
   * - 1, 2
     - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 879, 959
   * - 3, 4
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 1039, 1120
   * - 5 to 10
     - ``log_data[0]`` to ``log_data[5]``
     - sg13g2_IOPadOut30mA
     - 1200 to 1600
   * - 11, 12
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 1680, 1761
   * - 13, 14
     - ``log_data[6]``, ``log_data[7]``
     - sg13g2_IOPadOut30mA
     - 1841, 1921
   * - 15
     - ``clk_out``
     - sg13g2_IOPadOut30mA
     - 2001
   * - 16, 17
     - ``log_data[8]``, ``log_data[9]``
     - sg13g2_IOPadOut30mA
     - 2081, 2161
   * - 18, 19
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 2241, 2322
   * - 20 to 25
     - ``log_data[10]`` to ``log_data[15]``
     - sg13g2_IOPadOut30mA
     - 2402 to 2802
   * - 26, 27
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 2882, 2963
   * - 28
     - ``log_valid``
     - sg13g2_IOPadOut30mA
     - 3043
   * - 29 to 32
     - ``site_fail[0]`` to ``site_fail[3]``
     - sg13g2_IOPadOut30mA
     - 3123 to 3363
   * - 33, 34
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 3443, 3524
   * - 35
     - ``log_hold``
     - sg13g2_IOPadIn
     - 3604

West, south to north (14 pads). The deep-log part's twelve, then a VDD and
VSS pair at the north end of the row.

.. list-table::
   :header-rows: 1
   :widths: 12 40 30 18

   * - Slots
     - Pads
     - Cell
     - y (um)
   * - 1, 2
     - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 672, 752
   * - 3
     - ``rst_n``
     - sg13g2_IOPadIn
     - 832
   * - 4
     - ``spi_sclk``
     - sg13g2_IOPadIn
     - 912
   * - 5
     - ``spi_cs_n``
     - sg13g2_IOPadIn
     - 992
   * - 6
     - IOVDD
     - sg13g2_IOPadIOVdd
     - 1072
   * - 7
     - ``clk_core``
     - sg13g2_IOPadIn
     - 1153
   * - 8
     - IOVSS
     - sg13g2_IOPadIOVss
     - 1233
   * - 9
     - ``spi_mosi``
     - sg13g2_IOPadIn
     - 1313
   * - 10
     - ``spi_miso``
     - sg13g2_IOPadOut16mA
     - 1393
   * - 11
     - ``test_mode``
     - sg13g2_IOPadIn
     - 1473
   * - 12
     - ``scan_en``
     - sg13g2_IOPadIn
     - 1553
   * - 13, 14
     - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 1786, 1866
