Spread of the clk_div sinks
===========================

clk_div clocks 27 registers. The 25 registers of the log outputs and of ``log_hold``
(``log_data``, ``log_valid``, ``site_fail``, the beat counter and ``taken_toggle``) hang on
the five matched ``sg13g2_buf_16`` leaves and three branch buffers that
flow/clock_leaves.tcl builds. The two registers of the clk_div reset synchronizer
(``u_div_reset``) stay on a leaf of the tree builder. The clock-tree report gives the spread
of these sinks as 0.46 ns at slow in release 1.0 and 0.62 ns in release 1.1. In both releases
the earliest sink is ``u_div_reset.stage2`` and the latest is a log port register.

We rebuilt release 1.0 from its tag (run 38). Its synthesized netlist is the same as release 1.1's,
and the layout has 152,315 instances and 35,571 nets, as in the release 1.0 record. It was
extracted with sign-off's parasitics check. For each release we read every sink's clock
arrival at its CLK pin, and the arrival at every tree cell on the way, from the rising edge at
the output of the divider's clock mux, with sign-off's SPEF and without derates, as the
clock-tree report does. The figures are per pin, not from the skew report. On release 1.1
they give the report's 0.618 ns between the same two pins.

Cause
-----

The rise is not at one sink. Every log port register arrives 0.12 to 0.13 ns later in 1.1, and
the synchronizer 0.036 ns earlier. The two sides part below ``clkbuf_7_0_0__00555_``, whose
output arrives 0.030 ns later in 1.1, which cancels in the spread. Below it the log side got
0.089 ns slower and the synchronizer side 0.066 ns faster.

On the log side, 0.074 ns lies in one stage. clock_leaves.tcl takes as the common net of the
log port leaves the net above the builder's leaf of the ``clk_out`` delay cell. It upsizes that
net's driver to ``sg13g2_inv_16`` and moves it to the middle of the three branch buffers, at x
2563 um in both releases. The ``sg13g2_inv_2`` above it stays where the builder put it. In 1.0
the builder had placed this level 11 inverter at x 1998 um, beside the delay cell. In 1.1 it
stands at x 1754 um, next to the cells that the builder made for the western log registers and
245 um west of the delay cell, so its wire to the common driver grew from 585 to 832 um. The
slower edge costs the common driver another 0.014 ns.

The synchronizer's side is a chain of five small inverters and a ``sg13g2_buf_1`` leaf, with
which the builder balances it against its own leaves. In 1.1 the builder sized and placed that
chain differently (an ``inv_1`` instead of an ``inv_2`` at level 8, an ``inv_2`` instead of an
``inv_1`` at level 11, and levels 9 to 11 130 to 180 um further west), and it is 0.066 ns
faster. In both releases the builder balances its own tree to within 0.05 to 0.07 ns. The log
port leaves then make the log side 0.37 ns (1.0) and 0.45 ns (1.1) later than the builder's
leaves did, and nothing balances the synchronizer against them. The spread is therefore
set by where the builder happens to put these cells, and no check holds it.

The builder's tree changed because the placement changed. We reran the clock tree stage of
each release on its own placement, which gave both releases' CTS databases bit for bit, and
then on variants:

- Release 1.1's flow without the spare islands gives a placement identical to release 1.0's,
  the same tree and the same spread. The constraint change of 1.1 and its clock script changes
  (the spare flops taken out, the leaves rehung across macros) leave clk_div alone. The
  rehang moved ten leaves in 1.1, all of clk_core.
- Release 1.1's placement with all 684 spare cells removed before the tree is built keeps the
  level 11 inverter at x 1754 um and the spread of 1.1. It is the placement of the other
  cells around the islands, placed FIRM before global placement, not the spare cells
  themselves.
- Only seven clk_div cells moved between the releases (the beat registers, ``taken_toggle``,
  the synchronizer and the divider's mux, by 14 um at most). Putting them back at their 1.0
  places on the 1.1 placement, or at their 1.1 places on the 1.0 placement, gives two other
  trees. The builder's clk_div tree follows the whole placement, not the places of its sinks.

The decap cells and the router play almost no part. The clk_div tree cells have the same
masters and places in the CTS database and in the final layout of both releases. From the
placement estimate to sign-off's extraction the spread grew by 0.095 ns in 1.0 and 0.107 ns in
1.1, so routing, with the decap cells placed before detailed routing, adds at most 0.012 ns to
the rise.

Effect
------

No limit applies to clk_div, and the output window is unchanged, because ``clk_out`` and the
log outputs hang on the same leaves (the worst output skew at slow was -0.418 ns in 1.0 and
is -0.410 ns in 1.1). The spread does cost hold on the scan path from
``u_div_reset.stage2`` into ``log_data[11]/SCD``, which is clk_div's worst hold at slow in 1.1
with 0.430 ns (0.693 ns on the same path in 1.0, where clk_div's worst was 0.318 ns from
``u_log_drain.record[47]`` into ``log_data[15]/D``).

A fix changes the base layers and waits for the next base revision. Options, none tried:

- clock_leaves.tcl moves the common driver's own driver next to it, or picks a common net
  whose driver already stands near the branches, so that the wire above the log port leaves
  no longer follows the builder.
- The synchronizer's leaf gets the depth of the log port leaves, or hangs from a log branch.
- The clock-tree report holds clk_div to a spread limit, so that a change shows as a miss.

Figures
-------

Clock arrival at each sink's CLK pin from the rising edge at ``u_div_mux``, slow corner,
sign-off's SPEF, without derates, ns. Sinks on one leaf moved together.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Leaf
     - Release 1.0
     - Release 1.1
     - Change
   * - ``u_div_reset.stage1``, ``stage2``
     - builder leaf, ``sg13g2_buf_1``
     - 1.398, 1.397
     - 1.361
     - -0.036
   * - ``site_fail[3:2]``
     - ``clkbuf_log_4``
     - 1.766
     - 1.891
     - +0.125
   * - ``log_data[12:10]``, ``beat[2:1]``, ``taken_toggle``
     - ``clkbuf_log_2``
     - 1.814 to 1.815
     - 1.942 to 1.943
     - +0.127 to +0.128
   * - ``log_data[15:13]``, ``log_valid``, ``site_fail[1:0]``
     - ``clkbuf_log_3``
     - 1.824 to 1.825
     - 1.953 to 1.954
     - +0.129
   * - ``log_data[5:0]``
     - ``clkbuf_log_0``
     - 1.858 to 1.859
     - 1.978 to 1.979
     - +0.119 to +0.120
   * - ``log_data[9:6]``, ``beat[0]``
     - ``clkbuf_log_1``
     - 1.859 to 1.860
     - 1.978 to 1.979
     - +0.119 to +0.120
   * - Spread, slow
     -
     - 0.463
     - 0.618
     - +0.155
   * - Spread, fast
     -
     - 0.224
     - 0.279
     - +0.055

The same paths by stage, to ``log_data[0]`` and to ``u_div_reset.stage2``, slow, ns. A stage
runs from a cell's input to the next cell's input.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - Release 1.1
     - Change
   * - divider mux to the output of ``clkbuf_7_0_0``, shared
     - 0.647
     - 0.677
     - +0.030
   * - levels 8 to 10, log side
     - 0.304
     - 0.309
     - +0.005
   * - level 11 ``inv_2`` and its wire to the common driver
     - 0.295 (from x 1998 um, 585 um)
     - 0.369 (from x 1754 um, 832 um)
     - +0.074
   * - common driver ``inv_16`` at x 2563 um, about 1,610 um of wire to the branches
     - 0.239
     - 0.253
     - +0.014
   * - branch and leaf ``buf_16`` to ``log_data[0]``
     - 0.374
     - 0.371
     - -0.003
   * - output of ``clkbuf_7_0_0`` to ``u_div_reset.stage2``
     - 0.750
     - 0.684
     - -0.066

Spread after the clock tree stage, slow, with the wires estimated from placement, ns. The
builder's tree is the snapshot before flow/clock_leaves.tcl.

.. list-table::
   :header-rows: 1

   * - Placement
     - Builder's tree
     - With the log port leaves
   * - release 1.0
     - 0.053
     - 0.368
   * - release 1.1
     - 0.066
     - 0.511
   * - release 1.1's flow without the spare islands (placement identical to 1.0)
     - 0.053
     - 0.368
   * - release 1.1, spare cells removed before the tree
     - 0.047
     - 0.511
   * - release 1.1, the seven clk_div cells at their 1.0 places
     - 0.240
     - 0.126
   * - release 1.0, the seven clk_div cells at their 1.1 places
     - 0.063
     - 0.353

Runs
----

- Release 1.0 from its tag in a clean clone: ``make layout THREADS=4``, then
  ``signoff run signoff/collagen.toml --only parasitics -j 4 --out DIR``::

      PASS  parasitics   3 of 3 items passed, 102 s
      SIGNOFF PARTIAL collagen (not signed off): 1 passed; not run: lock, design, ...

- Release 1.1 from its release build as it stands, with its sign-off SPEF.
- A timer session for each release and corner (sta, the final netlist, the func SDC,
  sign-off's SPEF, derates removed, clocks propagated) that lists every clk_div sink's
  arrival and every tree cell's pin arrivals. The tree, its cells' places and each net's
  routed length come from the final DEF.
- The clock tree stage alone (the flow's ``do-4_1_cts`` with ``CTS_SNAPSHOTS=1``) on copies of
  both placements and on the variants above, each timed in the place and route tool after
  ``estimate_parasitics -placement``. ``make place`` of release 1.1 with the spare islands
  left out of flow/place_setup.tcl, in a scratch clone.
- checks/report_groups.tcl at slow in func on the rebuilt 1.0, and a hold report from
  ``u_div_reset.stage2`` into the log port registers on both releases.

Not run
-------

- The rebuilt release 1.0 ran sign-off's parasitics check only, not the whole sign-off or
  ``make reports``. Its figures here come from our timer sessions, which agree with the
  release 1.0 record (0.46 ns at slow, 0.22 ns at fast).
- The typical corner was not compared.
- The variants went through the clock tree stage only, timed with placement estimates, and
  were neither routed nor extracted.
- The 0.012 ns that routing adds to the rise was not split between the decap cells and the
  router.
- No change to the layout was tried.
