Release 1.2
===========

Release 1.2 is commit e97074e (tag ``v1.2``). It adds LOG_SITE_OFF at 0x06 and raises the ID
to version 2, as a metal-only change on release 1.1's routed database made with its spare
cells. Run 40 built it in a clean checkout of commit 0c3d8b6 with an empty build folder: ``make signoff``
alone built release 1.1's layout, ran its whole sign-off, its own checks and their bad
inputs, and beside them built release 1.2's layout on release 1.1's final database and ran
the ECO configuration's whole sign-off, its own checks with the ECO's tables, their bad
inputs, the mask list and the scan reach. ``signoff run signoff/collagen_eco.toml --release``
then ran on that build, and ``make eco-handoff`` built and checked the hand-off views and
reports of the ECO layout. The layouts equal run 39's (release 1.2, main build) and run 36's
(release 1.1), DEF and netlist alike.

In run 40 every check passed, but ``make signoff`` exited 2: the bad input of ``make
scan-reach`` did not run, because its rule named the ECO netlist before the ECO's folder was
set and make looked for ``/final/collagen_chip.v``. Commit e97074e moves that make include
after the ECO's own and changes nothing else that the build reads; on run 40's build the bad
input then failed as it should.

Verdicts
--------

Run 40, ``make signoff``, the two sign-off runs side by side, with the kit's extra DRC
rules::

    PASS  drc          3 of 3 items passed, 4188 s
            note: not counted: 1295 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS collagen_eco: 32 passed; not applicable: levels, faults

    PASS  drc          3 of 3 items passed, 4723 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS collagen: 31 passed; not applicable: frozen, levels, faults

In the ECO configuration: frozen 9 of 9 (0 cells added, removed, resized or moved, 84 nets
rerouted), equiv and rtl 6 of 6 each, bench 12 runs, gate simulation of both netlists from
four starts, coverage 540 of 540 lines and 208 of 208 branches, mutants 28 of 30 and 20 of
20 (the two survivors are release 1.1's, proven equivalent by ``make formal``), LVS 25 of 25,
DRC 0 markers outside the kit's pad cells. The own checks on each layout::

    OWN CHECKS AFTER SIGN-OFF                      (release 1.2, with the ECO's tables)
    eco-sim-latency PASS: log in build/collagen_eco/sim/latency.log
    check-spares PASS: ... 39 spares used and all 133 rows of site_off.csv in place
    check-scan-flush PASS: scan_chains PASS: 16 whole chains, all 6265 flops on them, 4 registers off them as scan_exclusions.csv names
    signoff-checks PASS: sim-latency and 12 checks
    mask_list PASS: 12 of 57 layers differ, all in the allowed list
    scan_reach PASS: held 2254 of 2406 faults detected (93.7%), free 2077, 177 kept by the hold

    OWN CHECKS AFTER SIGN-OFF                      (release 1.1)
    signoff-checks PASS: sim-latency and 12 checks

84 bad inputs of both layouts failed with their own miss. ``scan-reach-fault`` did not run
(above); on run 40's build with e97074e::

    MISS spare_csr_spi_flop_0 is not held in reset while test_mode is 1 (RESET_B is unknown in capture, solver)
    scan-reach fails on its deliberate bad input, as it should

Run 41, ``make signoff`` in a clean checkout of e97074e with an empty build folder::

    SIGNOFF PASS collagen: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS collagen_eco: 32 passed; not applicable: levels, faults
    signoff-checks PASS: sim-latency and 12 checks   (on each layout)

At the time of this record the ECO's bad inputs, mask list and scan reach of run 41 were
still running (85 bad inputs had failed as they should and none had passed), so run 41's
exit status is not recorded here.

``signoff run signoff/collagen_eco.toml --release`` on run 40's build, with the release
bars::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1751 s
    PASS  lvs          25 of 25 items passed, 2071 s
    PASS  drc          3 of 3 items passed, 2423 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS collagen_eco: 32 passed; not applicable: levels, faults


The change
----------

The table eco/site_off.csv puts 133 pins on new or other nets: 125 pins of 39 spare cells
and the 8 pins of existing cells that move (the D pins of ``read_data[3:0]`` and the four
inputs of the log writer's OR4 of the site flags). Spares used by island:

.. list-table::
   :header-rows: 1

   * - Island
     - Spares used
     - For
   * - ``csr_spi``
     - 14 of 14: both flops, mux2, two NAND2, two NOR2, AND2, A21OI, O21AI, two INV2,
       XOR2, BUF4
     - bits 0 and 1, address decode, ``read_data[0]``, the long wire of bit 0
   * - ``south_a_4``
     - 11: two NOR2, AND2, two NAND2, O21AI, XOR2, mux2, A21OI, INV2, BUF4
     - decode, write enable, ``read_data[1]`` to ``[3]``, the long wire of bit 1
   * - ``south_b_4``
     - 10: both flops, mux2, two NAND2, O21AI, AND2, two INV2, BUF4
     - bits 2 and 3, the reset held by test_mode, the long wires of bits 2 and 3
   * - ``log_writer``
     - 2: AND2, mux2
     - gates of site flags 0 and 2
   * - ``channel_4``
     - 2: AND2, mux2
     - gates of site flags 1 and 3

84 nets were rerouted: 41 new nets, the 40 existing nets of the table, and 3 neighbours that
the router moved (``net12838``, ``net15207``, ``u_core.u_site_reduce.partial[2][2]``). Six
tie nets of the three south islands kept only their tie cell. Signal wire grew by about
9,600 um (0.28%). Nothing was placed, moved or resized, and the sign-off frozen check finds 0
changes in the base layers, pins, pin order, outline, contacts and top metals and vias.

Masks
-----

``make mask-list``, release 1.1's GDS against release 1.2's (run 39; repeated in run 40)::

    10/0     Metal2.drawing     258   420.878      19/0   Via1.drawing    65   2.322
    10/22    Metal2.filler      889  1600.690      29/0   Via2.drawing   290  10.469
    30/0     Metal3.drawing     233  1213.177      49/0   Via3.drawing   169   6.038
    30/22    Metal3.filler     1241  2116.104      66/0   Via4.drawing    90   3.249
    50/0     Metal4.drawing     129  1074.038      67/0   Metal5.drawing  43 605.782
    50/22    Metal4.filler     2994  6420.207      67/22  Metal5.filler  796 1571.617
    mask_list PASS: 12 of 57 layers differ, all in the allowed list

Metal1, TopMetal1, TopMetal2, every base layer and the pin and text layers are identical, so
the revision needs eight masks: Metal2 to Metal5 and Via1 to Via4, each with its fill. The
fill is drawn again on every layer by the same deterministic steps, and only the layers whose
wires changed come out different.

Main figures
------------

Release 1.2 against release 1.1, from run 39 (main build, the same layout as run 40) and
run 36.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - placed standard cells (without decap, tap and fill)
     - 35,648
     - 35,648 (39 spares in use)
   * - synthesized cells (sign-off's count)
     - 23,447
     - 23,470
   * - cell area
     - 682,906 um2
     - 682,906 um2
   * - signal wire
     - 3,482,200 um
     - 3,491,828 um
   * - clk_core insertion and skew, slow
     - 2.38 to 2.80 ns, 0.424 ns
     - 2.38 to 2.80 ns, 0.424 ns
   * - clk_core insertion and skew, fast
     - 1.04 to 1.19 ns, 0.148 ns
     - 1.04 to 1.19 ns, 0.148 ns
   * - lane spread, slow (worst lane)
     - 0.739 ns (rx2)
     - 0.739 ns (rx2)
   * - output window, slow and fast
     - -0.410, -0.439 ns
     - -0.410, -0.439 ns
   * - site-flag latency at the pins, slow and fast
     - 10.70, 10.09 core cycles
     - 10.70, 10.09 core cycles
   * - power on the workload, typical
     - 53.8 mW
     - 53.6 mW (the workload run now has a LOG_SITE_OFF phase)
   * - static IR drop, VDD and VSS
     - 1.020%, 0.697%
     - 1.020%, 0.698%
   * - with the fill extracted (slow): worst setup, lane spread, window
     - 0.265 ns (clk_out; clk_core 0.380), spread 0.751 ns, window -0.435 ns
     - 0.265 ns (clk_out; clk_core 0.378), spread 0.751 ns, window -0.435 ns

Worst slack of each clock group in func, ns, with the SDC's derates (``make report-groups``;
release 1.1 from run 36's reports, release 1.2 from run 39's):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup slow
     - Hold slow
     - Setup typical
     - Hold typical
     - Setup fast
     - Hold fast
   * - clk_core
     - 0.432 / 0.432
     - 0.141 / 0.140
     - 2.530 / 2.530
     - 0.094 / 0.094
     - 3.148 / 3.148
     - 0.060 / 0.060
   * - clk_rx0
     - 2.931 / 2.931
     - 0.420 / 0.420
     - 3.564 / 3.564
     - 0.239 / 0.239
     - 3.503 / 3.503
     - 0.141 / 0.141
   * - clk_rx1
     - 2.811 / 2.811
     - 0.389 / 0.389
     - 3.449 / 3.449
     - 0.223 / 0.223
     - 3.437 / 3.437
     - 0.132 / 0.132
   * - clk_rx2
     - 2.567 / 2.567
     - 0.416 / 0.416
     - 3.391 / 3.391
     - 0.238 / 0.238
     - 3.412 / 3.412
     - 0.120 / 0.120
   * - clk_seq
     - 2.945 / 2.945
     - 0.423 / 0.423
     - 3.435 / 3.435
     - 0.243 / 0.243
     - 3.426 / 3.426
     - 0.143 / 0.143
   * - clk_div
     - 3.553 / 3.553
     - 0.430 / 0.431
     - 4.677 / 4.685
     - 0.258 / 0.259
     - 4.373 / 4.378
     - 0.144 / 0.145
   * - clk_out
     - 0.262 / 0.262
     - 0.703 / 0.703
     - 0.306 / 0.306
     - 0.754 / 0.754
     - 0.330 / 0.330
     - 0.787 / 0.787
   * - recovery and removal
     - 1.661 / 1.660
     - 0.674 / 0.658
     - 3.153 / 3.153
     - 0.404 / 0.395
     - 3.682 / 3.682
     - 0.245 / 0.239

No group moved beyond a few picoseconds. The paths that the change itself adds are in
runs/eco_site_off.rst (``read_data[1]`` the worst at 1.273 ns at slow; bit 3's own loop the
least hold at 0.143 ns at fast). Run 37's first table, which tapped the address bits at
their flops, had cut clk_core's setup at slow to 0.381 ns.

Cell classes
------------

``make cell-classes`` on release 1.2's final DEF and on its synthesized netlist (the 23,514
instances of the synthesis log are 23,407 standard cells, 99 pad and corner cells and 8
SRAMs; sign-off's own count is 23,470). The placed standard cells are those of release 1.1:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - logic (15,590 synthesized, 308 remapped in the layout, 28 lane input buffers)
     - 15,926
   * - registers: 6,265 scan flip-flops, 38 lockup latches, 7 chain tap buffers
     - 6,310
   * - clock tree: 1,791 buffers and inverters, 240 gates, 11 muxes, the clk_out front
       buffer and delay cell
     - 2,044
   * - repair: 5,217 fan-out, slew and load buffers, 2,730 setup buffers, 1,020 hold
       buffers and delay cells, 22 split-load buffers, 1 antenna diode
     - 8,990
   * - spares and ties: 532 spare cells, 152 spare ties, 1,694 ties (mostly on SRAM inputs)
     - 2,378
   * - placed standard cells
     - 35,648
   * - besides them: decap 108,267, fill 18,388, pads and corners 99, bond pads 95, pad
       ring fill 60, SRAMs 8
     - 126,917

From the 23,384 synthesized standard cells of release 1.1 to the 35,648 placed ones,
repair adds 8,990, the spares and ties 2,376, the clock tree 1,792 and scan 45, and logic
is 939 cells fewer after repair and remapping.

Scan
----

The four LOG_SITE_OFF registers are spare flops without a scan input and stay off the
chains (eco/scan_exclusions.csv). They reset on ``core_rst_n`` and not ``test_mode``, so in
scan capture the log decision is that of release 1.1. ``make scan-reach`` counts the
stuck-at faults of the log writer's and the drain's fan-in and of the ECO's spare cells that
one capture reaches::

                                              faults   held   free  lost
    fan-in cone of the counted registers        2200   2166   2006   160
    connection table spares outside the cone     206     88     71    17
    total                                       2406   2254   2077   177
    scan_reach PASS: held 2254 of 2406 faults detected (93.7%), free 2077, 177 kept by the hold

Without the hold, the write pointer's increment, ``write_next``, ``write_enable``, the
overflow set and one pin of the ``first_after_clear`` clear would be lost. The four registers
and the hold's own two cells stay untested by scan in this one-capture model.

Views
-----

``make eco-handoff`` on the ECO layout (runs 39 and 40; on run 40's build after the release
run)::

    views PASS: 12 read-backs
    views compare slow PASS: 28 lane pins within 50 ps, 21 log outputs within 10 ps, 0 known differences
    views compare typical PASS: 28 lane pins within 50 ps, 21 log outputs within 10 ps, 0 known differences
    views compare fast PASS: 28 lane pins within 50 ps, 21 log outputs within 10 ps, 0 known differences

The worst differences are 3 ps at slow, 2 ps at typical and 1 ps at fast on the lane pins,
and 0 ps on the log window.

Not run
-------

- ``signoff run signoff/collagen.toml --release`` was not repeated for release 1.1's layout,
  which equals run 36's, where it passed; only the ECO configuration ran with the release
  bars.
- Release 1.1's hand-off views and reports were not rebuilt; release 1.2's replace them.
- The metal fill is not in sign-off's parasitics; ``make fill-timing`` measures it at slow
  only, as grounded metal.
- The bench cannot resolve the core cycle of a LOG_SITE_OFF write against a step at P3 from
  the ports: it checks that the switch lies within the write's window. The equivalence
  proofs against the patched RTL cover the gate-level change exactly.
- The scan reach is a one-capture model; the four new registers and their reset hold stay
  untested by scan.
