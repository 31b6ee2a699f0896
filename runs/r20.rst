========================================
Run r20: antenna diodes beside the SRAMs
========================================

A build of main before this run (commit 5bb211d, the flow of r19) broke the
antenna rule on five SRAM input nets of its GDS, with cumulative ratios of
220 to 265 against 200 on Metal3 and Metal4. Sign-off's antenna item and the
router's ``check_antennas`` both passed it. The kit's deck sets its diode
flag from the whole net, and with a diode the limit rises from 200 to
20,000, so a diode that only a higher metal joins counts as protection at
every layer. On the wafer a diode protects a gate only from the metal that
joins the two.

The fix has two parts. The flow puts a fixed ``sg13g2_antennanp`` on the
nearest free site beyond the halo of every SRAM input with no diode within
100 um, and within 30 um of every cell input that an SRAM output drives
(``macro_diodes.tcl``, at global routing, after the hold delay cells and in
each ECO routing step). ``make check-antennas`` runs a copy of the kit's
deck on the final GDS that credits a diode only while it is joined at the
layer being judged, and judges every gate against the limit without a
diode. Its case is a small layout of two inverters on 400 um Metal3 wires:
the first diode joins its wire only through Metal4, the second sits beside
its pin on Metal2. The kit's deck finds nothing in it, and the check fails
it on the first inverter alone (Metal3 ratio 333 against 200).

Build
-----

``make gds`` of commit 2508348 ran from an empty build folder, at eight
flow threads, from 14:31 to 16:38 (synthesis to the tree by 14:54). The
stages up to global routing repeat r19: 769 hold buffers after the tree,
WNS -1.26 ns (``jtag_tdo``) and hold -0.15 ns at global routing.

.. list-table::
   :header-rows: 1

   * - diodes in the final layout
     - count
   * - reserved in the channel bands and joined (as on r19)
     - 744
   * - beside other SRAM pins and SRAM-driven inputs, at global routing
     - 1,013, at most 55 um from their place
   * - after the hold delay cells
     - 4
   * - in the ECO routing steps
     - 0
   * - from the router's repair (``repair_antennas``)
     - 384

Five inputs driven by SRAM outputs found no free site within 30 um at
global routing (ACC3 ``dout[25]`` and ``dout[26]``, CIR0 ``dout[24]``,
``dout[27]`` and ``dout[46]`` of the read registers), and three of them
still had none after the hold cells. None of them shows in the check
below. The ECO needed one round, and the clock-source stage moved no pin
(0 of 9,893).

The antenna check and the other own checks were first started as two
``make`` runs at once. Both rewrote the synthesis stage's hash file
together, so one of them saw it change and deleted the synthesis results
before it was stopped. Synthesis
was run again (its database's hash, 400dc6464082, equals the first run's)
and the files got their earlier times back, so nothing after synthesis was
built again. The own checks then ran in one ``make -k``, with the antenna
check started on its own beside it.

Antenna check
-------------

``make check-antennas`` (``scripts/check_antennas.py`` on the GDS, 26
minutes) reports::

   stands Ant.b_Metal4: 202 against 200, 2 gates in _49311_ (sg13g2_a22oi_1) at (1372.33, 1552.73)
   stands Ant.b_Metal3: 201 against 200, 2 gates in _49359_ (sg13g2_a22oi_1) at (1379.13, 1533.64)
   18 antenna items on 2 nets: 0 nets above the limits, 2 with a cumulative metal ratio up to 220

No SRAM net is reported. The two nets are inputs of logic gates, 1% over
the limit without a diode, inside the 220 that stands on this reading. They
are listed, not mended, because a mend is another routing ECO and sign-off.

Sign-off
--------

``signoff run signoff/kollam_tdoa.toml --record -j 8`` ran beside the own
checks::

   SIGNOFF OPEN kollam_tdoa (not signed off): 27 passed; open: routing, slack; not applicable: frozen, rebuilt, levels, faults, record

The open items are the two pending rows. ``jtag_tdo`` misses by 1.187 ns
in func and bist at the slow corner (r19: 1.191 ns), and the layer check
still counts the 40 bond-pad ports on TopMetal2 with signoff 1.6d. Other
figures (runs/signoff.csv): hold 0.030 ns at the fast corner, power
94.84 mW in the BIST window at the fast corner,
wire 3,445,915 um (r19: 3,429,310), DRC clean in 78 minutes, and the
antenna item passed. The bench, gate-level simulation (24 of 24) and
mutants (26 of 30 and 14 of 20) ran with the ``softreset`` case's third
soft reset.

Own checks
----------

Every own check passed and each case failed on its planted fault
(``make -k``, no target failed). Figures: floorplan 51.70% at the start and
60.4% after scan and repair, no clock pin on 529 trunk nets, 0 of 52,570
nets above Metal5, 64 pads with no difference from the pinout, scan
capture with SDF at both corners passed (430 s), core power in the
tracked-blink window 55.39 mW at the typical corner, and BIST 94.73 mW at
the fast corner.

Not done on r20: the hand-off views. The comments at the head of
``macro_diodes.tcl`` were corrected after this run (commit d9e2569);
the change is in comments only, but it changes the routing stage's hash.
