Runs
====

Figures are at the slow corner (1.08 V, 125 C) in ``func`` with ideal clocks
and placement parasitics unless a row says otherwise. Area is the standard-cell
area after the stage; utilization counts cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - synth1_lag8
     - 3dedbe7
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 39,279 cells, 751,445 um2
     - synth1_lag8.rst
   * - place1
     - 3dedbe7
     - placement (stopped by the flow check)
     - -0.40
     - -3.75
     - not run
     - not run
     - not run
     - 39,244 cells
     - placement.rst
   * - place2
     - c8e4478
     - global route
     - -0.874, -0.127 after one repair
     - -8.30
     - not run
     - 0
     - not run
     - 36,824 cells, 60%
     - placement.rst
   * - place3
     - c8e4478
     - placement
     - -0.650
     - -5.23
     - not run
     - not run
     - not run
     - 60%
     - placement.rst
   * - place4
     - 72c570c (RTL of 19:20)
     - placement
     - -0.766
     - -6.32
     - not run
     - not run
     - not run
     - 60%
     - placement.rst
   * - place5
     - 72c570c
     - global route
     - -0.004
     - -0.004
     - -0.27 fast, before the tree
     - 0
     - not run
     - 36,821 cells, 714,124 um2, 60.1%
     - placement.rst
   * - ci-place
     - 0e91931
     - placement with the scan chains stitched (CI flow in a fresh clone)
     - not read
     - not read
     - not run
     - not run
     - not run
     - 60.6%
     - cts1.rst
   * - cts1
     - 72c570c (placement of place5)
     - clock tree with hold repair, placement parasitics
     - -0.77 (MBIST data to the CIR macros)
     - not read
     - +0.089 slow, +0.054 fast, 699 hold buffers
     - not run
     - not run
     - not read
     - cts1.rst
   * - r1
     - 53bf665
     - detailed route (stopped: three chain heads on the wrong clock)
     - -8.626 after the tree, flow mode (a scan path)
     - -18.0
     - -0.208 fast (``fall_data``)
     - 0
     - not run
     - 65%
     - first_pass.rst
   * - r2
     - 47a18db (placement of r1)
     - GDS with seal ring and fill
     - -8.368 final, flow mode (a scan path)
     - -23.1
     - -0.078 slow, -0.019 fast, flow mode
     - 0
     - 0 router violations, 0 antenna nets
     - 1,901,469 um2, 65%
     - first_pass.rst
   * - eco1
     - 9066a71 (database of r2)
     - timing repair in each mode; routing stopped at 40 minutes
     - -1.149 func slow (``jtag_tdo``)
     - -2.80
     - +0.042 shift fast, +0.046 func fast
     - not read
     - 0 after the first detailed route, 2 antenna nets
     - 89 hold buffers, 68 cells resized
     - eco1.rst

   * - eco2
     - 0de281c (database of r2)
     - timing ECO stage of ``make``, routed and checked in every mode
     - -1.149 func slow (``jtag_tdo``), -0.260 capture slow
     - -2.73
     - +0.041 slow, +0.039 fast, every mode
     - not read
     - 0 router violations
     - 141 cells added or resized
     - r3.rst
   * - r3
     - b554b90, flow 4324c9d and 9f8d573
     - detailed route, 10 antenna nets left (timing figures after the tree and global route)
     - -1.279 after the tree, -1.16 at global route (``jtag_tdo``)
     - -2.38 after the tree
     - +0.062 slow, +0.060 fast after the tree; +0.01 at global route
     - 0
     - 0 router violations; 10 antenna nets after five rounds (59, 17, 11, 12, 9)
     - 1,885,058 um2, 64% after the tree
     - r3.rst
   * - r3 sign-off
     - b554b90, ECO 0de281c
     - full sign-off from the checkout (commit b5ed311), after the ECO and the fill
     - -1.163 (``jtag_tdo``), -0.801 gearbox; sign-off's extraction
     - -13.0 func
     - met in every mode at both corners
     - 0
     - 0 (kit's deck with fill and density); 4 antenna nets
     - 198 slew and 98 capacitance pins over
     - r4.rst
   * - r4
     - 4f2ee85, flow f122392
     - detailed route; the ECO's repair sessions (capture -0.618 after them, hold met), its routing stopped with 31 nets unrouted
     - -1.342 after the tree, -1.49 at global route (``jtag_tdo``)
     - -2.56 after the tree
     - +0.065 slow, +0.057 fast after the tree; -0.15 at global route
     - 0
     - 0 router violations; antenna rounds 39, 5, 1, 1, 1
     - 1,907,433 um2, 65% before the ECO
     - r4.rst
   * - r5
     - 4f2ee85, flow 539df84 (frozen outline), ECO 2fb3041
     - detailed route, then the ECO, whose bist check stopped the stage
     - -1.820 bist after the ECO (``jtag_tdo``), -0.326 capture (gearbox, R27); ECO's extraction
     - n/a
     - +0.013 slow, +0.028 fast after the ECO
     - 0
     - 0 router violations; antenna rounds 37, 3, 0
     - 52.04% at the start, 60.7% after placement
     - r5.rst
   * - r6
     - 4b9e07e, ECO b356816
     - detailed route, the ECO (stopped by its bist check on ``jtag_tdo``, database taken on by hand), final stage and fill
     - sign-off: -1.641 (``jtag_tdo``), -0.417 first path, -0.241 gearbox counter (R29), -0.028 radio chain (R30)
     - -2.42 func without ``jtag_tdo``
     - met in every mode at both corners (sign-off)
     - 0
     - 0 router violations; no antenna net (sign-off)
     - 52.00% at the start, 60.7% after placement
     - r5.rst
   * - r7
     - 39c6efc, ECO 6c06220 and 4715b59
     - detailed route, the ECO (stopped by its bist check on ``jtag_tdo`` at 21 ps worse, database taken on by hand), final stage and fill
     - sign-off: -1.160 (``jtag_tdo``), every other path met
     - 0 without ``jtag_tdo``
     - met in every mode at both corners (sign-off)
     - 0
     - 0 router violations; sign-off DRC clean; 2 antenna nets in the CIR0 band (sign-off)
     - 51.97% at the start, 60.6% after placement
     - r7.rst
   * - r8
     - 39c6efc, flow e5689bd
     - global routing (stopped in detailed routing)
     - -1.258 after the tree (``jtag_tdo``)
     - n/a
     - not run
     - not run
     - not run
     - 69 CIR0 pins without a channel diode at global routing
     - r8.rst
   * - r9
     - 39c6efc, flow c11223d
     - detailed route, the ECO, final stage and fill, from an empty build folder; full sign-off from 54b5f9f
     - sign-off: -1.147 (``jtag_tdo``), every other path met
     - 0 without ``jtag_tdo``
     - met in every mode at both corners (sign-off, worst 0.016)
     - 0
     - 0 router violations; sign-off DRC clean; no antenna net; one capacitance pin (CTX ``A_DOUT[2]``, 65.38 fF against 64 fF)
     - 51.97% at the start, 60.8% after placement
     - r9.rst
   * - r10
     - 39c6efc, flow 2eb2a10
     - placement to fill (synthesis and floorplan from r9); partial sign-off
     - sign-off: -1.143 (``jtag_tdo``), every other path met
     - 0 without ``jtag_tdo``
     - met (sign-off, worst 0.025)
     - not run
     - electrical and antenna clean (sign-off); DRC not run
     - 60.7% after placement
     - r10.rst
   * - r11
     - 39c6efc, flow 07e7936
     - synthesis to fill from an empty build folder (resumed twice, see its record), the clock-pin stage; full sign-off and release bars
     - sign-off: -1.166 (``jtag_tdo``), every other path met
     - 0 without ``jtag_tdo``
     - met in every mode at both corners (sign-off, worst 0.028)
     - 0
     - 0 router violations; sign-off DRC clean; no antenna net; every pin within its electrical limits; SIGNOFF OPEN
     - 51.97% at the start, 60.7% after placement
     - r11.rst
   * - r12
     - 39c6efc, flow 07e7936 (tag v1.0, 1543628)
     - synthesis to fill in one uninterrupted ``make signoff`` from an empty build folder; full sign-off
     - sign-off: -1.166 (``jtag_tdo``), every other path met; as r11
     - 0 without ``jtag_tdo``
     - met in every mode at both corners (sign-off, worst 0.028)
     - 0
     - 0 router violations; sign-off DRC clean; SIGNOFF OPEN; final DEF, netlist and recorded figures identical to r11's
     - 51.97% at the start, 60.7% after placement
     - r12.rst
   * - r13
     - 39c6efc, flow 07e7936 (1543628)
     - synthesis to the final stage from an empty build folder on this machine, for the power breakdown of 1.0
     - ECO check: -1.181 (``jtag_tdo``, own extraction); not signed off (sign-off's parasitics and power checks only: 143.57 mW in BIST)
     - not read
     - not read
     - 0
     - not run
     - 61% after placement
     - power_1_0.rst
   * - tree trials
     - 1543628 on r13's placed database
     - the clock-tree stage alone, nine settings
     - -1.264 (``jtag_tdo``) in every trial
     - -1.33 to -1.36
     - 0.054 to 0.074 (fast, placement)
     - n/a
     - n/a
     - as r13
     - tree_power.rst
   * - r14
     - df596d4
     - synthesis to global routing from an empty build folder; detailed routing running at the record
     - -1.262 after the tree, -1.24 at global routing (``jtag_tdo``)
     - -4.89 after the tree
     - 0.063 slow, 0.013 fast after the tree
     - 0
     - not run
     - 62% after the tree (1.0: 64%)
     - r14.rst
   * - t15
     - 333ca84, tree stage of 389ec50
     - scout from an empty build folder to the ECO; the ECO's second round by hand
     - -1.214 (``jtag_tdo``) after the second ECO round, every other path met
     - 0 without ``jtag_tdo``
     - met at both corners (ECO check)
     - 0
     - 0 router violations
     - as r14
     - r15.rst
   * - r15
     - 4d5df23
     - ``make signoff`` from an empty build folder, stopped by the ECO's check
     - -1.24 at global routing (``jtag_tdo``); -0.212 after the ECO (func and bist)
     - -0.294 after the ECO
     - met after the tree
     - 0
     - not read
     - not read
     - r15.rst
   * - r16
     - 4d5df23 to routing (r15's stages), ECO at b213d13, clock-source stage and sign-off at bd8d955
     - ECO in two rounds, clock-source stage, GDS, full sign-off (SIGNOFF OPEN) and own checks
     - sign-off: -1.157 (``jtag_tdo``), every other path met
     - sign-off: only ``jtag_tdo``
     - sign-off: 0.068 slow, 0.037 fast (func); 0.029 (shift, fast)
     - 0
     - clean (sign-off)
     - 60.4% after scan and repair
     - r16.rst
   * - r17
     - 078a3cf
     - scout from an empty build folder to the tree stage, beside a CI run
     - -1.229 after the tree (``jtag_tdo``; r15: -1.240)
     - -1.229 after the tree
     - 0.092 slow, 0.038 fast after the tree
     - not run
     - not run
     - as r15
     - r16.rst
   * - r18
     - b2dd2e7 (flow as bd8d955)
     - ``make signoff`` from an empty build folder, stopped in the GDS fill
     - -1.157 (``jtag_tdo``), -0.077 otherwise (ECO extraction)
     - -0.077
     - met after the ECO
     - 0
     - not read
     - as r15
     - r19.rst
   * - r19
     - 913a1f2
     - ``make gds`` from an empty build folder, full sign-off (SIGNOFF OPEN) and own checks
     - sign-off: -1.191 (``jtag_tdo``), every other path met
     - sign-off: only ``jtag_tdo``
     - sign-off: 0.032
     - 0
     - clean (sign-off)
     - not read
     - r19.rst
   * - r20
     - 2508348
     - ``make gds`` from an empty build folder, full sign-off (SIGNOFF OPEN), own checks and the strict antenna check
     - sign-off: -1.187 (``jtag_tdo``), every other path met
     - sign-off: only ``jtag_tdo``
     - sign-off: 0.030
     - 0
     - clean (sign-off)
     - 60.4% after scan and repair
     - r20.rst
