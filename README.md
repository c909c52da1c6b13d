# Collagen-FCM

Collagen-FCM is a fail-capture and first-fail locator chip in IHP SG13G2. It receives
pass/fail bits for 24 tester channels on three forwarded-clock compare lanes and commands
on a sequencer lane, aligns each channel by 0 to 79 vector cycles, reduces the channels to
four site fail flags, finds the first fail per pin and per site, logs every failing cycle
as a 128-bit record in four banks of two SRAMs, and drains the log on a 16-bit
forwarded-clock port. The core clock is 115 MHz. The chip is one flat design with its pad
ring, in two parts:

| Part | Releases | Log | Die | ID |
|---|---|---|---|---|
| standard | 1.0, 1.1, 1.2 (a metal ECO on 1.1), 1.3 (a new layout with the interface mends; in progress) | 2,048 records in eight 512x64 SRAMs | 4,002 x 1,754 um | 0x46434D01, 0x46434D02 |
| deep-log | 2.0, 2.0.1 (tag `v2.0.1`), 2.1 (a new layout with the interface mends; in progress) | 4,096 records in eight 1024x64 SRAMs | 4,002 x 2,306 um | 0x46434D03 |
| 125 MHz grade of the deep-log part | 3.0 (in progress) | as the deep-log part; drain port setting LOG_SKID | 4,002 x 2,306 um | 0x46434D04 |

Every part builds from this repository. rtl/ and model/ hold the standard part, with release
1.2's LOG_SITE_OFF. The deep-log part's RTL, model and bench are the standard part's with the
patches in deep/, and its layout runs the same flow with its own macro and outline
([picture](doc/layout_deep.png)). The 125 MHz grade is the deep-log part with the patches in
fast/ on top, on the same outline ([picture](doc/layout_fast.png)). The standard part's bench is the locked one with
eco/tb.patch, and every part's bench gets the conformance tests of bench/. The picture below
is the standard part; the three pictures come from the layouts of run 83, after the ECO stages
of run 86 (standard part) and run 84 (grade).

Releases 1.0 to 2.0.1 rebuild from their tags (`v1.0`, `v1.1`, `v1.2`, `v2.0`, `v2.0.1`).
Release 1.2's metal ECO, that is eco/rtl.patch, eco/model.patch, eco/site_off.csv,
eco/scan_exclusions.csv, flow/eco_layout.mk, flow/eco_metal.tcl, checks/masks.mk and
signoff/collagen_eco.toml, runs at tag `v1.2` (commit e97074e) and is outside the build and CI.
Its RTL and model changes are in rtl/ and model/ now.

![Routed layout with pad ring and seal ring](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst),
with [integration notes](doc/integration.rst) and the [design review](doc/design_review.rst).
Runs that decided something are recorded in [runs/](runs/runs.rst).

## Targets and results

The tables give the layouts that this repository builds: the standard part of release 1.3,
the deep-log part of release 2.1 and the 125 MHz grade of release 3.0, each laid out anew in
run 83 with the pad ring's fillers, the corner cells' own pad Liberty and the lane capture
leaves at the lane clock muxes, and finished by the ECO stages of run 86 (standard part) and
run 84 (grade), on the sources of commit d9762df. Earlier releases' figures are in their run
records (runs/release_1_0.rst to runs/release_3_0.rst), this round's runs in [Pad ring joints
and the pad cells' Liberty](runs/pad_ring_drc.rst), and the layouts before it in runs/mends.rst,
runs/common_pause.rst and runs/rejoin_pause.rst. A **miss** in a table is a limit that the
layout does not meet; the known issues below list each one.

### Standard part (release 1.3)

Figures come from run 87, the whole sign-off run with `--record` on the layout of run 83 with
run 86's ECO stage (SIGNOFF PASS, 30 checks), from run 86, that layout's early sign-off run and the own
checks with its parasitics, which extract as run 87 does, and from run 86's pad ring DRC.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector throughput | 1 record per vector cycle | 1.000 vector cycles per record | bench `workload` |
| Drain throughput | 16 core cycles per record | 16.000 | bench `workload` |
| Site-flag latency, lane clock pin to `site_fail` pin | 12 core cycles at each corner | 10.62 at slow (9.63 in the RTL plus 8.649 ns of layout delay), 3.699 ns of layout delay at fast | `make check-latency`, run 86 |
| Bench | all runs pass | 12 of 12 on the RTL and the netlist; the eleven conformance runs and release 1.2's LOG_SITE_OFF runs in the simulator | sign-off `bench`, `gatesim`, run 87; `make eco-sim` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 19 of 20 (95%); survivors 3 and 17 are proven equivalent (`make formal`), and control survivor 93 (the hold's no-step term) is caught by `slip_time`, which sign-off's 12-run bench leaves out | sign-off `mutants`, run 87 |
| Coverage | 90% lines and branches | 100% lines, 99.1% branches (the clear branch of pin_locate and the slip monitor's held cycle, which only conformance runs reach) | sign-off `coverage`, run 87 |
| Size | about 30,000 cells (estimate) | 23,880 synthesized (sign-off's count); 36,121 placed standard cells | sign-off `size`, `make check-spares`, run 86 |
| Utilization | 53% | 54.1% at placement | `make check-floorplan`, run 86 |
| Setup and hold, func and shift, slow/typical/fast | 0 | met: func setup +0.009 ns at slow (the output window, `log_data[5]`); hold +0.025 ns at slow (`site_fail[3]`'s output window) and +0.028 ns at fast; shift 0 ns on lockup latches that borrow | sign-off `slack`, run 87 |
| Output window against clk_out | +/-1.0 ns at 10 pF | -0.423 ns at slow, -0.444 ns at fast | `make check-output-skew`, run 86 |
| `spi_miso` after a `spi_sclk` fall | 35 ns | 32.203 ns at slow, 28.683 ns at fast | `make check-spi-miso`, run 86 |
| clk_core insertion, skew (macro clock pins counted) | 3.5 ns, 0.6 ns | 2.38 to 2.90 ns, 0.520 ns at slow; 1.04 to 1.26 ns, 0.223 ns at fast | `make check-clock-tree`, run 86 |
| Lane clock insertion, skew | 3.5 ns, 0.5 ns | at most 1.36 ns, 0.167 ns at slow | `make check-clock-tree`, run 86 |
| Lane spread per lane | 0.8 ns | 0.701 ns at slow (rx2), 0.265 ns at fast | `make check-lane-spread`, run 86 |
| Routing | no marker | 0 router markers, 0 of 36,204 signal nets open, 0 shorts, 0 antenna violations | sign-off `routing`, `antenna`, run 87 |
| DRC | no marker | 0 markers of 863 rules with density | sign-off `drc`, run 87 |
| Pad ring DRC, the kit's main and maximal decks on the cut-out ring | no marker | 0 Cnt.b, 0 TV2.b; **miss**: 42 Pad.d1R markers (recommended 11.2 um from a pad opening to Activ; 10.97 um) | `make check-pad-ring-drc`, run 86 |
| LVS | match | passes, 25 of 25 items | sign-off `lvs`, run 87 |
| Signal layers | Metal1 to Metal5 | 583,554 shapes of 36,141 signal nets | `make check-signal-layers`, run 86 |
| Static IR drop | 3% | workload: 1.036% on VDD, 0.728% on VSS | sign-off `ir`, run 87 |
| Power | none set | 63.85 mW on the workload at typical | sign-off `power`, run 87 |
| Die area | 7,020,000 um2 | 7,019,508 um2 (4,002 x 1,754 um) | sign-off `goals` |
| Scan shift through every chain | 16 chains | 16 chains of up to 406 flops, all 6,483 scan flops on them; the 4 LOG_SITE_OFF registers stay off them, held at 0 in test mode | `make check-scan-flush`, run 86 |
| Spare cells | every row site within 250 um of an island | 38 islands of 684 spare and tie cells (1.89% of 36,121), every site within 246.9 um | `make check-spares`, run 86 |
| Metal fill in the timing | every limit holds, at slow | holds: +7.9% net capacitance; setup +0.019 ns, hold +0.007 ns; clk_core skew 0.537 ns, lane spread 0.716 ns, window -0.439 ns | `make fill-timing`, run 86 |

### Deep-log part (release 2.1)

Figures come from run 84, the whole sign-off run with `--record` on run 83's layout (SIGNOFF
PASS, 30 checks), from run 85, the own checks on the same layout with the parasitics of run
83's early sign-off run, which extracts as run 84 does, and from run 84's pad ring DRC.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector throughput | 1 record per vector cycle | 1.000 vector cycles per record | bench `workload` |
| Drain throughput | 16 core cycles per record | 16.000 | bench `workload` |
| Log capacity | 4,096 records, 4,098 steps kept with `log_hold` high from an empty log | LOG_LEVEL reads 4,096, the 4,099th step is the first lost | bench `burst` |
| Site-flag latency, lane clock pin to `site_fail` pin | 12 core cycles at each corner | 10.82 at slow (10.009 ns of layout delay); 4.224 ns of layout delay at fast | `make check-latency`, run 85 |
| Bench | all runs pass | 12 of 12 on the RTL and the netlist; the eleven conformance runs in the simulator | sign-off `bench`, `gatesim`, run 84 |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 (90%), 19 of 20 (95%); survivors 3 and 17 are proven equivalent (`make formal`), 34 (a delay register's read) is caught by `delay_readback` and control survivor 93 by `slip_time`, which sign-off's 12-run bench leaves out | sign-off `mutants`, run 84 |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | sign-off `coverage`, run 84 |
| Size | about 30,000 cells (estimate) | 25,154 synthesized (sign-off's count); 36,806 placed standard cells | sign-off `size`, `make check-spares`, run 85 |
| Utilization | 53% | 53.2% at placement | `make check-floorplan`, run 85 |
| Setup and hold, func and shift, slow/typical/fast | 0 | met: func setup +0.017 ns at slow (the output window, `log_data[0]`); hold +0.023 ns at slow (`site_fail[2]`'s output window) and +0.049 ns at fast; shift 0 ns on lockup latches that borrow | sign-off `slack`, run 84 |
| Output window against clk_out | +/-1.0 ns at 10 pF | -0.421 ns at slow, -0.448 ns at fast | `make check-output-skew`, run 85 |
| `spi_miso` after a `spi_sclk` fall | 35 ns | 32.534 ns at slow, 28.801 ns at fast | `make deep-check-spi-miso`, run 85 |
| clk_core insertion, skew (macro clock pins counted) | 3.5 ns, 0.6 ns | 2.57 to 3.02 ns, 0.451 ns at slow; 1.15 to 1.31 ns, 0.155 ns at fast | `make check-clock-tree`, run 85 |
| Lane clock insertion, skew | 3.5 ns, 0.5 ns | at most 1.41 ns, 0.175 ns at slow | `make check-clock-tree`, run 85 |
| Lane spread per lane | 0.8 ns | 0.704 ns at slow (rx1), 0.267 ns at fast | `make check-lane-spread`, run 85 |
| Routing, DRC, LVS | no marker, match | 0 router markers, 0 antenna violations; 0 DRC markers of 863 rules with density; LVS passes (25 of 25 items) | sign-off `routing`, `antenna`, `drc`, `lvs`, run 84 |
| Pad ring DRC, the kit's main and maximal decks on the cut-out ring | no marker | 0 Cnt.b, 0 TV2.b; **miss**: 40 Pad.d1R markers (recommended 11.2 um from a pad opening to Activ; 10.97 um) | `make check-pad-ring-drc`, run 84 |
| Signal layers | Metal1 to Metal5 | 581,132 shapes of 36,700 signal nets | `make check-signal-layers`, run 85 |
| Static IR drop | 3% | workload: 0.747% on VDD, 0.644% on VSS; **miss** in the all-fail burst: 2.613% on VDD, 3.947% on VSS | sign-off `ir`, run 84; `make check-ir-burst`, run 85 |
| Power | none set | 64.42 mW on the workload at typical | sign-off `power`, run 84 |
| Die area | 9,228,612 um2 | 9,228,612 um2 (4,002 x 2,306 um) | sign-off `goals` |
| Scan shift through every chain | 16 chains, every register | 16 chains of up to 416 flops, all 6,645 flops on them | `make check-scan-flush`, run 85 |
| Spare cells | every row site within 250 um of an island | 47 islands of 846 spare and tie cells, every site within 245.4 um | `make check-spares`, run 85 |
| Metal fill in the timing | every limit holds, at slow and fast | holds: +9.5% net capacitance; setup +0.017 ns, hold +0.015 ns at slow; hold +0.083 ns at fast; clk_core skew 0.426 ns, spread 0.723 ns, window -0.428 ns at slow | `make fill-timing`, run 85 |

### 125 MHz grade (release 3.0)

The grade's layout of run 83, with run 84's ECO stage, has no whole sign-off run, so release
3.0 is not signed off on it. Figures come from run 84's early sign-off run (`--only`
parasitics, corners, slack, clocks, electrical: PARTIAL, every item passed), from run 85, the
own checks on the same layout with that run's parasitics, in func and again in fast, and from
run 84's pad ring DRC, and from run 88, sign-off `--only` routing, antenna, LVS and DRC on the
same layout. Sign-off's function checks (bench, coverage, mutants) run on the grade's source
copy in CI.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector throughput | 1 record per vector cycle | 1.000 at 8.0 ns and at 8.696 ns | bench `workload` |
| Drain throughput | 16 core cycles per record | 16.000 (full log of 4,096 records in 524 us at 125 MHz) | bench `workload`, `hold +then=skid` |
| Log capacity | 4,096 records, 4,098 steps kept with `log_hold` high from an empty log | 4,098 under both settings, the 4,099th lost | bench `hold +then=skid`, `burst` |
| Drain port settings | setting 0 as release 2.0; setting 1 one beat of skid; change rule | every beat position, changes in mid-traffic both ways, `rst_n` in mid-traffic; proofs of setting 0, no loss, the case constant | `make fast-sim`, `fast-sim-115`, `fast-formal`, run 78 |
| Bench | all runs pass | 12 of 12; the eleven conformance runs at 8.0 and 8.696 ns in the simulator | `make fast-sim`, `fast-sim-115` |
| Site-flag latency | 12 core cycles at each corner | func 10.68, fast mode 10.59 at slow (the worst corner) | `make fast-checks`, run 85 |
| Setup and hold, func, fast and shift, slow/typical/fast | 0 | met in every mode and corner: setup +0.012 ns in func and +0.054 ns in fast at slow (the output window, `log_data[2]`), +0.106 ns on the direct `log_hold` path in func; hold +0.034 ns at fast and +0.037 ns at slow (log write data into a bank); shift 0 ns on latches that borrow | sign-off `slack`, run 84 (early) |
| Output window against clk_out | +/-1.0 ns at 10 pF | func -0.403 ns at slow, -0.453 ns at fast; fast mode the same | `make check-output-skew`, run 85 |
| `spi_miso` after a `spi_sclk` fall | 35 ns | func 32.416 ns at slow, 28.757 ns at fast; fast 30.328 and 26.669 ns | `make fast-check-spi-miso`, run 85 |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | at most 2.82 ns at slow, 1.20 ns at fast; skew 0.431 ns at slow with the fill | `make check-clock-tree`, `fill-timing`, run 85 |
| Lane spread per lane | 0.8 ns | 0.663 ns at slow (rx2), 0.257 ns at fast | `make check-lane-spread`, run 85 |
| Static IR drop | 3% | **miss** in the all-fail burst at 125 MHz: 2.431% on VDD, 3.251% on VSS; the workload's not run on this layout | `make check-ir-burst`, run 85 |
| Routing, DRC, LVS | no marker, match | 0 router markers at the route and ECO stages; sign-off's routing (5 of 5 items), antenna (0 nets) and LVS (25 of 25 items) pass; sign-off's DRC passes: 0 markers of 863 rules with density (1,377 `Pad.fR` markers where a bond pad meets its I/O cell, inside the kit's cells, not counted) | runs 83, 84; sign-off `--only` routing, antenna, lvs, drc, run 88 |
| Pad ring DRC, the kit's main and maximal decks on the cut-out ring | no marker | 0 Cnt.b, 0 TV2.b; **miss**: 44 Pad.d1R markers (recommended 11.2 um from a pad opening to Activ; 10.97 um) | `make check-pad-ring-drc`, run 84 |
| Size, utilization | about 30,000 cells; 53% | 25,271 synthesized; 35,988 placed standard cells; 53.2% at placement | synthesis, `make check-spares`, `check-floorplan`, run 85 |
| Die area | 9,228,612 um2 | 9,228,612 um2 (4,002 x 2,306 um) | outline |
| Scan shift, spares, signal layers, TopMetal2 | as the deep-log part | 16 chains of up to 416 flops, all 6,648 flops; 47 islands, every site within 245.4 um; 573,927 shapes of 35,882 nets on Metal1 to Metal5; no TM2.bR fault | run 85 |
| Metal fill in the timing | every limit holds, at slow and fast | **miss** in func at slow: setup -0.006 ns on the direct `log_hold` path into `log_data[14]`'s register (+0.106 ns without the fill); every other limit holds in func and fast: hold +0.017 ns at slow, +0.040 ns at fast, clk_core skew 0.431 ns, lane spread 0.673 ns, window -0.412 ns at slow with the fill (+9.6% net capacitance) | `make fill-timing`, run 85 |

## Releases 1.3, 2.1 and 3.0 (in progress)

Eight behaviours of the RTL that every part shares broke rules of the interface document on
legal input, and the constraints let `spi_miso` change later than the interface's 35 ns after
a `spi_sclk` fall. Review findings T1 to T10 in doc/design_review.rst give each case, and
[runs/mends.rst](runs/mends.rst), [runs/common_pause.rst](runs/common_pause.rst) and
[runs/rejoin_pause.rst](runs/rejoin_pause.rst) the runs.
The mends are in rtl/, so each part takes them:

- T1: a site result takes its failing pins under the mask that raised its flag (site_reduce
  carries each site's masked pins from P2 to P3, 192 flops).
- T2: a results clear in traffic keeps the pin update of the step in P1 (pin_locate).
- T3: a lane whose hold lands in its join cycle neither pops nor shows its bits at P0
  (lane_step).
- T4: `log_empty` stays 0 while the drain holds a record (log_drain and log_writer).
- T5: an overflow-flag clear in the cycle of the step that first finds the log full arms
  record bit 123 (log_writer).
- T6, T8 and T10: a pause of all four lane clocks together, starting at any instant and after
  any join, leaves `lane_slipped` clear. lane_step holds a lane's slip monitor, window position
  and sum, while no step is popped and neither the lane's count nor the sequencer lane's has
  changed from the cycle before; the interface's Slip detection section gives the rule and its
  limit.
- T7: the output budget of `spi_miso` is 35 ns less three core periods from the `clk_core`
  pin, and the SPI inputs are bounded at 1.5 ns (plan, Budgets). `make check-spi-miso` and
  its deep-log and grade forms measure the time on each routed layout.

No register, pin or record field changes, so the ID versions stay. Each mend has a
conformance run in bench/ (`site_mask_pins`, `clear_traffic`, `hold_join`, `log_empty`,
`overflow_mark`, `common_pause`, `split_pause`, `rejoin_pause`) that failed before it and passes after it on
every part, and `make conformance-faults` shows each run failing again with its fault put
back. Two further runs catch mutants that sign-off's 12-run bench let survive: `drop_depth`
checks the step in the drop cycle of a stopped lane (the step's ready term), and
`delay_readback` writes each delay register and reads every one back (the delay read mux).

The layouts of this round are those of run 83, for all three parts, with the ECO stages of
run 84 (the grade) and run 86 (the standard part). The round's pad ring and Liberty work is
recorded in [Pad ring joints and the pad cells' Liberty](runs/pad_ring_drc.rst). They take
these changes of the flow:

- After the clock tree is built, a tree buffer whose stage lies more than 0.08 ns over the
  tree's median gets the next drive up (T9: the standard part's clk_core skew with the metal
  fill, 0.623 ns on run 58's layout).
- The pad ring puts a 1 um IO filler between two of the kit's pad cells wherever the kit's
  decks find a fault at their joint: an IOVDD pad followed by an IOVDD, IOVSS, VDD, VSS or
  input pad, and a VDD pad followed by an IOVDD or VDD pad, in the cells' own frame. In this
  ring that is each IOVDD and IOVSS pair and the west IOVDD pad below `clk_core`.
- The corner cell's Liberty, in the sign-off configurations, the hand-off views and the own
  checks, is the build's copy of the kit's ring library, cut before its first pad cell, so
  that each corner reads every pad cell from its own pad Liberty alone.
- The falling-edge capture registers of each lane share one leaf, hung from the output of the
  lane's clock mux, ahead of the rest of the lane's tree, since the input pad falls about
  0.6 ns slower than it rises at slow.
- The ECO stage puts a delay cell in front of each pin that ECO_HOLD_PINS names: pins that
  sign-off's extraction read short of hold where the flow's estimate had met it (one bank
  data pin on the standard part and one on the grade, and the deep-log part's site_fail[3]).
  A register kept whole for its pad still takes the delay cell in front of it.
- The ECO stage moves each load pin that ECO_LOAD_PINS names behind a buffer placed at its
  driver, where sign-off's extraction read the driver a few femtofarads over its capacitance
  limit (the deep-log part's and the grade's one load each).
- The ECO stage gives each instance that ECO_SIZE_CELLS names the kit's cell of the same
  function with another drive: on the grade, the register `delays[67]` and a NOR2 on its path
  to lane 1's aligned `fail_out[1]`, which missed setup in the 125 MHz mode by 0.124 ns on
  run 83's layout.
- The ECO stage rebuilds the tree branch below each clock gate that ECO_CLOCK_GATES names as a
  chain of buffers at the gate's sinks, as long as brings their mean arrival to the clock's
  median: on the standard part, lane 0's alignment row 65, whose branch of 27 buffers ran out
  1.4 mm and back and put clk_core's skew at 0.942 ns at slow on run 83's layout.
- The grade fences its divider register and clock mux below the clk_out pad, so that the
  clk_div tree does not cross a bank.

Release 3.0 is the 125 MHz grade of the deep-log part: the same log, record, pins and outline,
with one drain port setting, LOG_SKID in register LOG_PORT (0x07), under which `log_hold` is
registered beside its pad and the receiver takes one more beat after raising it. ID version 4
(0x46434D04). Setting 0 is allowed up to 115 MHz and behaves as release 2.0.1; setting 1 up to
125 MHz. The specification is in the interface document (section Drain port settings), the
plan (section 125 MHz grade of release 3.0) and the integration notes (section 125 MHz grade);
the review of its plan is S1 to S5 in doc/design_review.rst. Its bench, proofs and bad inputs
are as before ([runs/release_3_0.rst](runs/release_3_0.rst)), and `make fast-handoff` now
writes the views, model comparison and reports in func and again in fast.

Status:

- Standard part, release 1.3: signed off. Run 87's whole sign-off run ended SIGNOFF PASS with
  30 checks on the layout of run 83 with run 86's ECO stage, `corners` among them with no cell
  defined twice, and every own check passes on it (run 86); the pad ring's Pad.d1R markers are
  its one listed miss. No `--release` run has run, so no tag is set.
- Deep-log part, release 2.1: signed off. Run 84's whole sign-off run ended SIGNOFF PASS with
  30 checks on run 83's layout, `corners` among them with no cell defined twice. Its own
  checks on the same layout pass (run 85), but for two misses listed below: the all-fail
  burst's IR drop and the pad ring's Pad.d1R markers. No `--release` run has run, so no tag is
  set.
- 125 MHz grade, release 3.0: not signed off. Run 84's early sign-off run on its layout after
  the ECO stage passes every item (slack in every mode and corner, clocks, corners,
  electrical, parasitics), and run 88 passes routing, antenna and LVS on it, and DRC with 0 markers of 863 rules,
  but its whole sign-off run has not run on this layout, so the rest of sign-off has not
  judged it. Its own checks pass in func and in fast (run 85) but for three misses listed
  below.

Known issues, by the name of the item:

- `check-pad-ring-drc`, Pad.d1R, on all three parts: the maximal deck's recommended space of
  11.2 um from a pad opening to Activ inside the chip. 42 markers on the standard part, 40 on
  the deep-log part, 44 on the grade, each at 10.97 um, where a bond pad's opening corner lies
  beside the guard ring of the filler, corner or pad cell next to its own pad cell; each pad
  cell's own guard ring lies 8.14 um from its own bond pad's opening, which the kit's cells
  show alone and the check lists without counting. Meeting it would move every bond pad 3.1 um
  outwards on all three parts. No Cnt.b or TV2.b marker remains in any ring (run 84).
- `check-ir-burst` on the deep-log part and the grade: in the all-fail burst the VSS drop is
  3.947% on the deep-log part and 3.251% on the grade at 125 MHz, against 3% (VDD 2.613% and
  2.431%). The check charges each pad cell's Liberty power, 105 mW in the grade's pad cells,
  most of it the 3.3 V output drivers', to the core grid at the pads; the worst point on VSS
  is at the `clk_out` pad on the grade (run 85). On the grade's placed design CI reads 3.010%
  on VSS, and its step passes while signoff/pending lists `fast-ir-burst`. The workload's drop
  in sign-off's `ir` check is 0.747% on the deep-log part.
- `fill-timing` on the grade, func mode: with the metal fill, setup at slow on the direct
  `log_hold` path into `log_data[14]`'s register is -0.006 ns (+0.106 ns on sign-off's
  parasitics without the fill, run 85). The fast mode holds with the fill (setup +0.056 ns).
- `corners:shadowed/slow_1p08V_125C`, `typ_1p20V_25C` and `fast_1p32V_m40C` of `collagen`,
  `collagen_deep` and `collagen_fast`: met. Each corner reads the seven pad cells from its own
  pad Liberty alone; `corners` passes in runs 87 and 84 (whole runs) and in the grade's
  early run 84, and every figure of this round comes from that Liberty.
- Kit DRC Cnt.b at (227.600, 837.003) um on the standard part and (227.600, 1,113.003) um on
  the deep-log part and the grade: met. A filler now stands between the west IOVDD pad and
  `clk_core`'s pad, and the kit's main and maximal decks on the cut-out ring find no Cnt.b or
  TV2.b marker (run 84).

Open:

- The grade's whole sign-off run on its layout of this round (run 88 passed routing, antenna, LVS and DRC alone). A whole run needs
  about three hours with no more than one other sign-off run beside it.
- The three misses above, and the grade's own checks' bad inputs (`make fast-checks-faults`),
  proofs and bench runs of `make signoff-fast-checks`, which did not run in this round.
- The own checks of this round ran with the parasitics of the early sign-off runs (runs 83,
  84 and 86), which extract as the whole runs do, and without the pad ring DRC, which ran on
  its own (run 84). The bad inputs, proofs and bench runs of `make signoff-base-checks` and
  `make signoff-deep-checks` did not run again; CI runs the bad inputs of the placed-design
  checks, and `make check-pad-ring-drc-fault` ran (run 84).
- The hand-off views, model comparison, reports and cell classes of the three parts have not
  run on the layouts of this round. On run 74's layout, `make reports` found `log_hold` into
  `log_data[15]`'s register at -0.114 ns of setup at slow against `clk_out`; that path has not
  been read on the new layouts.
- The `--release` runs of the three parts, and `make signoff` over the three parts from a clean
  checkout (about seven hours), have not run.
- The output window is the thinnest setup margin of every part at slow: +0.009 ns on the
  standard part, +0.017 ns on the deep-log part, +0.012 ns on the grade (`log_data`); with
  the metal fill the grade's direct `log_hold` path misses by 0.006 ns (above).
- Hold is a thin margin at slow and fast on every part (+0.025 ns on the standard part, at the
  output window), and the route stage's estimate does not see it: each part's ECO stage names
  the pins that sign-off's extraction read short (flow/eco_hold.tcl), and the loads whose
  drivers it read over their capacitance limits (flow/eco_load.tcl).
- Sign-off's mutant runs count survivors that only conformance runs catch, since sign-off's
  bench takes 12 runs (34 of the deep-log part's sample, caught by `delay_readback`, and the
  standard part's control mutant 93, caught by `slip_time`); `make conformance-faults` shows
  each caught. The coverage of branches misses pin_locate's clear branch and the slip monitor's
  held cycle for the same reason (99.1% and 99.5%).
- The slip monitor's hold starts after three quiet cycles, so ten or more common pauses
  within one window could still set `lane_slipped` (the interface's Slip detection limits).
- A memory guard that pauses a sign-off run keeps the memory it holds: run 77 was killed while
  the deep-log part's run was paused at 8 GiB.
- The bench's S2 assertion follows the setting in use as the bench's own record, checked
  against every LOG_PORT read; the proof `skid_case` covers the register itself.
- Written at once after `power_up`, with no session started, a delay register read 0 where
  the bench's model expected the written word; whether the bench's first frame keeps the
  interface's 100 ns of `spi_cs_n` high after `rst_n` was not looked into.

## Release 2.0.1

Release 2.0.1 is signed off and tagged `v2.0.1` on commit 83336c7. Its build is that of commit
1e8a5c7, on which run 48 signed off all three configurations. Run 49 then passed the deep-log
part's `--release` run on 83336c7, whose lock check needs the new locked limits file of the
125 MHz grade. Between the two commits only records, one Makefile comment and that limits file
changed, and none of the three configurations reads it, so everything that a build or sign-off
of releases 1.1, 1.2 and 2.0.1 reads is equal to 1e8a5c7's (`git diff --stat 1e8a5c7 83336c7`).
Release 2.0 (tag `v2.0`, commit
8d42966) was tagged before any whole sign-off run of the deep-log part had ended: its release run put a `--release` run beside the three sign-off
runs of `make signoff`, and the machine ran out of memory (review finding N1). Release 2.0.1
changes no layout and no RTL, and its three layouts equal release 2.0's. It changes two things:

- `make signoff` runs at most two sign-off runs side by side. Run 47 showed that three runs
  at `-j 5` fill the machine's 47.2 GiB in their DRC decks. The deep-log lane now runs beside
  a standard lane that signs off the base and then the ECO. A memory log
  (build/signoff/memory.log) samples each run's process tree every 5 s and gives the peaks.
- `make deep-formal` proves the reset windows of out_stage's inputs on the deep-log RTL
  (record until edge 6, site flags until edge 9), and `make deep-formal-faults` shows both
  windows exact (N2).

Run 48 ([runs/release_2_0.rst](runs/release_2_0.rst)) ran `make signoff` in a clean checkout
of 1e8a5c7 with an empty build folder, alone on the machine. It rebuilt releases 1.1 and 1.2
exactly as run 40 did and the deep-log layout exactly as run 44 did. All three configurations
ended SIGNOFF PASS (`collagen` 31 checks, `collagen_deep` 31, `collagen_eco` 32), every own
check passed, 136 bad inputs failed as they should and none passed, and `make signoff`
ended with exit status 0 after 234 minutes, with the machine at 38.2 GiB at its peak. The
deep-log part's DRC with the kit's extra rules found 0 markers, LVS matched, and the
workload's IR drop is 0.790% on VDD.

Run 49 ran `signoff run signoff/collagen_deep.toml --release` on run 48's build, alone on the
machine: SIGNOFF PASS (31 checks) after 68 minutes, at a peak of 19.1 GiB. The release bars
leave the kit's extra DRC rules out at this size, and run 48's whole run had passed them on the
same GDS.

Closed by these runs: the deep-log part's whole sign-off run, DRC with the kit's extra rules,
LVS and the workload's IR drop on its release layout, the exit status of `make signoff`
(finding M1), the reset_quiet proof on the deep-log RTL and the deep-log part's `--release`
run. Open and weak points of release
2.0 that stay open are listed at the end of the next section.

## Release 2.0

Release 2.0 is the deep-log part, a second product beside release 1.2: release 1.2's function
with the log doubled to 4,096 records in eight RM_IHPSG13_1P_1024x64 macros, LOG_LEVEL widened
to 13 bits and the ID raised to version 3 (0x46434D03), on a taller die with every mask new.
Software takes the log's capacity and LOG_LEVEL's width from the ID. Releases 1.1 and 1.2 stay
as released, and `make` still builds them exactly.

What changed:

- Sources: deep/rtl.patch, deep/model.patch and deep/tb.patch apply after eco/'s to a copy in
  build/collagen_deep/src/ (`make deep-source`), so the standard sources stay byte-identical.
  The bench takes the log's capacity from the ID it reads, and runs unchanged on release 1.2.
- Two-cycle bank read: the 1024x64 access (7.16 to 7.58 ns at slow) does not fit one core
  cycle with the 5% derate, and clocking the macros early would break the clk_core skew limit,
  which counts their clock pins (D1). The macro edge registers load only at the second edge
  after the read, under a `set_multicycle_path` pair (constraints/collagen_deep_func.sdc). A
  second write-port stage lets the drain keep each bank free of any access at the read's edge
  and the next, exactly and without look-ahead. `make deep-formal` proves both at full width
  and the bank hand-over at eight records, and fails on two bad inputs.
- LOG_SITE_OFF: ordinary registers on the scan chains, reset by the core reset, masked by
  `test_mode` at the log decision (D2). `make site-off-formal` proves the exact cycle at which
  a write takes effect, on release 1.2's RTL and on this one, and fails on a copy one cycle
  late on each (M2).
- Outline: (macros + 664,718 um2 of placed cells at the RTL freeze) / 0.53 over the 3,291.36 um
  core width gives a core of 1,595.16 um and a die of 4,002 x 2,306 um, held as the
  configuration's die area goal (signoff/collagen_deep.toml). The flow scripts take the macro,
  its size and the freeze's cell area from the design; the island rows follow the outline.
- Layout: the standard flow (`make deep-layout`) with matched clk_div leaves, which fixes the
  clk_div spread of release 1.1 at its cause (M3). runs/deep_layout.rst records runs 42 to 44.
- Own checks: every own check and bad input runs on the deep-log layout (deep/checks.mk),
  with fill timing at slow and fast (M4), the static IR drop of an all-fail burst
  (`make check-ir-burst`, P1) and the log writer's scan reach with the test-mode mask
  (`make deep-scan-reach`).
- The plan's section on the part was reviewed against the requirements and the interface
  alone (P1 to P5), and the integration notes give both parts' clock headroom (M5).

Release 2.0 is commit 8d42966 (tag `v2.0`). Run 45 ([runs/release_2_0.rst](runs/release_2_0.rst))
ran `make signoff` in a clean checkout of it with an empty build folder. It built release
1.1's and release 1.2's layouts exactly as run 40 did (DEF and netlists equal) and the
deep-log layout exactly as run 44 did, and both release 1.2's configurations ended SIGNOFF
PASS again (`collagen` 31 checks, `collagen_eco` 32). The deep-log part's sign-off run was
ended by the out-of-memory killer after 30 checks had passed (slack, clocks, electrical,
routing, antenna, LVS, power, bench, equiv and crossings among them), because a
`--release` run had been started beside the three; every own check, bad input and proof of
the deep-log part then passed on that layout, and `make deep-handoff` passed (views, the
models within 50 and 10 ps of flat timing at slow, typical and fast, reports, pad order,
cell classes).

The deep-log part was therefore not signed off at 8d42966: no whole sign-off run of its
release layout had ended. Run 46, a whole run on run 45's build, was stopped in its DRC by the
end of the session. Release 2.0.1 (above) closes this.

Known weaknesses and open points of releases 2.0 and 2.0.1:

- `make signoff` keeps two sign-off runs under 40 GiB only while the ECO's run starts after
  the deep-log run's DRC has peaked. The lanes' offset sets this (in run 48 the ECO's run
  started 76 minutes after the deep-log run, whose DRC had peaked 10 minutes before). The
  deep-log and ECO runs at their peaks together would need about 42.5 GiB, under the machine's
  47.2 GiB but over the 40 GiB aimed at.
- The burst IR figure rests on a logic activity of 0.2 transitions per cycle at the inputs,
  about four times the workload's logic power; VSS reaches 2.614% of the 3% limit at the
  north pad ring, which has one supply pair.
- The write data into the far banks has the thinnest hold margin at slow (the freeze layout
  missed by 0.035 ns; the release layout has 0.293 ns), and no script holds it apart.
- The bench cannot see the next-edge term of the bank rule through the records, since the
  kit's SRAM model keeps `A_DOUT` through a write; the RTL assertion in log_bank (in
  `make deep-sim`) and the read proof cover it. An edge register that loads one edge early
  passes the bench and the multicycle timing; the `log_read` proof in `make deep-formal` (CI
  and `make signoff`) catches it, a counterexample at step 6 with
  tests/faults/log_bank_early.patch.
- The log_fifo_deep proof runs at eight records and leaves out the word address bits above
  bit 0 and every record field but the record number.
- The scan reach is a one-capture model.
- The metal fill is outside the parasitics that sign-off reads (measured at slow and fast).

## Release 1.2

Release 1.2 adds LOG_SITE_OFF at 0x06, whose bit k keeps site k out of the log decision
while its flag, its `site_fail` pin and its results go on, and raises the ID to version 2
(0x46434D02). It is a metal-only change on release 1.1's routed database, made with its
spare cells: release 1.1's RTL and scripts stay as they are and `make` still builds its
layout exactly, while the RTL, model and bench changes are patches in eco/ that the build
applies to a copy. The gate-level change is the table eco/site_off.csv (39 spare cells of
five islands, 133 pin connections, 8 moved pins of existing cells), which
flow/eco_metal.tcl applies and routes on release 1.1's final database (`make eco-layout`).
Release 1.2 has its own sign-off configuration, signoff/collagen_eco.toml, with the locked
limits, a frozen table against release 1.1 and its own goals: no cell added, removed, moved
or resized. `make mask-list` shows that Metal2 to Metal5 and Via1 to Via4 change and every
other layer is identical, so a revision needs those eight masks.

Release 1.2 is commit e97074e (tag `v1.2`). In a clean checkout of 0c3d8b6 with an empty
build folder (run 40, [runs/release_1_2.rst](runs/release_1_2.rst)), `make signoff` built
release 1.1's layout exactly (DEF and netlist as in run 36) and beside it release 1.2's, and
both sign-off runs ended SIGNOFF PASS: `collagen` with 31 checks passed (frozen, levels and
faults not applicable), `collagen_eco` with 32 (levels and faults not applicable), frozen and
goals included. The own checks passed on both layouts, with the ECO's tables on release
1.2's, and 84 deliberate bad inputs failed as they should. The bad input of the scan reach
did not run, because of a make include order, so `make signoff` exited 2; e97074e fixes that
order alone, and on run 40's build that bad input then failed as it should.
`signoff run signoff/collagen_eco.toml --release` on run 40's build ended SIGNOFF PASS (32
checks passed; levels and faults not applicable), and `make eco-handoff` built the hand-off
views from the ECO layout, read them back, compared the models with flat timing at slow,
typical and fast, and wrote the reports.

What changed, with each finding (doc/design_review.rst):

- The change was reviewed before it was built: J1 (the bits would have lived in CONTROL,
  which the slip recalibration rewrites), J2 (the CSR read path, timed on release 1.1 before
  the islands were chosen: `read_data[1]` ends at 1.273 ns), J3 (the new registers are held
  in reset by `test_mode`, so scan reaches 177 more faults of the log writer), and the plan
  section's review K1 to K4 (hold on the two clock leaves, the ECO's own sign-off, the long
  wires' drivers and lengths, every path through the rerouted nets).
- H1: `make check-spares` and the scan check read the ECO's tables and still hold everything
  else; H2: `make views-compare` also at typical; H3: clk_div's sink spread traced
  (runs/clk_div_spread.rst, run 38); H4: the whole sign-off and every own check ran on the
  ECO layout; H5: `make cell-classes` breaks the cell count into classes (the Size row above).
- The first table (run 37) tapped the address bits at their flops' own outputs, which then
  drove 28 to 33 fF where they had driven under 1 fF, and a CSR read path lost 0.274 ns
  (0.129 ns left with the fill extracted). Run 39 takes them from copies that repair had
  already buffered, and clk_core's worst setup is release 1.1's 0.432 ns again.
- The own timing checks take a tie cell whose net the change left without a load as an open
  output, and the floorplan check skips unused spare flops as the scan check does.

signoff/pending lists no open item.

Known weaknesses and open points:

- The bench cannot see at which core cycle a LOG_SITE_OFF write lands against a step at P3:
  it finds the first step judged with the new value and checks that it lies within the
  write's window, so an RTL one cycle off would pass. The equivalence proofs against the
  patched RTL cover the gate-level change exactly.
- Sign-off's frozen table lists the layers that must stay as they are (contacts, TopVia1,
  TopMetal1, TopVia2, TopMetal2, besides the base layers); the masks that the change uses
  come from `make mask-list`.
- The scan reach is a one-capture model on the release 1.2 netlist; the four new registers
  and their reset hold stay untested by scan.
- clk_div's sink spread (0.62 ns) follows where the tree builder puts two cells above the
  log leaves; the fix changes base layers and waits for a base revision.
- The weaknesses of release 1.1 below still hold.

## Release 1.1

Release 1.1 is commit 5de6951 (tag `v1.1`). It has release 1.0's function, pins, outline and
targets, and a base ready for metal-only changes. In a clean checkout with an empty build
folder (run 36, [runs/release_1_1.rst](runs/release_1_1.rst)), `make signoff` alone built the
layout, ended SIGNOFF PASS (31 checks passed; frozen, levels and faults not applicable),
passed every own check and failed every deliberate bad input as it should, and exited 0.
`signoff run signoff/collagen.toml --release` on that build also ended SIGNOFF PASS, and
`make views views-compare` and `make reports` passed. The chip is signed off. A first clean
checkout (run 34, commit 54c6243) passed both sign-off runs, but the skew reports counted the
spare cells' open outputs as unextracted; 5de6951 fixes that report script alone.

What changed, with each finding of the review of release 1.0 (G0 to G6 in
doc/design_review.rst):

- Spare cells. 38 islands of 14 spare cells with their own tie cells stand on a grid over the
  rows and beside the lanes' capture registers, the lane step, the CSR and SPI, the log
  writer and the drain. They are placed and fixed before the logic, and
  `make check-spares` holds every layout to their table. `make eco-trial` takes two spare
  inverters into a net as a pair with metal and vias only, and the copy passes sign-off's
  frozen, equiv, routing, antenna and drc checks against the original (run 35,
  runs/eco_trial.rst).
- Decap cells fill the row gaps before detailed routing (3.70 nF). The settings comment that
  decap cells break M1.b was recorded as wrong (run 29).
- Real slack per clock. The lane data pins' path into the first lockup latches is false in
  func, proven by `make check-lockups`, and the flow no longer repairs setup on it (repair had
  stopped there, run 31). `make report-groups` gives every clock group's worst setup and hold
  at slow, typical and fast. The headline setup figure of sign-off stays 0, from the same
  latches in shift, where they borrow with over 13 ns left past them.
- Hand-off models. Each corner has a late and an early Liberty model, with sign-off's derates
  in the numbers, and `make views-compare` holds every lane pin and log output to flat timing
  at slow and fast. The integration notes give what Liberty cannot carry as margins.
- Clock tree. The spare flops are left out while the tree is built, since with them the
  builder made a deeper tree, and leaves driven from across a macro are moved to a nearer
  branch (runs 32 and 33). Barring the smallest cells from the trees was tried and not kept
  (run 30).
- `make signoff` from an empty build folder now builds every file that the bad inputs read
  (G0). The metal fill's effect on timing is measured by `make fill-timing` (run 28).

signoff/pending lists no open item.

Known weaknesses:

- clk_core skew at slow is 0.424 ns, against 0.348 ns in release 1.0 (limit 0.6 ns), lane
  rx2's spread 0.739 ns (limit 0.8 ns), and the spread of clk_div's sinks 0.62 ns (0.46 ns in
  release 1.0, no limit set; the output window holds with 0.59 ns to spare). The trees still
  follow small placement changes. The clk_div rise was traced in release 1.2
  (runs/clk_div_spread.rst).
- The metal fill is not in sign-off's parasitics. Extracted as grounded metal (the upper
  bound), it adds about 8% to the net capacitance and crosses clock wires from the layers
  above and below, and every limit still holds (lane spread 0.751 ns against 0.8 ns,
  window -0.435 ns).
- The Liberty models cannot carry the common clock path of clk_out and the log outputs, nor a
  check on log_hold; the integration notes give both as margins.
- The headline setup slack is 0 ns, set by the scan lockup latches in shift, which borrow.
- A lane slip in the first 1.25 us after the lane joins is not flagged; the calibration that
  follows every join covers it.
- The site-flag latency is the bench's worst over 64 sampled clock phases plus the routed
  delays, not a proven maximum, and the scan flush is a zero-delay simulation.

## Release 1.0

Release 1.0 is commit d4ce6d6 (tag `v1.0`), and its figures are in runs/release_1_0.rst.
In a clean checkout with an empty build folder (run 27,
[runs/release_1_0.rst](runs/release_1_0.rst)), `make signoff` rebuilt the layout of run 26
exactly, its sign-off run ended SIGNOFF PASS (31 checks passed; frozen, levels and faults
not applicable), every own check passed and every deliberate bad input failed as it
should. `signoff run signoff/collagen.toml --release` on that build also ended SIGNOFF PASS.
`make views` built and read back all twelve views, and `make reports` wrote the skew and
latency reports.

Erratum: at the release commit, `make signoff` alone from an empty build folder ends with
exit 1 after SIGNOFF PASS and every own check, because the views' bad inputs
(`views-fault`, run among the own checks' bad inputs) read build/collagen/views/, which
only `make views` builds; the views in turn need the parasitics of the sign-off run. To
rebuild release 1.0 from its tag, run `make views` after `make signoff` and then
`make checks-faults`. In run 27 `make views` ran beside `make signoff`, which hid the miss.
Release 1.1 gives every bad-input rule the files it reads (finding G0 in
doc/design_review.rst).

Closed: the review findings F1 to F6 of the first full pass (doc/design_review.rst), the
routing limit, which the project's own signal-layer check now holds, and the placement
timing goal. signoff/pending lists no open item.

Known weaknesses:

- A lane slip in the first 1.25 us after the lane joins is not flagged; the calibration
  that follows every join covers it.
- The metal fill is not in the parasitics that timing reads. It keeps 2.52 um from every
  clock-tree and lane-capture wire, where the extraction rules give no coupling, and stands
  closer to other signal wires.
- The Liberty models of the chip carry no derates, and on the log outputs only the late
  delays; rx0_data[1] to [3] show a setup miss of up to 207 ps in the model that flat
  timing does not have (a scan lockup latch that borrows).
- The site-flag latency is the bench's worst over 64 sampled clock phases plus the routed
  delays, not a proven maximum.
- The scan flush is a zero-delay simulation: it shows that shift never uses the pins
  that its constraints leave untimed, not their timing.
- Runs 18 to 25 showed that the clock tree follows small changes of the placement; the
  fixed trunk spacing and the move of far registers remove the two causes found, not the
  sensitivity.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's
function checks (lock, design, bench, coverage, mutants) of the three parts side by side, on
their source copies. Then, for the standard part: its bench runs in the simulator, with
release 1.2's LOG_SITE_OFF runs and the ten conformance runs, the conformance runs' bad
inputs (`make conformance-faults`), the proofs and their bad inputs, the flow through
placement (which fails on an unconstrained endpoint, an unmatched constraint, an illegal macro
or an unconnected supply), equivalence of the placed netlist with the RTL, the early sign-off
run on the placed design, and the floorplan and scan targets. The deep-log part gets the same:
its bench runs in the simulator, its proofs, its flow through placement with equivalence, the
early sign-off run and the floorplan and spare checks of its placed design (`make ci-deep`).
The 125 MHz grade gets its bench runs at 8.0 ns and at 8.696 ns, the bench's bad inputs, its
proofs and their bad inputs, and its flow through placement with equivalence, the early
sign-off run, the floorplan and spare checks and the burst IR drop at placement
(`make ci-fast`). The three parts' steps run side by side.

| Command | What it does |
|---|---|
| `make eco-source`, `make eco-sim` | the standard part's source copy in build/collagen_eco/src/ (rtl/, model/, the locked bench with eco/tb.patch and bench/), and its bench runs, one with `make eco-sim-NAME` |
| `make conformance-faults` | each mended fault put back into a copy of the standard part, whose conformance run must fail |
| `make synth` | synthesis at the slow corner into build/collagen/synth/ |
| `make place` | floorplan, pads, macros, power grid, scan, placement |
| `make place-timing` | placement timing with the budgeted clock latencies |
| `make congestion` | global route of the placed design, overflow and picture |
| `make cts`, `make route`, `make eco`, `make final` | clock trees and repair, routing, the ECO stage, the GDS with seal ring and fill into build/collagen/final/ |
| `make standard-layout` | the standard part to GDS and its pad order |
| `make eq` | equivalence of a netlist with the RTL |
| `make formal`, `make formal-faults` | the proofs, and each proof on its bad input |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make check-pad-ring-drc`, `make pad-pairs` | the kit's main and maximal rule decks on the pad ring cut out of the final GDS, against each pad-ring cell alone (`check-pad-ring-drc-fault` for its bad input); every ordered pair of the chip's pad cells, abutting, and the rules broken at each joint |
| `make check-spi-miso` | the time from a `spi_sclk` fall to the `spi_miso` change at the pins, at slow and fast (`deep-check-spi-miso`, `fast-check-spi-miso` for the other parts) |
| `make signoff` | the three parts to GDS and through their whole sign-off runs into build/signoff/collagen/, collagen_deep/ and collagen_fast/, each followed by its own checks, bad inputs and proofs; the memory is logged to build/signoff/memory.log (schedule below) |
| `make scan-reach` | the log writer's stuck-at faults that one scan capture reaches, with and without the test-mode hold |
| `make cell-classes` | the cells of the final layout and of the synthesized netlist by class |
| `make views` | the hand-off views into build/collagen/views/, each read back (after `make signoff`); `make views-compare` times the models against flat timing at slow, typical and fast |
| `make reports` | skew and latency reports at slow and fast into build/collagen/reports/ (after `make signoff`) |
| `make pad-order` | the pad order from the final layout, judged against the pin list |
| `make check-spares`, `make check-lockups` | the spare islands against their table; the lockup latches' fan-out behind their func exception |
| `make report-groups` | worst setup and hold of every clock group at slow, typical and fast (also in `make reports`) |
| `make fill-timing` | the metal fill read back from the GDS, extracted at slow and timed beside sign-off's parasitics |
| `make deep-source`, `make deep-synth`, `make deep-sim` | the deep-log part's patched copy in build/collagen_deep/src/, its synthesis, its bench runs |
| `make deep-place`, `make deep-layout` | the deep-log part's flow through placement, and to GDS in build/collagen_deep/final/ |
| `make deep-formal`, `make site-off-formal` | the two-cycle read, bank hand-over and reset-window proofs of the deep-log part, the LOG_SITE_OFF cycle proof of both parts; each with `-faults` for its bad inputs |
| `make deep-checks`, `make deep-handoff` | the own checks on the deep-log layout (after `make signoff`), and its views, model comparison, reports, pad order and cell classes |
| `make fast-source`, `make fast-synth`, `make fast-sim`, `make fast-sim-115` | the 125 MHz grade's patched copy in build/collagen_fast/src/, its synthesis, its bench runs at 8.0 ns with setting 1 and at 8.696 ns with setting 0; `make fast-bench-faults` runs the bench on its bad inputs |
| `make fast-place`, `make fast-layout`, `make ci-fast` | the grade's flow through placement, and to GDS in build/collagen_fast/final/; its CI steps |
| `make fast-formal`, `make fast-formal-faults` | the drain port proofs of the grade (setting 0 against release 2.0, no beat lost under the change rule, the case constant), and their bad inputs |
| `make fast-checks`, `make fast-handoff` | the own checks on the grade's layout in func and again in fast (after its sign-off run), and its views, model comparison and reports in func and in fast, pad order and cell classes |
| `make check-ir-burst`, `make deep-scan-reach` | the static IR drop in an all-fail burst; the log writer's scan reach with LOG_SITE_OFF masked in test mode |
| `make eco-trial` | a metal-only change with two spare inverters on a copy of the layout, signed off against the original |

`make signoff` lays out the three parts side by side, signs off the standard part and the
deep-log part side by side, then the grade beside the earlier parts' own checks, and last the
grade's own checks. A sign-off run peaks in its DRC decks: run 68 put the standard and
deep-log parts side by side, with their own checks beside them, and the machine peaked at
41.6 GiB of its 47 GiB (135 and 162 minutes); run 59 put the standard part and the grade side
by side and peaked at 43.2 GiB (the grade's run took 171 minutes). The own checks took 46, 76
and 97 minutes at two threads before the pad ring DRC joined them, which takes about 15
minutes a part at four deck processes, so the whole schedule takes about seven hours. A
`--release` run must run alone or beside one other run, and no run may be started beside a
sign-off run that rebuilds the source copy the run reads (`make eco-source`,
`deep-source`, `fast-source` rewrite their copies when eco/, deep/, fast/ or bench/ change).
This schedule has not run whole.

`build/` may be a link to a cache folder. Every stage is redone when the content of its
inputs changes.

## Tools

The sign-off is the installed `signoff` command, a tool the project needs, configured in
signoff/ (the locked limits are signoff/collagen.limits.toml, signoff/collagen_deep.limits.toml
and, for the 125 MHz grade, signoff/collagen_fast.limits.toml). Only its SIGNOFF PASS counts as
signed off.
Synthesis, place and route, simulation and equivalence run on the team's tools; their
settings, versions and the step each one runs are in [tools/](tools/README.rst).
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys with SymbiYosys,
Verilator and KLayout do the rest.
