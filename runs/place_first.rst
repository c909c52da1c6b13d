First placement
===============

The committed flow at commit "Read every locate result..." placed the synthesized netlist
of 22,670 cells with the pad ring, the macros, the power grid, scan flops and 16 stitched
chains (384 to 385 flops each, 37 lockup latches). The placed design holds 31,027
instances and fills 53.3% of the core with cells and macros (``make checks-ci``:
"floorplan PASS: utilization 53.3%, keep-outs, pads, macros, layers and scan as planned").

We read timing with the functional constraints, ideal clocks and placement parasitics,
before any timing repair (the flow repairs after the clock tree):

::

    clk_core   u_core.u_csr.delays[142]$_DFFE_PN0P_/SCD             -2.45 (VIOLATED)
    clk_out    log_valid (output)                                    -5.89 (VIOLATED)
    clk_rx1    u_core.u_rx1.capture[0]$_DFF_NN0_/D                   1.69 (MET)
    hold       u_core.g_bank[2].u_bank.u_high.u_macro/A_DIN[0]      -0.66 (VIOLATED)
    hold       scan_lockup_3_0/D                                     -0.69 (VIOLATED)
    wns max -5.89
    tns max -164.42

- The log window against ``clk_out`` means nothing with ideal clocks, because the
  ``clk_out`` branch gets its delay only from the clock tree.
- The worst ``clk_core`` path ends on a scan data pin through a lockup latch. Scan data
  pins are unused while ``scan_en`` is 0, so the functional constraints need a false path
  from the lockup latches, with that reason.
- The worst functional ``clk_core`` paths before repair are the register read multiplexer
  of the SPI target (19 levels, weak drivers with 1.1 ns slews) and the lockstep step
  decision, which crosses the die from the lane synchronizers to the corridor.
- The SRAM inputs need about 1 ns of hold at the fast corner, left to hold repair.

The specification's goal for this stage (WNS no worse than -0.43 ns with repair at
placement) is not met yet. It stays open in signoff/pending until the clock tree and
repair stages report real clocks.
