Trial run r14 of release 1.1
============================

Run r14 builds the RTL and flow of release 1.1 (commit df596d4: the gates
of P2 to P6, the clock tree of P1, the tree hook that finds latches and the
falling-edge JTAG inputs) from an empty build folder, eight flow threads, to
judge the power plan after the tree, before routing. The RTL changes of
commit 51261ce, which only rewrite six gated blocks for branch coverage,
came after it, as did the ECO's hold on the ``jtag_tdo`` path (a67b311).

Power after the tree
--------------------

The activity is the workload run on r14's clock-tree netlist, the parasitics
are estimated from placement, and both releases are measured with the same
script on the same kind of database (``power_breakdown.tcl``, with the
Liberty correction of the run record "Power breakdown of 1.0"):

.. list-table::
   :header-rows: 1

   * - tracked-blink window
     - 1.0 (r13, tree)
     - 1.1 (r14, tree)
     - change
   * - core power, counted macro accesses, typical
     - 99.03 mW
     - 54.18 mW
     - -45.3%
   * - core power, counted macro accesses, fast
     - 124.72 mW
     - 68.29 mW
     - -45.2%
   * - clock network, typical
     - 66.02 mW
     - 23.29 mW
     - -64.7%
   * - of it clock buffers and dummy loads
     - 37.51 mW
     - 10.63 mW
     - 
   * - of it register clock pins
     - 28.41 mW
     - 12.43 mW
     - 
   * - flip-flops without their clock pins
     - 5.42 mW
     - 5.18 mW
     - 
   * - combinational logic
     - 4.06 mW
     - 3.86 mW
     - 
   * - macros, counted accesses, typical
     - 23.52 mW
     - 21.84 mW
     - -1.68 mW

The target, 20% less than 1.0 at the typical corner, is met by more than
twice over after the tree. By unit the tracker falls from 15.94 to
2.24 mW, the first path from 5.77 to 1.09, the report queue from 2.97 to
0.12 and the BIST controller from 2.03 to 0.05 mW. 55 gates now hold 87% of
the tracker's flip-flops, 99.7% of the first path's and 97% of the report
queue's, and those units' gates are closed in 98 to 100% of the window on
average. The accumulator reads
per macro fall from 88,420 to 76,336 in the window (P6), which the counted
macro figure shows as 1.68 mW.

Timing
------

After the tree the hook reported a setup WNS of -1.262 ns at the slow
corner (``jtag_tdo``, as on 1.0) but a TNS of -4.892 ns against 1.0's
-1.358, with 97 endpoints under the repair margin, and 1,627 hold buffers
against 1.0's 480. The cause is the balance of the gated branches. The hook
delays the free tree at its root until the latest gated branch is met (eight
``buf_4``, free mean 2.157 to 3.085 ns) and then moves each early gate to a
trunk tap whose arrival comes nearest its target. With 55 gates the taps do
not serve them all:

.. list-table::
   :header-rows: 1

   * - gate
     - clock pin (ns)
     - target (ns)
   * - ``u_first_path.u_search_gate``
     - 2.968
     - 2.274
   * - ``u_tracker.u_cir_port_gate``
     - 1.773
     - 2.297
   * - ``u_report_queue.u_head_gate``
     - 3.104
     - 2.340
   * - ``u_coh_accumulator.u_steer_gate``
     - 3.122
     - 2.557

The late search branch made hold repair put three delay cells (2 ns) on the
first-path store outputs, which then cost ``mag_after`` 0.51 ns of setup,
and the early ``cir_port_clk`` left the tracker's CIR data registers
0.29 ns short. The global routing stage's repair then met all of these: it
ended at a setup WNS of -1.24 ns (``jtag_tdo``) with 29 endpoints under
its 0.25 ns margin (1.0: 14), hold at -0.08 ns before the hold stage, and
no overflow. Detailed routing was still running when this record was
written, so r14 has no routed or signed-off figure.

Balance of the gated branches
-----------------------------

The hook was reworked on copies of r14's placed database (the tree stage
alone, four threads, seven trials). Each gate now stays where placement and
the tree builder put it, on the tree that the builder makes for the gates,
and its clock input takes a short chain of ``sg13g2_buf_2``, sized from the
measured lag and trimmed in five rounds. Gates that share a leaf share the
common part of their delay. The latest gate climbs the gates' tree instead
of the whole free tree being delayed (three root buffers instead of seven),
a gate with a slow clock edge gets one buffer beside it, and the balance
runs after the early branches and trunk buffers, whose taps had slowed the
free tree. Offsets are each gated branch's register mean against the free
registers' mean.

.. list-table::
   :header-rows: 1

   * - tree
     - offsets slow (ns)
     - offsets fast (ns)
     - setup at slow without ``jtag_tdo``
     - hold buffers
     - clock pins over 150 ps (typical)
   * - r14 (old hook)
     - -1.125 to +0.771
     - -0.464 to +0.452
     - -0.304 ns, 21 endpoints
     - 1,627
     - 32 (worst 0.458 ns)
   * - reworked hook (trial 7)
     - -0.039 to +0.141
     - -0.125 to +0.046
     - -0.004 ns, 2 endpoints
     - 792
     - 0 (worst 0.149 ns)

54 of 55 gated branches lie within 0.1 ns of the free mean at the slow
corner, the exception being the derotator's blink gate (+0.141 ns). Hold
buffers are still above 1.0's 480: about 480 of them sit on scan inputs
(``SCD``), about 280 on paths from a gated register into a free one, whose
branch still comes out about 0.05 ns early at the fast corner, and about
150 on SRAM write data. The SRAM early branches lead the free mean by 0.30
to 0.52 ns (target 0.4) and the host output registers by 0.16 ns (target
0.2). The reworked hook is on main; no build has yet taken it past the
tree.

Checks on the RTL
-----------------

Sign-off's bench, coverage and mutants on the RTL of 1.1 (``--only``, the
machine loaded by two flow runs):

.. list-table::
   :header-rows: 1

   * - check
     - 1.0
     - 1.1 at df596d4
     - 1.1 at 51261ce
     - 1.1 at 3908411
   * - bench
     - 17 of 17
     - 17 of 17, every figure equal
     - 17 of 17, every figure equal
     - 17 of 17, every figure equal
   * - lines
     - 98.5%
     - 98.6%
     - 98.6%
     - 98.6%
   * - branches
     - 96.8%
     - 96.6%
     - 97.1%
     - 97.1%
   * - mutants, all
     - 27 of 30
     - 26 of 30
     - 26 of 30
     - 26 of 30
   * - mutants, control
     - 16 of 20
     - 14 of 20
     - 15 of 20
     - 14 of 20

The six branches that only a closed gate made unreachable at df596d4 (a
saturating count inside its gated block, a request issue whose last
``else`` the gate's enable excluded, a default arm) were rewritten so that
the gate's enable carries the condition, which took branch coverage above
1.0's. The mutants are drawn from each expression's own text, so the new
enables drew new mutants, and the bench, which is locked in this release,
does not kill all of them. Commit 3908411, which puts the wrappers' gated
output register in one module, moved the draw again. On it one fewer
mutant is killed in the first group than on 1.0 and two fewer in the
control group. This is a miss against 1.0 that stays listed, because the
bench cannot be changed in this release:

.. list-table::
   :header-rows: 1

   * - surviving mutant (1.1 at 3908411)
     - why it survives
   * - ``ren`` held at 1 in the read flag of ``cir_ram1``'s output register
     - the register is then clocked in every cycle, as on 1.0; its data is
       read only two cycles after a read, so only the power changes, and the
       proof that would set it aside did not finish on the loaded machine
   * - the read flag of ``acc_ram1``'s output register not reset
     - the flag is loaded in the first cycle after reset, and the register
       it gates is read only two cycles after a read
   * - ``!rst_n`` left out of the MBIST controller's gate enable
     - the term keeps the gate open in reset so that a simulation that
       starts in reset without a falling edge still resets the registers
       behind it; in silicon the reset is asynchronous and needs no clock.
       The bench never reads the MBIST status before a BIST run
   * - the MBIST request register ``req_seen`` not reset
     - the bench's reset run does not make it differ from the synchronized
       request, so no spurious BIST start shows
   * - ``phase == 2'd3`` inverted where the tracker clears ``modulo_step``
     - equivalent: the step count is read only in ``S_MODULO``, and the
       last ``S_ARM_CALC`` operation clears it in phase 0 to 2 as well as in
       phase 3 before that state; the proof did not finish on the loaded
       machine
   * - ``state == PATH_PRODUCT`` inverted in the first path's product gate
     - the noise-floor product then stays at ``FP_MULT``, so the threshold is
       the peak term alone, and every bench case gives the same first path
       with it
   * - as on 1.0: the derotator's ``go`` condition,
       ``ctx_write_anchor_valid`` not reset, ``blink_anchor`` loaded at every
       drain cycle and the abort that ignores the SFD
     - as argued for 1.0 in the run record "Closure run r3"

Not run on r14: routing to the end, the ECO, sign-off, the scan shift
simulation, the gate-level simulations and the IR analysis.
