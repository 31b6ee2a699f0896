jtag_tdo against its budget (three attempts)
=============================================

``jtag_tdo`` changes on the falling edge of TCK and the tester samples it at
the next rising edge, so with 40% of the 50 ns period outside the pins the
chip has 5.0 ns from the ``jtag_tck`` pin to the ``jtag_tdo`` pin, 4.8 ns after
the 0.2 ns setup uncertainty. The specification keeps the 40% budget, the 3 pF
board load (3.25 pF with the pad's own pin) and the 1.5 ns edge on every
input, and IEEE 1149.1 keeps TDO and its enable on the falling edge.

Each attempt is a scripted change to the routed database of r2, timed in
func mode at the slow corner with sign-off's extracted parasitics and the
project's constraints (``scripts/jtag_tdo_attempts.tcl``, output in
``build/tdo/r2.txt``). The changed cells' nets take a placement estimate; the
unchanged path reads -1.181 ns either way, the figure of sign-off's own run.

The path as routed, from sign-off's report::

   25.000 v jtag_tck (in)                                   slew 1.500
    1.748   u_pad_e_jtag_tck/p2c (sg13g2_IOPadIn)
    0.085   _72561_/Y (sg13g2_inv_4)
    0.373   u_core.u_jtag_tap.tdo_oe_reg$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)
    0.314   _52429_/Y (sg13g2_nand2b_2)                      test_mode OR
    3.460   u_pad_e_jtag_tdo/pad (sg13g2_IOPadTriOut16mA)    3.25 pF
   30.981   data arrival, required 29.800, slack -1.181

.. list-table:: Attempts on r2, func mode, slow corner
   :header-rows: 1

   * - attempt
     - change
     - slack (ns)
   * - 1, output pad
     - ``sg13g2_IOPadTriOut4mA``, ``16mA``, ``30mA`` in turn
     - -2.335, -1.191, -1.676
   * - 2, clock path
     - inverter at the ``jtag_tck`` pad ``inv_4``, ``inv_8``, ``inv_16``; enable
       register ``sdfrbpq_1``, ``_2``; the register at the core edge facing
       the pad
     - best -1.163 (``inv_4``); register size and place within 0.05
   * - 3, enable path
     - the test-mode gate taken out, the register driving the pad's enable
       directly (in RTL this means ORing ``test_mode`` ahead of the register)
     - -1.169

The bidirectional pads were not tried, because their input side has no load
in the netlist as it is and the flow would then leave it unconstrained. Their
Liberty arcs into 3.25 pF are within 1% of the tri-state pads of the same
drive.

Why no attempt can reach the budget: the two pad arcs alone exceed it. At the
slow corner the clock pad passes a 1.5 ns falling edge in 1.75 ns, and the
fastest tri-state pad's enable arc into 3.25 pF takes 3.42 to 3.46 ns on its
rising output. With the 5% late derate that is (1.75 + 3.42) x 1.05 = 5.43 ns
against 4.8 ns, before any inverter, register or wire. The 30 mA pad is slower
at this load because of its larger own capacitance, and stronger inverters
slow the clock pad further by loading it. The row stays in the pending list
with the best figure, -1.16 ns, and these two arcs as its cause. A tester can
run TCK at 16 MHz or less on r2 (15 MHz on r6, as the test description says).
