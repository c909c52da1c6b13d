Collagen-FCM integration notes
==============================

Collagen-FCM sits on the tester's board between three pin-electronics chips, the
sequencer and the log controller. These notes are for the board and for the
devices around the chip. Port timing and register behaviour are in the
interface document.

Pad order
---------

The die is 4,002 by 1,754 um. Each pad cell is 80 by 180 um and the corner
cells are 180 um square. A 70 um bond pad lies outside every pad cell, on the
line through the cell's centre. A 1 um IO filler stands between two pads
wherever the kit's rules fail at their joint: an IOVDD pad with an IOVDD,
IOVSS, VDD, VSS or input pad on its right in the cells' own frame (Cnt.b, and
TV2.b beside IOVDD and VDD), and a VDD pad with an IOVDD or VDD pad on its
right (TV2.b). Every row places the cells so that their right lies towards the
next pad, so in this ring a filler stands between each IOVDD and IOVSS pair
and between the west IOVDD pad and ``clk_core`` above it. The other gaps in
the rows hold IO fillers, which carry no net and are not listed.

The build writes the pad order from the final layout (``make pad-order``) and
fails unless every port is on its side and the lanes run rx0, rx1, rx2 and seq
from west to east, each whole with its clock in the middle. The result is kept
as doc/pad_order.csv, which gives for every pad and corner cell its side, slot,
net, pad cell and instance, and the centres of the pad cell and of its bond pad
in die coordinates (um). Sign-off compares the committed copy with the one
built from the layout. The tables below are written from that file by
``checks/pad_order.py --table``.

Slots count from 1 at the corner named below and rise along the row.

.. list-table::
   :header-rows: 1

   * - Side
     - Slots counted from
     - Pad cell centres (um)
     - Bond pad centres (um)
   * - South
     - SW corner, eastwards
     - y = 230
     - y = 105
   * - North
     - NW corner, eastwards
     - y = 1524
     - y = 1649
   * - West
     - SW corner, northwards
     - x = 230
     - x = 105
   * - East
     - SE corner, northwards
     - x = 3772
     - x = 3897

The corner cells (sg13g2_Corner) are centred at (230, 230), (3772, 230),
(230, 1524) and (3772, 1524).

South, west to east (42 pads, the board's lane order, each lane contiguous with
its clock in the middle):

.. list-table::
   :header-rows: 1
   :widths: 12 40 30 18

   * - Slots
     - Pads
     - Cell
     - x (um)
   * - 1, 2
     - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 360, 440
   * - 3 to 6
     - ``rx0_data[0]`` to ``rx0_data[3]``
     - sg13g2_IOPadIn
     - 520 to 760
   * - 7
     - ``clk_rx0``
     - sg13g2_IOPadIn
     - 840
   * - 8 to 11
     - ``rx0_data[4]`` to ``rx0_data[7]``
     - sg13g2_IOPadIn
     - 920 to 1160
   * - 12, 13
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 1240, 1321
   * - 14 to 17
     - ``rx1_data[0]`` to ``rx1_data[3]``
     - sg13g2_IOPadIn
     - 1401 to 1641
   * - 18
     - ``clk_rx1``
     - sg13g2_IOPadIn
     - 1721
   * - 19 to 22
     - ``rx1_data[4]`` to ``rx1_data[7]``
     - sg13g2_IOPadIn
     - 1801 to 2041
   * - 23, 24
     - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 2121, 2201
   * - 25 to 28
     - ``rx2_data[0]`` to ``rx2_data[3]``
     - sg13g2_IOPadIn
     - 2281 to 2521
   * - 29
     - ``clk_rx2``
     - sg13g2_IOPadIn
     - 2601
   * - 30 to 33
     - ``rx2_data[4]`` to ``rx2_data[7]``
     - sg13g2_IOPadIn
     - 2681 to 2921
   * - 34, 35
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 3001, 3082
   * - 36, 37
     - ``seq_data[0]``, ``seq_data[1]``
     - sg13g2_IOPadIn
     - 3162, 3242
   * - 38
     - ``clk_seq``
     - sg13g2_IOPadIn
     - 3322
   * - 39, 40
     - ``seq_data[2]``, ``seq_data[3]``
     - sg13g2_IOPadIn
     - 3402, 3482
   * - 41, 42
     - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 3562, 3642

North, west to east (35 pads). ``clk_out`` stands at the die centre, and IO
supply pairs separate groups of five or six outputs.

.. list-table::
   :header-rows: 1
   :widths: 12 40 30 18

   * - Slots
     - Pads
     - Cell
     - x (um)
   * - 1, 2
     - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 879, 959
   * - 3, 4
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 1039, 1120
   * - 5 to 10
     - ``log_data[0]`` to ``log_data[5]``
     - sg13g2_IOPadOut30mA
     - 1200 to 1600
   * - 11, 12
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 1680, 1761
   * - 13, 14
     - ``log_data[6]``, ``log_data[7]``
     - sg13g2_IOPadOut30mA
     - 1841, 1921
   * - 15
     - ``clk_out``
     - sg13g2_IOPadOut30mA
     - 2001
   * - 16, 17
     - ``log_data[8]``, ``log_data[9]``
     - sg13g2_IOPadOut30mA
     - 2081, 2161
   * - 18, 19
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 2241, 2322
   * - 20 to 25
     - ``log_data[10]`` to ``log_data[15]``
     - sg13g2_IOPadOut30mA
     - 2402 to 2802
   * - 26, 27
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 2882, 2963
   * - 28
     - ``log_valid``
     - sg13g2_IOPadOut30mA
     - 3043
   * - 29 to 32
     - ``site_fail[0]`` to ``site_fail[3]``
     - sg13g2_IOPadOut30mA
     - 3123 to 3363
   * - 33, 34
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 3443, 3524
   * - 35
     - ``log_hold``
     - sg13g2_IOPadIn
     - 3604

West, south to north (12 pads). ``clk_core`` stands at the middle of the edge
between an IOVDD and an IOVSS pad.

.. list-table::
   :header-rows: 1
   :widths: 12 40 30 18

   * - Slots
     - Pads
     - Cell
     - y (um)
   * - 1, 2
     - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 396, 476
   * - 3
     - ``rst_n``
     - sg13g2_IOPadIn
     - 556
   * - 4
     - ``spi_sclk``
     - sg13g2_IOPadIn
     - 636
   * - 5
     - ``spi_cs_n``
     - sg13g2_IOPadIn
     - 716
   * - 6
     - IOVDD
     - sg13g2_IOPadIOVdd
     - 796
   * - 7
     - ``clk_core``
     - sg13g2_IOPadIn
     - 877
   * - 8
     - IOVSS
     - sg13g2_IOPadIOVss
     - 957
   * - 9
     - ``spi_mosi``
     - sg13g2_IOPadIn
     - 1037
   * - 10
     - ``spi_miso``
     - sg13g2_IOPadOut16mA
     - 1117
   * - 11
     - ``test_mode``
     - sg13g2_IOPadIn
     - 1197
   * - 12
     - ``scan_en``
     - sg13g2_IOPadIn
     - 1277

East, south to north (supply pads only). The core pairs lie beside the south
band and the macro rows.

.. list-table::
   :header-rows: 1
   :widths: 12 40 30 18

   * - Slots
     - Pads
     - Cell
     - y (um)
   * - 1, 2
     - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 518, 598
   * - 3, 4
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 837, 918
   * - 5, 6
     - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 1156, 1236

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Voltage
     - Pads
   * - VDD, VSS
     - 1.2 V core
     - 7 pairs (south 3, east 2, north 1, west 1)
   * - IOVDD, IOVSS
     - 3.3 V pad ring
     - 9 pairs (north 5, south 2, west 1, east 1)

The pad ring carries IOVDD and IOVSS by abutment. The core ring takes VDD and
VSS from the core supply pads. The north IO pairs serve the 22 outputs that
drive 10 pF each, at most six outputs per pair.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Frequency
     - Requirements
   * - ``clk_core``
     - 115 MHz (8.696 ns) in func, at most 25 MHz in test
     - 50% duty cycle. Must run while ``rst_n`` is low and whenever a lane
       runs, and must stay faster than the vector rate, since the chip steps
       at most one vector per core cycle.
   * - ``clk_rx0`` to ``clk_rx2``, ``clk_seq``
     - 100 MHz (10 ns)
     - 50% duty cycle at the pin. All four come from one source frequency
       with any phase between them, and each is asynchronous to ``clk_core``.
       Each lane's data is edge-aligned to its clock's rising edge within
       +/-1.2 ns at the pins.
   * - ``clk_out``
     - 57.5 MHz (17.392 ns), an output
     - ``clk_core`` divided by two, forwarded beside the log outputs. It
       stops low while the core is in reset.

The lanes' phases are free, but their frequencies are not. A lane clock that
pauses or loses an edge while the others run moves that lane against the
sequencer lane by a vector. The chip flags this as a slip (below), and the
lane must then be recalibrated. ``clk_seq`` must therefore start and stop with
the compare lanes. All four lane clocks may stop together at any instant and
start again together while ``clk_core`` runs, which moves no lane and sets no
slip flag, unless they pause ten or more times within 1.11 us (interface
document, section Slip detection).

Sequencer lane timing
---------------------

The sequencer lane is the time reference. A channel's delay can only hold its
fail bit back, so each channel's bit for a vector must reach the chip before
the sequencer's beat for the same vector. We need:

* the sequencer's beat for vector v at the chip's pins at least one vector
  cycle later than the latest channel's fail bit for v
* and at most ``ALIGN_DEPTH``-2 vector cycles (78 at the depth of 80) later
  than the earliest channel's fail bit for v

The vector of spare delay at each end absorbs the one-vector shift of a lane's
offset that a reset can bring, so a recalibration never needs a negative delay
or one beyond the depth. The sequencer's stop-on-fail logic can count the
site-flag latency from its own beat, which is the same at any alignment.

Start-up rule. After ``rst_n`` the chip obeys no sequencer command until it has
popped seven consecutive IDLE beats, and it discards the beats that arrive
before the sequencer lane joins. The sequencer therefore sends IDLE after
``rst_n`` rises until STATUS ``seq_synced`` reads 1, or for at least 16 vector
cycles after ``rst_n`` has risen and ``clk_seq`` runs. The 16 cover the lane's
release from reset (three edges), the beats discarded at the join (about
three) and the seven IDLE beats, with some margin (estimate, checked by the
sequencer run).

``clk_seq`` must run whenever the compare lanes run. Without sequencer beats no
step happens, and the compare lanes overflow and are dropped within about ten
vector cycles. A shorter pause leaves the compare lanes ahead of the sequencer
lane for good, which the chip flags as a slip.

Calibrating the channel delays
------------------------------

Each FIFO starts writing at its own first edge after a reset, so the offset
between a compare lane and the sequencer lane can change by one vector at every
reset. We calibrate after every ``rst_n`` and after every reset, enable or drop
of a compare lane. After a lane's reset only that lane's channels need it.

1. Wait until STATUS shows ``seq_synced`` and ``lane_joined`` for every enabled
   lane.
2. Write 0 to the DELAY words of the channels to calibrate, and clear the
   locate results (COMMAND bit 0).
3. Let the sequencer send START and run a calibration pattern in which every
   channel to calibrate fails at vector V0 only, counted from the START beat,
   with V0 at least ``ALIGN_DEPTH`` (100 is a good choice). The site masks do
   not matter, since pin results ignore them. Then send STOP.
4. Read PIN_INFO and PIN_FIRST_LO of each pin. Each must be valid with a fail
   count of 1. Its first-fail cycle f gives the delay d = V0 - f.
5. If any f is above V0, or any d above ``ALIGN_DEPTH``-1, the sequencer's lane
   is too early or too late (see above). Correct it and start again.
6. Write the delays, clear the results and run the pattern again. Every pin's
   first-fail cycle must now be V0.

A delay of 0 or ``ALIGN_DEPTH``-1 leaves no room for the next reset's shift and
calls for moving the sequencer's lane.

Recalibrating after a slip
--------------------------

STATUS ``lane_slipped`` shows a compare lane whose vector offset against the
sequencer lane has moved since it joined, because a lane clock paused or lost
an edge while the others ran. Every later cycle number, address and locate
result of that lane's channels is then off by the slip. The bit comes within
2.3 us of the slip and holds until the lane has been reset. We recalibrate as
follows:

1. Set CONTROL ``lane_reset`` for every slipped lane in one frame and clear it
   in the next.
2. Wait until STATUS ``lane_joined`` shows the lanes again, and then at least
   144 core cycles (1.25 us) while each lane's monitor takes its reference.
3. Calibrate the delays of those lanes' channels as above.
4. Write 1 to ``lane_slipped`` of those lanes. The bit must stay clear.

A pause of ``clk_seq`` slips every joined compare lane at once, so all three
are recalibrated. A slip in the first 1.25 us after a join is not flagged,
which the calibration after every join covers.

Keeping a site out of the log
-----------------------------

From release 1.2 (ID version 2, 0x46434D02), LOG_SITE_OFF at 0x06 keeps a site
that fails on every vector from filling the log, while its flag, its
``site_fail`` pin and its results go on. Write the site's bit before the run or
during it; it applies to steps at P3 from the core cycle after the write. The
recalibration above writes CONTROL only and leaves LOG_SITE_OFF as it is.
``rst_n`` clears it. Software that must also run on release 1.0 or 1.1 reads
the ID first: there, 0x06 reads 0 and ignores writes.

Resets
------

* ``rst_n`` is held low for at least 200 ns with ``clk_core`` running. The
  lane clocks need not run.
* After ``rst_n`` rises, ``spi_cs_n`` stays high for at least 100 ns before the
  first frame.
* A compare lane is reset through SPI (CONTROL ``lane_reset`` or
  ``lane_enable``). Setting the bit in one frame and clearing it in the next
  always meets the 100 ns minimum.
* After any of these, the delays are calibrated again.

The release of each reset is given edge by edge in the interface document
(Resets, Release timing). In short, the core leaves reset at the second
``clk_core`` edge after ``rst_n`` rises, ``clk_out`` rises first after the
third, and an SPI frame counts if ``spi_cs_n`` was high at the third edge or
later. A lane joins at the fourth ``clk_core`` edge after its FIFO's first
write, which comes at the third edge of the lane's clock after its release.
The log outputs stay low until the first record or failing step reaches
them.

Drain receiver
--------------

The receiver takes the log on ``log_data``, ``log_valid`` and ``clk_out``, and
holds it back with ``log_hold``.

* Every output changes within +/-1.0 ns of the rising edge of ``clk_out``, with
  10 pF on each pin. ``clk_out`` comes from a toggle register and has about a
  50% duty cycle, so sampling on its falling edge leaves about 7.7 ns of setup
  and hold, less the board's skew.
* A beat is taken at a rising edge of ``clk_out`` at which ``log_valid`` is 1
  and ``log_hold`` is 0. ``log_hold`` is launched from the receiver's own
  ``clk_out`` rising edge, reaches the pin within 8.0 ns and stays until the
  next rising edge. It is therefore decided from the receiver's space before it
  has seen the beat, and the beat is taken whole or not at all. There is no
  skid.
* The receiver counts taken beats modulo 8 from ``rst_n``. Beat 0 carries record
  bits 15:0. The record number in bits 103:92 rises by one from record to
  record, so a lost beat shows at the next record.
* When ``rst_n`` falls, ``log_valid`` falls at once and ``clk_out`` stops low.
  The receiver discards a record it has not received whole.

Scan and test mode
------------------

With ``test_mode`` at 1, every register runs on ``clk_core``, every clock gate is
open and ``rst_n`` reaches the registers without its synchronizers. The tester
drives ``clk_core`` at up to 25 MHz. The lane clock pads are not used.

* 16 chains. Chain k starts on ``rx{n}_data[b]`` for k = 4n+b (k = 0 to 11)
  and on ``seq_data[b]`` for k = 12+b. The tap is behind the pad's buffer,
  so every data pad of a lane sees the same load.
* Chain k ends on the beat register of ``log_data[k]``, which drives that pad in
  both modes. There are no other scan outputs.
* Chains are balanced to within one register: 391 to 392 registers each in
  the final netlist, as ``make check-scan-flush`` traces them, with every one
  of the 6,265 registers on a chain. Release 1.2's four LOG_SITE_OFF registers
  are spare flops off the chains; ``test_mode`` holds them at 0, so capture
  sees the log decision of release 1.1.
* ``scan_en`` at 1 shifts and at 0 captures. The port timing in test is in the
  interface document.
* During test, ``rst_n`` is held high, ``log_hold`` low and ``spi_cs_n`` high.
  ``test_mode`` changes only with ``clk_core`` stopped.

Inside the chains, falling-edge capture registers come first, a lockup latch
sits where a chain passes from one clock tree to another, and no chain ends on a
synchronizer's first stage.

Spare cells and decoupling
--------------------------

The base layers carry 38 islands of spare cells for a logic fix that needs new
metal and vias only. Each island holds two NAND2, two NOR2, two INV2, one each
of AND2, A21OI, O21AI, MUX2, XOR2 and BUF4, and two flip-flops with asynchronous
reset, with one high and three low tie cells of its own. Every spare input is
on its island's tie nets (flip-flop clock and data low, reset high) and every
output is open. The instances are named ``spare_<island>_<cell>``, and the
island boxes are listed in flow/spare_islands.tcl. No row site lies farther
than 247 um from an island.

A metal-only change is a table of pin connections on the final database of
the base release, applied and routed by ``make eco-layout``, and signed off in
its own configuration against the base with its base layers, pins and outline
frozen. ``make check-spares`` and the scan check then read the change's
tables. Release 1.2 is such a change: it uses 39 spare cells of the islands
``csr_spi`` (all 14), ``south_a_4`` (11), ``south_b_4`` (10), ``log_writer``
and ``channel_4`` (2 each), and changes the masks of Metal2 to Metal5 and Via1
to Via4. The other 33 islands are untouched. ``make eco-trial`` shows the method
on a copy of release 1.1's layout with two inverters.

Decap cells fill the row gaps (108,267 cells, 3.70 nF between VDD and VSS in
release 1.1). They do not replace the decoupling of the package and the board.

Hand-off views
--------------

``make views`` builds these into build/collagen/views/ from the final layout
and the parasitics of the sign-off run, so it runs after ``make signoff``.
Each view is read back by its consumer before the target passes. Release 1.2's
views come from its ECO layout, with ``make eco-handoff`` (views, model
comparison and reports) into build/collagen_eco/views/ and
build/collagen_eco/reports/.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents and read-back
   * - ``collagen_chip.gds``
     - the sign-off GDS, with seal ring and fill. KLayout reads its top cell,
       its layers and its box, which must equal the die.
   * - ``collagen_chip.lef``
     - abstract of the chip. Every port has its pin on its TopMetal2 bond pads
       (a supply pin on each of its pads), and every layer up to TopMetal1 is
       blocked across the die. OpenROAD reads it with the kit's LEFs.
   * - ``collagen_chip_slow_1p08V_125C.lib`` and ``..._early.lib``, and the
       typical and fast pairs
     - Liberty models in func mode, written one corner at a time. Each corner
       has a late and an early library with the same cell, arcs and checks,
       which differ only in the output delays. The timer reads the pair with
       the netlist.
   * - ``collagen_chip.v``, ``collagen_chip_pg.v``
     - the final netlist without and with supply pins. OpenROAD links both
       against the cell LEFs.
   * - ``collagen_chip_slow.spef`` and the typical and fast files
     - the extraction that sign-off's timing reads. Every driver is annotated
       but the 63 nets from the pad cells to their bond pads.
   * - ``collagen_chip_func.sdc``, ``collagen_chip_shift.sdc``
     - the constraints of both modes as they apply to the final netlist. The
       timer reads each without a warning.
   * - ``pad_order.csv``
     - the pad order above

The Liberty models are read as a pair for each corner, the late library as the
maximum and the early one as the minimum (``read_liberty -max`` and
``read_liberty -min`` in OpenSTA). Read alone, the late library gives late
delays for hold too, which is optimistic on the board.

* Every delay and check in the models already carries the sign-off derates of
  5% early and late on cells and nets, so the chip instance must not be
  derated again.
* Lane inputs carry setup and hold against their lane clocks. At slow,
  typical and fast they equal the flat chip's slack within 50 ps (``make
  views-compare``; the figures of each release are in its run record).
* ``clk_out`` and the log outputs come from ``clk_core`` divided by two, which
  the model cannot hold. Each carries a rising-edge arc from ``clk_core`` into
  10 pF, late in one library and early in the other, measured on the routed
  chip, and changes only at every second ``clk_core`` edge. The window that
  these arcs give, late against late and early against early, equals the flat
  chip's within 10 ps.
* ``spi_miso`` carries the measured arc from ``clk_core`` in place of the
  timer's own.

Some of the chip's timing cannot be carried by the models, and the board's
timing must allow for it:

* ``clk_out`` and the log outputs share the path from the ``clk_core`` pin to
  the divider's clock mux, but the models give each output its own arc. A
  board timer that takes a late log output against an early ``clk_out`` counts
  the derates and the spread on that shared path, which flat timing removes.
  Time the log port from the window, output against ``clk_out`` with delays of
  one kind, or credit the spread between the late and early ``clk_out`` arcs
  (about 0.7 ns at slow and 0.4 ns at fast) as common path.
* ``log_hold`` carries no check in the models, since it is timed against the
  generated ``clk_out``. Its slack on the routed chip is given in the run
  record of each release.
* The output arcs are scalars at 10 pF. Another board load needs the pad's own
  delay added from its Liberty.

``make reports`` writes the skew and latency figures of the final layout at
slow and fast into build/collagen/reports/: every lane bit and edge against its
clock, every log output against ``clk_out``, ``log_hold``'s setup and hold, the
clock trees and the pin-level site-flag latency.

Clock headroom
--------------

The core clock's bound is the ``log_hold`` round trip, in both parts.
``clk_out`` leaves through its pad, the controller answers within 8.0 ns, and
the answer must reach the beat registers before the next ``clk_out`` edge. The
output skew report times that whole loop from the ``clk_core`` pin through the
divider and both pads, and left 0.281 ns at slow on ``clk_out``'s 17.392 ns in
release 1.1 (sign-off's own slack on the same endpoint is 3.553 ns, and we take
the smaller figure). With the specification's uncertainty this allows
``clk_out`` down to about 17.1 ns, so ``clk_core`` up to about 117 MHz. The
bank read is the next bound of the standard part (0.432 ns at slow). In the
deep-log part the bank read takes two cycles and no longer binds, and the round
trip leaves 0.230 ns at slow (release 2.0), so ``clk_core`` up to about
116 MHz. A faster speed grade needs a drain port with a skid, which changes
the function.

Deep-log part
-------------

The deep-log part (release 2.0, ID 0x46434D03) has the standard part's ports,
pad order, supplies, clocks, resets and drain timing. It differs in these
points:

* The log holds 4,096 records and LOG_LEVEL has 13 bits. Software takes the
  capacity and the width from the ID register.
* The die is 4,002 by 2,306 um. The south and north pads keep their x
  positions, and the west and east rows keep their order on a taller edge. The pad
  order with its coordinates is doc/pad_order_deep.csv.
* LOG_SITE_OFF is on the scan chains and keeps its value in test mode, where
  the log decision ignores it. After a scan test, write it again before a
  run.
* ``make deep-handoff`` builds its views and reports into
  build/collagen_deep/views/ and build/collagen_deep/reports/, after
  ``make signoff``.

125 MHz grade
-------------

The 125 MHz grade (release 3.0, ID 0x46434D04) is the deep-log part with one
drain port setting added. Its pins, signal pads, die and every other register
are the deep-log part's. It has one more VDD and VSS pair at the north end of
the west row and of the east row, for the drop in an all-fail burst at
125 MHz, so it has nine core supply pairs against seven. Its pad order is in the document
Collagen-FCM 125 MHz grade pad order, with its data in doc/pad_order_fast.csv. A
controller that runs it above 115 MHz needs three things:

* A receiver with one beat of skid. Under LOG_SKID at 1 a beat is taken at a
  rising edge of ``clk_out`` at which ``log_valid`` is 1 and ``log_hold`` was
  0 in the cycle before, so the receiver must have room for one more beat when
  it raises ``log_hold``.
* The change order of the interface document (section Drain port settings):
  raise ``log_hold``, write LOG_PORT, read LOG_PORT until bit 1 follows, switch
  the receiver, drop ``log_hold``, and only then raise ``clk_core`` above
  115 MHz. The way back lowers the clock first.
* The setting after every reset. ``rst_n`` returns LOG_PORT to 0, so the
  controller applies setting 1 by the same order after each ``rst_n`` and before
  the sequencer's first START. Under setting 0 the port is allowed up to
  115 MHz only.

At 115 MHz or less the grade works with either setting, and with LOG_PORT
left at 0 it behaves at the port exactly as the deep-log part.

Known limits
------------

* A slip of a lane inside its monitor's first window after a join is not
  flagged. The calibration that follows every join covers it.
* The metal fill is not in the parasitics that timing reads. It is kept
  2.52 um from the clock-tree and lane-capture wires.
* The Liberty models carry the derates and early and late output delays, but
  not the common clock path between ``clk_out`` and the log outputs, nor a
  check on ``log_hold`` (see the hand-off views above).
* The site-flag latency is the bench's worst over 64 sampled clock phases plus
  the routed delays, not a proven maximum.
