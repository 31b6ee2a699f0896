Power breakdown of 1.0
======================

Release 1.0 (commit 1543628) was built again from an empty build folder on
this machine (run r13, ``make final``, eight flow threads) and measured in the
tracked-blink window of the workload run, from ``peak_start_ns`` 1,353,463 to
``peak_end_ns`` 2,144,317 ns (110,733 cycles of ``clk``), at the typical
corner (1.20 V, 25 C) and at the fast corner (1.32 V, -40 C). The activity
comes from the workload run on r13's final netlist (``power_activity.py``,
every pin annotated), the parasitics from the flow's extraction
(``6_final.spef``) and the power from OpenSTA through
``scripts/power_breakdown.tcl``, which ``make power`` now runs. The figures
are those of the script as corrected below (Liberty).

r13 is not a bit-for-bit repeat of r11 and r12 on the machine of those runs:
its ECO changed 530 nets against 477, and sign-off's power check reads
143.57 mW in the BIST window against 143.30 mW on r11. Every figure below is
r13's.

By class
--------

.. list-table::
   :header-rows: 1

   * - class
     - typical (mW)
     - fast (mW)
   * - clock buffers and inverters (1,903 ``sg13g2_buf_16``)
     - 35.39
     - 45.46
   * - dummy loads on clock nets
     - 2.70
     - 3.41
   * - clock gates (7)
     - 0.02
     - 0.02
   * - clock pins of flip-flops and latches
     - 28.41
     - 34.10
   * - clock nets from the pads
     - 0.05
     - 0.06
   * - rest of the flip-flops and latches
     - 5.55
     - 6.85
   * - combinational logic
     - 4.49
     - 5.66
   * - macros, by OpenSTA
     - 16.67
     - 21.75
   * - pads
     - 0.14
     - 0.18
   * - leakage, all cells
     - 0.02
     - 0.04
   * - total by OpenSTA (classes add up within 0.003%)
     - 93.45
     - 117.53
   * - core, cells and macros with counted accesses
     - 100.15
     - 125.96

The clock network takes 71% at both corners.

The clock-pin share of each register comes from a second evaluation in which
every other pin of the registers keeps its duty but does not toggle, so that
the register's internal power is that of its clock pin alone. OpenSTA's
per-pin trace gives the same figure.

By unit
-------

Synthesis keeps the hierarchy in the names of registers, gates, macros and
ties only, so each of the other 36,000 cells goes to the unit that holds
more than half of its loads, or to the clock tree or the repair buffers.
"Gated" is the share of the unit's flip-flops behind a clock gate, and "off"
the share of the window in which those gates are closed.

.. list-table::
   :header-rows: 1

   * - unit
     - total (mW)
     - clock (mW)
     - flip-flops
     - gated
     - off
   * - ``tracker``
     - 16.10
     - 16.05
     - 1,399
     - 0%
     - 
   * - ``coh_accumulator``
     - 12.43
     - 8.69
     - 808
     - 0%
     - 
   * - clock tree
     - 7.52
     - 7.52
     - 
     - 
     - 
   * - ``derotator``
     - 6.65
     - 5.46
     - 526
     - 0%
     - 
   * - ``sample_gearbox``
     - 6.04
     - 4.33
     - 412
     - 0%
     - 
   * - ``first_path``
     - 5.80
     - 5.37
     - 3,929
     - 89.6%
     - 98.1%
   * - ``acc_ram0`` to ``acc_ram3``, each
     - 4.72 to 4.84, of which 4.17 in the macro
     - 0.16 to 0.38
     - 32 to 45
     - 0%
     - 
   * - ``host_regs``
     - 4.22
     - 4.18
     - 523
     - 23.5%
     - 100%
   * - ``lag_array``
     - 3.98
     - 3.59
     - 669
     - 53.2%
     - 88.4%
   * - ``report_queue``
     - 3.09
     - 3.08
     - 251
     - 0%
     - 
   * - ``sample_fifo``
     - 2.27
     - 2.01
     - 422
     - 0%
     - 
   * - ``mbist``
     - 2.03
     - 2.00
     - 172
     - 0%
     - 
   * - ``time_sync``
     - 1.39
     - 1.34
     - 144
     - 0%
     - 

The tracker's logic draws 0.05 mW in the window and its clock 16.05 mW. Of
the 9,769 flip-flops, 40.9% sit behind one of the seven gates of 1.0, most of
them the first-path store.

Register enables
----------------

``scripts/register_activity.py`` elaborates the RTL with Yosys so that every
enable of a register bank is a net of its own, runs the workload run on that
netlist and reads each enable's duty in the same window. Of 9,096 flip-flops
on ``clk``, 3,999 are behind the seven gates and 5,205 are clocked in an
average cycle. Of the rest:

.. list-table::
   :header-rows: 1

   * - enable duty in the window
     - flip-flops
   * - under 10%
     - 2,125
   * - 10% to 50%
     - 725
   * - over 50%
     - 248
   * - no enable, output toggles in under 1% of cycles
     - 1,427
   * - no enable, toggles more often
     - 1,268

1,950 flip-flops have an enable asserted in under 1% of the cycles, and
1,833 of them sit in banks of eight or more, 662 of those in the tracker.

Macros
------

.. list-table::
   :header-rows: 1

   * - macro
     - cycles enabled
     - reads per cycle
     - writes per cycle
     - reads used
     - counted (mW, typical)
   * - ``acc_ram0`` to ``acc_ram3``, each
     - 88.2%
     - 0.7985
     - 0.5918
     - 86.3%
     - 5.86
   * - ``ctx_ram``
     - 1.2%
     - 0.0111
     - 0.0007
     - 50%
     - 0.05
   * - ``cir_ram0``
     - 0.3%
     - 0.0013
     - 0.0016
     - 100%
     - 0.02
   * - ``cir_ram1``
     - 0
     - 0
     - 0
     - 
     - 0.00
   * - ``rpq_ram0``, ``rpq_ram1``
     - 0.02%
     - 0.0001
     - 0.0001
     - 100%
     - 0.00

Of each accumulator macro's 88,420 reads in the window, 64,008 of the 64,052
accumulation reads are used, and 12,284 of the 24,368 reads of the lag
search: the others fetch rows that meet a zero code element. The context
scan reads words 2 and 3 of anchors that word 0 has just shown disabled (616
reads, about 0.02 mW). OpenSTA weighs the access energies by the product of
the enables' duties, although ``MEN`` is one net with ``REN`` or ``WEN``, so
it reads the macros 6.84 mW low at the typical corner (23.51 mW counted,
16.67 mW by OpenSTA).

What is estimated
-----------------

- The clock pin of ``sg13g2_sdfrbpq_1`` has one energy entry without a
  condition beside its conditional ones, and OpenSTA adds it in every
  state. It is 16.49 of the 28.40 mW of clock pins. If it applied only to
  the states that no condition covers, the clock pins would draw about
  12 mW less at the typical corner. Sign-off reads the same Liberty with
  the same tool, so both releases are measured alike.
- The simulation has no delays, so glitch power is left out, and the SRAMs'
  fast Liberty is at -55 C.
- The figures of the clock-tree database (92.35 mW by OpenSTA, 99.03 mW with
  counted accesses, at the typical corner) use parasitics estimated from
  placement. They lie within 1.2% of the final ones, which is why later
  changes are judged there first.

Liberty
-------

The first version of the script read the kit's standard-cell Liberty, whose
input pins carry a capacitance range with its top a median 15% above the
nominal value, and OpenSTA charges a net's switching power at the top. It
also read the SRAM Liberty as it is, whose read data have a rising-edge arc
from the clock, and OpenSTA then drops the activity set on those 352 nets.
Together they put our BIST figure of r13 at 144.53 mW against sign-off's
143.57 mW, 0.67% high, mostly in the switching power of the clock buffers
(the design review's Known weaknesses listed this since r9). The script now
reads the flow platform's standard-cell Liberty, as synthesis, timing and
sign-off do, and a copy of the SRAM Liberty in its output folder with that
arc made combinational, and gives 143.48 mW, 0.07% under sign-off. What is
left is the ``jtag_tdo`` pad, which the bench's pull-up holds high when the
pad lets go while our trace has it low (0.15 mW on the I/O supply), and one
toggle counted at the window's start. In the tracked blinks the correction
moves the total from 93.98 to 93.45 mW at the typical corner.
