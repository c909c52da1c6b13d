Deep-log layout
===============

The deep-log part is laid out by the standard flow with its own netlist, macro, outline and
constraints (``make deep-layout``). Runs 42 to 44 took it from a first outline to the layout
of its RTL freeze.

Run 42: provisional netlist
---------------------------

Before the RTL change was complete, a provisional netlist of release 1.2's sources with the
1024x64 wrapper and 10-bit addresses (no second write stage, no load enables) tested the shared
scripts. It placed on the first-estimate outline (615,357 um2 of cells, die 4,002 x 2,276 um)
with 634,441 um2 of cells and was then laid out on the outline of that figure (die 4,002 x
2,287 um) to GDS.

* Shared scripts: the macro (found in the netlist), its size (from its LEF), the macro rows,
  the island rows and the Metal5 grid across the macros follow the design. Rebuilt with
  these scripts, release 1.1's synthesized netlist, final DEF and netlist and release 1.2's
  final DEF and netlist equal run 40's byte for byte.
* Placement: -3.459 ns as placed, +1.196 ns after a trial repair, the forwarded-clock window
  -0.870 ns on ``log_valid`` (release 1.1: -1.037 ns), closed by the trees as in the standard
  part. Global-route overflow before the trees 745 (release 1.1: 1,400), after them 716
  (1,898); the tightest gcells are at the top of the corridor under the upper macro row, as in
  the standard part.
* Route: 0 router markers, 0 antenna violations, 35,589 cells, 683,368 um2.
* clk_core insertion 2.25 to 2.79 ns at slow, skew 0.54 ns at slow with the macro clock pins
  (limit 0.6 ns). The latest sinks were bank 2's edge registers, the earliest a lockup latch.
* clk_div: with matched leaves for every clk_div register (below), the sink spread fell to
  0.09 ns at slow and 0.05 ns at fast (release 1.1: 0.57 and 0.64 ns in its route report).

Sign-off on that layout, ``--only parasitics,slack,clocks,electrical,ir``, passed: setup
+0.276 ns at slow (``log_data[4]``; registers +1.358 ns), hold +0.006 ns at fast (bank 1 low
``A_DIN[1]``), port skew 0.673 ns, clock slew 112 ps, IR drop 0.75% on VDD.

The clk_div spread of release 1.1 (runs/clk_div_spread.rst) came from its reset synchronizer's
two registers on a builder's leaf in the south band and from a tree cell placed far above the
log leaves' common driver. With ``CLOCK_DIV_MATCHED = 1`` (the deep-log part's setting) the
synchronizer hangs on the matched log port leaves beside the nearest log port register, and the
tree cell above the common driver stands beside it. The standard part keeps the setting at 0,
so its layout is unchanged.

Run 43: the RTL freeze
----------------------

With deep/rtl.patch complete, the derivative's netlist placed on the outline of run 42 with
664,718 um2 of cells, 30,277 um2 more than the provisional netlist: the second write stage,
the load enables of the 512 edge registers and the LOG_SITE_OFF scan flops. That figure is
the freeze's, and the outline follows from it (die 4,002 x 2,306 um, core 1,595.16 um on
422 rows). Placed again on it the cells fill 53.0% of the core. The layout reached GDS with 0
router markers, 0 antenna violations, 36,155 cells and 695,385 um2.

The whole sign-off run on it failed on two items of ``slack``, one hold path at slow and at
typical::

    u_core.u_log_writer.write_data[53] -> u_core.g_bank[3].u_bank.u_low.u_macro/A_DIN[53]
    func slow  -0.035 ns (VIOLATED)        func typical  -0.011 ns (VIOLATED)
    clock at the launch register 3.303 ns, at the macro's A_CLK 3.828 ns, macro hold 0.995 ns

Every other check that finished passed, LVS 25 of 25, grid, IR and gate simulation among
them. The write data to bank 3, the farthest bank from the writer, had 0.043 ns of hold in
the tree stage's estimate and lost about 0.08 ns to the routed extraction. CI's check of the
placed design also found a row site at the south band's top corner (355, 1041) 252.2 um from
the nearest island: the band's island rows still used release 1.1's pitch of 57 rows from
row 28, which left the top of a taller band uncovered.

Run 44: spread island rows
--------------------------

The island script now spreads the south rows evenly over the band, as many as keep its
corners within reach of the outer columns (``flow/spare_islands.tcl``); release 1.1's two
rows come out unchanged. A trial with a hold margin of 0.2 ns in the tree stage repaired
4,539 endpoints with 4,895 hold buffers (40,718 cells, 737,329 um2), for no better worst
hold, and was dropped. With the standard margin of 0.1 ns and the new island rows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 43
     - Run 44
   * - cells after routing, cell area
     - 36,155, 695,385 um2
     - 36,389, 699,952 um2
   * - farthest row site from an island
     - 252.2 um
     - 245.4 um
   * - worst hold at slow, sign-off
     - -0.035 ns (bank 3 ``A_DIN[53]``)
     - +0.293 ns
   * - worst hold at fast, sign-off
     - +0.000 ns (0.2 ps)
     - +0.090 ns
   * - worst setup at slow, sign-off
     - +0.279 ns
     - +0.276 ns
   * - clk_core insertion and skew at slow, tree stage report
     - 2.39 to 2.85 ns, 0.47 ns
     - 2.44 to 2.76 ns, 0.32 ns

Sign-off on run 44, ``--only parasitics,slack,clocks,electrical``, passed, and
``make check-spares`` on its placed design passed. The hold of the write data into the
macros stays the thinnest margin at slow, and no script holds it apart from the others.
