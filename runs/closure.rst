Closure
=======

Runs 16 to 25 took the first full pass to the layout of release 1.0: the slip monitor in the
RTL, fill kept clear of the clock and capture wires, placement timing with budgeted latencies,
and the clock tree and lane capture fixed at their causes. Timing figures are sign-off's, from
``signoff run --only timing`` on its own extraction, and the clock, spread and skew figures are
the own checks' on the same parasitics, at slow unless a row says otherwise. Runs 17 to 25 were
built with ``make layout LAYOUT_BUILD=...`` beside the main build, each from the netlist and
scripts named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk_core insertion, skew (ns)
     - Lane spread (ns)
     - Sign-off timing
     - Outcome
   * - 16
     - first slip monitor; fill 2.52 um from clock and capture wires; clock gates among their
       registers
     - 2.93 to 3.44, 0.510
     - 0.826 (rx1)
     - passes
     - whole sign-off but mutants passes, DRC with density 0 markers (69 min); lane spread
       over 0.8
   * - 17
     - each capture register straight above its pad buffer
     - 2.40 to 2.82, 0.428
     - 0.706 (rx1)
     - passes, hold 0.047
     - kept
   * - 18
     - window-sum slip monitor (the final RTL)
     - 2.43 to 3.24, 0.813
     - 0.696 (rx2)
     - setup -0.003, one pin at 303 fF (limit 300)
     - skew over 0.6
   * - 19
     - run 18 with an ECO that gave the clock cells under the latest gate four times the drive
     - 2.43 to 3.05, 0.619
     - 0.696
     - as run 18
     - not kept
   * - 20
     - registers beyond 200 um from their gate's median moved to it (285 moved)
     - 3.19 to 3.54, 0.344
     - 0.717
     - shift port skew 1.332 (limit 1.2)
     - insertion over 3.5
   * - 21
     - the same beyond 300 um (2 moved)
     - 3.15 to 3.53, 0.380
     - 0.726
     - fast hold -0.010, shift port skew 1.309
     - insertion over 3.5
   * - 22
     - run 21 with the builder's skew target at 0.5 ns
     - 3.13 to 3.70, 0.565
     - 0.698
     - fast hold -0.029
     - worse, not kept
   * - 23
     - beyond 450 um (1 moved)
     - 3.12 to 3.53, 0.410
     - 0.686
     - shift port skew 1.353
     - insertion over 3.5
   * - 24
     - run 23 with the trunk's buffer distance at 320 um
     - 2.37 to 2.72, 0.348
     - 0.700 (rx1)
     - passes, hold 0.066
     - kept
   * - 25
     - run 24 without moving registers
     - 2.36 to 3.29, 0.930
     - not run
     - setup -0.035
     - confirms both changes are needed

Lane spread. In run 16 the capture registers stood anywhere in their lane's fence, up to
540 um from the buffer of their own pad, and the slowest falling bit ran through the longest
wire (``rx1_data[0]``, 1.222 ns against 0.397 ns for the fastest rising bit). Run 17 places
each register in the first fence row above its buffer. What is left of the spread is the input
pad's own rise and fall (about 0.38 ns against 1.0 ns at slow).

Clock tree. The first RTL change moved the placement enough that one alignment row's register
landed 500 um from the other seven of its gate, and the tree builder drove that gate's
registers through eight levels of small inverters::

    clkbuf_5_1_0__00697_/Y (sg13g2_inv_4)   0.178 pF   0.243 ns
    clkbuf_6_1_0__00697_/X (sg13g2_buf_2)              0.296 ns
    u_core.g_lane[0].u_align.g_row[36].row[1]$_DFF_PN0_/CLK      11.574 (3.24 ns insertion)

Moving such registers to their gate's others (runs 20 to 23) cured the outlier but raised the
whole tree by 0.7 ns. The builder's log explains it: it spaces the trunk's buffers at the
widest gap between cells where that is more than the distance asked for, and the far register
had made that gap 321 um::

    [WARNING CTS-0945] -distance_between_buffers is not kept: ... Cells stand up to 321 um apart.

With the register moved the gap fell to 233 um (run 20) or under the 200 um asked for (runs 21
to 23), and the trunk took twice as many buffers. Run 24 asks for 320 um, which keeps the trunk
short whatever the placement, and moves only registers beyond 450 um from their gate's median
(the usual spread is under 200 um). Run 25 shows that the distance alone leaves the outlier
(0.930 ns of skew).

Placement timing. With the latencies budgeted in the plan (clk_core and clk_div 3.2 ns,
clk_out 7.7 ns), placement timing of run 15's database reads -2.98 ns as placed and +0.95 ns
after a trial setup repair that is not kept, so the placement meets the goal of -0.43 ns with
repair. The forwarded-clock window reads -1.39 ns there, because ``log_valid`` still drives its
feedback loads until the tree stage splits them off. Before, the whole design read -5.89 ns,
with ``clk_out`` at zero.

Fill. The fill keeps 2.52 um from every wire of the clock trees and of the lane data nets on
Metal1 to Metal5. The kit's extraction rules give no coupling at that spacing, against 25 to 63%
of a wire's own capacitance at the former 0.42 um. The kit's density rules alone pass on run
15's layout with the new fill (Metal1 to Metal5 at 39 to 52%), and the whole DRC of run 16 with
density has no marker.

Not run on runs 17 to 25: DRC, LVS, power, IR and the function checks, which run 16 and the
release run cover.
