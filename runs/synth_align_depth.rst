Synthesis and alignment depth
=============================

The plan estimated 30,000 cells and allowed ``ALIGN_DEPTH`` from 32 to 80, to be set
after the first synthesis so that the count comes nearest the estimate. We synthesized
the whole chip at the slow corner at four depths (synthesis with the pads and SRAMs as
cells, registers kept by name).

.. list-table::
   :header-rows: 1

   * - ALIGN_DEPTH
     - Cells
     - Registers
     - Clock gates
     - Standard-cell area (um2)
   * - 32
     - 17,743
     - 4,707
     - 96
     - 349,928
   * - 48
     - 19,101
     - 5,094
     - 144
     - 378,617
   * - 64
     - 19,519
     - 5,478
     - 192
     - 400,010
   * - 80
     - 20,857
     - 5,865
     - 240
     - 428,594

Every depth stays under 30,000, so we set ``ALIGN_DEPTH`` to 80 and corrected the plan's
size to the synthesized count instead of adding logic. The counts include 101 pads and
corners and the eight SRAMs.

The bench then showed the lane side of an 8-entry lane FIFO holding 6 to 7 entries in
steady state, because the pointer round trip through two synchronizers each way adds to
the one or two entries in flight. One slow core cycle would have overflowed it. We made
the lane FIFOs 16 entries deep. ``make synth`` at depth 80 with 16-entry FIFOs gives
22,670 cells, 6,154 of them registers, and an estimate of 0.66 ns short of 8.696 ns
before layout. The path it names runs from the reset pad into the lane capture
registers, which the functional constraints bound as a crossing.
