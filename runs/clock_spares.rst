Clock tree with the spare islands
=================================

The layout with the spare islands, the decap cells and the lockup cut of the flow (run 32)
met every limit, but clk_core skew rose from 0.348 to 0.436 ns at slow and from 0.168 to
0.288 ns at fast, and insertion from 2.37 to 2.72 ns to 2.69 to 3.13 ns. The islands stand on
no clock path, and the clock gates and far registers were moved as in release 1.0 (the same
one register pulled and 240 gates placed). Two causes were found in the tree itself.

The tree builder made a weaker and deeper tree once the spare flops were in their islands.
Its log for release 1.0 and for run 32::

    1.0: Created 1880 clock buffers. Fanout 1:58, 2:17, 3:59, 4:292, 5:467 ...  Max level 27.  Leaf buffers 1258
    1.1: Created 2149 clock buffers. Fanout 1:62, 2:57, 3:344, 4:643, 5:14 ...  Max level 29.  Leaf buffers 1463

Release 1.0 drove five registers from each ``sg13g2_buf_4`` leaf, run 32 three or four from
each ``sg13g2_buf_2``. We rebuilt only the tree on run 32's placement, changing one thing at
a time. With the spare flops removed the builder went back to 715 ``buf_4`` leaves and 71
``buf_2``. Removing the other spare cells, clearing their dont_touch, cutting the flops'
clock pins, another flop type or release 1.0's constraints changed nothing, and neither did
a placement blockage over the flops' boxes. We did not find why the builder does this. The
spare flops are therefore taken out before the tree is built (flow/clock_prepare.tcl) and put
back in their boxes, with the same names and tie nets, before the last detailed placement
(flow/clock_repair.tcl).

The latest sinks at both corners were three read registers of bank 2, whose leaf stands in
the strip below the upper macro and was driven from the band above it::

    clkbuf_22_80__f__00550_/X (sg13g2_buf_16)  6 loads 0.308 pF        2.698  at (2541.6, 1349.5)
    clkbuf_leaf_530__00550_/A   slew 0.377  wire 0.182                  2.880  at (2538.2, 1107.5)
    clkbuf_leaf_530__00550_/X (sg13g2_buf_2)   0.250                    3.130

With the flops taken out the same happened in bank 1. flow/clock_leaves.tcl now moves a leaf
whose driver stands across a macro to the nearest tree cell of the same level and polarity
that has room for one more load (10 leaves in run 33).

All runs start from run 32's placement, sign-off's timing parasitics, slow and fast:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 32
     - Flops out
     - Flops out, leaves moved (run 33)
   * - clk_core insertion, slow (ns)
     - 2.369 to 2.717
     - 2.694 to 3.130
     - 2.376 to 2.851
     - 2.379 to 2.803
   * - clk_core skew, slow / fast (ns)
     - 0.348 / 0.168
     - 0.436 / 0.288
     - 0.475 / 0.293
     - 0.424 / 0.148
   * - hold slack, slow / fast (ns)
     - 0.121 / 0.066
     - 0.103 / 0.044
     - 0.149 / 0.058
     - 0.141 / 0.060
   * - lane spread, slow (ns)
     - 0.700
     - 0.700
     - 0.708
     - 0.739 (rx2)
   * - output skew, slow / fast (ns)
     - -0.418 / -0.442
     - -0.424 / -0.446
     - -0.419 / -0.443
     - -0.410 / -0.439

Taking the flops out alone brought insertion back but not skew, because the bank 1 leaf
then became the latest. Both changes together cut fast skew below release 1.0's and
insertion by 0.33 ns at slow, but slow skew only by 12 ps. The rise of rx2's spread to
0.739 ns comes from the ``rx2_data[2]`` falling data path (1.121 against 1.085 ns), not from
its clock. The release 1.1 layout is built with both changes, and its figures are in its
run record.
