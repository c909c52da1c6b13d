Common pauses after a rejoin, and the layouts after them
=======================================================

A pause of all four lane clocks still set ``lane_slipped`` under the slip
monitor's hold of the last round where a compare lane had rejoined more than a
lane period ahead of ``clk_seq`` (T10 in the design review). The mend changes
lane_step, which every part shares, so every part is laid out and signed off
again.

Slip monitor
------------

At a join a lane takes the newest entry that it held one core cycle before the
step, so a lane that rises shortly before ``clk_seq`` can pair with the
``clk_seq`` beat after the next one, 12 to 14 ns later. Such a lane holds two
entries from its own edge until the next ``clk_seq`` edge. The hold of the
last round started only while lane n and the sequencer lane each held one
entry or none, so a common stop in that interval left the lane at two, the
hold never started, and the window sum took d = +2 for the whole pause. The
monitor now holds while no step is popped and neither lane n's count nor the
sequencer lane's count has changed from the cycle before, for more than 3
cycles. This needs the counts of the cycle before, 20 flops.

``rejoin_pause`` starts a session with the compare lanes rising 2, 3 and 4 ns
before ``clk_seq``, resets and rejoins them until one pairs more than a lane
period ahead, and then stops every lane clock 500 ps after that lane's edge,
for 300, 400 and 500 edges. It checks the beats that each FIFO keeps from the
word offsets and again from the edge times, and the clock pins at the stop
and the restart. The step bookkeeping across the stop is the one of
``split_pause``, now shared and taking any number of waiting beats. In every
run so far the first rejoin paired all three lanes 12, 13 and 14 ns ahead.

.. list-table::
   :header-rows: 1

   * - Part
     - Earlier hold
     - Mended
   * - standard
     - STATUS 0007d007 and 00079007, ``lane_slipped`` 111 after every pause
     - 000
   * - deep-log
     - 111 after every pause
     - 000
   * - grade at 8.696 ns
     - 111 after every pause
     - 000
   * - grade at 8.0 ns
     - 011 (lane 2 paired 4 ns ahead and kept one beat)
     - 000

``make conformance-faults`` puts the earlier hold back
(tests/faults/slip_rejoin_pause.patch) and needs ``rejoin_pause`` to fail. The
three older slip fault patches were made again on the new lines with the same
faults. Every run of the locked bench and every conformance run passed on each
part, 22 runs a part and 88 in all, at most 34 s of wall time a part at four
runs side by side.

The rule was judged in RTL simulation in a probe copy of the standard part's
sources that counted the hold condition and the window sums (not kept):

* In normal running the hold condition never lasted more than one cycle: the
  locked bench's traffic, workload, latency, burst and align runs, and 40
  sessions at lane phases 250 ps apart, each at ``clk_core`` periods of 8.0,
  8.680, 8.696 and 8.700 ns. Over 100,000 single cycles a period met it, and
  none held.
* Without a pause, window sums moved at most 9 from their reference (8.696 ns;
  2 to 4 at the other periods).
* A sweep of the stop over 40 points of a ``clk_seq`` period, with 300 and 400
  edges, after rejoins that paired lanes up to 14 ns ahead, in split
  placements and near ``clk_seq``: 1,440 pauses, no flag, every lane held
  through each pause in one stretch, sums moved at most 9. The earlier hold
  flagged exactly the lanes that kept two beats, 144 lane-pauses, with shifts
  near 100.
* Slips were still flagged: ``clk_seq`` pauses of 1 to 9 lane cycles flagged
  every lane within 72 to 173 core cycles of the restart, a pause of one
  compare lane of 1 or 2 cycles flagged that lane alone within 73 to 183, and
  a one-cycle pause at monitor cycles 100 to 700 after a join within 183. No
  monitor held in any of these pauses.
* A ``clk_seq`` pause of 10 or 11 lane cycles dropped some lanes with an
  overflow, by the lane phases, and pauses of 12 to 17 dropped every lane.
  The interface said 12; it now gives 10 to 12.
* The probe saw window sums 9 from their reference without a slip, where the
  interface said 7 over a narrower set of phases; the interface now gives 9.

The probe's tests ran in the simulator only and were not kept. Its sweep of
the earlier hold ran at 8.0 and 8.696 ns only.

Layouts (run 74)
----------------

The three parts were laid out side by side at four threads each, from the
sources of commit 463b38e, in 15 to 25 minutes. Synthesis counts 23,924,
25,198 and 25,271 cells (standard, deep-log, grade).

.. list-table::
   :header-rows: 1

   * - Part
     - Placed cells
     - Utilization
     - Router markers
     - Route stage, slow, estimated: setup, hold
   * - standard
     - 32,206
     - 54.1%
     - 0
     - +0.022, +0.041 ns
   * - deep-log
     - 34,003
     - 53.2%
     - 0
     - +0.030, +0.047 ns
   * - grade
     - 34,150
     - 53.2%
     - 0
     - +0.070 (125 MHz mode), +0.028 (func); hold +0.058 ns

Each ECO stage put the delay cell of ECO_HOLD_PINS in front of its listed
bank data pin (the standard part's bank 3 A_DIN[37], the grade's bank 0
A_DIN[2]; the deep-log part listed none), with 0 router markers.

Early sign-off runs (runs 74 and 76)
------------------------------------

An early sign-off run (``--only`` parasitics, corners, slack, clocks,
electrical) on each layout took 4 minutes. The standard part passed every
item (hold +0.034 ns at fast). The deep-log part and the grade did not:

.. code-block:: text

   deep-log  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
             u_core.g_bank[3].u_bank.u_high.u_macro/A_DOUT[26] 65.23 fF (at most 64)
   deep-log  fail hold/func/fast_1p32V_m40C: -0.015458 ns (at least 0),
             u_core.u_out_stage.site_flags_pair[3]$_DFFE_PN0P_/Q to
             u_core.u_out_stage.site_fail[3]$_DFF_PN0_/D; 1 of 14102 endpoints miss
   grade     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
             u_core.g_bank[0].u_bank.read_data[16]$_DFFE_PN0P_/Q 303.2 fF (at most 300)

On the routed database, A_DOUT[26] drives one buffer 64 um away over a wire
of 362 um, routed round the macro; site_fail[3]'s D pin is driven by a hold
delay cell 1.7 mm away; and read_data[16] drives two near gates and a third
over a wire of 1.1 mm. The ECO stage now also takes ECO_LOAD_PINS: each
listed load moves behind a sg13g2_buf_4 placed at its driver, where setup at
slow leaves 0.3 ns (flow/eco_load.tcl). The deep-log part lists its far
buffer's input and the grade its far gate's input, and the deep-log part
lists site_fail[3]'s D pin for a delay cell. That register is kept whole for
its pad's timing, and the delay cell's insertion refused it until the ECO
stage lifted the mark for the insertion and set it again. Each ECO stage then
rerouted four nets with 0 router markers (run 76), and both early runs passed
every item: hold +0.035 ns at fast on the deep-log part, and on the grade
every item in the func, fast and shift modes.

Sign-off of the standard and deep-log parts (runs 75 and 77)
------------------------------------------------------------

The standard part's whole sign-off run with ``--record`` started once its
early run had passed, and ended SIGNOFF PASS with 30 checks (frozen, levels,
faults and record not applicable) after 127 minutes:

.. code-block:: text

   pass setup/func/slow_1p08V_125C | 0.065203 ns (at least 0), spi_cs_n to u_core.u_spi_target.u_pin_sync.stage1[1]$_DFF_PN0_/D
   pass output_setup/func/slow_1p08V_125C | 0.26961 ns (at least 0), u_core.u_out_stage.log_valid$_DFFE_PN0P_/Q to log_valid
   pass hold/func/fast_1p32V_m40C | 0.033944 ns (at least 0), u_core.u_log_writer.write_data[96]$_DFF_PN0_/Q to u_core.g_bank[3].u_bank.u_high.u_macro/A_DIN[32]
   pass top/collagen_chip | compared 161712 instances, 37577 nets and 67 ports
   drc 0 of 863 rules; ir 0.98125 % (at most 3); power 55.48 mW on the run test=workload

The deep-log part's whole run (run 77) ended SIGNOFF PASS with 30 checks
after 238 minutes, 21 of them paused by the memory guard:

.. code-block:: text

   pass setup/func/slow_1p08V_125C | 0.064781 ns (at least 0), spi_mosi to u_core.u_spi_target.u_pin_sync.stage1[0]$_DFF_PN0_/D
   pass hold/func/fast_1p32V_m40C | 0.034564 ns (at least 0), u_core.u_out_stage.site_flags_pair[1]$_DFFE_PN0P_/Q to u_core.u_out_stage.site_fail[1]$_DFF_PN0_/D
   pass top/collagen_chip | compared 233907 instances, 37132 nets and 67 ports
   drc 0 of 863 rules; ir 0.754 % (at most 3); power 55.47 mW; mutants 27 of 30, control 19 of 20

The standard part's mutant run left one control mutant alive that the last round's runs
caught: mutant 93, the hold without its no-step term. It holds in normal
running wherever a lane's count and the sequencer lane's change in the same
core cycles, which only delays window ends. The new conformance run
``slip_time`` puts lane 1 100 ps after ``clk_seq``, leaves out one of its
edges at eight instants across a window, and starts each STATUS read so that
the register is taken 268 core cycles after the slip (the 256 of the
interface, the synchronizers and the flag). The RTL passes on every part, the
grade at 8.0 and 8.696 ns; the mutant reads ``lane_slipped[1]`` at 0 after the
sixth slip (tests/faults/slip_hold_in_steps.patch, in ``make
conformance-faults``).

The standard layout was made before the ECO stage's hold script learnt to
lift a register's dont_touch mark. A rebuild of the standard part from the
current flow, floorplan to ECO stage, in a scratch folder wrote a database
whose DEF equals that of run 74's, line for line.

Own checks (run 78)
-------------------

The own checks, their bad inputs and the proofs of the three parts ran on the
parasitics of the early sign-off runs (runs 74 and 76), which extract the same
layouts as the whole runs, beside the sign-off runs. Every one passed: the
standard part's in 38 minutes, the grade's in func and fast in 118 and the
deep-log part's in 98. The metal fill left every limit met; clk_core skew at
slow with the fill extracted:

.. list-table::
   :header-rows: 1

   * - Part
     - clk_core skew at slow, sign-off parasitics
     - with the fill
     - limit
   * - standard
     - 0.348 ns
     - 0.350 ns
     - 0.6 ns
   * - deep-log
     - 0.407 ns
     - 0.420 ns
     - 0.6 ns
   * - grade
     - 0.559 ns
     - 0.592 ns
     - 0.6 ns

The grade's skew, 8 ps inside the limit with the fill, is its thinnest
margin. The deep-log part's burst IR drop on VSS is 2.840%, against 2.463% on
its last layout and the 3% limit.

The grade's whole run (run 77) and the memory guard
---------------------------------------------------

The grade's and the deep-log part's whole runs started beside the standard
part's, with the deep-log part's run and the own checks under a guard that
paused them (SIGSTOP) below 4 and 6 GiB of free memory. At 17:02 the
machine ran out of memory with the three DRC decks at 12.4, 10.8 and 1.8 GiB
and the paused deep-log run still holding 8 GiB, and the kernel killed the
grade's run after 57 minutes, with every check that had ended passed
(rebuilt, lock, design, size, structure, placement, antenna, crossings,
equiv). A paused run keeps its memory, so the guard only stops growth. The
grade's checks that need no DRC then ran again alone (run 80, ``--only``),
since a DRC deck of this size runs on one core for about 90 minutes and would
not have ended before these records. Run 80 passed grid, LVS (25 of 25 items) and
rtl, and was stopped with routing, macros, power, IR, goals, the SDC checks and
gatesim unfinished when these records were written.

Hand-off of the standard part (run 81)
--------------------------------------

The views, the model comparison, the pad order and the cell classes pass on
run 75's parasitics. ``make reports`` misses one limit: it times
``log_hold`` against ``clk_out``, with the SDC's input delays and derates,
and its setup into ``log_data[15]``'s register is -0.114 ns at slow:

.. code-block:: text

   0.000    0.000   clock clk_out (rise edge)
   9.350    9.350   clock network delay (propagated)
   8.000   17.350 v input external delay
   ...
   0.558   20.387 ^ load_slew13213/X (sg13g2_buf_1)
   0.521   20.909 ^ hold19453/X (sg13g2_dlygate4sd2_1)
   0.104   21.012 ^ hold19454/X (sg13g2_buf_1)
          21.013   data arrival time

Sign-off's slack check and the own output-window check pass on the same
layout; why sign-off's timing of this input differs was not looked into. A
larger drive for ``load_slew13213`` by ECO is the likely mend, and
needs the layout signed off again; it was not made. The deep-log part's and
the grade's hand-off runs were stopped unfinished to leave the cores to the
sign-off runs and CI.

CI
--

``.ci/run`` with an empty HOME in a fresh clone of commit 0d119bf ended with ``ci: every step
passed or is listed in signoff/pending``, beside the sign-off runs. The later commits change the
cell-class table, records, pictures and the README, which CI does not run.

Not run
-------

* The grade's whole sign-off run on its new layout, and DRC on it.
* The deep-log part's and the grade's hand-off views, model comparison and reports on the new
  layouts.
* The ``--release`` runs of the three parts, and ``make signoff`` from a clean checkout.
