Release 3.0
===========

Release 3.0 is the 125 MHz grade of the deep-log part: ID version 4 (0x46434D04), register
LOG_PORT at 0x07 with the drain port setting LOG_SKID, and a layout on release 2.0's outline
with one more VDD and VSS pair at the north end of the east and west rows. Its runs so far are
recorded here and in `the grade's layout record <fast_layout.rst>`_ (runs 50 to 52). It is not
signed off: the first whole sign-off run failed on the lane pins' crossing in the fast mode
(run 53), and the second on the power check's mode (run 54), both errors of the configuration.

Function, runs on the patched copy
----------------------------------

``make fast-sim`` runs the twelve bench runs at 8.0 ns with setting 1 applied after every reset
by the interface's order, and ``make fast-sim-115`` the same twelve at 8.696 ns with setting 0
and release 2.0's receiver. All 24 end BENCH PASS. The hold run continues with the skid test
and the latency run with the setting test (``+then``), since the bench has at most twelve runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8.0 ns, setting 1
     - 8.696 ns, setting 0
   * - drain, core cycles per record (workload; full log in the skid test)
     - 16.000; 16.000
     - 16.000
   * - vector cycles per record
     - 1.000
     - 1.000
   * - site-flag latency in the RTL, core cycles (bench's worst sampled phase)
     - 9.49 to 9.83 (two bench versions)
     - 9.67
   * - steps kept with ``log_hold`` high from an empty log
     - 4,098, the 4,099th lost
     - 4,098

``make fast-bench-faults`` runs three bad copies of out_stage and one run left at setting 0 at
8.0 ns. Each fails with its message::

    BENCH FAIL at 46163362 ps: held beat changed from 0cd4 to 0000 (valid 1)
    BENCH FAIL at 557909568 ps: SPI read of register 07 gave 00000000, expected (value/care) 00000002/ffffffff
    BENCH FAIL at 36521397 ps: log_valid rose at 36521397 ps while LOG_PORT[1] was 0 (clk_core 8000 ps)

The sign-off command's mutant run on the grade's first bench (``make ci-fast-function`` on
c4b2fba) passed with four survivors among the 50 drawn. Survivors 4 and 18 are the two that
release 1.1's proofs show equivalent (``make formal``). Survivor 15 removed the reset of
``port_skid``: no run read LOG_PORT after a reset before applying setting 1 again, so a setting
in use that ``rst_n`` did not clear went unseen. The bench now reads LOG_PORT after every reset
before it raises ``log_hold``, and CI's mutant run on 46bfce5 kills mutant 15. Survivor 29 holds lane 2's depth term at 0 in the step's ready condition of
lane_step, which the grade does not change. With it, a step waits one core cycle when lane 2 is
the only deep lane and another lane runs empty, and the drop still happens in the same cycle.
No run shows that delay at the pins, and no proof of equivalence has been made, so it is an open
survivor.

Proofs
------

``make fast-formal`` passes ``skid_equiv`` (setting 0 against release 2.0's out_stage, PDR),
``skid_no_loss`` (LOG_SKID free, a receiver that follows the order, PDR) and ``skid_case``
(the case constant, one step from any state), with covers. ``make fast-formal-faults`` ends four
bad RTL copies and a receiver that switches early in counterexamples, at steps 0 to 18. A copy
that takes the setting on one held edge alone passes ``skid_no_loss``: under the stated order
nothing is lost either way, and the second edge only makes both rules hold the port at the
switch.

Whole sign-off runs, runs 53 and 54
-----------------------------------

Run 53 was stopped after eight minutes, when ``crossings`` failed: the configuration listed
the lane pins' crossing into the first lockup latches for func only, and the fast mode found
them unlisted::

    FAIL  crossings    9 of 10 items passed, 199 s
            fail unlisted/fast: 8 crossings with no [[crossing]] entry: rx0_data[3] (asynchronous) to scan_lockup_3_0 (clk_rx0), ...

The entry now names both functional modes (``--only crossings``: 10 of 10).

Run 54 is the whole run with that entry, on run 52's layout, alone on the machine but for CI and
the own checks of run 55 (``signoff run signoff/collagen_fast.toml -j 5``, 127 minutes). It
ended SIGNOFF FAIL on three checks, and every other check passed::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 422 s
    PASS  placement    3 of 3 items passed, 521 s
    PASS  crossings    10 of 10 items passed, 647 s
    PASS  grid         11 of 11 items passed, 852 s
    PASS  routing      5 of 5 items passed, 2299 s
    PASS  coverage     3 of 3 items passed, 2305 s
    PASS  antenna      1 of 1 items passed, 3248 s
    PASS  lvs          25 of 25 items passed, 3799 s
    PASS  macros       13 of 13 items passed, 4393 s
    PASS  bench        19 of 19 items passed, 4918 s
    PASS  parasitics   3 of 3 items passed, 4925 s
    PASS  electrical   28 of 28 items passed, 4926 s
    PASS  slack        57 of 57 items passed, 4929 s
    PASS  corners      15 of 15 items passed, 4929 s
    PASS  rtl          6 of 6 items passed, 5090 s
    PASS  clocks       45 of 45 items passed, 5178 s
    PASS  constrained  26 of 26 items passed, 5179 s
    PASS  sdc          36 of 36 items passed, 5179 s
    PASS  exceptions   3 of 3 items passed, 5179 s
    FAIL  power        6 of 7 items passed, 5301 s
    PASS  gatesim      24 of 24 items passed, 5501 s
    PASS  mutants      2 of 2 items passed, 5835 s
    PASS  drc          3 of 3 items passed, 7633 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF FAIL collagen_fast (not signed off): 28 passed; failed: power, ir, record; not applicable: frozen, levels, faults

The power check compares the workload's clock periods with the first functional mode's, and
the workload runs at the grade's 8.0 ns while func signs off at 8.696 ns::

    fail period/clk_core | the workload test=workload runs clk_core at 8 ns, and the mode func signs it off at 8.696 ns; pass the bench that period in power.workload

``ir`` needs that power and ended in an error, and ``record`` finds no row for the grade in
runs/signoff.csv, which only a passing run with ``--record`` writes. The configuration now
judges power in the fast mode (``[power] mode = "fast"``). Run 56 (``--only power``) then passed
with 58.456 mW on the workload at typical, and run 57 (``--only power,ir``) passed both::

    PASS  power        7 of 7 items passed, 579 s
    PASS  ir           2 of 2 items passed, 1429 s
        pass drop/VDD 1.0101 % (at most 3), 12.1 mV at _25046_ (2479.57, 480.391)
        pass drop/VSS 0.9745 % (at most 3), 11.7 mV at clkbuf_20_6__f__00550_ (2441.16, 475.903)

No whole run with the fix has been made, so the grade is not signed off.

.. list-table::
   :header-rows: 1

   * - Figure, run 54
     - func
     - fast
     - shift
   * - register setup, slow / typical / fast
     - +1.575 / +2.973 / +3.396 ns
     - +0.900 / +2.646 / +3.069 ns
     - 0 (latches that borrow)
   * - worst setup with the output window, slow / typical / fast
     - +0.281 / +0.316 / +0.338 ns
     - +0.323 / +0.358 / +0.380 ns
     - 0
   * - worst hold, slow / typical / fast
     - +0.098 / +0.038 / +0.006 ns
     - +0.098 / +0.038 / +0.006 ns
     - +0.098 / +0.087 / +0.034 ns

Other figures: 24,991 synthesized cells (23,108 logic, 6,430 registers), 35,840 placed cells,
694,460 um2 of cells, 53.4% utilization, 3.63 m of wire, 0 router markers, DRC of the kit's
863 rules with density, 0 markers (1,377 ``Pad.fR`` inside the pad cells not counted), LVS 25
of 25 items, clock slew 111 ps, 513 crossings, every crossing bounded at 8.0 ns. The run's
process tree peaked at 24.9 GiB (25,522 MiB) in its DRC, 2.4 GiB over the deep-log part's, and
the machine at 26.3 GiB.

The worst register setup in fast is the lane 2 slip flag at slow (+0.900 ns, from the write
pointer's synchronizer), against the plan's estimate of about +0.46 ns. The hold of +0.006 ns
at fast is ``site_flags_pair[3]`` into ``site_fail[3]``, from clk_core into clk_div, which the
fill check also finds thinnest (above). It passes, with no margin to spare.

A timer session on run 54's slow parasitics with the constraints' derates, as the timing
reports time ``log_hold``, gives the ``log_hold`` paths (review finding S4)::

    func: log_hold max slack +0.824 ns at u_core.u_out_stage.log_data[10]$_DFFE_PN0P_/D
    func: log_hold to u_core.u_out_stage.hold_late* setup +2.174 ns
    func: log_hold to u_core.u_out_stage.port_skid* setup +1.613 ns
    fast: log_hold max slack +0.531 ns at u_core.u_out_stage.port_skid$_DFFE_PN0P_/D
    fast: log_hold to u_core.u_out_stage.hold_late* setup +0.824 ns

In func the direct path keeps +0.824 ns against release 2.0's 0.230 ns. In fast the case
constant blocks it, and the worst path from the pin is the change rule's enable of
``port_skid``.

Own checks, run 55
------------------

``make fast-checks`` ran on run 52's layout with run 54's parasitics (the SPEF files were
complete 36 minutes before that run's parasitics check ended). It runs every own check in func,
with the bench's latency run at 8.696 ns, then the timing checks again in fast with the bench's
latency at 8.0 ns, and the all-fail burst on the routed layout at 125 MHz. Every check passed,
exit status 0 after 45 minutes::

    check-floorplan PASS: floorplan PASS: utilization 52.9%, keep-outs, pads, macros, layers and scan as planned
    check-signal-layers PASS: signal_layers PASS: 569989 shapes of 35734 routed signal nets on Metal1 to Metal5, 63 port pins above it on the pads
    check-tm2-spacing PASS: tm2_spacing PASS: no TopMetal2 line closer than 5 um beside a line wider than 5 um over more than 50 um
    check-scan-flush PASS: scan_chains PASS: 16 whole chains, all 6430 flops on them; scan_flush PASS: 16 chains, at least 512 bits through each, longest chain 402 flops, 16 functional inputs random
    check-lockups PASS: lockup_fanout PASS: 40 lockup latches drive only the scan data pins of 40 scan flip-flops, whose SCE is 0 in func
    check-spares PASS: spares PASS: 47 islands, 846 cells (2.36% of 35840 placed standard cells), every site within 245.4 um of an island
    ir_burst PASS: VDD 2.011 %, VSS 2.760 % in the burst, 191.4 mW in the core of which 33.1 mW in the macros, limit 3 %

.. list-table::
   :header-rows: 1

   * - Figure
     - func (8.696 ns)
     - fast (8.0 ns)
     - release 2.0 (func)
   * - lane spread, worst, slow and fast
     - 0.663 ns (rx2), 0.257 ns
     - the same
     - 0.707 ns, 0.265 ns
   * - output window, worst, slow and fast
     - -0.378 ns, -0.445 ns
     - the same
     - -0.417 ns, -0.445 ns
   * - clk_core insertion and skew, slow (macro clock pins counted)
     - 2.36 to 2.70 ns, 0.339 ns
     - the same
     - 2.62 to 3.03 ns, 0.415 ns
   * - clk_core insertion and skew, fast
     - 1.03 to 1.17 ns, 0.141 ns
     - the same
     - 1.12 to 1.29 ns, 0.176 ns
   * - site-flag latency at the pins, slow and fast, core cycles
     - 10.67, 10.10 (RTL 9.67 + 8.670 ns, 3.711 ns)
     - 10.57, 9.95 (RTL 9.49 + the same); 10.91 at slow with the 9.83 of the earlier bench
     - 10.75, 10.14
   * - metal fill, setup and hold with the fill extracted, slow
     - +0.277 ns, +0.111 ns
     - +0.319 ns, +0.111 ns
     - +0.275 ns, +0.289 ns
   * - metal fill, setup and hold, fast
     - +0.337 ns, +0.010 ns
     - +0.379 ns, +0.010 ns
     - +0.332 ns, +0.090 ns
   * - all-fail burst IR drop, VDD and VSS
     - n/a
     - 2.011%, 2.760% (limit 3%)
     - 1.903%, 2.614% at 115 MHz

The clock-tree checks find no clock-path slew limit in the SDC and leave clock-pin slew to the
sign-off run's ``clocks`` check. The fill check's worst hold at fast is the clk_core to clk_div
path into ``site_fail[3]``: 0.006 ns with sign-off's parasitics and 0.010 ns with the fill
extracted, in the fill check's own timing session. Release 2.0 kept 0.090 ns there. It is the
thinnest margin of the grade.

Not run
-------

* A whole sign-off run with both fixes, then ``--record`` and ``--release``, and the tag.
* ``make signoff`` over the four configurations from a clean checkout. Its schedule runs the
  deep-log part and the grade each alone and only the base beside the ECO, so the machine stays
  under about 40 GiB by the measured peaks (24.9 GiB for the grade in run 54); it takes about
  six hours.
* ``make fast-handoff``: the views and the skew and latency reports of each functional mode.
* A test or proof for mutant 29.
