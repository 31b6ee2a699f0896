Closure run r5
==============

Run r5 is the first build on the outline frozen at RTL freeze, from commit
539df84: synthesis to detailed routing with eight threads, then the timing
ECO of commit 2fb3041 from a second worktree of that commit, so that the
ECO's scripts could not change under the run. Its RTL is r4's, so it carries
the gearbox path of R27, which only the next build (r6) fixes. r5 was not
taken through the final stage or sign-off.

Placement and routing
---------------------

The floorplan check passes: 52.04% of 2,940,743 um2 at the start, 60.7%
after scan and repair. Global routing with our own repair took 11 minutes
(r3: 38) without overflow. Detailed routing took 86 minutes beside other
runs and ended at zero violations.

The channel bands got 541 diodes for 3 channels; 203 facing pins found no
free site within 200 um, mostly along RPQ1. The antenna figures:

.. list-table::
   :header-rows: 1

   * - run
     - antenna nets after the first detailed route, then each round
   * - r3
     - 59, 17, 11, 12, 9, 10 left
   * - r4
     - 39, 5, 1, 1, 1, 1 left
   * - r5
     - 37, 3, 0

ECO routing
-----------

On r4 the ECO's routing step left 31 nets unrouted (R28). Reading r4's
repaired database showed exactly 31 nets with two or more pins and no
guide, all outputs of hold delay cells, none with a wire. The detailed
router routes only along guides, and a global router that has just read a
database holds no routes, so ``global_route -start_incremental`` followed
by ``-end_incremental`` printed nothing and routed nothing.

The step now takes the wires off the changed nets and runs
``global_route`` on the whole netlist. The global router passes over every
net that still has a wire::

   [INFO FLW-0993] 518 changed nets to route
   [INFO GRT-0014] Routed nets: 518
   [INFO FLW-0999] 7691 nets beside the changed cells routed again

Then the step checks that every changed net has a guide. With the global
routing left out (``ECO_ROUTE_CASE=no_global``) on r4's repaired database
it stops as it must::

   [ERROR FLW-0989] 31 changed nets have no global route: net27417 net27423 ...

A first trial of the new step on r4's database routed to zero violations,
but the script was edited while that run read it, and OpenROAD reads a
script as it goes, so the end of that run proves nothing. r5's ECO is the
test: detailed routing reached zero violations, the antenna round after it
went from 12 nets to 0, and no net was left unrouted.

ECO sessions
------------

Worst slack in ns at the slow corner, on the ECO's own extraction (start),
with placement estimates for the changed nets (after repair), and on a
fresh extraction after routing (check). Hold was met in every session at
both corners, at least +0.013 ns slow and +0.028 ns fast after routing.

.. list-table::
   :header-rows: 1

   * - mode
     - buffers and exchanges
     - setup start / after repair / check
     - hold slow at start
   * - shift
     - 99 drivers of SRAM inputs, 6 weak drivers
     - -0.839 / met / met
     - -0.989
   * - capture
     - 52 buffers in chains removed, 18 weak drivers
     - -0.954 / -0.269 / -0.326
     - met
   * - bist
     - 1 weak driver, 16 radio chain cells exchanged
     - -1.254 / -1.728 / -1.820
     - met
   * - func
     - 1 weak driver
     - -1.728 / -1.777 / not run
     - met

The bist check stopped the stage, as it should when a mode ends worse than
it started::

   [ERROR FLW-0992] bist got worse in the ECO: slow_max_worst -1.820 ns against -1.254

What the routed ECO database shows in func (slow corner, sign-off's
constraints, the ECO's extraction):

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
     - cause
   * - ``jtag_tdo``
     - -1.820
     - ``tdo_oe_reg`` to the pad's enable now runs through two drive
       buffers in series (``eco_drive_125``, ``eco_drive_124``). The capture
       session buffered the enable net, legalization put that buffer 280 um
       from its driver because the rows beside the pad ring are full, and
       the bist session then buffered the driver of that new long net.
   * - ``fall_data[4]``, ``[17]``
     - -0.19
     - falling-edge radio capture. The bist session could exchange only
       the last cell of a chain, and took it down to ``buf_1`` where it
       could (``fall_data[17]``: setup -0.318 ns beside 0.490 ns of fast
       hold by the session's own figures).
   * - ``head_group[36]``
     - -0.33
     - the gearbox path of R27 (r4's RTL)

The ECO now leaves nets into a pad and the inputs of its own drive buffers
alone, and trims a radio chain one cell at a time at any cell with a single
load, each time choosing the exchange that best balances slow setup and
fast hold. For ``fall_data[17]`` (setup -0.318 ns, fast hold 0.490 ns by the
session's own figures) the table of cell delays then gives a ``dlygate4sd3``
to ``buf_1`` and a ``dlygate4sd1`` to ``buf_1``, about +0.30 ns of setup and
+0.27 ns of hold.

Run r6
------

Run r6 is built from commit 4b9e07e onwards with the gearbox fix of R27 on
the same frozen outline: synthesis to CTS in 25 minutes, global and detailed
routing in 112 minutes (zero violations, no antenna net left after the
rounds), then the ECO of commit b356816.

The gearbox fix passed sign-off's function checks on its own (``--only
bench,coverage,mutants``, three cores on a loaded machine, 115 minutes):
bench 17 of 17, 98.3% of lines and 96.2% of branches, and 27 of 30 and 16 of
20 mutants killed, the same survivors as in the run record "Closure run r3".

.. list-table:: ECO on r6, worst slack in ns at the slow corner
   :header-rows: 1

   * - mode
     - buffers and exchanges
     - setup start / after repair / check
     - hold after routing, slow / fast
   * - shift
     - 105 drivers of SRAM inputs, 5 weak drivers
     - -1.016 / met / met
     - +0.015 / +0.023 (start -0.967 / -0.545)
   * - capture
     - 26 weak drivers
     - -0.641 / -0.038 / -0.133
     - +0.015 / +0.036
   * - bist
     - 16 radio chain cells exchanged
     - -1.259 / -1.469 / -1.569
     - +0.015 / +0.036
   * - func
     - none
     - -1.469 / -1.511 / not run
     -

The routing step routed its 515 changed nets and left none unrouted, so
R28 is closed. The bist check stopped the stage again on ``jtag_tdo``
(``FLW-0992``, -1.569 against -1.259). The repair resized one cell on that
path and read -1.244 in its own view; routed, ``tdo_oe_reg`` drives
0.106 pF in 0.653 ns and its gate 0.393 ns, so the path is slower than on
r3 (-1.163) without any drive buffer on it, and the cause is not settled.
Every other figure improved, so the ECO database was taken into the final
stage and the fill by hand, as on r3, and the full sign-off run was made on
it.

What the routed ECO database still misses in func and capture, besides
``jtag_tdo`` (slow corner, the ECO's extraction):

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
     - cause
   * - ``head_group[7]`` to ``head_group[37]``
     - -0.133
     - the group counter's upper 32 bits increment through a ripple of
       about 45 ``nor2``/``inv`` stages (6.3 ns). R27 took the fresh load
       off this path, and what is left is the increment itself, which
       synthesis did not speed up.
   * - ``fe_data[0]`` to ``fall_data[0]``, and to ``fall_data[10]``'s scan input
     - -0.036, -0.042
     - the chain's last cell (``radio_delay_109``) also feeds the scan
       input of scan chain 0, whose first register is ``fall_data[10]``, so
       the trim, which exchanges only cells with a single load, passed over
       the whole chain.

Sign-off on r6
--------------

The full ``signoff run`` on r6 ran from a checkout of commit b356816 with
``--record`` on eleven cores. By slack (4,350 s) it had passed lock, design,
size, structure, equiv, placement, crossings (16 of 16), lvs, bench, power,
coverage, parasitics and corners. Antenna and grid failed only on their
pending rows, which match nothing on r6. Hold and recovery are met in every
mode at both corners. Setup and ``jtag_tdo`` fail::

   fail setup/func/slow_1p08V_125C: -0.41704 ns, u_core.u_first_path.state[4]$_DFF_PN0_/Q
        to u_core.u_first_path.step[4]$_DFFE_PN0P_/D; 24 of 20489 endpoints miss, by 2.422 ns in all
   fail output_setup/func/slow_1p08V_125C: -1.6405 ns, u_core.u_jtag_tap.tdo_oe_reg$_DFF_NN0_/Q to jtag_tdo

.. list-table:: Setup misses in func at the slow corner, sign-off against the ECO's extraction
   :header-rows: 1

   * - endpoint
     - sign-off (ns)
     - ECO (ns)
     - cause
   * - ``u_first_path.step[1]`` to ``[4]``
     - -0.263 to -0.417
     - +0.106 at ``step[4]``
     - ``_50541_`` (``o21ai_1``) drives 222 fF in 3.10 ns on its rising
       edge; the ECO's extraction reads 198 fF and 2.19 ns, so the path was
       inside the ECO's margin but not failing when its drive rule ran
   * - ``head_group[37]``
     - -0.241
     - -0.133
     - R29
   * - ``fall_data[10]`` scan input, ``fall_data[0]``
     - -0.028, -0.022
     - -0.042, -0.036
     - R30
   * - ``jtag_tdo``
     - -1.641
     - -1.569
     - the enable register, upsized by the ECO, moved about 240 um from
       its gate

Our own checks on r6's final layout (from a second checkout of b356816 and
the scripts of commit a31f532 for the scan check): the floorplan check
passes (52.00% at the start, 60.7% after placement) and fails on its broken
case; the shift simulation passes through all eight chains and fails on
every broken chain; the four-state simulation passes on the RTL and the
final netlist and fails on the broken RTL; the TopMetal2 spacing check finds
no violation; the static drop is 0.83% on VDD and 1.07% on VSS at the
tracked blinks' peak and 0.85% and 1.22% at the BIST peak (worst beside
``hold26414`` at 1,476 by 839 um on VDD and ``clkbuf_7_87__f_clk_core_regs``
at 1,000 by 1,698 um on VSS), and fails at three times the activity; no
signal wire is above Metal5; the pinout document matches the DEF and fails
on a moved pad; the scan capture simulation with the tester's timing
passes at both corners (9,176 strobed bits, 0 mismatches). The chain
writer and the shift simulation first stopped on r6 because the scan-out
multiplexers' select now comes through the ``test_mode`` buffer tree; both
follow it back to the pad since.

Sign-off reads the extracted capacitance 12% up at the slow corner and 12%
down at the fast one (``*C_UNIT 1.12 PF`` and ``0.88 PF`` in its SPEF), where
the ECO read its typical extraction at both corners: 198 fF against 222 fF
on ``_50541_``'s net. The ECO now writes a copy of its SPEF for each corner
with the unit scaled. On r6's routed ECO database its func check then reads
-1.641 ns worst and -4.062 ns total at the slow corner, where sign-off reads
-1.6405 and -4.063, so the ECO repairs what sign-off will judge. Sign-off's
ir check passes on r6 (its pending row matches nothing).
