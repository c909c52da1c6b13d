First routed layouts
====================

Ten runs took the placement through the clock trees, routing and the GDS. Figures marked
sign-off come from ``signoff run signoff/collagen.toml --only slack,electrical,clocks,sdc,constrained,equiv,routing``
on the routed database, with its own extracted parasitics. Runs 1 to 7 used a placement
without scan stitching, runs 8 to 10 the stitched one that the committed flow builds.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS slow (ns)
     - Hold (ns)
     - Overflow
     - Router markers
     - Cells, area (um2)
     - Change
   * - 1
     - cts
     - -1.580
     - +0.139
     -
     -
     - 620,626 placed
     - stock tree
   * - 3
     - cts
     - +0.018
     - -0.008 (window)
     -
     -
     -
     - output registers drive only their pads, clk_out delay chain trimmed
   * - 6
     - final
     - +0.047 (sign-off, func)
     - -2.41 (shift only)
     - 0
     - 0
     - 34,770, 665,643
     - capture leaf per lane, balanced log leaves
   * - 10
     - final
     - -0.097 (sign-off, lockup latch to scan data pin)
     - -2.30 (func, lockup latch); -3.52 (shift)
     - 0
     - 0
     - 33,936, 661,017
     - stitched scan, capture leaf halfway down the lane tree

Run 1 missed the output window by 1.58 ns at slow. Every log register's output also fed
the beat-hold logic 400 to 850 um away on a net kept from repair, so each data branch
carried a different wire load (up to 133 fF) before its pad. The fix moves those loads
behind a buffer beside the register. With equal branches, 5% OCV on two branches of about
9 ns and the pad's rise and fall difference (0.4 ns into 10 pF) used the whole window, so
the output registers were sized up and the clk_out delay chain is picked for the widest
window.

Run 4 failed lane port skew (clk_rx0 0.606 ns against 0.5 ns), because the input pad falls
about 0.6 ns slower than it rises and the falling-edge capture registers sat on ordinary
leaves. Each lane's capture registers now share one leaf ahead of the rest of the lane's
tree. Run 7 found that this leaf had taken the capture registers off the inverter that
makes them fall-edge registers (sign-off ``clocks``: 28 registers' edges differ, and the
traffic run on the final netlist failed). The leaf is now built from an inverter where the
inversions to the root are odd.

Run 6, sign-off figures without derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - clk_core insertion
     - 2.45 to 2.90 ns
     - 1.04 to 1.20 ns
     - 3.5 ns
   * - clk_core skew
     - 0.45 ns
     - 0.16 ns
     - 0.6 ns
   * - lane clock insertion
     - 0.73 to 1.40 ns
     - 0.29 to 0.58 ns
     - 3.5 ns
   * - lane clock skew, rising
     - 0.33 to 0.46 ns
     - 0.14 to 0.19 ns
     - 0.5 ns
   * - clk_out after rising data
     - 0.037 to 0.115 ns
     - 0.011 to 0.042 ns
     - 0.01 to 0.26 ns at slow

Run 10, the state of the committed flow, in the sign-off timing group::

    PASS  equiv 6/6, electrical 19/19, clocks 25/25, constrained 19/19, sdc 26/26
    FAIL  routing 5/6: top_layer only
    fail setup/func/slow: -0.097 ns, scan_lockup_9_0/Q to g_pin[1].u_pin_locate.fail_count[114]/SCD; 3 endpoints
    fail hold/func/slow: -2.303 ns, scan_lockup_15_0/Q to g_lane[2].u_align.g_row[38].row[5]/SCD; 16 endpoints
    fail setup/shift/slow: -0.581 ns, rx2_data[6] to u_rx2.capture[6]/D; 13 endpoints
    fail hold/shift/slow: -3.521 ns, spi_mosi to u_pin_sync.stage1[0]/D; 24 endpoints

Every functional path meets setup, hold and the output window at slow, typical and fast.
What fails is in the constraints and the limits, not the layout:

- Lockup latch to scan data pin in func: the flops' scan data checks do not depend on the
  scan enable in the timer, so these shift-only paths are timed in the functional mode.
  They need an exception with its reason.
- Shift setup into the lane capture registers' data pins, which shift does not use.
- Shift hold from ``spi_*`` and ``log_hold``: the shift budget times them against
  ``clk_core`` at its pin with a 0 ns minimum, while the ``clk_core`` tree is 2.4 ns late
  at slow. ``log_hold`` cannot take that much delay without breaking its functional setup.
- ``routing`` top_layer: 63 signal ports have their pins on the kit's bond pads, which are
  TopMetal2, against the limit of Metal5 for signals.

The whole sign-off run on run 6 (unstitched, before the capture-edge fix) was stopped after
79 minutes with one single-threaded part of the extra rules left, so it gave no verdict. Its
reports so far: LVS 25 of 25; DRC front, wells and extra parts 1 to 5 clean; 1,295 back-end
markers, all Pad.fR (bond pad against its I/O cell, noted and not counted by sign-off);
density 23 markers (GatPoly global density under 15%, and some 800 um windows of Metal2 to
Metal5 under 25%). No whole sign-off run of the stitched layout exists. The own checks of
lane spread, output skew, clock tree and TopMetal2 spacing were not run on these layouts.
