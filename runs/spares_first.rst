First layout with spares and decap cells
========================================

Run 31 built the layout with the spare islands placed before global placement, the decap
cells placed before detailed routing and, as a trial, clock trees without ``buf_1`` and
``inv_1``. Sign-off's logic, layout and timing groups found three misses::

    FAIL  crossings    6 of 7 items passed
          fail unlisted/func: 6 crossings with no [[crossing]] entry: rx0_data[3] (asynchronous) to scan_lockup_3_0 (clk_rx0), ...
    FAIL  electrical   17 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer19351/X 311.5 fF (at most 300)
    FAIL  slack        35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.30503 ns (at least 0), u_core.u_spi_target.command[1]$_DFFE_PN0P_/Q to u_core.u_csr.read_data[3]$_DFF_PN0_/D; 4 of 13404 endpoints miss

The crossings came from the new false path in func from the lane data pins into the first
lockup latches: a pin with a false path counts as asynchronous. The crossing list now names
those pins into the lockup latches with the reason that ``make check-lockups`` proves.

The setup miss is a CSR read path across the south band, whose two long wires were driven by
a ``nand4_1`` and a ``nand2_1`` (1.66 and 1.47 ns of slew). Release 1.0 had the same cells in
nearly the same places, with the ``nand2`` sized up by the repair. In run 31 every setup
repair after the tree and after global routing stopped on 21 endpoints at the first lockup
latches, which the flow's constraints still timed at the core period, where the latch
borrows::

    0 |  0 |   0 |   0 | 0 | 0 | +0.0% |  0.026 |  -1.3 |  21 | scan_lockup_1_0/D
    [INFO RSZ-9930] The repair is taken back (WNS 0.026, TNS -1.3, area +0.1%): timed in full, it ended worse than it began.

The flow's constraints now cut setup on that path too (hold repair stays, for shift). With
that change alone, run 32 passed every timing check with no miss and no capacitance
violation (the over-loaded buffer was one of the repair's). The clock-tree trial was not kept
(runs/decap_clock_cells.rst), so run 32 builds the trees as release 1.0 does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31
     - Run 32
   * - worst setup, func, slow (ns)
     - -0.305 (CSR read)
     - +0.265 (clk_out), +0.536 (clk_core)
   * - worst hold (ns)
     - not read
     - +0.044 (fast)
   * - capacitance misses
     - 1
     - 0
   * - unlisted crossings
     - 6
     - 0 (listed)

Run 31's DRC with density and the kit's extra rules found no marker in the decap cells or
the islands (the 1,295 Pad.fR markers inside the kit's pad cells aside).
