Release 2.0
===========

Release 2.0 is commit 8d42966 (tag ``v2.0``), the deep-log part: release 1.2's function with
the log doubled to 4,096 records in eight RM_IHPSG13_1P_1024x64 macros, LOG_LEVEL[12:0] and ID
version 3 (0x46434D03), on a 4,002 x 2,306 um die. Run 45 built it in a clean checkout of
8d42966 with an empty build folder: ``make signoff`` alone built release 1.1's layout, release
1.2's metal ECO on it and the deep-log part's layout from its own sources, and ran the three
configurations' sign-off side by side, each with every own check and its bad inputs, and for
the deep-log part its proofs, the burst IR and the scan reach.

Rebuilt layouts
---------------

Release 1.1's synthesized netlist, final DEF and final netlist, and release 1.2's final DEF
and netlist, are byte for byte equal to run 40's (``cmp``). The deep-log part's final DEF and
netlist equal run 44's from the main build, so the layout is reproducible from the commit.

Verdicts
--------

Release 1.1 and release 1.2, run 45, with the kit's extra DRC rules::

    PASS  drc          3 of 3 items passed, 5858 s
    SIGNOFF PASS collagen: 31 passed; not applicable: frozen, levels, faults

    PASS  drc          3 of 3 items passed, 5702 s
    SIGNOFF PASS collagen_eco: 32 passed; not applicable: levels, faults

The deep-log part's sign-off run in run 45 did not finish. A ``signoff run --release`` of the
same configuration had been started beside the three runs on the same machine, and the
kernel's out-of-memory killer ended both of them (exit 137) after the deep-log run had passed
30 checks::

    PASS  slack        36 of 36 items passed, 979 s
    PASS  routing      5 of 5 items passed, 1556 s
    PASS  lvs          25 of 25 items passed, 1865 s
    PASS  clocks       25 of 25 items passed, 1914 s
    PASS  sdc          26 of 26 items passed, 1914 s
    Killed

Its own checks and proofs then ran on the layout and the parasitics that the run had written,
as ``make signoff`` runs them after a failed sign-off run::

    OWN CHECKS AFTER SIGN-OFF                      (deep-log part)
    check-floorplan PASS: utilization 53.0%, keep-outs, pads, macros, layers and scan as planned
    check-lane-spread PASS: slow 0.707 ns (rx1), fast 0.265 ns (rx1), limit 0.8 ns
    check-output-skew PASS: slow -0.417 ns (site_fail[1] fall late), fast -0.445 ns, window +/-1.0 ns
    check-clock-tree PASS: insertion clk_core 3.03, clk_rx0 1.58, clk_rx1 1.60, clk_rx2 1.54, clk_seq 1.47 ns (slow)
    check-latency PASS: 10.75 core cycles at the pins at worst (slow), limit 12
    check-scan-flush PASS: 16 whole chains, all 6427 flops on them, longest chain 402 flops
    check-spares PASS: 47 islands, 846 cells, every site within 245.4 um of an island
    check-fill-timing PASS: slow +57.4 pF (+9.2%), setup 0.275 ns, hold 0.289 ns; fast setup 0.332 ns, hold 0.090 ns
    signoff-checks PASS: sim-latency and 12 checks
    ir_burst PASS: VDD 1.903 %, VSS 2.614 % in the burst, 170.2 mW in the core of which 30.4 mW in the macros, limit 3 %
    scan_reach PASS: 1931 of 1982 faults detected (97.4%) with u_core.u_csr.log_site_off masked
    make deep-formal, site-off-formal: every proof passes, every bad input ends in a counterexample

In the deep-log part's share of the make log, 49 bad inputs failed as they should (the own
checks', the burst IR's two, the scan reach's one and the six of the proofs), the views' 11
bad views each failed with its own miss, and none passed.

Run 46 is a whole sign-off run of the deep-log configuration on run 45's build, started when
run 45's had been killed, with two jobs to stay clear of the memory limit. When this record
was written it had passed lock, rebuilt, design, size, structure, equiv, placement, LVS (25
of 25), grid (11 of 11) and antenna, and was running the kit's DRC decks; its verdict is not
recorded here. Run 43, on the freeze layout whose cells differ only in the spare islands' rows
and the routing that follows, passed DRC with the kit's extra rules (0 markers outside the
kit's pad cells) and every other check but one hold path.

Exit status: ``make signoff`` of run 45 ended with status 2 after 131 minutes, from the
deep-log part's killed sign-off run alone. Every own check of the three layouts passed, and
134 bad inputs failed as they should, none passing.

Outline
-------

The derivative's RTL placed on a first-estimate outline with 664,718 um2 of standard cells,
which is the freeze's figure (runs/deep_layout.rst, run 43). With the macros:

* core height (8 x 784.48 x 336.46 + 664,718) / 0.53 / 3,291.36 = 1,591.5 um, 1,595.16 um on
  422 rows
* die 4,002 x (1,595.16 + 2 x 355.32) = 4,002 x 2,306 um, 9,228,612 um2 (release 1.2:
  7,019,508 um2), sign-off's goal ``die_area_um2``
* utilization at placement 53.0%

Figures against release 1.2
---------------------------

Worst slack by clock group in func mode (ns, ``make report-groups``, run 45 against run 40):

.. list-table::
   :header-rows: 1

   * - Group
     - slow 2.0
     - slow 1.2
     - typical 2.0
     - typical 1.2
     - fast 2.0
     - fast 1.2
   * - clk_core setup
     - 1.134
     - 0.432
     - 2.778
     - 2.530
     - 3.296
     - 3.148
   * - clk_core hold
     - 0.293
     - 0.140
     - 0.179
     - 0.094
     - 0.090
     - 0.060
   * - clk_div setup, hold
     - 3.335, 0.500
     - 3.553, 0.431
     - 4.627, 0.294
     - 4.685, 0.259
     - 4.411, 0.175
     - 4.378, 0.145
   * - clk_out setup, hold (log outputs)
     - 0.276, 0.699
     - 0.262, 0.703
     - 0.310, 0.751
     - 0.306, 0.754
     - 0.332, 0.783
     - 0.330, 0.787
   * - lane clocks setup, worst
     - 2.821 (rx2)
     - 2.567 (rx2)
     - 3.435 (rx1)
     - 3.391 (rx2)
     - 3.433 (seq)
     - 3.412 (rx2)
   * - lane clocks hold, worst
     - 0.365 (rx0)
     - 0.389 (rx1)
     - 0.208 (rx0)
     - 0.223 (rx1)
     - 0.123 (rx0)
     - 0.120 (rx2)
   * - asynchronous setup, hold
     - 1.571, 0.957
     - 1.660, 0.658
     - 3.787, 0.563
     - 3.153, 0.395
     - 4.079, 0.350
     - 3.682, 0.239

The bank read no longer sets clk_core's worst setup (0.432 ns in release 1.2, now 1.134 ns on
``lane_slipped``). Shift mode: setup 0 ns on lockup latches that borrow, hold 0.280, 0.174 and
0.090 ns at slow, typical and fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 45)
     - Release 1.2 (run 40)
   * - clk_core insertion and skew at slow, macro clock pins counted
     - 2.62 to 3.03 ns, 0.415 ns
     - 2.38 to 2.80 ns, 0.424 ns
   * - clk_core insertion and skew at fast
     - 1.12 to 1.29 ns, 0.176 ns
     - 1.04 to 1.19 ns, 0.148 ns
   * - clk_div insertion and sink spread at slow, fast
     - 1.79 ns, 0.09 ns; 0.78 ns, 0.05 ns
     - 1.99 ns, 0.62 ns (slow)
   * - lane spread, worst, slow and fast
     - 0.707 ns (rx1), 0.265 ns
     - 0.739 ns (rx2), 0.271 ns
   * - output window, worst, slow and fast
     - -0.417 ns, -0.445 ns
     - -0.410 ns, -0.439 ns
   * - ``log_hold`` round trip, setup slack at slow
     - 0.230 ns
     - 0.281 ns
   * - site-flag latency at the pins, slow and fast
     - 10.75, 10.14 core cycles
     - 10.70, 10.09 core cycles
   * - power at typical, workload (macros)
     - 54.22 mW (0.33 mW)
     - 53.55 mW (0.32 mW)
   * - static IR drop, workload (sign-off, run 43)
     - passes
     - 1.021% on VDD
   * - static IR drop, all-fail burst (``make check-ir-burst``)
     - VDD 1.903%, VSS 2.614%
     - VDD 1.618%, VSS 1.950% (measured on run 40's layout)
   * - utilization at placement, die area
     - 53.0%, 9,228,612 um2
     - 53.6%, 7,019,508 um2
   * - standard cells placed, synthesized
     - 36,389, 24,883
     - 35,648, 23,470

Cells by class on the final layout (``make cell-classes``): logic 17,195, registers and
lockups 6,474, clock tree 1,984, repair 8,186 (1,058 of them hold), spares and ties 2,550
(658 spare cells and 188 spare ties in 47 islands), pads and corners 99, bond pads 95, pad
ring fill 83, SRAM macros 8, decap 177,968 and fill 18,942.

Views
-----

``make deep-handoff`` on run 45's build built the hand-off views into
build/collagen_deep/views/ from the final layout and the parasitics of run 45's sign-off run,
and every read-back passed (12). The models matched flat timing at slow, typical and fast:
28 lane pins within 50 ps and 21 log outputs within 10 ps, no known difference. The reports
(13), the pad order (95 pads and 4 corners on their sides, lanes in the board's order) and the
cell classes passed.

Not run
-------

* ``signoff run signoff/collagen_deep.toml --release`` was ended by the out-of-memory killer
  (above) and was not run again.
* No whole sign-off run of the deep-log release layout has ended: run 45's was killed and run
  46 was still running its DRC when this record was written, so the deep-log part is not yet
  signed off.
* The metal fill is outside the parasitics that sign-off reads; ``make fill-timing`` measures
  it at slow and fast.
