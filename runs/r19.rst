==========================================
Runs r18 and r19: builds from empty folders
==========================================

Both runs start from an empty build folder at eight flow threads. r18
builds commit b2dd2e7, whose flow inputs equal those of bd8d955 (r16's).
r19 builds commit 913a1f2, main with the repeatable ordering of design
review R52 and the tree hook that moves only free-tree registers (R51).

r18
---

``make signoff`` of b2dd2e7 started at 20:23. Synthesis, floorplan and
placement came out byte for byte as r15's (r17, with CI beside it, had
differed from global placement on). The tree stage then differed: the hook
took the radio capture registers in another order, because it sorted odb
handles, and legalized to 2,703,325.1 um against 2,703,316.3. That led to
R52. Global routing read the same WNS and hold as r15 (-1.24 and -0.22 ns).
The ECO needed its second round as on r16 (func -0.230 ns, then -0.225),
and the clock-source stage again moved ``dout[14]`` and ``ctx_last[30]``
back to their gates (2 of 9,893 pins), after which func read -0.077 ns and
``jtag_tdo`` -1.157 ns. r18 was stopped during the GDS fill at 23:34 to
give the cores to r19's sign-off, so it has no sign-off.

r19
---

``make gds`` of 913a1f2 ran from 21:07 to 23:04 beside r18, at a lower
priority, so the cores were oversubscribed for most of it.

.. list-table::
   :header-rows: 1

   * - stage
     - r19
     - r16 (for comparison)
   * - tree
     - 769 hold buffers
     - 846
   * - global routing
     - WNS -1.26 ns (``jtag_tdo``), hold -0.15 ns
     - -1.24, -0.22
   * - ECO start, func and bist without ``jtag_tdo``
     - met (bist -0.237, shift and capture repaired in round 1)
     - -0.212 after round 1, second round needed
   * - ECO rounds
     - one; every mode met its start
     - two
   * - clock-source stage
     - 0 of 9,893 pins away from their source
     - 2 of 9,893 moved back
   * - ``jtag_tdo``, ECO extraction
     - -1.191 ns
     - -1.157 ns

Sign-off (``signoff run signoff/kollam_tdoa.toml --record -j 12``, from
23:35) and our own checks (the ``OWN_CHECKS`` list of ``make signoff``,
with ``make -k``) ran side by side on the GDS::

   PASS  equiv        6 of 6 items passed, 140 s
   OPEN  slack        76 of 78 items passed, 225 s
           fail output_setup/func/slow_1p08V_125C: -1.1905 ns ... to jtag_tdo; 1 of 8 endpoints miss
           fail output_setup/bist/slow_1p08V_125C: -1.1905 ns ... to jtag_tdo; 1 of 8 endpoints miss
   PASS  clocks       32 of 32 items passed, 484 s
   OPEN  routing      5 of 6 items passed, 548 s
   PASS  power        5 of 5 items passed, 1566 s
   PASS  lvs          26 of 26 items passed, 1633 s
   PASS  ir           2 of 2 items passed, 1798 s
   PASS  gatesim      24 of 24 items passed, 1829 s
   PASS  mutants      2 of 2 items passed, 2167 s
   PASS  drc          3 of 3 items passed, 3369 s
   SIGNOFF OPEN kollam_tdoa (not signed off): 26 passed; open: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The two open items are the pending rows, as on r16: ``jtag_tdo`` (1.191 ns
now, 0.034 ns worse than r16) and the bond-pad ``tool:`` row (40 ports,
signoff 1.6d). Equivalence passed without any move by the clock-source
stage. Other figures (runs/signoff.csv): hold 0.032 ns, power 94.73 mW in
the BIST window at the fast corner, wire 3,429,310 um. Our own checks all
passed and each case failed on its fault (``make -k`` ended rc 0 at 00:20).
Sign-off ended at 00:31.

Not done
--------

r19 is not one uninterrupted ``make signoff``: ``make gds`` built the GDS,
then sign-off and our own checks ran side by side, and r19 ran beside r18.
Its hand-off views, layout picture and the README's targets table were not
redone; the table still gives r16. The clone lay outside the project's
folder, so ``lock`` was N/A.
