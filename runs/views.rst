Hand-off views
==============

Views from r16
--------------

``make views`` wrote every hand-off view from the final database of r16 (the
build of main, flow inputs of commit bd8d955), each Liberty corner in a
session of its own, and ``make read-views`` read each one back with the tool
that consumes it. ``make read-views-case`` then failed on its two planted
faults (``the fast Liberty is no faster than the slow one``, and 120 routed
nets without parasitics at each corner), as it must. The make targets ran
in r16's build folder with the GDS and final database marked as old (``make
-o``), so that nothing upstream was redone, and took about ten minutes.

.. list-table::
   :header-rows: 1

   * - view
     - read back by
     - result on r16
   * - LEF
     - OpenROAD ``read_lef``
     - block of 2448 by 2448 um, 40 signal pins
   * - Liberty, slow and fast
     - OpenSTA, the block in a wrapper
     - 8 outputs timed, latest clock to output 7.984 ns slow, 5.358 ns fast
   * - netlist with SPEF, slow, typical and fast
     - OpenSTA, ``read_spef`` on the written netlist
     - 53,072 nets extracted, every routed net annotated
   * - SDC, each mode
     - OpenSTA ``read_sdc``, each mode at each corner
     - see below

Worst slack of the written netlist, SPEF and SDC (ns), from
``build/readback/*.txt``. A setup slack of 0.000 is a latch that borrows
time.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - hold slow
     - setup typical
     - hold typical
     - setup fast
     - hold fast
   * - func
     - -1.157 (``jtag_tdo``)
     - 0.068
     - met
     - 0.055
     - met
     - 0.037
   * - shift
     - met
     - 0.068
     - met
     - 0.055
     - met
     - 0.029
   * - capture
     - met
     - 0.068
     - met
     - 0.055
     - met
     - 0.037
   * - bist
     - -1.157 (``jtag_tdo``)
     - 0.068
     - met
     - 0.055
     - met
     - 0.037

These agree with sign-off's timing of r16 (``jtag_tdo`` -1.1569 ns in func
and bist at the slow corner, hold 0.0676, 0.0546 and 0.0367 ns in func, and
0.029 ns in shift at the fast corner). ``make check-pinout`` found 0
differences between the pinout and r16's DEF, and its case found the one
moved pad.

Views from r11
--------------

``make views`` wrote every hand-off view from the final database of r11,
the release build (flow inputs of commit 07e7936), and ``make read-views``
read each one back with the tool that consumes it. ``make read-views-case``
then failed on its two planted faults, as it must. The three steps took
from 22:08 to 22:28 on a machine that was running sign-off beside them. The
views carry r11's one timing miss (``jtag_tdo``, pending).

.. list-table::
   :header-rows: 1

   * - view
     - read back by
     - result on r11
   * - LEF
     - OpenROAD ``read_lef``
     - block of 2448 by 2448 um, 40 signal pins
   * - Liberty, slow and fast
     - OpenSTA, the block in a wrapper
     - 8 outputs timed, latest clock to output 7.959 ns slow, 5.353 ns fast
   * - netlist with SPEF, slow, typical and fast
     - OpenSTA, ``read_spef`` on the written netlist
     - 53,302 nets extracted, every routed net annotated
   * - SDC, each mode
     - OpenSTA ``read_sdc``, each mode at each corner
     - see below

Worst slack of the written netlist, SPEF and SDC (ns). A setup slack of
0.000 is a latch that borrows time.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - hold slow
     - setup typical
     - hold typical
     - setup fast
     - hold fast
   * - func
     - -1.166 (``jtag_tdo``)
     - 0.069
     - met
     - 0.052
     - met
     - 0.028
   * - shift
     - met
     - 0.069
     - met
     - 0.052
     - met
     - 0.028
   * - capture
     - met
     - 0.069
     - met
     - 0.052
     - met
     - 0.028
   * - bist
     - -1.166 (``jtag_tdo``)
     - 0.069
     - met
     - 0.052
     - met
     - 0.028

These agree with sign-off's timing of r11 (``jtag_tdo`` -1.1664 ns in func
and bist at the slow corner, every other path met).

Views from r9
-------------

``make views`` wrote every hand-off view from the final database of r9 (the
build of commit c11223d), and ``make read-views`` read each one back with
the tool that consumes it. ``make read-views-case`` then failed on its two
planted faults, as it must. The views carry r9's one timing miss
(``jtag_tdo``, pending).

.. list-table::
   :header-rows: 1

   * - view
     - read back by
     - result on r9
   * - LEF
     - OpenROAD ``read_lef``
     - block of 2448 by 2448 um, 40 signal pins
   * - Liberty, slow and fast
     - OpenSTA, the block in a wrapper
     - 8 outputs timed, latest clock to output 7.984 ns slow, 5.364 ns fast
   * - netlist with SPEF, slow, typical and fast
     - OpenSTA, ``read_spef`` on the written netlist
     - 53,510 nets extracted, every routed net annotated
   * - SDC, each mode
     - OpenSTA ``read_sdc``, each mode at each corner
     - see below

Worst slack of the written netlist, SPEF and SDC (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - hold slow
     - setup typical
     - hold typical
     - setup fast
     - hold fast
   * - func
     - -1.147 (``jtag_tdo``)
     - 0.090
     - met
     - 0.067
     - met
     - 0.018
   * - shift
     - met
     - 0.090
     - met
     - 0.067
     - met
     - 0.021
   * - capture
     - met
     - 0.090
     - met
     - 0.067
     - met
     - 0.035
   * - bist
     - -1.147 (``jtag_tdo``)
     - 0.090
     - met
     - 0.067
     - met
     - 0.018

These agree with sign-off's timing of r9 (``jtag_tdo`` -1.1473 ns in func
and bist at the slow corner, every other path met).

Views from r2 (views1)
----------------------

``make views`` wrote every hand-off view from the final database of r2, and
``make read-views`` read each one back with the tool that consumes it. The
views are not signed off, and their timing carries the misses of r2.

.. list-table::
   :header-rows: 1

   * - view
     - written by
     - read back by
     - result
   * - GDS with seal ring and fill
     - the ``gds`` rule, copied
     - not read back here
     - sign-off's DRC and LVS read it
   * - LEF
     - ORFS ``generate_abstract``
     - OpenROAD ``read_lef``
     - block of 2448 by 2448 um, 40 signal pins
   * - Liberty, slow and fast
     - ORFS ``generate_abstract``, one corner a call
     - OpenSTA, the block in a wrapper
     - latest clock to output 8.059 ns slow, 5.400 ns fast
   * - netlist
     - ``scripts/write_views.tcl``
     - OpenROAD, linked on the kit's Liberty
     - links, 375 antenna diodes kept
   * - SPEF, slow, typical and fast
     - ``scripts/write_views.tcl``
     - OpenSTA ``read_spef``
     - every routed net annotated
   * - SDC, func, shift, capture and bist
     - ``scripts/write_sdc.tcl``
     - OpenSTA ``read_sdc``
     - every mode times at every corner

The Liberty views come from two ORFS calls, ``CORNERS=slow`` and then
``CORNERS=fast``. The log of each call shows only that corner's libraries
being read, and the fast view's clock-to-output delays are two thirds of the
slow view's, so the fast view keeps its own delays. ``scripts/read_models.tcl``
fails when the fast view is no faster than the slow one.

The SPEF files come from one OpenRCX extraction with the flow's rules, which
are nominal. The slow and fast files scale its capacitance by 1.12 and 0.88
with ``adjust_rc``, as sign-off does (total 674.5, 602.2 and 529.9 pF). Each
``adjust_rc`` scales the extracted values, not the previous adjustment, which
our first fast file got wrong (0.786 of nominal). Setting the kit's via
resistance of 20 ohm a cut before extraction changed nothing, even at 1000
ohm, so the script leaves it out.

Netlist without antenna diodes
------------------------------

The first read-back used the flow's ``6_final.v``. The timer could not find
the antenna diodes that the SPEF connects to, and 55 routed nets were left
without parasitics::

   [WARNING STA-1648] kollam_tdoa_fast.spef line 1547761, instance ANTENNA_139:A not found.
   [WARNING STA-1650] net ANTENNA_48 not found.
   Error: read_views.tcl, 61 read_views: func does not time.

ORFS writes that netlist without physical-only cells, and it counts
``sg13g2_antennanp`` among them. ``scripts/write_views.tcl`` now writes the
netlist itself and removes only fillers, pad fillers, corners and bond pads.
Half of the 148 nets with a diode end on a macro pin, and hold moved most:

.. list-table:: func worst slack (ns)
   :header-rows: 1

   * - corner
     - setup, flow's netlist
     - setup, own netlist
     - hold, flow's netlist
     - hold, own netlist
   * - slow
     - -1.180
     - -1.181
     - -0.396
     - -0.041
   * - typical
     - 0.000
     - 0.000
     - -0.244
     - -0.009
   * - fast
     - 0.000
     - 0.000
     - -0.162
     - -0.025

Read-back timing
----------------

Worst slack in ns over all endpoints, outputs included, with the clocks
propagated, on-chip variation and recovery, removal and clock-gating checks
on. A setup slack of 0.000 is a latch that borrows time.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - -1.181
     - 0.000
     - 0.000
     - -0.041
     - -0.009
     - -0.025
   * - shift
     - 0.000
     - 0.000
     - 0.000
     - -0.983
     - -0.665
     - -0.501
   * - capture
     - -0.642
     - 0.000
     - 0.000
     - -0.041
     - -0.009
     - -0.025
   * - bist
     - -1.181
     - 0.000
     - 0.000
     - -0.041
     - -0.009
     - -0.025

These agree to the picosecond with the worst items of sign-off on r2 (setup
-0.642 and output setup -1.181 in func, hold -0.983 in shift and -0.041 in
func, all slow), so the views carry the parasitics and constraints that
sign-off timed. The func figure of -1.181 ns is ``jtag_tdo``.

``make views`` took 354 s on four cores: 33 s for each Liberty call, 42 s for
the netlist and the three SPEF files, and 42 to 78 s for each mode's SDC.
``make read-views`` took 274 s, about a minute for each mode and a second for
the models. ``make read-views-case`` took 71 s and failed both sessions as it
must, with 55 routed nets without parasitics in func.

What is left unchecked
----------------------

- The GDS is copied and not read back here.
- The Liberty views are timed only against each other, not against the
  flat netlist. They are written from the flow's own constraints
  (``6_final.sdc``, which holds ``test_mode`` low and times ``scan_en``) and
  from its nominal SPEF, at both corners.
- Both Liberty views name their library ``kollam_tdoa``, so OpenSTA warns
  (STA-1140) when one session reads the two into separate corners. The
  supply pins appear in them as plain inputs.
- No typical Liberty view is written.
