=============================
Kollam-TDOA integration notes
=============================

On the tag's board Kollam-TDOA sits between the UWB radio and the host
processor. The radio forwards its sample clock and drives the 20-pin sample
bus into the west and south sides, and takes its gain and receive enable
back. The host configures the chip, seeds the anchors it wants to hear and
reads arrival reports and CIR windows over SPI on the north side. The core
clock comes from an oscillator on the board. The JTAG TAP and the scan pins on
the east side serve the production tester, and the board ties the test pins
low. The pins and registers are specified in the Kollam-TDOA interface and
the design in the Kollam-TDOA specification.


Supplies
========

The core runs from ``VDD`` at 1.2 V and the pad ring from ``IOVDD`` at 3.3 V,
each with its own ground (``VSS`` and ``IOVSS``). Every signal pin is a 3.3 V
pad of the kit's I/O library.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 46

   * - supply
     - pads
     - timing corners
     - feeds
   * - ``VDD``, ``VSS``
     - 6 each
     - 1.08 to 1.32 V
     - every core cell and the nine SRAM macros
   * - ``IOVDD``, ``IOVSS``
     - 6 each
     - 3.0 to 3.6 V
     - the pad drivers and receivers

The pads are spread over the four sides as the interface, Pins, lists. Every
core supply pad must be bonded, because the static drop in the Kollam-TDOA
peak power and IR drop report assumes all twelve.

.. list-table:: Core supply current at the fast corner in all-macro BIST, run r11
   :header-rows: 1
   :widths: 40 30 30

   * - pads
     - ``VDD`` (mA)
     - ``VSS`` (mA)
   * - all six
     - 109.0
     - 109.0
   * - busiest pad (west side)
     - 32.6
     - 36.4
   * - upper east pad
     - 31.6
     - 30.3

All-macro BIST is the larger of the two peak cases, and the report gives the
current of every pad in both. These figures are estimates, because the SRAM
power model is abstract. They come from our own analysis of run r11, the
release build of commit 07e7936, at 144.24 mW in the BIST window, where
sign-off's power check reads 143.30 mW.
The current of the pad ring was not analysed.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - pin
     - source
     - frequency
     - notes
   * - ``clk``
     - board oscillator
     - 140 MHz, and never below 124.8 MHz
     - The gearbox takes four samples a cycle, so 499.2 MS/s needs at least
       124.8 MHz. The FIFO holds only eight words, so a slower clock
       overflows it within a few microseconds. SCK may run at most at
       ``clk`` / 16.
   * - ``fe_clk``
     - radio, forwarded
     - 49.92 MHz, 50% duty cycle at the pin
     - Both edges capture data. It should run from the release of ``rst_n``
       on, also while ``fe_rx_en`` is low, because the time base counts its
       cycles.
   * - ``jtag_tck``
     - tester or debug probe
     - up to 20 MHz
     - May stop when the TAP is not in use.

The three clocks need no phase or frequency relation to each other. Every
input edge must take between 0.3 and 1.5 ns at the pin, which is the range
that sign-off covers. Slower edges are not only later: the input pad passes a
falling edge much more slowly than a rising one, and its fall delay grows with
the edge time, from 0.68 ns at a 0.12 ns edge to about 1.2 ns at a 1.2 ns
edge at the slow corner. That moves the falling edge of ``fe_clk``, which
clocks half of the capture registers, and of ``jtag_tck``, which launches
``jtag_tdo``.

A stop of ``fe_clk`` for more than 64 ``clk`` cycles while
``CONTROL.rx_enable`` is set raises ``STATUS.fe_lost`` and sends every anchor
back to cold, because the time base then lags real time by the missing
cycles.


Radio interface
===============

The radio drives ``fe_data[19:0]`` on both edges of ``fe_clk``, and the chip
captures the data of each half cycle at the next edge (the interface, Radio).
At the chip's pins the data must be stable from 6.5 ns after the edge that
launched it until 1.0 ns after the next edge. Data launched at a rising edge
at t = 0, for example, must be valid from 6.5 ns to 11.0 ns, around the
falling edge at 10.0 ns that captures it. The 6.5 ns covers the radio's
clock-to-output and any skew between the ``fe_clk`` and ``fe_data`` traces,
because the chip sees both at its own pins. The other 35% of the half period
belongs to the chip's pads and capture branch.

``fe_gain[3:0]`` and ``fe_rx_en`` change after a rising edge of ``fe_clk``
and are valid at the pins within 7.0 ns of it into 10 pF, which leaves the
trace and the radio's setup 13.0 ns before the next rising edge. They change
no earlier than the rising edge at the pins (a hold of 0 ns), which is all
that sign-off checks on that side.


Host SPI
========

The host is an SPI master in mode 0 (SCK idles low, and both sides sample on
the rising edge), most significant bit first, at up to 8.75 MHz. A frame
runs from the falling to the rising edge of ``spi_cs_n`` and begins with the
command byte {rw, addr[6:0]}, where rw is 1 for a read. A write continues
with four bytes for each 32-bit word, and a read with one dummy byte and then
four bytes for each word. ``spi_miso`` changes after a falling SCK edge and
is at high impedance while ``spi_cs_n`` is high, so it can share a line with
other devices. ``spi_irq`` is always driven.

The chip samples ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` with ``clk``
through two-stage synchronizers and never sees SCK as a clock. Each SCK phase
must therefore last at least eight ``clk`` cycles (57 ns), and ``spi_miso``
follows a falling SCK edge by up to 40 ns. The complete timing at the pins,
the frame formats and example frames are in the interface, SPI frames, and
`Board loads`_ derives a slower SCK for a heavier ``spi_miso`` load.


Board loads
===========

Sign-off closes the outputs into the loads below at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - outputs
     - load
     - budget outside the chip
   * - ``fe_gain[3:0]``, ``fe_rx_en``
     - 10 pF
     - 13.0 ns of the ``fe_clk`` cycle for the trace and the radio
   * - ``spi_miso``, ``spi_irq``
     - 3 pF
     - 3.0 ns of the ``clk`` cycle
   * - ``jtag_tdo``
     - 3 pF
     - 40% of the TCK period
   * - scan outputs in test
     - 3 pF
     - the tester budget (the specification, Tester budget)

The 3 pF stands for one receiver on a short trace, and the chip's own budget
has almost nothing to spare there. Above those loads each output pad is
slower by about 0.18 ns per pF at the slow corner. The 16 mA tri-state pad,
for example, takes 3.13 ns into 3 pF and 4.39 ns into 10 pF. The chip does
not absorb that time, so a board with heavier loads must give it from its own
share, and for the host and the TAP that means a slower SCK or TCK.

For SPI the host samples ``spi_miso`` on the rising SCK edge, and the chip
changes it at most 40 ns after the falling edge into 3 pF. The SCK low time
must cover that, the extra pad delay, the trace and the host's own setup::

   t_low >= 40 ns + 0.18 ns/pF * (C - 3 pF) + t_host

Take a 20 pF trace and a host that needs 20 ns for its setup and trace. The
low time must then be at least 40 + 3.1 + 20 = 63.1 ns, so SCK may run at
most at 7.9 MHz instead of 8.75 MHz.

For JTAG the tester keeps 40% of the period on each side, and ``jtag_tdo``
changes on the falling edge, so the chip has 10% of the period for its path
from the ``jtag_tck`` pin. The specification estimates that path at 4.85 ns,
which fits 20 MHz, but on r19 (commit 913a1f2), it takes
5.99 ns at the slow corner with a 1.5 ns TCK edge (sign-off's slack is
-1.191 ns against the 4.8 ns budget), and 6.19 ns with sign-off's 0.2 ns
clock uncertainty. Of that, the ``jtag_tck`` input pad takes 1.78 ns and the
``jtag_tdo`` pad 3.44 ns. The TCK period must therefore be at least ten times
that::

   T_tck >= 10 * (6.19 ns + 0.18 ns/pF * (C - 3 pF))

At 3 pF the period must be at least 61.9 ns, so TCK may run at most at
16.1 MHz. At 10 pF it must be at least 74.5 ns, or 13.4 MHz.

The radio outputs change only after a rising edge of ``fe_clk`` and are
closed into 10 pF. A heavier radio load comes out of the radio's 13.0 ns in
the same way.


Power-up and reset
==================

The sequence at power-up is:

#. Hold ``rst_n`` low while ``VDD`` and ``IOVDD`` come up. The logic needs
   no order between the two, and the kit's pad library documents none, but
   we have not checked the pads for one. Keep ``test_mode`` and ``scan_en``
   low, as they are in every functional use. A board that never uses the
   TAP ties ``jtag_trst_n`` low, which keeps ``jtag_tdo`` at high impedance.
#. Start ``clk`` and ``fe_clk``. Keep ``rst_n`` low for at least 200 ns
   while they run, so that every synchronizer is cleared.
#. Release ``rst_n``. The time base counts from E0, the third rising
   ``fe_clk`` edge after a release midway between edges (the specification,
   Front end and time base), and ``TIME_LO`` reads ten times the cycles
   counted since.
#. Start the first SPI frame no earlier than four ``clk`` cycles after
   ``rst_n`` rises. A frame whose ``spi_cs_n`` is already low then is
   ignored until ``spi_cs_n`` rises.
#. Set the chip up as in `Host set-up`_.

``rst_n`` leaves the nine memories as they were, so the contexts hold no
defined value after power-up. The TAP has its own reset, and ``jtag_trst_n``
held low for at least 200 ns, or five TCK cycles with TMS high, put it in
Test-Logic-Reset before it is used.

The host can reset the receive path alone with ``CONTROL.soft_reset``, for
example after reprogramming the radio. It keeps the registers, the contexts,
the reports and the time base, so tracked anchors stay tracked. The blink in
flight counts as a miss for its anchor. Set the bit, keep it for at least
200 ns (one SPI frame is far longer), and clear it.


Host set-up
===========

The host writes the chip up in an order that never lets the tracker see an
anchor with a stale context:

#. Read ``ID`` (0x4B540001) and ``CAPABILITY``.
#. Write the configuration registers that differ from their defaults, for
   example ``PREAMBLE`` with the network's number of preamble symbols.
#. Write word 0 of every anchor, with the enable bit clear for the anchors
   not in use. The simplest way is one burst of 256 zero words to
   ``CTX_DATA`` from ``CTX_ADDR`` = 0, which takes about 1 ms at 8.75 MHz.
   A BIST run leaves every context at zero as well, so it can take the
   place of this step.
#. Seed every anchor in use (see `Seeding an anchor`_), writing words 1 to 3
   and 7 first and word 0 last.
#. Write ``CONTROL`` with ``rx_enable``, and ``irq_enable`` if the host
   wants the interrupt. The tracker starts scheduling blinks from here.

The order matters because the tracker reads the contexts all the time it
schedules, and the host's writes and its reads meet in no fixed order. An
anchor that is enabled only by its last write is scheduled either from its
old, disabled state or from its complete new one. The same holds when the
host seeds an anchor while others are running.

Seeding an anchor
-----------------

A blink's arrival T, in the reports and in T_exp, is the sample time at which
the first path of its last SFD symbol arrives, counted in the chip's own
samples since reset (2.003 ns each). To seed an anchor, the host needs its
blink period and an estimate of its next arrival in that count. It reads the
current time from ``TIME_LO`` and ``TIME_HI`` in one burst and adds the
expected delay.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - word
     - field
     - value to write
   * - 1
     - period
     - the anchor's blink period in samples, for example 49,920,000 for
       100 ms
   * - 2, 3
     - T_exp
     - the expected arrival of the next blink, integer samples in word 2 and
       bits [39:32] in word 3 [7:0], fraction 0
   * - 7
     - frequency and drift
     - the carrier offset in cycles per sample times 2^24 if it is known,
       else 0, and a drift of 0
   * - 0
     - enable, state, window
     - enable 1, state 0 (cold), counts 0, and the window: the half-width in
       samples of the uncertainty of T_exp (2,048 samples is +-4.1 us)

The tracker starts a cold blink early by its lead, so T_exp must lie at least
that far ahead of the time at which word 0 is written::

   lead = (PREAMBLE_SYMBOLS + 8) * 508 + ceil(window / 508) * 508

With 64 preamble symbols and a window of 2,048 samples, the lead is
72 * 508 + 5 * 508 = 39,116 samples (78.3 us). An anchor seeded too late is
not lost. Its first blink counts as a miss, and the tracker tries the next
one, a period later.

A new anchor goes through three states. Cold blinks are searched over 508
lags and step their start by a quarter symbol on each try, so one try in
every four starts within 64 samples of the symbol alignment (the
specification, Scheduling). The next blink is
searched in the acquiring state and gives the clock offset, and from then on
the anchor is tracked. Its first report therefore comes from its third
detected blink, at least three periods after seeding.

Blink spacing
-------------

The chip listens to one anchor at a time. A tracked blink occupies the
symbol buffer from its start, a lead of (PREAMBLE_SYMBOLS + 10) symbols
before T_exp, until the lag search releases the buffer after the SFD, and the
tracker needs about 800 ``clk`` cycles more for the first path, the update
and the scan for the next anchor. Blinks of different anchors must therefore
arrive at least about::

   (PREAMBLE_SYMBOLS + 11) * 508 samples + (release cycles + 800) * 3.6 samples

apart, where 3.6 is the number of samples per ``clk`` cycle at 140 MHz and
the release takes 2,035 cycles as built (the specification, Size and
LAG_COUNT), as the testbench's workload run in r11's sign-off also measured.
With 64 preamble symbols that is 38,100 + 10,206 = 48,306 samples, about
97 us. A blink whose start comes while another anchor's blink
holds the buffer starts late and counts as a miss. Cold blinks need their
window on top.


Reading reports and CIR windows
===============================

With ``irq_enable`` set, ``spi_irq`` is high while a report is queued or a
sticky status bit is set. The host reads ``QUEUE_COUNT`` and then pops that
many reports in one ``REPORT`` burst, eight bytes each (the interface,
Reports). A report is popped as soon as its first byte is shifted out, so a
burst must not end inside a report. The queue holds 256 reports. If the host
falls further behind, new reports are dropped and counted, and
``STATUS.queue_overflow`` is set.

An arrival report with ``cir_valid`` set means that the anchor's CIR window
holds that blink. The window stays until the anchor's next tracked blink, so
the host has about one period to read it:

#. Write ``CIR_ADDR`` with anchor * 32.
#. Read 32 words from ``CIR_DATA`` in one burst. ``CIR_ADDR`` steps by itself.
#. Read ``STATUS``. If ``torn_read`` is set, the tracker wrote this anchor's
   window during the burst. Clear the bit by writing 0x20 to ``STATUS``, and
   read the window again.

For anchor 5 the host sends two frames, the second being the command 0x90
followed by 129 zero bytes (the dummy byte and 32 words)::

   MOSI  0F 00 00 00 A0
   MOSI  90 00 00 00 00 00 ... 00

MISO returns tap 0 to tap 31, most significant byte first, after the command
and the dummy byte. The first path sits at ``fp_index`` from the
report.

``torn_read`` errs on the safe side. A tracker write to any part of the
anchor's window during the burst sets it, even where the host had already
read those words, so the host now and then repeats a read that was whole.
A read that mixes two blinks always sets it. Context reads through
``CTX_DATA`` follow the same rule (the interface, Where requests meet).

Where the host's accesses meet the tracker's on the same memory, the data path
goes first. A host read waits at most 12 ``clk`` cycles, which the dummy
byte covers, and a host write at most 56. Every other meeting of requests,
with its outcome, is listed in the interface, Where requests meet.


Memory BIST from the TAP
========================

The test program runs BIST through the TAP as the interface, JTAG TAP,
describes: ``MBIST_CTRL`` with 1 starts it, and ``MBIST_STATUS`` is polled
until done (the Kollam-TDOA test description, Memory BIST). A run takes
about 2,580 ``clk`` cycles (18.4 us). The host can also run it at power-up,
if it drives the TAP, because it both tests the memories and clears every
context.

BIST takes the memories from the data path, and what it leaves behind is
meant for a chip that is set up again afterwards:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - state
     - after a BIST run
   * - contexts and CIR windows
     - all zero, so every anchor is disabled and must be seeded again
   * - report queue
     - empty, and reports not yet read are lost
   * - blink in flight
     - dropped without a report or an update
   * - registers, statistics, time base
     - unchanged, ``CONTROL.rx_enable`` included
   * - samples during the run
     - not processed, and no stream break is flagged afterwards

While BIST runs, ``STATUS.bist_busy`` is set, reads of ``CTX_DATA``,
``CIR_DATA`` and ``REPORT`` return zero and context writes are dropped. The
host should therefore empty the queue before a run and seed the anchors again
after it. A start is ignored while ``rst_n`` holds the core or while a run is
in progress, and ``rst_n`` during a run stops it and clears its results.
``jtag_trst_n`` neither starts nor stops a run.


Scan test
=========

The eight scan chains share functional pins while ``test_mode`` is high.
Chains 0 to 7 enter at ``fe_data[0]`` to ``fe_data[7]`` and leave, in the
same order, at ``fe_gain[0]`` to ``fe_gain[3]``, ``fe_rx_en``, ``spi_miso``,
``spi_irq`` and ``jtag_tdo``. The test program (modes, tester timing, the
TAP instructions, the BIST procedure and the chain order) is the
Kollam-TDOA test description, handed over with the chain file
``doc/scan_chains.txt``. On the tag's board ``test_mode`` and ``scan_en``
are tied low.


Hand-off views
==============

The chip is handed over as a whole die with its pad ring, seal ring and fill.
The views come from the final routed database. They were written from run
r11, the release build, and read back with the tool that consumes each of
them (run record "Hand-off views", Views from r11).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - contents
   * - GDS
     - the full layout, with the kit's macros and pads merged in
   * - LEF
     - the die's outline and its 40 signal pins, for the package and the
       board
   * - Liberty
     - the chip's timing at its pins, at the slow (1.08 V, 125 C) and fast
       corners
   * - netlist
     - the routed Verilog netlist with scan, pads and macros
   * - SPEF
     - the extracted parasitics at each corner
   * - SDC
     - the constraints of each mode: func, shift, capture and bist
   * - pinout
     - the Kollam-TDOA pinout, written from the final database, with the
       bond pad centre of every pad (signal timing in the interface, Pins)
   * - test description
     - the Kollam-TDOA test description with the chain order file
   * - IR report
     - the Kollam-TDOA peak power and IR drop report: both peak cases, the
       static drop per rail and a drop map


Open items
==========

The layout of main, run r19 (commit 913a1f2), is not signed off. Its
sign-off run found setup met on every path but ``jtag_tdo``, hold met in
every mode at every corner (worst 0.032 ns at the fast corner), every pin
within its slew, capacitance and fanout limits, every clock pin within
150 ps at the typical corner, no antenna violation, DRC and LVS clean and
every supply pin connected. Two items are left, as on r11, the build of
release 1.0:

.. list-table:: Open items, run r19 (slow corner)
   :header-rows: 1
   :widths: 26 30 44

   * - item
     - figure
     - what it means outside the chip
   * - ``jtag_tdo``, pending
     - -1.191 ns in func and bist
     - TCK at most 16.1 MHz into 3 pF (see `Board loads`_).
   * - signal layers
     - 40 ports on TopMetal2
     - None. Sign-off's layer check counts the signal ports on their bond
       pads and is listed as a fault of the tool. Our own check
       (``make check-layers``) finds no signal wire above Metal5 on r19, in
       0 of 52,724 nets.

The capacitance miss of run r9 (``A_DOUT[2]`` of ``ctx_ram``, 65.38 fF
against 64 fF) is gone. It came from the placement of the SRAM output
registers, which are placed beside their pins before global placement. On r9
the search walked one row for up to 1,900 um before it tried the next, and
commit 2eb2a10 searches eight rows at each step outward. The first sign-off
of the r11 layout also found one clock pin over its limit, the lockup latch
``scan_lockup_0_0`` at 152.01 ps against 150 ps, because the clock tree had
left it on an ``fe_clk`` trunk net. On r11 a stage after the ECO gave that
latch a buffer of its own, and in r11's final sign-off run the latch's
slowest clock edge takes 40.5 ps at the typical corner. From release 1.1 the tree's hook
buffers such a pin itself (the Kollam-TDOA design review, R34).

Two more things are open. The current and drop of the pad ring's ``IOVDD``
and ``IOVSS`` are unknown (the Kollam-TDOA peak power and IR drop report, Not
covered). No supply order at power-up is known to be needed, but the pads
were not checked for one (see `Power-up and reset`_).
