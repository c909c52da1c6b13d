# Collagen-FCM

Collagen-FCM is a fail-capture and first-fail locator chip in IHP SG13G2. It receives
pass/fail bits for 24 tester channels on three forwarded-clock compare lanes and commands
on a sequencer lane, aligns each channel by 0 to 79 vector cycles, reduces the channels to
four site fail flags, finds the first fail per pin and per site, logs every failing cycle
as a 128-bit record in four banks of two 512x64 SRAMs, and drains the log on a 16-bit
forwarded-clock port. The core clock is 115 MHz. The chip is one flat design with its pad
ring (4,002 x 1,747 um die).

![Routed layout with pad ring and seal ring](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst),
with [integration notes](doc/integration.rst) and the [design review](doc/design_review.rst).
Runs that decided something are recorded in [runs/](runs/runs.rst).

## Status

The design is not signed off. The flow reaches a routed GDS with the seal ring and fill,
and in the sign-off command's timing group every functional path meets setup, hold and
the output window at slow, typical and fast. What still fails is listed below and in
signoff/pending. RTL freeze is not declared. Figures come from commit 9e12cdb, with the
run for each row; the routed figures come from the runs recorded in
[runs/route_first.rst](runs/route_first.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Vector throughput | 1 record per vector cycle | 1.000 vector cycles per record | bench `workload` |
| Drain throughput | 16 core cycles per record | 16.000 | bench `workload` |
| Site-flag latency at zero alignment | 12 core cycles | 9.63 (RTL, zero wire delay) | bench `latency` |
| Bench | all runs pass | 12 of 12 | `signoff --only bench` |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | `signoff --only coverage` |
| Log FIFO bank hand-over | proof | k-induction passes at 8 records | `make formal` |
| Placed netlist equal to the RTL | proof | EQUIVALENT (scan_en held at 0) | `make eq` |
| Size | about 30,000 cells (estimate) | 22,670 synthesized at ALIGN_DEPTH 80; 33,936 routed | `make synth`, run 10 |
| Utilization at placement | 53% | 53.3% | `make place`, `make checks-ci` |
| Setup, func, slow/typical/fast | 0 | met on every functional path; -0.097 ns on 3 scan-latch paths | sign-off timing group, run 10 |
| Hold, func | 0 | met on every functional path; -2.303 ns on 16 scan-latch paths | sign-off timing group, run 10 |
| Setup and hold, shift | 0 | setup -0.581 ns, hold -3.521 ns at port budgets | sign-off timing group, run 10 |
| Output window against clk_out | +/-1.0 ns | met at slow and fast; clk_out trails rising data by 0.037 to 0.115 ns at slow | sign-off, run 6 |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | 2.90 ns, 0.45 ns at slow | sign-off, run 6 |
| Lane clock insertion, skew | 3.5 ns, 0.5 ns | 1.40 ns, 0.46 ns at slow; port skew passes | sign-off, runs 6 and 10 |
| Routing | no marker, Metal1 to Metal5 | 0 router markers, 0 antenna; 63 port pins on TopMetal2 bond pads | sign-off, run 10 |
| Global-route overflow | 0 | 0 after the clock tree; 775 tracks at placement alone | runs 10 and `make congestion` |
| Lane spread per lane | 0.8 ns | no verdict: the 63 port nets lack parasitics | `make check-lane-spread`, run 10 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | passes on the routed GDS | `make check-tm2-spacing`, run 10 |
| Static IR drop | 3% | not run | |
| DRC, LVS | clean | LVS 25 of 25 and 23 density markers on an earlier layout; no finished run | run 7 |

Open items are listed with their figures in [signoff/pending](signoff/pending).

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

`build/` may be a link to a cache folder. Every stage is redone when the content of its
inputs changes.

## Tools

The sign-off is the installed `signoff` command, configured in signoff/ (the locked limits
are signoff/collagen.limits.toml). Only its SIGNOFF PASS counts as signed off.
Synthesis, place and route, simulation and equivalence run on the team's tools; their
settings, versions and the step each one runs are in [tools/](tools/README.rst).
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys with SymbiYosys,
Verilator and KLayout do the rest.
