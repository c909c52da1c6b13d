Metal fill in the parasitics
============================

The metal fill is drawn into the GDS alone, after the database is written, so the
extraction that sign-off times never sees it. The fill stands 0.42 um from signal
wires and 2.52 um from the clock-tree and lane-capture wires on the same layer. We
measured once what it does to timing on the release 1.0 layout (run 28, the final
layout and sign-off parasitics of run 27).

The fill (1,266,217 rectangles on Metal1 to TopMetal2) was read back from the final
GDS and added to the routed design as the wires of a grounded net, then extracted with
sign-off's rules at the slow corner. Grounded fill is the upper bound, because real
fill floats and the extraction has no model for floating conductors. Without the fill
the same script gives sign-off's parasitics exactly. ``make fill-timing`` repeats the
run on any layout.

The fill adds 49.0 pF (8.3%) to the nets, and 3.65 pF (10.8%) to the clock nets. The
clock nets gain although the keep-out holds on their own layer, because fill on the
layers above and below crosses them: on Metal5 clock wires a quarter of the area lies
under TopMetal1 fill and another quarter over Metal4 fill.

.. list-table::
   :header-rows: 1

   * - Slow corner (ns)
     - Sign-off extraction
     - With fill
   * - setup clk_core / clk_div / clk_out
     - 0.679 / 3.505 / 0.271
     - 0.686 / 3.397 / 0.273
   * - setup clk_rx0 / rx1 / rx2 / seq (lane pins to lockup latches false)
     - 2.941 / 2.853 / 2.968 / 3.134
     - 2.788 / 2.720 / 2.838 / 3.065
   * - hold clk_core / clk_div / clk_out
     - 0.121 / 0.318 / 0.695
     - 0.167 / 0.217 / 0.678
   * - hold clk_rx0 / rx1 / rx2 / seq
     - 0.364 / 0.398 / 0.394 / 0.416
     - 0.361 / 0.401 / 0.399 / 0.419
   * - clk_core skew / insertion
     - 0.348 / 2.717
     - 0.354 / 2.811
   * - lane spread, worst (rx1)
     - 0.700
     - 0.714
   * - output window, worst skew
     - -0.418
     - -0.440

The largest moves are on clk_div: setup from log_hold loses 0.108 ns, because
clk_out's latency grows by 0.19 ns, and hold from the drain into the beat registers
loses 0.102 ns. The 100 worst setup endpoints lose 0.012 ns on average and 0.054 ns at
most. Every limit holds with the fill, so it stays out of the sign-off parasitics.

::

    fill_timing PASS: +49.0 pF of fill capacitance at slow (+8.3%), worst setup 0.000 ns,
    worst hold 0.167 ns, clk_core skew 0.354 ns, spread 0.714 ns, window -0.440 ns

The release 1.0 constraints were used, whose lane groups read 0 on the borrowing
lockup latches; the lane setup row is from the constraints with those paths false.
Floating fill, the typical and fast corners and shift mode were not run.
