Collagen-FCM design review
==========================

The plan was reviewed before any design work, against the requirements alone.
The cases R1 to R7 were worked through from the kit's LEF and Liberty figures,
without a flow run, and the plan was fixed for every finding. Cases found after the plan was fixed follow as L1 to
L4, with what was decided. The first full pass (run 15) was then read against its run records,
constraints, checks and layout, and its findings follow as F1 to F6. Release 1.0 was then read
as integration would take it (README, run records, layout picture and the reports of a
``make signoff`` in a clean checkout), and its findings follow as G0 to G6. Release 1.1 was
read the same way, and its findings follow as H1 to H5. The metal ECO of release 1.2 was
reviewed twice before it was built: the change as first proposed, as J1 to J3, and the plan's
section on it, against the interface document alone, as K1 to K4. Release 1.2 was then read
as integration would take it, and its findings follow as M1 to M5. The deep-log part of
release 2.0 carries the hazards D1 to D3, found in its architecture before the plan was
written, and the plan's section on it was then reviewed against the requirements and the
interface document alone, as P1 to P5. Release 2.0 was then read as integration would take
it, and its findings follow as N1 and N2. The plan of the 125 MHz grade (release 3.0) was
reviewed against the requirements alone before its RTL was written, and its findings follow
as S1 to S5, each fixed in the plan. Six faults of the RTL that every part shares, found
against the interface document on legal input after releases 1.2 and 2.0.1 and the grade's
first layout, follow as T1 to T6, and a pin timing of the interface that no check held as T7.
A common pause that T6's hold still flagged and a clock skew of the standard part's layout that
only the metal fill showed follow as T8 and T9, and a common pause that T8's hold still flagged
after a rejoin as T10. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - ``log_data`` rising through a test mux and the 30 mA pad lands about
       0.5 ns outside the window at slow against a one-buffer ``clk_out``
       branch. 5% OCV on two 5 ns branches alone costs 0.5 ns.
     - high
     - No test mux in an output branch (chains end on the beat registers).
       Output registers beside their pads. ``clk_out`` is a replica branch
       through a delay cell and the same pad, trailing rising data by 0.01 to
       0.26 ns at slow. North clk_div leaves within 0.05 ns.
     - sign-off ``slack`` (output budgets in func at slow, typical and fast) and
       ``make check-output-skew`` at slow and fast, both on runs 14 and 15
       (runs/signoff_first.rst): output setup 0.259 ns and output hold
       0.694 ns worst at slow (0.329 and 0.778 ns at fast); output skew -0.418
       ns at slow and -0.449 ns at fast against the +/-1.0 ns window
   * - R2
     - A compare lane released from soft reset in mid-traffic leaves the other
       lanes 4 to 6 entries ahead for good. Latency becomes 13.5 to 15.6 core
       cycles and a FIFO overruns. A late lane clock or a re-enabled lane does
       the same.
     - high
     - Lanes join without trimming or stalling the others. Held lanes keep
       their FIFO in reset, starving or overflowing lanes are dropped with a
       sticky bit, and delays are recalibrated after each join. Join and drop
       thresholds as amended by L1.
     - bench runs lanes, latency and resets
   * - R3
     - The input pad rises in 0.13 ns and falls in about 0.7 ns at slow, which
       uses 0.55 to 0.65 ns of the 0.8 ns lane spread. With 0.5 ns of lane
       clock skew the spread reaches 0.89 ns, and scan taps load four pads per
       lane.
     - high
     - Spread taken over every bit and both edges against the capture edge.
       Budget: pad 0.55 to 0.65 ns, capture skew 0.05 ns on one leaf, routes
       0.1 ns. One identical buffer beside every data pad, with the scan tap
       behind it.
     - ``make check-lane-spread`` at slow and fast on runs 14 and 15
       (runs/signoff_first.rst): worst spread 0.728 ns (rx1) at slow and
       0.279 ns at fast against 0.8 ns, every data bit and both edges
   * - R4
     - Closing the write bank whenever the drain waits on it closes banks after
       1, about 17 and about 240 records in an all-fail burst from empty. The
       log is full at about 1,800 records and a 2,000-vector burst loses 200.
     - high
     - First limited to banks quiet for 16 core cycles. Replaced by the fix of
       L2, which has no early close.
     - bench run burst, bank hand-over proof (capacity property)
   * - R5
     - Four macro columns leave 152 um of width. Three gaps of about 50 um
       (about 127 tracks each) can't carry 200 to 330 vertical signals, and
       40 um channels between SRAMs fail global route on this kit.
     - medium
     - Banks paired at minimum spacing and flush with the core edges, leaving
       one corridor of about 130 um with ``log_writer`` at its foot. If the
       corridor overflows, the die is widened by a south supply pair.
       The channel between the macro rows was then set to 160 um from the
       congestion map.
     - ``make congestion`` on the placed design (runs/place_channels.rst) and the
       global route of the routed layout of runs 14 and 15 (runs/signoff_first.rst):
       no gcell edge short of tracks, the tightest gcell at 100% at the top of
       the corridor, and 0 markers after detailed routing
   * - R6
     - In shift ``clk_out`` carries clk_core with 1.2 ns setup uncertainty, so
       the +/-1.0 ns window fails before OCV. Chains on separate tester clocks
       would put scan data 2 ns from ``clk_out``.
     - medium
     - Window and ``log_hold`` budgets apply in func only. In shift every
       register runs on clk_core through the root muxes, and ports are timed
       against clk_core at its pin with half the tester period.
     - sign-off ``slack`` in shift at slow, typical and fast, and
       ``make check-scan-flush`` through all 16 chains, both on runs 14 and 15
       (runs/signoff_first.rst): shift setup met (0 ns on a latch that
       borrows) and hold 0.179 ns at slow and 0.033 ns at fast; all 16 chains
       shift 512 random bits with the functional inputs random
   * - R7
     - A register in front of ``log_hold`` lets one more beat go after the
       receiver raises it.
     - low
     - ``log_hold`` gates the beat registers' enable directly.
     - bench run hold (hold toggled on every beat)
   * - L1
     - A lane joins with one entry at a core edge. Its next entry is seen
       10 ns later, just after the following edge, at which the sequencer lane
       holds two entries. The two-entry rule drops the healthy lane one cycle
       after it joined.
     - high
     - A lane joins with the newest entry already seen one core cycle before
       the step. An empty joined lane is dropped only when another holds four.
       The assertion holds three at most. The lockstep wait becomes about 2.15
       cycles and the latency budget about 11.4 core cycles.
     - bench runs lanes and latency
   * - L2
     - ``log_hold`` high, ten failing steps, a gap that closes bank 0 early,
       then 1,536 failing steps. Banks 1 to 3 fill and the writer needs bank
       0, which still holds ten records, so the log overflows with about 500
       places free.
     - high
     - Record n goes to bank n mod 4, the drain reads in order, and a read
       waits one cycle when that cycle writes the same bank. No early close.
       Full means 2,048 records stored. Write and drain never share a bank in
       any cycle. This also covers R4's case.
     - bench run burst, bank hand-over proof (full only with 2,048 records
       stored)
   * - L3
     - After ``rst_n`` the sequencer lane can join in the middle of a reload,
       and its address beats are decoded as commands.
     - medium
     - The sequencer lane obeys no command until it has popped seven
       consecutive IDLE beats (STATUS ``seq_synced``). The sequencer's start-up
       rule is in the interface document.
     - bench run sequencer
   * - L4
     - The plan did not say which step a reloaded address belongs to, so the
       address in records near a reload could not be checked.
     - low
     - The address belongs to the step after the sixth beat, and the old count
       continues until then. Most significant nibble first.
     - bench run sequencer
   * - F1
     - ``clk_seq`` stops for a few lane cycles while the compare lanes run,
       fewer than an overflow takes. No step happens meanwhile, so every
       joined compare FIFO gains that many entries and keeps them, and every
       later cycle number, address and locate result is off by the pause. No
       lane is empty, so none is dropped, and no STATUS bit changed.
     - high
     - RTL change after the freeze: STATUS ``lane_slipped`` (one bit per
       compare lane, w1c). From each join the monitor sums the difference
       between the lane's and the sequencer lane's FIFO counts over
       windows of 128 core cycles and flags a window whose sum moves by half a
       vector from the first. The bit holds until the lane has been reset
       and has joined again, and the integration notes give the
       recalibration.
     - bench run lanes: ``clk_seq`` pauses of 1, 4, 10 and 12 lane cycles and a
       one-cycle pause of ``clk_rx`` flag exactly the slipped lanes, and
       every record after the recalibration matches the model; lanes within
       100 ps of ``clk_seq`` raise no flag. Sign-off ``bench`` on run 26, and
       ``coverage`` and ``mutants`` on the same RTL (28 of 30 and 20 of 20;
       every mutant drawn in the monitor is caught).
   * - F2
     - The site-flag latency of 9.63 core cycles came from the RTL bench at
       zero delay, while the limit of 12 applies at the pins.
     - medium
     - ``make check-latency`` adds the routed delays at slow and fast: the
       lane side up to the pointer synchronizer against ``clk_core`` there,
       and ``clk_core`` to the ``site_fail`` pins through the divider, the
       ``clk_div`` tree and the pad into 10 pF.
     - ``make check-latency`` on run 26 (runs/closure.rst): 10.71 core cycles at slow
       (9.63 and 9.37 ns) and 10.09 at fast (9.63 and 4.02 ns) against 12
   * - F3
     - Mutants 4 (the sequencer overflow flag without its sticky term) and 17
       (the ``clk_div`` reset synchronizer's first stage never reset) survived
       and were called equivalent by reasoning.
     - medium
     - The release of every reset is now given edge by edge in the interface
       and tested exactly, but neither mutant changes a port. Both are proven
       equivalent with SymbiYosys: mutant 4 given that the synchronized
       overflow never falls out of reset (proven on the sequencer lane with
       two free clocks, and once more end to end), mutant 17 given that the
       record and site flags keep their reset values until the third core
       edge after release (proven: until edges 5 and 9).
     - ``make formal`` (six proofs) and ``make formal-faults`` (each proof fails
       on its bad input); bench run resets for the release timing
   * - F4
     - The bench's lane-step and depth-flag assertions were switched off after
       an overflow, so a later lockstep or depth fault went unseen.
     - medium
     - Both stay on. The depth-flag assertion leaves out only the cycle in
       which several entries arrive at once after ``clk_core`` stopped. The
       shallow-FIFO assertion holds an overflowed sequencer FIFO to draining
       and skips lanes only while a lane has slipped.
     - ``make sim`` (the simulator evaluates the RTL assertions): each fires on
       a deliberate fault after an overflow that passed silently before
   * - F5
     - ``place_wns`` read -5.888 ns on ``log_valid`` against ``clk_out``, whose
       replica branch exists only after the tree, so the figure said nothing
       about the placement.
     - low
     - Placement timing reads the functional constraints with the plan's
       budgeted latencies and reports the forwarded-clock window apart.
     - ``make place-timing`` on run 26: the rest reads -2.02 ns as placed and
       +0.92 ns after a trial setup repair (goal -0.43 ns with repair); the
       window -1.15 ns, with ``log_valid``'s feedback loads still on it
   * - F6
     - Metal fill stood 0.42 um from signal wires, outside the parasitics,
       with 35 ps of ``clk_core`` skew margin and 72 ps of lane spread margin
       left at slow.
     - medium
     - Fill keeps 2.52 um from every clock-tree and lane-capture wire on
       Metal1 to Metal5, where the extraction rules give no coupling. The
       skew was cut at its causes: clock gates stood away from their
       registers with small inverters under them, so each gate is placed
       among its registers before the tree, and a register far from its
       gate's others is moved to them. The trunk's buffer distance is fixed
       at 320 um, since the tree builder otherwise followed the widest gap
       between cells (runs/closure.rst).
     - sign-off ``drc`` with density on runs 16 and 27 (0 markers) and
       ``make check-clock-tree`` on runs 26 and 27: clk_core skew 0.348 ns at slow
       (0.565 before), insertion 2.37 to 2.72 ns; lane spread 0.700 ns
       (0.728 before)
   * - Limits
     - The routing limit of Metal5 counted the bond pads' TopMetal2 pins as
       signal nets.
     - low
     - The limit is dropped from the specification's limits, and the project's
       own check holds every signal and clock wire to Metal1 to Metal5.
     - ``make check-signal-layers`` on run 26: 561,585 shapes of 35,571 signal
       nets on Metal1 to Metal5, the 63 port pins above them on the pads
   * - G0
     - ``make signoff`` alone from an empty build folder ended with exit 1:
       after SIGNOFF PASS and every own check, the views' bad inputs read
       build/collagen/views/collagen_chip.v, which only ``make views`` builds.
     - high
     - Every bad-input rule now depends on the files it reads, so
       ``views-fault`` builds the views from the final layout and the
       parasitics first. The README's release 1.0 section gives the erratum.
     - ``make views-fault`` from empty view folders (9 bad inputs, each failing
       with its own miss); ``make signoff`` from an empty build folder in the
       release 1.1 run 36
   * - G1
     - No spare cells: a logic fix found after the masks are made would need
       every layer again.
     - high
     - 38 islands of 14 spare cells (two NAND2, two NOR2, two INV2, AND2,
       A21OI, O21AI, MUX2, XOR2, BUF4 and two flip-flops with asynchronous
       reset) with their own tie cells stand on a grid that leaves no row site
       more than 247 um from an island, plus one beside each lane's capture
       registers, the lane step, the CSR and SPI, the log writer and the drain.
       They are placed and fixed before the logic, kept from repair, the scan
       chains and the clock tree, and need no sign-off exception.
     - ``make check-spares`` on every layout (fails on a missing island and on
       a spare input moved onto a logic net); the ECO trial, which takes two
       spare inverters into a data net with metal and vias only and passes
       sign-off's frozen, equiv, routing, antenna and drc checks
       (run 35, runs/eco_trial.rst)
   * - G2
     - The rows held fill cells only, after a settings comment that decap
       cells break M1.b next to some cells, which no run recorded. About 1,860
       clock buffers and 6,265 registers switch at each ``clk_core`` edge with no
       on-die decoupling beyond the cells' own.
     - medium
     - The DRC run behind the comment was made: with decap cells in the fill
       step of release 1.0, the kit's Metal1 rules and sign-off's drc found no
       marker, so the comment was wrong. Decap cells now fill the row gaps
       before detailed routing, so that the router sees them, and fill cells
       take the gaps left. 108,950 decap cells give 3.72 nF between VDD and
       VSS (simulated at typical), 18.7 times the 199 pF that the clocks and
       registers switch per core cycle at typical.
     - runs 29 and 30 (runs/decap_clock_cells.rst); sign-off ``drc`` with density
       and ``lvs`` in the release 1.1 run 36
   * - G3
     - The headline setup slack was 0 on the first lockup latch of a chain,
       which borrows on the path from the lane data pins (scan inputs in
       shift). It hid each lane clock's worst path and made a false setup miss
       of 207 ps in the hand-off Liberty.
     - medium
     - The path from the lane data pins into the first lockup latches is false
       in func. Every lockup latch drives only scan data pins of scan
       flip-flops whose scan enable is 0 in func, which ``make check-lockups``
       proves on the final netlist, and the equivalence proof holds
       ``scan_en`` at 0. In shift the latches are real timing and still borrow
       (0 ns, with over 13 ns left past them), so the headline figure stays 0
       and each mode and clock group is reported apart.
     - ``make check-lockups`` (fails on a latch moved onto a data pin) and
       ``make report-groups`` (fails on late lane inputs and on missing
       parasitics), both among the own checks and reports of run 36
   * - G4
     - The Liberty models carried only late delays on the log outputs and no
       derates. A board timed from them saw an early window 4 ps short and lane
       margins about 150 ps better than the chip has.
     - medium
     - Each corner has a late and an early model. Setup and hold grow by the
       slack that sign-off's 5% derates take from each pin's worst path, and
       the output arcs are measured with the derates on. What Liberty cannot
       hold (the common clock path of ``clk_out`` and the log outputs, a check
       on ``log_hold``) is given as a margin in the integration notes.
     - ``make views-compare`` at slow and fast on every lane pin (limit 50 ps)
       and log output (limit 10 ps); ``make views-fault`` includes a shifted
       early model (run 36)
   * - G5
     - The ``clk_core`` tree had 48 ``buf_1`` and 25 ``inv_1`` stages and
       fanout-1 chains, and runs 18 to 25 showed it following small placement
       changes.
     - medium
     - Tried and not kept. Every one of those cells comes from the tree
       builder's balancing. Barred from the trees on two placements, the same
       loads were reached through longer chains of ``buf_2``: insertion rose by
       0.13 to 0.23 ns, and slow skew by 56 ps on release 1.0's placement.
       The sensitivity stays a listed weakness.
     - run 30 (runs/decap_clock_cells.rst); ``make check-clock-tree`` on every
       layout
   * - G6
     - The metal fill is drawn in the GDS alone, outside the parasitics, and
       stands 0.42 um from signal wires other than the clock and capture nets.
     - low
     - Measured, no change needed. The fill read back from the GDS and
       extracted as grounded metal at slow (the upper bound) adds 8.3% to the
       net capacitance and about 11% to the clock nets, since fill on the
       layers above and below crosses clock wires. On release 1.1 it costs at
       most 0.32 ns of setup (clk_rx2, 2.25 ns left) and 0.12 ns of hold
       (clk_div), 0.022 ns of lane spread (0.751 ns) and 0.025 ns of output
       window, and every limit holds.
     - ``make fill-timing`` (run 28, runs/fill_timing.rst; fails on a GDS without
       fill), and among the own checks of run 36
   * - H1
     - ``make check-spares`` wants every spare input on a tie net and the scan
       check every register on a chain, so any layout that uses a spare fails
       both, or passes a used spare flop by its name.
     - medium
     - Each check reads the ECO's own table and holds everything else as
       before: the spares check the connection table (every row must hold,
       every other spare pin stays tied or open), the scan check the table
       of registers left off the chains with their reasons. A used spare
       missing from the table, an unused spare input on a logic net and a
       register off the chains that the table does not name each fail.
     - ``make check-spares check-scan-flush`` with ``SPARES_CONNECTIONS`` and
       ``SCAN_EXCLUSIONS`` on the ECO layout (runs 37 and 39), their fault targets
   * - H2
     - The typical Liberty models are read back but never compared with flat
       timing.
     - low
     - ``make views-compare`` also runs at typical (lane pins within 2 ps,
       window within 0 ps on release 1.1), and checks that each model's
       voltage and temperature are the corner's, since a slow model read as
       typical stays within the bounds at 11 of 49 pins.
     - ``make views-compare``, ``make views-fault`` (11 bad views)
   * - H3
     - clk_div's sink spread rose from 0.46 to 0.62 ns at slow from release
       1.0 to 1.1, cause not traced.
     - low
     - Traced to its branch and sinks (runs/clk_div_spread.rst). A change to
       the base layers waits for the next base revision.
     - runs/clk_div_spread.rst
   * - H4
     - The ECO trial ran frozen, equiv, routing, antenna and drc only; no
       timing, LVS, IR or own check had run on a changed layout.
     - medium
     - Release 1.2 runs the whole sign-off and every own check on the ECO
       layout.
     - ``make signoff`` (the ECO configuration and the own checks on the ECO
       layout), run 40
   * - H5
     - The synthesized cell count reads 23,491 in the README and 23,447 in
       the release 1.1 record, and the growth to 35,648 placed cells is not
       broken down.
     - low
     - 23,491 is every instance of the synthesized netlist and 23,447 is
       sign-off's own count of it; the figure to set against the placed
       cells is 23,384 standard cells. ``make cell-classes`` breaks a netlist
       or DEF into classes that add up to the total and fails on a cell that
       no class takes.
     - ``make cell-classes``, ``make cell-classes-fault``
   * - J1
     - Site bits in CONTROL would be cleared by the slip recalibration's lane
       reset writes (0x27 then 0x07), so the flooding site is logged again
       and fills the log in about 22 us.
     - medium
     - The bits have a word of their own, LOG_SITE_OFF at 0x06, which no
       CONTROL write touches.
     - bench run ``site_off_limits`` (the recalibration writes with a site
       off)
   * - J2
     - The read-back and ID terms lie on the CSR read path, which missed by
       0.305 ns in run 31 before repair, and a metal change can neither
       upsize nor rebuffer it.
     - medium
     - Timed on the release 1.1 database before the islands were chosen:
       ``read_data[3:0]`` had 1.81, 1.66, 1.88 and 2.31 ns at slow. The new
       terms join at the D pins, one gate and about 100 um of wire each,
       except bit 3 with two gates. After routing the worst is
       ``read_data[1]`` at 1.273 ns. A first table tapped the address bits at
       their flops and cost another read path 0.274 ns; the taps moved to
       buffered copies (run 39).
     - runs 37 and 39 (sign-off timing of the ECO layout)
   * - J3
     - Plain flops feeding the log decision are unknown to scan capture, so
       the writer's next-record logic becomes untestable.
     - low
     - The new registers reset on ``core_rst_n`` and not ``test_mode``, in
       the patched RTL and by a spare inverter and AND2 in the layout, so
       scan capture sees every site on.
     - ``make check-scan-flush`` with the exclusion table; equivalence of the
       ECO netlist with the patched RTL; the scan record in
       runs/release_1_2.rst
   * - K1
     - The plan argues hold only for the changed data paths. The two clock
       leaves gain two flops each, which delays the clock to their five
       registers, and the new registers' D pins are one gate from SPI data
       registers on other leaves.
     - medium
     - Measured after routing on every D and SCD pin of both leaves and
       every new endpoint: worst hold 0.143 ns at fast (bit 3's own loop),
       0.168 ns on the leaves' existing registers, 0.297 ns on
       ``read_data[3:0]``; every setup slack there is over 1.27 ns at slow.
     - run 39; the sign-off timing of the ECO configuration
   * - K2
     - The section names no sign-off of the ECO netlist. A long wire taken
       from Q instead of Q_N would gate every site 0 step out of the log,
       and scan capture, with the register held at 0, would not see it.
     - medium
     - The ECO has its own configuration (``signoff/collagen_eco.toml``):
       equiv against the resynthesized patched RTL, rtl against the patched
       RTL, the bench on the netlist, and the frozen check. The section now
       names the pin of each long wire.
     - sign-off equiv, rtl and gatesim of the ECO configuration
   * - K3
     - The section's long-wire figures disagree with its own reason for
       placing bits 2 and 3 in ``south_b_4``, and bit 3's wire hangs on an
       inverter.
     - low
     - The routed lengths are 805, 1,212, 716 and 947 um for bits 0 to 3,
       behind a buf_4 for bits 0 to 2 and an inv_2 for bit 3. The section
       gives them. No antenna violation and no slew miss at slow.
     - runs 37 and 39 (routing, antenna and electrical checks)
   * - K4
     - The whole touched nets are routed again, so every path through
       ``command[6:0]``, ``write_strobe``, ``data[3:0]`` and the flags
       changes, not only the four read paths.
     - low
     - Sign-off times every endpoint at every corner in both modes, and the
       release record gives slack per clock group before and after, with
       recovery and removal of the new reset pins. This found the first
       table's load on the address flops (run 37), fixed in run 39.
     - runs 37 and 39; runs/release_1_2.rst
   * - D1
     - Clocking the macros about 0.6 ns ahead of their edge registers would pay
       for the 1024x64 access (7.16 to 7.58 ns at slow), but the clk_core skew
       limit of 0.6 ns counts the macro clock pins. Macros at 2.00 ns and edge
       registers at 2.60 ns with other sinks at 2.80 ns give 0.80 ns.
     - high
     - The bank read takes two cycles. The edge registers load only at the
       second edge after the read, with ``set_multicycle_path`` -setup 2 and
       -hold 1 from the macro clock pins. The drain reads bank b only when no
       write of b can reach the read's edge or the next, which a second
       write-port stage makes known at issue.
     - ``make deep-formal`` (``log_read``, ``log_fifo_deep``) and
       ``make deep-formal-faults`` (two bad inputs, each a counterexample);
       the burst run's bank phases; sign-off's skew and slack on the
       deep-log layout. The bench cannot see an edge register that loads one
       edge early, because the kit's SRAM model keeps ``A_DOUT`` through a
       write, and the multicycle pair would time such a register as if it
       were right. The ``log_read`` proof catches it: with the bad input
       tests/faults/log_bank_early.patch it ends in a counterexample at step
       6, and ``log_fifo_deep`` at step 7. Both run in CI (``ci-deep``) and
       in ``make signoff``.
   * - D2
     - Carried as release 1.2 built it, LOG_SITE_OFF resets while
       ``test_mode`` is 1. As scan flops on the chains the four registers would
       hold 0 through shift and cut up to four chains.
     - medium
     - The registers reset on the core reset alone and sit on the chains.
       ``test_mode`` masks them at the log decision.
     - ``make site-off-formal`` (deep task); ``make check-scan-flush`` and
       ``make scan-reach`` on the deep-log layout
   * - D3
     - LOG_LEVEL reaches 4,096 (0x1000), which a driver that masks bits 11:0
       reads as an empty log.
     - low
     - The interface ties the log's capacity and LOG_LEVEL's width to the ID.
       The bench takes the capacity from the ID it reads.
     - burst run: LOG_LEVEL reads 4,096 with 4,098 steps kept; a bench run on
       a copy that reads LOG_LEVEL as [11:0] fails the burst and overflow runs
   * - M1
     - Run 41, the clean checkout of release 1.2, records both verdicts but not
       the exit status of ``make signoff``.
     - low
     - The release run of release 2.0 records the exit status of
       ``make signoff``.
     - runs/release_2_0.rst: run 45 ended with status 2, from the deep-log
       part's sign-off run, which the out-of-memory killer ended (finding
       N1). Closed by run 48, ``make signoff`` of release 2.0.1 from an empty
       build folder: exit status 0 after 234 minutes
   * - M2
     - The bench cannot pin the core cycle at which a LOG_SITE_OFF write takes
       effect against a step at P3. An RTL one cycle late passes it.
     - medium
     - A formal property on csr and log_writer proves the log decision of the
       step at P3 against a reference register loaded by the write strobe, on
       release 1.2's sources and on the deep-log part's.
     - ``make site-off-formal`` (PDR, both parts) and
       ``make site-off-formal-faults``: each part's copy made one cycle late
       ends in a counterexample at step 3
   * - M3
     - clk_div's sink spread of 0.62 ns waits for a base revision.
     - low
     - The deep-log part is one, and carries the fix traced in
       runs/clk_div_spread.rst (matched leaves for every clk_div register).
     - ``make reports`` on the deep-log layout: clk_div sink spread 0.09 ns
       at slow and 0.05 ns at fast (run 45, runs/release_2_0.rst)
   * - M4
     - Fill timing is measured at slow only.
     - low
     - ``make fill-timing`` runs at slow and fast on the deep-log layout.
     - run 45: every limit holds with the fill at slow (setup 0.275 ns, hold
       0.289 ns) and at fast (setup 0.332 ns, hold 0.090 ns)
   * - M5
     - The integration notes give no clock headroom, so a faster speed grade
       could be planned on the bank read alone.
     - low
     - doc/integration.rst gives each part's headroom. The ``log_hold`` round
       trip (0.281 ns at slow on clk_out's 17.392 ns in release 1.1) bounds
       clk_core near 117 MHz in both parts. The bank read no longer binds in
       the deep-log part.
     - doc/integration.rst; sign-off slack of both parts
   * - P1
     - The plan left the all-fail burst outside the 3% static IR limit. From
       an empty log one bank is written every core cycle for about 38 us, and
       the macros draw about 25.5 mW at typical against 0.44 mW in the
       workload, long enough for the grid to carry it as a static load.
     - medium
     - An own check computes the static drop of each rail with the burst's
       activity on the routed layout, fed from the supply pads: the macros
       written one cycle in four each with toggling data, and the logic at a
       toggle rate of 0.2 per cycle from the inputs, which is about four times
       the workload's logic power. It fails above 3%.
     - ``make check-ir-burst`` and its two bad inputs (a limit far below the
       drop, a supply pad taken out): 1.903% on VDD and 2.614% on VSS on the
       release layout (run 45), 1.62% and 1.95% on release 1.2's
   * - P2
     - The plan's spare coverage of 245.4 um cannot hold in the channel, whose
       rows lie more than 70 um from the island row, and the band between the
       lower macro columns is further than 250 um from any island.
     - low
     - The island rows follow the outline: south rows spread over the band as
       many as keep its corners within reach, and an island in the corridor
       beside the lower macro row. The first layout still had a band corner
       252.2 um from an island, which the CI check found.
     - ``make check-spares`` on the placed design in CI and after sign-off:
       every row site within 245.4 um (run 44)
   * - P3
     - The plan describes ``VDD!`` as full height. Only 4 of its 68 Metal4
       stripes are, and 64 reach 38.8 um from the pin edge, so a VDD stripe
       must cross that band in both macro orientations.
     - low
     - The plan gives the pin geometry. The grid's Metal5 stripes start at
       each macro row's edge, and one VDD stripe crosses each row's band (die y
       1,362.6 and 1,581.6 um).
     - sign-off ``grid`` and ``lvs`` on the deep-log layout; the stripe
       positions read from the final DEF (run 44)
   * - P4
     - The 1024x64 macro adds ``A_BIST_ADDR[9]`` as well as ``A_ADDR[9]``. A
       wrapper patched from a pin list with only ``A_ADDR[9]`` leaves a
       floating input on all eight macros that no bench, LVS or equivalence
       run would see.
     - low
     - The wrapper ties ``A_BIST_ADDR[9:0]`` to 0 with the other test inputs.
     - rtl/lib/sram_1024x64.sv as ``deep/rtl.patch`` adds it; sign-off's LVS
       of the deep-log layout
   * - P5
     - The interface's meeting-point row says a read waits one cycle, where
       in ID version 3 it waits up to two.
     - low
     - The row gives the ID version 3 rule.
     - doc/interface.rst, "Meeting points"; the burst run's bank phases
   * - N1
     - Release 2.0 was tagged while no whole sign-off run of the deep-log part
       had ended. Its release run put a ``--release`` run beside the three
       sign-off runs of ``make signoff``, the machine's memory ran out and the
       kernel ended the deep-log runs. ``make signoff`` alone would have failed
       the same way: three runs at ``-j 5`` filled the 47 GB in their DRC decks
       (run 47).
     - high
     - ``make signoff`` runs at most two sign-off runs side by side (the
       deep-log lane beside the base and then the ECO), logs the memory every
       5 s with each run's peak, and gives the peak, the wall time and the
       exit status at its end. A ``--release`` run never runs beside another
       sign-off run. Release 2.0.1 is tagged only once its whole runs
       and the deep-log part's ``--release`` run have ended SIGNOFF PASS.
     - run 48 (runs/release_2_0.rst): ``make signoff`` from an empty build
       folder, exit status 0 after 234 minutes, all three configurations
       SIGNOFF PASS, the machine at 38.2 GiB at its peak; run 49: the
       deep-log part's ``--release`` run alone on run 48's build, SIGNOFF PASS
       after 68 minutes at 19.1 GiB, tag ``v2.0.1``
   * - N2
     - The reset_quiet proof, which discharges the div_reset proof's
       assumption that out_stage's inputs keep their reset values until edge
       3, was not run on the deep-log RTL, whose two-cycle read changes
       log_drain.
     - low
     - ``reset_quiet_deep`` runs the same claim on the deep-log sources:
       ``record`` and ``record_toggle`` hold until edge 6, one later than in
       the standard part, and the site flags until edge 9.
     - ``make deep-formal`` (k-induction, depth 12) and
       ``make deep-formal-faults``: the windows one edge longer end in
       counterexamples at steps 7 and 10; both in CI (``ci-deep``) and in
       ``make signoff``
   * - S1
     - A LOG_SKID change that takes effect when ``log_valid`` next falls has
       no bound and no visible moment. Written during a full log's drain,
       ``log_valid`` stays high across records for about 570 us, and a
       receiver that switches early loses beat 0 of the next record while one
       that switches late loses the skid beat.
     - high
     - The port takes a new setting only at an edge n with h(n-1) and h(n-2)
       high, where both rules keep it still. LOG_PORT bit 1 shows the setting
       in use, and the interface gives the order: raise ``log_hold``, write,
       poll, switch the receiver, drop ``log_hold``, then change the clock.
     - bench run ``latency +then=setting`` at 8.0 ns: four changes in
       mid-traffic by that order with a record on the pins, both ways, and a
       write with ``log_hold`` low or pulsed for one cycle that must leave the
       setting in use alone; proof ``skid_no_loss`` (LOG_SKID free, every beat
       taken once and in order), which fails on a copy that takes the setting
       at any edge and on a receiver that switches before the setting in use
       changes (``make fast-formal-faults``)
   * - S2
     - The setting resets to 0, which the fast mode's case constant assumes
       away, and the plan's rule on allowed settings contradicted itself.
       With ``rst_n`` at 125 MHz in mid-traffic, a record reaching the port
       under setting 0 drives the direct path at about -1.12 ns.
     - medium
     - One rule: setting 0 up to 115 MHz only, setting 1 at any rate up to
       125 MHz. Above 115 MHz software applies setting 1 after every
       ``rst_n`` before the sequencer starts. The case constant sits on the
       setting in use (``port_skid``) and its reason cites that rule.
     - bench run ``latency +then=setting`` at 8.0 ns with ``rst_n`` in
       mid-traffic and LOG_PORT written in the first cycle after it; the
       assertion in every 8.0 ns run that ``log_valid`` never rises while the
       setting in use is 0, which a workload run left at setting 0 trips
       (``make fast-bench-faults``); proof ``skid_case`` of the case
       constant. The assertion follows the setting in use as the bench's own
       record, checked against every LOG_PORT read, since the bench sees only
       the pins.
   * - S3
     - Signing off 3.0 at the tip in place of 2.0.1 does not sign off 2.0.1.
       The grade has another ID, register 0x07 and layout, and builds on the
       deep-log patches, so a later edit there would change 2.0.1's build with
       no run at the tip to see it.
     - medium
     - ``make signoff`` signs off all four configurations (1.1, 1.2, 2.0.1 and
       3.0), at most two runs side by side and under about 40 GiB by the
       schedule's construction.
     - not yet run: the release's ``make signoff`` from a clean checkout with
       four SIGNOFF PASS verdicts, its exit status, time and peak memory
   * - S4
     - A merged func and fast constraint set cannot time the direct
       ``log_hold`` path. With the setting free it sits at about -1.12 ns
       against 16.0 ns and repair spends itself on the north band, and with
       it held func's direct path is never repaired.
     - low
     - The flow repairs each functional mode with its own constraints, and
       func's direct path keeps its release 2.0 margin.
     - sign-off's slack in func, fast and shift at slow, typical and fast
       (run 54, 57 of 57 items); the direct ``log_hold`` path in func and the
       paths into the skid registers in fast, from a timer session on run 54's
       parasitics (runs/release_3_0.rst)
   * - S5
     - The IR remedy (more supply pairs) contradicted the kept pad order. The
       all-fail burst at 125 MHz comes to about 2.84% of the 3% limit.
     - low
     - Supply pairs may go into the east row or free sites of the west row,
       which changes supply pads only within the same outline. The burst check
       runs on the placed fast layout before routing.
     - ``make fast-ir-burst-place``: VSS 3.404% with release 2.0's pads and
       2.844% with the two new pairs at placement (runs 50, 51); ``make
       check-ir-burst`` at 125 MHz on the routed layout, VSS 2.760% (run 55)
   * - T1
     - A SITE_MASK write that completes as a site's first failing step enters
       P2, or one cycle later, leaves SITE_PINS at 0 beside a valid
       SITE_INFO, because the site result masked the P3 pins with the mask
       of the P3 cycle.
     - high
     - site_reduce carries each site's masked pins from P2 to P3 and
       site_locate stores them (192 flops).
     - bench ``site_mask_pins`` on every part; ``make conformance-faults``
       (tests/faults/site_pins_late_mask.patch)
   * - T2
     - A results clear in traffic loses the pin update of the step in P1 as
       well as the one in P2, so pins count from two steps after the site.
     - medium
     - In the clear's cycle pin_locate applies the P1 step's update on top of
       the cleared values.
     - bench ``clear_traffic`` on every part; ``make conformance-faults``
       (tests/faults/pin_clear_drops_step.patch)
   * - T3
     - A CONTROL write that holds a waiting lane in its join cycle lets the
       lane pop and show its fail bits at P0 for one step, which raises a
       site flag for one ``clk_out`` cycle.
     - high
     - The join term of lane_step's pop leaves out lanes held from the next
       edge.
     - bench ``hold_join`` on every part
   * - T4
     - ``log_empty`` reads 1 while the drain still holds up to two records
       that the receiver has not taken.
     - high
     - log_drain reports a record read, prefetched or on the port, and
       ``log_empty`` waits for it.
     - bench ``log_empty`` on every part; ``make conformance-faults``
       (tests/faults/log_empty_banks.patch)
   * - T5
     - An overflow-flag clear in the P3 cycle of the step that first finds
       the log full leaves record bit 123 at 0 in the next logged record.
     - medium
     - The clear arms the first-after-clear bit also when a step is lost in
       its cycle.
     - bench ``overflow_mark`` on every part; ``make conformance-faults``
       (tests/faults/overflow_mark_flag.patch)
   * - T6
     - A pause of all four lane clocks together drains every FIFO, and d
       stays at 0 against the reference of a lane that leads ``clk_seq``, so
       300 skipped edges set ``lane_slipped``.
     - medium
     - Each monitor holds its window in a common pause. The first rule,
       both FIFOs empty, missed the case of T8 and was replaced by T8's.
     - bench ``common_pause`` on every part, and the locked bench's ``lanes``
       run for the slips that must still be flagged
   * - T7
     - The constraints allowed 16.7 ns from ``clk_core`` to ``spi_miso``, so a
       chip whose ``spi_miso`` changed about 41.5 ns after a ``spi_sclk`` fall
       passed, against the interface's 35 ns.
     - medium
     - The output budget is 35 ns less three core periods, and the SPI inputs
       are bounded at 1.5 ns (plan, Budgets). The time is measured on each
       routed layout.
     - ``make check-spi-miso``, ``deep-check-spi-miso`` and
       ``fast-check-spi-miso``, each with its bad inputs
   * - T8
     - A pause of all four lane clocks that starts between a lane's edge and
       the ``clk_seq`` edge paired with it leaves one of the two FIFOs
       holding that beat, so T6's hold never starts and d stands at +1 or -1
       for the whole pause: 300 skipped edges set ``lane_slipped``.
     - medium
     - Each monitor holds, window position and sum alike, in a common pause
       that starts at any instant. T8's rule (no step, and its lane and the
       sequencer lane at one entry or none) missed the case of T10 and was
       replaced by T10's.
     - bench ``split_pause`` on every part, placements with the compare
       lane's edge first and with the sequencer's first; ``make
       conformance-faults`` (tests/faults/slip_split_pause.patch)
   * - T9
     - With the metal fill extracted, the standard part's clk_core skew at
       slow was 0.623 ns, over the 0.6 ns limit. One sg13g2_buf_2 above the
       latest sinks drove a long wire, with a stage of 0.39 ns where no other
       took over 0.28 ns.
     - medium
     - After the tree is built, a tree buffer whose stage lies more than
       0.08 ns over the tree's median gets the next drive up
       (flow/clock_branches.tcl).
     - ``make fill-timing`` on the standard part's layout of run 66
   * - T10
     - A lane that rejoins can pair with a ``clk_seq`` beat more than a lane
       period later, and then holds two entries from its edge to the next
       ``clk_seq`` edge. A pause of all four lane clocks that starts there
       leaves it at two, so T8's hold never starts and d stands at +2 for the
       whole pause: 300 skipped edges set ``lane_slipped``.
     - medium
     - Each monitor holds, window position and sum alike, while no step is
       popped and neither its lane's count nor the sequencer lane's count
       has changed from the cycle before, for more than 3 cycles (see the
       interface's Slip detection section). Slips of ``clk_seq`` and of one
       compare lane are flagged as before.
     - bench ``rejoin_pause`` on every part, lanes 2 to 4 ns ahead of
       ``clk_seq`` rejoined until one pairs more than a lane period ahead;
       ``make conformance-faults`` (tests/faults/slip_rejoin_pause.patch)
