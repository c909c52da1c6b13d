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

## Status

The design is not signed off. `make signoff` in a clean checkout builds the GDS with
seal ring and fill, and the whole sign-off run ends SIGNOFF OPEN: every check passes but
`routing`, whose locked top-layer limit of Metal5 does not fit the bond pads of the pad
ring (63 port pins on TopMetal2, while every signal wire is on Metal1 to Metal5). That
limit is open in signoff/pending. The project's own checks pass on the same layout.

RTL freeze is declared on the RTL of commit 2e3551e (rtl/ is unchanged since), which
every later run uses. The outline follows from it: the south pad row sets the die width at
4,002 um, and the placed standard cells at freeze (615,357 um2) with the eight
macros (1,200,819 um2) at 53% utilization set a core of 276 rows, 3,291.36 x 1,043.28 um
(52.9%), in a die of 4,002 x 1,754 um. The derivation is in the plan's floorplan
section. Later RTL changes need a reason from a report, a review finding or a failing
test.

Figures come from commit 202f672: `make signoff SIGNOFF_ARGS=--record` in a clean
checkout (run 15 in [runs/signoff_first.rst](runs/signoff_first.rst), whose layout equals
run 14's at commit 7d7460e), except where the table names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector throughput | 1 record per vector cycle | 1.000 vector cycles per record | bench `workload` |
| Drain throughput | 16 core cycles per record | 16.000 | bench `workload` |
| Site-flag latency at zero alignment | 12 core cycles | 9.63 (RTL, zero wire delay) | bench `latency`, `make check-latency` |
| Bench | all runs pass | 12 of 12 on the RTL; gate-level runs pass on both netlists | sign-off `bench`, `gatesim` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 (93%), 20 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 100% lines, 100% branches | sign-off `coverage` |
| Log FIFO bank hand-over | proof | k-induction passes at 8 records | `make formal` |
| Final netlist equal to the RTL | proof | sign-off `equiv` and `rtl` pass (scan_en held at 0) | run 15 |
| Size | about 30,000 cells (estimate) | 22,670 synthesized at ALIGN_DEPTH 80; 34,209 routed | `make synth`, run 15 |
| Utilization | 53% | 52.9% at placement | `make check-floorplan`, run 15 |
| Setup and hold, func and shift, slow/typical/fast | 0 | met: setup 0 ns on a latch that borrows, 0.259 ns at the log outputs; hold 0.033 ns worst (fast), in both modes | sign-off `slack`, run 15 |
| Output window against clk_out | +/-1.0 ns at 10 pF | met: worst -0.418 ns at slow, -0.449 ns at fast; output setup 0.259 ns, hold 0.694 ns at slow | sign-off `slack`, `make check-output-skew` |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | 2.73 to 3.30 ns, 0.565 ns at slow; 1.20 to 1.41 ns, 0.212 ns at fast | `make check-clock-tree` |
| Lane clock insertion, skew | 3.5 ns, 0.5 ns | at most 1.83 ns, 0.238 ns at slow; port skew 0.120 ns at most | `make check-clock-tree`, sign-off `clocks` |
| Lane spread per lane | 0.8 ns | 0.728 ns worst at slow (rx1), 0.279 ns at fast | `make check-lane-spread` |
| Global-route overflow | 0 | no gcell edge short of tracks; 1,213 tracks of the detailed-route reserve used on 1,070 edges | run 15, route stage |
| Routing | no marker, signals on Metal1 to Metal5 | 0 router markers, 0 antenna violations; 63 port pins on the TopMetal2 bond pads (open) | sign-off `routing`, `antenna` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | passes | `make check-tm2-spacing` |
| Static IR drop | 3% | 0.947% on VDD, 0.727% on VSS | sign-off `ir` |
| DRC, LVS | clean | DRC 0 markers with density (1,295 Pad.fR inside the kit's pad cells, not counted); LVS 25 of 25 | sign-off `drc`, `lvs` |
| Scan shift through every chain | 16 chains | 16 chains of 384 to 385 flops shift 512 random bits each, with the functional inputs random | `make check-scan-flush` |
| No unknown control output after reset | none | every control output known from the release of rst_n on (final netlist) | `make check-reset-xcheck` |

Open items are listed with their figures in [signoff/pending](signoff/pending).

Known weaknesses:

- Mutants 4 (the sequencer lane's sticky overflow term) and 17 (the clk_div reset
  synchronizer's first stage never reset) survive. Both are judged equivalent by
  reasoning, not by a proof, and stay listed as survivors in sign-off's report.
- A pause of `clk_seq` shorter than an overflow leaves a backlog in the compare lanes;
  the integration notes ask for recalibration, and the bench does not cover it.
- The metal fill stands 0.42 um from signal wires and is not in the parasitics that
  timing reads, as with the kit's own fill.
- The scan flush is a zero-delay simulation: it shows that shift never uses the pins
  that its constraints leave untimed, not their timing.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's
function checks (lock, design, bench, coverage, mutants), the log FIFO proof, the flow
through placement (which fails on an unconstrained endpoint, an unmatched constraint, an
illegal macro or an unconnected supply), equivalence of the placed netlist with the RTL,
the early sign-off run on the placed design, and the floorplan and scan targets.

| Command | What it does |
|---|---|
| `make sim` | the twelve bench runs in the simulator, logs in build/sim/ |
| `make synth` | synthesis at the slow corner into build/collagen/synth/ |
| `make place` | floorplan, pads, macros, power grid, scan, placement |
| `make congestion` | global route of the placed design, overflow and picture |
| `make cts`, `make route`, `make eco`, `make final` | clock trees and repair, routing, the ECO stage, the GDS with seal ring and fill into build/collagen/final/ |
| `make eq` | equivalence of a netlist with the RTL |
| `make formal` | the bank hand-over proof of the log FIFO |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make signoff` | the layout to GDS, the whole sign-off run into build/signoff/collagen/, then the own checks and their bad inputs |

`build/` may be a link to a cache folder. Every stage is redone when the content of its
inputs changes.

## Tools

The sign-off is the installed `signoff` command, configured in signoff/ (the locked limits
are signoff/collagen.limits.toml). Only its SIGNOFF PASS counts as signed off.
Synthesis, place and route, simulation and equivalence run on the team's tools; their
settings, versions and the step each one runs are in [tools/](tools/README.rst).
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys with SymbiYosys,
Verilator and KLayout do the rest.
