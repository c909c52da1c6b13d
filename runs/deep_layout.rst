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
