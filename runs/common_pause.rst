Common pauses at any instant, and the layouts after them
========================================================

A pause of all four lane clocks that starts between a lane's edge and the
``clk_seq`` edge paired with it still set ``lane_slipped`` under the slip
monitor's hold of the last round (T8 in the design review). The mend changes
lane_step, which every part shares, so every part is laid out again. The same
layouts take a clock tree rule for the standard part's skew with the metal
fill (T9), and the standard part an ECO stage for one hold endpoint.

Slip monitor
------------

The hold of the last round started once lane n's FIFO and the sequencer FIFO
had both been empty for more than 3 cycles. A common stop that falls between
two edges whose beats the lockstep pairs leaves one of the two FIFOs holding
its beat until the clocks run again, so no step is popped, the hold never
starts, and the window sum takes d = +1 or -1 for the whole pause. The
monitor now holds while no step is popped and lane n and the sequencer lane
each hold one entry or none, for more than 3 cycles, and a held cycle adds
nothing to the window sum.

``split_pause`` makes the two placements of the defect, with lanes 0 and 2
rising 2 ns after ``clk_seq`` and lane 1 4 ns before it: A stops every clock
2.36 ns after an edge of lane 1 and 1.64 ns before the paired ``clk_seq``
edge, B 1.72 ns after a ``clk_seq`` edge and 0.28 ns before the paired edges
of lanes 0 and 2. Which edges pair is set at the join, so the run moves the
release of ``rst_n`` in 250 ps steps until the word offsets give the wanted
pairs, and checks each placement from the offsets and from the edges seen on
the clock pins. Each pause leaves out 300, 400 or 500 edges, and STATUS is
read 600 core cycles after the clocks run again.

.. list-table::
   :header-rows: 1

   * - Part
     - Earlier hold, A
     - Earlier hold, B
     - Mended
   * - standard
     - STATUS 00029007, ``lane_slipped`` 010
     - STATUS 0005d007, 101
     - 00009007 and 0000d007, no flag
   * - deep-log
     - 0002d007, 010
     - 00059007, 101
     - no flag
   * - grade at 8.0 ns
     - 00029007, 010
     - 0005d007, 101
     - no flag
   * - grade at 8.696 ns
     - 0002d007, 010
     - 00059007, 101
     - no flag

Bit 14 (``log_empty``) differs between the reads. ``make conformance-faults``
puts the earlier rule back (tests/faults/slip_split_pause.patch) and needs
``split_pause`` to fail. The two fault patches of the last round no longer
applied to the new lines and were made again with the same faults, which
``common_pause`` still catches (``lane_slipped`` 010 and 100). Every
conformance run and every run of the locked bench passes on each part, 80
runs in all.

The rule was judged in RTL simulation before it was kept, in a probe copy of
the sources that printed the monitor's state (not kept):

* In normal running, no step and both FIFOs at one entry or none never lasted
  more than one cycle: the locked bench's traffic, workload, latency, burst and
  align runs, and a session at each of 40 lane phases 250 ps apart, each at
  ``clk_core`` periods of 8.0, 8.680, 8.696 and 8.700 ns.
* Without a pause, window sums moved at most 9 from their reference over
  those 40 phases.
* Common pauses stopped at the words of one step (2, 7, 40 and 300 edges at
  ten lane phases, four periods) moved window sums by at most 9.
* Common pauses at random instants (2 to 600 edges) moved them by at most 8
  and set no flag, over the four lane phases that the probe reached before
  its own bookkeeping of the straddling step stopped it.
* A sweep of the stop over 40 points of a ``clk_seq`` period, with 300, 400
  and 500 edges, in seven sessions of three lane phase sets, flagged none of
  about 240 pauses; the earlier rule flagged 13 of the first 58.

The first 3 cycles of a pause still count, and pauses of 1 to 3 cycles are
never held, so ten or more common pauses within one window could still add
up to the threshold. The interface's Slip detection section states it.

Clock skew with the metal fill
------------------------------

On run 58's standard layout clk_core's skew at slow was 0.537 ns on sign-off's
parasitics and 0.623 ns with the fill extracted. The latest sinks, about 25
log writer and drain registers and two lockup latches, hung on seven leaf
buffers under one sg13g2_buf_2, ``clkbuf_21_4__f__00550_``, whose stage took
0.39 ns where no other branch buffer took over 0.28 ns. Its wire to the seven
leaves is long, and the fill adds most where a weak cell drives a long wire.

.. code-block:: text

   clkbuf_leaf_554__00550_ sg13g2_buf_4 in 2.726 out 3.047 fanout 5
   clkbuf_21_4__f__00550_  sg13g2_buf_2 in 2.323 out 2.714 fanout 7

The placement estimate showed the same buffer at 0.345 ns against a median of
0.209 ns. In a timer session on the fill's parasitics, the buffer as
sg13g2_buf_4 gave a skew of 0.466 ns. After the tree is built the flow now
sizes up, from the root down, each tree buffer that drives three cells or
more and whose stage lies more than 0.08 ns over the median
(flow/clock_branches.tcl). A buffer whose driver was sized in the same round
is judged again in the next. In run 66 this sized two buffers of the standard
part and none of the deep-log part or the grade.

Layouts (run 66)
----------------

The standard and deep-log layouts were built side by side at four threads
each, from commit 6565d85, in 15 and 21 minutes.

.. list-table::
   :header-rows: 1

   * - Part
     - Placed cells
     - Utilization
     - Router markers
     - Route stage, slow, estimated: setup, hold
   * - standard
     - 31,957
     - 54.0%
     - 0
     - +0.016, +0.016 ns
   * - deep-log
     - 33,870
     - 53.2%
     - 0
     - +0.022, +0.013 ns

The grade stopped at the route gate. Its global route read clk_out 0.38 ns
late at slow in the 125 MHz mode, against the zero output delay that keeps
the forwarded clock pin from counting as unconstrained:

.. code-block:: text

   8.00    8.00   clock clk_out (fall edge)
          10.99   18.99 v clk_out (out)
  16.00   16.00   clock clk_div (rise edge)
           3.08   19.08   clock network delay (propagated)
                  -0.38   slack (VIOLATED)

The gate now writes the worst path of each corner and keeps its database.
Tracing clk_out's clock path on it, one inverter of the clk_div tree,
``clkbuf_4_0_0__00556_`` (sg13g2_inv_2), took 1.08 ns against 0.27 ns at
placement. Its input net ran from below bank 2's lower macro to the channel
above it, and the macro's obstruction sent the router round the east end of
bank 3 (guides to x = 3,672 um, 0.37 pF). The divider and its clock mux stood
below bank 3, while clk_div's log port leaves stand at the top edge beside
the clk_out pad. The grade's placement now fences the divider register and
its mux into the four rows below the clk_out pad, as it does the skid
registers below the ``log_hold`` pad. Run 70 then passed the gate (+0.064 ns
at slow in the 125 MHz mode, +0.022 ns in func) with 0 router markers, and
the clk_out path had +2.12 ns.

Hold ECO on the standard part (run 67)
--------------------------------------

An early sign-off run on the standard layout (``--only`` slack and its
neighbours) found one hold endpoint short at fast, in the func and shift
modes, where the flow's estimate had left every endpoint over 0.1 ns:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.010588 ns (at least 0),
     u_core.u_log_writer.write_data[101]$_DFF_PN0_/Q to
     u_core.g_bank[3].u_bank.u_high.u_macro/A_DIN[37]; 1 of 13736 endpoints miss

The next endpoint had +0.048 ns. The layout's own extraction was no guide
here: with its connection faults allowed it read 424 endpoints under 0.05 ns,
down to -0.239 ns. The ECO stage now takes a list of pins (ECO_HOLD_PINS) and
puts a sg13g2_dlygate4sd1_1 in front of each where setup at slow leaves 1 ns
(flow/eco_hold.tcl); the standard part lists this one pin and the derivatives
none. The stage rerouted two nets with 0 router markers, and the early run on
the new final layout passed slack (36 of 36 items).

Sign-off of the standard and deep-log parts (run 68)
----------------------------------------------------

Run 68 ran the whole sign-off runs of the standard part (on the layout of runs 66 and 67) and
the deep-log part (run 66) side by side with ``--record``, at ``-j 5`` each, beside the own
checks of run 69 and the grade's layout runs. The machine peaked at 41.6 GiB, at 05:01 with
both DRC decks running (19.5 and 19.8 GiB) and the own checks beside them.

The standard part ended SIGNOFF PASS with 30 checks (frozen, levels, faults and record not
applicable) after 135 minutes.

.. code-block:: text

   pass setup/func/slow_1p08V_125C | 0.064832 ns (at least 0), spi_sclk to u_core.u_spi_target.u_pin_sync.stage1[2]$_DFF_PN0_/D
   pass output_setup/func/slow_1p08V_125C | 0.27774 ns (at least 0), u_core.u_out_stage.log_data[13]$_DFFE_PN0P_/Q to log_data[13]
   pass hold/func/fast_1p32V_m40C | 0.048159 ns (at least 0), u_core.u_log_writer.write_data[93]$_DFF_PN0_/Q to u_core.g_bank[2].u_bank.u_high.u_macro/A_DIN[29]
   pass deck | ran 863 KLayout rules, density
   pass top/collagen_chip | compared 161038 instances, 36339 nets and 67 ports
   pass drop/VDD | 0.99758 % (at most 3)
   pass total | 55.15 mW on the run test=workload, mode func, corner typ_1p20V_25C
   pass all | 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 1 set aside)
   SIGNOFF PASS collagen: 30 passed; not applicable: frozen, levels, faults, record

The deep-log part ended SIGNOFF PASS with 30 checks after 162 minutes.

.. code-block:: text

   pass setup/func/slow_1p08V_125C | 0.063589 ns (at least 0), spi_mosi to u_core.u_spi_target.u_pin_sync.stage1[0]$_DFF_PN0_/D
   pass output_setup/func/slow_1p08V_125C | 0.28318 ns (at least 0), u_core.u_out_stage.log_data[2]$_DFFE_PN0P_/Q to log_data[2]
   pass hold/func/fast_1p32V_m40C | 0.012154 ns (at least 0), u_core.u_log_writer.write_data[94]$_DFF_PN0_/Q to u_core.g_bank[1].u_bank.u_high.u_macro/A_DIN[30]
   pass top/collagen_chip | compared 232727 instances, 37254 nets and 67 ports
   pass drop/VDD | 0.73342 % (at most 3)
   pass all | 90 % (at least 85), 27 of 30 caught (5 others proved equivalent, 1 set aside)
   SIGNOFF PASS collagen_deep: 30 passed; not applicable: frozen, levels, faults, record

Its mutant 34 survived: the register address compare of the delay read mux stuck at 0, so a
delay register reads 0. The locked bench reads one delay register at random after traffic. A
conformance run, ``delay_readback``, now writes each of the six with values of its own and
reads every one back, twice; it passes on every part and fails on a copy in which register 3
reads 0 (tests/faults/delay_read_stuck.patch, in ``make conformance-faults``). Written at once
after ``power_up``, with no session started, the first read gave 0 where the bench's model
expected the written word. The interface asks for 100 ns of ``spi_cs_n`` high after ``rst_n``
before a frame; whether the bench's first frame gives it was not looked into, and the run
starts a session first.

Branch coverage is 99.1%: the two branches left are pin_locate's clear branch and the slip
monitor's held cycle, which only the conformance runs reach, since sign-off's bench takes 12
runs. The mutants that survive, 3 and 17, are those that ``make formal`` proves equivalent.

Own checks (run 69)
-------------------

Every own check, bad input and proof of the standard part passed in 46 minutes on run 68's
parasitics (``make signoff-base-checks``), and so did the deep-log part's in 76 minutes on
its own run's parasitics (``make signoff-deep-checks``). With the fill extracted, the standard
part's clk_core skew at slow is 0.573 ns (0.587 ns on sign-off's parasitics), against 0.623 ns
on run 58's layout:

.. code-block:: text

   clk_core skew (rising)           0.587     0.573   -0.014
   clk_core insertion               3.026     3.086   +0.060
   fill_timing PASS: +49.8 pF of fill capacitance at slow (+8.0%), worst setup 0.047 ns,
     worst hold 0.183 ns, clk_core skew 0.573 ns, spread 0.735 ns, window -0.446 ns

The skew without the fill rose from 0.537 to 0.587 ns with the new layout, so the margin to
0.6 ns is 13 ps on sign-off's parasitics; the latest sinks are now bank 1's read data
registers, not the log writer's.

The grade (runs 70 to 72)
-------------------------

With the divider fenced (run 70), the grade's early sign-off run found one hold endpoint short
at slow in every mode, bank 0's ``A_DIN[2]`` by 0.027 ns (the next had +0.017 ns). The ECO
stage took it (run 71), and the early run on the new final layout passed every item of
parasitics, corners, slack, clocks and electrical: setup +0.064 ns at slow, hold +0.017 ns at
fast and +0.032 ns at slow, output window +0.274 ns (func) and +0.316 ns (fast). Every own
check, bad input and proof passed in func and in fast in 97 minutes on those parasitics
(run 72). With the fill, setup in the 125 MHz mode is +0.007 ns at slow, the least margin of
the grade.

The grade's whole sign-off run did not run. Beside the two runs of run 68 it would have needed
about 25 GiB more than the machine's 47 GiB at their peak, and started after them it would
have ended about three hours later, after these records.

Hand-off (run 73)
-----------------

The views, the model comparison (28 lane pins within 50 ps and the log outputs within 10 ps
of flat timing at slow, typical and fast), the reports, the pad order and the cell classes
pass for the standard and deep-log parts on run 68's parasitics, and for the grade in func and
in fast on run 71's early parasitics. The cell-class table first failed on the standard part
and the grade, since it had no class for the ECO stage's delay cell; it now has one.

Not run
-------

* The grade's whole sign-off run on the new layout.
* The ``--release`` runs of the three parts, and ``make signoff`` from a clean checkout.
* A probe of lane phases beyond one period of lead or lag between a compare lane and
  ``clk_seq``; the joins that the bench makes never give them.

CI
--

``.ci/run`` with an empty HOME in a fresh clone of commit f499a0a ended with ``ci: every step
passed or is listed in signoff/pending`` after 50 minutes, beside the hand-off run. The later
commits change records, pictures, the README and the cell-class table, which CI does not run.
