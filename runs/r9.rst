Closure run r9
==============

Run r9 is the build of commit c11223d, made from an empty build folder with
eight threads: synthesis at 10:30, detailed routing done at 12:13, the
timing ECO, the final stage and the fill done at 13:31, three hours in all.
Its full sign-off (``make signoff``, ``--record``, twelve cores) ran from
commit 54b5f9f, whose flow inputs are the same, so no stage was built again.
It carries the two fixes of runs/r8.rst: the channel diodes reserved at the
floorplan, and the nets with slow edges repaired on the global routes.

Channel diodes and slow edges
-----------------------------

Every pin facing a channel band got its reserved diode, and none was left
over::

   [INFO FLW-0920] diode band 365.28 1670.78 781.92 1695.02 for u_core.u_tracker.u_cir_ram0.u_macro facing u_core.u_tracker.u_ctx_ram.u_macro: 154 diode sites reserved
   [INFO FLW-0924] 744 channel diodes for 3 channels: 744 reserved, 0 added, 0 unused reserved removed

The repair at global routing took up 216 nets and added 121 cells::

   [INFO FLW-0926] 216 nets with slow edges on the global routes repaired, 121 cells added

Antenna repair at global routing went from 228 violations to none in four
rounds, and after detailed routing 32 nets took 54 more diodes. The ECO
then found far fewer drivers to buffer, and only two of its buffers found no
site, both on CIR0 output registers::

   [INFO FLW-0989] shift: 23 drivers of macro inputs over 0.50 ns buffered
   [INFO FLW-0966] shift: 110 drivers of edges over 1.5 ns buffered
   [WARNING FLW-0967] shift: 2 drive buffers found no site within 60 um and were taken out, on {u_core.u_tracker.u_cir_ram0.dout\[21\]$_DFF_P_} {u_core.u_tracker.u_cir_ram0.dout\[19\]$_DFF_P_}

Both stay under sign-off's limits. The ECO routed 459 changed nets and
8,957 nets beside them again, in 42 minutes, and its checks met setup in
every mode at both corners but for ``jtag_tdo`` (-1.147 ns), with hold at
0.021 ns or more at the fast corner.

Sign-off
--------

The full sign-off ran from 13:31 to 15:13 (DRC 96 minutes) and ended::

   SIGNOFF FAIL kollam_tdoa (not signed off): 25 passed; failed: antenna; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Antenna failed only on its pending row, which matched nothing any more
(``nothing fails under the pending row kollam_tdoa:antenna: remove the
row``), so the row is removed. Slack is open on ``jtag_tdo`` alone
(-1.1473 ns in func and bist at the slow corner), routing on the tool row
for the 40 bond-pad ports (signoff 1.6d counts them as 1.6c did), and
electrical on one pin. Every other check passed: lock, design, size,
structure, placement, equiv, grid, bench, coverage (98.5% lines, 96.8%
branches), parasitics, corners, crossings (16 of 16), macros, exceptions,
constrained, clocks, sdc, power (143.24 mW in the BIST window), gatesim (24
of 24), ir (VDD 8.35 mV, VSS 6.97 mV), mutants (27 of 30, 16 of 20), lvs,
rtl, drc (clean, 836 pad markers not counted as before) and goals. Hold is
met in every mode at both corners (worst 0.016 ns). The figures are in
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - r7
     - r9
   * - slew pins over their limit
     - 26 (15 CIR inputs, worst 2.27 ns against 0.595 ns)
     - 0
   * - capacitance pins over their limit
     - 6 (worst 416 fF against 300 fF)
     - 1 (CTX ``A_DOUT[2]``, 65.38 fF against 64 fF)
   * - antenna nets
     - 2
     - 0
   * - ``jtag_tdo`` setup, slow corner
     - -1.160 ns
     - -1.147 ns
   * - drive buffers taken out by the ECO
     - 26
     - 2

The one capacitance miss has its own cause. The output registers of every
SRAM are placed beside their pins before global placement, but the search
walked one row for up to 1,900 um before trying the next, and on r9 CTX's
registers stood up to 523 um along the row from their pins. ``A_DOUT[2]``
drives a ``buf_4`` that the repair put halfway to its register, 217 um
away. Commit 2eb2a10 searches eight rows at each step outward, and on
r10's placement every SRAM output's first load is within 68 um of its pin
(r9: 303 um).

Own checks
----------

``make signoff`` ran our own checks after the command, on r9's final
layout:

.. list-table::
   :header-rows: 1

   * - check
     - result on r9
     - its failing case
   * - check-floorplan
     - pass: 51.97% at the start, 60.8% after scan and repair
     - fails, 4 faults found
   * - check-tm2
     - pass: 248 TopMetal2 shapes, 0 spacing violations
     - fails, 1 violation found
   * - check-scan
     - pass: 8 chains of 1,221 flops, 3 lockup latches, shifted through
       every chain of the final netlist in 292 s
     - fails on every broken chain
   * - four-state, four-state-netlist
     - pass: every pad output and enable known after reset, RTL and final
       netlist
     - fails, unknown pad pins
   * - check-layers
     - pass: 0 of 53,470 nets above Metal5
     - fails, 1 of 2 nets
   * - check-pinout
     - pass: 64 pads, 0 differences from doc/pinout.rst
     - fails, 1 difference
   * - check-capture
     - pass: 2,475 tester cycles with 18 captures, 0 mismatches with SDF at
       both corners, 605 s
     - fails, 17 mismatches
   * - power
     - pass, after the testbench fix (see below): BIST 144.18 mW, VDD
       8.42 mV, VSS 7.02 mV; tracked blinks 116.94 mW, VDD 6.83 mV, VSS
       5.73 mV (limit 1.6% of 1.32 V, 21.1 mV)
     - fails at three times the BIST activity (VDD 25.25 mV, 1.913%)

In ``make signoff`` our own power run could not be made. The simulation of
the final netlist with a SAIF trace stops Verilator 5.046 with an internal
error::

   %Error: Internal Error: tb/kollam_tdoa_tb.sv:585:7: ../V3Localize.cpp:210: AstVarRef not under function

A process whose first statement is a delay, and that writes traced signals
through the SPI or JTAG host's tasks, gets its trace activity setter placed
outside its function. The testbench of commit 3c9c5ed runs each test as a
forked process, which begins with such a delay. Without a trace the same
sources build. Its failing case, three times the activity, stopped for want
of the activity file, so it shows nothing on r9, although make counted it
as failing as required. Every failing case now passes only when its output
names the expected finding (commit 21499b6). Sign-off's own power and IR
checks pass on r9 (143.24 mW, VDD 8.35 mV, VSS 6.97 mV).

The testbench of commit cc228f2 starts each test as an initial block on an
event, and times the TRST cut of the reset test in TCK cycles instead of a
leading delay. The traced build then works, and ``make power power-case``
on r9's final netlist (run by hand with that testbench, same netlist and
sign-off's parasitics) gave the figures in the table above, with 99.55% of
the pins annotated from the simulation. The bench passes 17 of 17 with it.
