Decap cells and the smallest clock cells
========================================

Release 1.0 filled every row gap with fill cells, on the grounds that decap cells break the
kit's Metal1 spacing rule M1.b next to some cells. No run had recorded that. We recorded it (run 29, on
the routed database of release 1.0), then placed decap cells in the rows before detailed
routing, and we tried building the clock trees without the smallest buffers and inverters
(run 30).

Decap cells in the fill step
----------------------------

We took the routed database of release 1.0, replaced its fill cells by the platform's
default fill list (sg13g2_decap_8, sg13g2_decap_4, sg13g2_fill_2, sg13g2_fill_1) and wrote the
final stage and GDS again. The rows then held 100,719 sg13g2_decap_8 and 8,231
sg13g2_decap_4 cells, with 8,741 sg13g2_fill_2 and 9,569 sg13g2_fill_1 in the narrower
gaps. The kit's KLayout deck, restricted to its Metal1 table (M1.a to M1.i), found nothing
in the merged GDS::

    Starting 5.16. Metal1 table
    Executing rule M1.b
    KLayout DRC run for tables 'metal1' completed in 340.34 seconds
    KLayout DRC Check Passed: No DRC violations detected in the layout.

The sign-off DRC check on the same layout, with seal ring and fill, main rules only, passed
with no marker beyond the bond pads' known ones::

    PASS  drc          3 of 3 items passed, 1745 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 1295 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)

So M1.b gives 0 markers on this layout, with decap cells beside every kind of cell that the
rows hold, and no neighbouring cell is named by a marker: the claim in the settings does not
hold here. Decap cells stay out of the fill list all the same, because the router does not
see a cell added after routing, and the sign-off's routing notes warn that such cells can
break spacing to wires. They are placed before detailed routing instead.

Decap cells before detailed routing
-----------------------------------

``flow/route_decap.tcl`` runs before detailed routing (PRE_DETAIL_ROUTE_TCL). It fills every
row gap with sg13g2_decap_8 and sg13g2_decap_4 where they fit, takes out the fill cells that
the filler needs for narrower gaps, fixes the decap cells and joins them to VDD and VSS. The
fill step after routing fills what is left with fill cells. The ECO stage takes all fillers
out before its fixes, so it runs the same script again before its own detailed routing. No
fill cell is needed as a spacer, since no rule names a neighbour.

On the release placement and clock trees this placed 108,950 decap cells (100,719
sg13g2_decap_8, 8,231 sg13g2_decap_4), each with VDD on VDD and VSS on VSS. The router
finished with 0 markers and 0 antenna violations, and the placed cells are those of release
1.0 (35,019 cells, 675,661 um2).

The sign-off run on this layout, main DRC rules only::

    PASS  placement    3 of 3 items passed, 27 s
    PASS  antenna      1 of 1 items passed, 53 s
    PASS  slack        36 of 36 items passed, 125 s
    PASS  grid         11 of 11 items passed, 223 s
    PASS  clocks       25 of 25 items passed, 277 s
    PASS  routing      5 of 5 items passed, 859 s
    PASS  lvs          25 of 25 items passed, 1498 s

The own checks on its parasitics give release 1.0's figures to the picosecond: clk_core
insertion 2.369 to 2.717 ns, skew 0.348 ns at slow and 0.168 ns at fast, lane spread 0.700
ns, output skew -0.418 and -0.442 ns. The decap cells change no timing.

In the DRC check of the same run the front-end, back-end and well rules found nothing beyond
the 1,295 bond pad markers that sign-off does not count (Pad.fR, as in release 1.0), so
M1.b stays at 0 with the decap cells in place. Its density rules were still running when
this was written, and the check's verdict is to be taken from the release run.

Decap capacitance against the switched charge
---------------------------------------------

Each decap cell is an NMOS transistor with its gate on VDD and a PMOS transistor with its
gate on VSS, so its whole capacitance lies between the two rails and serves both. The kit's
CDL gives sg13g2_decap_4 an NMOS of 0.42 x 1.0 um and a PMOS of 1.0 x 1.0 um, and
sg13g2_decap_8 twice both. The oxide thickness in the PSP models (toxo, typical) is 2.2404
nm for sg13_lv_nmos and 1.9704 nm for sg13_lv_pmos, which with a relative permittivity of 3.9
gives 15.4 and 17.5 fF/um2. The gate areas then give 24.0 fF for sg13g2_decap_4 and 48.0 fF
for sg13g2_decap_8. A small-signal simulation of the two cells with the kit's typical models
at 1.2 V and 25 C gives 17.9 and 35.5 fF, about three quarters of the oxide value. We take the
simulated figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - decap cells (VDD to VSS)
     - 100,719 sg13g2_decap_8, 8,231 sg13g2_decap_4
   * - decap capacitance between VDD and VSS
     - 3.72 nF (5.03 nF from the oxide alone)
   * - clock power, typical (release 1.0 power run)
     - 12.27 mW
   * - register power, typical
     - 20.68 mW
   * - charge per core cycle (8.696 ns, 1.2 V)
     - 88.9 pC clocks, 149.9 pC registers, 238.8 pC together
   * - switched capacitance (charge / 1.2 V)
     - 199 pF
   * - decap / switched capacitance
     - 18.7 (25.3 from the oxide alone)

The charge is the power run's clock and register power times the core period over the
supply. The clock figure covers every clock tree, the lane trees included. Were the whole
charge of one core cycle drawn from the decap cells alone, VDD to VSS would fall by 64 mV
(5.3%); the grid supplies most of it, so the real dip is smaller. The logic's own capacitance
between the rails is not counted.

The smallest cells in the clock trees
-------------------------------------

In release 1.0 the clk_core tree holds 1,861 buffers and inverters, 48 of them sg13g2_buf_1
and 25 sg13g2_inv_1. Every one comes from the tree builder: 35 on inner levels, 7 on
branches before the last level, 27 as leaf drivers and 4 at the roots of gated branches.
Hold repair puts no cell on a clock net, and the clock scripts add only sg13g2_buf_4,
sg13g2_inv_4 and sg13g2_buf_16. The one sg13g2_buf_1 that a clock script adds drives the
clk_out delay cell on the clk_div path, where it is part of the trim. Every macro clock is 19
stages from the clk_core pad, and the longest run of stages that each drive a single tree
cell is 7. Bank 2's macros pass clkbuf_15_11 and clkbuf_16_12, both sg13g2_buf_1, each
driving one cell.

We gave the builder ``-buf_list`` with sg13g2_buf_2 to sg13g2_buf_16 and sg13g2_inv_2 to
sg13g2_inv_16, and judged the trees on two placements: release 1.0's, and one made with a
placement density of 0.42 in place of 0.40. The seed setting of the flow only reaches the
router, and with another seed the placement was the same as release 1.0's, DEF for DEF.
Insertion and skew come from the own checks on sign-off's parasitics of each layout.

.. list-table::
   :header-rows: 1

   * - Placement, tree
     - clk_core insertion, slow (ns)
     - skew slow / fast (ns)
     - lane spread slow (ns)
     - output skew slow / fast (ns)
     - tree cells (buf_1, inv_1)
     - single-load stages, longest run
     - stages to the macros
   * - release 1.0, all cells
     - 2.369 to 2.717
     - 0.348 / 0.168
     - 0.700
     - -0.418 / -0.442
     - 1,861 (48, 25)
     - 358, 7
     - 19
   * - release 1.0, no buf_1 or inv_1
     - 2.498 to 2.901
     - 0.404 / 0.148
     - 0.691
     - -0.416 / -0.443
     - 1,636 (0, 0)
     - 446, 12
     - 20 to 21
   * - density 0.42, all cells
     - 2.414 to 2.880
     - 0.466 / 0.216
     - 0.718
     - -0.409 / -0.438
     - 1,698 (77, 20)
     - 386, 10
     - 21 to 22
   * - density 0.42, no buf_1 or inv_1
     - 2.655 to 3.107
     - 0.452 / 0.190
     - 0.700
     - -0.414 / -0.443
     - 2,296 (0, 0)
     - 521, 11
     - 22 to 23

Without the smallest cells the builder reached the same loads through longer chains of
sg13g2_buf_2: the runs of single-load stages grew on both placements, and on the second one
the tree took 600 more cells, 1,349 of them sg13g2_buf_2. Insertion rose by 0.13 to 0.18 ns
on release 1.0's placement and by 0.23 ns on the other. Slow-corner skew rose from 0.348 to
0.404 ns on release 1.0's placement and fell by 14 ps on the other, fast-corner skew fell by
20 to 26 ps, and lane spread and output skew stayed within 20 ps. The change is worse on
insertion and on release 1.0's slow skew, so we did not keep it, and the trees stay as in
release 1.0. The single-load chains are the builder's balancing of the macro and gated
branches against the register tree, and barring a cell size does not remove them.

Tree cells are the buffers and inverters that the clock tree reaches from the clk_core pad,
the one sg13g2_buf_1 of the clk_out trim excluded. A single-load stage drives exactly one
other buffer or inverter of the tree.

Not run
-------

- The kit's extra DRC rules, which a release of this size leaves out too.
- The power and drop checks on the decap layout. The figures above are release 1.0's power
  run, whose netlist, trees and slack the decap layout shares.
- The spare-cell islands as the second placement of the clock-tree trial; a placement
  density of 0.42 stood in for it.
