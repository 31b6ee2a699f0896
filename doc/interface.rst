=====================
Kollam-TDOA interface
=====================

Kollam-TDOA has three interfaces and a test port. The radio drives sample data
and its clock into the west and south sides and takes a gain word and a
receive enable back. The host reads reports, channel impulse responses and
anchor contexts, and writes the configuration, over a mode 0 SPI slave on the
north side. A JTAG TAP on the east side identifies the chip and runs memory
BIST, and the scan chains share functional pins. How the chip works inside is
in the Kollam-TDOA specification.


Pins
====

There are 64 pads: 40 signal pads, six ``VDD`` and six ``VSS`` for the core
and six ``IOVDD`` and six ``IOVSS`` for the pad ring. Inputs are
``sg13g2_IOPadIn``. Times are at the pins, at the slow corner, and an output
budget counts to its pin into the board load.

.. list-table::
   :header-rows: 1
   :widths: 14 7 6 20 10 43

   * - pin
     - side
     - dir
     - pad cell
     - clock
     - timing
   * - ``fe_clk``
     - west
     - in
     - ``sg13g2_IOPadIn``
     - (clock)
     - 20.032 ns, 50% duty cycle, both edges used
   * - ``fe_data[9:0]``
     - west
     - in
     - ``sg13g2_IOPadIn``
     - ``fe_clk``
     - valid from 6.5 ns after each ``fe_clk`` edge to 1.0 ns after the next
   * - ``fe_data[19:10]``
     - south
     - in
     - ``sg13g2_IOPadIn``
     - ``fe_clk``
     - as ``fe_data[9:0]``
   * - ``fe_gain[1:0]``
     - west
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``fe_clk``
     - changes after a rising edge and is valid within 7.0 ns of it
       (13.0 ns of the cycle left to the radio), 10 pF
   * - ``fe_gain[3:2]``, ``fe_rx_en``
     - south
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``fe_clk``
     - as ``fe_gain[1:0]``
   * - ``clk``
     - north
     - in
     - ``sg13g2_IOPadIn``
     - (clock)
     - 7.142 ns
   * - ``rst_n``
     - north
     - in
     - ``sg13g2_IOPadIn``
     - none
     - asynchronous, active low (see `Resets`_)
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - north
     - in
     - ``sg13g2_IOPadIn``
     - ``clk``
     - 3.0 ns outside, from the mean ``clk`` arrival (protocol timing in
       `SPI frames`_)
   * - ``spi_miso``
     - north
     - out
     - ``sg13g2_IOPadTriOut16mA``
     - ``clk``
     - 3.0 ns outside, from the mean ``clk`` arrival, 3 pF, high impedance
       while ``spi_cs_n`` is high
   * - ``spi_irq``
     - north
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``clk``
     - as ``spi_miso``, always driven
   * - ``jtag_tck``
     - east
     - in
     - ``sg13g2_IOPadIn``
     - (clock)
     - 50 ns
   * - ``jtag_tms``, ``jtag_tdi``
     - east
     - in
     - ``sg13g2_IOPadIn``
     - ``tck``
     - change on the falling edge, valid 20 ns (40%) after it, sampled on
       the next rising edge
   * - ``jtag_trst_n``
     - east
     - in
     - ``sg13g2_IOPadIn``
     - none
     - asynchronous, active low
   * - ``jtag_tdo``
     - east
     - out
     - ``sg13g2_IOPadTriOut16mA``
     - ``tck``
     - changes after the falling edge, valid 20 ns (40%) before the next
       rising edge, 3 pF, high impedance outside Shift-IR and Shift-DR
   * - ``test_mode``, ``scan_en``
     - east
     - in
     - ``sg13g2_IOPadIn``
     - ``clk``
     - 0 in functional use (test timing in `Test access`_)

Every input's edge at the pin takes 0.3 ns at the fastest and 1.5 ns at the
slowest, the radio's edge rate. The board loads each radio output with 10 pF
and each host and test output with 3 pF, which is one receiver on a short
trace. The output budgets hold at those loads only. What a heavier load costs
in SCK and TCK is derived in the Kollam-TDOA integration notes, Board loads.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 36

   * - side
     - signal
     - ``VDD``, ``VSS``
     - ``IOVDD``, ``IOVSS``
     - total
     - order
   * - west
     - 13
     - 1 each
     - 1 each
     - 17
     - ``fe_clk`` at the south end, then ``fe_data[0]`` upwards
   * - south
     - 13
     - 1 each
     - 1 each
     - 17
     - ``fe_data[10]`` at the west end
   * - north
     - 7
     - 2 each
     - 2 each
     - 15
     -
   * - east
     - 7
     - 2 each
     - 2 each
     - 15
     -

Supply pads are ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``,
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``, with I/O fillers between
them and ``sg13g2_Corner`` at the corners.


Radio
=====

In each ``fe_clk`` cycle the radio sends ten samples, five at the rising edge
and five at the falling edge. Each sample takes four pins, the I code on the
low two and the Q code on the high two. The codes are in the specification,
Number formats.

.. list-table::
   :header-rows: 1

   * - pins
     - rising edge of cycle n
     - falling edge after it
   * - ``fe_data[4j+1:4j]``
     - I of sample 10n + j
     - I of sample 10n + 5 + j
   * - ``fe_data[4j+3:4j+2]``
     - Q of sample 10n + j
     - Q of sample 10n + 5 + j

Here j is 0 to 4, and the cycle numbering starts at the release of reset
(the specification, Front end and time base).

``fe_gain[3:0]`` is the gain step, 0 to 15, and ``fe_rx_en`` enables the
receiver. Both change only after a rising edge of ``fe_clk``.


SPI frames
==========

The host interface is an SPI slave in mode 0 (SCK idles low, data is sampled
on the rising edge), most significant bit first, at up to 8.75 MHz. The chip
samples the SPI pins on ``clk``, 16 times per SCK period at that rate.

A frame begins when ``spi_cs_n`` falls and ends when it rises. Its first byte
is the command, {rw, addr[6:0]}, with rw = 1 for a read.

* A write continues with four data bytes per 32-bit word.
* A read continues with one dummy byte and then four bytes per word. The dummy
  byte gives a data-path access to the same memory time to go first.
* After each word, a register address steps to the next address (wrapping
  from 0x7F to 0x00), and a data port (``REPORT``, ``CTX_DATA``,
  ``CIR_DATA``) stays at the port.
* A read of ``CTX_DATA`` or ``CIR_DATA`` steps ``CTX_ADDR`` or ``CIR_ADDR``
  once for every word of which at least one byte has been shifted out. A
  write of ``CTX_DATA`` steps ``CTX_ADDR`` once for every complete word.
* ``REPORT`` gives eight bytes per report and pops the report when its first
  byte is shifted out.
* A write word that is cut short by ``spi_cs_n`` rising is discarded.

``spi_miso`` is high impedance while ``spi_cs_n`` is high. It drives 0 during
the command and dummy bytes and during a write. It changes only after a
falling SCK edge, so the host samples it on the next rising edge.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - timing at the pins
     - value
   * - SCK frequency
     - at most 8.75 MHz
   * - SCK high, SCK low
     - at least 57 ns each
   * - ``spi_cs_n`` falling to the first rising SCK edge
     - at least 57 ns
   * - last falling SCK edge to ``spi_cs_n`` rising
     - at least 57 ns
   * - ``spi_cs_n`` high between frames
     - at least 57 ns
   * - ``spi_mosi`` stable around each rising SCK edge
     - from 15 ns before to 15 ns after
   * - ``spi_miso`` valid after a falling SCK edge or ``spi_cs_n`` falling
     - at most 40 ns (five ``clk`` cycles and the pad)

Here are three frames, byte by byte.

Reading ``ID`` (address 0x00)::

   MOSI  80 00 00 00 00 00
   MISO  00 00 4B 54 00 01

Writing ``CONTROL`` with ``rx_enable`` and ``irq_enable`` set::

   MOSI  02 00 00 00 05

Seeding anchor 3 (context words 24 to 31) with a period of 499,200 samples
(1 ms), T_exp = 10,000,000, no known carrier offset, a cold window of 2,048
samples and the enable bit. In each frame the first word goes to
``CTX_ADDR`` and the following words to ``CTX_DATA``. Words 25 to 27 and 31
go first and word 24 last (see `Contexts`_)::

   MOSI  0D 00 00 00 19  00 07 9E 00  00 98 96 80  00 00 00 00
   MOSI  0D 00 00 00 1F  00 00 00 00
   MOSI  0D 00 00 00 18  08 00 00 01

Popping one report::

   MOSI  87 00 00 00 00 00 00 00 00 00
   MISO  00 00 19 08 00 12 34 56 78 80

That report is an arrival (kind 0) from anchor 3 with a valid CIR window, the
first path at tap 8 and T = 0x0012345678 + 0x80/256 samples.


Registers
=========

Registers are 32 bits at word addresses. Bits not listed read 0, writes to
them and to read-only registers are ignored, and addresses 0x14 to 0x7F read
0. Only ``rst_n`` resets the registers.

.. list-table::
   :header-rows: 1
   :widths: 7 14 9 52 18

   * - addr
     - name
     - access
     - fields
     - reset
   * - 0x00
     - ``ID``
     - R
     - chip identity
     - 0x4B540001
   * - 0x01
     - ``CAPABILITY``
     - R
     - [4:0] ``LAG_COUNT``, [15:8] anchors (32), [23:16] macros (9)
     - 0x00092004 as built (4)
   * - 0x02
     - ``CONTROL``
     - RW
     - [0] ``rx_enable``, [1] ``soft_reset``, [2] ``irq_enable``
     - 0
   * - 0x03
     - ``STATUS``
     - R, W1C
     - [0] ``queue_not_empty`` (``QUEUE_COUNT`` not 0), [1] ``queue_overflow``\*, [2]
       ``fifo_overflow``\*, [3] ``fe_lost``\*, [4] ``stream_break``\*, [5]
       ``torn_read``\*, [6] ``bist_busy``, [7] ``accumulator_busy``
     - 0
   * - 0x04
     - ``TIME_LO``
     - R
     - sample time now [31:0], which is 10 times ``now_cycle``. A read
       latches [39:32] for ``TIME_HI``.
     - 0
   * - 0x05
     - ``TIME_HI``
     - R
     - [7:0] the latched sample time [39:32]
     - 0
   * - 0x06
     - ``QUEUE_COUNT``
     - R
     - [8:0] reports queued, [31:16] reports dropped (saturating)
     - 0
   * - 0x07
     - ``REPORT``
     - R
     - data port, eight bytes per report, pops one report
     - 
   * - 0x08
     - ``PREAMBLE``
     - RW
     - [7:0] ``PREAMBLE_SYMBOLS``, [15:8] ``RESTART_SYMBOLS``, [19:16]
       ``SYM_SHIFT``
     - 0x00031040 (64, 16, 3)
   * - 0x09
     - ``CARRIER``
     - RW
     - [15:0] ``CARRIER_GAIN``, unsigned
     - 0x00000200 (512)
   * - 0x0A
     - ``DETECT``
     - RW
     - [7:0] ``DET_MULT``, [15:8] ``FP_MULT``, [19:16] ``FP_PEAK_SHIFT``,
       [31:24] ``COLD_MULT``
     - 0x04030C18 (24, 12, 3, 4)
   * - 0x0B
     - ``WINDOWS``
     - RW
     - [15:0] ``ACQ_WINDOW``, [31:16] ``COLD_WINDOW``, in samples
     - 0x08000040 (64, 2,048)
   * - 0x0C
     - ``GAIN``
     - RW
     - [11:0] ``GAIN_HI``, [27:16] ``GAIN_LO``, [31:28] gain now (read only)
     - 0x81900384 (900, 400, 8)
   * - 0x0D
     - ``CTX_ADDR``
     - RW
     - [7:0] context word address (anchor * 8 + word), steps after each
       ``CTX_DATA`` word and wraps
     - 0
   * - 0x0E
     - ``CTX_DATA``
     - RW
     - data port, one context word
     - 
   * - 0x0F
     - ``CIR_ADDR``
     - RW
     - [9:0] tap address (anchor * 32 + tap), steps after each ``CIR_DATA``
       word and wraps
     - 0
   * - 0x10
     - ``CIR_DATA``
     - R
     - data port, one CIR tap
     - 
   * - 0x11
     - ``STATS0``
     - R
     - [15:0] worst ``tracked_release_cycles``, [31:16] worst
       ``cold_search_cycles``
     - 0
   * - 0x12
     - ``STATS1``
     - R
     - ``samples_dropped``, saturating
     - 0
   * - 0x13
     - ``STATS2``
     - R
     - [15:0] blinks detected, [31:16] blinks missed, each saturating
     - 0

Bits marked \* are sticky. Writing 1 to a sticky bit clears it, and an
event in the same cycle as the clearing write wins. ``bist_busy`` is high
while BIST holds the memories, and ``accumulator_busy`` while the symbol
buffer is in use. ``spi_irq`` is high while ``irq_enable`` is set and either
``queue_not_empty`` or a sticky bit is set.

``CARRIER_GAIN`` is the gain of the carrier loop (the specification, Carrier
loop), and 0 holds f at the anchor's stored frequency. Setting
``rx_enable`` starts the scheduling of blinks. Clearing it stops the
scheduling of new blinks. A blink whose scan or arm calculation has begun is
still armed, and an armed blink runs to its end like one in flight.

A write to ``PREAMBLE``, ``CARRIER``, ``DETECT`` or ``WINDOWS`` takes effect
at once. A blink in flight may use the old or the new value at each of its
steps.


Reports
=======

A report is 64 bits, sent most significant byte first.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [63:59]
     - anchor
     - 0 to 31
   * - [58:57]
     - kind
     - 0 arrival, 1 lost
   * - [56]
     - ``cir_valid``
     - the anchor's CIR window holds this blink
   * - [55:48]
     - ``fp_index``
     - first-path tap in the CIR window, 0 to 31 (0 for lost)
   * - [47:8]
     - T, integer
     - arrival in samples since reset, or for lost the anchor's T_exp after
       the third miss, the prediction for its next blink
   * - [7:0]
     - T, fraction
     - 1/256 sample

Reading ``REPORT`` while the queue is empty gives eight zero bytes and pops
nothing. A real report is never all zero, because an arrival has
``cir_valid`` set and a lost report has kind 1.


Contexts
========

Anchor a owns context words 8a to 8a+7. The host seeds an anchor by writing
words 0 to 3 and 7, and the tracker maintains the rest. The contexts have no
defined value after ``rst_n``, so the host must write word 0 of every anchor
before it sets ``rx_enable``, with the enable bit clear for the anchors it
does not use. For an anchor that it uses, it writes words 1 to 3 and 7 first
and word 0 last, so that the tracker never finds the anchor enabled with a
stale T_exp. A BIST run leaves every word at zero, which also disables every
anchor.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - word
     - bits
     - field
   * - 0
     - [0]
     - enable (host)
   * - 0
     - [2:1]
     - state: 0 cold, 1 acquiring, 2 tracked
   * - 0
     - [3]
     - ``cir_valid``
   * - 0
     - [7:4]
     - ``miss_count``
   * - 0
     - [15:8]
     - ``blink_count``, wraps
   * - 0
     - [31:16]
     - window, the half-width in samples of a cold or acquiring search
   * - 1
     - [31:0]
     - period in samples (host)
   * - 2
     - [31:0]
     - T_exp integer [31:0]
   * - 3
     - [7:0], [15:8]
     - T_exp integer [39:32] and T_exp fraction, with [31:16] reading 0, also
       before the word is first written
   * - 4
     - [31:0]
     - T_last integer [31:0]
   * - 5
     - [7:0], [15:8]
     - T_last integer [39:32] and T_last fraction, with [31:16] reading 0, also
       before the word is first written
   * - 6
     - [31:0]
     - ``e_filt``, the interval error, signed Q23.8
   * - 7
     - [23:0], [31:24]
     - carrier frequency f (signed), drift d (signed, 1/16 sample)


CIR windows
===========

Each anchor has 32 taps starting 8 taps before its first path where the
window allows. Tap t of anchor a is at ``CIR_ADDR`` = a * 32 + t. A tap is 32
bits, {I[15:0] at [31:16], Q[15:0] at [15:0]}, each signed, with
``fp_index`` from the report or the context telling where the first path is.
A window is meaningful only while the anchor's ``cir_valid`` is set.


Where requests meet
===================

Contexts and CIR windows are single-port memories shared by the tracker and
the host, and the report queue has a writer and a reader. The outcomes are:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - requests
     - outcome
   * - tracker and host access to CTX or CIR in the same cycle
     - The tracker goes first. A host read waits at most 12 ``clk`` cycles
       and a host write at most 56, also while the tracker scans the
       contexts, which leaves one context cycle in four to the host. The
       dummy byte of a read covers the wait at the fastest SCK.
   * - host write to an anchor's context while the tracker updates it
     - The update reloads all eight words after the search and writes them
       back as one sequence, and a host write waits while it runs. A write
       that lands before the reload is used: enable, period and window stand
       as written, and the update replaces the fields that it computes. The
       anchor's state is the one loaded when the blink was armed. A write
       that lands after the write-back stands until the next update.
   * - host write to a context during the scheduler's scan
     - The order is free. The scheduler may pick from the old or the new
       value, which is why word 0 is written last. The blink armed is always
       the one picked. If a write that lands after the scan, and before the
       picked anchor's words are loaded for the arm, disables that anchor or
       moves its start, nothing is armed and the scheduler scans again.
   * - tracker write to an anchor's context or CIR window while a
       ``CTX_DATA`` or ``CIR_DATA`` read burst is on that anchor
     - Each word is fetched when the word before it starts to shift out,
       and the burst watches the anchor of its first word. A later word on
       the same anchor that is fetched after any tracker write to that
       anchor's context (for ``CTX_DATA``) or window (for ``CIR_DATA``) sets
       ``STATUS.torn_read`` when its first byte is shifted out, because the
       burst may then hold words from two blinks. The host clears the bit and
       repeats the read. The rule is conservative: a write to a word that the
       burst has already passed, or never reads, sets the bit as well. A
       write before the first word is fetched sets nothing, and the burst
       reads the new data. A burst that moves on to the next anchor watches
       that anchor from its first word there. BIST's writes do not set
       ``torn_read``.
   * - report written and popped in the same cycle
     - Both are judged by the queue as it stood at the cycle's start, so a
       write to a full queue is dropped and a pop from an empty one gives
       zeros. A written report counts in ``QUEUE_COUNT`` and
       ``queue_not_empty`` from the next cycle on. In an empty queue it
       reaches the head four cycles later, and a ``REPORT`` word loaded
       before then gives zeros and pops nothing.
   * - report written to a full queue
     - Dropped. ``queue_overflow`` is set and the drop count rises by one.
   * - ``REPORT`` read from an empty queue
     - Eight zero bytes, nothing popped.
   * - ``REPORT`` burst ended inside a report
     - The report was popped when its first byte was shifted out, so its
       remaining bytes are lost. A report loaded but not yet started stays
       in the queue.
   * - ``TIME_LO`` and ``TIME_HI``
     - Read both in one burst from 0x04. ``TIME_HI`` gives the bits latched
       by the last ``TIME_LO`` read.
   * - W1C write to ``STATUS`` and a new event on the same bit in one cycle
     - The bit stays set.
   * - statistics or ``QUEUE_COUNT`` read while they change
     - The order is free. The read gives the value before or after.
   * - BIST start during traffic
     - BIST holds the receive path, drops the blink in flight without
       updating its anchor, and waits for the memory accesses in flight.
       Until BIST ends, reads of ``CTX_DATA``, ``CIR_DATA`` and ``REPORT``
       give zero and pop nothing, ``CTX_DATA`` writes are dropped, a
       context write still waiting when BIST starts is dropped too, and
       ``bist_busy`` is set. Other registers work as usual. At the end the
       queue is empty and every context is zero, so every anchor is
       disabled. A ``CTX_DATA`` or ``CIR_DATA`` burst that runs across the
       end reads zero throughout.
   * - BIST start while BIST runs, while a start is pending or while
       ``rst_n`` holds the core
     - Ignored, and not remembered.
   * - ``soft_reset`` and BIST together
     - Each holds the receive path, which runs again when both are clear.
   * - ``soft_reset`` or a stream event (``fe_lost``, stream break, FIFO
       overflow) between one blink's update and the next blink's first
       sample
     - The next blink is disarmed without a miss, and its context is left
       as it was. A stream event then sends the acquiring and tracked anchors
       cold. After a soft reset the tracker schedules again when it is
       released.
   * - next blink due while the tracker still runs the previous update or
       a soft reset
     - A blink whose ``t_start`` has passed when the tracker comes to arm it
       is not received. It counts in ``STATS2`` [31:16] (blinks missed) and
       is updated as a miss, which keeps ``cir_valid``. No report is written
       unless it is a tracked anchor's third miss in a row, which gives a
       lost report.
   * - ``soft_reset`` during an open host burst
     - The burst goes on, and CTX and CIR accesses are served.


Test access
===========

``test_mode`` and ``scan_en`` select the mode (the specification, Clocks and
modes). In ``test_mode`` the ``spi_miso`` and ``jtag_tdo`` pads are driven at
all times and the eight scan chains use functional pins:

.. list-table::
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - scan in
     - ``fe_data[0]``
     - ``fe_data[1]``
     - ``fe_data[2]``
     - ``fe_data[3]``
     - ``fe_data[4]``
     - ``fe_data[5]``
     - ``fe_data[6]``
     - ``fe_data[7]``
   * - scan out
     - ``fe_gain[0]``
     - ``fe_gain[1]``
     - ``fe_gain[2]``
     - ``fe_gain[3]``
     - ``fe_rx_en``
     - ``spi_miso``
     - ``spi_irq``
     - ``jtag_tdo``

The shift clocks and the tester's budget for shift and capture are given in
the specification, Clocks and modes and Tester budget.


JTAG TAP
========

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0001. ``jtag_tdo`` changes on the falling edge of TCK.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - instruction
     - code
     - register
     - behaviour
   * - ``IDCODE``
     - 0x1
     - 32 bits
     - captures 0x1A7DA0B3 (version 1, part 0xA7DA, manufacturer 0x059),
       selected after a TAP reset
   * - ``MBIST_CTRL``
     - 0x2
     - 1 bit
     - captures the bit last written (0 after either reset), and Update-DR
       with 1 starts BIST
   * - ``MBIST_STATUS``
     - 0x3
     - 93 bits
     - captures the BIST status below and ignores the bits shifted in
   * - ``BYPASS``
     - 0xF and every other code
     - 1 bit
     - captures 0

An Update-DR of ``MBIST_CTRL`` with 1 starts BIST once, provided the core is
out of reset and no BIST is running or pending. Otherwise it is ignored.
``jtag_trst_n`` clears the register, and the core's reset holds it clear. The
start request itself is cleared only by the core's reset, so ``jtag_trst_n``
alone neither starts nor stops a run.

``MBIST_STATUS`` shifts out least significant bit first:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - field
   * - [0]
     - ``core_in_reset``
   * - [1]
     - busy: a run is in progress or a start is on its way to the core
   * - [2]
     - done: set when a run finishes, cleared when the next run starts
   * - [3 + 10m]
     - pass of macro m
   * - [4 + 10m]
     - fail of macro m
   * - [12 + 10m : 5 + 10m]
     - first failing address of macro m

The macros are numbered m = 0 to 3 for ``acc_ram0`` to ``acc_ram3``, 4 and 5
for ``rpq_ram0`` and ``rpq_ram1``, 6 and 7 for ``cir_ram0`` and ``cir_ram1``
and 8 for ``ctx_ram``. The per-macro fields read 0 until done is 1, and
then hold until the next start. ``rst_n`` clears the results.

A BIST run from the tester goes as follows:

#. Reset the TAP (``jtag_trst_n``, or five TCK cycles with TMS high).
#. Shift 0x2 into the instruction register, then shift 1 through the data
   register and pass Update-DR.
#. Shift 0x3 into the instruction register and capture and shift the 93 status
   bits until busy is 0 and done is 1. BIST takes about 2,580 ``clk`` cycles
   (18.4 us).
#. Every macro passes when its pass bit is 1 and its fail bit is 0.


Resets
======

No port accepts a transfer while the logic behind it is in reset. A transfer
whose first step came before the release is ignored to its end.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 32

   * - reset
     - what it does alone
     - minimum length
     - reason
   * - ``rst_n``
     - Resets every ``clk`` and ``fe_clk`` flip-flop, the time base included,
       and empties the report queue. The TAP keeps running, shows
       ``core_in_reset`` and takes no BIST start. The macros keep their
       contents, and a BIST in progress stops with its results cleared.
     - 200 ns
     - Assertion is asynchronous, but each domain must hold the reset for
       three of its own cycles, so that both stages of every synchronizer and
       every toggle in flight are cleared before any domain is released.
       Three cycles of ``tck``, the slowest clock, are 150 ns.
   * - ``jtag_trst_n``
     - Resets the TAP to Test-Logic-Reset with ``IDCODE`` selected and clears
       ``MBIST_CTRL``. The core and a BIST in progress go on.
     - 200 ns
     - Three ``tck`` cycles (150 ns) clear the ``tck`` synchronizer and the
       start toggle.
   * - ``CONTROL.soft_reset``
     - Flushes the FIFO, holds the receive path from the gearbox to the
       first-path unit and returns the tracker to idle. A blink that has
       taken its first sample is aborted and counts as a miss for its
       anchor, which clears its ``cir_valid`` and can give a lost report. An
       armed blink still waiting for its ``t_start`` is only disarmed and
       counts nothing (the specification, Events that reach every anchor).
       Registers, contexts, the report queue, the time base and tracked
       anchors keep their state.
     - 200 ns
     - 16 ``clk`` cycles drain the receive pipeline and 4 ``fe_clk`` cycles
       let the ``fe_clk`` copy stop the FIFO write side (194 ns). A host write
       frame is far longer.

At the ports, during and after each reset:

* While ``rst_n`` holds the core, ``spi_miso`` is high impedance, ``spi_irq``
  is low, SPI frames are ignored, no sample is written to the FIFO,
  ``fe_gain`` is 8 and ``fe_rx_en`` is 0. The core's reset releases at the
  second rising ``clk`` edge after ``rst_n`` rises. A frame is served when
  ``spi_cs_n`` is still high at the fourth rising ``clk`` edge after
  ``rst_n`` rises, when the synchronizers first show the pins. A frame whose
  ``spi_cs_n`` fell earlier, in reset or in the first two cycles after the
  release, is ignored until ``spi_cs_n`` rises.
* While ``jtag_trst_n`` is low the TAP ignores TMS and TDI and ``jtag_tdo`` is
  high impedance. When ``jtag_trst_n`` rises midway between rising TCK edges,
  its synchronizer releases at the second rising edge and the TAP follows TMS
  from the third.
* While ``soft_reset`` is set, no sample is written to the FIFO and
  ``fe_rx_en`` is 0, while SPI and the TAP work as usual. When it clears, the
  FIFO takes samples again within three ``fe_clk`` cycles, and the first
  word counts as no stream break.
* In ``test_mode`` the reset synchronizers are bypassed, and ``rst_n`` resets
  every domain directly.
