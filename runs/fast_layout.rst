125 MHz grade layout
====================

The 125 MHz grade is laid out by the standard flow on the deep-log part's outline, macro
places, pad ring and clock settings, with its own netlist and constraints
(``make fast-layout``). The flow places and repairs in the fast mode, in which the setting in
use (``u_core.u_out_stage.port_skid``) is held at 1. After the clock trees and again after
global routing, a func pass times the design at 115 MHz with release 2.0's flow constraints,
which leave the setting free, and repairs the direct ``log_hold`` path there. Each pass keeps
its constraints in a mode of its own, so no repair sees a merged set.

Synthesis and placement, run 50
-------------------------------

Run 50 ran the flow with the files of 56633ed in a build folder of its own, before the grade's
pad ring changed (run 51).

Synthesis gives 25,007 cells with 6,430 registers, three more than the deep-log part
(``log_skid``, ``port_skid`` and ``hold_late``). The placed design keeps release 2.0's die
(4,002 x 2,306 um, 9,228,612 um2), core and macro places exactly. The placement check passes
with 33,738 cells, 667,467 um2 and 52.9% utilization (release 2.0: 33,655 cells, 53.0%).

The early sign-off run on the placed design passed every check that it runs, and the placed
netlist is equivalent to the RTL::

    PASS  constrained  26 of 26 items passed
    PASS  sdc          36 of 36 items passed
    PASS  exceptions   3 of 3 items passed
    figures: timed_endpoints=54126 exceptions=31 excepted_endpoints=2632 max_delays_ns=8 multicycles=2
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

Skid registers beside the log_hold pad
--------------------------------------

The first layout stopped at the gate before detailed routing, on the output window::

    slow: setup WNS -0.369 ns, TNS -1.836 ns, hold -0.188 ns
    func_slow: setup WNS -0.411 ns, TNS -2.046 ns, hold -0.188 ns
    log_data[14] (output)                  10.29   10.66   -0.37 (VIOLATED)

The placer had put ``port_skid`` at (2276, 1036), between the ``log_hold`` pad and the csr
that writes ``log_skid``, about 900 um below the beat registers. The clock leaf script hangs
it on the matched log port leaves with every other clk_div register, and moves the clk_div
reset synchronizer beside the nearest of them, so both landed in the datapath channel. That
leaf stretched the clk_div sinks from 1.69 to 1.99 ns at slow (release 2.0: 1.22 to
1.30 ns). The flow now fences the two skid registers into the rows below the ``log_hold`` pad
(``flow/fast_place_setup.tcl``), where the plan puts them.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - first layout
     - skid registers fenced
     - release 2.0
   * - clk_div sinks, tree stage
     - 1.69 to 1.99 ns
     - 1.68 to 1.77 ns
     - 1.22 to 1.30 ns
   * - output window setup, hold, tree stage
     - -0.083, -0.043 ns
     - +0.061, +0.020 ns
     - +0.016, +0.035 ns
   * - setup and hold WNS, global route, fast mode
     - -0.369, -0.188 ns
     - +0.072, +0.056 ns
     - +0.029, +0.064 ns (func)
   * - setup WNS, global route, func mode
     - -0.411 ns
     - +0.030 ns
     -

The func pass
-------------

With the setting held at 1 in every repair before it, the direct ``log_hold`` path reached the
tree stage 6.157 ns short at 115 MHz. The func pass brought it back, and the fast mode's paths
kept their slack (tree stage, estimated wires)::

    before the func pass, func_slow: setup WNS -6.157 ns, hold WNS 0.020 ns, log_hold setup -6.157 ns
    after the func pass, func_slow: setup WNS 0.019 ns, hold WNS 0.020 ns, log_hold setup 0.536 ns
    after the func pass, slow: setup WNS 0.061 ns, hold WNS 0.020 ns, log_hold setup 0.219 ns

The fast mode's ``log_hold`` figure is the path from the pad into ``port_skid``, whose enable
takes the pin by the change rule. At global route the func pass found nothing to repair in
func (+0.030 ns setup, +0.617 ns on the direct path), and the fast mode stayed met.

Routed layout, run 50
---------------------

The layout reached GDS in 15 minutes at four threads (``make fast-layout``), with 0 router
markers, 0 antenna violations, 36,007 cells and 693,605 um2. Global-route overflow was 2,266
on the placed design and 1,382 after the trees (release 2.0: 2,759 and 1,975). The pad order
read from the routed layout equals the deep-log part's committed file byte for byte, so the
configuration compares with that file.

A sign-off run on it, ``--only parasitics,slack,clocks,electrical``, passed all four checks.
Worst slack at the slow corner, with extracted parasitics and 5% OCV:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - func (115 MHz)
     - fast (125 MHz)
     - release 2.0 (func)
   * - register setup
     - +1.768 ns
     - +1.365 ns (``lane_slipped[0]``)
     - +1.134 ns
   * - output window setup, hold
     - +0.283, +0.736 ns
     - +0.325, +0.736 ns
     - +0.276, +0.699 ns
   * - hold (write data into bank 1)
     - +0.061 ns
     - +0.061 ns
     -
   * - ``log_hold`` into the beat registers (direct path)
     - +0.414 ns
     - held by the case constant
     - +0.230 ns
   * - ``log_hold`` into ``hold_late``, ``port_skid``
     - +2.224, +1.059 ns
     - +0.874, +0.048 ns
     -

Hold is +0.052 ns at fast in every mode, shift setup is 0 ns on the lockup latches that borrow
(as in release 2.0), clock slew 115 ps, port skew 0.498 ns. The ``log_hold`` rows come from a
timer session of our own on the run's slow-corner SPEF and the mode's SDC files.

The thinnest fast-mode path is the pin into ``port_skid``, whose enable takes ``log_hold`` by
the change rule: +0.048 ns, of which a hold delay cell that repair put on its D pin takes
0.645 ns. The pin's path needs no such cell (+5.208 ns of hold), so the cell serves the
register's other inputs, and the flow has no means yet to put it on those alone.

Burst IR drop at 125 MHz, runs 50 and 51
----------------------------------------

``make fast-ir-burst-place`` runs the all-fail burst check on the placed design with the fast
mode's clocks, without parasitics. It misses on VSS::

    VDD: worst drop 2.349 % (28.19 mV) at u_pad_log_data_11 (2482.0000, 2012.2750)
    VSS: worst drop 3.404 % (40.84 mV) at u_pad_clk_out (2001.0000, 2001.7250)
    ir_burst FAIL: VDD 2.349 %, VSS 3.404 % in the burst, 133.7 mW in the core of which 33.1 mW in the macros, limit 3 %, 1 misses

On the routed layout, with the sign-off run's typical-corner parasitics, the same check gives
VDD 2.378% and VSS 3.422% (184.3 mW in the core), so the miss stands after routing. On release
2.0's placed design at 115 MHz it gives VDD 2.014% and VSS 2.774%, and 1.903% and 2.614% on
that part's routed layout. More supply pads are needed (review finding S5). The check's two
bad inputs (a limit of 0.01% and a VDD pad taken out) fail as they should.

The core power rose by 6.5% from release 2.0 (125.5 to 133.7 mW in the burst at placement), but
the VSS drop by 23%. The worst node is the ``clk_out`` pad at the middle of the north row, about
1.1 mm from the north row's one supply pair at its west end. Run 51 added one VDD and VSS pair
at the north end of the east row and one in the free sites at the north end of the west row,
where the plan allows supply pads (``PAD_RING_SUPPLY_PAIRS=1``, new pad instances in the
grade's chip RTL). No signal pad and no other supply pad moved, and the deep-log part's
floorplan written with the changed pad ring script equals run 48's (DEF compared). At placement::

    VDD: 9 supply pads as sources (u_pad_vdd_e0, u_pad_vdd_e1, u_pad_vdd_e2, u_pad_vdd_n0, u_pad_vdd_s0, u_pad_vdd_s1, u_pad_vdd_s2, u_pad_vdd_w0, u_pad_vdd_w1), 211 pad ring shapes added
    VDD: worst drop 2.083 % (24.99 mV) at u_pad_log_data_9 (2161.0000, 2012.2750)
    VSS: worst drop 2.844 % (34.13 mV) at u_pad_clk_out (2001.0000, 2001.7250)
    ir_burst PASS: VDD 2.083 %, VSS 2.844 % in the burst, 136.5 mW in the core of which 33.1 mW in the macros, limit 3 %

.. list-table::
   :header-rows: 1

   * - Burst at 125 MHz, placed
     - run 50 (release 2.0's pads)
     - run 51 (two more pairs)
   * - VDD
     - 2.349%
     - 2.083%
   * - VSS
     - 3.404%
     - 2.844%

The margin is 0.16 points of the 3% limit. The pad order of the grade is now its own file,
doc/pad_order_fast.csv, which differs from the deep-log part's by the four new supply pads.

What was not run here
---------------------

Run 50's layouts had no whole sign-off run. The grade's layout with the supply pairs (run 52),
its sign-off runs and its own checks are recorded in `release 3.0 <release_3_0.rst>`_.

``make ci-fast`` ran once from an empty build folder in 5 minutes 24 seconds at four threads:
synthesis, placement, equivalence, the early sign-off run and the floorplan and spare checks
with their bad inputs passed, and it failed on the burst IR drop.
