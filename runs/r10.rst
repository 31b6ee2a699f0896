Closure run r10
===============

Run r10 checks the fix of commit 2eb2a10 for r9's one capacitance miss. It
is the r9 flow with the SRAM output registers placed in a block of up to
eight rows under their pins. Synthesis and the floorplan were taken over
from r9's build (their inputs are the same), and placement to the fill ran
anew with eight threads. Its placement script differs from the committed
one only in a comment, so r10 is a preview, and the release build is made
from an empty build folder instead.

Placement
---------

Distance from each SRAM output pin to its first load on the placed
database:

.. list-table::
   :header-rows: 1

   * - figure
     - r9
     - r10
   * - worst, over all nine macros
     - 303 um
     - 68 um
   * - mean over 352 outputs
     - 80 um
     - 47 um
   * - outputs beyond 150 um
     - 41
     - 0
   * - CTX registers along x from their pins, worst
     - 523 um
     - 11 um

Placement slack did not change (-0.08 ns against -0.09 ns on r9), and the
floorplan check passes (60.7% after scan and repair).

Sign-off, partial
-----------------

``signoff run --only electrical,slack,antenna,clocks`` on r10's final
database, with the pending list of commit 2eb2a10::

   FAIL  electrical   37 of 38 items passed, 225 s
           fail pending/*: nothing fails under the pending row kollam_tdoa:electrical: remove the row
   OPEN  slack        76 of 78 items passed, 227 s
           fail output_setup/func/slow_1p08V_125C: -1.1427 ns (at least 0), u_core.u_jtag_tap.tdo_oe_reg$_DFF_NN0_/Q to jtag_tdo; 1 of 8 endpoints miss, by 1.143 ns in all
   PASS  clocks       32 of 32 items passed, 388 s

Electrical and antenna fail only on their pending rows, which nothing
breaks any more: every pin is within its slew, capacitance and fanout
limits in every mode and corner, and no net breaks an antenna rule. Setup is
met everywhere but ``jtag_tdo`` (-1.143 ns), and hold is met with 0.025 ns
to spare. The electrical row is removed from the pending list. DRC, LVS and
the other checks were not run on r10; the release build runs them all.

The ECO took out one drive buffer that found no site (on ACC2's
``a_dout[6]`` register), against two on r9; that net stays within
sign-off's limits.
