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

Figures come from the layout of release 1.0, commit d4ce6d6: run 26 (runs/closure.rst)
built it from the committed scripts and ran sign-off's timing, power, IR, size and bench
checks and every own check on it, and run 27, the release run in a clean checkout, rebuilt
the same layout and passed the whole sign-off and every own check on it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector throughput | 1 record per vector cycle | 1.000 vector cycles per record | bench `workload` |
| Drain throughput | 16 core cycles per record | 16.000 | bench `workload` |
| Site-flag latency, lane clock pin to `site_fail` pin | 12 core cycles at each corner | 10.71 at slow, 10.09 at fast (9.63 in the RTL plus 9.37 and 4.02 ns of layout delay) | bench `latency`, `make check-latency`, run 26 |
| Bench | all runs pass | 12 of 12 in the simulator (with the RTL assertions) and in sign-off's bench | `make sim`, sign-off `bench` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; the two survivors are proven equivalent | sign-off `mutants`, `make formal` |
| Coverage | 90% lines and branches | 100% lines, 100% branches | sign-off `coverage` |
| Proofs | pass | log FIFO bank hand-over, and five proofs that mutants 4 and 17 change no output; each fails on its bad input | `make formal`, `make formal-faults` |
| Final netlist equal to the RTL | proof | sign-off `equiv` and `rtl` pass (scan_en held at 0) | run 27 |
| Size | about 30,000 cells (estimate) | 23,491 synthesized at ALIGN_DEPTH 80; 35,019 routed | `make synth`, run 26 |
| Utilization | 53% | 53.3% at placement | `make check-floorplan`, run 26 |
| Setup and hold, func and shift, slow/typical/fast | 0 | met: setup 0 ns on a latch that borrows, 0.271 ns at the log outputs; hold 0.066 ns worst (fast) | sign-off `slack`, run 26 |
| Output window against clk_out | +/-1.0 ns at 10 pF | met: worst -0.418 ns at slow, -0.442 ns at fast | `make check-output-skew`, run 26 |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | 2.37 to 2.72 ns, 0.348 ns at slow; 1.00 to 1.17 ns, 0.168 ns at fast | `make check-clock-tree`, run 26 |
| Lane clock insertion, skew | 3.5 ns, 0.5 ns | at most 1.85 ns, 0.174 ns at slow | `make check-clock-tree`, sign-off `clocks`, run 26 |
| Lane spread per lane | 0.8 ns | 0.700 ns worst at slow (rx1), 0.275 ns at fast | `make check-lane-spread`, run 26 |
| Placement timing | -0.43 ns with repair | -2.02 ns as placed, +0.92 ns after a trial repair; the forwarded-clock window apart, -1.15 ns | `make place-timing`, run 26 |
| Global-route overflow | 0 | no gcell edge short of tracks; 1,986 tracks of the detailed-route reserve used on 1,600 edges | run 26, route stage |
| Routing | no marker | 0 router markers, 0 antenna violations | sign-off `routing`, `antenna` |
| Signal layers | Metal1 to Metal5 | 561,585 wire and via shapes of 35,571 signal nets on Metal1 to Metal5; the 63 port pins above them lie on the bond pads | `make check-signal-layers`, run 26 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | passes | `make check-tm2-spacing` |
| Static IR drop | 3% | 0.938% on VDD, 0.735% on VSS | sign-off `ir`, run 26 |
| Power | none set | 54.1 mW on the workload at typical | sign-off `power`, run 26 |
| Die area | 7,020,000 um2 | 7,019,508 um2 (4,002 x 1,754 um) | sign-off `goals` |
| DRC, LVS | clean | DRC 0 markers with density and the kit's extra rules (1,295 Pad.fR inside the kit's pad cells, not counted); LVS 25 of 25 | sign-off `drc`, `lvs`, run 27 |
| Scan shift through every chain | 16 chains | 16 chains of 391 to 392 flops shift 514 random bits each, with the functional inputs random | `make check-scan-flush` |
| No unknown control output after reset | none | every control output known from the release of rst_n on (final netlist) | `make check-reset-xcheck` |
| Pad order | the pin sides and the board's lane order | passes, and equals doc/pad_order.csv | `make pad-order`, sign-off `rebuilt` |

RTL freeze was declared on the RTL of commit 2e3551e, and the outline follows from it
(derivation in the plan's floorplan section). Review finding F1 changed the RTL after the
freeze: rtl/lane_step.sv, rtl/csr.sv and rtl/collagen_core.sv gained the slip monitor and
STATUS `lane_slipped` (doc/design_review.rst), 821 cells in synthesis, within the outline.

## Release 1.0

Release 1.0 is commit d4ce6d6 (tag `v1.0`), and the figures above come from its layout.
In a clean checkout with an empty build folder (run 27,
[runs/release_1_0.rst](runs/release_1_0.rst)), `make signoff` rebuilt the layout of run 26
exactly, its sign-off run ended SIGNOFF PASS (31 checks passed; frozen, levels and faults
not applicable), every own check passed and every deliberate bad input failed as it
should. `signoff run signoff/collagen.toml --release` on that build also ended SIGNOFF PASS.
`make views` built and read back all twelve views, and `make reports` wrote the skew and
latency reports. The chip is signed off.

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
| `make views` | the hand-off views into build/collagen/views/, each read back (after `make signoff`) |
| `make reports` | skew and latency reports at slow and fast into build/collagen/reports/ (after `make signoff`) |
| `make pad-order` | the pad order from the final layout, judged against the pin list |

`build/` may be a link to a cache folder. Every stage is redone when the content of its
inputs changes.

## Tools

The sign-off is the installed `signoff` command, configured in signoff/ (the locked limits
are signoff/collagen.limits.toml). Only its SIGNOFF PASS counts as signed off.
Synthesis, place and route, simulation and equivalence run on the team's tools; their
settings, versions and the step each one runs are in [tools/](tools/README.rst).
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys with SymbiYosys,
Verilator and KLayout do the rest.
