Closure run r8
==============

Run r8 is the build of commit e5689bd, whose only change from r7 is a
channel band of seven rows instead of four between stacked SRAMs. It ran
from synthesis to global routing with eight threads and was stopped during
detailed routing, because its global routing already showed that wider
bands alone do not serve.

Diodes in the CIR0 band
-----------------------

At global routing the CIR0 band again had no room for every diode::

   [INFO FLW-0924] 675 channel diodes placed for 3 channels
   [WARNING FLW-0923] no free site within 200 um for the diode of u_core.u_tracker.u_cir_ram0.u_macro/A_ADDR[3]

69 of CIR0's input pins got no diode. On r7, with four-row bands, 234 pins
had none (150 of CIR0, 59 of CIR1 and 25 of RPQ1), so the wider bands
served RPQ1 and CIR1 but not CIR0. Free sites in the bands after the tree, before any
diode, counted on ``4_cts.odb`` of each run in runs of at least 1.44 um (one
diode):

.. list-table::
   :header-rows: 1

   * - band (pins facing it)
     - r7 rows
     - r7 free
     - r8 rows
     - r8 free
   * - RPQ1 over RPQ0
     - 3
     - 648 um (383 diodes)
     - 6
     - 1,670 um (1,039 diodes)
   * - CIR0 over CTX (154 pins)
     - 2
     - 13 um (4 diodes)
     - 5
     - 226 um (126 diodes)
   * - CIR1 over CIR0
     - 3
     - 501 um (309 diodes)
     - 6
     - 2,333 um (1,510 diodes)

The placer fills the extra rows with the logic that serves CIR0 and CTX, so
the CIR0 band stays 89% full whatever its height. The diodes therefore take
their sites before any cell is placed: each band now reserves one fixed,
unconnected diode per facing input pin at the floorplan, in the rows
farthest from the pins (the output registers take the rows beside them), and
global routing joins each to its pin's net and removes the ones left over
(commit c11223d). On r9's placement all 744 reserved diodes stand, and the
CIR0 band keeps 435 um of free sites besides them.

Slow edges seen at global routing
---------------------------------

Slew and capacitance were repaired after the tree on placement estimates,
whose Steiner trees run straight across the macros. CIR0 and CIR1 share
their address nets, driven from the band above CIR0, so the real wire runs
round CIR0 through the channel's mouth. At global routing on r8's tree::

   BEFORE u_core.u_tracker.u_cir_ram0.u_macro/A_ADDR[4] 1.307462

against 0.595 ns (r7's sign-off: 2.27 ns after routing, from a ``buf_1``).
Global routing now repairs each net whose edge is near or over the bars
(macro inputs over 0.3 ns, any driver over 1.5 ns) with the resizer's
single-net repair, ahead of timing repair (commit c11223d). A trial on
r8's tree, with global routing and the repair alone (four threads):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - slew at CIR0 ``A_ADDR[4]``
     - 1.31 ns
     - 0.16 ns
   * - slew and capacitance violators, pads included
     - 109
     - 19
   * - SRAM input pins over their limit
     - 75
     - 3 (0.02 ns or less)
   * - nets repaired, cells added, time
     - n/a
     - 137, 100, 241 s

The other 16 violators are the output pads with their board loads, which
sign-off judges by ``[[timing.macro_pin]]``.

Unchecked
---------

r8 was not routed, so its detailed routing, ECO and sign-off figures do not
exist. At the tree, slow-corner setup was met but for ``jtag_tdo``
(-1.258 ns on placement parasitics).
