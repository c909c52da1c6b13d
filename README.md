# Collagen-FCM

Collagen-FCM is a fail-capture and first-fail locator chip in IHP SG13G2. It receives
pass/fail bits for 24 tester channels on three forwarded-clock compare lanes and commands
on a sequencer lane, aligns each channel by 0 to 79 vector cycles, reduces the channels to
four site fail flags, finds the first fail per pin and per site, logs every failing cycle
as a 128-bit record in four banks of two 512x64 SRAMs, and drains the log on a 16-bit
forwarded-clock port. The core clock is 115 MHz. The chip is one flat design with its pad
ring (4,002 x 1,754 um die).

![Routed layout with pad ring and seal ring](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst),
with [integration notes](doc/integration.rst) and the [design review](doc/design_review.rst).
Runs that decided something are recorded in [runs/](runs/runs.rst).

## Targets and results

Figures come from the layout of release 1.1, commit 5de6951: run 33 (runs/clock_spares.rst)
built it from the committed scripts, and its sign-off timing, power, IR, size and bench checks
wrote runs/signoff.csv; run 36, the release run in a clean checkout, rebuilt the same layout
and passed the whole sign-off and every own check on it (runs/release_1_1.rst). Release 1.0's
figures are in runs/release_1_0.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector throughput | 1 record per vector cycle | 1.000 vector cycles per record | bench `workload` |
| Drain throughput | 16 core cycles per record | 16.000 | bench `workload` |
| Site-flag latency, lane clock pin to `site_fail` pin | 12 core cycles at each corner | 10.70 at slow, 10.09 at fast (9.63 in the RTL plus 9.30 and 3.98 ns of layout delay) | bench `latency`, `make check-latency`, run 36 |
| Bench | all runs pass | 12 of 12 in the simulator (with the RTL assertions) and in sign-off's bench | `make sim`, sign-off `bench` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; the two survivors are proven equivalent | sign-off `mutants`, `make formal` |
| Coverage | 90% lines and branches | 100% lines, 100% branches | sign-off `coverage` |
| Proofs | pass | log FIFO bank hand-over, and five proofs that mutants 4 and 17 change no output; each fails on its bad input | `make formal`, `make formal-faults` |
| Final netlist equal to the RTL | proof | sign-off `equiv` and `rtl` pass (scan_en held at 0) | run 36 |
| Size | about 30,000 cells (estimate) | 23,491 synthesized at ALIGN_DEPTH 80; 35,648 routed, of which 684 are spare and tie cells, besides 108,267 decap cells | `make synth`, run 33 |
| Utilization | 53% | 53.6% at placement | `make check-floorplan`, run 36 |
| Setup and hold, func and shift, slow/typical/fast | 0 | met: func setup 0.262 ns (log outputs against clk_out) and 0.432 ns (clk_core) at slow; shift setup 0 ns on lockup latches that borrow; hold 0.060 ns worst (fast). Each clock group at each corner in runs/release_1_1.rst | sign-off `slack`, `make report-groups`, run 36 |
| Output window against clk_out | +/-1.0 ns at 10 pF | met: worst -0.410 ns at slow, -0.439 ns at fast | `make check-output-skew`, run 36 |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | 2.38 to 2.80 ns, 0.424 ns at slow; 1.04 to 1.19 ns, 0.148 ns at fast | `make check-clock-tree`, run 36 |
| Lane clock insertion, skew | 3.5 ns, 0.5 ns | at most 1.63 ns, 0.16 ns at slow | `make check-clock-tree`, sign-off `clocks`, run 36 |
| Lane spread per lane | 0.8 ns | 0.739 ns worst at slow (rx2), 0.271 ns at fast | `make check-lane-spread`, run 36 |
| Placement timing | -0.43 ns with repair | -1.98 ns as placed, +0.86 ns after a trial repair; the forwarded-clock window apart, -1.15 ns (-1.04 after repair) | `make place-timing`, run 33 |
| Global-route overflow | 0 | no gcell edge short of tracks; 1,743 tracks of the detailed-route reserve used on 1,374 edges | run 33, route stage |
| Routing | no marker | 0 router markers, 0 antenna violations | sign-off `routing`, `antenna` |
| Signal layers | Metal1 to Metal5 | 563,314 wire and via shapes of 35,667 signal nets on Metal1 to Metal5; the 63 port pins above them lie on the bond pads | `make check-signal-layers`, run 36 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | passes | `make check-tm2-spacing` |
| Static IR drop | 3% | 1.020% on VDD, 0.697% on VSS | sign-off `ir`, run 33 |
| Power | none set | 53.8 mW on the workload at typical | sign-off `power`, run 33 |
| Die area | 7,020,000 um2 | 7,019,508 um2 (4,002 x 1,754 um) | sign-off `goals` |
| DRC, LVS | clean | DRC 0 markers with density and the kit's extra rules (1,295 Pad.fR inside the kit's pad cells, not counted); LVS 25 of 25 | sign-off `drc`, `lvs`, run 36 |
| Scan shift through every chain | 16 chains | 16 chains of 391 to 392 flops, all 6,265 registers on them, shift 512 random bits and more each, with the functional inputs random | `make check-scan-flush`, run 36 |
| No unknown control output after reset | none | every control output known from the release of rst_n on (final netlist) | `make check-reset-xcheck` |
| Pad order | the pin sides and the board's lane order | passes, and equals doc/pad_order.csv | `make pad-order`, sign-off `rebuilt` |
| Spare cells | about 1.5% of the placed cells, every row site within 250 um of an island | 38 islands of 532 spare and 152 tie cells (1.5% of 35,648), every row site within 246.9 um; a metal-only trial change passes sign-off's frozen, equiv, routing, antenna and drc | `make check-spares`, `make eco-trial`, runs 35 and 36 |
| Decoupling | about 2 nF for one core cycle's charge at a 10% dip | 108,267 decap cells, 3.70 nF between VDD and VSS, 18.8 times the 197 pF that the clocks and registers switch per core cycle at typical | run 33 (`power`), runs/release_1_1.rst |
| Hand-off timing models | lane pins within 50 ps, log window within 10 ps of flat timing | lane pins within 3 ps at slow and 1 ps at fast, log window within 1 ps; the models carry the derates and early and late arcs | `make views-compare`, run 36 |
| Metal fill in the timing | every limit holds | every limit holds with the fill extracted as grounded metal at slow: +8.3% net capacitance, setup at most 0.32 ns less (clk_rx2, 2.25 ns left), hold 0.12 ns less (clk_div), lane spread 0.751 ns, window -0.435 ns | `make fill-timing`, run 36 |

RTL freeze was declared on the RTL of commit 2e3551e, and the outline follows from it
(derivation in the plan's floorplan section). Review finding F1 changed the RTL after the
freeze: rtl/lane_step.sv, rtl/csr.sv and rtl/collagen_core.sv gained the slip monitor and
STATUS `lane_slipped` (doc/design_review.rst), 821 cells in synthesis, within the outline.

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
  follow small placement changes, and the clk_div rise was not traced.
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
function checks (lock, design, bench, coverage, mutants), the twelve bench runs in the
simulator, the proofs and their bad inputs, the flow through placement (which fails on an
unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected
supply), equivalence of the placed netlist with the RTL, the early sign-off run on the
placed design, and the floorplan and scan targets.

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
| `make signoff` | the layout to GDS, the pad order, the whole sign-off run into build/signoff/collagen/, then the own checks and their bad inputs |
| `make views` | the hand-off views into build/collagen/views/, each read back (after `make signoff`); `make views-compare` times the models against flat timing |
| `make reports` | skew and latency reports at slow and fast into build/collagen/reports/ (after `make signoff`) |
| `make pad-order` | the pad order from the final layout, judged against the pin list |
| `make check-spares`, `make check-lockups` | the spare islands against their table; the lockup latches' fan-out behind their func exception |
| `make report-groups` | worst setup and hold of every clock group at slow, typical and fast (also in `make reports`) |
| `make fill-timing` | the metal fill read back from the GDS, extracted at slow and timed beside sign-off's parasitics |
| `make eco-trial` | a metal-only change with two spare inverters on a copy of the layout, signed off against the original |

`build/` may be a link to a cache folder. Every stage is redone when the content of its
inputs changes.

## Tools

The sign-off is the installed `signoff` command, configured in signoff/ (the locked limits
are signoff/collagen.limits.toml). Only its SIGNOFF PASS counts as signed off.
Synthesis, place and route, simulation and equivalence run on the team's tools; their
settings, versions and the step each one runs are in [tools/](tools/README.rst).
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys with SymbiYosys,
Verilator and KLayout do the rest.
