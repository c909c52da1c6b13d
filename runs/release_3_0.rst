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
