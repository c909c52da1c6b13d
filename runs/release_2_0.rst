Release 2.0
===========

Release 2.0 is the deep-log part: release 1.2's function with the log doubled to 4,096
records in eight RM_IHPSG13_1P_1024x64 macros, LOG_LEVEL[12:0] and ID version 3
(0x46434D03), on a 4,002 x 2,306 um die. It was tagged ``v2.0`` on 8d42966 while no whole
sign-off run of the deep-log part had ended (run 45, below). Release 2.0.1 is built from commit 1e8a5c7, on
which run 48 signed off all three configurations. Run 49 passed the deep-log part's
``--release`` run on 83336c7, which reads the same files, and carries the tag ``v2.0.1``. It changes no layout and no RTL: it adds the
reset_quiet proof on the deep-log RTL and makes ``make signoff`` run at most two sign-off runs
side by side, with a memory log. Its layouts equal release 2.0's.

Release 2.0.1 (runs 47 to 49)
-----------------------------

Memory, run 47
~~~~~~~~~~~~~~

Run 47 ran release 2.0's ``make signoff`` on run 45's complete build, so that only the three
sign-off runs and the own checks ran, with the memory sampled every 5 s (resident memory
summed over each run's process tree, MiB). The three runs at ``-j 5`` filled the machine's
48,327 MiB 32 minutes in, while each ran the kit's DRC decks, and the kernel ended the
deep-log run (``Out of memory: Killed process ... (python3)``). The run was then stopped::

    00:32:54 used=48327 collagen=12699[drc:6249,run:5814,ir:635] collagen_deep=19309[drc:10623,run:7569,lvs:1116] collagen_eco=15671[drc:9292,run:6379]
    # peak collagen: 14946 MB at 00:33:59, checks running (MB): drc:8125,run:5815,ir:1005
    # peak collagen_deep: 21098 MB at 00:28:12, checks running (MB): drc:12479,run:7609,lvs:1009
    # peak collagen_eco: 17493 MB at 00:34:55, checks running (MB): drc:11112,run:6380

Each run's own process (``run``) holds 5.7 to 7.4 GiB through its DRC, and the DRC decks up
to 12 GiB more at ``-j 5``. The largest deck (``extra0``, the kit's maximum rule set) runs on
one core for 70 to 85 minutes, so a run lasts about 95 minutes whatever its ``-j``, and three
runs need two rounds at the least. ``make signoff`` now runs the deep-log lane (its layout, its
sign-off run, its own checks and proofs) beside a standard lane that signs off the base while
the ECO is built, then the ECO while the base's own checks run.

``make signoff``, run 48
~~~~~~~~~~~~~~~~~~~~~~~~

Run 48 is ``make signoff`` in a clean checkout of 1e8a5c7 with an empty build folder, alone on
the machine. Release 1.1's synthesized netlist, final DEF and final netlist and release 1.2's
final DEF and netlist are byte for byte equal to run 40's, and the deep-log part's final DEF
and netlist equal run 44's (``cmp``). Verdicts::

    SIGNOFF PASS collagen: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS collagen_deep: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS collagen_eco: 32 passed; not applicable: levels, faults

``make signoff`` ended with exit status 0 after 234 minutes (14,035 s): the base's layout took
the first 11 minutes, and the two lanes 223. In the standard lane the base's sign-off run took
91 minutes, the ECO's 111 and the ECO's own checks 22. In the deep-log lane the layout took 15
minutes and the sign-off run 99. Every own check of the three layouts passed with run 45's
figures, and 136 bad inputs failed as they should (run 45's 134 and the two reset-window
tasks of ``reset_quiet_deep``), none passing.

The deep-log part's whole sign-off run, each check with the time that the run gives it (the
seconds from the run's start to the check's end, since checks share the run's tools)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        19 of 19 items passed, 3138 s
    PASS  coverage     3 of 3 items passed, 3179 s
    PASS  mutants      2 of 2 items passed, 5928 s
    PASS  gatesim      24 of 24 items passed, 5630 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  equiv        6 of 6 items passed, 3004 s
    PASS  rtl          6 of 6 items passed, 4073 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  crossings    8 of 8 items passed, 3750 s
    N/A   frozen
    PASS  placement    3 of 3 items passed, 3181 s
    PASS  macros       13 of 13 items passed, 5421 s
    PASS  grid         11 of 11 items passed, 3121 s
    PASS  routing      5 of 5 items passed, 1633 s
    PASS  antenna      1 of 1 items passed, 993 s
    PASS  power        7 of 7 items passed, 3176 s
    PASS  ir           2 of 2 items passed, 4976 s
    PASS  drc          3 of 3 items passed, 5844 s
    PASS  lvs          25 of 25 items passed, 3590 s
    PASS  corners      12 of 12 items passed, 4129 s
    PASS  parasitics   3 of 3 items passed, 4127 s
    PASS  slack        36 of 36 items passed, 4130 s
    PASS  clocks       25 of 25 items passed, 5258 s
    PASS  electrical   19 of 19 items passed, 4127 s
    PASS  sdc          26 of 26 items passed, 5259 s
    PASS  constrained  19 of 19 items passed, 5258 s
    PASS  exceptions   3 of 3 items passed, 5259 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   levels
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS collagen_deep: 31 passed; not applicable: frozen, levels, faults

The same times for the slowest checks of the three runs (s):

.. list-table::
   :header-rows: 1

   * - Check
     - base
     - ECO
     - deep-log
   * - drc
     - 5,452
     - 6,646
     - 5,844
   * - mutants
     - 3,967
     - 4,536
     - 5,928
   * - gatesim
     - 3,652
     - 4,248
     - 5,630
   * - ir
     - 3,536
     - 3,802
     - 4,976
   * - lvs
     - 2,397
     - 3,442
     - 3,590
   * - slack
     - 1,885
     - 1,057
     - 4,130
   * - whole run, from the memory log
     - 5,454 (91 min)
     - 6,650 (111 min)
     - 5,931 (99 min)

The deep-log part's DRC ran the kit's 863 rules with density and the extra rules (``extra0`` alone took 5,005
s): 0 markers, with 1,295 ``Pad.fR`` markers inside the kit's pad cells not counted, as in
releases 1.1 and 1.2. LVS compared 233,584 instances, 37,102 nets and 67 ports with 0 opens
and 0 shorts. The workload's static IR drop is 0.790% on VDD (9.47 mV) and 0.633% on VSS
(7.59 mV), fed from the supply pads. The record check matched every figure of run 44 within
2% (19 of 19), so runs/signoff.csv stands::

    PASS  drop/VDD | 0.78958 % (at most 3), 9.47 mV at _35730_ (1952.84, 1584.22)
    PASS  drop/VSS | 0.63292 % (at most 3), 7.59 mV at _33708_ (2733.6, 506.813)
    PASS  top/collagen_chip | compared 233584 instances, 37102 nets and 67 ports
    PASS  hold_slack_ns | 0.089599, recorded as 0.089599 (within 0.174)
    PASS  power_mw | 54.22, recorded as 54.22 (within 1.08)

The memory log (build/signoff/memory.log, 2,667 samples) ends::

    # peak collagen: 19046 MB at 01:26:20, checks running (MB): drc:11810,run:6012,lvs:1223
    # peak collagen_deep: 23056 MB at 02:07:33, checks running (MB): drc:13854,run:7631,ir:1570
    # peak collagen_eco: 20497 MB at 02:58:19, checks running (MB): drc:11238,run:6574,routing:2684
    # peak machine: 39112 MB in use at 01:43:40, runs: collagen: drc:9960,run:6094,ir:1050; collagen_deep: drc:13639,run:7460,lvs:1124
    signoff: 223 minutes, exit status 0

The machine peaked at 38.2 GiB in use, with the base's and the deep-log part's DRC side by
side. Each run's peak came in its DRC: 18.6 GiB for the base, 22.5 GiB for the deep-log part
and 20.0 GiB for the ECO. The ECO's run started 76 minutes after the deep-log run, whose peak
had passed 10 minutes before, so the two never met at their peaks. Together they would need
about 42.5 GiB, which is over the 40 GiB aimed at and under the machine's 47.2 GiB.

Release run, run 49
~~~~~~~~~~~~~~~~~~~

Run 49 ran ``signoff run signoff/collagen_deep.toml -D deep_build=build/collagen_deep
--release -j 8`` on run 48's deep-log build, in a checkout of 83336c7, alone on the machine
and with the memory log sampling its process tree. 83336c7 differs from 1e8a5c7 in records,
one Makefile comment and the new locked limits file signoff/collagen_fast.limits.toml, which
none of the three configurations reads. The lock check needs that file, so the run could not
be made on 1e8a5c7 itself. It ended SIGNOFF PASS after 68 minutes (4,100 s). Each line gives
the time into the run at which the check ended::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 459 s
    PASS  grid         11 of 11 items passed, 618 s
    PASS  crossings    8 of 8 items passed, 956 s
    PASS  routing      5 of 5 items passed, 1784 s
    PASS  placement    3 of 3 items passed, 1790 s
    PASS  parasitics   3 of 3 items passed, 1871 s
    PASS  electrical   19 of 19 items passed, 1871 s
    PASS  slack        36 of 36 items passed, 1874 s
    PASS  corners      12 of 12 items passed, 1874 s
    PASS  bench        19 of 19 items passed, 2119 s
    PASS  coverage     3 of 3 items passed, 2149 s
    PASS  antenna      1 of 1 items passed, 2173 s
    PASS  constrained  19 of 19 items passed, 2236 s
    PASS  clocks       25 of 25 items passed, 2236 s
    PASS  sdc          26 of 26 items passed, 2236 s
    PASS  exceptions   3 of 3 items passed, 2236 s
    PASS  macros       13 of 13 items passed, 2270 s
    PASS  rtl          6 of 6 items passed, 2328 s
    PASS  power        7 of 7 items passed, 2349 s
    PASS  gatesim      24 of 24 items passed, 2509 s
    PASS  mutants      2 of 2 items passed, 2753 s
    PASS  ir           2 of 2 items passed, 3001 s
    PASS  lvs          25 of 25 items passed, 3312 s
    PASS  drc          3 of 3 items passed, 4092 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS collagen_deep: 31 passed; not applicable: frozen, levels, faults

The release bars leave the kit's extra DRC rules out for a design of over 10,000 cells, so
this DRC ran the kit's 591 rules with density and found 0 markers (1,295 ``Pad.fR`` inside
the pad cells not counted). Run 48's whole run had already passed the extra rules on the same
GDS. Every figure matched runs/signoff.csv (19 of 19), and the workload's IR drop, LVS counts
and hold slack equal run 48's. The memory log ends::

    # summary after 816 samples over 68.3 minutes, machine memory 48327 MB
    # peak collagen_deep_release: 19564 MB at 06:11:26, checks running (MB): drc:9174,run:7497,routing:2892
    # peak machine: 19846 MB in use at 06:11:21, runs: collagen_deep_release: drc:9157,run:7497,routing:2892

The run peaked at 19.1 GiB, 3.4 GiB under the whole run of run 48, since the extra rules'
largest deck did not run. Release 2.0.1 is tagged ``v2.0.1`` on 83336c7, the commit that this
run passed on. ``git diff 1e8a5c7 83336c7`` touches README.md, doc/design_review.rst,
runs/release_2_0.rst, runs/runs.rst, a comment of the Makefile and the new limits file, so
every file that a build or sign-off of the three configurations reads is equal to 1e8a5c7's.

Release 2.0, run 45
-------------------

Run 45 built release 2.0 in a clean checkout of 8d42966 with an empty build folder: ``make
signoff`` alone built release 1.1's layout, release 1.2's metal ECO on it and the deep-log
part's layout from its own sources, and ran the three configurations' sign-off side by side,
each with every own check and its bad inputs, and for the deep-log part its proofs, the burst
IR and the scan reach.

Rebuilt layouts
~~~~~~~~~~~~~~~

Release 1.1's synthesized netlist, final DEF and final netlist, and release 1.2's final DEF
and netlist, are byte for byte equal to run 40's (``cmp``). The deep-log part's final DEF and
netlist equal run 44's from the main build, so the layout is reproducible from the commit.

Verdicts
~~~~~~~~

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
~~~~~~~

The derivative's RTL placed on a first-estimate outline with 664,718 um2 of standard cells,
which is the freeze's figure (runs/deep_layout.rst, run 43). With the macros:

* core height (8 x 784.48 x 336.46 + 664,718) / 0.53 / 3,291.36 = 1,591.5 um, 1,595.16 um on
  422 rows
* die 4,002 x (1,595.16 + 2 x 355.32) = 4,002 x 2,306 um, 9,228,612 um2 (release 1.2:
  7,019,508 um2), sign-off's goal ``die_area_um2``
* utilization at placement 53.0%

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~

``make deep-handoff`` on run 45's build built the hand-off views into
build/collagen_deep/views/ from the final layout and the parasitics of run 45's sign-off run,
and every read-back passed (12). The models matched flat timing at slow, typical and fast:
28 lane pins within 50 ps and 21 log outputs within 10 ps, no known difference. The reports
(13), the pad order (95 pads and 4 corners on their sides, lanes in the board's order) and the
cell classes passed.

Not run in run 45
~~~~~~~~~~~~~~~~~

* ``signoff run signoff/collagen_deep.toml --release`` was ended by the out-of-memory killer
  (above); run 49 is the release run of the deep-log part.
* No whole sign-off run of the deep-log release layout ended in run 45 or run 46 (which the
  end of the session stopped in its DRC). Run 48 is the first.
* The metal fill is outside the parasitics that sign-off reads; ``make fill-timing`` measures
  it at slow and fast.
