Metal ECO for LOG_SITE_OFF
==========================

Run 37 built release 1.2's layout on release 1.1's final database in the main build
(``make eco-layout``) and signed it off group by group while the bench was finished. The
change is the hand-written table ``eco/site_off.csv``: 133 connections on 39 spare cells of
five islands and 8 moved pins of existing cells (the D pins of ``read_data[3:0]`` and the
four inputs of the log writer's OR4 of the site flags). The plan's section on the metal ECO
gives the gates and the reasons. Run 37's table took the address bits at their flops'
outputs, which cost a CSR read path 0.274 ns; run 39 moved those four taps to buffered
copies and is the release's layout. Figures below are run 39's unless marked.

ECO stage
---------

``flow/eco_metal.tcl`` made 41 nets, took the wires off the 81 nets whose pins changed and
routed them again incrementally. The router's first pass left 6 violations and its second
none; global routing found 3 antenna violations on the new long wires and mended them with
jumpers on other layers. Nothing was placed or moved::

    SUMMARY eco
    connections: 133, new nets: 41, nets touched: 81
    router markers 0, antenna violations 0

Comparing the two DEFs, 84 nets have other wiring: the 41 new ones, the 40 existing ones of
the table, and 3 neighbours that the router moved (``net12838``, ``net15207``,
``u_core.u_site_reduce.partial[2][2]``; run 37 moved ``net10781`` in place of the first).
Signal wire grew by about 9,600 um (0.28%).

The four long wires, routed, with their drivers:

.. list-table::
   :header-rows: 1

   * - Net
     - Length (um)
     - Driver
     - Load
   * - ``site_off_far_0_n``
     - 805
     - ``spare_csr_spi_buf`` (buf_4) on ``Q_N`` of bit 0
     - ``spare_log_writer_and2``
   * - ``site_off_far_1_n``
     - 1,212
     - ``spare_south_a_4_buf`` (buf_4) on ``Q_N`` of bit 1
     - ``spare_channel_4_and2``
   * - ``site_off_far_2``
     - 716
     - ``spare_south_b_4_buf`` (buf_4) on ``Q`` of bit 2
     - ``spare_log_writer_mux2``
   * - ``site_off_far_3``
     - 947
     - ``spare_south_b_4_inv_0`` (inv_2) on ``Q_N`` of bit 3
     - ``spare_channel_4_mux2``

The select net of the decode (324 um, five loads) is the only other new wire over 300 um.

Address taps
------------

Run 37's table took ``command[0]`` to ``[3]`` at the outputs of their own flops
(``sg13g2_sdfrbpq_1`` for bits 0, 1 and 3). In release 1.1 bits 0 and 1 drove only a repair
inverter beside the flop, 0.2 and 0.4 fF; with the decode's wires they drove 28 and 33 fF.
The path from ``command[1]`` into ``read_data[17]``, which runs through those inverters,
went from 0.655 to 0.381 ns at slow and became clk_core's worst::

    release 1.1   0.336  3.765 v u_core.u_spi_target.command[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   slew 0.049
    run 37        0.519  3.951 v u_core.u_spi_target.command[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   slew 0.242

With the fill extracted as grounded metal the path kept 0.129 ns. Run 39 takes the four bits
from copies that repair had already buffered and that carry 2 to 6.7 ns of slack
(``net16068``, ``net11229``, ``net11356``, ``net11233``), so the flops drive what they drove
in release 1.1. clk_core's worst setup at slow returned to 0.432 ns (a bank read path, as in
release 1.1).

Timing
------

With sign-off's parasitics of the ECO layout, 5% derates and the specification's
uncertainty, at the pins that the change touches (run 37 in brackets):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, 1.1 slow
     - Setup, 1.2 slow
     - Hold, 1.2 fast
   * - ``read_data[0]``
     - 1.812
     - 1.416 (1.065)
     - 0.490
   * - ``read_data[1]``
     - 1.656
     - 1.273 (0.990)
     - 0.332
   * - ``read_data[2]``
     - 1.879
     - 1.488 (1.215)
     - 0.324
   * - ``read_data[3]``
     - 2.314
     - 1.942 (1.675)
     - 0.297
   * - new registers, D
     - n/a
     - 4.808 to 4.860
     - 0.143 to 0.226
   * - new registers, RESET_B (recovery, removal)
     - n/a
     - 2.710 to 2.763
     - 1.801 to 1.831
   * - log writer decision (``log_overflow``, ``lost_counted``)
     - 3.880, 3.929
     - 3.880, 3.929
     - 0.377, 0.411
   * - other registers on the two clock leaves, D and SCD
     - n/a
     - 3.775 and more
     - 0.168 and more

The least hold at fast, 0.143 ns, is bit 3's own loop through its OAI21. The whole chip's
worst figures did not move beyond a few picoseconds: func setup 0.262 ns at slow on the log
outputs against clk_out and 0.432 ns on clk_core, hold 0.060 ns at fast.

Sign-off groups on the ECO layout
---------------------------------

Run in pieces on the main build, before the bench was final (run 37; run 39 repeated
parasitics, slack, electrical, equiv, rtl and frozen with the same verdicts)::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed     (against the resynthesized patched RTL)
    PASS  rtl          6 of 6 items passed     (against the patched RTL)
    PASS  lvs          25 of 25 items passed
    PASS  drc          3 of 3 items passed      (density and the kit's extra rules, 4,275 s;
                                               1,295 Pad.fR markers inside the kit's pad cells not counted)
    PASS  slack        36 of 36 items passed
    PASS  routing, antenna, parasitics, electrical, corners, clocks, sdc, constrained,
          exceptions, structure, crossings, placement, macros, grid, power, ir, size,
          rebuilt, lock

The frozen table first listed Metal1 to Metal5 and Via1 to Via4 as the layers of the change,
and failed on every one of them: sign-off's ``layers`` are the layers that must stay as they
are. The table now holds the contacts and the top metals and vias (``Cont``, ``TopVia1``,
``TopMetal1``, ``TopVia2``, ``TopMetal2``) besides the base layers, pins, pin order and
outline, and passes with 0 cells added, removed, resized or moved and 84 nets rerouted.

Own checks
----------

The first run of the own checks on the ECO layout stopped four timing checks with "drivers
without parasitics beyond the bond pad nets: 6, first spare_csr_spi_tie_high/L_HI". The
change takes every input off six tie nets, which keep their tie cell and nothing else, and
the extraction gives such a net no parasitics. The timing checks now take a tie cell on a
net without a load as an open output, as they take the spare cells' open outputs. The
floorplan check had started to count the unused spare flops as plain flops, since the scan
check stopped passing spares by name; it now uses the scan check's rule for an unused spare.

On run 39's layout the own checks pass with the ECO's tables (``signoff-checks PASS:
sim-latency and 12 checks``): lane spread 0.739 ns, output window -0.410 and -0.439 ns,
latency 10.70 core cycles, 16 chains with the 4 registers of the exclusion table off them,
39 spares in use and all 133 rows in place, and the fill-timing check with the fill
extracted (worst setup 0.265 ns on clk_out, clk_core 0.378 ns, spread 0.751 ns).

Masks
-----

``make mask-list`` compares release 1.1's GDS with release 1.2's: 12 of 57 layers differ,
the drawing and the fill of Metal2 to Metal5 and Via1 to Via4. Metal1, TopMetal1, TopMetal2
and every base layer are identical, so the revision needs eight masks::

    mask_list PASS: 12 of 57 layers differ, all in the allowed list

Not run here
------------

The gate simulation of the ECO configuration did not run on the main build. Its bench,
coverage and mutants ran with the final bench in the ECO configuration's function checks
(12 runs, coverage 100% of lines and branches, mutants 28 of 30 and 20 of 20), and the whole
configuration ran in the release run (runs/release_1_2.rst).
