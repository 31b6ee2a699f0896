Static drop on r7, our analysis against sign-off's
===================================================

On r7 our own power and IR run (``make power``) read 14.74 mV on ``VDD``
and 20.77 mV on ``VSS`` in the BIST window at the fast corner, while
sign-off's IR check on the same layout and window read 8.67 mV and 8.35 mV.
By our own figure ``VSS`` was at 1.573%, just under the 1.6% that we hold at
the measured power. Both analyses run OpenROAD's PDNSim on the same
database, and their voltage and current files list the same cells and the
same grid resistors (439,265 on ``VDD``, 427,529 on ``VSS``) at the same
coordinates. The grid model itself is therefore common to both, including
the rings and straps of ``pdn.tcl``, the pad cells' pin shapes and the way
they join the core ring. What can differ is the resistance of each layer,
the feed points and the current of each cell.

Cause
-----

The layer resistances were wrong. The flow sources the platform's
``setRC.tcl`` when it loads the design, and ``set_layer_rc`` writes that fit
for signal wires into the database's layers as well as into the parasitics
estimator. From ``1_synth.odb`` to ``6_final.odb`` the database holds
Metal1 at 1.367 ohm per square against the kit's 0.135, Metal2 to Metal5 at
0.126 to 0.507 against 0.103, and every via ten times lower than the kit's
(Via1 to Via4 at 2 ohm against 20, TopVia1 0.4 against 4, TopVia2 0.22
against 2.2). With extracted parasitics our session never set any layer
resistance, so PDNSim read the database's. Sign-off uses the kit's.

Metal1 at ten times its resistance turns the current of a strong cell
halfway between two strap columns into a local peak. The worst ``VSS`` point
was the clock buffer ``clkbuf_7_87__f_clk_core_regs`` (a ``buf_16``) at
(943, 1698), 33 um along its rail from the nearest via, at 20.77 mV while
the next 200 um tile read 10.17 mV. The low via resistance pulled the rest
of the die the other way, so the median cell read 0.90 (``VDD``) and 0.88
(``VSS``) of sign-off's drop. Setting the routing layers alone to the kit's
figures takes the peaks away, and setting the vias alone raises everything.
Both together give sign-off's map within 0.09 mV at every cell.

The pads' own current was not left out either, although the script meant
to. ``set_pdnsim_inst_power`` adds its figure to the cell's own power in the
solver's currents, and only the printed total takes it as a replacement.
Setting the SRAM macros (55.5 mW) to zero that way left the ``VSS`` current
at 109.96 mA and the worst drop at 20.8 mV, while the printed total fell to
89.6 mW. Each rail carried 109.97 mA, which is the whole 145.154 mW
including the pads' 0.306 mW.

Fix
---

``scripts/power_ir.tcl`` now reads the kit's technology LEF into a
database of its own, copies the resistance of every routing and cut layer
to the design's database, and clears the estimator's resistance, which
PDNSim would otherwise read first (it is set where there is no SPEF). A run
on r7 without its SPEF, on the global router's estimate (148.05 mW), read
8.94 and 8.58 mV, and PDNSim's own table of layer resistance showed the
kit's figures there too.

The pads' pins are given no toggles after the power report has been
written, which takes their dynamic current out and leaves their leakage
(0.08 uW). The rail current is now 109.73 mA, which is 144.848 mW at
1.32 V. The pads had moved the worst drop by only 0.01 mV, since their
current stays in the pad ring. On r7's BIST window the script now reports::

   power_ir: VDD drop 8.74 mV, 0.662% of 1.32 V (within 1.6%), worst at FILLER_231_2013 (1333, 1240)
   power_ir: VSS drop 8.43 mV, 0.639% of 1.32 V (within 1.6%), worst at clkbuf_7_87__f_clk_core_regs (943, 1698)

Figures
-------

Every row is r7's ``6_final.odb`` with sign-off's fast-corner SPEF and
r7's activity, at the fast corner. The first row and the rows of the fixed
script are ``scripts/power_ir.tcl`` as the ``power`` and ``power-case``
rules of the Makefile run it on r7's build folder, before and after the
fix, for example::

   POWER_ACTIVITY=build/power/bist.nets POWER_OUT=build/power/bist POWER_CORNER=fast \
     openroad -no_init -no_splash -exit -threads 2 scripts/power_ir.tcl

The rows on kit resistance run r7's version of the script with the one
change that the row names, made in the session before the analysis. The
last column is the largest difference from sign-off's voltage file over
all cells, for ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - case
     - VDD (mV)
     - VSS (mV)
     - largest difference (mV)
   * - BIST, r7 as run (``make power``)
     - 14.74
     - 20.77
     - 6.07, 12.42
   * - BIST, kit resistance on routing layers only
     - 6.42
     - 6.38
     - 2.58, 2.09
   * - BIST, kit resistance on vias only
     - 17.67
     - 23.15
     - 9.00, 14.80
   * - BIST, kit resistance on both
     - 8.75
     - 8.44
     - 0.085, 0.091
   * - BIST, both, fed at the six points per net of the sign-off configuration
     - 8.79
     - 8.49
     - 0.13, 0.14
   * - BIST, both, fed at 70 um squares on those points
     - 8.75
     - 8.44
     - 0.085, 0.091
   * - BIST, sign-off's IR check on r7
     - 8.67
     - 8.35
     - 0
   * - BIST, fixed script
     - 8.74
     - 8.43
     - 0.077, 0.086
   * - tracked blinks, fixed script (r7 as run: 13.68, 18.46)
     - 7.48
     - 6.33
     - not run by sign-off
   * - BIST at three times the activity, fixed script (``make power-case``)
     - 26.23
     - 25.30
     - fails as it must

The other candidates are ruled out by these figures. Block pins on the
bond pads give exactly what 70 um squares on the configured points give,
and single points raise the drop by up to 0.05 mV. The total current per
rail differs by 0.8% (109.73 against 108.90 mA, from the current files).
The 200 um tile maps now agree tile by tile, ours being 1.000 to 1.013
(``VDD``) and 1.000 to 1.030 (``VSS``) times sign-off's, and the worst
points sit on the same rail segments in both. At 1.25 times the BIST power
the worst rail now reads 0.83% (``VDD``) against the 2% of the
specification, where it read 1.97% (``VSS``) before. The three-times case
still stops::

   power_ir: VDD drop 26.23 mV, 1.987% of 1.32 V (over 1.6%), worst at FILLER_231_2013 (1333, 1240)
   [ERROR FLW-0962] static IR drop over 1.6% on a core supply

Open
----

Our drop stays 0.8% above sign-off's at nearly every cell (median ratio
1.008), which is the ratio of the two core currents. Our BIST power without
the pads is 144.85 mW against sign-off's 143.75 mW, and by sign-off's
instance table 0.93 mW of the difference sits in the core clock tree's
buffers, mostly as switching power. We have not traced why. The slow and
typical corners were not rerun.
