=====================================
Run r15: seven port defects mended
=====================================

Run r15 is one uninterrupted ``make signoff`` of commit 4d5df23 in a fresh
clone with an empty build folder. The commit mends seven defects seen at the
ports of 333ca84 (design review R44 to R50) and splits the tree stage in two.
It carries the clock gates and tree of release 1.1's power batch, whose own
release steps are not part of this run.

Defects and their checks
------------------------

Each defect got a testbench check inside an existing bench run, and each
check was run on the RTL of 333ca84 first:

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - finding
     - check and run
     - on 333ca84
     - after the fix
   * - R44
     - ``arm_boundary``, 24 tracked trials with ``t_start`` 796 to 842
       cycles after a scan starts
     - 7 of 24 fail: two blinks lost, five report T early (``trial 7: T
       321103.218 for an arrival at 321136``)
     - trials 0 to 11 late misses, 12 to 23 exact
   * - R45
     - ``carrier_clean``, a clean anchor with a carrier phase of its own
       in every blink, at the reset gain; model test of the gain
       comparison
     - ``7 of 12 reports seen``; the model test gives 7 reports
     - 12 of 12; the model keeps f within 45 of 0
   * - R46
     - ``pick_change``, anchor 1's word 2 moved 2,150 to 2,592 cycles after
       each of anchor 0's decisions, and one disable
     - ``no report for blink 5 of anchor 0 after anchor 1 moved 2286
       cycles``, STATS2 9 missed
     - 16 of 16 reports
   * - R47
     - words 3 and 5 read after a write of all ones and before any write
       (``+test=resets``)
     - ``0xffffffff 0xa5a5a5a5, expected 0x0000ffff 0x0000a5a5``
     - as expected
   * - R48
     - ``spi_irq`` through three ``REPORT`` pops (``+test=sweep``)
     - ``spi_irq fell during the pop of report 0 with 2 more queued``
     - high through both pops
   * - R49
     - two ``CTX_DATA`` bursts across the end of BIST (``+test=bist``)
     - ``context word 3 of anchor 29 reads 0x1586ffc7``
     - zero
   * - R50
     - fe_clk stopped in a tracked blink (``+test=sweep``)
     - ``word 0 of anchor 0 is 0x08000501 ..., expected 0x08000509``
     - as expected

The carrier loop now steers on the change of its phase estimate between two
successive +1 symbols, and ``CARRIER_GAIN`` resets to 512, chosen in the
reference model (specification, Carrier loop). Every case folder was
generated again from the corrected model. The accumulator grew from 3,938 to
3,994 cells in a synthesis of the unit alone.

Bench, coverage and mutants on the merged RTL (4d5df23): bench 17 of 17
with the figures of 1.0 (2,035 and 16,132 cycles at LAG_COUNT 4, no sample
dropped), coverage 98.7% of lines and 97.1% of branches, mutants 26 of 30
and 14 of 20, at the bars. Survivors are listed by ``signoff run --only
mutants``; among them ``!sfd`` stuck at 1 in the tracker's abort condition,
which only an event in the single cycle between the SFD decision and the
tracker leaving its wait state would show.

Scout run t15 and the flow changes
----------------------------------

A scout run of 333ca84 (t15) went ahead of r15 on the same machine, to find
what the flow of 1.1 meets past the tree, which had never been routed.

The tree stage crashed in the hook's own session::

   repair_design -verbose -cap_margin 20 -slew_margin 20 -match_cell_footprint
   Signal 11 received
    4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
    5# rsz::RepairDesign::repairDriver(...)

With the timer rebuilt first (``sta::network_changed_non_sdc``) it stopped
at once with ``ORD-2018 Pin is not ITerm or BTerm or modITerm``. The same
database written just before repair and read in a fresh session repaired in
14 s. Repair after the tree now runs in a session of its own
(``flow/scripts/cts_repair.tcl``, commit 389ec50). t15 then gave 884 hold
buffers and setup WNS -1.241 ns (``jtag_tdo``) after the tree, global
routing in 32 minutes (WNS -1.26, ``jtag_tdo``), and detailed routing in 47
minutes with no violation and no antenna.

The ECO's checks on the routed result then failed::

   [ERROR FLW-0992] capture got worse in the ECO: slow_max_worst -0.548 ns against 0.000

The path runs from ``u_core.u_tracker.cir_tag_select[1]`` to
``host_mem_rdata[3]`` through cells of size 1 that drive 0.105 to 0.219 pF
of routed wire (slews 1.0 to 2.1 ns). Repair had judged its changed nets by
placement estimates. A second round of repair, routing and checks on the
routed result, run by hand on t15, met every mode but ``jtag_tdo``
(-1.214 ns in func and bist at the slow corner). The Makefile now runs that
second round when a check fails (commit ea57cd7).

Run r15
-------

r15 is ``make signoff`` of 4d5df23 from an empty build folder, which still
has the single ECO round.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree
     - 846 hold buffers, setup WNS -1.240 ns (``jtag_tdo``), TNS -2.106,
       hold met at both corners, no clock pin on a trunk
   * - global routing
     - 71 minutes, 641 hold buffers, WNS -1.24 (``jtag_tdo``), hold -0.22
       left to detailed routing and the ECO
   * - detailed routing
     - 56 minutes
   * - ECO, one round
     - func and bist -0.212 ns at the slow corner after routing, TNS -0.294
       against -0.275 estimated, so the check stopped the build

r15 has no GDS and no sign-off. The next build runs the ECO's second round
(ea57cd7) on the same flow.
