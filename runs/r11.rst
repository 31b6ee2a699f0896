Release run r11
===============

Run r11 is the release build. It started from an empty build folder at
commit cff4102 with eight threads (synthesis at 15:58, the clock tree done at
16:20) and was stopped in detailed routing when the session ended. It went
on from commit 80f0ed0, whose flow inputs are the same (the stage hashes of
synthesis, floorplan, placement and clock tree matched, so those stages were
kept), with ``make signoff``: global routing again from the clock tree at
18:10, detailed routing done at 19:55, the timing ECO at 20:45 and the
filled GDS at 21:03. It carries the SRAM output-register placement of
commit 2eb2a10 on top of r9's flow.

Routing and ECO
---------------

Every pin facing a channel band got its reserved diode, and global routing
repaired the nets with slow edges::

   [INFO FLW-0924] 744 channel diodes for 3 channels: 744 reserved, 0 added, 0 unused reserved removed
   [INFO FLW-0926] 252 nets with slow edges on the global routes repaired, 111 cells added

Antenna repair at global routing went from 241 violations to none in six
rounds, and after detailed routing four nets took diodes in one more round.
The ECO buffered 143 drivers in its shift session, and for the first time
every buffer found a site within 60 um::

   [INFO FLW-0989] shift: 13 drivers of macro inputs over 0.50 ns buffered
   [INFO FLW-0966] shift: 130 drivers of edges over 1.5 ns buffered
   [WARNING FLW-0967] shift: 0 drive buffers found no site within 60 um and were taken out, on
   [INFO FLW-0993] 477 changed nets to route
   [INFO FLW-0999] 9633 nets beside the changed cells routed again

The ECO's routing took 32 minutes. Its checks on fresh parasitics met setup
in every mode at both corners but for ``jtag_tdo`` (-1.166 ns against
-1.125 ns at the start in func, a warning as designed), with hold at
0.069 ns (slow) and 0.028 ns (fast) or more.

Lockup latch on a clock trunk
-----------------------------

The first sign-off of this layout, stopped once its faster checks had
reported, failed the clock check on one pin at the typical corner::

   FAIL  clocks       28 of 32 items passed, 400 s
           fail slew/func/typ_1p20V_25C: 152.01 ps (at most 150), scan_lockup_0_0/GATE_N; 1 of 9772 pins over

``scan_lockup_0_0`` is the lockup latch between the radio capture registers
and the first-path store on chain 0. The tree builder left it on the level-4
``fe_clk`` trunk net ``clknet_4_10__leaf_fe_clk_core``, 0.24 pF with its
driver about 700 um away. The tree's hook gives every register on a trunk a
buffer of its own, but it knows registers by their ``CLK`` pin, so the
latches' ``GATE`` and ``GATE_N`` pins were passed over. On r9 no latch sat
on a trunk.

A new stage after the ECO (``eco_clock_pins.tcl``) gives every clock pin
still on a trunk a ``buf_4`` beside it, and routes and checks the change
with the ECO's own scripts in a results folder of its own. On r11 it found
the one latch, moved its buffer 9.5 um into a free site, routed the two
changed nets and 126 neighbours again in about five minutes, and the checks
of the four modes matched the ECO's figures::

   [INFO FLW-0945] scan_lockup_0_0/GATE_N on trunk clknet_4_10__leaf_fe_clk_core, buffered by clk_pin_buf_0
   [INFO FLW-0946] 1 clock pins on trunk nets buffered

On our own extraction at the slow corner the latch's clock edge went from
188 ps to 42 ps. The hook at the tree still passes over latches, since a
change there rebuilds the tree and every stage after it.

Sign-off
--------

The full sign-off of the final layout ran from 22:03 to 23:49 (``make
signoff``, ``--record``, twelve cores; DRC 106 minutes) and ended::

   SIGNOFF OPEN kollam_tdoa (not signed off): 27 passed; open: routing, slack; not applicable: frozen, rebuilt, levels, faults, record

Both open items are on the pending list. Slack is open on ``jtag_tdo``
alone, -1.1664 ns in func and bist at the slow corner, from the enable
register through the output pad::

   v jtag_tck (in)                                      25.0000
   v u_pad_e_jtag_tck/p2c (sg13g2_IOPadIn)     1.7813   26.7813
   ^ u_core.u_jtag_tap.tdo_oe_reg$_DFF_NN0_/Q  0.3910   27.2579
   ^ u_pad_e_jtag_tdo/pad (sg13g2_IOPadTriOut16mA) 3.4323 30.9664
                                               -1.1664  slack (VIOLATED)

Routing is open on the tool row for the 40 bond-pad ports (signoff 1.6d).
Every other check passed: lock, design, size, placement, structure,
antenna, grid, bench (17 of 17), equiv, parasitics, crossings (16 of 16),
electrical (37 of 37), corners, macros, coverage (98.5% lines, 96.8%
branches), exceptions, constrained, clocks (32 of 32), sdc, power
(143.30 mW in the BIST window at the fast corner), ir (``VDD`` 8.26 mV,
0.626%; ``VSS`` 7.46 mV, 0.565%; at most 1.6%), gatesim (24 of 24), mutants
(27 of 30, 16 of 20), lvs, rtl, drc (clean, 836 markers inside the kit's
pads not counted, as on r9) and goals. Hold is met in every mode at both
corners (worst 0.028 ns). The figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - r9
     - r11
   * - ``jtag_tdo`` setup, slow corner
     - -1.147 ns
     - -1.166 ns
   * - worst hold
     - 0.016 ns
     - 0.028 ns
   * - capacitance pins over their limit
     - 1 (CTX ``A_DOUT[2]``, 65.38 fF)
     - 0
   * - slew and fanout pins over their limit
     - 0
     - 0
   * - clock pins over 150 ps (typical)
     - 0
     - 0 (1 before the clock-pin stage)
   * - antenna nets
     - 0
     - 0
   * - drive buffers taken out by the ECO
     - 2
     - 0
   * - power, BIST window
     - 143.24 mW
     - 143.30 mW
   * - static drop, ``VDD`` and ``VSS``
     - 8.35 and 6.97 mV
     - 8.26 and 7.46 mV
   * - DRC run time
     - 96 minutes
     - 106 minutes

``jtag_tdo`` reads 19 ps worse than on r9. Our own ECO check read
-1.125 ns in func before the ECO's routing and -1.166 ns after it, and the
ECO changes no cell on that path, so the loss comes from nets routed again
beside it. It was not traced further.

Release bars
------------

``signoff run --release`` ran once on the same layout, with three cores
beside the run above, from 22:03 to 00:13. Under the release bars nothing
may be open, so the two pending items fail there, and it ended::

   SIGNOFF FAIL kollam_tdoa (not signed off): 28 passed; failed: routing, slack; not applicable: frozen, rebuilt, levels, faults

Its figures agree with the run above (``jtag_tdo`` -1.1664 ns, the same 40
bond-pad ports), and its record check found all 29 figures within their
bounds of runs/signoff.csv. Every other check passed.

Own checks
----------

``make signoff`` ran our own checks after the command, on r11's final
layout, from 23:49 to 01:10, and the make target ended without an error:

.. list-table::
   :header-rows: 1

   * - check
     - result on r11
     - its failing case
   * - check-floorplan
     - pass: 51.97% at the start, 60.7% after scan and repair
     - fails, 4 faults found
   * - check-tm2
     - pass: 248 TopMetal2 shapes, 0 spacing violations
     - fails, 1 violation found
   * - check-scan
     - pass: 8 chains of 1,221 flops, 3 lockup latches, shifted through
       every chain of the final netlist in 286 s
     - fails on every broken chain
   * - four-state, four-state-netlist
     - pass: every pad output and enable known after reset, RTL and final
       netlist
     - fails, 1,252 unknown pad values
   * - power
     - pass: BIST 144.24 mW, ``VDD`` 8.34 mV, ``VSS`` 7.54 mV; tracked
       blinks 116.90 mW, ``VDD`` 6.75 mV, ``VSS`` 5.53 mV (limit 1.6% of
       1.32 V, 21.1 mV), 99.60% of the pins annotated
     - fails at three times the BIST activity on both rails (``VDD``
       25.02 mV, 1.895%; ``VSS`` 22.62 mV, 1.714%)
   * - check-layers
     - pass: 0 of 53,262 nets above Metal5
     - fails, 1 of 2 nets
   * - check-pinout
     - pass: 64 pads, 0 differences from the pinout document
     - fails, 1 difference
   * - check-capture
     - pass: 2,475 tester cycles with 18 captures, 9,222 strobed bits, 0
       mismatches with SDF at both corners, 638 s
     - fails, 8 mismatches

Our BIST power is 0.66% above sign-off's 143.30 mW, as on r9 (listed in
the design review, Known weaknesses). Before the run, ``make views``,
``make read-views`` and ``make read-views-case`` were run on the same
database (run record "Hand-off views"), and ``make pinout`` wrote a pinout
equal to r9's.
