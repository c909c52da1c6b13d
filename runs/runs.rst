Runs
====

One row per run that decided something. Timing is at the slow corner (1.08 V, 125 C)
with 5% derates and the specification's uncertainty. Area is standard-cell area.
``signoff.csv`` is generated: a sign-off run with ``--record`` writes it with its main figures
(run 26, from the timing, power, size and bench checks), and the record check of later runs
compares them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Area (um2)
     - Record
   * - synthesis, ALIGN_DEPTH 64, 8-entry lane FIFOs
     - synthesis
     - 0.00 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 400,010
     - `synthesis and alignment depth <synth_align_depth.rst>`_
   * - synthesis, ALIGN_DEPTH 80, 16-entry lane FIFOs
     - synthesis
     - -0.66 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 451,000
     - `synthesis and alignment depth <synth_align_depth.rst>`_
   * - channel 100 um, density 0.60
     - global route
     - n/a
     - n/a
     - n/a
     - 7,019
     - n/a
     - n/a
     - `channels from the congestion map <place_channels.rst>`_
   * - channel 160 um, read registers fenced
     - global route
     - n/a
     - n/a
     - n/a
     - 502
     - n/a
     - n/a
     - `channels from the congestion map <place_channels.rst>`_
   * - first placement with stitched scan chains
     - global route
     - -5.89 (ideal clocks, no repair)
     - -133.3
     - -0.57
     - 775
     - n/a
     - 623,620
     - `first placement <place_first.rst>`_
   * - routed, unstitched, capture leaf per lane (run 6)
     - final GDS
     - +0.047 (sign-off, func)
     - 0
     - -2.41 (shift)
     - 0
     - 0 router markers; 23 density markers
     - 665,643
     - `first routed layouts <route_first.rst>`_
   * - routed, stitched scan (run 10)
     - final GDS
     - -0.097 (sign-off, scan latch paths in func)
     - n/a
     - -3.52 (shift), -2.30 (func, scan latch)
     - 0
     - 0 router markers
     - 661,017
     - `first routed layouts <route_first.rst>`_
   * - routed, outline from the area at RTL freeze (run 12)
     - whole sign-off
     - 0 (sign-off, both modes)
     - 0
     - +0.044
     - 0
     - 25 density markers
     - 666,603
     - `first full pass <signoff_first.rst>`_
   * - capture registers fenced, new fill, ``make signoff`` (runs 14 and 15)
     - whole sign-off
     - 0 (sign-off, a latch borrowing; 0.259 at the log outputs)
     - 0
     - +0.033 (fast)
     - 0
     - 0
     - 661,394
     - `first full pass <signoff_first.rst>`_
   * - first slip monitor, fill clear of clock wires, clock gates among their registers (run 16)
     - whole sign-off but mutants
     - 0 (sign-off)
     - 0
     - +0.021
     - 0
     - 0, with density
     - 674,350
     - `closure <closure.rst>`_
   * - capture registers above their pad buffers (run 17)
     - final GDS
     - 0 (sign-off)
     - 0
     - +0.047
     - 0
     - not run
     - 663,109
     - `closure <closure.rst>`_
   * - window-sum slip monitor (run 18)
     - final GDS
     - -0.003 (sign-off)
     - -0.003
     - +0.027
     - 0
     - not run
     - 676,475
     - `closure <closure.rst>`_
   * - far registers moved to their gate, four variants (runs 19 to 23)
     - final GDS
     - 0 to -0.003 (sign-off)
     - n/a
     - -0.029 to +0.074
     - 0
     - not run
     - 678,420 to 683,203
     - `closure <closure.rst>`_
   * - trunk buffer distance 320 um (run 24); the same from the committed scripts (run 26)
     - final GDS, run 26 timing, power, IR and own checks
     - 0 (sign-off, a latch borrowing; 0.271 at the log outputs)
     - 0
     - +0.066 (fast)
     - 0
     - not run
     - 675,661
     - `closure <closure.rst>`_
   * - release 1.0, ``make signoff`` and ``--release`` in a clean checkout (run 27)
     - whole sign-off, SIGNOFF PASS
     - 0 (sign-off, a latch borrowing; 0.271 at the log outputs)
     - 0
     - +0.066 (fast)
     - 0
     - 0, with density and the extra rules
     - 675,661
     - `release 1.0 <release_1_0.rst>`_
   * - metal fill extracted as grounded metal at slow, release 1.0 layout (run 28)
     - final GDS with fill, extraction and timing
     - +0.271 at the log outputs (+0.273 with fill)
     - 0
     - +0.121 (+0.167 with fill; clk_div 0.318 and 0.217)
     - n/a
     - n/a
     - 675,661
     - `metal fill in the parasitics <fill_timing.rst>`_
   * - decap cells in the fill step of release 1.0's routed database (run 29)
     - final GDS, the kit's Metal1 rules and sign-off drc (main rules)
     - not timed
     - n/a
     - n/a
     - n/a
     - 0 (M1.b included)
     - 675,661
     - `decap cells and the smallest clock cells <decap_clock_cells.rst>`_
   * - decap cells before detailed routing; clock trees without buf_1 and inv_1 on two placements (run 30)
     - final GDS, sign-off timing, routing, lvs and own checks
     - 0 (sign-off, a latch borrowing)
     - 0
     - +0.015 to +0.066 (fast)
     - 0
     - main rules 0, density not finished
     - 675,661
     - `decap cells and the smallest clock cells <decap_clock_cells.rst>`_
   * - spare islands, decap cells, clock trees without buf_1 and inv_1 (run 31)
     - final GDS, sign-off logic, layout and timing, drc
     - -0.305 (CSR read; setup repair stopped on the lockup latches)
     - -0.56
     - not read
     - 0
     - 0, with density and the extra rules
     - about 683,000
     - `first layout with spares and decap cells <spares_first.rst>`_
   * - the flow's lockup cut, release 1.0's clock trees (run 32)
     - final GDS, sign-off timing and logic, own checks
     - +0.265 (clk_out), +0.536 (clk_core)
     - 0
     - +0.044 (fast)
     - 0
     - not run
     - about 683,000
     - `first layout with spares and decap cells <spares_first.rst>`_
   * - spare flops out of the tree build, leaves across a macro moved (run 33, release 1.1 layout)
     - final GDS, sign-off timing, power, IR, size, bench (recorded), own checks
     - +0.265 (clk_out), +0.536 (clk_core); shift 0 (a latch borrowing)
     - 0
     - +0.060 (fast)
     - 0
     - not run
     - 682,906
     - `clock tree with the spare islands <clock_spares.rst>`_
   * - spare ECO trial on the release 1.1 layout (run 35)
     - ECO stage and GDS of a copy; sign-off frozen, equiv, routing, antenna, drc
     - not timed
     - n/a
     - n/a
     - n/a
     - 0, with density and the extra rules
     - 682,906
     - `spare ECO trial <eco_trial.rst>`_
   * - first clean checkout of release 1.1, commit 54c6243 (run 34)
     - whole sign-off and --release: SIGNOFF PASS; reports and their bad input failed on the spare outputs
     - 0 (shift, a latch borrowing); func 0.262 (clk_out)
     - 0
     - +0.060 (fast)
     - 0
     - 0, with density and the extra rules
     - 682,906
     - `release 1.1 <release_1_1.rst>`_
   * - release 1.1, ``make signoff`` and ``--release`` in a clean checkout of 5de6951 (run 36)
     - whole sign-off, SIGNOFF PASS; own checks, bad inputs, views and reports pass
     - 0 (shift, a latch borrowing); func 0.262 (clk_out), 0.432 (clk_core)
     - 0
     - +0.060 (fast)
     - 0
     - 0, with density and the extra rules
     - 682,906
     - `release 1.1 <release_1_1.rst>`_
   * - release 1.0 rebuilt from its tag, clk_div tree traced against release 1.1 (run 38)
     - layout and sign-off parasitics only
     - not timed by sign-off
     - n/a
     - n/a
     - n/a
     - not run
     - as release 1.0
     - `clk_div sink spread <clk_div_spread.rst>`_
   * - release 1.2's metal ECO on release 1.1's final database, main build (run 37)
     - ECO layout; sign-off of the ECO configuration in groups, own checks and bad inputs pass
     - 0 (shift, a latch borrowing); func 0.262 (clk_out), 0.381 (clk_core)
     - 0
     - +0.060 (fast)
     - 0
     - 0 router markers; DRC with the release run
     - 682,906
     - `metal ECO for LOG_SITE_OFF <eco_site_off.rst>`_
   * - release 1.2's ECO with the address taps on buffered copies, main build (run 39)
     - ECO layout; parasitics, slack, electrical, equiv, rtl, frozen; own checks, views, reports
     - 0 (shift, a latch borrowing); func 0.262 (clk_out), 0.432 (clk_core)
     - 0
     - +0.060 (fast)
     - 0
     - 0 router markers; DRC with the release run
     - 682,906
     - `metal ECO for LOG_SITE_OFF <eco_site_off.rst>`_
   * - release 1.2, ``make signoff`` in a clean checkout of 0c3d8b6, then ``--release`` and ``make eco-handoff`` (run 40)
     - both sign-off runs SIGNOFF PASS, --release SIGNOFF PASS; own checks and 84 bad inputs pass; the scan-reach bad input did not run (make include order)
     - 0 (shift, a latch borrowing); func 0.262 (clk_out), 0.432 (clk_core)
     - 0
     - +0.060 (fast)
     - 0
     - 0, with density and the extra rules
     - 682,906
     - `release 1.2 <release_1_2.rst>`_
   * - release 1.2, ``make signoff`` in a clean checkout of e97074e (run 41)
     - both sign-off runs SIGNOFF PASS, own checks pass on both layouts; the ECO's bad inputs were still running when recorded
     - 0 (shift, a latch borrowing); func 0.262 (clk_out), 0.432 (clk_core)
     - 0
     - +0.060 (fast)
     - 0
     - 0, with density and the extra rules
     - 682,906
     - `release 1.2 <release_1_2.rst>`_
   * - deep-log part, provisional netlist, first outline (run 42)
     - GDS; sign-off parasitics, slack, clocks, electrical and IR pass
     - +0.276 (func, ``log_data[4]``)
     - 0
     - +0.006 (fast)
     - 716 before detailed routing
     - 0 router markers
     - 683,368
     - `deep-log layout <deep_layout.rst>`_
   * - deep-log part at its RTL freeze (run 43)
     - GDS; whole sign-off: slack fails on one hold path, the placed design's spare reach misses by 2.2 um
     - +0.279
     - 0
     - -0.035 (slow, bank 3 ``A_DIN[53]``)
     - 1,975 of the detailed-route reserve, no edge over its tracks
     - 0 router markers
     - 695,385
     - `deep-log layout <deep_layout.rst>`_
   * - deep-log part, island rows spread over the band (run 44)
     - GDS; sign-off parasitics, slack, clocks, electrical pass; spare reach 245.4 um
     - +0.276
     - 0
     - +0.090 (fast)
     - 1,713 of the detailed-route reserve, no edge over its tracks
     - 0 router markers
     - 699,952
     - `deep-log layout <deep_layout.rst>`_
   * - release 2.0, ``make signoff`` in a clean checkout of 8d42966 (run 45)
     - releases 1.1 and 1.2 rebuilt exactly, SIGNOFF PASS both; deep-log sign-off killed by the out-of-memory killer after 30 checks passed; every own check and bad input passes on all three layouts; exit status 2
     - 0 (shift, a latch borrowing); func 0.276 (clk_out), 1.134 (clk_core)
     - 0
     - +0.090 (fast)
     - 1,713 of the detailed-route reserve, no edge over its tracks
     - 1.1 and 1.2: 0 with density and the extra rules; deep-log: not reached
     - 699,952
     - `release 2.0 <release_2_0.rst>`_
   * - deep-log sign-off on run 45's build (run 46)
     - ended by the end of the session in the kit's DRC decks, after lock, design, size, structure, equiv, placement, LVS, grid and antenna had passed; no verdict
     - n/a
     - n/a
     - n/a
     - n/a
     - not reached
     - 699,952
     - `release 2.0 <release_2_0.rst>`_
   * - ``make signoff`` of 8d42966 on run 45's build, memory logged (run 47)
     - the three sign-off runs side by side at -j 5 filled the 47.2 GiB in their DRC decks and the kernel killed the deep-log run; run stopped; peaks 14.6, 17.1 and 20.6 GiB per run
     - n/a
     - n/a
     - n/a
     - n/a
     - not reached
     - 699,952
     - `release 2.0 <release_2_0.rst>`_
   * - release 2.0.1, ``make signoff`` in a clean checkout of 1e8a5c7 (run 48)
     - releases 1.1 and 1.2 rebuilt exactly, deep-log layout equal to run 44's; SIGNOFF PASS on all three (31, 31, 32 checks); every own check passes, 136 bad inputs fail as they should; exit status 0 after 234 minutes, peak 38.2 GiB in use
     - 0 (shift, a latch borrowing); func 0.276 (clk_out)
     - 0
     - +0.090 (fast)
     - 1,713 of the detailed-route reserve, no edge over its tracks
     - 0 with density and the extra rules on all three layouts
     - 699,952
     - `release 2.0 <release_2_0.rst>`_
   * - release 2.0.1, deep-log ``--release`` on run 48's build in a checkout of 83336c7 (run 49)
     - SIGNOFF PASS (31 checks) after 68 minutes alone on the machine, peak 19.1 GiB; tag ``v2.0.1`` on 83336c7
     - 0 (shift, a latch borrowing); func 0.276 (clk_out)
     - 0
     - +0.090 (fast)
     - 1,713 of the detailed-route reserve, no edge over its tracks
     - 0 with density (the release bars leave the extra rules out)
     - 699,952
     - `release 2.0 <release_2_0.rst>`_
   * - 125 MHz grade, first layouts in a build folder of its own with the files of 56633ed (run 50)
     - the first stopped at the route gate on the output window (-0.37 ns), with ``port_skid`` 900 um from the beat registers; with the skid registers fenced below the ``log_hold`` pad, GDS in 15 minutes; burst IR 3.404% on VSS at placement, over the 3% limit
     - +0.072 (fast mode, global route); routed, with sign-off's parasitics, func +1.768, fast +1.365
     - 0
     - +0.052 (fast)
     - 2,266 placed, 1,382 after the trees
     - not run
     - 693,605
     - `grade layout <fast_layout.rst>`_
   * - grade, one more VDD and VSS pair at the north end of the east and west rows, placed (run 51)
     - burst IR at placement 2.844% on VSS, 2.083% on VDD; the deep-log part's floorplan with the changed pad ring script equals run 48's
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - `grade layout <fast_layout.rst>`_
   * - grade layout with the supply pairs in the build folder, 33ec0ef (run 52)
     - GDS in 16 minutes; 0 router markers, 0 antenna violations
     - see run 54
     - 0
     - see run 54
     - see run 54
     - see run 54
     - see run 54
     - `release 3.0 <release_3_0.rst>`_
   * - grade, whole sign-off run on run 52 (run 53)
     - stopped after 8 minutes: ``crossings`` found the lane pins into the first lockup latches unlisted in the fast mode
     - n/a
     - n/a
     - n/a
     - n/a
     - not reached
     - n/a
     - `release 3.0 <release_3_0.rst>`_
   * - grade, whole sign-off run on run 52 with the crossing fixed (run 54)
     - SIGNOFF FAIL: power (the workload at 8.0 ns against func's 8.696 ns), and ir and record after it; every other check passed, DRC 0 markers of 863 rules, LVS 25 of 25; 127 minutes, peak 24.9 GiB
     - 0 (shift, a latch borrowing); func +0.281 (output window), fast register setup +0.900
     - 0
     - +0.006 (fast, ``site_fail[3]``)
     - n/a
     - 0 with density
     - 694,460
     - `release 3.0 <release_3_0.rst>`_
   * - grade, own checks in func and fast on run 52 with run 54's parasitics (run 55)
     - every own check passes in both modes; burst IR 2.760% on VSS at 125 MHz; fill leaves 0.010 ns of hold at fast
     - n/a
     - n/a
     - +0.010 (fast, with fill)
     - n/a
     - n/a
     - n/a
     - `release 3.0 <release_3_0.rst>`_
   * - grade, ``--only power`` and ``--only power,ir`` with power judged in the fast mode (runs 56, 57)
     - power passes, 58.456 mW at typical; workload IR 1.010% on VDD, 0.975% on VSS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 3.0 <release_3_0.rst>`_
   * - three parts with the interface mends and the spi_miso budget, laid out side by side (run 58)
     - standard, deep-log and grade layouts to GDS in 18, 25 and 25 minutes; 0 router markers each
     - +0.014, +0.024, +0.056 (route stage, estimated)
     - 0
     - -0.012, +0.003, -0.070 (route stage, estimated)
     - 0
     - n/a
     - 652,993; 682,075; 681,563
     - `interface mends <mends.rst>`_
   * - standard part and grade, whole sign-off runs with ``--record`` side by side (run 59)
     - SIGNOFF PASS both: standard 30 checks in 137 minutes, grade 30 checks in 171 minutes; machine peak 43.2 GiB with both DRC decks running
     - 0 (shift, latches borrowing); func +0.063 (standard), +0.065 (grade)
     - 0
     - +0.050 (standard, fast), +0.075 (grade, fast)
     - n/a
     - 0 of 863 rules, both
     - 707,400 (standard); 705,940 (grade)
     - `interface mends <mends.rst>`_
   * - standard part, own checks on run 58 with run 59's parasitics (run 61)
     - every own check passes but fill timing: clk_core skew 0.623 ns at slow with the fill extracted, over 0.6 ns (0.537 ns without); spi_miso 32.316 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `interface mends <mends.rst>`_
   * - grade, own checks in func and fast on run 58 with run 59's parasitics (runs 62, 62b)
     - every own check passes in both modes; spi_miso 32.297 ns (func) and 30.209 ns (fast) at slow; burst IR 2.592% on VSS at 125 MHz
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `interface mends <mends.rst>`_
   * - deep-log part, whole sign-off run with ``--record`` (run 60)
     - stopped after 82 minutes in its DRC decks, to free the machine; 13 checks passed, slack among them; no verdict
     - met (sign-off ``slack``, 36 of 36 items)
     - 0
     - met
     - n/a
     - not ended
     - n/a
     - `interface mends <mends.rst>`_
   * - deep-log part, own checks, bad inputs and proofs on run 58 with run 60's parasitics (run 64)
     - every own check passes; spi_miso 32.389 ns at slow; burst IR 2.847% on VSS; fill holds (clk_core skew 0.510 ns)
     - n/a
     - n/a
     - +0.038 (fast, with fill)
     - n/a
     - n/a
     - n/a
     - `interface mends <mends.rst>`_
   * - grade, ``--release`` run (run 63)
     - no verdict: still in mutants, DRC and LVS at the session's close; 10 checks passed
     - n/a
     - n/a
     - n/a
     - n/a
     - not ended
     - n/a
     - `interface mends <mends.rst>`_
   * - grade, hand-off views, model comparison and reports in func and in fast (run 65)
     - pass, after the cell-class table took repair's delay cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `interface mends <mends.rst>`_

   * - standard and deep-log parts after the slip monitor's second mend, laid out side by side (run 66)
     - to GDS in 15 and 21 minutes; 0 router markers each; two clk_core tree buffers of the standard part sized up by the new rule
     - +0.016, +0.022 (route stage, estimated)
     - 0
     - +0.016, +0.013 (route stage, estimated)
     - 0
     - n/a
     - 693,932; 712,660
     - `common pauses <common_pause.rst>`_
   * - grade after the slip monitor's second mend (run 66)
     - stopped at the route gate: clk_out 0.38 ns late against its zero output delay at slow in the 125 MHz mode, behind a clk_div tree net routed round bank 3
     - -0.383 (global route)
     - -0.383
     - +0.057 (global route)
     - 0
     - n/a
     - n/a
     - `common pauses <common_pause.rst>`_
   * - standard part, hold ECO stage (run 67)
     - a delay cell in front of bank 3's A_DIN[37], which sign-off read 0.011 ns short at fast; two nets rerouted, 0 router markers; the early sign-off run then passes slack
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `common pauses <common_pause.rst>`_
   * - standard and deep-log parts, whole sign-off runs with ``--record`` side by side (run 68)
     - SIGNOFF PASS both, 30 checks, in 135 and 162 minutes; machine peak 41.6 GiB
     - 0 (shift, latches borrowing); func +0.065 (standard), +0.064 (deep-log)
     - 0
     - +0.048 (standard, fast), +0.012 (deep-log, fast)
     - n/a
     - 0 of 863 rules, both
     - 693,946 (standard); 712,660 (deep-log)
     - `common pauses <common_pause.rst>`_
   * - standard and deep-log parts, own checks, bad inputs and proofs on run 68's parasitics (run 69)
     - every one passes; standard clk_core skew 0.573 ns at slow with the fill (0.587 ns without)
     - n/a
     - n/a
     - +0.183 (standard, slow, with fill)
     - n/a
     - n/a
     - n/a
     - `common pauses <common_pause.rst>`_
   * - grade with the divider fenced below the clk_out pad, and its hold ECO stage (runs 70, 71)
     - route gate passes (+0.064 ns at slow, 125 MHz mode), 0 router markers; bank 0's A_DIN[2] (-0.027 ns at slow) takes a delay cell; the early sign-off run then passes every item
     - +0.064 (early sign-off)
     - 0
     - +0.017 (fast), +0.032 (slow)
     - 0
     - not run
     - 701,583
     - `common pauses <common_pause.rst>`_
   * - grade, own checks in func and fast on run 71's early parasitics (run 72)
     - every one passes; with the fill, setup +0.007 ns at slow in the 125 MHz mode; burst IR 2.166% on VSS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `common pauses <common_pause.rst>`_
   * - three parts, hand-off views, model comparison, reports, pad order and cell classes (run 73)
     - pass, once the cell-class table took the ECO stage's delay cell
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `common pauses <common_pause.rst>`_
   * - three parts after the slip monitor's third mend, laid out side by side (run 74)
     - to GDS in 15 to 25 minutes; 0 router markers each; the standard part's early sign-off run passes every item, the deep-log part's misses one hold endpoint and one macro pin's capacitance, the grade's one register's capacitance
     - +0.022, +0.030, +0.070 (route stage, estimated)
     - 0
     - +0.041, +0.047, +0.058 (route stage, estimated)
     - 0
     - n/a
     - 707,315; 709,666; 711,138
     - `rejoin pauses <rejoin_pause.rst>`_
   * - deep-log part and grade, ECO stage with ECO_LOAD_PINS and the deep-log part's hold pin (run 76)
     - four nets rerouted each, 0 router markers; both early sign-off runs pass every item
     - 0 (early sign-off)
     - 0
     - +0.035 (deep-log, fast), +0.042 (grade, fast)
     - 0
     - n/a
     - n/a
     - `rejoin pauses <rejoin_pause.rst>`_
   * - standard part, whole sign-off run with ``--record`` (run 75)
     - SIGNOFF PASS, 30 checks, in 127 minutes beside the other runs; control survivor 93 then caught by the new conformance run ``slip_time``
     - 0 (shift, latches borrowing); func +0.065
     - 0
     - +0.034 (fast)
     - n/a
     - 0 of 863 rules
     - 707,329
     - `rejoin pauses <rejoin_pause.rst>`_
   * - three parts, own checks, bad inputs and proofs on the early runs' parasitics (run 78)
     - every one passes; clk_core skew with the fill 0.350, 0.420 and 0.592 ns at slow
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rejoin pauses <rejoin_pause.rst>`_
   * - deep-log part, whole sign-off run with ``--record`` (run 77)
     - SIGNOFF PASS, 30 checks, after 238 minutes beside the other runs (paused 21 minutes by the memory guard)
     - 0 (shift, latches borrowing); func +0.065
     - 0
     - +0.035 (fast)
     - n/a
     - 0 of 863 rules
     - 709,666
     - `rejoin pauses <rejoin_pause.rst>`_
   * - grade, whole sign-off run (run 77), then ``--only`` the checks without DRC (run 80)
     - run 77 killed by the kernel's memory limit after 57 minutes, every ended check passed; run 80 passed grid, LVS and rtl before it was stopped for these records
     - +0.065 (early sign-off, run 76)
     - 0
     - +0.042 (fast)
     - n/a
     - not run
     - 711,138
     - `rejoin pauses <rejoin_pause.rst>`_
   * - three parts, pad ring fillers from the pad pairs' table and the corner cells' Liberty cut before the pads, lane capture leaves halfway down each lane's tree (run 82)
     - to GDS; early sign-off runs fail ``clocks`` on every part: capture registers 0.557 to 0.666 ns from their lane's mean arrival at slow (limit 0.5)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `pad ring joints <pad_ring_drc.rst>`_
   * - three parts, lane capture leaves at the lane clock muxes (run 83)
     - early sign-off runs pass every item on the standard and deep-log parts; the grade misses setup in the 125 MHz mode at one endpoint
     - 0, 0; grade -0.124 (fast mode)
     - 0, 0; grade -0.124
     - +0.025, +0.023, +0.034
     - n/a
     - n/a
     - n/a
     - `pad ring joints <pad_ring_drc.rst>`_
   * - standard and deep-log parts, whole sign-off runs with ``--record`` on run 83's layouts (run 84)
     - SIGNOFF PASS, 30 checks each, side by side in about two hours
     - 0 (shift, latches borrowing); func +0.009 and +0.017
     - 0
     - +0.025, +0.023 (slow)
     - n/a
     - 0 of 863 rules
     - 700,640; 715,930
     - `pad ring joints <pad_ring_drc.rst>`_
   * - grade, ECO stage with ECO_SIZE_CELLS and its early sign-off run; pad ring DRC of the three parts (run 84)
     - 12 nets rerouted, 0 router markers; early run passes every item; pad ring: 0 Cnt.b and TV2.b, Pad.d1R 42, 40 and 44 markers at 10.97 um
     - 0 (shift); fast mode +0.054, func +0.012
     - 0
     - +0.034 (fast)
     - n/a
     - pad ring only
     - n/a
     - `pad ring joints <pad_ring_drc.rst>`_
   * - three parts, own checks on the early runs' parasitics; pad pairs probe (run 85)
     - standard part: clk_core skew 0.942 ns at slow (miss); deep-log part: every check passes, burst IR drop 3.947% on VSS (miss); grade: fill timing in func -0.006 ns and burst IR drop 3.251% (misses)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `pad ring joints <pad_ring_drc.rst>`_
   * - standard part, ECO stage with ECO_CLOCK_GATES, early sign-off run and own checks (run 86)
     - 12 nets rerouted, 0 router markers; early run passes every item; clk_core skew 0.520 ns at slow
     - 0 (shift); func +0.009
     - 0
     - +0.025 (slow)
     - n/a
     - n/a
     - n/a
     - `pad ring joints <pad_ring_drc.rst>`_
   * - standard part, whole sign-off run with ``--record`` on run 86's layout (run 87)
     - SIGNOFF PASS, 30 checks, in about two hours beside CI
     - 0 (shift, latches borrowing); func +0.009
     - 0
     - +0.025 (slow), +0.028 (fast)
     - n/a
     - 0 of 863 rules
     - 700,510
     - `pad ring joints <pad_ring_drc.rst>`_
   * - grade, sign-off ``--only`` routing, antenna, LVS and DRC on run 84's layout (run 88)
     - PARTIAL, all four pass: 0 DRC markers of 863 rules with density, LVS 25 of 25 items, in 81 minutes beside run 87
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 of 863 rules
     - n/a
     - `pad ring joints <pad_ring_drc.rst>`_
