Release 1.0
===========

Release 1.0 is commit d4ce6d6 (tag ``v1.0``). Run 27 built it in a clean checkout with an
empty build folder: ``make signoff`` (the layout to GDS, the pad order, the whole sign-off run,
the own checks and their bad inputs), then ``signoff run signoff/collagen.toml --release`` on
that build, then ``make views views-compare`` and ``make reports``. The release run was
started once the layout was built and ran beside the sign-off run of ``make signoff``. The
layout equals run 26's, DEF for DEF, so the figures that run 26 recorded in runs/signoff.csv
are this layout's.

Verdicts
--------

The release run, with the release bars::

    PASS  drc          3 of 3 items passed, 1294 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1364 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS collagen: 31 passed; not applicable: frozen, levels, faults

The sign-off run of ``make signoff``, with the kit's extra DRC rules, and the own checks::

    PASS  drc          3 of 3 items passed, 4427 s
            note: not counted: 1295 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
    PASS  lvs          25 of 25 items passed, 1320 s
    PASS  mutants      2 of 2 items passed, 2167 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS collagen: 31 passed; not applicable: frozen, levels, faults
    OWN CHECKS AFTER SIGN-OFF
    sim-latency PASS: log in build/sim/latency.log
    check-floorplan PASS: floorplan PASS: utilization 53.3%, keep-outs, pads, macros, layers and scan as planned
    check-lane-spread PASS: ... worst spread 0.700 ns (rx1) ...; ... worst spread 0.275 ns (rx0), limit 0.8 ns
    check-output-skew PASS: ... worst skew -0.418 ns (site_fail[3] fall late) ...; ... -0.442 ns ..., window +/-1.0 ns
    check-clock-tree PASS: clock_tree slow PASS: func mode, insertion clk_core 2.72, clk_rx0 1.57, clk_rx1 1.85, clk_rx2 1.81, clk_seq 1.48 ns; ...
    check-signal-layers PASS: signal_layers PASS: 561585 shapes of 35571 routed signal nets on Metal1 to Metal5, 63 port pins above it on the pads
    check-tm2-spacing PASS: tm2_spacing PASS: no TopMetal2 line closer than 5 um beside a line wider than 5 um over more than 50 um
    check-latency PASS: ...; latency PASS: 10.71 core cycles at the pins at worst (slow), limit 12
    check-reset-xcheck PASS: reset_xcheck PASS: every control output known from the release of rst_n on
    check-scan-flush PASS: scan_chains PASS: 16 whole chains, all 6265 flops on them; scan_flush PASS: 16 chains, at least 512 bits through each, longest chain 392 flops, 16 functional inputs random
    signoff-checks PASS: sim-latency and 9 checks

Every one of the 24 deliberate bad inputs of the own checks, the pad order, the reports and
the views then failed with its own miss (``... fails on its deliberate bad input, as it
should``), and ``make signoff`` exited 0.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Release 1.0
   * - Verdict
     - SIGNOFF OPEN (routing's top layer)
     - SIGNOFF PASS
   * - Cells synthesized, routed
     - 22,626, 34,209
     - 23,447, 35,019
   * - Cell area (um2), utilization
     - 661,394, 52.9%
     - 675,661, 53.3%
   * - Wire length (um)
     - 3,413,300
     - 3,486,400
   * - Setup slack (ns), at the log outputs
     - 0 (a latch borrowing), 0.259
     - 0 (a latch borrowing), 0.271
   * - Hold slack (ns), worst corner
     - 0.033
     - 0.066
   * - clk_core insertion, skew at slow (ns)
     - 2.73 to 3.30, 0.565
     - 2.37 to 2.72, 0.348
   * - Lane spread at slow, fast (ns)
     - 0.728, 0.279
     - 0.700, 0.275
   * - Output skew at slow, fast (ns)
     - -0.418, -0.449
     - -0.418, -0.442
   * - Site-flag latency (core cycles)
     - 9.63 in the RTL
     - 10.71 at slow, 10.09 at fast, at the pins
   * - Power (mW), IR drop on VDD
     - 53.9, 0.947%
     - 54.1, 0.938%
   * - Mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (survivors 4 and 17 proven equivalent)
   * - DRC markers, LVS
     - 0, 25 of 25
     - 0, 25 of 25

Views
-----

``make views`` built the views into build/collagen/views/ in the release checkout, and each
was read back::

    views gds PASS: top cell collagen_chip, 57 layers, box equals the DEF die area 4002.000 x 1754.000 um
    views lef PASS: 109 masters read, collagen_chip with 67 pins, each of the 95 bond pads carries its port's TopMetal2 pin
    views netlist PASS: linked against the cell LEFs, 63 ports, 152315 instances of 75 masters
    views netlist_pg PASS: linked against the cell LEFs, 67 ports, 152315 instances of 75 masters
    views liberty slow_1p08V_125C PASS: collagen_chip read and linked with 63 pins, 103 arcs, setup and hold on every lane data pin, an arc on every output
    views liberty typ_1p20V_25C PASS: (the same)
    views liberty fast_1p32V_m40C PASS: (the same)
    views sdc func PASS: read on the final netlist without a warning, 7 clocks, worst slacks equal to the source SDC's
    views sdc shift PASS: read on the final netlist without a warning, 6 clocks, worst slacks equal to the source SDC's
    views spef slow_1p08V_125C PASS: every driver annotated but the 63 bond pad port nets
    views spef typ_1p20V_25C PASS: (the same)
    views spef fast_1p32V_m40C PASS: (the same)
    views PASS: 12 read-backs

The slow model against flat timing of the routed chip with the sign-off parasitics
(``make views-compare``), slack in ps and model minus flat::

    LANE rx0 AT THE PINS (slow corner, func constraints, slack in ps)
    pin            setup_flat    model     diff hold_flat    model     diff
    rx0_data[0]        3604     3754      150     2220     2577      357
    rx0_data[1]           0     -120     -120     3306     3460      154
    rx0_data[3]           0     -207     -207     3209     3357      148
    rx0_data[7]        3620     3769      149     3199     3347      148

    LOG PORT WINDOW (arrival minus clk_out, ps)
    pin            early_flat  model     diff late_flat    model     diff
    site_fail[3]        -63      -68       -4      -70      -70       -0
    log_data[10]         -6      -11       -4       -7       -7       -0
    log_data[0]          36       32       -4       40       40       -0
    views compare PASS: rx0 lane compared on 8 pins, largest slack difference 357 ps (rx0_data[0] hold), log port window compared on 21 pins, largest difference 4 ps (log_data[10] early) within 10 ps

The model reads about 150 ps better than flat timing on the lane pins because it holds no
derate; rx0_data[0] differs more because its shortest path runs through the scan tap's hold
buffers. rx0_data[1] to [3] feed a scan lockup latch, which flat timing lets borrow and the
model turns into a plain setup check. On the log port the model's arcs hold the late delays,
so its early window is 4 ps short.

Reports
-------

``make reports`` wrote seven reports into build/collagen/reports/ in the release checkout,
from the final netlist, the func SDC and sign-off's parasitics, one timer session a corner.
Skew, spread and insertion are the layout's own delays without the SDC's derates, as the own
checks take them; the ``log_hold`` slacks keep the derates. The worst lines and the summaries::

    lane_skew_slow.rpt
    rx0: spread 0.680 ns, data minus clock -1.182 (rx0_data[7] rise) to -0.502 (rx0_data[1] fall)
    rx1: spread 0.700 ns, data minus clock -1.467 (rx1_data[7] rise) to -0.767 (rx1_data[1] fall)
    rx2: spread 0.694 ns, data minus clock -1.424 (rx2_data[6] rise) to -0.729 (rx2_data[1] fall)
    seq: spread 0.610 ns, data minus clock -1.036 (seq_data[3] rise) to -0.426 (seq_data[0] fall)
    lane_skew slow PASS: worst spread 0.700 ns (rx1), limit 0.8 ns

    lane_skew_fast.rpt
    lane_skew fast PASS: worst spread 0.275 ns (rx0), limit 0.8 ns

    output_skew_slow.rpt
    clk_out at its pin: 6.553 ns late, 6.364 ns early after the clk_div edge at u_core.u_out_stage.u_div_mux.u_cell/X
    site_fail[3]  -0.418 ns (fall late)
    log_data[10]  -0.357 ns (fall late)
    log_hold setup slack +0.407 ns at u_core.u_out_stage.log_data[12]$_DFFE_PN0P_/D
    log_hold hold slack +5.718 ns at u_core.u_out_stage.taken_toggle$_DFFE_PN0P_/D
    output_skew slow PASS: worst skew -0.418 ns (site_fail[3] fall late), window +/-1.0 ns; log_hold setup slack +0.407, log_hold hold slack +5.718

    output_skew_fast.rpt
    site_fail[3]  -0.442 ns (fall late)
    log_data[10]  -0.428 ns (fall late)
    output_skew fast PASS: worst skew -0.442 ns (site_fail[3] fall late), window +/-1.0 ns; log_hold setup slack +5.263, log_hold hold slack +2.445

    clock_tree_slow.rpt
    clk_core  insertion 2.369 to 2.717 ns, skew 0.348 ns (limits 3.5 and 0.6)
    clk_rx0   insertion 0.875 to 1.566 ns, skew 0.124 ns (limits 3.5 and 0.5)
    clk_rx1   insertion 1.101 to 1.850 ns, skew 0.123 ns (limits 3.5 and 0.5)
    clk_rx2   insertion 1.160 to 1.808 ns, skew 0.092 ns (limits 3.5 and 0.5)
    clock_tree slow PASS: insertion/skew clk_core 2.72/0.35, clk_rx0 1.57/0.12, clk_rx1 1.85/0.12, clk_rx2 1.81/0.09, clk_seq 1.48/0.17, clk_div 1.86/0.46 ns

    clock_tree_fast.rpt
    clock_tree fast PASS: insertion/skew clk_core 1.17/0.17, clk_rx0 0.67/0.06, clk_rx1 0.74/0.08, clk_rx2 0.76/0.04, clk_seq 0.62/0.08, clk_div 0.77/0.22 ns

    latency.rpt
    bench: 9.63 core cycles from lane capture to site flag at zero alignment, with no delay in the chip
    latency slow PASS: 10.71 core cycles at the pins (RTL 9.63 + 1.08, 9.369 ns)
    latency fast PASS: 10.09 core cycles at the pins (RTL 9.63 + 0.46, 4.024 ns)
    latency PASS: 10.71 core cycles at the pins at worst (slow), limit 12

The reports ran while the sign-off run of ``make signoff`` was still in its DRC, after the
bench's latency run (``make sim-latency reports``), since the reports' rule at this commit
expects the latency log that ``make signoff`` writes at its end. The rule now runs the latency
simulation itself where the log is missing.

Not run
-------

- The release run leaves out the kit's extra DRC rules for a design of this size; the sign-off
  run of ``make signoff`` ran them on the same GDS.
- No ``[[fault]]`` of the project's own is listed, so sign-off's faults check had nothing to
  plant. The own checks' bad inputs ran in ``make signoff``.
- Reports cover func mode at slow and fast only; the typical corner is not reported.
- The Liberty models were compared with flat timing at slow only.
