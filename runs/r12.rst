Release confirmation run r12
============================

Run r12 is one uninterrupted ``make signoff`` of the tag ``v1.0`` (commit
1543628) in a fresh clone, with an empty build folder and eight threads for
the flow. It shows that the release layout r11, which was built in three
resumed parts (run record "Release run r11"), is repeated exactly from the
committed files.

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - ended
   * - synthesis
     - 01:40 (started 01:39)
   * - floorplan, placement
     - 01:55
   * - clock tree
     - 02:04
   * - global routing
     - 02:40
   * - detailed routing and filler cells
     - 03:53
   * - timing ECO (repair 13 minutes, routing 31, checks 4)
     - 04:42
   * - clock-pin stage
     - 04:58
   * - final stage, GDS
     - 05:03
   * - seal ring and fill
     - 05:16
   * - sign-off (twelve cores)
     - 06:54 (DRC 98 minutes)
   * - own checks
     - 08:04

Every stage gave the same figures as on r11. The flow's lines on channel
diodes, slow edges, ECO buffers, changed nets and clock pins are the same,
and a comparison of the ``FLW``, ``GPL``, ``CTS``, ``RSZ``, ``DPL``,
``GRT``, ``DRT``, ``ANT``, ``PDN`` and ``PPL`` messages, violation counts
and wire lengths of all 37 stage logs with r11's, run times left out,
found no difference::

   [INFO FLW-0924] 744 channel diodes for 3 channels: 744 reserved, 0 added, 0 unused reserved removed
   [INFO FLW-0926] 252 nets with slow edges on the global routes repaired, 111 cells added
   [INFO FLW-0993] 477 changed nets to route
   [INFO FLW-0999] 9633 nets beside the changed cells routed again
   [INFO FLW-0945] scan_lockup_0_0/GATE_N on trunk clknet_4_10__leaf_fe_clk_core, buffered by clk_pin_buf_0

The final DEF, netlist and constraints are identical to r11's but for
their header lines, and the flow's SPEF is identical past its header.

Sign-off
--------

The full sign-off (``--record``, twelve cores) ran from 05:16 to 06:54 and
ended as on r11::

   SIGNOFF OPEN kollam_tdoa (not signed off): 27 passed; open: routing, slack; not applicable: frozen, rebuilt, levels, faults, record

The two open items are the two pending rows, with the same figures:
``jtag_tdo`` at -1.1664 ns in func and bist at the slow corner, and the 40
bond-pad ports on TopMetal2 (signoff 1.6d). Every one of the run's 422
items has the same verdict and text as on r11 but for the folder names in
five of them, and every one of its 155 figures is the same but for the
RTL simulation's run time (45.6 s against 45.3 s). The figures recorded
in runs/signoff.csv are identical to r11's, so the file is unchanged.

Own checks
----------

``make signoff`` went on with our own checks from 06:54 to 08:04, and the
make target ended without an error. Every check passed and every failing
case failed on its planted fault. With folder names and run times taken
out, their 460 lines of output equal r11's line for line:

.. list-table::
   :header-rows: 1

   * - check
     - result on r12, as on r11
   * - check-floorplan
     - pass: 51.97% at the start, 60.7% after scan and repair; its case
       fails on 4 faults
   * - check-tm2
     - pass: 248 TopMetal2 shapes, 0 spacing violations; its case fails
       on 1
   * - check-scan
     - pass: 8 chains of 1,221 flops, 3 lockup latches, shifted through
       every chain of the final netlist in 298 s; its case fails on every
       broken chain
   * - four-state, four-state-netlist
     - pass on the RTL and the final netlist; the case fails on 1,252
       unknown pad values
   * - power
     - pass: BIST 144.243 mW, ``VDD`` 8.34 mV, ``VSS`` 7.54 mV; tracked
       blinks 116.895 mW, ``VDD`` 6.75 mV, ``VSS`` 5.53 mV; its case fails
       on both rails (``VDD`` 25.02 mV, ``VSS`` 22.62 mV)
   * - check-layers
     - pass: 0 of 53,262 nets above Metal5; its case fails on 1 of 2
   * - check-pinout
     - pass: 64 pads, 0 differences; its case fails on 1
   * - check-capture
     - pass: 2,475 tester cycles with 18 captures, SDF at both corners,
       548 s; its case fails
