Release 1.1
===========

Release 1.1 is commit 5de6951 (tag ``v1.1``). It keeps release 1.0's function, pins, outline
and targets, and adds spare-cell islands and decap cells to the base layers. Run 34 built it
in a clean checkout with an empty build folder: ``make signoff`` alone (the layout to GDS, the
pad order, the whole sign-off run, the own checks and every bad input), then
``signoff run signoff/collagen.toml --release`` on that build, started once the layout was
built, then ``make views views-compare`` and ``make reports``. The layout equals run 33's, DEF
and netlist alike, so the figures that run 33 recorded in runs/signoff.csv are this layout's.

Run 36 is the second clean checkout of the release. The first, run 34 on commit 54c6243,
rebuilt the same layout and its sign-off runs passed as below, but ``make reports`` and the
reports' bad input failed: the skew reports' own annotation test counted the 608 spare-cell
outputs, which stand on no net, as drivers without parasitics, as the own checks and the
views' read-back had before their fix. Commit 5de6951 changes that report script alone, and
run 36 repeated every step on it.

Verdicts
--------

The release run, with the release bars::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          25 of 25 items passed, 1629 s
    PASS  drc          3 of 3 items passed, 1704 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 1295 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
    PASS  mutants      2 of 2 items passed, 1829 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS collagen: 31 passed; not applicable: frozen, levels, faults

The sign-off run of ``make signoff``, with the kit's extra DRC rules, and the own checks::

    PASS  lvs          25 of 25 items passed, 1190 s
    PASS  mutants      2 of 2 items passed, 1319 s
    PASS  drc          3 of 3 items passed, 3835 s
            note: not counted: 1295 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS collagen: 31 passed; not applicable: frozen, levels, faults
    OWN CHECKS AFTER SIGN-OFF
    sim-latency PASS: log in build/sim/latency.log
    check-floorplan PASS: floorplan PASS: utilization 53.6%, keep-outs, pads, macros, layers and scan as planned
    check-lane-spread PASS: lane_spread slow PASS: worst spread 0.739 ns (rx2), limit 0.8 ns; lane_spread fast PASS: worst spread 0.271 ns (rx2), limit 0.8 ns
    check-output-skew PASS: output_skew slow PASS: worst skew -0.410 ns (site_fail[3] fall late), window +/-1.0 ns; output_skew fast PASS: worst skew -0.439 ns (site_fail[3] fall late), window +/-1.0 ns
    check-clock-tree PASS: clock_tree slow PASS: func mode, insertion clk_core 2.80, clk_rx0 1.63, clk_rx1 1.57, clk_rx2 1.59, clk_seq 1.51 ns; clock_tree fast PASS: func mode, insertion clk_core 1.19,...
    check-signal-layers PASS: signal_layers PASS: 563314 shapes of 35667 routed signal nets on Metal1 to Metal5, 63 port pins above it on the pads
    check-tm2-spacing PASS: tm2_spacing PASS: no TopMetal2 line closer than 5 um beside a line wider than 5 um over more than 50 um
    check-latency PASS: latency_pins slow PASS: 9.295 ns added at the pins (entry -0.411 ns on rx2, exit 9.706 ns at site_fail[1]); latency_pins fast PASS: 3.978 ns added at the pins (entry -0.186 ns o...
    check-reset-xcheck PASS: reset_xcheck PASS: every control output known from the release of rst_n on
    check-scan-flush PASS: scan_chains PASS: 16 whole chains, all 6265 flops on them; scan_flush PASS: 16 chains, at least 512 bits through each, longest chain 392 flops, 16 functional inputs random
    check-lockups PASS: lockup_fanout PASS: 38 lockup latches drive only the scan data pins of 38 scan flip-flops, whose SCE is 0 in func
    check-spares PASS: spares PASS: 38 islands, 684 cells (1.92% of 35648 placed standard cells), every site within 246.9 um of an island
    check-fill-timing PASS: fill_timing PASS: +49.2 pF of fill capacitance at slow (+8.3%), worst setup 0.265 ns, worst hold 0.184 ns, clk_core skew 0.423 ns, spread 0.751 ns, window -0.435 ns
    signoff-checks PASS: sim-latency and 12 checks

Every deliberate bad input of the own checks, the pad order, the reports, the clock-group
report, the lockup check, the fill check, the spare check and the views then failed with its
own miss (32 lines ``... fails on its deliberate bad input, as it should``, and
``views-fault PASS: 9 bad inputs, each failed with its own miss``), and ``make signoff``
exited 0.

Main figures
------------

Slow corner unless named. Skew, insertion, spread and the output window are the own checks'
figures, timed without the derates; slacks are sign-off's, with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 27)
     - Release 1.1 (run 36)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Cells synthesized, routed
     - 23,447, 35,019
     - 23,447, 35,648 (684 spare and tie cells among them)
   * - Spare cells
     - none
     - 38 islands, 532 spare and 152 tie cells, every row site within 246.9 um
   * - Decap cells, capacitance between VDD and VSS
     - none
     - 108,267 (100,233 ``decap_8``, 8,034 ``decap_4``), 3.70 nF
   * - Cell area (um2), utilization
     - 675,661, 53.3%
     - 682,906, 53.6%
   * - Wire length (um)
     - 3,486,400
     - 3,482,200
   * - Setup slack, func: clk_core, clk_out (log outputs), clk_div
     - 0.679, 0.271, 3.505 (the headline 0, a lane pin into a lockup latch)
     - 0.432, 0.262, 3.553
   * - Setup slack, shift
     - 0 (a latch borrowing)
     - 0 (a latch borrowing, 13 ns and more past it)
   * - Hold slack, worst corner
     - 0.066 (fast)
     - 0.060 (fast)
   * - clk_core insertion, skew
     - 2.37 to 2.72, 0.348 (0.168 at fast)
     - 2.38 to 2.80, 0.424 (0.148 at fast)
   * - Lane spread, slow and fast
     - 0.700 (rx1), 0.275
     - 0.739 (rx2), 0.271
   * - Output window, slow and fast
     - -0.418, -0.442
     - -0.410, -0.439
   * - Site-flag latency at the pins (core cycles)
     - 10.71 at slow, 10.09 at fast
     - 10.70 at slow, 10.09 at fast
   * - Power, IR drop on VDD
     - 54.1 mW, 0.938%
     - 53.8 mW, 1.020%
   * - Mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (survivors 4 and 17 proven equivalent)
   * - DRC markers, LVS
     - 0, 25 of 25
     - 0, 25 of 25

The charge that the clocks and registers switch in one core cycle at typical is 236 pC
(11.90 and 20.68 mW in the power run, times 8.696 ns, over 1.2 V), which is 197 pF of
switched capacitance. The decap cells hold 18.8 times that. Their capacitance is from a
small-signal simulation of each cell at typical (runs/decap_clock_cells.rst).

Worst slack of each clock group
-------------------------------

``make report-groups`` (part of ``make reports``), func mode, sign-off's parasitics and
derates, in ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - clk_core
     - 0.432 / 2.530 / 3.148
     - 0.141 / 0.094 / 0.060
   * - clk_rx0
     - 2.931 / 3.564 / 3.503
     - 0.420 / 0.239 / 0.141
   * - clk_rx1
     - 2.811 / 3.449 / 3.437
     - 0.389 / 0.223 / 0.132
   * - clk_rx2
     - 2.567 / 3.391 / 3.412
     - 0.416 / 0.238 / 0.120
   * - clk_seq
     - 2.945 / 3.435 / 3.426
     - 0.423 / 0.243 / 0.143
   * - clk_div
     - 3.553 / 4.677 / 4.373
     - 0.430 / 0.258 / 0.144
   * - clk_out (log outputs)
     - 0.262 / 0.306 / 0.330
     - 0.703 / 0.754 / 0.787
   * - crossings (set_max_delay)
     - 5.066 / 6.463 / 7.223
     - cut / cut / cut
   * - recovery and removal
     - 1.661 / 3.153 / 3.682
     - 0.674 / 0.404 / 0.245

In shift the worst setup is 0 at every corner, on the first lockup latch of a chain, which
the lane pins (the chains' scan inputs) reach after the hold cells and which then borrows.
Past the latches the worst shift path keeps 13.085 ns at slow (into ``log_data[1]``).

Metal fill
----------

``make fill-timing`` ran among the own checks: the fill read back from the GDS, added as a
grounded net and extracted at slow with sign-off's rules, against sign-off's own
parasitics. Grounded fill is the upper bound; the real fill floats::

    net capacitance at slow: 592.82 pF with sign-off's extraction, 642.05 pF with the fill, +49.23 pF (+8.3%)
    clock nets: 2049 nets, 32.55 pF, +3.49 pF (+10.7%)

    figure at slow (ns)           sign-off with fill   change
    setup clk_core                   0.432     0.380   -0.052
    setup clk_rx2                    2.567     2.247   -0.319
    setup clk_div                    3.553     3.442   -0.111
    setup clk_out                    0.262     0.265   +0.002
    hold clk_core                    0.141     0.184   +0.044
    hold clk_div                     0.429     0.307   -0.122
    hold clk_out                     0.703     0.684   -0.019
    clk_core skew (rising)           0.424     0.423   -0.001
    clk_core insertion               2.803     2.877   +0.074
    rx2 spread                       0.739     0.751   +0.012
    output window, worst skew       -0.410    -0.435   -0.025

    100 worst setup endpoints: 91 in both, slack lost 0.027 ns on average, at most 0.292 ns

Every limit holds with the fill in the parasitics. The lane spread comes closest (0.751 ns
against 0.8 ns).

Views
-----

``make views`` built the views into build/collagen/views/ in the release checkout, and each
was read back. Each corner now has a late and an early Liberty model::

    views gds PASS: top cell collagen_chip, 57 layers, box equals the DEF die area 4002.000 x 1754.000 um
    views lef PASS: 109 masters read, collagen_chip with 67 pins, each of the 95 bond pads carries its port's TopMetal2 pin
    views netlist PASS: linked against the cell LEFs, 63 ports, 162565 instances of 76 masters
    views netlist_pg PASS: linked against the cell LEFs, 67 ports, 162565 instances of 76 masters
    views liberty slow_1p08V_125C PASS: collagen_chip read late and early and linked with 63 pins, 103 arcs, setup and hold on every lane data pin, an arc on every output
    views liberty typ_1p20V_25C PASS: (the same)
    views liberty fast_1p32V_m40C PASS: (the same)
    views sdc func PASS: read on the final netlist without a warning, 7 clocks, worst slacks equal to the source SDC's
    views sdc shift PASS: read on the final netlist without a warning, 6 clocks, worst slacks equal to the source SDC's
    views spef slow_1p08V_125C PASS: every driver annotated but the 63 bond pad port nets
    views spef typ_1p20V_25C PASS: (the same)
    views spef fast_1p32V_m40C PASS: (the same)
    views PASS: 12 read-backs

``make views-compare`` timed the models against flat timing of the routed chip at slow and
at fast, on every lane data pin (setup and hold against its lane clock) and on the window of
every log output against ``clk_out``. Worst difference per pin group, model minus flat::

    WORST DIFFERENCE PER GROUP (corner slow, ps)      WORST DIFFERENCE PER GROUP (corner fast, ps)
    rx0_data        3  rx0_data[0] hold               rx0_data        1  rx0_data[0] hold
    rx1_data        3  rx1_data[2] hold               rx1_data        1  rx1_data[3] hold
    rx2_data        3  rx2_data[3] hold               rx2_data        1  rx2_data[3] hold
    seq_data        3  seq_data[3] hold               seq_data        1  seq_data[2] hold
    log_valid      -0  log_valid late                 log_valid       0  log_valid late
    site_fail      -0  site_fail[2] late              site_fail       0  site_fail[1] early
    log_data       -0  log_data[8] late               log_data        0  log_data[14] late
    views compare slow PASS: 28 lane pins within 50 ps, 21 log outputs within 10 ps, 0 known differences
    views compare fast PASS: 28 lane pins within 50 ps, 21 log outputs within 10 ps, 0 known differences

In release 1.0 the model read the lane pins about 150 ps better than flat timing (no
derates), showed a false setup miss of up to 207 ps on ``rx0_data[1]`` to ``[3]`` (the
lockup latch path, now false in func), and its early log window was 4 ps short (late arcs
only). The models now hold the derates and both kinds of arc. The common clock path of
``clk_out`` and the log outputs, and a check on ``log_hold``, stay outside the models and are
given as margins in the integration notes. The 9 bad inputs of ``views-fault``, a shifted
early model among them, each failed with its own miss in ``make signoff``.

Reports
-------

``make reports`` wrote thirteen reports into build/collagen/reports/ in the release checkout:
lane capture, output skew with ``log_hold`` and clock trees at slow and fast, the pin-level
latency, and the clock groups in func and shift at three corners. The summaries::

    lane_skew slow PASS: worst spread 0.739 ns (rx2), limit 0.8 ns
    output_skew slow PASS: worst skew -0.410 ns (site_fail[3] fall late), window +/-1.0 ns; log_hold setup slack +0.281, log_hold hold slack +5.855
    clock_tree slow PASS: insertion/skew clk_core 2.80/0.42, clk_rx0 1.63/0.16, clk_rx1 1.57/0.08, clk_rx2 1.59/0.07, clk_seq 1.51/0.16, clk_div 1.98/0.62 ns
    lane_skew fast PASS: worst spread 0.271 ns (rx2), limit 0.8 ns
    output_skew fast PASS: worst skew -0.439 ns (site_fail[3] fall late), window +/-1.0 ns; log_hold setup slack +5.247, log_hold hold slack +2.492
    clock_tree fast PASS: insertion/skew clk_core 1.19/0.15, clk_rx0 0.68/0.07, clk_rx1 0.66/0.06, clk_rx2 0.65/0.05, clk_seq 0.63/0.06, clk_div 0.80/0.28 ns
    latency slow PASS: 10.70 core cycles at the pins (RTL 9.63 + 1.07, 9.295 ns)
    latency fast PASS: 10.09 core cycles at the pins (RTL 9.63 + 0.46, 3.978 ns)
    groups shift slow PASS: clk_core setup 0.000, clk_core hold 0.141
    reports PASS: 13 reports in build/collagen/reports

The clk_div figure of the clock-tree report is the spread over all its sinks, the log
outputs' beat registers and the ``log_hold`` registers on the balanced leaves. It rose from
0.46 to 0.62 ns at slow (0.22 to 0.28 ns at fast). The specification sets no skew limit on
clk_div; the output window that its beat registers drive holds with 0.59 ns to spare, and
every clk_div path meets setup and hold (the group table above). The cause was not traced.

Not run
-------

- The release run leaves out the kit's extra DRC rules at this size; the sign-off run of
  ``make signoff`` ran them.
- No [[fault]] entries are listed, so sign-off's faults check had nothing to plant.
- The metal fill was extracted at the slow corner only (``make fill-timing``), as grounded
  metal.
- The typical Liberty models were read back but not compared with flat timing.
- Timing, LVS and the own checks were not run on the ECO trial's copy (run 35).
