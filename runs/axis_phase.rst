Blinks near the I or Q axis
===========================

The specification (Coherent accumulator, Symbol classes) used to say that a
blink whose samples lie on the I or Q axis gives about 3 dB less XI than one
on the diagonal, a factor of cos 45 degrees, and needs that much more signal
to class its symbols +1. We measured it on the reference model and on the
RTL, and neither half holds for the 2-bit samples of this radio.

Set-up
------

``python3 model/phase_sweep.py`` runs single tracked blinks through the
reference model: one path, no carrier offset, f exact in word 7, t_start on
the blink's symbol boundary, PREAMBLE_SYMBOLS 64 (40 in the 20 sigma rows),
SYM_SHIFT 3, 240 blinks a setting with seed 30. Each blink's carrier phase is
drawn within a degree (two at 20 sigma) of the named angle from the nearest
axis, on any of the four axes. The radio's quantizer threshold is given in
noise sigmas, and "chips" is the chip amplitude in noise sigmas. The sweep
took 73 s on 14 processes.

``python3 model/phase_sweep.py --cases build/phase_cases`` writes ten
testbench cases of 20 tracked blinks each, within a degree of an axis, through
the case generator, whose tracked seeds lie a few samples off the arrival.
We ran them from the checkout's top with the bench binary that sign-off's
bench item had built for run r16 (RTL and testbench as on main), with
``+test=case +case=../../build/phase_cases/NAME +period_ns=7.142``.
Every case ended in ``BENCH PASS``: each expected report (one per detected
blink, with its arrival), the final contexts and STATS2 matched, so the RTL
gives the model's outcome on all 200 blinks, 9 of them missed. With one
expected report changed in ``t1s4g0a`` the bench failed as it should
(``report 0 is 0x0108000001bb4b5b, the model gives 0x0108000001bb4b5f``).

Results
-------

Columns: SFD found of 240; mean XI and thr over the preamble symbols after the
first; preamble symbols not classed +1, per blink; silent SFD symbols classed
+1 or -1, and SFD symbols with a pulse classed wrong, each summed over the
240 blinks; the median of each blink's largest ``|f|``; mean XI and thr of the
silent SFD symbols. From ``build/phase_sweep/f0.txt`` (14 settings at each
threshold, these rows picked out)::

   threshold setting                    chips gain  pre  detected     XI   thr not +1 silent signal max f silent XI silent thr
   2.0       axis, loop off                 4    0   64   238/240   1010   618   0.74      0      2     0        -1        554
   2.0       diagonal, loop off             4    0   64   240/240   1649   654   0.00      0      0     0        -2        554
   2.0       axis, loop off                12    0   64   240/240   1588   655   0.01      0      0     0        -1        554
   2.0       diagonal, loop off            12    0   64   240/240   2671   715   0.00      0      0     0        -4        554
   2.0       axis, reset gain               4  512   64   232/240   1208   552   0.55      8      0   299        49        448
   2.0       diagonal, reset gain           4  512   64   240/240   1612   631   0.00      0      0   137        19        530
   2.0       axis, reset gain              12  512   64   230/240   1898   594   0.01     10      0   243        48        444
   2.0       diagonal, reset gain          12  512   64   240/240   2631   697   0.00      0      0    85        12        534
   1.0       axis, loop off                 4    0   64   173/240   1205   883   6.24      0     61     0         1        831
   1.0       diagonal, loop off             4    0   64   239/240   2073   922   0.38      1      0     0        -4        831
   1.0       axis, loop off                12    0   64   240/240   1974   928   0.34      0      0     0        -0        831
   0.5       axis, loop off                 4    0   64    41/240   1299  1166  20.61      0    274     0        -9       1135
   0.5       4 deg off axis, loop off       4    0   64   107/240   1417  1167  13.73      0    133     0        -9       1135
   0.5       8 deg off axis, loop off       4    0   64   189/240   1590  1169   6.86      0     41     0        -9       1135
   0.5       12 deg off axis, loop off      4    0   64   218/240   1743  1172   3.64      0     19     0        -9       1135
   0.5       20 deg off axis, loop off      4    0   64   236/240   1979  1180   1.66      1      2     0       -11       1135
   0.5       diagonal, loop off             4    0   64   239/240   2222  1189   1.05      1      0     0       -14       1135
   0.5       axis, loop off                12    0   64   240/240   2097  1194   0.85      0      0     0        -8       1135
   0.5       axis, loop off                20    0   40   240/240   2402  1209   0.53      0      0     0        -2       1135

With f held at -40 or +40 in word 7 (``--freq``, threshold twice the sigma,
12 sigma)::

   240 blinks a setting, seed 30, f -40
   threshold setting                    chips gain  pre  detected     XI   thr not +1 silent signal max f silent XI silent thr
   2.0       axis, loop off                12    0   64   239/240   1850   603   0.00      1      0    40        -5        440
   2.0       diagonal, loop off            12    0   64   239/240   2441   654   0.00      1      0    40        -6        440
   2.0       axis, reset gain              12  512   64   231/240   1989   583   0.00     10      0   234        59        441
   240 blinks a setting, seed 30, f 40
   2.0       axis, loop off                12    0   64   240/240   1732   618   0.01      0      0    40        21        464
   2.0       diagonal, loop off            12    0   64   238/240   2518   674   0.00      2      0    40        19        464
   2.0       axis, reset gain              12  512   64   234/240   1899   595   0.01      6      0   242        41        444

.. list-table:: The paragraph against the measurement
   :header-rows: 1

   * - claim
     - measured
   * - XI on an axis is cos 45 degrees (0.71) of the diagonal's
     - 0.56 to 0.62 with the loop off, at 4, 12 and 20 sigma and every
       threshold, so 4 to 5 dB less
   * - 3 dB more signal makes up for it
     - with the loop off, more signal does make up for it (none of 240
       missed at 12 sigma at any threshold, against 2, 67 and 199 at 4
       sigma), but at the reset gain 8 and 10 of 240 missed at 4 and 12
       sigma alike (threshold twice the sigma)

Cause
-----

On an axis nearly every sample that holds a pulse carries it in one
component, and the other component is noise whose template sign is noise
too. A pulse then adds one clipped component to XI where a diagonal blink
adds two, so the pulses give half the XI, and the pulse's tails in the
neighbouring samples bring the ratio up to about 0.6. thr comes mostly from
the 444 samples of each symbol without a pulse. With the loop off, the margin
of XI over thr on an axis therefore still grows with the signal, and the
signal needed depends on the quantizer threshold. At half the sigma the noise
fills most samples' magnitude, and a 4 sigma blink on an axis misses 199
times in 240. No silent symbol was classed wrong there, so each miss came
from a symbol with a pulse classed 0.

At the reset gain the misses are of another kind. Near an axis the phase
estimate XQ / XI is noisy, because XQ holds the noise component times a
template sign that is noise as well, so the loop moves f further (a median
peak ``|f|`` of 243 to 299 against 85 to 137 on the diagonal). Every miss there
had a silent SFD symbol classed +1, and none a pulse symbol classed wrong.
The silent symbols' thr fell from 554 to about 445, and their XI averaged +48
against about 0 with the loop off. The derotator explains the lower thr: its
table at any phase but a multiple of 90 degrees lowers the L1 magnitude
``|yi| + |yq|`` of the noise (by 26% at 45 degrees), so with f held at -40 or +40
and the loop off, the silent thr is 440 and 464 too. Those blinks still lose
only 0 to 2 of 240, because their silent XI stays between -6 and +21. What sets the
positive silent XI under the moving loop was not traced.

Change
------

The paragraph now gives the measured ratio, the misses at the three
thresholds with the loop off and at the reset gain, and keeps the sentence on
the carrier loop. The misses at the reset gain are listed under the design
review's Known weaknesses. No RTL, test or layout changed.

Not checked
-----------

The RTL ran the ten bench cases, not the 10,080 single blinks of the sweep.
Blinks with a carrier offset, several paths or a t_start off the symbol
boundary were not swept. The cause of the positive silent XI at the reset gain
was not traced.

A pulse confined to one sample
------------------------------

The figures above come from the reference model's radio, whose pulse is a
Gaussian of 0.5 samples rms, so that a chip that arrives on a sample puts
13.5% of its amplitude into each neighbouring sample. The specification named
no pulse, and its paragraph read as true of any radio. For a radio whose pulse
lies in one sample (a pulse sampled once at its peak) the loss on an axis is
larger and does not fall with more signal, so the paragraph now gives the
figures of both pulses and names each.

Set-up, pulse in one sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~

As above, with ``--pulse-reach 0``: each chip adds its amplitude to the one
sample at its arrival and nothing to its neighbours. Four settings were added
to the sweep for both pulses: any phase (uniform over all phases) with the
loop off and at the reset gain, at 4 and 12 sigma. The added settings leave
the earlier rows as they were: the 19 rows quoted above came out the same,
character for character, from ``python3 model/phase_sweep.py`` on this
version. Each sweep took about 70 s on 14 processes::

   python3 model/phase_sweep.py --threads 14 --pulse-reach 0
   python3 model/phase_sweep.py --threads 14

Results, pulse in one sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Columns as above; rows picked out of the 54 settings::

   240 blinks a setting, seed 30, f 0, pulse reach 0 samples
   threshold setting                    chips gain  pre  detected     XI   thr not +1 silent signal max f silent XI silent thr
   2.0       axis, loop off                 4    0   64    94/240    755   614  10.58      0    170     0        -3        554
   2.0       diagonal, loop off             4    0   64   239/240   1318   650   0.02      1      0     0        -3        554
   2.0       axis, loop off                12    0   64   116/240    778   615   8.48      1    139     0        -3        554
   2.0       diagonal, loop off            12    0   64   239/240   1531   676   0.00      1      0     0        -3        554
   2.0       axis, loop off                20    0   40   176/240    833   616   3.07      0     64     0         3        554
   2.0       diagonal, loop off            20    0   40   240/240   1529   676   0.00      0      0     0         1        554
   2.0       axis, reset gain               4  512   64   220/240    927   552   3.26     13     12   374        54        467
   2.0       diagonal, reset gain           4  512   64   239/240   1300   626   0.02      1      0   165        26        530
   2.0       axis, reset gain              12  512   64   215/240    943   554   3.00      9     25   373        43        467
   2.0       diagonal, reset gain          12  512   64   240/240   1522   656   0.00      0      0   137        26        532
   2.0       any phase, loop off            4    0   64   215/240   1089   631   1.68      1     29     0        -2        554
   2.0       any phase, reset gain          4  512   64   231/240   1131   593   0.68      3     10   236        35        505
   2.0       any phase, loop off           12    0   64   232/240   1379   661   0.53      1     10     0        -1        554
   2.0       any phase, reset gain         12  512   64   238/240   1391   633   0.22      1      0   153        30        521
   1.0       axis, loop off                 4    0   64     0/240    763   874  42.89      0    645     0        -5        831
   1.0       diagonal, loop off             4    0   64   230/240   1486   913   0.89      0      8     0        -8        831
   1.0       axis, loop off                12    0   64     3/240    783   874  40.79      0    596     0        -4        831
   1.0       diagonal, loop off            12    0   64   233/240   1523   918   0.69      0      6     0        -8        831
   1.0       axis, loop off                20    0   40    23/240    880   876  19.21      0    437     0       -13        831
   1.0       axis, reset gain               4  512   64    33/240    768   830  34.21      1    577   432         4        767
   1.0       axis, reset gain              12  512   64    26/240    763   830  34.23      0    582   424        10        767
   1.0       any phase, loop off            4    0   64   155/240   1242   896  10.12      0    136     0        -4        831
   1.0       any phase, reset gain          4  512   64   152/240   1175   854  10.31      0    198   295        13        779
   1.0       any phase, loop off           12    0   64   204/240   1418   910   4.42      0     59     0        -3        831
   1.0       any phase, reset gain         12  512   64   201/240   1363   874   4.63      0     97   246        14        789
   0.5       axis, loop off                 4    0   64     0/240    760  1160  56.92      1    870     0       -17       1135
   0.5       diagonal, loop off             4    0   64   111/240   1503  1183   9.06      0    129     0       -17       1135
   0.5       axis, loop off                12    0   64     0/240    784  1160  55.95      2    855     0       -16       1135
   0.5       diagonal, loop off            12    0   64   113/240   1516  1184   8.43      0    123     0       -17       1135

The Gaussian pulse's new rows, for comparison::

   240 blinks a setting, seed 30, f 0, pulse reach 2 samples
   threshold setting                    chips gain  pre  detected     XI   thr not +1 silent signal max f silent XI silent thr
   2.0       any phase, loop off            4    0   64   240/240   1384   635   0.18      0      0     0        -1        554
   2.0       any phase, reset gain          4  512   64   238/240   1430   598   0.17      2      0   197        25        503
   2.0       any phase, loop off           12    0   64   240/240   2391   700   0.00      0      0     0        -3        554
   2.0       any phase, reset gain         12  512   64   238/240   2421   667   0.00      2      0   112        22        510
   1.0       any phase, loop off            4    0   64   234/240   1761   905   1.46      0      5     0         1        831
   1.0       any phase, reset gain          4  512   64   235/240   1755   862   1.21      0      9   220        12        780
   1.0       any phase, loop off           12    0   64   240/240   2999   970   0.06      0      0     0        -1        831
   1.0       any phase, reset gain         12  512   64   240/240   2991   926   0.06      0      0   150         9        783

What the rows show, pulse in one sample:

- XI on an axis is 0.51 to 0.60 of the diagonal's at every threshold and
  level (755 against 1,318 at 4 sigma and 778 against 1,531 at 12 sigma,
  threshold twice the sigma).
- With the threshold at twice the sigma and the loop off, 146, 124 and 64 of
  240 miss at 4, 12 and 20 sigma (the last with 40 symbols), against 1, 1
  and 0 on the diagonal. At the sigma 240, 237 and 217 miss. Nearly every
  miss there is a pulse symbol classed 0 ("signal" column), not a silent
  symbol classed +1.
- At the reset gain and threshold twice the sigma, 20 and 25 miss, from
  silent symbols classed +1 (13 and 9) and pulse symbols classed 0 (12 and
  25) alike. At the sigma, 207 and 214 miss.
- Over all phases at 12 sigma, 8 and 2 of 240 are lost at threshold twice the
  sigma (loop off, reset gain), and 36 and 39 at the sigma.
- At the sigma even the diagonal loses 10 and 7 of 240, and at half the
  sigma about half of the diagonal blinks miss.

Cause, pulse in one sample
~~~~~~~~~~~~~~~~~~~~~~~~~~

On an axis each pulse reaches XI through one component. Once that component
clips at magnitude 3, more signal adds to XI only through the part of the
pulse in the neighbouring samples, and a pulse confined to one sample has
none. XI then stays near one clipped component a pulse at any level, while
thr comes mostly from the noise of the 444 samples of a symbol without a
pulse and grows as the quantizer threshold falls. At twice the sigma XI on an
axis lies just above thr (755 against 614), and at the sigma below it (763
against 874). The reset ``GAIN`` window (``GAIN_LO`` 400 and ``GAIN_HI`` 900
of 2,048 components at magnitude 3) holds the threshold where 19.5% to 43.9%
of Gaussian noise components exceed it, at 0.77 to 1.30 times the sigma, so
the rows at the sigma are the gain loop's own operating point.

The carrier loop at the reset gain saves most of the axis blinks at twice the
sigma (220 and 215 found against 94 and 116). Its median peak ``|f|`` of 373 to
374 turns the phase by about 4 degrees a symbol (f / 5,256 radians), so such
a blink does not stay on the axis for its whole preamble. That is a reading
of the rows, not traced blink by blink.

RTL, pulse in one sample
~~~~~~~~~~~~~~~~~~~~~~~~

``python3 model/phase_sweep.py --pulse-reach 0 --cases build/phase_cases_reach0``
wrote the ten cases of the table above with the pulse in one sample. We ran
them with the bench binary of r19's sign-off (RTL and testbench as on main),
as above. SFD found by the model, of 20 blinks each:

.. list-table::
   :header-rows: 1

   * - case
     - model
     - bench
   * - ``t2s4g512a``, ``t2s4g512b``, ``t2s12g512a``, ``t2s12g512b``,
       ``t2s4g0a``, ``t1s4g512a``
     - 19, 20, 18, 17, 7, 4
     - ``BENCH PASS``
   * - ``t1s4g0a``, ``t1s4g0b``, ``t1s12g0a``
     - 1, 0, 0
     - ``BENCH FAIL``: final context words 0 and 2 (and 4 in ``t1s4g0a``)
       one update behind the model's
   * - ``t1s4g512b``
     - 4
     - ``BENCH FAIL``: final context and ``STATS2``; the case generator
       flags this case itself ("last blink busy until 2229885, stream ends
       at 2173480"), and ``phase_sweep.py`` exits 1

The three context failures are the bench's, not the RTL's. The bench reads
the final contexts once every expected report is in and ``rx_enable`` is
clear. In these three cases the last blink is a cold or acquiring miss, which
gives no report, so the read came before that blink's update. A probe bound
to the tracker in a private build of the same bench (not part of the
project), which printed each arm, miss, context write and host read of
anchor 0, showed it: in ``t1s4g0a`` the host read word 0 at radio cycle
215,848 and the tracker wrote the model's ``0x00401433`` at 216,691; in
``t1s4g0b`` and ``t1s12g0a`` the reads came at 215,867 and the writes at
216,894 and 216,893. The last words that the tracker wrote equal the model's
final context, all eight words of each of the three cases, and the reports
and ``STATS2`` matched. The bench weakness is listed in the design review's
Known weaknesses. ``t1s4g512b`` ends with a cold blink whose search runs past
the stream; its three reports matched, and its last blink was not compared.

So the RTL gives the model's outcome on 199 of the 200 blinks with the pulse
in one sample, and the last blink of ``t1s4g512b`` was not observed.

Change, pulse in one sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's paragraph now states the mechanism, the reset
``GAIN`` window's threshold, and the figures of each pulse, named by its
pulse. The design review's Known weaknesses entry names the pulse of its
figures in the same way, and a new entry lists the bench's early read of the
final contexts. ``model/phase_sweep.py`` gained ``--pulse-reach`` and the
four any-phase settings. No RTL, test or layout changed.

Not checked, pulse in one sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pulses between the two (a reach of one sample, or another width) were not
swept. The RTL ran ten cases, not the 12,960 blinks of the sweep. The carrier
loop's help at twice the sigma was read from the rows and not traced.
