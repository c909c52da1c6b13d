First full pass
===============

Runs 11 to 15 took the stitched design from the constraints of run 10 to a whole sign-off
run. Timing figures are sign-off's, on its own extracted parasitics, from
``signoff run signoff/collagen.toml --only timing`` unless a run says otherwise. The own
checks ran on the same parasitics (``make signoff-checks``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outline
     - Cells
     - Sign-off timing group
     - Lane spread, slow
   * - 11
     - exceptions for the scan-only paths in func and shift
     - 274 rows
     - 33,050
     - fails port skew of clk_div (0.544 ns, limit 0.522)
     - not run
   * - 12
     - outline from the area at RTL freeze, ``log_hold`` registers on the log leaves
     - 276 rows
     - 35,151
     - passes in both modes at every corner
     - 1.331 ns (rx0), limit 0.8
   * - 13
     - capture registers fenced above their pads, no hold repair into their data pins
     - 276 rows
     - 34,209
     - passes in both modes at every corner
     - 0.728 ns (rx1)
   * - 14
     - new fill; ``make signoff`` from a clean checkout
     - 276 rows
     - 34,209
     - passes in both modes at every corner
     - 0.728 ns (rx1)
   * - 15
     - bench catches mutant 29; ``make signoff SIGNOFF_ARGS=--record``
     - 276 rows
     - 34,209
     - passes in both modes at every corner
     - 0.728 ns (rx1)

Constraints. The flip-flops' scan data checks do not depend on the scan enable in the
timer, so in func the lockup latches on the lane clocks launched into scan data pins of
clk_core registers (setup -0.097 ns, hold -2.303 ns in run 10). These latches now keep a
bound of one core period with no hold check, like the other crossings. In shift every scan
flip-flop takes its scan input, so the SPI pins and ``log_hold``, which reach only data
pins, are false paths there, and the lane data pins have no setup check into the capture
registers' data pins. A first try kept the SPI pins' bound in shift, which the shift budget
of 20 ns at the input made impossible (setup -12.7 ns), and a hold cut alone on
``log_hold`` failed sign-off's ``constrained`` (a clocked port keeps its hold check). The
plan lists each exception within one clock with its proof or assertion.

Port skew. Run 11 rebuilt the layout from the committed flow and found the registers that
capture ``log_hold`` on ordinary clk_div leaves, 0.545 ns ahead of the log leaves' mean::

    fail port_skew/func/slow_1p08V_125C/clk_div: 0.54442 ns (at most 0.52176),
         u_core.u_out_stage.taken_toggle$_DFFE_PN0P_/CLK at 5.17, mean 5.715; 4 of 25 port registers over

The clock leaf script now traces the logic behind the ``log_hold`` pad to its registers and
puts them on the balanced log leaves (27 sinks on 5 leaves).

Outline. The core height follows the placed standard-cell area at RTL freeze (615,357 um2)
and the macros at 53%, which gives 276 rows (52.9%) and a die of 4,002 x 1,754 um, where
runs up to 11 had 274 rows (53.3%) from the first estimate of 600,000 um2.

Lane spread. With sign-off's parasitics the own lane spread check failed run 12 at slow::

    rx0: spread 1.331 ns; rx1 1.236; rx2 0.901; seq 0.587 (limit 0.8 ns)

Two causes. The rx2 capture registers were placed up to 1,100 um from their pads, and the
flow's constraints time the lane data pins against clk_core as scan inputs with a 0 ns
minimum, so hold repair put delay cells on some data bits (0.695 ns on ``rx0_data[6]``).
Each lane's capture registers now stand in an exclusive region of four rows over the row of
the pad buffers, and the flow no longer repairs hold from clk_core into their data pins.
Run 13 at slow and fast:

.. list-table::
   :header-rows: 1

   * - Lane
     - Spread, slow (ns)
     - Spread, fast (ns)
   * - rx0
     - 0.673
     - 0.266
   * - rx1
     - 0.728
     - 0.279
   * - rx2
     - 0.714
     - 0.278
   * - seq
     - 0.586
     - 0.233

Fill. The whole sign-off run on run 12 (``full_m1``) gave 25 density markers: GatPoly at
12.65% of the die against 15%, and 24 windows of 800 um on Metal2 to Metal5 under 25%. The
windows lay over the routed rows between the macro rows, where the kit's metal fill on its
coarse grid left 14 to 20% per layer. The fill script now adds Activ tiles crossed by a
GatPoly bar in the free bands around the core, and small metal squares on Metal2 to Metal5
between the wires. The kit's density deck on run 12's GDS with the new fill found no
marker (GatPoly 18.33%, Metal2 to Metal5 42.5 to 53.5%), and its filler rules found none
on the whole chip.

Whole sign-off. Runs 14 and 15 are ``make signoff`` in clean checkouts of commits 7d7460e
and 202f672, with 8 and 6 jobs. The two layouts are identical (same netlist, 34,209 cells,
661,394 um2 of cells), since the flow is pinned to four threads. Run 14's verdict::

    PASS  design, size, structure, crossings, parasitics, electrical, slack, equiv,
          placement, corners, bench, coverage, antenna, grid, constrained, clocks, sdc,
          exceptions, rtl, macros, power, gatesim, ir, lvs, mutants, drc, goals
    FAIL  routing 5 of 6 [open: top_layer, 63 nets above Metal5]
    ERROR record: runs/signoff.csv has no row for collagen: run once with --record, and commit it
    SIGNOFF FAIL collagen (not signed off): 27 passed; failed: record; open: routing;
          not applicable: lock, frozen, rebuilt, levels, faults

Run 15 wrote its 17 main figures to runs/signoff.csv, which is committed as it was
written, and later runs compare against it. Its verdict::

    PASS  27 checks, as in run 14
    FAIL  routing 5 of 6 [open: top_layer, 63 nets above Metal5]
    N/A   record: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN collagen (not signed off): 27 passed; open: routing;
          not applicable: lock, frozen, rebuilt, levels, faults, record

Its own checks gave the same lines as run 14's below, and every bad input failed with its
own miss. In both clean checkouts the locked limits could not be compared (``lock``
is not applicable there); in the working tree ``lock`` passes.

.. list-table:: Sign-off figures, run 14
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, func, slow / typical / fast
     - 0 (a latch borrowing) / 0.304 / 0.329 ns
     - 0
   * - output setup, func, slow
     - 0.259 ns (``log_valid``)
     - 0
   * - hold slack, func, slow / fast
     - 0.081 / 0.033 ns
     - 0
   * - output hold, func, slow / fast
     - 0.694 / 0.778 ns (``site_fail[3]``)
     - 0
   * - setup slack, shift, every corner
     - 0 (a latch borrowing)
     - 0
   * - hold slack, shift, slow / fast
     - 0.179 / 0.033 ns
     - 0
   * - port skew, clk_div / lanes, slow
     - 0.062 / 0.078 to 0.120 ns
     - 0.522 / 0.5 ns
   * - clock-pin slew, typical
     - 109 ps
     - 150 ps
   * - static IR drop, VDD / VSS
     - 0.947% (11.4 mV) / 0.727%
     - 3%
   * - power on the bench workload
     - 53.9 mW (pads 19.2 mW, clock 12.5 mW)
     - none
   * - DRC
     - 0 markers (density deck and 863 rules); 1,295 Pad.fR markers where a bond
       pad meets its IO cell, inside the kit's cells, not counted
     - 0
   * - LVS
     - 25 of 25
     - clean
   * - router markers, antenna
     - 0, 0
     - 0

The own checks after run 14 (``make signoff-checks``), on sign-off's parasitics::

    check-floorplan PASS: utilization 52.9%, keep-outs, pads, macros, layers and scan as planned
    check-lane-spread PASS: worst spread 0.728 ns (rx1) at slow, 0.279 ns (rx1) at fast, limit 0.8 ns
    check-output-skew PASS: worst skew -0.418 ns at slow, -0.449 ns at fast (site_fail[3] fall late), window +/-1.0 ns
    check-clock-tree PASS: clk_core insertion 2.731 to 3.296 ns, skew 0.565 ns at slow (1.197 to 1.409, 0.212 at fast);
                           lane clocks insertion at most 1.83 ns, skew at most 0.238 ns
    check-tm2-spacing PASS: no TopMetal2 line closer than 5 um beside a line wider than 5 um over more than 50 um
    check-latency PASS: 9.63 core cycles, limit 12
    check-reset-xcheck PASS: every control output known from the release of rst_n on
    check-scan-flush PASS: 16 whole chains, all 6154 flops on them, at least 512 bits through each, 16 functional inputs random

Every deliberate bad input of these checks failed with its own miss. The global route of
the routed layout left no gcell edge short of tracks: 1,070 edges use 1,213 tracks of the
reserve that the adjustments keep for detailed routing, the tightest gcell is at 100% at
the top of the corridor, and detailed routing ends with 0 markers.

Not checked: clock-pin slew by our own script, since no SDC sets a clock-path limit (sign-off
judges it at typical); the bench's gate-level runs use the sign-off's own harness; the metal
fill is not in the parasitics.
