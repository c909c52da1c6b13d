Pad ring joints and the pad cells' Liberty
==========================================

Two faults of the layouts of runs 74 and 76 did not show in sign-off. On the
west row the IOVDD pad abutted the input pad of ``clk_core``, and the kit's
main deck finds Cnt.b markers at that joint (at 227.600, 837.003 um on the
standard part, 1,113.003 um on the deep-log part and the grade); sign-off
reads no cut inside a pad. And the configurations gave the kit's
sg13g2_io_dummy.lib as the Liberty of the corner cell: that library also
defines every pad cell, so each corner read seven pad cells twice, and timing
took the dummy's arcs for them. Runs 75 and 77, which signed off the standard
and deep-log parts, read both faults.

Pad pairs (runs 82 and 85)
--------------------------

``make pad-pairs`` builds every ordered pair of the seven pad cells that the
chip uses, abutting in the cells' own frame (the left cell's right edge on the
right cell's left edge), and runs the kit's main deck's tables and
sg13g2_maximal.drc on them, density aside (run 85; run 82's first form of the
probe gave the same table). Alone, each pad shows only
``metal1_pin_Offgrid`` markers inside its clamp cells. At the joints:

.. list-table::
   :header-rows: 1

   * - Left pad
     - Right pad
     - Rules broken at the joint
   * - IOVdd
     - IOVdd, Vdd
     - Cnt.b, TV2.b
   * - IOVdd
     - IOVss, In, Vss
     - Cnt.b
   * - Vdd
     - Vdd
     - Cnt.b, TV2.b
   * - Vdd
     - IOVdd
     - TV2.b
   * - every other pair
     - 
     - none

The pad ring now puts a 1 um IO filler between any such pair. Every row's
orientation (R0 south, MX north, R90 east, MXR90 west) puts a cell's right
towards the next pad, and the ring stops on a row of any other orientation.
In this ring the rule keeps the filler of each IOVDD and IOVSS pair and adds
one between the west IOVDD pad and ``clk_core``: the five pads below it stand
1 um further south, on all three parts, and the dies are unchanged.

Pad Liberty and the lane capture leaves (runs 82 and 83)
--------------------------------------------------------

The corner cell's Liberty is now the build's copy of the kit's ring library,
cut before its first pad cell, so each corner reads every pad cell from its
own pad Liberty alone; the hand-off views, the fill and burst timing and the
own checks read the same copy. There the input pad falls about 0.6 ns slower
than it rises at slow. The lane capture leaves, hung halfway down each lane's
tree, then came late against the lane's mean arrival, and the early sign-off
runs of run 82 failed clocks. Hung from each lane clock mux's output (run 83),
every lane passes:

.. list-table::
   :header-rows: 1

   * - Part
     - Run 82, port skew at slow (limit 0.5 ns)
     - Run 83
   * - standard
     - rx0 0.638 (fail), rx1 0.454, rx2 0.496, seq 0.487
     - rx0 0.350, rx1 0.153, rx2 0.140, seq 0.108
   * - deep-log
     - rx0 0.557, rx2 0.581, seq 0.602 (fail), rx1 0.414
     - rx0 0.311, rx1 0.041, rx2 0.168, seq 0.331
   * - grade
     - rx0 0.620, rx1 0.666, rx2 0.609 (fail), seq 0.496
     - rx0 0.336, rx1 0.077, rx2 0.277, seq 0.244

Run 83's early sign-off runs (``--only`` parasitics, corners, slack, clocks,
electrical) pass every item on the standard and deep-log parts (setup
+0.009 and +0.017 ns in func at slow, hold +0.025 and +0.023 ns, both at
slow), and
``corners`` finds no cell defined twice. The grade failed one endpoint.

Grade setup in the 125 MHz mode (run 84)
----------------------------------------

On run 83's grade layout the path from the delay register ``delays[67]`` to
lane 1's aligned ``fail_out[1]`` missed setup at slow in the 125 MHz mode by
0.124 ns, the only endpoint of 14,177 (the next +0.392 ns). Its register, of
the smallest drive, drove 207 fF over 0.7 mm (1.18 ns), and a NOR2 on the
path drove 93 fF (1.08 ns). The ECO stage's new fix (ECO_SIZE_CELLS,
flow/eco_size.tcl) gives the two the next drive up (sdfrbpq_2, nor2_2). The
ECO stage rerouted 12 nets with 0 router markers and 0 antenna violations,
and the early sign-off run passes every item: setup +0.054 ns in the 125 MHz
mode and +0.012 ns in func at slow, hold +0.034 ns at fast, clocks 45 of 45.

The pad ring's own DRC (runs 84 and 86)
---------------------------------------

``make check-pad-ring-drc`` cuts the band between each die edge and the pad
cells' inner edge out of the final GDS, taking every instance and top-level
shape that touches it whole, and runs the kit's main deck's tables and
sg13g2_maximal.drc on the cut, density aside. It runs the same decks on each
pad-ring cell alone with its bond pads. A marker of the cut that equals a
cell's own, or covers one of the same rule where the shapes of abutting cells
merge, is listed and not counted; any other is a miss. Its bad input, an IOVDD
pad abutting an input pad, fails it with 82 Cnt.b markers
(``make check-pad-ring-drc-fault``).

.. list-table::
   :header-rows: 1

   * - Part (layout)
     - Cnt.b, TV2.b
     - Misses
     - Listed as the cells' own
   * - standard (runs 83 and 86)
     - 0
     - Pad.d1R: 42 markers at 10.97 um
     - 56,279 in the pad cells (Pad.kR, Pad.fR, metal1_pin_Offgrid); Pad.d1R 95 at 8.14 um
   * - deep-log (run 83)
     - 0
     - Pad.d1R: 40 markers at 10.97 um
     - 56,279 in the pad cells; Pad.d1R 95 at 8.14 um
   * - grade (run 84)
     - 0
     - Pad.d1R: 44 markers at 10.97 um
     - 58,665 in the pad cells; Pad.d1R 99 at 8.14 um

The standard part's ring was checked on run 83's GDS (run 84) and again
after run 86's ECO stage, with the same markers. The report of run 86, cut
to its first and last lines::

    cut of build/collagen/final/collagen_chip.gds: south 4002.0 x 320.6 um (46 cells);
        north 4002.0 x 320.6 um (61 cells); west 320.0 x 1112.8 um (22 cells);
        east 320.0 x 1112.8 um (31 cells)
    pad-ring cells alone, each with the bond pads on its edge: 14 kinds, 160 in the cut,
        1142 markers of their own
    Pad.kR: 54720 markers that the cells show alone, not counted
    Pad.d1R: 95 markers that hold one that a cell shows alone, grown where the shapes of
        abutting cells merge, not counted
    MISS Pad.d1R: 42 markers, at (3860.070, 873.540); (3860.070, 873.540); (3860.070, 881.457);
        (3860.070, 881.457); (3860.070, 1119.457) um and more
    pad_ring_drc FAIL: 42 markers of the kit's decks in the pad ring, Pad.d1R 42

Pad.d1R is the maximal deck's recommended space of 11.2 um from a pad
opening to Activ inside the chip. Each pad cell's guard ring stands 8.14 um
from its own bond pad's opening, which the cells show alone. The 42 misses
are where a bond pad's opening corner lies 10.97 um from the guard ring of
the filler, corner or pad cell beside its own. Meeting the rule would move
every bond pad outwards by 3.1 um, which changes the pad ring of all three
parts; it is listed as a miss.

Whole sign-off runs (run 84)
----------------------------

``signoff run`` with ``--record`` on run 83's layouts of the standard and
deep-log parts, side by side at ``-j 5``: both SIGNOFF PASS with 30 checks
(``corners`` with no cell defined twice), in about two hours each. The
standard part's run judged its layout before the ECO stage of run 86, and
its figures in runs/signoff.csv were replaced by run 87's.

.. list-table::
   :header-rows: 1

   * - Part
     - Setup, func at slow
     - Hold
     - IR drop, workload
     - Power at typical
   * - standard (before run 86)
     - +0.009 ns (output window, ``log_data[5]``)
     - +0.025 ns at slow, +0.028 ns at fast
     - 1.038% VDD, 0.727% VSS
     - 63.86 mW
   * - deep-log
     - +0.017 ns (output window, ``log_data[0]``)
     - +0.023 ns at slow, +0.049 ns at fast
     - 0.747% VDD, 0.644% VSS
     - 64.42 mW

Own checks (run 85)
-------------------

The own checks after sign-off (``make signoff-checks``, ``deep-checks``,
``fast-checks``), pad ring DRC aside, with the parasitics of the early
sign-off runs of runs 83 and 84:

* Standard part, run 83's layout: 12 of 14 pass. ``check-clock-tree`` and
  ``fill-timing`` miss on clk_core's skew at slow, 0.942 ns (0.986 ns with
  the fill) against 0.6 ns: the eight registers behind the clock gate of lane
  0's alignment row 65 came 3.06 to 3.33 ns after the clock pin, on a branch
  of 27 buffers in ten levels that ran out to x = 1,946 um and back; the
  earliest sink is 2.386 ns.
* Deep-log part: every check passes; the all-fail burst's IR drop (``make
  check-ir-burst``) misses, 2.613% on VDD and 3.947% on VSS.
* Grade: every check passes in func and in fast but two: ``fill-timing`` in
  func (setup -0.006 ns at slow with the fill on the direct ``log_hold`` path
  into ``log_data[14]``'s register, +0.106 ns without it) and the burst's IR
  drop at 125 MHz (2.431% on VDD, 3.251% on VSS). The burst check charges
  the pad cells' Liberty power, 105.45 mW of the 279.95 mW in all on the
  grade, to the core grid at the pads, and its worst VSS point is the
  ``clk_out`` pad.

Standard part's clock branch (run 86)
-------------------------------------

The ECO stage's new fix (ECO_CLOCK_GATES, flow/eco_clock_branch.tcl) takes
the 27 buffers below the gate of lane 0's alignment row 65 out and drives its
eight registers from a chain of buffers at their centroid, one stage longer
at a time until their mean arrival at slow, on the flow's estimate, reaches
the median of clk_core's register clock pins: 9 stages, mean 2.739 ns
against a median of 2.643 ns (the estimate had read the old branch at
2.784 ns, where extraction gave 3.06 to 3.33). The stage rerouted 12 nets
with 0 router markers and 0 antenna violations. The early sign-off run
passes every item, with the same worst slacks (func setup +0.009 ns, hold
+0.025 ns at slow), and clk_core's skew is 0.520 ns at slow and 0.223 ns at
fast.
The own checks on run 86's layout, with its early run's parasitics, pass
all 13 and the latency run: clk_core's skew is 0.537 ns at slow with the
fill (+7.9% net capacitance), where setup keeps +0.019 ns and hold
+0.007 ns.

Standard part signed off (run 87)
---------------------------------

``signoff run`` with ``--record`` on the standard part's layout after run 86's
ECO stage: SIGNOFF PASS with 30 checks. Func setup +0.009 ns at slow (the
output window, ``log_data[5]``), hold +0.025 ns at slow and +0.028 ns at
fast; 0 DRC markers of 863 rules with density; LVS passes (25 of 25 items);
workload IR drop 1.036% on VDD and 0.728% on VSS; 63.85 mW at typical. Its
figures are the standard part's rows of runs/signoff.csv. The verdict line::

    SIGNOFF PASS collagen: 30 passed; not applicable: frozen, levels, faults, record

Grade's routing, LVS and DRC (run 88)
-------------------------------------

``signoff run --only routing,antenna,lvs,drc`` on the grade's layout after
run 84's ECO stage: SIGNOFF PARTIAL with all four passed. DRC ran the 863
KLayout rules with density and found 0 markers (1,377 ``Pad.fR`` markers
where a bond pad meets its I/O cell, inside the kit's cells, not counted);
LVS passes 25 of 25 items. The grade's whole run has not run on this layout.
