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
| standard | 1.0, 1.1, 1.2 (a metal ECO on 1.1) | 2,048 records in eight 512x64 SRAMs | 4,002 x 1,754 um | 0x46434D01, 0x46434D02 |
| deep-log | 2.0, 2.0.1 (signed off, tag `v2.0.1`) | 4,096 records in eight 1024x64 SRAMs | 4,002 x 2,306 um | 0x46434D03 |
| 125 MHz grade of the deep-log part | 3.0 (in progress, not signed off) | as the deep-log part; drain port setting LOG_SKID | 4,002 x 2,306 um | 0x46434D04 |

Both parts build from this repository: the deep-log part's RTL, model and bench are release
1.2's with the patches in deep/, and its layout runs the same flow with its own macro and
outline ([picture](doc/layout_deep.png)). The 125 MHz grade is the deep-log part with the
patches in fast/ on top, on the same outline. The picture below is the standard part.

![Routed layout with pad ring and seal ring](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst),
with [integration notes](doc/integration.rst) and the [design review](doc/design_review.rst).
Runs that decided something are recorded in [runs/](runs/runs.rst).

## Targets and results

### Deep-log part (release 2.0.1)

Figures come from run 48, `make signoff` in a clean checkout of commit 1e8a5c7 (release
2.0.1), whose deep-log layout equals run 44's and whose deep-log sign-off run ended SIGNOFF PASS
(runs/deep_layout.rst, runs/release_2_0.rst), from runs 45 and 48 for the own checks on the same layout (both gave the same figures),
and from run 44's sign-off figures in runs/signoff.csv, which run 48 matched within 2%.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector throughput | 1 record per vector cycle | 1.000 vector cycles per record | bench `workload` |
| Drain throughput | 16 core cycles per record | 16.000 | bench `workload` |
| Log capacity | 4,096 records, 4,098 steps kept with `log_hold` high from an empty log | LOG_LEVEL reads 4,096, the 4,099th step is the first lost | bench `burst` |
| Site-flag latency, lane clock pin to `site_fail` pin | 12 core cycles at each corner | 10.75 at slow, 10.14 at fast (9.67 in the RTL plus 9.35 and 4.07 ns of layout delay) | bench `latency`, `make check-latency`, run 45 |
| Bench, mutants, coverage | all runs pass; 26 of 30, 14 of 20; 90% | 12 of 12 runs on the RTL and the netlists; mutants pass (the two survivors are release 1.1's, proven equivalent); coverage passes | sign-off `bench`, `gatesim`, `mutants`, `coverage`, `make deep-sim` |
| Proofs | pass | two-cycle read and bank hand-over, the reset windows of out_stage's inputs, LOG_SITE_OFF cycle on both parts; each fails on its bad inputs | `make deep-formal`, `make site-off-formal` and their `-faults` |
| Size | about 30,000 cells (estimate) | 24,883 synthesized (sign-off's count), 36,389 placed standard cells | sign-off `size`, run 44 |
| Utilization | 53% | 53.0% at placement | `make check-floorplan`, run 45 |
| Setup and hold, func and shift, slow/typical/fast | 0 | met: func setup 0.276 ns at slow (log outputs against clk_out), shift setup 0 ns on lockup latches that borrow; hold 0.090 ns worst (fast) | sign-off `slack`, runs 44, 45 |
| Bank read (two cycles) | meets at the second edge | multicycle pair with its proof; the read path is no longer among the worst | sign-off `slack`, `exceptions`, `make deep-formal` |
| Output window against clk_out | +/-1.0 ns at 10 pF | -0.417 ns at slow, -0.445 ns at fast | `make check-output-skew`, run 45 |
| clk_core insertion, skew (macro clock pins counted) | 3.5 ns, 0.6 ns | 2.62 to 3.03 ns, 0.415 ns at slow; 1.12 to 1.29 ns, 0.176 ns at fast | `make check-clock-tree`, run 45 |
| Lane clock insertion, skew | 3.5 ns, 0.5 ns | at most 1.60 ns, 0.16 ns at slow | `make check-clock-tree`, run 45 |
| Lane spread per lane | 0.8 ns | 0.707 ns at slow (rx1), 0.265 ns at fast | `make check-lane-spread`, run 45 |
| Routing | no marker | 0 router markers, 0 antenna violations | sign-off `routing`, `antenna`, runs 45, 48 |
| DRC | no marker | 0 markers with density and the kit's extra rules (1,295 Pad.fR markers inside the kit's pad cells not counted) | sign-off `drc`, run 48 |
| LVS | match | 233,584 instances, 37,102 nets and 67 ports compared; 0 opens, 0 shorts | sign-off `lvs`, run 48 |
| Signal layers | Metal1 to Metal5 | 576,457 shapes of 36,283 signal nets | `make check-signal-layers`, run 45 |
| Static IR drop | 3% | workload: 0.790% on VDD, 0.633% on VSS (run 48); all-fail burst: 1.903% on VDD, 2.614% on VSS (run 45) | sign-off `ir`, `make check-ir-burst` |
| Power | none set | 54.22 mW on the workload at typical (0.33 mW in the macros) | sign-off `power`, run 44 |
| Die area | 9,228,612 um2 (goal from the freeze) | 9,228,612 um2 (4,002 x 2,306 um) | sign-off `goals` |
| Scan shift through every chain | 16 chains, every register | 16 chains of up to 402 flops, all 6,427 flops on them | `make check-scan-flush`, run 45 |
| Spare cells | every row site within 250 um of an island | 47 islands of 658 spare and 188 tie cells, every row site within 245.4 um | `make check-spares`, run 45 |
| Metal fill in the timing | every limit holds, at slow and fast | +9.2% net capacitance; setup 0.275 ns, hold 0.289 ns at slow; setup 0.332 ns, hold 0.090 ns at fast; spread 0.725 and 0.270 ns; window -0.424 and -0.450 ns | `make fill-timing` at both corners, run 45 |

### 125 MHz grade (release 3.0, not signed off)

Figures come from commit 46bfce5 and the records after it: run 52's layout, run 54's sign-off
run on it (SIGNOFF FAIL on the power check's mode, with `ir` and `record` after it; the
configuration is fixed and runs 56 and 57 pass power and IR), run 55's own checks, and the bench and proofs in CI. Both functional modes are
given where they differ.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector throughput | 1 record per vector cycle | 1.000 at 8.0 ns and at 8.696 ns | bench `workload` |
| Drain throughput | 16 core cycles per record | 16.000 (full log of 4,096 records in 524 us at 125 MHz) | bench `workload`, `hold +then=skid` |
| Log capacity | 4,096 records, 4,098 steps kept with `log_hold` high from an empty log | 4,098 under both settings, the 4,099th lost | bench `hold +then=skid`, `burst` |
| Drain port settings | setting 0 as release 2.0; setting 1 one beat of skid; change rule | every beat position, changes in mid-traffic both ways, `rst_n` in mid-traffic; proofs of setting 0, no loss, the case constant | `make fast-sim`, `fast-sim-115`, `fast-formal` |
| Site-flag latency | 12 core cycles at each corner | func 10.67 at slow, 10.10 at fast; fast 10.57 to 10.91 at slow, 9.95 at fast | `make fast-checks`, run 55 |
| Setup and hold, func, fast and shift, slow/typical/fast | 0 | met in every mode and corner: register setup +1.575 ns (func) and +0.900 ns (fast) at slow, output window setup +0.281 ns (func), shift 0 ns on latches that borrow; hold +0.006 ns at fast (`site_fail[3]`, clk_core into clk_div) | sign-off `slack`, run 54 |
| `log_hold` paths | func direct path keeps release 2.0's 0.230 ns; fast into the skid registers | func direct +0.824 ns; fast +0.824 ns into `hold_late`, +0.531 ns into `port_skid` | timer session on run 54's parasitics |
| Output window against clk_out | +/-1.0 ns at 10 pF | -0.378 ns at slow, -0.445 ns at fast (both modes) | `make check-output-skew`, run 55 |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | 2.36 to 2.70 ns, 0.339 ns at slow; 1.03 to 1.17 ns, 0.141 ns at fast | `make check-clock-tree`, run 55 |
| Lane spread per lane | 0.8 ns | 0.663 ns at slow (rx2), 0.257 ns at fast | `make check-lane-spread`, run 55 |
| Static IR drop | 3% | workload at 125 MHz: 1.010% VDD, 0.975% VSS (run 57); all-fail burst at 125 MHz: 2.011% VDD, 2.760% VSS (run 55) | sign-off `ir`, `make check-ir-burst` |
| Power | none set | 58.456 mW on the workload at typical, fast mode | sign-off `power`, run 56 |
| DRC, LVS | no marker, match | 0 markers of 863 rules with density (1,377 `Pad.fR` in the pad cells not counted); match, 25 of 25 items | sign-off `drc`, `lvs`, run 54 |
| Die area | 9,228,612 um2 | 9,228,612 um2 (4,002 x 2,306 um) | sign-off `goals`, run 54 |
| Scan shift, spares, signal layers, TopMetal2 | as the deep-log part | 16 chains, all 6,430 flops; 47 islands, every site within 245.4 um; Metal1 to Metal5; no TM2.bR fault | run 55 |
| Metal fill in the timing | every limit holds, at slow and fast | holds; thinnest: clk_div hold into `site_fail[3]` at fast, 0.010 ns with the fill (0.006 ns on sign-off's parasitics in the fill check's session) | `make fill-timing`, run 55 |

### Standard part (release 1.2)

Figures come from the layout of release 1.2, a metal ECO on release 1.1's layout, at commit
0c3d8b6: run 39 (runs/eco_site_off.rst) built it on the main build, after run 37 had built a
first version and recorded the sign-off figures under `collagen_eco` in runs/signoff.csv, and
run 40, the release run in a clean checkout, rebuilt both layouts and signed both off
(runs/release_1_2.rst). Release 1.1's
figures are in runs/release_1_1.rst and release 1.0's in runs/release_1_0.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector throughput | 1 record per vector cycle | 1.000 vector cycles per record | bench `workload` |
| Drain throughput | 16 core cycles per record | 16.000 | bench `workload` |
| Site-flag latency, lane clock pin to `site_fail` pin | 12 core cycles at each corner | 10.70 at slow, 10.09 at fast (9.63 in the RTL plus 9.31 and 3.98 ns of layout delay) | bench `latency`, `make check-latency`, runs 39, 40 |
| Bench | all runs pass | 12 of 12 on release 1.2's RTL and netlist, with the LOG_SITE_OFF phases; release 1.1's 12 of 12 on its own | sign-off `bench`, `gatesim`, `make eco-sim`, `make sim` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 on release 1.2's RTL; the two survivors are release 1.1's, proven equivalent | sign-off `mutants`, `make formal` |
| Coverage | 90% lines and branches | 100% lines, 100% branches | sign-off `coverage` |
| Proofs | pass | log FIFO bank hand-over, and five proofs that mutants 4 and 17 change no output; each fails on its bad input | `make formal`, `make formal-faults` |
| Final netlist equal to the RTL | proof | sign-off `equiv` (against the resynthesized patched RTL) and `rtl` (against the patched RTL) pass, scan_en held at 0 | runs 39, 40 |
| Size | about 30,000 cells (estimate) | 23,470 synthesized from release 1.2's RTL at ALIGN_DEPTH 80 (sign-off's count; 23,407 standard cells); 35,648 placed standard cells, the same as release 1.1: 15,926 logic, 6,310 registers and lockups, 2,044 clock tree, 8,990 repair buffers, 2,378 spare and tie cells; besides them 108,267 decap and 18,388 fill cells | sign-off `size`, `make cell-classes`, run 39 |
| Metal-only change | no cell added, removed, moved or resized; base layers, TopMetal1 and TopMetal2 unchanged | 0 cells added, removed, moved or resized; 84 nets rerouted; Metal2 to Metal5 and Via1 to Via4 changed (8 masks), every other layer identical | sign-off `frozen`, `goals`, `make mask-list`, runs 39, 40 |
| Utilization | 53% | 53.6% at placement | `make check-floorplan`, runs 39, 40 |
| Setup and hold, func and shift, slow/typical/fast | 0 | met: func setup 0.262 ns (log outputs against clk_out) and 0.432 ns (clk_core) at slow; shift setup 0 ns on lockup latches that borrow; hold 0.060 ns worst (fast). Each clock group at each corner in runs/release_1_2.rst | sign-off `slack`, `make report-groups`, runs 39, 40 |
| Output window against clk_out | +/-1.0 ns at 10 pF | met: worst -0.410 ns at slow, -0.439 ns at fast | `make check-output-skew`, runs 39, 40 |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | 2.38 to 2.80 ns, 0.424 ns at slow; 1.04 to 1.19 ns, 0.148 ns at fast | `make check-clock-tree`, runs 39, 40 |
| Lane clock insertion, skew | 3.5 ns, 0.5 ns | at most 1.63 ns, 0.16 ns at slow | `make check-clock-tree`, sign-off `clocks`, runs 39, 40 |
| Lane spread per lane | 0.8 ns | 0.739 ns worst at slow (rx2), 0.271 ns at fast | `make check-lane-spread`, runs 39, 40 |
| Placement timing | -0.43 ns with repair | -1.98 ns as placed, +0.86 ns after a trial repair; the forwarded-clock window apart, -1.15 ns (-1.04 after repair); release 1.1's placement, unchanged by the ECO | `make place-timing`, run 33 |
| Global-route overflow | 0 | no gcell edge short of tracks; 1,743 tracks of the detailed-route reserve used on 1,374 edges (release 1.1's route) | run 33, route stage |
| Routing | no marker | 0 router markers, 0 antenna violations | sign-off `routing`, `antenna`, runs 39, 40 |
| Signal layers | Metal1 to Metal5 | 563,979 wire and via shapes of 35,702 signal nets on Metal1 to Metal5; the 63 port pins above them lie on the bond pads | `make check-signal-layers`, runs 39, 40 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | passes | `make check-tm2-spacing` |
| Static IR drop | 3% | 1.020% on VDD, 0.698% on VSS | sign-off `ir`, runs 37, 40 |
| Power | none set | 53.6 mW on release 1.2's workload at typical (53.8 mW on release 1.1's) | sign-off `power`, runs 37, 40 |
| Die area | 7,020,000 um2 | 7,019,508 um2 (4,002 x 1,754 um) | sign-off `goals` |
| DRC, LVS | clean | DRC 0 markers with density and the kit's extra rules (1,295 Pad.fR inside the kit's pad cells, not counted); LVS 25 of 25 | sign-off `drc`, `lvs`, runs 39, 40 |
| Scan shift through every chain | 16 chains | 16 chains of 391 to 392 flops, all 6,265 scan registers on them, shift 512 random bits and more each, with the functional inputs random; the 4 LOG_SITE_OFF registers stay off the chains, held at 0 in test mode | `make check-scan-flush`, runs 39, 40 |
| Scan reach of the log writer | none set | 2,254 of 2,406 stuck-at faults of the log writer's fan-in and the ECO cells in one capture, 2,077 without the test-mode hold | `make scan-reach`, runs 39, 40 |
| No unknown control output after reset | none | every control output known from the release of rst_n on (final netlist) | `make check-reset-xcheck` |
| Pad order | the pin sides and the board's lane order | passes, and equals doc/pad_order.csv | `make pad-order`, sign-off `rebuilt` |
| Spare cells | about 1.5% of the placed cells, every row site within 250 um of an island | 38 islands of 532 spare and 152 tie cells (1.5% of 35,648), every row site within 246.9 um; release 1.2 uses 39 spare cells of five islands, and every used pin is as its table gives | `make check-spares`, runs 39, 40 |
| Decoupling | about 2 nF for one core cycle's charge at a 10% dip | 108,267 decap cells, 3.70 nF between VDD and VSS, 18.8 times the 197 pF that the clocks and registers switch per core cycle at typical | run 33 (`power`), runs/release_1_1.rst |
| Hand-off timing models | lane pins within 50 ps, log window within 10 ps of flat timing | lane pins within 3 ps at slow, 2 ps at typical and 1 ps at fast, log window within 0 ps; the models carry the derates and early and late arcs | `make views-compare`, runs 39, 40 |
| Metal fill in the timing | every limit holds | every limit holds with the fill extracted as grounded metal at slow: +8.3% net capacitance, setup 0.265 ns worst (clk_out), clk_core 0.054 ns less, hold 0.14 ns less (clk_div), lane spread 0.751 ns, window -0.435 ns | `make fill-timing`, runs 39, 40 |

RTL freeze was declared on the RTL of commit 2e3551e, and the outline follows from it
(derivation in the plan's floorplan section). Review finding F1 changed the RTL after the
freeze: rtl/lane_step.sv, rtl/csr.sv and rtl/collagen_core.sv gained the slip monitor and
STATUS `lane_slipped` (doc/design_review.rst), 821 cells in synthesis, within the outline.

## Release 3.0 (in progress)

Release 3.0 is the 125 MHz grade of the deep-log part: the same log, record, pins and outline,
with one drain port setting, LOG_SKID in register LOG_PORT (0x07), under which `log_hold` is
registered beside its pad and the receiver takes one more beat after raising it. ID version 4
(0x46434D04). Setting 0 is allowed up to 115 MHz and behaves as release 2.0.1; setting 1 up to
125 MHz. The specification is in the interface document (section Drain port settings), the
plan (section 125 MHz grade of release 3.0) and the integration notes (section 125 MHz grade);
the review of its plan is S1 to S5 in doc/design_review.rst. It is not signed off yet, and no
tag is set. Figures below come from commit 46bfce5 and later records commits, whose build and
sign-off inputs are the same.

Closed so far:

- RTL, model and bench as patches in fast/ on the deep-log part. Every run of the locked bench
  passes at 8.0 ns with setting 1 applied after each reset and a receiver with one beat of skid
  (`make fast-sim`), and at 8.696 ns with setting 0 (`make fast-sim-115`). New runs cover hold
  pulses at every beat position, a full log's drain at 16.000 core cycles per record, setting
  changes in mid-traffic both ways, `rst_n` in mid-traffic with LOG_PORT written after it, and
  an assertion that `log_valid` never rises under setting 0 at 8.0 ns. Bad inputs fail
  (`make fast-bench-faults`).
- Proofs: setting 0 equals release 2.0's drain port cycle by cycle, no beat is lost or repeated
  with LOG_SKID free under the change rule, and with the setting in use at 1 `log_hold` reaches
  the beat registers only through the skid register (the fast mode's case constant). Each ends
  in a counterexample on its bad inputs (`make fast-formal`, `make fast-formal-faults`).
- Constraints in three modes (func at 115 MHz, fast at 125 MHz with the case constant, shift),
  every crossing bounded at 8.0 ns, and a layout on release 2.0's outline, macro places and
  signal pad order that repairs each functional mode with its own constraints
  ([runs/fast_layout.rst](runs/fast_layout.rst)).
- The all-fail burst at 125 MHz dropped 3.404% on VSS at placement with release 2.0's pads. One
  more VDD and VSS pair at the north end of the east and west rows brought it to 2.844%
  (run 51), as the plan allows (review finding S5), and 2.760% on the routed layout (run 55).
- Every own check on the grade's layout passes in func and again in fast (run 55). Run 54's
  whole sign-off run passed 28 checks, DRC and LVS among them. It failed power, on the
  configuration's choice of mode, and with it `ir`, which needs power, and `record`, which only
  a passing `--record` run fills. With power judged in the fast mode, power passes (run 56,
  58.456 mW) and so does the workload's IR drop (run 57).

Open:

- No whole sign-off run of the grade has passed. Run 53 stopped on the lane pins' crossing in
  the fast mode and run 54 failed on the power check's mode, both errors of the configuration,
  fixed in it since (`--only crossings`, `--only power` and `--only power,ir` pass). The next whole run, the
  `--release` run alone, and `make signoff` over all four configurations from a clean checkout
  (the schedule that keeps the machine under about 40 GiB by construction) have not run, so
  release 3.0 carries no tag.
- The hand-off views and the skew and latency reports of the grade in each functional mode:
  `make fast-handoff` has not run, and as written it covers func only.
- Mutant 29 of the grade's sample (lane 2's depth term in lane_step's ready condition, code the
  grade does not change) survives, with neither a test that catches it nor a proof.
- Thin margins: clk_div hold into `site_fail[3]` at fast (0.006 ns on sign-off's parasitics in
  the fill check's session, 0.010 ns with the fill); `log_hold` into `port_skid` in fast
  (+0.531 ns); the burst drop at 2.760% of 3%.
- The bench's S2 assertion follows the setting in use as the bench's own record, checked
  against every LOG_PORT read, since the bench sees only the pins; the proof `skid_case`
  covers the register itself.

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
function checks (lock, design, bench, coverage, mutants) of release 1.1's configuration and,
beside them, of release 1.2's and of the deep-log part's on their patched copies, the twelve
bench runs in the simulator, the proofs and their bad inputs, the flow through placement
(which fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or an
unconnected supply), equivalence of the placed netlist with the RTL, the early sign-off run on
the placed design, and the floorplan and scan targets. The deep-log part gets the same:
its bench runs in the simulator, its proofs, its flow through placement with equivalence, the
early sign-off run and the floorplan and spare checks of its placed design (`make ci-deep`).
The 125 MHz grade gets its function checks beside the others, its bench runs at 8.0 ns and at
8.696 ns, the bench's bad inputs, its proofs and their bad inputs, and its flow through
placement with equivalence, the early sign-off run, the floorplan and spare checks and the
burst IR drop at placement (`make ci-fast`).

| Command | What it does |
|---|---|
| `make sim` | the twelve bench runs in the simulator, logs in build/sim/ |
| `make synth` | synthesis at the slow corner into build/collagen/synth/ |
| `make place` | floorplan, pads, macros, power grid, scan, placement |
| `make place-timing` | placement timing with the budgeted clock latencies |
| `make congestion` | global route of the placed design, overflow and picture |
| `make cts`, `make route`, `make eco`, `make final` | clock trees and repair, routing, the ECO stage, the GDS with seal ring and fill into build/collagen/final/ |
| `make eq` | equivalence of a netlist with the RTL |
| `make formal`, `make formal-faults` | the proofs, and each proof on its bad input |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make signoff` | the four configurations to GDS and through their whole sign-off runs into build/signoff/collagen/, collagen_eco/, collagen_deep/ and collagen_fast/, each followed by its own checks, bad inputs and proofs; the memory is logged to build/signoff/memory.log (schedule below) |
| `make eco-source`, `make eco-synth`, `make eco-sim` | release 1.2's patched copy of the RTL, model and bench in build/collagen_eco/src/, its synthesis, its bench runs |
| `make eco-layout` | the metal ECO of eco/site_off.csv on release 1.1's final database, to GDS in build/collagen_eco/final/ |
| `make eco-handoff` | the hand-off views, model comparison and reports of the ECO layout (after `make signoff`) |
| `make mask-list` | the layers that differ between release 1.1's and release 1.2's GDS |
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
| `make fast-checks`, `make fast-handoff` | the own checks on the grade's layout in func and again in fast (after its sign-off run), and its views, reports, pad order and cell classes |
| `make check-ir-burst`, `make deep-scan-reach` | the static IR drop in an all-fail burst; the log writer's scan reach with LOG_SITE_OFF masked in test mode |
| `make eco-trial` | a metal-only change with two spare inverters on a copy of the layout, signed off against the original |

`make signoff` keeps the machine under about 40 GiB by its schedule. A sign-off run peaks in its
DRC decks, and run 48 measured each run's process tree at 18.6 GiB for the base, 20.0 GiB for
the ECO and 22.5 GiB for the deep-log part, and run 54 at 24.9 GiB for the grade. Three runs side by
side filled the machine's 47.2 GiB in run 47. Only the base and the ECO (38.6 GiB together)
therefore run side by side. The deep-log part and the grade each run alone, with builds or own
checks beside them, which took at most 6.4 GiB in run 48. The phases are the deep-log layout;
its sign-off run beside the ECO and grade builds; the base and ECO runs; the grade's run beside
the earlier configurations' own checks; the grade's own checks. Each phase takes about 100
minutes, since the kit's largest DRC deck runs on one core for about 80, so the whole takes
about six hours on 15 cores. This schedule has not yet run whole (see Release 3.0). Release
2.0.1's two-lane schedule took 234 minutes and peaked at 38.2 GiB in run 48.
build/signoff/memory.log has the samples and the peaks. A `--release` run must run alone.

`build/` may be a link to a cache folder. Every stage is redone when the content of its
inputs changes.

## Tools

The sign-off is the installed `signoff` command, configured in signoff/ (the locked limits
are signoff/collagen.limits.toml and, for the deep-log part, signoff/collagen_deep.limits.toml). Only its SIGNOFF PASS counts as signed off.
Synthesis, place and route, simulation and equivalence run on the team's tools; their
settings, versions and the step each one runs are in [tools/](tools/README.rst).
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys with SymbiYosys,
Verilator and KLayout do the rest.
