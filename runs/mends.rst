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
