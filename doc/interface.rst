Collagen-FCM interface
======================

Collagen-FCM takes fail bits for 24 tester channels on three compare lanes and
commands on a sequencer lane, each lane with its own forwarded clock. It gives
four site flags, a log of failing cycles on a 16-bit drain port, and an SPI
target for settings and results. This document states what is seen at the
ports and registers, and is what the testbench and the reference model are
written from.

Two parts share this interface. The standard part (ID versions 1 and 2) has a
log of 2,048 records. The deep-log part (ID version 3, release 2.0) has a log
of 4,096 records and differs from ID version 2 only where this document names
ID version 3. Software tells the parts apart by the ID register and takes the
log's capacity and the width of LOG_LEVEL from it.

The 125 MHz grade of the deep-log part (ID version 4, release 3.0) adds one
setting of the drain port, LOG_SKID, under which the port takes one more beat
after ``log_hold`` rises and ``clk_core`` may run up to 125 MHz. It differs
from ID version 3 only where this document names ID version 4.

Signal levels are 3.3 V CMOS on IOVDD. The core runs at 1.2 V on VDD. Time in
this document is at the chip's pins unless stated otherwise. A core cycle is
one period of ``clk_core``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 17 6 10 19 12 36

   * - Port
     - Dir
     - Side
     - Pad cell
     - Clock
     - Timing budget
   * - ``rx0_data[7:0]``, ``rx1_data[7:0]``, ``rx2_data[7:0]``
     - in
     - south
     - sg13g2_IOPadIn
     - ``clk_rx0`` to ``clk_rx2``
     - edge-aligned to the rising edge of the lane's clock, +/-1.2 ns. Inside
       the chip the spread of data delay minus clock delay over the lane's
       bits and both edges is at most 0.8 ns.
   * - ``clk_rx0``, ``clk_rx1``, ``clk_rx2``
     - in
     - south
     - sg13g2_IOPadIn
     - own
     - 100 MHz, 50% duty cycle assumed, asynchronous to ``clk_core`` and to
       each other
   * - ``seq_data[3:0]``
     - in
     - south
     - sg13g2_IOPadIn
     - ``clk_seq``
     - as the compare lanes
   * - ``clk_seq``
     - in
     - south
     - sg13g2_IOPadIn
     - own
     - 100 MHz, asynchronous
   * - ``clk_core``
     - in
     - west, middle
     - sg13g2_IOPadIn
     - own
     - 115 MHz (8.696 ns) in func, at most 25 MHz in test. In ID version 4
       up to 125 MHz (8.0 ns) with LOG_SKID at 1 (see Drain port settings)
   * - ``rst_n``
     - in
     - west
     - sg13g2_IOPadIn
     - asynchronous
     - low for at least 200 ns with ``clk_core`` running
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - west
     - sg13g2_IOPadIn
     - sampled by ``clk_core``
     - see SPI timing
   * - ``spi_miso``
     - out
     - west
     - sg13g2_IOPadOut16mA
     - ``clk_core``
     - see SPI timing
   * - ``test_mode``
     - in
     - west
     - sg13g2_IOPadIn
     - static
     - 0 in func, 1 in test, changed only with ``clk_core`` stopped
   * - ``scan_en``
     - in
     - west
     - sg13g2_IOPadIn
     - ``clk_core`` in test
     - 0 in func, see Test mode
   * - ``log_data[15:0]``, ``log_valid``, ``site_fail[3:0]``
     - out
     - north
     - sg13g2_IOPadOut30mA
     - ``clk_out``
     - every pin within +/-1.0 ns of the rising edge of ``clk_out``, with
       10 pF on every pin, at both corners
   * - ``clk_out``
     - out
     - north
     - sg13g2_IOPadOut30mA
     - ``clk_core`` / 2
     - 57.5 MHz (17.392 ns), 10 pF. In ID version 4 up to 62.5 MHz
       (16.0 ns)
   * - ``log_hold``
     - in
     - north, east end
     - sg13g2_IOPadIn
     - ``clk_out``
     - valid from 8.0 ns after a rising edge of ``clk_out`` until the next
       rising edge

The supply pads are VDD and VSS (sg13g2_IOPadVdd, sg13g2_IOPadVss) and IOVDD and
IOVSS (sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss). The pad order is in the
integration notes.

Compare lanes
-------------

Each compare lane carries one beat per vector cycle. Bit b of lane n is
channel 8n+b, and 1 means fail.

.. list-table::
   :header-rows: 1

   * - Lane
     - Data
     - Clock
     - Channels
   * - 0
     - ``rx0_data[7:0]``
     - ``clk_rx0``
     - 0 to 7
   * - 1
     - ``rx1_data[7:0]``
     - ``clk_rx1``
     - 8 to 15
   * - 2
     - ``rx2_data[7:0]``
     - ``clk_rx2``
     - 16 to 23

Data change at the rising edge of the lane's clock and are captured on its
falling edge. Each lane writes a FIFO of sixteen entries. A write into a full
FIFO is dropped and sets the lane's overflow flag, which stays set until the
lane's next reset. The lane side sees the core's read pointer through two flops
of the lane clock, and the core sees the overflow flag through two core flops.

Sequencer lane
--------------

The sequencer lane carries one 4-bit nibble on ``seq_data[3:0]`` per vector
cycle, with ``clk_seq``, at the same timing and into the same kind of FIFO as
a compare lane.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Code
     - Name
     - Effect in the step that carries it
   * - 0x0
     - IDLE
     - none
   * - 0x1
     - START
     - this step is the first running step, with cycle number 0. A START while
       running restarts the cycle number at 0.
   * - 0x2
     - STOP
     - this step and the following ones are not running. No effect when not
       running.
   * - 0x3
     - RELOAD
     - the next six beats carry a 24-bit vector address, most significant
       nibble first
   * - 0x4 to 0xF
     - reserved
     - none, and not IDLE

Rules:

* The six beats after a RELOAD are data and are never decoded as commands.
* Every step has a 24-bit vector address. The first step after ``rst_n`` has
  address 0, and each later step has the previous step's address plus one,
  modulo 2^24. The exception is the step after the sixth address beat, whose
  address is the reloaded value A. The steps of the RELOAD and of its six beats
  continue the old count. For a RELOAD in step s, steps s to s+6 get the old
  count plus one each, step s+7 has A and step s+8 has A+1.
* A running step has a 40-bit cycle number, the number of running steps
  between the last START and it. The START step has 0 and the next running
  step 1. It wraps modulo 2^40.
* Start-up rule. After ``rst_n`` the sequencer lane obeys no command (START,
  STOP, RELOAD) until it has popped seven consecutive IDLE beats. Reserved
  codes break the count. Seven zeros in a row can't all be address beats, so
  the beat after them is always a command. STATUS ``seq_synced`` shows that the
  rule has been met. Beats before the sequencer lane joins are discarded (see
  Steps), so the sequencer sends IDLE after ``rst_n`` for longer than seven
  beats, as the integration notes say.
* Only ``rst_n`` interrupts a reload. The sequencer lane has no soft reset.

Steps and lockstep
------------------

A lane's FIFO count, as used below, is the count seen in ``clk_core`` through
the synchronized write pointer. The sequencer lane is always part of the
lockstep once it has joined, and a compare lane takes part only while it is
joined.

* Step. In a core cycle in which the sequencer lane is joined and non-empty and
  every joined compare lane is non-empty, one entry is popped from each. That
  is one step.
* Join. A lane that is not joined and not held in reset joins at a step in
  which it was non-empty one core cycle before. Its entry for that step is the
  newest entry it held in that earlier cycle. Lanes already joined are never
  trimmed or stalled for it. The sequencer lane joins this way at the first
  step after ``rst_n``, and no step happens before it has joined.
* Waiting. While a lane is not joined and not held, the core keeps only the
  newest entry that it saw in the previous cycle and discards the older ones.
  The lane's FIFO therefore never fills while it waits, also when the
  sequencer lane starts late.
* Drop. A joined compare lane is dropped when it is empty in a core cycle in
  which another joined lane, the sequencer lane included, holds four or more
  entries. It is also dropped when its overflow flag is seen. A lane dropped
  in a cycle no longer holds back that cycle's step. A dropped lane is held in
  reset until its ``lane_reset`` bit is set or its ``lane_enable`` bit is
  cleared, and may join again once the bit returns. STATUS ``lane_dropped``
  records the drop.
* The sequencer lane is never dropped. A write into its full FIFO sets STATUS
  ``seq_overflow`` and steps go on.
* While a compare lane is not joined, its channels read as passing (0) at P0.
* In steady state (every joined lane's clock running and no join in the last
  20 core cycles) every joined FIFO holds three entries or fewer, unless a
  slip has left it a backlog. A compare lane that slips ahead by N vectors
  holds N entries more from then on. One that slips behind leaves N entries
  more in the sequencer lane and in the other joined compare lanes, which
  drain once the slipped lane is held (see Slip detection). The testbench
  asserts the bound for every joined lane that no slip has left a backlog.

A compare lane whose clock stops is dropped once another lane holds four
entries. If ``clk_seq`` stops, no step happens, and the compare lanes
overflow and are dropped.

Slip detection
--------------

Every joined lane pops in the same step, so the difference between the FIFO
counts of a compare lane and of the sequencer lane changes only when one of
the two lanes gains or loses a write. A clock pause shorter than an overflow
leaves a lane that many vectors ahead of or behind the others, and every later
cycle number and address is then off. The chip detects this per compare lane
and sets STATUS ``lane_slipped[n]``.

For compare lane n, let d = (count of lane n) - (count of the sequencer lane),
with both counts as seen in ``clk_core`` as above. Without a slip, d still
changes from cycle to cycle. At 115 MHz against 100 MHz the core samples the
lane period at 23 points about 435 ps apart, and the points move slowly as
``clk_core`` drifts against the lane clocks. A lane whose clock rises near
``clk_seq`` therefore shows two values of d, in a proportion that changes over
time. A slip of N vectors moves the mean of d by exactly N, so the monitor
compares sums of d over windows of 128 core cycles. Cycles are counted from
the first core cycle in which ``lane_joined[n]`` reads 1:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Core cycles
     - Monitor of lane n
   * - 0 to 15
     - ignored, while the join settles
   * - 16 to 143
     - reference: the monitor keeps the sum of d over these 128 cycles
   * - 144 on
     - windows of 128 cycles (144 to 271, 272 to 399 and so on). At the end
       of each window ``lane_slipped[n]`` is set if the window's sum of d
       differs from the reference by 64 or more.

The threshold stands for a shift of half a vector in the mean of d. Without a
slip, a window can hold about 128/23, or six, more or fewer samples of the
rarer value than the reference. In RTL simulation we saw differences of at
most 9 without a slip, over lane phases 250 ps apart across the whole lane
period and ``clk_core`` periods from 8.680 to 8.700 ns, and from 123 to 134
after a slip of one vector.

The monitor runs only while lane n stays joined. When the lane leaves the
lockstep (dropped, ``lane_reset``, ``lane_enable`` cleared) the monitor stops
and forgets its reference, and it starts again from cycle 0 at the next join.
``rst_n`` stops every monitor.

A pause of all four lane clocks together moves no lane against another. No
step is popped in it and no FIFO gains or loses an entry, so d stands still
for the whole pause, at a value that depends on the instant of the stop and
can lie off the mean of the lane's reference. A compare lane keeps the beats
whose paired ``clk_seq`` beats come after the stop: one at most where it
joined up to a lane period ahead of ``clk_seq``, and up to two where a later
join paired it with a ``clk_seq`` beat more than a lane period away (see
Join). The sequencer lane likewise keeps a beat whose paired compare beat
comes after the stop. The monitor of lane n holds in
every core cycle in which no step is popped and neither lane n's count nor
the sequencer lane's count has changed from the cycle before, once that has
lasted for more than 3 cycles. In normal running it never lasts for more
than one cycle (RTL simulation at lane phases 250 ps apart over the whole lane
period, after joins that paired lanes up to 14 ns ahead of ``clk_seq``, at
8.0 ns and from 8.680 to 8.700 ns). A held cycle is not a cycle of
the monitor and adds nothing to the window's sum, so such a pause sets no
bit, and the cycle counts and times in this section leave held cycles out.

A slip from cycle 144 on is flagged at the end of the window in which it
shows in the counts, or else at the end of the next window. The bit is
therefore set at most 256 core cycles (2.23 us) after the slip. The earliest
flag after a join is at the end of cycle 271, so ``lane_slipped[n]`` reads 1
at the soonest 272 core cycles (2.37 us) after the join.

These events set the bit:

* a pause of ``clk_seq`` of one or more lane cycles, too short to overflow a
  compare FIFO, sets the bit of every compare lane past cycle 143
* a pause of one compare lane's clock sets that lane's bit

A pause of ``clk_seq`` alone or of one compare lane fills the other FIFOs, so
the monitors do not hold in it.

A clock that stops for good, or a pause of ``clk_seq`` that overflows the
compare FIFOs (10 to 12 lane cycles in RTL simulation, by the lane phases),
ends in drops instead. If
``clk_seq`` stops, the compare lanes are dropped about 20 core cycles later,
with ``lane_dropped`` and ``lane_overflow`` set. If a compare lane's clock
stops, that lane is dropped once another lane holds four entries. In both
cases ``lane_slipped[n]`` is set only where a window of lane n ended before
the drop with a sum 64 or more off its reference.

``lane_slipped`` is sticky and w1c, and the event wins over a clear in the
same cycle. A slipped lane stays off its reference, so after a clear the bit
is set again at the next window end, at most 128 core cycles (1.11 us) later.
The bit therefore holds until the lane has been reset and has joined again,
which is the recalibration:

1. Set ``lane_reset[n]`` in CONTROL for each slipped compare lane, and clear
   it in the next frame, which meets the minimum length of a lane hold.
2. Wait until STATUS shows ``lane_joined[n]``, and then for at least 144 core
   cycles (1.25 us) while the monitor takes its reference.
3. Calibrate the delays of the lane's channels again.
4. Write 1 to ``lane_slipped[n]``. The bit now stays clear until the next
   slip.

If ``clk_seq`` paused, every compare lane has slipped and every one is reset.

Limits:

* A slip in the first 16 cycles after a join goes into the reference and is
  not flagged. A slip of N vectors inside the reference window is flagged
  only if about 64/N cycles or more of the window came before it, so a slip
  of one vector in the first half of the window is missed. The calibration
  that follows every join catches these.
* In silicon, a lane clock edge that falls within a synchronizer's aperture of
  a ``clk_core`` edge can move d by one for a cycle. This moves a window's sum
  by a count or two.
* The margin rests on ``clk_core`` sampling the lane period at many points in
  every window, as it does at 115 MHz. A core clock near 100 MHz or 200 MHz
  would sample it at one or two points for long stretches, and could flag a
  lane whose clock rises near ``clk_seq``.
* The first 3 cycles of a common pause still count, with d off its mean by
  less than 2. In RTL simulation window sums moved by at most 9 from their
  reference across common pauses of 2 to 600 lane cycles, stopped at the
  words of one step or at random instants, which is as far as they move
  without a pause. Ten or more common pauses within one window (1.11 us)
  could add up to the threshold and set the bit.

Alignment, site flags and locate results
----------------------------------------

Steps pass four register stages, P0 to P3 (the plan describes them). Each
setting is read as a step passes the stage that uses it.

Alignment. The aligned bit of channel c in step s is channel c's P0 bit in step
s-d, where d is the channel's delay in force when step s enters P1. Delays count
steps, not vector cycles. Delay 0 passes the step's own bit. A delay value
above ``ALIGN_DEPTH``-1 acts as ``ALIGN_DEPTH``-1 (80 in this design, so 79). Steps
before ``rst_n`` count as 0. A lane leaving the lockstep does not clear its
delay line, so bits it delivered before still come out at their delays.

Site flags. Site flag k of step s is 1 when s is running and any channel c has
its aligned bit set and bit c of ``SITE_MASK[k]`` set, with the mask in force
when s enters P2. A failing step is a running step with any site flag set.

Pin results. In every running step, each channel with its aligned bit set adds
one to its fail count (16 bits, saturating at 65,535). If the pin's result is
not yet valid, its first-fail cycle becomes the step's cycle number and it
becomes valid. Pin results do not depend on the site masks.

Site results. In every running step in which site flag k is set, if site k's
result is not yet valid, it takes the step's cycle number, vector address and
failing pins (aligned bits AND ``SITE_MASK[k]``, with the mask that raised the
flag), and becomes valid.

Once valid, a first-fail value does not change until the results are cleared
(COMMAND bit 0) or ``rst_n``.

Log
---

Every logged step writes one 128-bit record into the log, in step order. A
logged step is a failing step with a site flag k set whose ``log_site_off[k]``
is 0. With LOG_SITE_OFF at 0, as after reset and always in ID version 1, every
failing step is logged.

The log holds C records in four banks, with C = 2,048 in ID versions 1 and 2
(each bank two 512x64 macros) and C = 4,096 in ID version 3 (each bank two
1024x64 macros). Record n goes to bank n mod 4, at word n/4 modulo C/4.

Record format (the lo half is bits 63:0):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 39:0
     - cycle number of the step
   * - 63:40
     - vector address of the step
   * - 87:64
     - failing pins: aligned fail bits of all 24 channels in the step, not
       masked (bit 64+c is channel c)
   * - 91:88
     - site flags of the step (bit 88+k is site k), all four, whether the
       site is left out of the log decision or not
   * - 103:92
     - record number modulo 4,096 (records written since ``rst_n``)
   * - 119:104
     - low 16 bits of the lost count after the core cycle in which the step is
       at P3 (0 when a lost-count clear acts in that cycle)
   * - 122:120
     - compare lanes joined in the step (bit 120+n is lane n)
   * - 123
     - 1 in the first record written after the overflow flag was cleared
   * - 127:124
     - sequencer nibble of the step

Capacity and overflow:

* A record counts as stored from its write until the drain reads it from its
  bank. LOG_LEVEL shows the count, 0 to C.
* The drain holds at most two records outside the banks: the one whose beats
  it is sending and the next one, read ahead so that records leave back to
  back. It reads one record at a time, at most 10 core cycles after it holds
  fewer than two and a record is stored, and the exact cycle is free. A
  record's place in the drain is freed when its last beat is launched onto the
  pins, where that beat stays until it is taken.
* The log is full with C records stored, judged at the start of the core
  cycle in which the logged step is at P3.
* A logged step that finds the log full while the overflow flag is clear is
  lost, sets the overflow flag and adds one to the lost count.
* A logged step while the overflow flag is set is lost and adds one to the
  lost count, even if the log is no longer full. Logging resumes only after
  the flag is cleared through SPI.
* A failing step that is not logged writes no record, is never lost or
  counted, and leaves the overflow flag as it is.
* The lost count has 24 bits and saturates at 2^24-1.
* The pin and site results keep updating while records are lost.

With ``log_hold`` high from an empty log, C + 2 logged steps are kept (one on
the port, one in the drain, C in the banks) and step C + 3 is the first lost:
2,050 kept in ID versions 1 and 2, 4,098 in ID versions 3 and 4. In ID
version 4 this holds under both settings of LOG_SKID, because the port only
moves past a beat after ``log_hold`` rises if it was low in the cycle before.
With C = 4,096 the record number (bits 103:92) is unique among the records in
the log.

The drain reads records in order. A read whose bank is written in the same
core cycle waits one cycle. Consecutive records lie in different banks, so a
read waits at most one cycle, and this is not visible at the port. In ID
version 3 a bank read takes two core cycles, and a read waits while a write
of its bank is due at the read's edge or the next one. It waits at most two
cycles, and this is not visible at the port either.

Log site enables
~~~~~~~~~~~~~~~~

LOG_SITE_OFF is new in ID version 2. A site that fails on every vector fills
the log in about 2,048 vector cycles (20 us), after which every fail of the
other sites is lost. Setting the site's bit in LOG_SITE_OFF keeps it out of
the log while its site flag, its ``site_fail`` pin and its site results go on
as before, so the sequencer's stop-on-fail and the locate read-out still see
it. Clearing the site's SITE_MASK instead would silence all of these.

* The log decision of a step uses the value of ``log_site_off`` in the core
  cycle in which the step is at P3. A write takes effect from the core cycle
  after the write completes, as for every register, so a step at P3 in the
  write's own cycle is judged with the old value.
* A step whose set flags all belong to sites that are off is not logged. It
  writes no record, adds nothing to LOG_LEVEL or the record number, is never
  lost or counted in LOST_COUNT, and neither sets the overflow flag nor
  clears record bit 123's condition. The next logged step after an overflow
  clear carries bit 123.
* A step with a set flag of a site that is on is logged as before, and its
  record carries all four site flags, those of sites that are off included.
* The site flags, the ``site_fail`` pins, the pin and site results, the
  drain and every other register behave as in ID version 1.
* ``rst_n`` returns the register to 0. A lane hold, including the
  recalibration writes of CONTROL, leaves it unchanged.
* In ID version 2, ``test_mode`` at 1 holds the register at 0, so the log
  decision in scan capture is that of ID version 1.
* In ID version 3 the register is reset by ``rst_n`` alone, like every other
  register, takes SPI writes and keeps its value while ``test_mode`` is 1. The log decision
  ignores it while ``test_mode`` is 1, so scan capture again sees the decision
  of ID version 1, and the value written before returns to use when
  ``test_mode`` falls, unless scan shifting has changed it.

Drain port
----------

A record leaves as eight beats, beat k being record bits 16k+15 to 16k, beat 0
first. ``log_valid`` is 1 while the pins carry a beat. It stays 1 through the
eight beats of a record, and falls between records only when no record is
ready. The first beat after ``rst_n`` is beat 0 of record 0, so the receiver
counts beats modulo 8.

At each rising edge of ``clk_out`` at which ``log_valid`` is 1 and ``log_hold``
is 0, the beat on the pins is taken and the next beat is launched, or
``log_valid`` falls if none is ready. When ``log_valid`` is 1 and ``log_hold`` is
1, the pins keep their beat. When ``log_valid`` is 0, ``log_hold`` has no effect
and a beat is launched as soon as one is ready. ``log_hold`` acts at the edge
for which it was driven, so the port has no skid. In ID version 4 this is
setting 0 of LOG_SKID, and setting 1 adds one beat of skid (below).

Drain port settings
~~~~~~~~~~~~~~~~~~~

ID version 4 has two rules for ``log_hold``, chosen by LOG_SKID (LOG_PORT bit
0). Below, edge n is the nth rising edge of ``clk_out``, h(n) is ``log_hold``
as the receiver drives it after edge n, and beat n is the beat on the pins
after edge n.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Setting
     - Port, while ``log_valid`` is 1
     - Receiver
   * - 0
     - moves on at edge n+1 when h(n) is 0, and keeps beat n when h(n) is 1
     - takes beat n when ``log_valid`` is 1 and h(n) is 0
   * - 1
     - registers h(n) at edge n+1 and moves on at edge n+2 when h(n) is 0
     - takes beat n when ``log_valid`` is 1 and h(n-1) is 0. After raising
       ``log_hold`` behind edge k it still takes beat k, and then no beat
       until one cycle after it drops ``log_hold``

Setting 0 is the port of ID version 3, and setting 1 is the same port one
edge later. Under both settings ``log_hold`` has no effect while
``log_valid`` is 0, and a beat is launched as soon as one is ready. Where hold,
``log_valid`` and a record boundary meet:

* With ``log_hold`` high, beat 7 of a record stays on the pins like any other
  beat, and the next record's beat 0 follows it only after the hold ends. Under
  setting 1 the beat launched at the edge after the hold rose may be beat 0 of
  the next record, which the receiver then takes as its skid beat.
* When the last ready beat is taken, ``log_valid`` falls at the next edge, and
  a record that becomes ready later starts with ``log_valid`` rising at the
  edge after it is ready, whatever ``log_hold`` is. Under setting 1 that beat 0
  is taken only if h of the cycle before was 0, so a receiver that holds while
  ``log_valid`` is low sees beat 0 stay until it drops the hold.

The rates allowed for each setting:

* setting 0: ``clk_core`` up to 115 MHz (8.696 ns), as in ID version 3
* setting 1: ``clk_core`` at any rate up to 125 MHz (8.0 ns)

The setting in use at the port is LOG_PORT bit 1. A new value of LOG_SKID
is taken only at an edge n at which h(n-1) and h(n-2) were both 1. Both rules
keep the port still at that edge, so the switch loses and repeats no beat,
and the new rule applies from edge n+1. Software and receiver change the
setting in this order:

1. The receiver raises ``log_hold``, and keeps it high.
2. Software writes LOG_PORT bit 0.
3. Software reads LOG_PORT until bit 1 equals bit 0. With ``log_hold``
   already high for two ``clk_out`` cycles, the setting changes at the first
   edge of ``clk_out`` after the write, so the first read shows it.
4. The receiver switches to the rule of the new setting.
5. The receiver drops ``log_hold``.
6. Only then ``clk_core`` is raised above 115 MHz (to setting 1) or was
   lowered to 115 MHz or less before step 1 (to setting 0).

After ``rst_n`` the setting is 0. Above 115 MHz software applies setting 1 by
the order above after every ``rst_n`` and before the sequencer starts, so no
record reaches the port under setting 0 at the higher rate. The log is empty
after ``rst_n`` and nothing is logged before the sequencer starts, so
``log_valid`` stays 0 until then.

``site_fail[k]`` changes at rising edges of ``clk_out``. It is 1 for the
``clk_out`` cycle after an edge when site k's flag was set at P3 in either of
the two core cycles before that edge. Every site flag is therefore shown once,
and none is lost at the slower rate. The latency from lane capture to
``site_fail`` is at most 12 core cycles at zero alignment.

SPI
---

The SPI target works in mode 0 (clock idle low, data sampled on rising edges),
most significant bit first, at up to 10 MHz. ``clk_core`` samples all three
inputs through synchronizers.

A frame starts when ``spi_cs_n`` falls. The first eight bits are the command:
bit 7 is 1 for a read and 0 for a write, and bits 6:0 are the word address.
Thirty-two data bits follow.

* Write. The data bits come on ``spi_mosi``. The write completes in the core
  cycle in which the 40th rising edge of the frame is seen, and the register
  holds the new value from the next core cycle. A COMMAND bit or a w1c bit
  written as 1 acts in that next cycle, which is the cycle of the clear in
  Meeting points.
* Read. The register's value is taken in the core cycle in which the 8th
  rising edge is seen. Bit 31 appears on ``spi_miso`` after the 8th falling
  edge and bit 0 after the 39th. ``spi_miso`` changes only after falling edges
  of ``spi_sclk``, or to 0 after a rise of ``spi_cs_n``, and is 0 outside the
  data bits and during writes.
* Bits after the 40th, up to the rise of ``spi_cs_n``, are ignored.
* A frame that ends before its 40th rising edge writes nothing.
* A frame counts only if ``spi_cs_n`` was seen high after ``rst_n`` ended.

SPI timing at the pins:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Parameter
     - Min
     - Max
   * - ``spi_sclk`` period
     - 100 ns
     -
   * - ``spi_sclk`` high, low
     - 40 ns
     -
   * - ``spi_cs_n`` fall to first ``spi_sclk`` rise
     - 50 ns
     -
   * - last ``spi_sclk`` fall to ``spi_cs_n`` rise
     - 50 ns
     -
   * - ``spi_cs_n`` high between frames
     - 100 ns
     -
   * - ``spi_cs_n`` high after ``rst_n`` rises, before a frame
     - 100 ns
     -
   * - ``spi_mosi`` setup to ``spi_sclk`` rise
     - 10 ns
     -
   * - ``spi_mosi`` hold after ``spi_sclk`` rise
     - 20 ns
     -
   * - ``spi_miso`` change after ``spi_sclk`` fall or ``spi_cs_n`` rise
       (three core cycles and the pads; after a fall, measured at slow with
       10 pF on the layouts of releases 1.3, 2.1 and 3.0: 32.32, 32.39 and
       32.30 ns at 115 MHz, and 30.21 ns for release 3.0 at 125 MHz)
     -
     - 35 ns

Registers
---------

Registers are 32 bits wide at 7-bit word addresses. Unmapped addresses read 0
and ignore writes. Writes to read-only bits are ignored, and unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - ro
     - 0x46434D02 (0x46434D03 in ID version 3, 0x46434D04 in ID version 4)
     - "FCM" in ASCII and the ID version, 2 from release 1.2 (0x46434D01,
       version 1, in releases 1.0 and 1.1). The deep-log part reads
       0x46434D03, version 3, from release 2.0, and its 125 MHz grade
       0x46434D04, version 4, from release 3.0.
   * - 0x01
     - CONTROL
     - rw
     - 0x00000007
     - lane enables and soft resets (below)
   * - 0x02
     - STATUS
     - ro, w1c
     - see below
     - lane, sequencer and log status (below)
   * - 0x03
     - LOG_LEVEL
     - ro
     - 0
     - [11:0] records stored, 0 to 2,048. In ID version 3, [12:0], 0 to
       4,096.
   * - 0x04
     - LOST_COUNT
     - ro
     - 0
     - [23:0] lost records, saturating
   * - 0x05
     - COMMAND
     - wo, self-clearing
     - 0
     - [0] clear locate results, [1] clear lost count. Reads 0.
   * - 0x06
     - LOG_SITE_OFF
     - rw
     - 0
     - [3:0] ``log_site_off``, bit k at 1 leaves site k out of the log
       decision (below). New in ID version 2. In version 1 the address reads
       0 and ignores writes.
   * - 0x07
     - LOG_PORT
     - [0] rw, [1] ro
     - 0
     - [0] LOG_SKID, the drain port setting asked for, [1] the setting in use
       at the port (see Drain port settings). New in ID version 4. In
       versions 1 to 3 the address reads 0 and ignores writes.
   * - 0x08 to 0x0B
     - SITE_MASK0 to 3
     - rw
     - 0
     - [23:0] bit c set: channel c counts for the site
   * - 0x10 to 0x15
     - DELAY0 to 5
     - rw
     - 0
     - word k holds the delay of channel 4k+j in bits 8j+6 to 8j, for j = 0
       to 3
   * - 0x20 to 0x37
     - PIN_FIRST_LO[p]
     - ro
     - 0
     - [31:0] first-fail cycle bits 31:0 of pin p = address - 0x20
   * - 0x38 to 0x4F
     - PIN_INFO[p]
     - ro
     - 0
     - pin p = address - 0x38: [15:0] fail count (saturating), [23:16]
       first-fail cycle bits 39:32, [31] valid
   * - 0x50 to 0x53
     - SITE_FIRST_LO[k]
     - ro
     - 0
     - [31:0] first-fail cycle bits 31:0 of site k
   * - 0x54 to 0x57
     - SITE_INFO[k]
     - ro
     - 0
     - [7:0] first-fail cycle bits 39:32, [31] valid
   * - 0x58 to 0x5B
     - SITE_ADDR[k]
     - ro
     - 0
     - [23:0] vector address of the site's first fail
   * - 0x5C to 0x5F
     - SITE_PINS[k]
     - ro
     - 0
     - [23:0] masked failing pins of the site's first fail

The site masks reset to 0, so no site flag is raised and nothing is logged
until the masks are written.

CONTROL:

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 54

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 2:0
     - ``lane_enable``
     - 111
     - bit n at 0 holds compare lane n in reset
   * - 6:4
     - ``lane_reset``
     - 000
     - bit 4+n at 1 holds compare lane n in reset

STATUS:

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - Bits
     - Field
     - Access
     - Meaning
   * - 2:0
     - ``lane_joined``
     - ro
     - compare lane n takes part in the lockstep
   * - 6:4
     - ``lane_dropped``
     - w1c
     - compare lane n was dropped
   * - 10:8
     - ``lane_overflow``
     - w1c
     - compare lane n's overflow flag was seen
   * - 11
     - ``seq_overflow``
     - w1c
     - the sequencer lane's overflow flag is seen. The flag stays until
       ``rst_n``, so the bit is set again after a clear.
   * - 12
     - ``running``
     - ro
     - the last step was running
   * - 13
     - ``log_overflow``
     - w1c
     - the overflow flag. Clearing it resumes logging. A 1 written while the
       flag is 0 has no effect, unless a logged step finds the log full in
       that cycle (see Meeting points).
   * - 14
     - ``log_empty``
     - ro
     - no record is stored and the drain holds none
   * - 15
     - ``seq_synced``
     - ro
     - the start-up rule has been met since ``rst_n``
   * - 18:16
     - ``lane_slipped``
     - w1c
     - compare lane n has slipped against the sequencer lane since its monitor
       took its reference (see Slip detection). Set again after a clear until
       the lane has been reset and has joined again.

STATUS reads 0x00004000 after ``rst_n``, until a lane joins. A w1c bit is
cleared by writing 1 to it, and a write of 0 leaves it. A compare lane's
overflow flag ends with the lane's reset, and after that a clear of
``lane_overflow`` lasts.

``running``, ``seq_synced``, ``lane_dropped``, ``lane_overflow``,
``seq_overflow``, ``log_overflow``, LOG_LEVEL and LOST_COUNT show an event or a
clear at most two core cycles after the cycle in which it happens, and the
exact cycle is free. For ``running`` and ``seq_synced`` that is the cycle in
which the step is popped, and for the log the cycle in which the step is at P3
or the drain reads a record.

A 40-bit first-fail cycle is read in two words. Read the INFO word first and,
if it is valid, the LO word, which no longer changes until a clear.

Resets
------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - What it resets
     - The ports meanwhile
     - After release
   * - ``rst_n``, low for at least 200 ns with ``clk_core`` running
     - every register in every domain, so settings, pointers, results, counts
       and flags return to their reset values. The macros keep their contents
       but no record is readable.
     - no lane beat is captured, SPI is ignored and ``spi_miso`` is 0,
       ``log_valid``, ``log_data`` and ``site_fail`` are 0 and ``clk_out`` is
       low
     - each domain leaves reset at the second edge of its own clock. The
       lanes join as their FIFOs fill, the start-up rule applies, and the
       delays are calibrated again.
   * - lane hold of compare lane n, at least 100 ns
     - lane n's capture register, both sides of its FIFO, its pointer
       synchronizers, its overflow flag and its place in the lockstep
     - beats on ``rx{n}_data`` are not captured
     - lane n joins at the first step after its FIFO has been non-empty for a
       core cycle. Its slip monitor learns again, and lane n's delays are
       calibrated again.

A lane hold is the only reset of one domain alone. It is in force while
``lane_reset[n]`` is 1, while ``lane_enable[n]`` is 0, or while the lane is
dropped. From the core cycle after the hold begins, steps go on without the
lane and its channels read 0 at P0. The other lanes, the delay lines, the
locate results, the log, the drain and the registers are not touched. The
sequencer lane, ``clk_core`` and ``clk_div`` have no reset of their own.

Minimum lengths:

* ``rst_n`` low for 200 ns covers the pad and the reset trees and more than ten
  cycles of ``clk_div``, the slowest clock, so every reset synchronizer and
  pointer synchronizer is in reset for several of its own edges. Assertion is
  asynchronous, so the lane clocks need not run. A lane domain whose clock
  starts late stays in reset until its clock has run for two edges.
* A lane hold of 100 ns gives the lane domain ten of its edges in reset. A hold
  set and cleared through SPI always meets it, since two frames are at least
  4 us apart.

First transfers after a reset ends:

* A lane beat is captured from the first falling edge after the lane domain
  leaves reset. Earlier beats are not captured.
* An SPI frame is taken whole if ``spi_cs_n`` was seen high after ``rst_n``
  ended, which 100 ns of ``spi_cs_n`` high after ``rst_n`` rises ensures. A
  frame that starts sooner is either ignored whole or taken whole, never in
  part.
* ``log_valid`` rises no earlier than the first record after release.

Release timing
~~~~~~~~~~~~~~

The release of each reset is given below in edges of a named clock, as
measured in RTL simulation. Edge k of a clock is its k-th rising edge after
the event named. ``rst_n`` is taken to rise between two ``clk_core`` edges,
and the lane clocks to run throughout. In silicon a crossing whose two clock
edges fall within a synchronizer's aperture of each other can take one cycle
of the receiving clock more.

After ``rst_n`` rises (edges of ``clk_core`` unless stated):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Timing
   * - core leaves reset
     - at ``clk_core`` edge 2. Core registers can change from edge 3.
   * - ``clk_out``
     - low until edge 3. Its first rising edge follows edge 3 (by the divider
       and the output delay), and later ones follow edges 5, 7, 9 and so on.
   * - ``clk_div`` domain leaves reset
     - at ``clk_out`` edge 2 (after ``clk_core`` edge 5). Its registers load
       from ``clk_out`` edge 3 (after ``clk_core`` edge 7).
   * - ``log_data``, ``log_valid``, ``site_fail``
     - 0 from ``rst_n`` until the first record or failing step reaches them.
       Every register of the ``clk_div`` domain is loaded with its reset
       value at every edge until then, because its inputs (record, record
       toggle, site flags) hold their reset values until a site mask has been
       written and a failing step has passed P3. The release of the
       ``clk_div`` domain therefore has no effect at the pins.
   * - first SPI frame
     - a frame counts if ``spi_cs_n`` is high at edge 3 or at any later edge
       before the frame's falling edge of ``spi_cs_n``. A frame whose
       ``spi_cs_n`` was high only at edge 2 or earlier is ignored whole.
   * - sequencer lane
     - its lane domain leaves reset at the second rising edge of ``clk_seq``
       after ``clk_core`` edge 2. The first beat is captured at the next
       falling edge and written at the third rising edge. The lane joins at
       the fourth ``clk_core`` edge after that write.
   * - compare lane n
     - its FIFO leaves reset on the core side at edge 3, and on the lane side
       at the second rising edge of ``clk_rx{n}`` after edge 3. The first beat
       is captured at the next falling edge and written at the third rising
       edge. The lane joins, and ``lane_joined[n]`` reads 1, at the fourth
       ``clk_core`` edge after that write at the earliest, and otherwise at
       the first later edge that ends a step.

For a lane hold through CONTROL, let edge E be the ``clk_core`` edge at which
CONTROL takes the value that sets ``lane_reset[n]`` or clears
``lane_enable[n]``, which ends the core cycle in which the write completes.
Let edge R be the one at which CONTROL takes the value that ends the hold.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Timing
   * - hold begins
     - at edge E+1 lane n leaves the lockstep, ``lane_joined[n]`` reads 0 and
       both sides of its FIFO are reset. Steps popped up to edge E+1 keep the
       lane's bits.
   * - FIFO leaves reset
     - on the core side at edge R+1, and on the lane side at the second
       rising edge of ``clk_rx{n}`` after edge R+1
   * - lane joins
     - the first beat is captured at the next falling edge of ``clk_rx{n}``
       and written at its third rising edge after edge R+1. The lane joins,
       and ``lane_joined[n]`` reads 1, at the fourth ``clk_core`` edge after
       that write at the earliest, and otherwise at the first later edge
       that ends a step.
   * - slip monitor
     - ignores ``clk_core`` cycles 0 to 15 after the join, takes its reference
       over cycles 16 to 143, and compares a window at the end of cycle 271
       and of every 128th cycle after it (see Slip detection)

A dropped lane stays held until ``lane_reset[n]`` is set or ``lane_enable[n]``
is cleared, and edge R is then the edge at which that bit returns.

Test mode
---------

``test_mode`` at 1 selects ``clk_core`` at the root of every lane clock and of
``clk_div``, opens every clock gate and bypasses every reset synchronizer, so
``rst_n`` acts on the registers directly. It also holds LOG_SITE_OFF at 0 in
ID version 2 and makes the log decision ignore it in ID version 3. The
chip has 16 scan chains. Chain k starts at ``scan_in[k]`` and ends on the
beat register of ``log_data[k]``, whose output drives the pad in both modes,
so there are no separate scan outputs.

.. list-table::
   :header-rows: 1

   * - Chain k
     - Input pad
   * - 4n+b (n = 0 to 2, b = 0 to 3)
     - ``rx{n}_data[b]``
   * - 12+b (b = 0 to 3)
     - ``seq_data[b]``

``scan_en`` at 1 shifts and at 0 captures. In test the ports are timed against
the rising edge of ``clk_core`` at its pin: inputs change half a period after
it (20 ns at 25 MHz) and hold until half a period after the next, and outputs
are valid within half a period. ``rst_n`` is held high and ``log_hold`` low
during shift.

Meeting points
--------------

SPI and the lanes are asynchronous to each other, so the step at which an SPI
write lands is known at the ports only to within a vector. The outcomes below
are exact in core cycles. A test that works from the ports changes settings
between failing steps or accepts either outcome for the steps in flight.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests that meet
     - Outcome
   * - a register write during traffic
     - the new value holds from the core cycle after the write completes.
       DELAY applies to steps that enter P1 from that cycle, SITE_MASK to steps
       that enter P2, so one step can be aligned with the old delays and
       reduced with the new mask.
   * - a lane reset or disable during a step
     - the lane leaves the lockstep two core cycles after the write's cycle
       (edge E+1 in Release timing). Steps popped in the write's cycle and
       the next one keep the lane's bits, and so do the steps already in P0
       to P3.
   * - a lane's hold and its join in one cycle
     - the hold wins and the lane does not join
   * - a lane's drop and overflow in one cycle
     - both status bits are set
   * - clear locate results and a locate update in one cycle
     - the clear wins. The pin update of the step in P2 and the site update of
       the step in P3 in that cycle are lost, and later steps count.
   * - the writer and the drain on one bank in one cycle
     - never happens. The read waits one cycle. In ID version 3 it also waits
       while a write of its bank is due at the edge after its own, so up to
       two cycles.
   * - a LOG_SITE_OFF write and a step at P3 in one cycle
     - the step is judged with the old value. The new value applies to steps
       at P3 from the next core cycle.
   * - a failing step with the log full while the drain reads
     - full is judged at the start of the cycle, so the step is lost and sets
       the overflow flag. The place that the read frees is used once the flag
       is cleared.
   * - overflow-flag clear (of a set flag, or in the cycle of a logged step
       that finds the log full) and a logged step in one cycle
     - the step is lost and counted, and the flag ends clear, also when the
       step found the log full. The next logged step is written if the log is
       not full, with record bit 123 set. A step that is not logged in that
       cycle is neither lost nor counted.
   * - lost-count clear and a lost record in one cycle
     - the count ends at 0
   * - both COMMAND bits in one write
     - both clears happen in the same cycle
   * - a w1c write and the event that sets the bit in one cycle
     - the event wins and the bit stays set, except for ``log_overflow``
       (above)
   * - a ``lane_slipped`` clear while the lane is still off its reference
     - the bit is set again at the end of the next window, until the lane is
       reset and joins again
   * - a lane's hold and a window end that flags a slip, in one cycle
     - the slip is flagged, since the lane is still joined in that cycle.
       The monitor stops from the next core cycle.
   * - an SPI read while the register changes
     - the value in the core cycle in which the 8th rising edge is seen
   * - SPI during ``rst_n``
     - ignored. A frame cut by ``rst_n`` is discarded whole, and the next
       frame counts only after ``spi_cs_n`` has been seen high after release.
   * - ``rst_n`` during a drain transfer
     - ``log_valid`` falls at once and the record in flight is lost with the
       rest of the log. In ID version 4 the setting returns to 0 with it.
   * - a LOG_PORT write while ``log_hold`` is low (ID version 4)
     - LOG_PORT bit 0 takes the value and bit 1 keeps the setting in use until
       ``log_hold`` has been high for two cycles of ``clk_out``. The port
       follows its old rule meanwhile.
   * - ``log_hold`` high for two cycles and a LOG_SKID write in the same core
       cycle (ID version 4)
     - the setting in use follows LOG_SKID at the first edge of ``clk_out``
       that sees the new value with h(n-1) and h(n-2) high
   * - a command nibble among a reload's six beats
     - it is address data
