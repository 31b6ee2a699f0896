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
240 blinks; the median of each blink's largest |f|; mean XI and thr of the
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
peak |f| of 243 to 299 against 85 to 137 on the diagonal). Every miss there
had a silent SFD symbol classed +1, and none a pulse symbol classed wrong.
The silent symbols' thr fell from 554 to about 445, and their XI averaged +48
against about 0 with the loop off. The derotator explains the lower thr: its
table at any phase but a multiple of 90 degrees lowers the L1 magnitude
|yi| + |yq| of the noise (by 26% at 45 degrees), so with f held at -40 or +40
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
