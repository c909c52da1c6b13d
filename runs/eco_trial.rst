Spare ECO trial
===============

The trial shows that the spare islands serve a metal-only change. A copy of the layout
takes two spare inverters of one island into a data net as an inverter pair, in the layout's
own ECO stage, and is signed off against the routed database before the change. The release
layout does not carry the change.

Run 35 is ``make eco-trial`` on the release 1.1 layout (run 33, in the main build). The
target copies the finished layout to ``ECO_TRIAL_BUILD``, reruns the ECO and final stages
there with ``flow/eco_spare_trial.tcl`` as the only fix, writes a sign-off configuration
from ``signoff/collagen.toml`` with the copy's DEF and GDS and a ``[frozen]`` table, and
runs ``frozen``, ``equiv``, ``routing``, ``antenna`` and ``drc`` on it::

    make eco-trial ECO_TRIAL_FROM=build/collagen ECO_TRIAL_BUILD=build/eco_trial/collagen

    [frozen]
    start = "build/collagen/final/collagen_chip.def"  (written as an absolute path)
    keep = ["logic", "base_layers", "pins", "pin_order", "outline"]

The fix picks the net itself: a two-pin data net between logic cells, both pins within 80 um
of the island's centre, with at least 2 ns of setup slack and 0.2 ns of hold slack on the
placement estimate. It takes the two ``sg13g2_inv_2`` off the island's tie net, puts them
between the net and its load, and hands the four touched nets to the stage, which removes
their wires and routes them again incrementally::

    [INFO FLW-0885] Spare trial on net _08002_ into _24876_/A1, setup slack 7.017 ns, hold slack 0.328 ns, 194 candidates.
    [INFO FLW-0880] Placed 108267 decap cells before detailed routing.
    SUMMARY eco
    fixes: 1, nets rerouted by name: 4
    router markers 0, antenna violations 0

Detailed placement moved nothing (displacement 0.0 um), and the fill cells came back in the
same places. The frozen check finds 0 changes in each kept item, with 0 cells added, removed,
resized or moved and 4 nets rerouted, so the router touched no wire beyond the change.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen (logic, base_layers, pins, pin_order, outline)
     - PASS, 5 of 5: no cell added, removed, resized or moved, 4 nets rerouted
   * - equiv
     - PASS, 6 of 6 (scan_en = 0)
   * - routing
     - PASS, 5 of 5
   * - antenna
     - PASS, 1 of 1
   * - drc
     - PASS, 3 of 3 (863 rules with density and the kit's extra rules, no marker outside the
       kit's pad cells)

``make check-spares`` on the trial's DEF fails as it should, since island ``south_b_3`` no
longer has its two inverters on its tie net::

    MISS spare_south_b_3_inv_0/A is on net _08002_, not on spare_south_b_3_low_0
    MISS spare_south_b_3_inv_0/Y drives net spare_south_b_3_eco_middle
    MISS spare_south_b_3_inv_1/A is on net spare_south_b_3_eco_middle, not on spare_south_b_3_low_0
    MISS spare_south_b_3_inv_1/Y drives net spare_south_b_3_eco_out
    spares FAIL: 4 misses, first: spare_south_b_3_inv_0/A is on net _08002_, not on spare_south_b_3_low_0

Not run on the trial: timing, LVS and the own checks of the routed design. An earlier trial on
a layout with the islands but without decap cells gave the same verdicts.
