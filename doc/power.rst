==================================
Kollam-TDOA peak power and IR drop
==================================

The core has one supply, ``VDD`` and ``VSS`` at 1.2 V, which enters through
six ``sg13g2_IOPadVdd`` and six ``sg13g2_IOPadVss`` pads. The pad ring has its
own ``IOVDD`` and ``IOVSS`` and feeds no core cell. From the core ring, the
TopMetal1 and TopMetal2 mesh carries the current down to the Metal1 rails of
the rows, and the macros take theirs from Metal5 stripes over their supply
pins (the specification, Power grid).

The requirement is a static drop of at most 2% per rail at 1.25 times the
peak power. Static drop is proportional to current, so we hold each rail to
2% / 1.25 = 1.6% at the measured peak, which is the same limit. The peak is
the larger of two cases, back-to-back tracked blinks and all-macro BIST. The
chip is handed over as one level, so the whole 2% belongs to it. The drop in
the bond wires and the package is not included, because the analysis feeds
each rail at its bond pads.

The figures below come from run r6 (commit b356816, RTL of 4b9e07e), the
latest full build, and each table names its run. They are read from the
output of ``make power`` and ``scripts/ir_drop_map.py``, so a later build
replaces them table by table.


Peak cases
==========

Both cases are runs of the self-checking testbench on the final routed
netlist. Each run prints the window of its peak, and
``scripts/power_activity.py`` records a SAIF trace over that window.
``scripts/power_report.tcl`` then sets the activity on every net and computes
the power with OpenSTA at the fast corner (1.32 V, -40 C), where sign-off
judges the drop (the specification, Power grid), with the parasitics that
sign-off extracted from the layout. 99.55% of the pins are annotated from the
simulation.

.. list-table:: Power at the fast corner, run r6
   :header-rows: 1

   * - case
     - testbench run
     - window (ns)
     - total (mW)
     - cells (mW)
     - macros (mW)
     - pads (mW)
   * - back-to-back tracked blinks
     - ``+test=workload``
     - 1,353,463 to 2,144,317
     - 118.4
     - 96.5
     - 21.7
     - 0.24
   * - all-macro BIST
     - ``+test=bist``
     - 7,578 to 25,178
     - 145.5
     - 89.7
     - 55.5
     - 0.30

BIST is the larger case by 23%, because March C- accesses all nine macros in
every cycle, while the logic draws a little less than in the tracked blinks.
The drop is therefore judged on BIST, and so are sign-off's own power and IR
checks, which read 144 mW for the same window and pass. At 1.25 times the
peak, the core draws 181.8 mW.


Feed points
===========

``scripts/power_sources.tcl`` finds the feed points by query. They are the
block pins of each net that touch a ``PAD_POWER`` cell of the same net, which
are the bond pads of the core supply pads on TopMetal2, and the script stops
unless it finds six for each net. The same twelve points are the sources of
sign-off's IR check.

The current of each pad is the sum over the grid segments that leave its
bond pad, which ``scripts/ir_drop_map.py`` reads from the current file of the
IR analysis. The core draws 110.2 mA
in the BIST window and 89.7 mA in the tracked blinks.

.. list-table:: Core supply pads and their current at the fast corner, run r6
   :header-rows: 1

   * - pad
     - net
     - bond pad centre (um)
     - BIST (mA)
     - tracked blinks (mA)
   * - ``u_pad_w_vdd0``
     - ``VDD``
     - (105, 1118)
     - 31.6
     - 26.1
   * - ``u_pad_s_vdd0``
     - ``VDD``
     - (905, 105)
     - 5.2
     - 4.9
   * - ``u_pad_n_vdd0``
     - ``VDD``
     - (380, 2343)
     - 21.9
     - 14.6
   * - ``u_pad_n_vdd1``
     - ``VDD``
     - (862, 2343)
     - 4.8
     - 3.5
   * - ``u_pad_e_vdd0``
     - ``VDD``
     - (2343, 380)
     - 15.6
     - 14.5
   * - ``u_pad_e_vdd1``
     - ``VDD``
     - (2343, 1103)
     - 31.1
     - 26.3
   * - ``u_pad_w_vss0``
     - ``VSS``
     - (105, 1011)
     - 36.5
     - 30.3
   * - ``u_pad_s_vss0``
     - ``VSS``
     - (1011, 105)
     - 3.5
     - 3.4
   * - ``u_pad_n_vss0``
     - ``VSS``
     - (501, 2343)
     - 13.9
     - 8.5
   * - ``u_pad_n_vss1``
     - ``VSS``
     - (1586, 2343)
     - 7.0
     - 4.7
   * - ``u_pad_e_vss0``
     - ``VSS``
     - (2343, 501)
     - 18.0
     - 17.3
   * - ``u_pad_e_vss1``
     - ``VSS``
     - (2343, 1224)
     - 31.2
     - 25.5

The west pad and the upper east pad of each net carry more than half of the
current, and the south pads and the second north pads 3.5 to 7 mA each. A
bond wire of ``u_pad_w_vss0`` therefore carries 36.5 mA at the peak, or
45.6 mA at 1.25 times the peak.


Static drop
===========

``scripts/power_ir.tcl`` runs OpenROAD's static grid analysis on each rail,
with every cell's power from the activity above and the pads' own current left
out. It reports the worst drop at any core cell or macro and stops with an
error when a rail is over 1.6%.

.. list-table:: Worst static drop at the fast corner, run r6
   :header-rows: 1

   * - case
     - rail
     - drop (mV)
     - share of 1.32 V
     - at 1.25 times the power (limit 2%)
     - worst cell (um)
   * - all-macro BIST
     - ``VDD``
     - 11.24
     - 0.852%
     - 1.07%
     - ``hold26414`` (1476, 839)
   * - all-macro BIST
     - ``VSS``
     - 16.04
     - 1.215%
     - 1.52%
     - ``clkbuf_7_87__f_clk_core_regs`` (1000, 1698)
   * - tracked blinks
     - ``VDD``
     - 11.01
     - 0.834%
     - 1.04%
     - ``hold26414`` (1476, 839)
   * - tracked blinks
     - ``VSS``
     - 14.18
     - 1.074%
     - 1.34%
     - ``clkbuf_7_87__f_clk_core_regs`` (1000, 1698)

.. code-block:: text

   power_ir: VDD drop 11.24 mV, 0.852% of 1.32 V (within 1.6%), worst at hold26414 (1476, 839)
   power_ir: VSS drop 16.04 mV, 1.215% of 1.32 V (within 1.6%), worst at clkbuf_7_87__f_clk_core_regs (1000, 1698)

The worst rail is ``VSS`` in BIST, at 1.52% for 1.25 times the peak, which
leaves 0.48% of the 2%. Its worst point is a buffer of the core clock tree in
the tracker's rows east of ``ctx_ram``, 48 um below ``cir_ram0``, and the
200 um tile beside it comes next (14.5 mV at 1000 by 1600 um). The worst
``VDD`` point lies in the channel between the two rows of accumulator macros,
48 um above ``acc_ram1``, where the read-modify-write adders and the lag array
sit.

Sign-off's IR check on the same layout and window gives 8.56 mV (0.65%) on
``VDD`` and 8.01 mV (0.61%) on ``VSS``. Our ``VDD`` figure is 2.7 mV higher
and our ``VSS`` figure twice sign-off's, for nearly the same total power
(145.5 against 144 mW). We have not traced where the two analyses differ, so
this report quotes the larger figures.

.. figure:: ../runs/ir_drop_bist_r6.png
   :width: 90%

   Static drop on both rails in the BIST window at the fast corner, run r6.
   Each tile of 12 um shows the worst drop of the cells in it. The frame
   joins the bond pads, and the blank areas are the macros, which have no
   Metal1 rails.

The picture is made from the voltage and current files that
``scripts/power_ir.tcl`` writes for the BIST case::

   python3 scripts/ir_drop_map.py build/power/bist --png runs/ir_drop_bist_r6.png

The check must fail on a bad input. ``make power-case`` runs it at three
times the BIST activity, and on r6 it stops::

   power_ir: VDD drop 33.72 mV, 2.555% of 1.32 V (over 1.6%), worst at hold26414 (1476, 839)
   power_ir: VSS drop 48.11 mV, 3.644% of 1.32 V (over 1.6%), worst at clkbuf_7_87__f_clk_core_regs (1000, 1698)
   [ERROR FLW-0962] static IR drop over 1.6% on a core supply


Estimates
=========

The macro power comes from the kit's SRAM Liberty. It has three corners
(slow 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -55 C), so
the fast figures are characterized at -55 C rather than the cells' -40 C.
Each corner gives only one energy per clock edge for each combination of the
port enables and a single leakage figure, with no dependence on data, slew or
load. The macro figures above (55.5 mW in BIST, 21.7 mW in the tracked
blinks) are therefore estimates, and so are the totals, pad currents and drops
that contain them. This weighs most on the BIST figures, where the macros
draw 38% of the power.


Not covered
===========

- The slow and typical corners were not run on r6.
- The activity comes from a simulation without cell delays, so glitch power
  is left out.
- The tracked-blink figure is the average over the whole window, gaps
  between blinks included. A shorter span within it that draws more was not
  looked for.
- The drop is static. Dynamic drop, current density limits and the
  ``IOVDD`` and ``IOVSS`` rails were not analysed.
