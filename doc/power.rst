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

The figures are for run r11, the release build of commit 07e7936 (RTL of
39c6efc). Our own power and IR run (``make power``) is part of its
``make signoff`` and follows sign-off on the same final netlist, with the
parasitics that sign-off extracted. Sign-off's own figures for r11 are given
beside ours, and every table names its run.


Peak cases
==========

Both cases are runs of the self-checking testbench on the final routed
netlist. Each run prints the window of its peak, and
``scripts/power_activity.py`` records a SAIF trace over that window.
``scripts/power_report.tcl`` then sets the activity on every net and computes
the power with OpenSTA at the fast corner (1.32 V, -40 C), where sign-off
judges the drop (the specification, Power grid), with the parasitics that
sign-off extracted from the layout. On r11, 177,447 of the 178,151 pins
(99.60%) are annotated from the simulation. Sign-off's power check on r11
annotates all of them from its own run of the BIST case.

.. list-table:: Power at the fast corner
   :header-rows: 1

   * - case
     - run
     - window (ns)
     - total (mW)
     - cells (mW)
     - macros (mW)
     - pads (mW)
   * - back-to-back tracked blinks (``+test=workload``)
     - r11, ``make power``
     - 1,353,463 to 2,144,317
     - 116.9
     - 95.0
     - 21.7
     - 0.24
   * - all-macro BIST (``+test=bist``)
     - r11, ``make power``
     - 7,578 to 25,178
     - 144.2
     - 88.4
     - 55.5
     - 0.32
   * - all-macro BIST (``+test=bist``)
     - r11, sign-off's power check
     - 7,578 to 25,178
     - 143.3
     - 87.4
     - 55.5
     - 0.46

BIST is the larger case by 23%, because March C- accesses all nine macros in
every cycle, while the logic draws a little less than in the tracked blinks.
The drop is therefore judged on BIST, and so are sign-off's own power and IR
checks. Our BIST total on r11 is 0.95 mW above sign-off's 143.30 mW, with
1.1 mW more in the cells and 0.14 mW less in the pads, while the macros
agree. The cause was found on the rebuild r13 (the design review, R43): our
script read the kit's newer cell Liberty, whose input capacitance ranges
reach higher, and lost the activity of the SRAM read data. The script now
reads the flow platform's Liberty, as sign-off does, and its BIST figure on
r13 is 143.48 mW against sign-off's 143.57 mW. The r11 figures here are
from the script before that change. At 1.25 times the peak, the core draws 180.3 mW by our figure for r11
and 179.1 mW by sign-off's.


Layer resistances
=================

Our drop figures before commit 08f3fa1, those of r6 and the first ones of r7
included, were made with the flow's layer resistances. The flow writes the
platform's fit for signal wires into the database's layers, which puts
Metal1 at 1.367 ohm per square against the kit's 0.135 and every via at a
tenth of the kit's resistance, and our IR script read them from there.
``scripts/power_ir.tcl`` now copies the resistance of every routing and cut
layer from the kit's technology LEF. It also takes the pads' dynamic current
out of the rails, which the old script meant to do but did not. The power
figures stay as they were, since only the grid analysis changed.

.. list-table:: Worst drop on r7 at the fast corner, before and after the correction
   :header-rows: 1

   * - case
     - rail
     - flow's resistances (mV)
     - kit's resistances (mV)
   * - all-macro BIST
     - ``VDD``
     - 14.74
     - 8.74
   * - all-macro BIST
     - ``VSS``
     - 20.77
     - 8.43
   * - tracked blinks
     - ``VDD``
     - 13.68
     - 7.48
   * - tracked blinks
     - ``VSS``
     - 18.46
     - 6.33

With the kit's resistances our BIST map of r7 lies within 0.09 mV of
sign-off's at every cell, where it differed by up to 12.4 mV before (run
record "Static drop on r7, our analysis against sign-off's").


Feed points
===========

``scripts/power_sources.tcl`` finds the feed points by query. They are the
block pins of each net that touch a ``PAD_POWER`` cell of the same net, which
are the bond pads of the core supply pads on TopMetal2, and the script stops
unless it finds six for each net. The same twelve points are the sources of
sign-off's IR check.

The current of each pad is the sum over the grid segments that leave its
bond pad, which ``scripts/ir_drop_map.py`` reads from the current files of
the IR analysis (``ir_VDD_fast_current.csv`` and ``ir_VSS_fast_current.csv``
of each case). On r11 the core draws 109.0 mA in the BIST window and 88.4 mA
in the tracked blinks.

.. list-table:: Core supply pads and their current at the fast corner, run r11
   :header-rows: 1

   * - pad
     - net
     - bond pad centre (um)
     - BIST (mA)
     - tracked blinks (mA)
   * - ``u_pad_w_vdd0``
     - ``VDD``
     - (105, 1118)
     - 32.6
     - 26.8
   * - ``u_pad_s_vdd0``
     - ``VDD``
     - (905, 105)
     - 5.8
     - 5.3
   * - ``u_pad_n_vdd0``
     - ``VDD``
     - (380, 2343)
     - 19.1
     - 12.8
   * - ``u_pad_n_vdd1``
     - ``VDD``
     - (862, 2343)
     - 5.1
     - 3.7
   * - ``u_pad_e_vdd0``
     - ``VDD``
     - (2343, 380)
     - 14.9
     - 13.6
   * - ``u_pad_e_vdd1``
     - ``VDD``
     - (2343, 1103)
     - 31.6
     - 26.2
   * - ``u_pad_w_vss0``
     - ``VSS``
     - (105, 1011)
     - 36.4
     - 30.0
   * - ``u_pad_s_vss0``
     - ``VSS``
     - (1011, 105)
     - 4.1
     - 3.9
   * - ``u_pad_n_vss0``
     - ``VSS``
     - (501, 2343)
     - 13.2
     - 8.3
   * - ``u_pad_n_vss1``
     - ``VSS``
     - (1586, 2343)
     - 7.3
     - 5.0
   * - ``u_pad_e_vss0``
     - ``VSS``
     - (2343, 501)
     - 17.7
     - 16.6
   * - ``u_pad_e_vss1``
     - ``VSS``
     - (2343, 1224)
     - 30.3
     - 24.6

The west pad and the upper east pad of each net carry more than half of the
current, and the south pads and the second north pads 4.1 to 7.3 mA each. A
bond wire of ``u_pad_w_vss0`` therefore carries 36.4 mA at the peak, or
45.6 mA at 1.25 times the peak.


Static drop
===========

``scripts/power_ir.tcl`` runs OpenROAD's static grid analysis on each rail,
with every cell's power from the activity above and the pads' own current left
out. It reports the worst drop at any core cell or macro and stops with an
error when a rail is over 1.6%.

.. list-table:: Worst static drop at the fast corner
   :header-rows: 1

   * - case
     - run
     - rail
     - drop (mV)
     - share of 1.32 V
     - at 1.25 times the power (limit 2%)
     - worst cell (um)
   * - all-macro BIST
     - r11, ours
     - ``VDD``
     - 8.34
     - 0.632%
     - 0.79%
     - ``FILLER_340_2293`` (1467, 1656)
   * - all-macro BIST
     - r11, ours
     - ``VSS``
     - 7.54
     - 0.571%
     - 0.71%
     - ``place21617`` (1017, 1675)
   * - tracked blinks
     - r11, ours
     - ``VDD``
     - 6.75
     - 0.512%
     - 0.64%
     - ``FILLER_254_1553`` (1111, 1331)
   * - tracked blinks
     - r11, ours
     - ``VSS``
     - 5.53
     - 0.419%
     - 0.52%
     - ``FILLER_207_1982`` (1317, 1153)
   * - all-macro BIST
     - r11, sign-off
     - ``VDD``
     - 8.26
     - 0.626%
     - 0.78%
     - ``clkbuf_leaf_322_clk_core_regs`` (1474, 1655)
   * - all-macro BIST
     - r11, sign-off
     - ``VSS``
     - 7.46
     - 0.565%
     - 0.71%
     - ``place21617`` (1017, 1675)

Our BIST run on r11 reports::

   power_ir: VDD drop 8.34 mV, 0.632% of 1.32 V (within 1.6%), worst at FILLER_340_2293 (1467, 1656)
   power_ir: VSS drop 7.54 mV, 0.571% of 1.32 V (within 1.6%), worst at place21617 (1017, 1675)

The worst rail is ``VDD`` in BIST, at 0.79% for 1.25 times the peak, which
leaves 1.21% of the 2%. Its worst point is in the row of logic between the
accumulator macros and the CIR and report-queue stacks, 45 um below the pin
edge of ``rpq_ram0``. The worst ``VSS`` point lies in the same row, 60 um
below ``cir_ram0``. Both rails are therefore at their worst just under the
upper macro stacks.

Sign-off's IR check on r11 reads 8.26 mV (``VDD``) and 7.46 mV (``VSS``) for
143.30 mW, within 0.08 mV of ours. Its worst ``VDD`` point is a clock leaf
buffer 7 um from ours, and its worst ``VSS`` point is the same cell as ours.

.. figure:: ../runs/ir_drop_bist_r11.png
   :width: 90%

   Static drop on both rails in the BIST window at the fast corner, run r11,
   with the kit's layer resistances. Each tile of 12 um shows the worst drop
   of the cells in it. The frame joins the bond pads, each labelled with its
   current, and the blank areas are the macros, which have no Metal1 rails.

The picture is made by ``scripts/ir_drop_map.py`` from the voltage and
current files that ``scripts/power_ir.tcl`` writes for the BIST case::

   python3 scripts/ir_drop_map.py build/power/bist --png runs/ir_drop_bist_r11.png

The check must fail on a bad input. ``make power-case`` runs it at three
times the BIST activity (432.7 mW), and on r11 it stops::

   power_ir: VDD drop 25.02 mV, 1.895% of 1.32 V (over 1.6%), worst at FILLER_340_2293 (1467, 1656)
   power_ir: VSS drop 22.62 mV, 1.714% of 1.32 V (over 1.6%), worst at place21618 (1015, 1675)
   [ERROR FLW-0962] static IR drop over 1.6% on a core supply

Both rails go over the limit here.


Estimates
=========

The macro power comes from the kit's SRAM Liberty. It has three corners
(slow 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -55 C), so
the fast figures are characterized at -55 C rather than the cells' -40 C.
Each corner gives only one energy per clock edge for each combination of the
port enables and a single leakage figure, with no dependence on data, slew or
load. The macro figures above (55.5 mW in BIST and 21.7 mW in the tracked
blinks on r11) are therefore estimates, and so are the totals, pad
currents and drops that contain them, sign-off's included. This weighs most
on the BIST figures, where the macros draw 38% of the power.

OpenSTA also weighs those energies by the product of the enables' duties,
although a port's ``MEN`` is one net with its ``REN`` or ``WEN``, and it
takes reads and writes as independent where BIST never does both at once.
On the rebuild r13 of 1.0 that reads the macros 6.84 mW low in the tracked
blinks and about 8 mW low in BIST at the typical corner. ``make power`` now
also gives the macros' power from their counted accesses and judges the
power of the tracked blinks on it (run record "Power breakdown of 1.0"),
but the drop analysis above still takes OpenSTA's figure. At 0.79% of the
supply at 1.25 times the peak against 2%, the difference cannot break the
limit.


Not covered
===========

- The slow and typical corners were not run with the corrected resistances.
- The activity comes from a simulation without cell delays, so glitch power
  is left out.
- The tracked-blink figure is the average over the whole window, gaps
  between blinks included. A shorter span within it that draws more was not
  looked for.
- The drop is static. Dynamic drop, current density limits and the
  ``IOVDD`` and ``IOVSS`` rails were not analysed.
