=========================
Kollam-TDOA specification
=========================

Kollam-TDOA is the baseband of a downlink-TDoA UWB locating tag. Anchors send
short blinks on a known schedule, and the tag timestamps each anchor's blink on
its own sample clock, so that the host can find the tag's position from the
differences. The radio delivers 2-bit I and Q samples at 499.2 MS/s. The chip
adds each anchor's preamble symbols coherently, correlates the sum with the
preamble code, finds the first path and keeps a tracker of arrival time, clock
offset, drift and carrier offset for each of 32 anchors. The host reads arrival
reports and channel impulse responses (CIR) over SPI.

The chip is one flat level, ``kollam_tdoa``, on IHP SG13G2. A ring of 64 pads
surrounds ``tdoa_core``, which holds every unit and nine SRAM macros. We harden
no partition, because at about 37,000 cells a partition buys nothing and
costs abstracts, budgets and flat-timing scripts. What the pins, host registers
and TAP show is specified in the Kollam-TDOA interface document, and this
document refers to it as "the interface". How the board, the host and the
tester use the chip is in the Kollam-TDOA integration notes.


How a blink is received
=======================

The radio sends ten samples in every cycle of its forwarded clock ``fe_clk``,
five on each edge of a 20-pin DDR bus. ``fe_capture`` registers them and writes
one 40-bit word a cycle into ``sample_fifo``, tagged with the low bits of the
cycle number from the time base. On the core clock ``clk``,
``sample_gearbox`` turns the words into groups of four samples, each group
carrying its 40-bit sample time. The gearbox is 89% busy at the nominal rates
(499.2 MS/s against 560 MS/s) and can take four samples in every cycle.

The tracker picks the next anchor to listen for and arms the derotator and the
coherent accumulator with that anchor's start time and carrier frequency. From
the start time on, every derotated group becomes one row of the symbol buffer.
A preamble symbol is 508 samples, so a symbol fills 127 rows of four taps, one
tap in each accumulator macro. Each row is read, the new group is added and the
sum is written back, so the buffer holds the coherent sum of the symbols so
far. At every symbol's end the accumulator compares the symbol with the running
sum, classes it as a preamble symbol, an inverted symbol or a zero, steers the
derotator and looks for the start-of-frame delimiter (SFD) in the last classes.

Once the SFD is decided, the buffer is frozen and streamed to ``lag_array``
one row a cycle. ``LAG_COUNT`` lag accumulators correlate it with the preamble
code, ``LAG_COUNT`` lags in each pass of 127 rows. A tracked anchor is searched
over 64 lags around its predicted peak, a cold one over all 508. The buffer is
released right after the last pass, so the next blink can start while
``first_path`` finds the peak and the noise floor, searches back to the first
path and interpolates it to 1/256 of a sample. The tracker then updates the
anchor's context, writes its CIR window and queues a 64-bit report for the
host.

As an example, take a tracked anchor on the chip as built, with ``LAG_COUNT``
at 4. The lag array runs 16 passes of 127 rows after the SFD decision, and the
buffer is free 2,035 cycles (14.5 us) after it, as the workload run measured
in the sign-off of the release build (run r11, commit 07e7936). Scaled to 8
accumulators that is 1,018 cycles, well inside the 1,400 allowed.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 10 12 28 50

   * - clock
     - port
     - period
     - what it clocks
   * - ``clk``
     - ``clk``
     - 7.142 ns (140 MHz)
     - everything not listed below
   * - ``fe_clk``
     - ``fe_clk``
     - 20.032 ns (49.92 MHz), both edges
     - DDR capture, time base, FIFO write side, ``fe_gain`` and ``fe_rx_en``
       output registers
   * - ``tck``
     - ``jtag_tck``
     - 50 ns (20 MHz)
     - TAP controller and its registers

The three clocks are asynchronous to each other. There are no generated or
divided clocks.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - as above
   * - shift
     - 1
     - 1
     - all three at 40 ns (25 MHz), each from its own pad, in phase
   * - capture
     - 1
     - 0
     - functional periods (at-speed capture)
   * - bist
     - 0
     - 0
     - functional periods, with ``mbist`` driving the macros' BIST ports


Number formats
==============

Arithmetic is two's complement. ``>>>`` is an arithmetic shift, which rounds
toward minus infinity, and "trunc" is division rounded toward zero.
``sat16(x)`` clamps x to -32,768 .. 32,767 and ``sat8(x)`` to -128 .. 127.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - quantity
     - width
     - format
   * - sample component code {s, m}
     - 2 bits
     - value (s ? -1 : +1) * (m ? 3 : 1), so 00 is +1, 01 is +3, 10 is -1,
       11 is -3
   * - sample time
     - 40 bits
     - unsigned count of samples (2.003 ns each) since the time base's reset
   * - ``fe_clk`` cycle count
     - 36 bits
     - unsigned, and cycle n holds samples 10n to 10n+9
   * - FIFO word
     - 48 bits
     - {cycle tag[7:0], samples[39:0]}
   * - sample group
     - 16 + 40 bits
     - lane k at [4k+3:4k] as {Q code, I code}, with the time of lane 0, a
       multiple of 4
   * - derotator phase
     - 24 bits
     - unsigned, cycles times 2^24
   * - carrier frequency
     - 24 bits
     - signed, cycles per sample times 2^24
   * - derotated component
     - 6 bits
     - signed, -23 .. 23
   * - buffer tap
     - 32 bits
     - {I[15:0] at [31:16], Q[15:0] at [15:0]}, each signed
   * - symbol metrics XI, XQ
     - 16 bits
     - signed, exact (508 samples of at most 46 each)
   * - symbol metric A
     - 15 bits
     - unsigned, exact
   * - frequency step
     - 13 bits
     - signed, -4,096 .. 4,095
   * - lag result
     - 22 + 22 bits
     - signed I and Q, exact, because the code has 64 nonzero chips and
       64 * 32,768 is 2^21
   * - lag magnitude
     - 23 bits
     - unsigned
   * - first-path fraction
     - 8 bits
     - signed, 1/256 sample, -127 .. 127
   * - arrival times T, T_exp, T_last
     - 48 bits
     - Q40.8, sample time with a fraction in 1/256 sample
   * - interval error ``e_filt``
     - 32 bits
     - signed Q23.8
   * - drift d
     - 8 bits
     - signed, 1/16 sample, saturating
   * - report
     - 64 bits
     - the interface, Reports
   * - CIR tap
     - 32 bits
     - as a buffer tap

Times are compared by their signed 40-bit difference (a - b as 40-bit two's
complement), so that the count may wrap.


Front end and time base
=======================

``fe_capture`` has 20 rising-edge and 20 falling-edge registers on
``fe_data``. At the next rising edge a 40-bit word register takes
{fall[19:0], rise[19:0]}. The pin-to-sample mapping is given in the interface,
Radio.

``time_base`` counts ``fe_clk`` cycles in 36 bits, advancing on every rising
edge. Only ``rst_n`` resets it, through ``fe_rst_n``. We number the rising
edges from E0, the first edge after the one at which ``fe_rst_n`` is
released, so the counter holds n just before En and n + 1 just after it.
Cycle n is the period that begins at En, and its word holds the rise half
sampled at En and the fall half sampled at the falling edge after En. The
word is complete at E(n+1) and is tagged with n. Sample k of that word has
sample time 10n + k. When ``rst_n`` is released midway between two rising
edges of ``fe_clk``, ``fe_rst_n`` is released at the second rising edge after
it and E0 is the third. The counter runs only while ``fe_clk`` runs, so after
a stop it lags real time by the cycles that were missed.

The counter leaves ``fe_clk`` as a registered Gray code and reaches ``clk``
through a two-stage synchronizer, where it is converted back to binary
(``now_cycle``). Because the time base never sees a soft reset or a FIFO
flush, sample times stay exact across both.

``sample_fifo`` holds 8 words of 48 bits, {n[7:0], samples}, in flip-flops,
with Gray pointers crossing through two-stage synchronizers. The write side
writes one word in every ``fe_clk`` cycle once ``fe_rst_n`` is released. A
word that finds the FIFO full is dropped, and a toggle carries
``fifo_overflow`` to ``clk``.

A soft reset or the BIST hold flushes the FIFO without resetting a pointer.
The flush is registered in ``clk``, because it is the OR of the two sources
and a crossing must start at a flip-flop, and then reaches ``fe_clk`` through
a ``sync_bit``, where it stops the writes. Meanwhile the read side drops one
word in every cycle. Each Gray pointer therefore still moves one step at a
time, and the crossing stays safe through the flush. When the flush ends, the
writes resume within three ``fe_clk`` cycles.


Gearbox
=======

``sample_gearbox`` pops words and rebuilds each word's cycle number from its
tag and ``now_cycle``::

   word_cycle = {now_cycle[35:8], tag}        if tag <= now_cycle[7:0]
   word_cycle = {now_cycle[35:8] - 1, tag}    otherwise

A word is never more than about 16 cycles older than ``now_cycle``, far
inside the 256 cycles that the tag resolves. The gearbox sends at most one
group of four samples a cycle with ``s_valid`` and ``s_time``, and keeps every
group aligned so that ``s_time`` is a multiple of 4. Two words give five
groups.

A word whose cycle is not the previous word's plus one is a discontinuity. The
gearbox drops the samples that cannot form an aligned group and pulses
``stream_break`` together with the first group after the gap. The first word
after ``rst_n`` or after a flush is no discontinuity. The gearbox starts
again at the next aligned group, and the up to two samples dropped to align
it are not counted. Samples that arrive during a soft reset are never
processed. If no word is popped for 64 ``clk`` cycles while
``CONTROL.rx_enable`` is set and the receive path is not held, the gearbox
pulses ``fe_lost``. Both pulses, and a FIFO overflow, send every anchor to
cold (see `Events that reach every anchor`_).

``samples_dropped`` counts the samples of the words missing in a gap, 10 for
each word lost to an overflow, and the samples dropped to realign after it.
It saturates at 2^32 - 1. A stopped ``fe_clk`` leaves no gap in the cycle
numbers, so it counts nothing, and only ``fe_lost`` reports it.


Gain control
============

``gain_control`` measures the signal level in windows of 256 gearbox groups
(1,024 samples, 2,048 components) by counting the components whose m bit is 1.
At a window's end, unless the gain was frozen at any time in that window, a
count above ``GAIN_HI`` lowers the gain by one (down to 0) and a count below
``GAIN_LO`` raises it by one (up to 15). The gain resets to 8. It is frozen
while the accumulator reports ``locked``, so that the amplitude never changes
under a coherent sum. Windows run whether or not ``rx_enable`` is set, and
restart at each soft reset and stream break. A BIST hold pauses the window in
progress, which goes on after the run.

The receive enable is ``rx_en = CONTROL.rx_enable & !soft_reset &
!bist_hold``. {``rx_en``, gain} is held in a ``clk`` register and crossed to
``fe_clk`` as held data with a toggle, into the ``fe_gain`` and ``fe_rx_en``
output registers. The testbench checks the gain as a trend only.


Derotator
=========

The derotator removes the anchor's carrier offset from each group. Its phase
ph is 24 bits and its frequency f is 24 bits signed. At the first group of a
blink, ph is set to 0 and f to the anchor's frequency (context word 7). Lane k
of a group uses the phase p_k = ph + k * f (mod 2^24), and ph advances by
4 * f after the group.

The table index is i = p_k[23:18]. The table holds c[i] = round(31 * cos(2 pi
i / 64)) and s[i] = round(31 * sin(2 pi i / 64)), which have no exact halves.
For a sample (xi, xq) with values in {-3, -1, 1, 3}::

   yi = (xi * c + xq * s + 4) >>> 3
   yq = (xq * c - xi * s + 4) >>> 3

The products are registered. The output is 6 bits signed, -23 to 23.

The carrier loop steers f. A delta computed at the end of symbol n is added to
f, saturating to 24 bits signed, before the first group of symbol n+2, where
symbols are 127 groups counted from the blink's first group. The derotator
stops at the blink's end, which the accumulator signals after the SFD
decision or a miss.


Coherent accumulator
====================

Accumulation
------------

The symbol buffer is 127 rows (addresses 0 to 126) in ACC0 to ACC3, lane k in
ACCk. The tracker arms a blink with its anchor, frequency, ``t_start``,
``t_end`` and mode (cold or tracked). Accumulation begins at the derotated
group whose time is ``t_start``, which is a multiple of 4. Group g after that
start is row r = g mod 127 of symbol n = g div 127, and holds the samples at
times t_start + 508n + 4r + k. If the first group that the derotator sees
after the arm is already past ``t_start``, the group at ``t_start`` has gone
by. The derotator then passes that group on marked as the blink's end, and
the accumulator reports a miss at once, as at a timeout.

In symbol 0, and in the first symbol after a restart, each row is written with
sat16(y). In later symbols the row T is read on port A, and sat16(T + y) is
written back on port B four cycles later. The same row comes back only after
127 valid cycles, so the loop needs no forwarding.

Symbol classes
--------------

For symbol n (from the second symbol after a start or restart on), with the
sign template sI = (T_I >= 0 ? +1 : -1) and sQ likewise, where T is the row as
read before the add, the accumulator sums over the symbol's 508 samples::

   XI += yi * sI + yq * sQ
   XQ += yq * sI - yi * sQ
   A  += |yi| + |yq|

At the symbol's end, with thr = A >>> SYM_SHIFT, the class is +1 if XI >= thr
and XI > 0, -1 if XI <= -thr and XI < 0, and 0 otherwise. The first symbol
after a start or restart has class 0 and no metrics. The class is known four
cycles after the symbol's last row, early enough to stop or replace the write
of the next symbol's row 0. The preamble flag ``pre`` is set when the last
finished symbol's class is +1. The accumulator reports
``locked = accumulating & (tracked | pre)`` to gain control. SYM_SHIFT
resets to 3.

The template always lies on a quadrant diagonal, so XI depends on the blink's
own carrier phase. A blink within a few degrees of the I or Q axis carries
each pulse in one component of the 2-bit samples only. Once that component
clips at magnitude 3, more signal raises XI only through the part of each
pulse that falls into the neighbouring samples, so what such a blink loses
depends on the radio's pulse. The reset ``GAIN`` window (``GAIN_LO`` 400,
``GAIN_HI`` 900) holds the radio's quantizer threshold at about 0.8 to 1.3
times the noise's sigma while noise fills its windows. For single tracked blinks of 64 preamble symbols
with f exact, 240 a setting:

- With a pulse confined to one sample, XI on an axis is 0.5 to 0.6 of a
  diagonal blink's, and more signal helps little. With the threshold at twice
  the sigma and the loop off, 146 and 124 of 240 such blinks miss their SFD
  at four and twelve times the sigma (64 at twenty times, with 40 preamble
  symbols), and at the reset ``CARRIER_GAIN`` 20 and 25 miss. With the
  threshold at the sigma nearly all miss: 237 to 240 with the loop off and
  207 to 214 at the reset gain. Over all carrier phases at twelve times the
  sigma, 2 to 8 of 240 blinks are lost with the threshold at twice the sigma
  and 36 to 39 (about 15%) at the sigma, with the loop off or at the reset
  gain.
- With a Gaussian pulse of 0.5 samples rms, which puts 13.5% of a chip's
  amplitude into each neighbouring sample, XI on an axis is 0.56 to 0.62 of
  a diagonal blink's (4 to 5 dB less) at any signal level. With the loop off,
  more signal makes up for it: at four times the sigma, 2, 67 and 199 of 240
  such blinks miss with the threshold at twice, once and half the sigma, and
  at twelve times the sigma none do. At the reset gain and a threshold of
  twice the sigma, 8 and 10 of 240 miss at four and twelve times the sigma,
  because the loop moves f on them and a silent SFD symbol is then classed
  +1. Over all carrier phases at the sigma, 6 and 0 of 240 blinks are lost at
  four and twelve times the sigma with the loop off, and 5 and 0 at the reset
  gain.

The carrier loop below takes no frequency error from that phase, only a gain
that varies with it, but the class test keeps this loss (run record "Blinks
near the I or Q axis").

Carrier loop
------------

Every symbol of class +1 gets a phase estimate against its template::

   q[n] = trunc((XQ * CARRIER_GAIN) / XI)      (product in 48 bits)

clamped to -4,096 .. 4,095. Besides any frequency error, q also holds the
blink's own phase off the diagonal, which differs from blink to blink. Only
the change of q from one symbol to the next measures the frequency error, so
when the previous symbol's class was +1 too, the loop steers the derotator
with::

   delta = q[n] - q[n-1]

clamped to -4,096 .. 4,095 and applied before symbol n+2. The divider takes
about 50 cycles (16 multiply and 32 divide steps), well inside the 127 cycles
of a symbol. The frequency at the SFD decision goes to the tracker, which
stores it in context word 7 for a detected blink.

A frequency error e (in f's units) turns the phase by 2 pi * 508 * e / 2^24,
or e / 5,256 radians, in a symbol. For a blink at an angle theta off the
diagonal, q then changes by about CARRIER_GAIN * e / (5,256 * cos^2 theta)
a symbol, so each step takes up between CARRIER_GAIN / 5,256 (on the
diagonal) and twice that (on an axis) of the error. For example, a blink 20
degrees off the diagonal with f exact gives q of about 186 in every symbol at
a gain of 512, and delta is 0. With the step applied two symbols late, the
loop is unstable above a step of about 0.83 of the error.

``CARRIER_GAIN`` resets to 512, which takes up 0.1 to 0.2 of the error a
symbol. We chose it in the reference model at ``PREAMBLE_SYMBOLS`` 32 and
64 and the signal levels of the cases. At 256 fewer than half of the blinks
of an anchor with an unknown offset of 600 are received at 32 symbols. At
1,024 the noise on f at the SFD doubles (77 against 38 rms on a clean
anchor) and more weak blinks are lost, and at 4,096 the loop is unstable.

The model test ``test_carrier_gain_comparison`` runs the ``carrier_clean``
case at 512, 0 and 4,096. Its anchor 0 has chips 12 times the noise's sigma
and no carrier offset, and anchor 1 an offset of -350 that the host does not
know. At 512 every blink is received and anchor 0 keeps f within 100 of 0,
at 0 anchor 1 is lost, and at 4,096 blinks are lost. The testbench receives
the case at the reset gain, and its capacity and update runs switch the loop
off (0).

SFD detection
-------------

The SFD is decided at the end of symbol n when the classes of symbols n-7 to
n are 0, +1, 0, -1, +1, 0, 0, -1 (oldest first) and symbol n-8 has class +1.
Classes from before the last restart count as 0, and the SFD check comes
before the restart check. The accumulator reports
``s_sfd`` = n counted in symbols since ``t_start``, freezes the buffer and
hands it to the lag array. Groups after the decision are ignored.

Restarts
--------

A cold accumulation starts well ahead of the expected preamble, so it can add
noise for many symbols. Without a restart the noise buries the first blink,
and a chance ``pre`` keeps the gain frozen. In cold mode, therefore, when
``RESTART_SYMBOLS`` finished symbols in a row have a class other than +1, the
next symbol is treated as symbol 0 again: its rows are written without a read,
and the metrics and class history are cleared. Symbol numbering for ``s_sfd``
and for steering still counts from ``t_start``. ``RESTART_SYMBOLS`` = 0 turns
restarts off. Tracked accumulations never restart.

Timeout
-------

At the first group whose time reaches ``t_end`` with no SFD decided, the
accumulator reports ``miss`` and releases the buffer at once.


Lag array
=========

The code is the 802.15.4z length-127 ternary preamble code with index 9
(IEEE 802.15.4, HRP UWB PHY, table of length-127 preamble codes), C[0..126] in
{-1, 0, +1}, held as a constant in ``code_rotator``. Let B[p] be the complex
tap at row p div 4, lane p mod 4. The correlation at lag l (0 to 507) is::

   corr[l] = sum over k = 0..126 of C[k] * B[(4k + l) mod 508]

In a pass with base L, accumulator j computes lag l = L + j. It takes lane
l mod 4 of each row r with the code element C[(r - l div 4) mod 127]. Grouping
the accumulators by lane (group g holds every j with j mod 4 = g) cuts the
fanout of each bit of the 128-bit read bus to ``LAG_COUNT``/4. Passes of 127
rows, one row a cycle, follow each other without bubbles.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - search
     - lags
     - passes
   * - tracked
     - W to W+63 (mod 508), W a multiple of 4
     - ceil(64 / ``LAG_COUNT``), results past W+63 ignored
   * - cold
     - 0 to 507
     - ceil(508 / ``LAG_COUNT``), lags from 508 on ignored

Each lag accumulator holds 22-bit signed I and Q, which is exact because
only 64 of the code's chips are nonzero. At the end of a pass the sums move to
a shadow register while the next pass starts, and the shadow shifts them out
one a cycle, in increasing lag order. Each result carries its magnitude
m = max(\|I\|, \|Q\|) + (min(\|I\|, \|Q\|) >> 1) in 23 bits and its
value as a 32-bit tap in CIR format, {I >>> 6, Q >>> 6}. The shift never
needs saturation, because \|I\| and \|Q\| stay below 2^21. A tracked
search writes its 64 results to a 64-entry store in ``first_path``. A cold
search keeps only the running peak (largest m, the smallest lag on ties) and
the running sum of m over the 508 lags.

The tracker pulses ``search_start`` one cycle after the SFD decision.
``acc_release`` pulses when the final row's data has been taken, and the
buffer is free from the next cycle. Nothing after the lag array needs the
buffer.

``tracked_release_cycles`` and ``cold_search_cycles`` are the cycles from the
cycle of the SFD decision to the cycle of ``acc_release``, the worst over
tracked blinks and over cold searches, and are readable in ``STATS0``. Their
values for each ``LAG_COUNT`` are listed under `Size and LAG_COUNT`_.


First path
==========

For a tracked search, the store holds m[0..63] and v[0..63] for lags W+i. Let p
be the index of the largest m (the smallest index on ties) and N the noise
floor, (m[0] + ... + m[15]) >> 4. The blink is detected when m[p] >=
(N * DET_MULT) >> 2 and m[p] > 0.

The first-path threshold is Th = max((N * FP_MULT) >> 2, m[p] >>
FP_PEAK_SHIFT). The first path f is the smallest index in [max(p - 24, 16), p]
with m[f] >= Th, so p itself always qualifies, and f = p when p is below 16.
The sub-sample estimate uses a = m[f-1], b = m[f] and c = m[f+1], with a = b
when f is 0 and c = b when f is 63::

   frac = trunc(((c - a) * 128) / (a + b + c))     clamped to -127 .. 127

in 1/256 sample, and 0 when a + b + c is 0. The CIR window starts at
cs = clamp(f - 8, 0, 32). Its taps are the stored taps of i = cs to cs+31,
and the first path sits at ``fp_index`` = f - cs (0 to 31). The tracker reads
the taps in order, each one cycle after its index.

The store holds 64 results of 55 bits (a 32-bit tap and a 23-bit magnitude)
in flip-flops, about 3,500 of them, because the chip's nine macros are all
in use.

A cold search is detected when peak_m * 512 >= sum_m * COLD_MULT, and gives
the peak lag l.


Tracker
=======

Anchor states
-------------

Each anchor has eight context words in CTX (layout in the interface,
Contexts) and one of three states.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - state
     - search and guard
     - meaning
   * - cold (0)
     - cold, ceil(window / 508) symbols
     - arrival unknown within the window, no clock offset
   * - acquiring (1)
     - cold, ceil(window / 508) symbols
     - one arrival seen, clock offset not yet known
   * - tracked (2)
     - tracked, 2 symbols (1,016 samples)
     - arrival and clock offset known, reports and CIR written

An anchor turns tracked only after a second arrival has given its clock offset
(the interval error ``e_filt``), because the 64-lag window covers only +-32
samples and a prediction without the offset can miss it. The first report of a
newly seeded anchor therefore comes from its third detected blink.

Scheduling
----------

The tracker schedules blinks only while ``CONTROL.rx_enable`` is set and the
receive path is not held. When idle it reads words 0, 2 and 3 of all 32
anchors and picks the enabled anchor with the smallest start time, the lowest
anchor number on ties::

   guard   = ceil(window / 508) * 508             cold and acquiring
   guard   = 1016                                 tracked
   shift   = 127 * (blink_count mod 4)            cold, and 0 otherwise
   lead    = (PREAMBLE_SYMBOLS + 8) * 508 + guard
   t_start = (T_exp_int - lead + shift) & ~3      (40 bits, mod 2^40)
   t_end   = T_exp_int + guard + 8 * 508

T_exp_int is the integer part of T_exp. The scan uses three of every four
context cycles and leaves the fourth to the host, so that a host access is
served while it runs. The tracker then loads all eight words of the picked
anchor and computes its start again. When a host write between the scan and
the load has disabled the anchor or moved its start (words 2 and 3, the
window, state or ``blink_count`` in word 0, or ``PREAMBLE_SYMBOLS``), the
blink is not armed. The tracker scans again, which delays the next arm by
about 190 cycles.

The guard is rounded up to whole symbols, so that the lead is a whole number
of symbols in every state and the symbols of an acquiring or tracked blink
line up with the accumulator's. A cold anchor's arrival is known only to
within its window, and when a blink's symbols start near the middle of the
accumulator's symbols the SFD is missed. The quarter-symbol shift moves
each cold try on by 127 samples, so one of four tries in a row starts within
64 samples of alignment. An acquiring anchor's arrival is already known to a
sample, so it takes no shift.

Before arming, the tracker compares ``t_start`` with the current sample time
(10 times ``now_cycle``). A blink whose start is already behind is not armed
late. It counts as a miss, and the anchor's update runs at once. Otherwise the
tracker arms the derotator and the accumulator. The comparison comes about 20
cycles ahead of the arm, so a start can still pass in between. Such a blink
ends as a miss at its first group (see Accumulation), a few cycles after the
arm, and is counted and updated like a late one. A blink is therefore either
missed or accumulated from the group at ``t_start``. A tracked blink's window
base is::

   l_pred = (T_exp_int - t_start) mod 508
   W      = ((l_pred & ~3) - 32) mod 508

Because a tracked lead is a whole number of symbols, l_pred is T_exp_int mod 4
and W is 476, so the window covers lags 476 to 507 and 0 to 31, and the
predicted peak is at index 32 + l_pred.

Arrival time
------------

A cold or acquiring search gives::

   T_int = t_start + 508 * s_sfd + l - (l >= 254 ? 508 : 0),   frac = 0

A tracked search gives::

   T_int = t_start + 508 * s_sfd + f - 32

with the first-path index f and ``frac`` from ``first_path``. The arrival is
T = T_int * 256 + frac, a signed add in Q40.8. Because the window starts 32
lags ahead of the predicted peak, index f lies f - 32 samples from the start
of the symbol in which the SFD was decided. When the SFD comes where it was
predicted, s_sfd is PREAMBLE_SYMBOLS + 10 and T_int equals
T_exp_int - 32 - (l_pred & 3) + f.

A tracked blink can come a whole symbol early or late, for example when the
anchor skips or repeats a slot. The code phase is then the same, so the peak
still falls in the window, but the SFD is decided one symbol earlier or later.
The arrival follows the detected SFD, so with PREAMBLE_SYMBOLS = 32 an SFD
decided in symbol 41 instead of 42 gives an arrival 508 samples earlier than
the prediction, and the report carries that time. The update then takes an
interval error of about 508 samples. ``e_filt`` moves by a quarter of it and
``d`` saturates, so the anchor's next prediction is about 135 samples off and
that blink is usually missed. The anchor comes back through the usual misses,
the lost report and a cold search.

Updates
-------

Updates use Q.8 arithmetic in 48 bits, and ``e_filt`` keeps its low 32 bits
when stored. P stands for period * 256.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - state
     - result
     - update
   * - cold
     - detected
     - T_last = T, T_exp = T + P, state = acquiring, window = ACQ_WINDOW
   * - acquiring
     - detected
     - e = T - T_last - P, e_filt = e, d = 0, T_last = T,
       T_exp = T + P + e_filt, state = tracked, miss = 0
   * - tracked
     - detected
     - e = T - T_last - P, err = e - e_filt,
       d = sat8(d + (((err >>> 4) - d) >>> 2)), e_filt = e_filt + (err >>> 2),
       T_last = T, T_exp = T + P + e_filt + (d << 4), miss = 0, report,
       CIR window, cir_valid = 1
   * - tracked
     - missed
     - miss = miss + 1, T_last = T_exp, then T_exp = T_exp + P + e_filt +
       (d << 4). At the third miss: state = cold, window = COLD_WINDOW,
       cir_valid = 0, report of kind lost
   * - acquiring
     - missed
     - T_last = T_last + P, T_exp = T_exp + P
   * - cold
     - missed
     - T_exp = T_exp + P, window unchanged

A blink is missed when the accumulator times out, when the search finds no
detection, when it would start late, and when a soft reset or a stream event
aborts it (see `Events that reach every anchor`_). A missed blink stands in
for an arrival at its prediction, so that the next detection measures the
error of one period, not two. In the acquiring state T_last + P is that
prediction.

Every finished blink adds one to ``blink_count``, which wraps. A detected
blink stores the derotator's frequency at the SFD decision in word 7. A lost
report carries T_exp after the third miss's update, which is the prediction
for the anchor's next blink, and ``miss_count`` stays at 3 until the anchor is
tracked again.

The update reloads all eight context words once the search is over and writes
them back as one sequence, so it keeps the host's enable bit, period and
window as they stand when it runs. The anchor's state is the one loaded when
the blink was armed (see the interface, Where requests meet).

The CIR window of anchor a goes to CIR macro a >> 4, rows (a & 15) * 16 + j
for j = 0 to 15, with tap 2j in bits [31:0] and tap 2j+1 in bits [63:32].

Events that reach every anchor
------------------------------

A ``stream_break``, an ``fe_lost`` or a FIFO overflow means that sample times
can no longer be trusted. Every acquiring or tracked anchor goes to cold with
window = COLD_WINDOW and miss = 0, keeping its enable bit, ``blink_count`` and
``cir_valid``. The blink in flight is handled by when the event comes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event comes
     - blink in flight
   * - after one blink's update and before the next blink's first sample
       (the scan, the arm calculation, and an armed blink waiting for
       ``t_start``)
     - the next blink is disarmed and its context is left alone, no miss is
       counted, and the scan starts again after the anchors have gone cold
   * - from the first sample to the SFD decision
     - aborted, and updated as a miss before the anchors go cold
   * - after the SFD decision
     - finishes, and its update and report come first

The first sample is the one at ``t_start``. The tracker tells the two cases
apart by whether the accumulator has taken its first group, so the boundary
lies a few cycles of gearbox latency after ``t_start`` reaches the pins. A
first group that comes already past ``t_start`` (see Scheduling) counts as
taken, so an event in the few cycles before that miss is decided aborts the
blink as well.

A soft reset returns the sequencer to idle. A blink that has taken its first
sample, or is searching or writing its CIR window, is aborted and updated as
a miss, with its ``cir_valid`` cleared. T_exp therefore moves on, a tracked
anchor's miss count rises and a third miss gives a lost report, and the
anchor's next blink is scheduled as usual. An update already past its CIR
write finishes. A soft reset during the scan, the arm calculation or while
the armed blink waits for ``t_start`` only stops them, and no miss is
counted. After the release the tracker scans again, and if the blink's
``t_start`` has passed by then it is a late miss (see Scheduling), which
keeps ``cir_valid``.

Whether a soft reset after an SFD decision aborts that blink depends on where
its search is, which the reference model does not time. The model aborts the
blink anywhere up to the latest update of the slowest chip, so the testbench
keeps soft resets 1,000 cycles (at 8.013 ns) away from every decision and from
the span between an update and the next arm. A stream event has no such span,
because it never aborts a blink after the SFD decision.

A BIST run drops the blink in flight without an update, because March C-
clears every context anyway.

Update time and host load
-------------------------

After a tracked SFD decision the tracker runs a fixed sequence, and only the
first path's alignment turn depends on the data. With ``LAG_COUNT`` at 4:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - cycles
     - from the decision
   * - lag passes, ceil(64 / ``LAG_COUNT``) * 127 rows, to ``acc_release``
     - 2,035
     - 2,035
   * - last lag results through the magnitude pipeline
     - 10
     - 2,045
   * - first path: two products (9 each), search turn (64), alignment
       (18 to 64)
     - 100 to 146
     - 2,145 to 2,191
   * - CIR write (34), arrival (16), reload (11), update (36), write-back
       and report (8)
     - 105
     - 2,250 to 2,296
   * - scan (132), load (11), arm calculation (24), modulo (10), arm
     - 191
     - 2,441 to 2,487

The worst case from a tracked decision to its report write is 2,296 cycles
(16.4 us), and to the next arm 2,487 cycles (17.8 us). A cold or acquiring
blink has no CIR write and a shorter update, but its 127 passes of the lag
array set its time.

Host load does not stretch this. The tracker's requests to CTX and CIR
always go first, and a host access takes only a cycle that the tracker
leaves free, so no step above ever waits for the host. The host cannot ask
often either. At the fastest SCK of 8.75 MHz a bit lasts 16 core cycles, so a
burst of ``CIR_DATA`` or ``CTX_DATA`` reads asks for one word every 512
cycles, and a maximal burst lands at most five requests in one update. In
the testbench's ``update_load`` case in r11's sign-off, with read bursts at
the fastest SCK through every update, each report raised ``spi_irq`` 2,285
to 2,288 cycles after the ``fe_clk`` edge that captured the last SFD sample.
That count starts a few cycles before the decision, and it stays within the
2,296 of the table.

The tracker arms the next blink only after the previous update and its scan.
If that blink's ``t_start`` has already passed when it is armed, it is a late
miss as described under Scheduling. So the host should plan a tracked blink's
``t_start`` at least 2,487 cycles after the previous blink's SFD decision
(about 8,870 samples at 140 MHz). The reference model plans with the slowest
chip, 2,600 cycles at 8.013 ns and 200 cycles to arm.


Report queue
============

``report_queue`` is a FIFO of 256 reports of 64 bits, the low halves in RPQ0
and the high halves in RPQ1. The tracker writes it and the host pops it
through the ``REPORT`` register. A report that finds the queue full is
dropped, ``STATUS.queue_overflow`` is set and the drop counter in
``QUEUE_COUNT`` counts it. On BIST exit the queue is emptied.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 32 20 26

   * - instances
     - macro, size (um)
     - wrapper
     - contents
   * - ``acc_ram0`` to ``acc_ram3``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 x 136.97
     - ``sram_2p_256x32``
     - symbol buffer, lane k in ``acc_ramk``
   * - ``rpq_ram0``, ``rpq_ram1``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 x 136.97
     - ``sram_2p_256x32``
     - report queue, low and high halves
   * - ``cir_ram0``, ``cir_ram1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``, 784.48 x 118.78
     - ``sram_1p_256x64``
     - CIR windows, anchors 0 to 15 and 16 to 31
   * - ``ctx_ram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 x 118.78
     - ``sram_1p_256x32``
     - anchor contexts

Together the macros take 813,449 um2. The accumulator macros sit in
``tdoa_core``, the CIR and context macros in ``tracker`` and the queue macros
in ``report_queue``. Each wrapper ties ``*_DLY`` high and the bit masks to
all ones, brings out the BIST port and registers ``DOUT`` at the macro's edge,
so a read issued in cycle t gives its data in cycle t+2. That register
(``sram_read_register``) is clocked only in the cycle after a read reaches
the macro's pins, functional or BIST (see `Power`_). On a two-port macro,
port A reads and port B writes. Each wrapper also holds the BIST register
stage of its macro (``sram_bist_stage``, see `Memory BIST`_), which takes
``rst_n`` and switches off the wrapper's assertion on the BIST entry while the
core is in reset.


Test
====

Scan
----

Every flip-flop is on a scan chain, and clock gates are ``sg13g2_slgcp_1``
behind the ``clock_gate`` wrapper with ``scan_en`` on SCE, so their clocks are
controllable. Our own script inserts scan on the placed database. The RTL
holds only the ``test_mode`` bypass in each reset synchronizer, ``scan_en`` on
every clock gate and the output enables forced on in ``test_mode``.

There are eight chains on functional pins (the interface, Test access),
balanced within one flip-flop and ordered from placement. The first synthesis
(run synth1_lag8) has 10,085 flip-flops at ``LAG_COUNT`` 8. Each lag
accumulator holds 88 of them with its shadow, so the chip as built at 4 has
about 9,700, and the chains hold about 1,220 each.

Falling-edge flip-flops sit at the head of their chain, ahead of every
rising-edge one. A falling-edge flip-flop that follows a rising-edge one in a
chain takes that flip-flop's new value in the first shift cycle, so the value
the rising-edge flip-flop captured is lost. The one exception is the
``jtag_tdo`` register, which ends chain 7 as a retiming stage. The scan-out
multiplexer sits ahead of it and selects on ``test_mode``, so in capture it
takes a copy of the chain's last bit half a cycle later, and it adds no shift
cycle. It is not counted in the chain's length. Chain 7 ends with a ``tck``
segment, so that the copy is a timed half-cycle path in every mode.

A lockup latch is placed at each change of clock domain. Ahead of a
rising-edge segment it is ``sg13g2_dllrq_1`` (transparent while the source
clock is low, reset tied off), and ahead of a falling-edge segment it is
``sg13g2_dlhq_1`` (transparent while it is high). The latch then never opens
on the edge at which the next flip-flop captures. No chain ends on a
synchronizer's first stage.

Memory BIST
-----------

``mbist`` runs March C- on all nine macros in parallel at 140 MHz through the
BIST port of port A::

   up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

with all-zero and all-one words as the backgrounds. That is ten operations
per word, 2,560 cycles for the 256 words. On a two-port macro, port B's
``BIST_EN`` is high as well and ``B_BIST_MEN`` is low. For each macro
``mbist`` records pass, fail and the first failing address, the address of
the first read miscompare.

The sequencer's data bit alone would drive the ``BIST_DIN`` pins of all nine
macros, 352 in all, across the core. Every wrapper therefore registers the
BIST signals once more beside its macro. The stage holds ``BIST_EN``,
``BIST_MEN``, ``BIST_WEN``, ``BIST_REN``, the eight address bits and a single
data bit, which it spreads over the word, because March C- writes only
all-zero and all-one words. That is 13 flip-flops per macro and 117 in all.
The stage sits only on the BIST pins, so the functional path into the macro
is unchanged. A read then moves through the pipeline as follows:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - the read issued by ``mbist`` in cycle t
   * - t
     - in the sequencer's ``bist_*`` registers
   * - t+1
     - in the wrapper's stage, on the macro's BIST pins
   * - t+3
     - in the wrapper's ``DOUT`` register, compared in ``mbist``
   * - t+4
     - in the miscompare register
   * - t+5
     - in the result register, with its address if it is the first failure

The result register (pass, fail and first failing address of each macro) is
in ``clk`` and the TAP only samples it, so the pass bit is registered too. It
is set together with done from the fail bit, and cleared with the other
fields when the next start arrives.

A start from the TAP is one toggle event, which ``mbist`` acknowledges with a
toggle back when the run is over. BIST never takes a macro in mid-access:

#. Raise ``bist_hold``. It holds the receive path as a soft reset does and
   flushes the FIFO, sends the tracker's sequencer to a hold state that
   drops the blink in flight without an update, withdraws the host's
   memory requests and stops the host's context writes.
#. Keep the hold for at least five cycles, so that it reaches every memory
   enable, then wait until the tracker and the host side have no access in
   flight.
#. Spend one cycle with every ``*_MEN`` and ``*_BIST_MEN`` low, raise
   ``*_BIST_EN``, and keep every enable low for one more cycle, as the SRAM
   macros' datasheet requires around a ``*_BIST_EN`` edge.
#. Run the March for 2,560 cycles.
#. Keep ``*_BIST_MEN`` low for five cycles while the last reads reach the
   comparators, then lower ``*_BIST_EN``. The sequencer drains for six
   cycles, because the macros see every BIST signal one cycle late.
#. One cycle later, with the hold still up, pulse the clear. It empties the
   report queue and drops any stream event the tracker still holds. March C-
   leaves every array at zero, so every context reads zero and every anchor
   is disabled.
#. Release ``bist_hold``, set done and return the acknowledge.

A run takes about 2,580 ``clk`` cycles (18.4 us), plus the few cycles that
the last memory access in flight needs. An assertion in each memory wrapper
checks the quiet cycle before the ``*_BIST_EN`` edge.

A core reset in the middle of a run clears the sequencer and the stages'
enables at once, but ``*_BIST_EN`` is the sequencer's bit ORed with a copy
one cycle late, and neither that copy nor the stage's ``BIST_EN`` register
has a reset. ``*_BIST_EN`` therefore falls at the macro two ``clk`` cycles
after the enables, as the datasheet asks, for as long as ``clk`` runs.

The host configuration registers sit behind a clock gate that opens on a
host write and also while the core is in reset, so they take their reset
values at a clock edge as well as from the asynchronous reset.


Resets
======

``rst_n`` is asserted asynchronously everywhere and released through a
``reset_sync`` (two flip-flops) in ``clk`` (``core_rst_n``) and in ``fe_clk``
(``fe_rst_n``). A third ``reset_sync`` in ``tck`` gives ``tck_core_rst_n``,
which only clears the MBIST control register and shows "core in reset" in the
MBIST status, so the TAP takes no BIST start while the core is held.
``jtag_trst_n`` resets the ``tck`` domain alone through its own ``reset_sync``.
In ``test_mode`` each ``reset_sync`` passes its input straight through, so
``rst_n`` drives every asynchronous reset directly.

The soft reset is ``CONTROL.soft_reset``, a level that the host sets and
clears. It holds the receive path (gearbox, derotator, accumulator, lag array
and first path) in reset and flushes the FIFO (see `Front end and time
base`_). The tracker aborts the blink in flight as a miss (see `Events that
reach every anchor`_) and schedules nothing until the soft reset is cleared.
Registers, contexts, the report queue and the time base keep their state. A
tracked anchor stays tracked across a soft reset, because sample times stay
exact.

``rst_n`` resets no macro's contents. After ``rst_n`` the contexts hold no
defined value, so the host must write word 0 of every anchor, with the enable
bit clear for the anchors it does not use, before it sets
``CONTROL.rx_enable``. For an anchor it uses, it writes words 1 to 3 and 7
before word 0, so that the tracker never sees the anchor enabled with a stale
prediction. What each reset does at the ports, and its minimum length, is
given in the interface, Resets.


Clocking
========

``clk`` comes from its pad and reaches the nine macros and every flip-flop
outside the ``fe_clk`` and ``tck`` groups below. The macros' clock pins hang
on an early branch, about 0.4 ns ahead of the registers, which the read path
needs and which also eases hold on the macro inputs.

``fe_clk`` feeds the 40 DDR registers on a short branch of their own, apart
from the word register, the time base, the FIFO write side and the output
registers. The data to the falling-edge registers passes delay cells for hold
(about 0.6 to 0.8 ns at the slow corner), which their setup can afford.

The ``jtag_tdo`` register and its enable register are placed against the
``jtag_tdo`` pad and clocked from the ``jtag_tck`` pad through one inverter,
with no tree. The rest of ``tck`` is a small tree in the east.

Every crossing is a two-stage synchronizer behind the ``sync_bit`` or
``reset_sync`` wrapper, or a Gray count or pointer through such stages, or
held data qualified by a synchronized toggle:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - crossing
     - direction
     - method
   * - FIFO pointers
     - both ways
     - Gray, two stages
   * - time base
     - ``fe_clk`` to ``clk``
     - Gray, two stages
   * - ``fifo_overflow``
     - ``fe_clk`` to ``clk``
     - toggle
   * - FIFO flush (soft reset or BIST hold)
     - ``clk`` to ``fe_clk``
     - registered, then ``sync_bit``
   * - gain and receive enable
     - ``clk`` to ``fe_clk``
     - held data with a toggle
   * - SPI inputs
     - pins to ``clk``
     - ``sync_bit`` on ``spi_sck``, ``spi_cs_n`` and ``spi_mosi``
   * - BIST start and acknowledge
     - ``tck`` to ``clk`` and back
     - toggles
   * - MBIST busy and done
     - ``clk`` to ``tck``
     - ``sync_bit``
   * - MBIST per-macro results
     - ``clk`` to ``tck``
     - held data, stable from done until the next start, and read only once
       the synchronized done is seen
   * - core reset
     - pin to ``tck``
     - ``reset_sync``


Power
=====

A tag spends most of its working time receiving tracked blinks, so the figure
we reduce is the core power, cells and macros, in the tracked-blink window of
the workload run (from ``peak_start_ns`` to ``peak_end_ns``, about 110,700
cycles of back-to-back tracked blinks) at the typical corner (1.20 V, 25 C).
``make power`` gives it at the typical and the fast corner with the same
activity and script for every release, together with a breakdown by class,
by unit and by macro. The drop limit is still judged on the larger peak case
at the fast corner (see `Power grid`_).

Where the power goes
--------------------

The run record "Power breakdown of 1.0" has the full tables. On release 1.0,
rebuilt as r13 and routed, the window draws 100.2 mW at the typical corner in
cells and macros, with the macros' power from their counted accesses
(126.0 mW at the fast corner):

.. list-table::
   :header-rows: 1

   * - class
     - typical (mW)
     - share
   * - clock tree buffers, all ``sg13g2_buf_16``, and their dummy loads
     - 38.1
     - 38%
   * - clock pins of flip-flops and latches
     - 28.4
     - 28%
   * - rest of the flip-flops
     - 5.6
     - 6%
   * - combinational logic
     - 4.5
     - 4%
   * - macros
     - 23.5
     - 23%
   * - clock gates, clock pad nets, leakage
     - 0.1
     - 0%

The clock network takes 66%. About 5,200 of the 9,100 flip-flops on ``clk``
are clocked in every cycle, although most of them hold their value for
thousands of cycles: the tracker's 1,399 flip-flops draw 16.0 mW of clock
power and load a few cycles per blink, and 1,171 flip-flops in other units
have an enable that is asserted in fewer than 1% of the cycles. A clocked
flip-flop costs about 12 uW at 140 MHz, 5 uW in its clock pin and 7 uW in its
share of the tree. The four accumulator macros take 5.86 mW each, and 12,084
of their 88,420 reads per macro in the window are issued for rows that meet
a zero code element and are not needed.

Measures
--------

The target is at least 20% less core power in the window at the typical
corner than 1.0, by the same script. The savings below are estimated from the
breakdown. Only the leaf buffers below a gate stop with it, while the trunks
and the dummy loads keep running, so a gated flip-flop saves its clock pin
(about 5 uW) and its share of the leaf buffers (about 4.6 uW on 1.0's tree and
about 2.1 uW with the smaller leaf buffers of P1). The figures of P2 to P5
are given after P1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 15 10 35

   * - 
     - measure
     - unit
     - saving (mW)
     - cost
   * - P1
     - Clock tree of smaller buffers: ``sg13g2_buf_4`` at the leaves, larger
       cells only on the trunks, where the wire needs them.
     - tree
     - 16.6
     - no cells; insertion delay and skew to be held (clock-pin slew 150 ps
       at the typical corner)
   * - P2
     - Clock gates on the tracker's registers, by the states that load them:
       the ALU operands, the context, arrival, time and filter registers, the
       scan and candidate registers, the statistics and the memory data
       registers.
     - ``tracker``
     - 8
     - about 12 gates; the hold multiplexers go, so the area falls
   * - P3
     - Clock gates on banks whose enable is asserted in fewer than 1% of the
       cycles: first-path peak, sums, products, thresholds and division; the
       report queue's data and pointers; the host registers' write and fetch
       words; the BIST controller; the derotator's blink registers; the
       carrier divider; the search parameters.
     - ``first_path``, ``report_queue``, ``host_regs``, ``mbist``,
       ``derotator``, ``coh_accumulator``, ``lag_array``
     - 8
     - about 25 gates; area falls as for P2
   * - P4
     - Clock gate on the lag array's magnitude pipeline, open while results
       shift out and while the last two are still in the pipeline
       (``emitting``, ``m1_valid`` or ``m2_valid``).
     - ``lag_array``
     - 1.8
     - one gate; the valid flags stay on the free clock
   * - P5
     - Clock gate on each SRAM wrapper's output register, open in the cycle
       after a read reaches the macro's pins, functional or BIST: the enable
       is one flip-flop on the macro's read enable, which BIST reaches
       through its register stage.
     - SRAM wrappers
     - 1.8
     - nine gates and nine flip-flops; each wrapper takes ``scan_en``
   * - P6
     - Accumulator reads in a search only for rows that meet a nonzero code
       element in at least one quad. A zero element adds nothing whatever the
       tap, so the results do not change.
     - ``code_rotator``, ``lag_array``
     - 1.6
     - a lookup of the code table on the row's index, one flip-flop; no gate

Together about 38 mW, so the target holds without P2. Three further measures
were judged and left for a later release, because the target is met without
them and each gates a pipeline that also carries flags between its valid
cycles: the coherent accumulator's and the derotator's stages by their valid
flags (about 2.5 mW after P1), the FIFO's entries on ``fe_clk`` by their
write (about 0.8 mW) and the gearbox's word registers (about 0.6 mW).

OpenSTA takes a macro's read energy with the probability of ``MEN & REN &
!WEN``, which it forms as the product of the pins' duties, although ``MEN``
and ``REN`` are one net. It therefore reads each accumulator macro about
1.7 mW low in the window, and would credit P6 with 2.4 mW. ``make power``
gives the macros' power from their counted accesses as well (the clock pin's
energy of each enable state in the Liberty, weighted by the reads, writes and
idle cycles as counted), and the target is judged on that figure. The drop
analysis still takes OpenSTA's figure for the macros, which reads the BIST
window about 8 mW low at the typical corner. With 1.0's drop at 0.79% of the
supply at 1.25 times the peak against 2%, that cannot break the limit, but
it is an open item of the drop analysis.

Clock gates
-----------

Every gate is a ``clock_gate`` instance, so an ``sg13g2_slgcp_1`` with
``scan_en`` on SCE, and its registers stay on the scan chains. In shift every
gate is open. In capture each gate follows its functional enable, which the
chains load like any other register. These rules hold for every gate:

- The enable comes from registers of the gate's own clock and from the
  unit's inputs in that clock, never from another clock.
- A register behind a gate keeps its asynchronous reset, and a synchronous
  clear (``clear``, soft reset, ``search_start``, ``arm``, BIST hold) that
  loads it is part of its enable.
- A register without a reset is never read before its first load behind the
  gate.
- The gate is a clock-tree sink of its own clock, and the tree builder makes a
  subtree below it, so the buffers below a gate are gated too. The placer puts
  each gate near its registers, because its output net counts in placement.
- A gate's clock arrives 0.8 to 1.7 ns ahead of its registers' on 1.0's tree,
  and its enable loses that time and the gate's setup of about 0.5 ns. At the
  slow corner that leaves about 3.9 ns after the launching register's
  clock-to-output, so an enable is a decode of a few register bits, and a
  data compare (such as a new peak against the old) stays in the register's
  data path, not in its gate's enable. The enables are timed at the gate's
  ``GATE`` pin like any register input.

The flip-flop count moves a little: P5 adds a read flag in each wrapper
(synthesis merges the equal ones), P6 one flag, and the derotator drops a
24-bit register that only held a steering value's triple. The trial build
r14 has 9,751 flip-flops against 1.0's 9,769, so the eight chains are
written again from the new database. Every result of the testbench, the
gate-level simulations, coverage and mutants must stay as on 1.0 or better.

On the trial build r14 after the tree, the window draws 54.2 mW at the
typical corner against 99.0 mW for 1.0 on the same kind of database, both
with counted macro accesses (run records "Power breakdown of 1.0" and
"Trial run r14 of release 1.1"). The clock network falls from 66.0 to
23.3 mW. r14's tree left the gated branches out of balance with the free
tree (1,627 hold buffers after the tree against 480 on 1.0). The tree's hook
now pads each gate's clock input with a short chain of buffers beside the
gate, which brings 54 of 55 gated branches within 0.1 ns of the free
registers' mean at the slow corner on r14's placement (792 hold buffers).

Floorplan
=========

The die is square. The core is sized from the synthesized cell area A and the
macro area at 52% utilization, counting cells and macros over the core::

   side = sqrt((A + macro area) / 0.52)

The macro sizes are listed under `Memories`_. Our first estimate
was a 1,600 um core, which stands for about 518,000 um2 of cells (about 17 um2
for each of 31,000 instances). The first synthesis, at ``LAG_COUNT`` 8 (run
synth1_lag8), gave 39,279 logic cells of 751,445 um2 (about 19 um2 each),
which makes a 1,735 um core and a 2,467 um die. The chip is built at
``LAG_COUNT`` 4 (see `Size and LAG_COUNT`_), and the outline is fixed from its
synthesis and never grows after that.

From the core's edge outwards each side adds 45 um for the core supply ring,
the 180 um pad, the 70 um bond pad and the 70 um seal-ring offset, so the die
is the core plus 730 um, 2,330 um for our first estimate. A side's pad row
then has 1,690 um between the 180 um corner cells, and the 17 pads of the
longest side take 1,360 um of it.

.. code-block:: text

                 north: clk rst_n spi_*
   +-------------------------------------------------+
   | CIR1 (pins S)           RPQ1 (pins S)           |
   | CIR0 (pins S)           RPQ0 (pins S)   SPI     |
   | CTX  tracker  first_path  host_regs  MBIST  TAP | east: jtag_* test_mode scan_en
   | ACC2 (pins S)     |gap|  ACC3 (pins S)          |
   |======= RMW adders, lag array by lane ===========|
   | ACC0 (pins N)     |gap|  ACC1 (pins N)          |
   | fe_capture FIFO gain derotator                  |
   +-------------------------------------------------+
   west: fe_clk fe_data[9:0]    south: fe_data[19:10]

Every macro has its signal pins on one edge, on Metal2, and blocks Metal1 to
Metal4, so only Metal5 crosses it. The four accumulator macros face one
channel, so each lane's adders and lane group sit under their own macro's pins,
and the read-modify-write loop and the read bus stay inside the channel. The
front end sits in the south-west by its pads and feeds the channel from its
west end. Macros keep a 40 um halo, and the stacked pairs a routing channel
between them. Where a macro's pins face another macro across such a channel,
the channel is seven rows (26.46 um) wider than its two halos. Those nets run
along the channel from its one open end, so the band of rows in its middle
takes an antenna diode beside each input pin that faces it. Placement may use
the rest of the band, and the SRAM output registers and the west pads' output
registers stand there beside their pins. Every other SRAM input gets its diode on
the nearest free site beyond the halo, and every cell input that an SRAM
output drives gets one beside it. On the layout a diode protects a gate
only from the metal that joins the two, while the kit's deck credits a
diode anywhere on the net and the router's check missed such nets as well. An SRAM's own Metal2
already takes up to 41% of the limit of 200 on an input (``B_ADDR[7]`` of
the two-port macro, 81.5 by its LEF).

A CIR macro and an RPQ macro side by side need 784.48 + 702.83
+ 80 = 1,567 um with two halos between them, which sets the smallest core
that this arrangement fits.

Signals use Metal1 to Metal5. The floorplan, pad, macro placement, grid and
clock scripts are our own Tcl and find objects by query.


Outline at RTL freeze
---------------------

The RTL is frozen as of commit 0e91931. Its synthesis gives 36,562 logic cells
of 712,860 um2 beside 813,449 um2 of macros, which at 52% utilization makes
the outline below. It is fixed from now on, and after the freeze an RTL change
needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 2,448 um by 2,448 um, 5,992,704 um2
   * - core
     - 1,713.60 um by 1,716.12 um at (365.28, 366.66), 2,940,743 um2
   * - starting utilization
     - 51.9% (cells and macros over the core)

The floorplan script sets this outline directly. Runs r3 and r4 still sized
the core from each synthesis, so the closure batch's RTL grew it by 0.06% and
0.11% (2,942,391 and 2,944,038 um2), which sign-off's outline goal caught on
r3. With the outline fixed, the RTL of run r4 starts at 52.04%.


Power grid
==========

Metal1 rails follow the rows. Metal5 stripes run over the logic and across
every macro's Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to ``VDD``,
``VSS!`` to ``VSS``). TopMetal1 (vertical) and TopMetal2 (horizontal) form the
mesh and a core ring, which is joined to the six ``VDD`` and six ``VSS``
pads. Where a TopMetal2 line is wider than 5 um and runs beside another for
over 50 um, the two keep 5 um apart (the kit's TM2.bR), straps and ring
included.

The static drop limit is 2% per rail at 1.25 times the peak power. Static drop
scales with current, so this is 2% / 1.25 = 1.6% at the peak workload's
power, which is what sign-off checks, with the grid fed only at the pads. The
peak workload is the larger of back-to-back tracked blinks (the workload run)
and all-macro BIST.

All-macro BIST is the larger of the two. Sign-off judges the drop at the
power of the BIST window, from the first to the last status scan that shows
BIST busy, at the fast corner (1.32 V, -40 C), where the drop is the largest
share of the supply. Both supplies are fed only at the bond pads of their six
core supply pads. Our own script (``make power``) measures both peak cases on
the final netlist and holds each to 1.6%.


Timing budgets
==============

Every budget below is at the slow corner (1.08 V, 125 C) with 0.2 ns setup
uncertainty, 50 ps hold uncertainty and a 5% derate on cells and nets. Hold is
also closed at the fast corner. The port budgets themselves are listed in the
interface, Pins.

Macro read path
---------------

The macros give ``DOUT`` 5.15 to 5.40 ns after their clock. Of the 7.142 ns
cycle this leaves 7.142 - 0.2 - 5.40 * 1.05 = 1.27 ns for the wire and the
setup of the capturing register, and the macros' early clock branch adds about
0.4 ns. This is why every ``DOUT`` goes straight into a register at the
macro's edge, with no logic before it.

Front-end capture
-----------------

The radio's data is valid at the pins from 6.5 ns after one ``fe_clk`` edge
to 1.0 ns after the next, and each edge is budgeted on its own. Of the
10.016 ns half period, the chip has the remaining 3.5 ns for setup, pad delays
included::

   setup:  6.5 + data pad + delay cells + setup + 0.2  <=  10.016 + clock pad + branch
   hold:   clock pad + branch + hold + 0.05            <=  1.0 + data pad + delay cells

The pad's delay depends on the edge it is given. The radio's edges take 0.3
to 1.5 ns (the interface, Pins), and the input pad passes a slow falling edge
far more slowly than a fast rising one. Each check takes the worst pairing:

.. list-table:: Pad arcs at the radio's edge rate
   :header-rows: 1

   * - check
     - data pad
     - clock pad
   * - setup, slow corner
     - 1.73 to 1.89 ns (falling, 1.5 ns edge)
     - 0.98 ns (falling, 0.3 ns edge)
   * - hold, fast corner
     - 0.06 to 0.07 ns (rising, 0.3 ns edge)
     - 1.43 ns (falling, 1.5 ns edge)

The falling-edge registers see the clock through the pad's fall arc, while new
data can arrive through its fast rise arc, so their hold binds. Their clock
comes from a branch of its own at the ``fe_clk`` pad (one buffer level and a
leaf inverter, about 0.9 ns slow and 0.6 ns fast after the pad), and the data
through a chain of delay cells beside each register. For a chain of delay
``d_slow`` and ``d_fast``, the two checks above become::

   setup:  d_slow  <=  10.016 + clock pad + branch - 0.2 - setup - 6.5 - data pad
   hold:   d_fast  >=  clock pad + branch + 0.05 - hold - 1.0 - data pad

As an example, take ``fall_data[16]`` on an early trial layout, which no run
record keeps, so its figures show the method only. Its branch gives 1.85 ns
at the slow corner and 2.05 ns at the fast corner from the pin, its data pad
1.73 and 0.06 ns, with setup 0.33 ns and hold -0.10 ns. The chain may then take at
most 10.016 + 1.85 - 0.2 - 0.33 - 6.5 - 1.73 = 3.10 ns at the slow corner
and must take at least 2.05 + 0.05 - 0.10 - 1.0 - 0.06 = 0.94 ns at the
fast corner. A delay cell is about 2.7 times slower at the slow corner than
at the fast one for these edges (``sg13g2_dlygate4sd3_1`` 0.66 ns against
0.24 ns), so the best chain for this register, about 1.09 ns fast and
2.95 ns slow, leaves 0.15 ns on each side. Across the falling-edge registers
the branch and the pad wire move this window by about 0.3 ns, more than the
margin, so no single chain serves a whole class. Each register gets its own
chain, chosen by our clock script (post_cts.tcl) from its setup slack at the
slow corner and hold slack at the fast corner and then trimmed on the
measured slacks, one cell at a time (``dlygate4sd3``, ``dlygate4sd1`` or
``buf_1``), until the smaller margin cannot grow. Generic hold repair is kept
off these paths, because it adds cells until hold alone is met and
overshoots at the slow corner.

The rising-edge registers take the clock through the pad's rise arc and have
a wide window, about 0.85 ns on both sides with one to four cells. The
falling-edge registers are the narrow class: on run r3 after the tree, the
worst of them kept 0.08 ns of setup at the slow corner and 0.10 ns of hold at
the fast corner (run record "Closure run r3").

Radio outputs
-------------

``fe_gain`` and ``fe_rx_en`` leave 13.0 ns of the 20.032 ns cycle to the radio
and board, so the chip has 7.0 ns from the ``fe_clk`` pin to the output pins
into 10 pF. The output pad alone takes about 4.3 ns there (4.5 ns derated),
which leaves about 2.3 ns for the clock pad, the tree and clock-to-output.

SPI
---

The host samples asynchronously and never sees our clock, so the 3.0 ns budget
counts from the mean clock arrival at the registers. Out of ``clk`` the chip
has 7.142 - 3.0 - 0.2 = 3.94 ns, against about 0.49 ns clock-to-output and
3.17 ns for the pad into 3 pF (3.33 ns derated), which leaves about 0.12 ns.
The output registers are therefore placed against their pads. Inputs have the
same 3.94 ns for the pad and the wire to the first synchronizer stage.

JTAG
----

The tester takes 40% of TCK (20 ns) on each side. ``jtag_tdo`` changes on the
falling edge, 25 ns after the rising one, so the chip has 5.0 ns from the
``jtag_tck`` pin, and 4.8 ns after the 0.2 ns uncertainty. The clock pad's
fall arc (0.68 to 0.89 ns with a fast edge), one inverter, clock-to-output
(about 0.47 ns) and the ``sg13g2_IOPadTriOut16mA`` pad into 3 pF (about
3.15 ns) take about 4.6 ns, or 4.85 ns with the 5% derate. We use the 16 mA
pad because the pad Liberty shows it faster than the 30 mA one at 3 pF
(about 3.15 against 3.37 ns at the slow corner). This is the tightest path
in the chip. On r20, the routed layout of main, it misses by 1.187 ns (run
record "Run r20"; on r19, 1.191 ns; on r11, 1.166 ns, run record "Release run r11"),
because the clock pad's fall arc at the 1.5 ns TCK edge takes 1.78 ns there
and the output pad 3.44 ns into 3.25 pF. The run record
"jtag_tdo against its budget (three attempts)" shows on r2 that no pad cell,
clock path or enable path closes it.

``jtag_tms`` and ``jtag_tdi`` change on the falling edge too, at the tester or
at the TDO of the device ahead of ours in a chain (IEEE 1149.1), and the TAP
samples them on the next rising edge. With 20 ns outside the pins they have
25 - 20 - 0.2 = 4.8 ns from the pin, plus the ``tck`` tree's insertion delay
at the TAP registers (about 0.8 ns at the slow corner), for the input pad
(about 1.7 ns with a 1.5 ns falling edge), the TAP's next-state and shift
logic and the register's setup. Their input delay therefore counts from the
falling edge, and their hold check from the rising edge 25 ns earlier. On
the rebuilt layout of 1.0 with these constraints, the worse of the two,
``jtag_tdi``, keeps 1.92 ns of setup at the slow corner and 2.98 ns at the
fast one in func and bist, and hold keeps more than 25 ns. The delay cells
that 1.0's hold repair put on both inputs against the old constraint (1.37 ns
on ``jtag_tdi``) are not needed any more.

Tester budget
-------------

The requirements give no tester budget, so we state one for shift and
capture. The sign-off configuration adds it as port entries for those two
modes. ``test_mode`` and ``scan_en`` are held by case analysis in both.

In shift all three clocks run at 40 ns in phase from their own pads and are
timed together, with no clock groups. The tester changes every input between
4.0 and 8.0 ns after the rising clock edge at the pins and strobes every
output 8.0 ns before the next rising edge, so inputs have an input delay of
4.0 to 8.0 ns and outputs an output delay of 0.0 to 8.0 ns, both against
``clk``. The 4.0 ns minimum is longer than the core clock's insertion delay
(2.86 ns at the slow corner on the first clock tree, run cts1), so no input
changes inside a register's hold window and the scan inputs need no hold
delay. Shift hold is met at both corners in r11's sign-off. An input then
leaves 32 ns to the first scan cell, and an output launched on a rising edge
has 32 ns to its pin. ``jtag_tdo`` is launched on the falling edge and has 12 ns for its
4.85 ns path.

In capture the clocks run at their functional periods and are asynchronous
to each other, as in func. Every input keeps the same 4.0 to 8.0 ns, now
against its own functional clock: ``fe_data`` against ``fe_clk``,
``jtag_tms`` and ``jtag_tdi`` against ``tck`` and the SPI inputs against
``clk``. With ``test_mode`` high every output carries the last flip-flop of
its chain, so outputs keep 0.0 to 8.0 ns against that flip-flop's clock.
Chains 0 to 6 end in ``clk`` flip-flops, so ``fe_gain``, ``fe_rx_en``,
``spi_miso`` and ``spi_irq`` count from ``clk``, and ``jtag_tdo`` counts from
``tck``. The tester sets the inputs in the last shift cycle and holds them
through the capture pulses, and it strobes the outputs only after them, so a
port path has a whole 40 ns tester cycle. The constraints express this as a multicycle of 2
``fe_clk`` cycles (40.06 ns) or 6 ``clk`` cycles (42.85 ns) on port paths in
capture, with the reason written above each. This hold-and-strobe rule is part
of the test description handed over with the chain order.


Size and LAG_COUNT
==================

``LAG_COUNT`` is 4, 8, 12 or 16, set by ``KOLLAM_LAG_COUNT`` when it is
defined and 4 otherwise. We planned 8 and fixed the count from the first
synthesis, because it moves the size most. At 8 that synthesis (run
synth1_lag8) gave 39,279 logic cells before scan (counting neither synthesis
buffers nor ties) and 10,085 flip-flops, against a plan of about 31,000
instances. The lag array takes about 5,000 of those cells at 8 and about
3,000 at 4, so the chip is built at 4, which gives about 37,000 cells and is
the allowed count nearest the plan. The specification's bar is 62,000, twice the plan.

The flip-flop count is well above the plan's 6,000, mainly because of the
first-path store (64 results of 55 bits, about 3,500 flip-flops, see `First
path`_).

The throughput limits are 1,400 cycles for a tracked release and 8,200 for a
cold search at 8, and both scale inversely with the count. A tracked search
takes ceil(64 / ``LAG_COUNT``) passes of 127 cycles and a cold one
ceil(508 / ``LAG_COUNT``), and the RTL needs three cycles more, from the SFD
decision to the first read and from the final read to its data. The table
gives the cycles from the SFD decision to the release, as ``STATS0``
reports them, and what each limit leaves:

.. list-table::
   :header-rows: 1

   * - ``LAG_COUNT``
     - tracked passes
     - tracked cycles, limit
     - margin
     - cold passes
     - cold cycles, limit
     - margin
   * - 4
     - 16
     - 2,035 of 2,800
     - 765
     - 127
     - 16,132 of 16,400
     - 268
   * - 8
     - 8
     - 1,019 of 1,400
     - 381
     - 64
     - 8,131 of 8,200
     - 69
   * - 12
     - 6
     - 765 of 933
     - 168
     - 43
     - 5,464 of 5,466
     - 2
   * - 16
     - 4
     - 511 of 700
     - 189
     - 32
     - 4,067 of 4,100
     - 33

The limits at 12 are rounded down, because the figure scaled back to 8 must
not pass 1,400 or 8,200. The cold search binds at every count. Sign-off
scales the figures of the chip as built to 8: 2,035 * 4 / 8 = 1,018 of 1,400
for the tracked release and 16,132 * 4 / 8 = 8,066 of 8,200 for the cold
search, the figures of r11's sign-off. The testbench also runs the workload
in extra configurations at 8 and 16, which define ``KOLLAM_LAG_COUNT``.


Figures
=======

The workload run streams back-to-back tracked blinks from several anchors
after a cold start, with the radio at 49.92 MHz and the core at 140 MHz, and
prints four lines:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - line
     - meaning
   * - ``FIGURE lag_accumulators N``
     - ``CAPABILITY[4:0]``, read over SPI
   * - ``FIGURE tracked_release_cycles N``
     - the most cycles from an SFD decision to the release over tracked
       blinks (``STATS0[15:0]``)
   * - ``FIGURE cold_search_cycles N``
     - the same over cold searches (``STATS0[31:16]``)
   * - ``FIGURE samples_dropped N``
     - ``samples_dropped`` (``STATS1``)
   * - ``FIGURE peak_start_ns N``
     - start of the first back-to-back tracked blink's accumulation
   * - ``FIGURE peak_end_ns N``
     - the last one's SFD decision plus the worst tracked release

Sign-off scales the two cycle counts to 8 accumulators (N * lag_accumulators /
8), holds them to the limits at 8 (see `Size and LAG_COUNT`_) and holds
``samples_dropped`` to 0.

The window from ``peak_start_ns`` to ``peak_end_ns`` gives the sign-off
power. The bist run prints ``bist_start_ns`` and ``bist_end_ns``, the first
and last TAP status captures that show the all-macro March C- busy, which
bound the other peak case.

The capacity run streams the testbench's own generated blinks from five
tracked anchors (26 to 30) with the core at 124.8 MHz, so that samples arrive
at 4.0 a core cycle, until the report queue overflows by two reports. Its
expected reports, CIR windows and contexts come from the reference model,
which ``python3 model/gen_cases.py capacity`` runs on the same generated
samples, and the testbench compares its generator with the words given to the
model before it starts. The radio sends eight preamble symbols while
``PREAMBLE_SYMBOLS`` is set to 2, so that the accumulator sums four preamble
symbols and the blinks can follow each other 17,808 samples apart.
