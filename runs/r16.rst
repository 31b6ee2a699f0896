========
Run r16
========

Run r16 is the layout of main with the seven port defects mended (design
review R44 to R50) and the clock gates and tree of release 1.1's power
batch, taken to a filled GDS and a full sign-off.

How it was built
----------------

r16 continues r15's build folder (run record "Run r15: seven port defects
mended"). r15 was ``make signoff`` of 4d5df23 from an empty build folder and
stopped at the ECO's check. The later commits change no input of synthesis,
floorplan, placement, tree or routing, so at b213d13 every stage hash up to
routing matched and those stages were kept (tree: 846 hold buffers; global
routing: 641; detailed routing: 56 minutes, no violation).

1. ``make signoff`` at b213d13 ran the ECO with its second round (commit
   ea57cd7), the final stage, the GDS and the sign-off. The sign-off was
   stopped once its equivalence check had failed (below).
2. The clock-source stage went in (commit bd8d955). ``make gds`` at that
   commit kept the ECO's database, ran the new stage, and built the final
   stage and the GDS again (GDS at 16:50).
3. The sign-off command of ``make signoff`` (``signoff run
   signoff/kollam_tdoa.toml --record -j 12``) and our own checks of ``make
   signoff`` (its ``OWN_CHECKS`` list, with ``make -k``) then ran side by
   side on that GDS, in place of one after the other, to end inside the
   session.

The clone lay outside the project's usual folder, so sign-off's ``lock``
check found no lock to compare with (N/A); ``signoff lock`` was run on the
main checkout instead (below).

ECO
---

The first round repeats r15 exactly: the repair sessions changed 542 nets,
routing took 20 minutes, and the checks on fresh parasitics read func and
bist at -0.212 ns (TNS -0.294 against -0.275 estimated). The second round
started from that routed result, changed 36 nets (16 cells in shift, 2 in
capture, none in bist and func), routed them and 1,449 neighbours in about
ten minutes, and its checks met every mode's own start:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (without ``jtag_tdo``)
     - ``jtag_tdo``, slow
     - hold, slow
     - hold, fast
   * - shift
     - met
     - 5.993
     - 0.068
     - 0.030
   * - capture
     - met
     - 10.993
     - 0.068
     - 0.036
   * - bist, func
     - -0.209
     - -1.157
     - 0.068
     - 0.036

The -0.209 ns path runs from ``u_core.u_spi_slave.miso_enable`` through one
``nand2b_2`` into the enable of the ``spi_miso`` pad (3.43 ns into 3.25 pF),
against the reference register nearest the mean clock arrival.

Equivalence: two registers off their gated clocks
--------------------------------------------------

The first sign-off of this GDS failed one check::

   FAIL  equiv        5 of 6 items passed, 717 s
           fail registers: 1 of 9765 registers' next states differ from the synthesised netlist: u_core.u_report_queue.u_rpq_ram1.u_read_register.dout[14]

In the final netlist that register's clock came from ``clk_edge_buf_0``, whose
input was ``host_output_clk_net``, the free-clock branch of the host output
registers, and not from the SRAM read register's gated clock. The tree's
hook gathers the host output registers as every register within two cells
of the ``spi_miso`` and ``spi_irq`` pad inputs. Through the scan-out muxes
ahead of those pads that reaches the last register of two scan chains, and
the hook moved their clock pins onto its branch whatever clock they had.
With the clock gates of release 1.1 that changes what the register loads.

The new stage after the ECO (``flow/scripts/eco_clock_sources.tcl``, commit
bd8d955) traces every clock pin back through buffers and inverters to its
source (a clock pad or a clock gate's output, with the inverters' parity),
on the placed database and on the ECO's result. On r16 it found::

   [INFO FLW-0935] 2 of 9893 clock pins away from their source
   [INFO FLW-0937] u_core.u_report_queue.u_rpq_ram1.u_read_register.dout\[14\]$_DFF_P_/CLK: from u_pad_n_clk/p2c back to u_core.u_report_queue.u_rpq_ram1.u_read_register.u_dout_gate.u_cell/GCLK on clknet_3_1__leaf_u_core.u_report_queue.u_rpq_ram1.u_read_register.dout_clk, driver 27.2 um away
   [INFO FLW-0937] u_core.u_tracker.ctx_last\[30\]$_DFF_PN0_/CLK: from u_pad_n_clk/p2c back to u_core.u_tracker.u_context_gate.u_cell/GCLK on clknet_leaf_13_u_core.u_tracker.context_clk, driver 44.0 um away

The second register, ``ctx_last[30]``, was not named by the equivalence
check. The stage's first version took the radio branch's own inverters for
other sources (20 falling-edge capture registers); it now follows inverters
and compares their parity, and finds the two pins above and no other. The
stage routed the three changed nets and 274 neighbours with no violation
and no antenna, and its checks met every mode's start. Taking the two
registers and their long wires off the host branch also moved the host
output registers' clock earlier: func and bist went from -0.209 to
-0.056 ns (``spi_miso`` again) by the ECO's own extraction. The final
stage reads setup WNS -1.133 ns (``jtag_tdo``), hold 0.098 ns at the slow
corner and 0.017 ns at the fast one.

The tree's hook itself is unchanged, so a new build still moves the two
pins and the stage moves them back (design review R51).

Host output ports
-----------------

Before the stage above, a move of the host output branch's tap was tried
on a copy of the ECO's result (a script outside the tree, with the lead
measured midway between the early and the late arrival as sign-off
measures it). The branch stood 0.131 ns ahead of the mean at the slow
corner and 0.054 at the fast one. Of the 380 nets of the register tree,
none brought the lead between 0.131 and 0.29 ns with the buffer's input
slew under 0.15 ns by the placement estimate (``clknet_2_3_0``: 0.241 ns
at 0.186 ns slew). The 0.29 ns bound came from the tree stage's own
comment ("the 0.3 ns that port registers may stand"); sign-off's port-skew
items on r16 show that this chip, with macros, is allowed 0.5 ns for
``clk``, so the scout was stricter than it needed to be. A
stronger driver on the pad's enable (``buf_8``) and a stronger register
(``sdfrbpq_2``) each made the path worse by the same estimate (-0.259 and
-0.286 ns). The move was not made.

Sign-off
--------

The sign-off of the GDS with the clock-source stage (``signoff run
signoff/kollam_tdoa.toml --record -j 12``, started at 17:12, 61 minutes of
it in DRC) ended::

   SIGNOFF OPEN kollam_tdoa (not signed off): 26 passed; open: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 76 of 78; open ``output_setup/func/slow_1p08V_125C`` and
       ``output_setup/bist/slow_1p08V_125C``: -1.1569 ns, ``jtag_tdo``
       alone (1 of 8 output endpoints); hold at least 0.0676 ns (slow),
       0.0546 (typical), 0.0367 (fast) in func, 0.0292 in shift (fast)
   * - routing
     - 5 of 6; open ``top_layer``, the 40 signal ports on their bond pads
       (``tool:``), tried again with signoff 1.6d
   * - equiv
     - 6 of 6: 9,765 registers' next states, clocks and resets and 2,566
       macro inputs equal to the synthesized netlist
   * - clocks
     - 32 of 32; clock-pin slew at most 146.89 ps (typical); ``clk`` port
       registers at most 0.225 ns from the mean (bound 0.5 ns), ``spi_irq``
       the farthest
   * - electrical, corners, parasitics, sdc, constrained, exceptions
     - 37, 18, 3, 40, 33 and 3 items, all passed
   * - bench, gatesim
     - 17 of 17; 24 of 24 on the synthesized and final netlists from three
       random starts and all ones
   * - coverage, mutants
     - 98.746% of lines, 97.179% of branches; 26 of 30 and 14 of 20
   * - power, ir
     - 94.84 mW in the BIST window at the fast corner; ``VDD`` 5.91 mV
       (0.447%), ``VSS`` 4.77 mV (0.361%)
   * - lvs, drc, grid, macros, antenna
     - pass; DRC ran 863 rules with density, 836 Pad.fR markers inside the
       kit's pads not counted
   * - lock
     - not applicable: the clone's parent folder holds no lock.
       ``signoff lock`` on the main checkout: ``LOCK PASS``

The recorded figures are in runs/signoff.csv (setup -1.15689 ns, hold
0.029169 ns, 45,079 cells after synthesis, 94.8386 mW, tracked release
1,017.5 and cold search 8,066 cycles at 8 lag accumulators).

Own checks
----------

Our own checks of ``make signoff`` ran with ``make -k`` beside the sign-off
command, on the same GDS (finished at 18:05). Every check passed, and every
failing case failed on its fault but one:

::

   make: *** [Makefile:279: power-case] Error 1

The IR check's case at three times the BIST activity gave ``VDD`` 17.72 mV
(1.342%) and ``VSS`` 14.30 mV (1.083%), under the 1.6% bar, so the check
passed where it must fail. The BIST window's own drop is 0.448% on r16
against 0.63% on r11, since the clock gates of 1.1 cut its power from
144.2 to 94.7 mW. The case now takes five times the activity (commit
74787dd) and fails as it must, at 2.237% and 1.805%.

.. list-table::
   :header-rows: 1

   * - check
     - result on r16
   * - check-floorplan
     - pass: 51.70% at the start, 60.4% after scan and repair; its case
       fails with 4 planted faults
   * - check-clock-pins
     - pass on the tree's and the final database (532 trunk nets); its case
       finds the latch moved back
   * - check-tm2
     - pass: 248 TopMetal2 shapes, 151 wide, no violation
   * - check-scan
     - pass in 223 s: chains 0 to 3 of 1,221 flops, 4 to 7 of 1,220, three
       lockup latches; every broken chain fails
   * - four-state, four-state-netlist
     - pass; the case fails with 1,252 unknown values
   * - power
     - tracked blinks 59.56 mW (``VDD`` 4.07 mV, ``VSS`` 3.12 mV) and BIST
       94.73 mW (5.91 and 4.77 mV) at the fast corner; the tracked-blink
       window at the typical corner 48.07 mW by OpenSTA, 55.54 mW with the
       macros' counted accesses (clock 24.05 mW, 50%); the breakdown's case
       fails
   * - check-layers
     - 0 of 53,030 nets above Metal5; the case finds 1
   * - check-pinout
     - 64 pads, 0 differences; the case finds 1
   * - check-capture
     - 0 mismatches at both corners (9,083 strobed bits); every case fails

The tracked-blink window's 55.54 mW at the typical corner is 44.5% below
1.0's 100.15 mW on its routed layout (run record "Power breakdown of
1.0"), with the same window and script.

Scout r17: head from an empty build folder
------------------------------------------

A fresh clone of commit 078a3cf with an empty build folder ran ``make cts``
on eight threads while the test command ran in another clone beside it.
Synthesis and the floorplan gave databases identical byte for byte to
r15's, and every stage hash matched. Global placement did not: its first
initial-placement iteration already differs (HPWL 11,775,881,745 against
r15's 11,775,898,545, from the same input database), and the tree stage
then ended with 905 hold buffers against 846, setup WNS -1.229 ns
(``jtag_tdo``) against -1.240, and 480 trunk nets against 532. A rebuild of
main in a fresh clone therefore gives a layout that differs from r16 in
detail, as the rebuild r13 of release 1.0 differed from r11, and its figures
would be its own. The cause of the difference in global placement was not
found; r12 had repeated r11 exactly with nothing running beside it.

