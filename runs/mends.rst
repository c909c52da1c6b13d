Interface mends and new layouts
===============================

Six behaviours of the RTL that every part shares broke rules of the interface
document on legal input, and the constraints let ``spi_miso`` change later
than the interface's 35 ns after a ``spi_sclk`` fall (T1 to T7 in the design
review). The mends went into rtl/, and the patches of the deep-log part and
the grade apply to it as before. The standard part's RTL and model also took
release 1.2's LOG_SITE_OFF from eco/rtl.patch and eco/model.patch, so every
part is laid out anew from its own sources, once, with the new constraints.

Mends and tests
---------------

Each mend has a conformance run in bench/ that failed on the RTL before it
and passes after it, on the standard part, the deep-log part and the grade at
8.0 and 8.696 ns. ``make conformance-faults`` puts each fault back into a copy
of the standard part's sources and needs its run to fail with its message.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Before the mend
     - Cost
   * - T1 site pins under a later mask
     - ``site_mask_pins``
     - ``SITE_PINS0 000000, but the mask that raised the flag gives ffff00``
     - 192 flops
   * - T2 pin update lost at a clear
     - ``clear_traffic``
     - ``pin 0 first fail 4088 (valid 1), site 0 first fail 4086``
     - about 140 cells
   * - T3 lane joins in its hold cycle
     - ``hold_join``
     - ``site_fail[0]`` rose and PIN_INFO[16] read 80000001 with lane 2
       never joined
     - none
   * - T4 ``log_empty`` with records in the drain
     - ``log_empty``
     - ``log_empty 1 with 1 records held and beat 0 on the pins, want 0``
     - a few gates
   * - T5 record bit 123 after a clear
     - ``overflow_mark``
     - ``record 2054 has bit 123 at 0 after a clear in the P3 cycle of the
       step that found the log full``
     - one term
   * - T6 slip flag in a common pause
     - ``common_pause``
     - STATUS 0002d007 (``lane_slipped[1]``) after 300 edges left out by all
       four lane clocks
     - 6 flops

The slip monitor's hold was judged in RTL simulation before it was kept. In
normal running the lane FIFO and the sequencer FIFO were never empty together
for more than one cycle, at lane phases 250 ps apart around the whole period
and at ``clk_core`` periods of 8.680 to 8.700 ns and 8.0 ns, so the monitor
never held. Common pauses of 1 to 300 edges moved window sums by -8 to +6
(up to 83 before). Pauses of ``clk_seq`` alone and of one compare lane were
flagged as before, at most 108 and 117 core cycles after the pause.

Every run of the locked bench passes on each part after the mends (12 runs
each on the standard part, the deep-log part and the grade at both periods),
and so do the proofs and their bad inputs.

Layouts (run 58)
----------------

Run 58 built the three layouts side by side from commit 90829fc, at four
threads each, in 18 minutes for the standard part and 25 for the deep-log
part and the grade.

.. list-table::
   :header-rows: 1

   * - Part
     - Placed cells
     - Utilization
     - Router markers
     - Route stage, slow, estimated: setup, hold
   * - standard
     - 31,901
     - 54.0%
     - 0
     - +0.014, -0.012 ns
   * - deep-log
     - 34,084
     - 53.2%
     - 0
     - +0.024, +0.003 ns
   * - grade
     - 34,038
     - 53.2%
     - 0
     - +0.056, -0.070 ns

The route stage times with estimated parasitics. On sign-off's extracted
parasitics with the 5% derates, the grade's hold is +0.041 ns at slow
(``A_DIN[61]`` of a bank macro) and +0.031 ns at fast, in both functional
modes, in a timer session on run 59's parasitics.

The standard part's layout keeps its four LOG_SITE_OFF registers off the
chains (16 chains of 403 to 404 flops, 6,463 scan flops). The floorplan check
first failed on them as plain flops, and now reads the exclusion table that
the scan check reads.

Sign-off of the standard part and the grade (run 59)
----------------------------------------------------

Run 59 ran the whole sign-off runs of the standard part and the grade side by side with
``--record``, at ``-j 5`` each, on run 58's layouts at commit 8a013e9. Both ended SIGNOFF PASS
with 30 checks (frozen, levels, faults and record not applicable), the standard part after
137 minutes and the grade after 171. The machine peaked at 43.2 GiB with both DRC decks
running, about 4 GiB short of its 47 GiB. The grade's own checks, which had been started beside
them, were held for ten minutes at that peak, and the fill extraction that they had started
was stopped and run again afterwards (run 62b).

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard part
     - Grade
   * - worst func setup at slow
     - +0.063 ns, ``spi_mosi`` into its synchronizer
     - +0.065 ns, ``spi_cs_n`` into its synchronizer
   * - output window setup at slow
     - +0.270 ns
     - +0.278 ns (func), +0.320 ns (fast)
   * - worst hold (fast corner)
     - +0.050 ns, log write data into a bank
     - +0.075 ns, log write data into a bank
   * - DRC, LVS
     - 0 of 863 rules; 161,991 instances
     - 0 of 863 rules; 233,879 instances
   * - workload IR drop, power
     - 0.981% VDD, 54.68 mW
     - 0.968% VDD, 58.79 mW
   * - mutants
     - 27 of 30 caught, survivors 3, 17, 29
     - 26 of 30 caught, survivors 3, 18, 28, 29

From the two runs' logs::

    PASS  slack        36 of 36 items passed, 4448 s
    PASS  drc          3 of 3 items passed, 8248 s
    SIGNOFF PASS collagen: 30 passed; not applicable: frozen, levels, faults, record

    PASS  slack        57 of 57 items passed, 4998 s
    PASS  drc          3 of 3 items passed, 10117 s
    SIGNOFF PASS collagen_fast: 30 passed; not applicable: frozen, levels, faults, record

The SPI inputs' 1.5 ns bound is now the thinnest setup margin on both parts. Survivors 3
and 17 (18 on the grade) are the equivalent mutants that ``make formal`` proves. Survivor 29
holds lane 2's pause count at 0, so lane 2's monitor never holds in a common pause, and
survivor 28 leaves lane 2's depth out of the step's ready term. Both are caught by
conformance runs (``common_pause`` and ``drop_depth``, the latter written after this run),
which sign-off's bench cannot take, since it allows 12 runs. ``make conformance-faults``
applies each as a bad input and sees its run fail.

Deep-log part (run 60)
----------------------

Run 60, the deep-log part's whole sign-off run with ``--record`` at commit ecb5763, started
beside the last hour of run 59 and passed lock, design, size, structure, crossings, placement,
antenna, equiv, rtl, parasitics, electrical, slack (36 of 36 items) and corners. It was
stopped after 82 minutes, while two of the kit's extra DRC decks ran and four waited, so that
the grade's release run and CI had the machine before the session ended. It wrote no
figures, and the part is not signed off. Its source copy was also rebuilt once under it,
with the same content, by an own-check target started beside it; the checks that had read
the copy by then passed.

Own checks (runs 61, 62, 64)
----------------------------

Every own check passes on the three layouts but one. On the standard part, with the metal
fill extracted as grounded metal at slow, clk_core's skew is 0.623 ns, over its 0.6 ns limit.
Without the fill it is 0.537 ns: the earliest sinks are bank 3's read registers at 2.376 ns and
the latest a group of about 25 log writer and drain registers on six leaves under one buf_2 at
2.87 to 2.91 ns. A timer session in which that buffer was swapped for a stronger one took
the group earlier, but left hold at the banks' write data inputs at -0.047 ns at fast, so no
change was made, and the miss stays open.

.. list-table::
   :header-rows: 1

   * - Check
     - Standard part
     - Deep-log part
     - Grade (func; fast)
   * - ``spi_miso`` after a ``spi_sclk`` fall, slow
     - 32.316 ns
     - 32.389 ns
     - 32.297 ns; 30.209 ns
   * - site-flag latency, slow
     - 10.70 cycles
     - 10.72 cycles
     - 10.70; 10.61 cycles
   * - clk_core skew at slow, without and with fill
     - 0.537, **0.623** ns
     - 0.501, 0.510 ns
     - 0.479, 0.528 ns
   * - lane spread at slow, with fill
     - 0.756 ns
     - 0.759 ns
     - 0.729 ns
   * - all-fail burst IR drop, VSS
     - not run
     - 2.847%
     - 2.592% at 125 MHz

Release run and hand-off of the grade (runs 63, 65)
---------------------------------------------------

Run 63, ``signoff run signoff/collagen_fast.toml --release -j 4`` at commit 412d85e, started
once run 59 had ended, beside the deep-log run, CI and the own checks. It passed rebuilt,
lock, design, size, structure, antenna, equiv, placement, crossings and grid, and was still in
its mutants, DRC and LVS checks when the session closed, so it has no verdict.

Run 65, ``make fast-handoff``, wrote the grade's views and read each back, compared the
timing models with flat timing at slow, typical and fast (28 lane pins within 50 ps and 21 log
outputs within 10 ps, in func and in fast) and wrote 13 skew and latency reports in each mode.
Its cell-class count failed on four delay cells that setup repair had placed under the
``rebuffer`` name. The class table now allows them, and the count then passed.

CI (``.ci/run`` with an empty HOME, in a fresh clone) failed on commit 412d85e after 48
minutes: the scan check's bad input without the first exclusion row read the final netlist,
which CI does not build. It reads the placed netlist now, and CI passed on commit 1555a5c
after 49 minutes, beside the release run and the own checks.

