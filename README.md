# Kollam-TDOA

Kollam-TDOA is the downlink-TDoA baseband of an industrial UWB locating tag,
built as a full chip on IHP SG13G2. It takes 2-bit I and Q samples from the
radio at 499.2 MS/s, adds each anchor's preamble coherently, correlates it with
the preamble code, finds the first path and tracks 32 anchors. The host reads
arrival reports and channel impulse responses over SPI, and a JTAG TAP runs
memory BIST on the nine SRAM macros. The core runs at 140 MHz with about
37,000 cells before scan inside a ring of 64 pads.

![Routed layout of kollam_tdoa after the timing ECO, before seal ring and fill (run r7, the layout of its full sign-off run)](runs/layout.png)

The design is described in the Kollam-TDOA specification, its pins and
registers in the Kollam-TDOA interface document, the test program in the
Kollam-TDOA test description and the plan's faults in the Kollam-TDOA design
review, all under `doc/`. The RTL is frozen (see the specification, Outline at
RTL freeze): the die is 2,448 um square (5,992,704 um2) and the core 1,713.60
by 1,716.12 um (2,940,743 um2) at 51.9% starting utilization.

## Targets and results

Timing targets are at the slow corner (1.08 V, 125 C), and hold is also checked
at the fast corner. Figures marked r7 come from the full sign-off run on r7,
the build of commit 6c06220 with the ECO's drive-buffer numbering of 4715b59
(`--record`, twelve cores; runs/r7.rst, runs/signoff.csv), or where the row
says so from our own checks on r7's final layout. Rows that name another
run keep its figures: r6 (commit b356816, runs/r5.rst), r4 synthesis or r2
(commit 9066a71, runs/first_pass.rst).

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock `clk`, func | 140 MHz (7.142 ns), setup and hold met | setup met on every path but `jtag_tdo` (r6: -0.417 ns on 24 endpoints); hold met at both corners | 6c06220, r7 |
| `jtag_tdo` | 40% of TCK outside the pins | -1.160 ns slow, the best of three attempts (pad 3.42 ns into 3.25 pF, clock pad fall arc 1.75 ns) | 6c06220, r7 (runs/jtag_tdo.rst) |
| front-end capture | data 1.0 to 6.5 ns after each edge | setup met on every falling-edge and rising-edge register at the slow corner (r6: -0.028 ns, R30); hold met at fast | 6c06220, r7 |
| modes | func, shift, capture, bist closed at both corners | setup met in shift and capture, and in func and bist but for `jtag_tdo`; hold met in every mode at both corners | 6c06220, r7 |
| clock tree | clock-pin slew at most 150 ps (typical), port skew | every clock pin within 150 ps (typical), port skew met, the radio registers listed under `[[timing.offset]]` (r6: 2 pins at 164 ps, R31) | 6c06220, r7 |
| slew, capacitance, fanout | Liberty's limits | 26 slew pins (15 of them CIR0 and CIR1 inputs, worst 2.27 ns against 0.595 ns) and 6 capacitance pins (CIR output registers, worst 416 fF against 300 fF), all in the full CIR channel bands; r6: 41 and 7, mostly elsewhere | 6c06220, r7 |
| antennas | none | 2 nets in the CIR0 channel band (ratio 209 and 269 against 200) | 6c06220, r7 |
| instances before scan | about 31,000 (bar 62,000) | 36,562 logic cells at RTL freeze; 46,939 as synthesis counts them, with buffers and ties | 9066a71, r2; f122392, r4 synthesis |
| starting utilization | 52% | 51.97% of the frozen outline; 60.6% after scan and repair | 6c06220, r7 (make check-floorplan) |
| die | square, never grown | 2,448 um square, core 1,713.60 by 1,716.12 um (2,940,743 um2), frozen at RTL freeze | 6c06220, r7 |
| peak power | larger of back-to-back tracked blinks and all-macro BIST | sign-off's power check passes on r7 (144 mW in its BIST window); our own run on r6: BIST 145.5 mW, tracked blinks 118.4 mW at the fast corner (doc/power.rst) | 6c06220, r7; b356816, r6 |
| static IR drop per rail | 2% at 1.25 times peak power, fed at the pads | sign-off's IR check passes on r7 (VDD 8.67 mV, VSS 8.35 mV at the fast corner); our own run on r7 with the kit's layer resistances: VDD 0.83%, VSS 0.80% at 1.25 times the BIST peak (was VSS 1.97% with the flow's resistances) | 6c06220, r7 (runs/ir_compare.rst) |
| tracked release, scaled to 8 lag accumulators | at most 1,400 cycles | 2,035 at 4, so 1,018 | b356816 bench |
| cold search, scaled to 8 lag accumulators | at most 8,200 cycles | 16,132 at 4, so 8,066 | b356816 bench |
| samples dropped in the workload | 0 | 0 | b356816 bench |
| scan chains | 8, balanced within one flip-flop, lockup latch at each domain change | 1,221 x 8, 3 lockup latches; shift simulation through every chain of r7's final netlist; capture simulation with the tester's timing, 0 mismatches at both corners | 6c06220, r7 (make check-scan, make check-capture) |
| memory BIST from the TAP | every macro passes on the routed netlist | gatesim 24 of 24 on the synthesized and final netlists, with a fault in each macro in turn (`+test=tap +sram_fault=each`) | 6c06220, r7 |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 98.3% lines, 96.2% branches on r7's sign-off; 98.5% lines, 96.8% branches, 27 of 30 and 16 of 20 mutants with the faster testbench of 3c9c5ed (function checks only) | 6c06220, r7; 3c9c5ed |
| equivalence, LVS, grid, macros | clean | pass | 6c06220, r7 |
| crossings | every crossing has its scheme | 16 of 16 | 6c06220, r7 |
| DRC | clean, no waiver | clean: every rule of the kit's deck, fill and density included (836 Pad.fR markers inside the kit's pads, where a bond pad meets its I/O cell, are not counted by sign-off); the run took 115 minutes | 6c06220, r7 |
| signal layers | Metal1 to Metal5 | core signals on Metal2 to Metal5 (our own check: 0 of 53,580 nets above Metal5 on r7); the 40 signal ports sit on their bond pads on TopMetal2, which sign-off counts (listed with a tool reason) | 6c06220, r7 |
| pinout | 64 pads as doc/pinout.rst | 0 differences from the DEF | 6c06220, r7 (make check-pinout) |

## Tools

- the machine's `signoff` command, which is the project's sign-off
- OpenROAD-flow-scripts, with OpenROAD and Yosys (`read_slang` built in)
- Verilator and Icarus Verilog
- KLayout, with the kit's DRC, LVS, seal-ring and fill scripts
- the IHP SG13G2 PDK under `$PDK_ROOT`
- GNU Make
- Python 3 for the reference model (`python3 model/gen_cases.py` regenerates tests/cases, `python3 model/test_model.py` tests the model)

## Running

```
bash .ci/run        # the test command: bench, coverage and mutants, four-state simulation, flow through placement, early sign-off, floorplan check
make gds            # synthesis to the filled GDS in build/, each stage redone when its inputs' content changes
make signoff        # the GDS, then the full sign-off run and our own checks
make eco            # the timing ECO on the routed database, one repair session per mode
make views          # hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF per corner, SDC per mode
```

Our own checks, which `make signoff` runs after the command, each with a case
on which it must fail: `check-scan` (shift simulation through every chain of
the final netlist), `four-state` and `four-state-netlist` (no pad output or
enable unknown after reset), `check-tm2` (TopMetal2 spacing beside wide lines),
`check-floorplan` (floorplan and scan targets on the placed database),
`power` (both peak cases and the static drop at each), `check-layers` (no
signal wire above Metal5), `check-capture` (scan capture with the tester's
timing on the routed netlist, with SDF at both corners) and `check-pinout`
(the pinout document against the DEF). `make read-views` reads every
hand-off view back with the tool that consumes it.

## Status

The design is not signed off. The latest full `signoff run` is on r7, the
build of commit 6c06220 (RTL of 39c6efc, outline frozen at RTL freeze) with
the ECO's drive-buffer numbering of 4715b59, made from a checkout of that
commit with `--record` after its timing ECO, the final stage and the fill.
The ECO's check stopped on `jtag_tdo`, 21 ps worse than at the start with
every other path met, so its database was taken into the final stage by
hand (R33, fixed since). The run ended with

    SIGNOFF FAIL kollam_tdoa (not signed off): 24 passed; failed: antenna, slack, clocks; open: routing, electrical

It passed lock, design, size, structure, equiv, placement, crossings, lvs,
grid, coverage, bench, parasitics, corners, exceptions, constrained, sdc,
macros, power, gatesim, ir, mutants, rtl, drc and goals. Slack and clocks
failed only on two pending rows that matched nothing any more (setup and
clock-pin slew, both closed on r7), which are removed since: every path but
`jtag_tdo` (-1.160 ns, pending) meets setup in every mode, hold is met in
every mode at both corners, and every clock pin is within its slew limit.
Antenna fails on 2 nets, and electrical is open on 26 slew and 6
capacitance pins, all in the channel bands of the CIR macros (now in the
pending list). There is one level, so flat timing across a hierarchy does
not apply.

From r6 to r7 (runs/r7.rst, design review R29 to R33): the gearbox
counter's carry-select increment and the ECO's extraction at each corner
closed setup (r6: -0.417 ns on 24 endpoints), the trimmed shared radio
chain cell closed the falling-edge capture, the held TDO fan-in took
`jtag_tdo` from -1.641 to -1.160 ns, and the ECO's buffers on every slow
edge took the slew and capacitance misses outside the CIR bands to zero.

Open, in the order we will take them:

- The CIR macros' channel bands are full. The ECO's buffers for 26 drivers
  there found no site within 60 um and were taken out again, which leaves
  the electrical misses above and two antenna nets without a diode. Bands of
  seven rows (r8, runs/r8.rst) did not help CIR0, whose band the placer
  fills to 89% whatever its height. Commit c11223d reserves every channel
  diode at the floorplan and repairs the nets whose edges global routing
  shows over the bars (on r8's tree CIR0's `A_ADDR[4]` went from 1.31 to
  0.16 ns); its build r9 is under way.
- `jtag_tdo` (R1, R14) misses by 1.160 ns, the best of three attempts (pad
  cell, clock path, enable path; runs/jtag_tdo.rst). The clock pad's fall
  arc at the 1.5 ns TCK edge (1.75 ns) and the output pad's enable arc into
  3 pF (3.42 ns) alone exceed the 4.8 ns budget, so the row stays pending.
- Our own IR run read the `VSS` drop 2.5 times as high as sign-off's on r7
  (20.77 mV against 8.35 mV in BIST). The cause was the layer resistances
  that the flow writes into the database (Metal1 ten times the kit's, vias a
  tenth); with the kit's figures our run gives VDD 8.74 mV and VSS 8.43 mV
  on r7 (runs/ir_compare.rst). Our BIST power stays 0.8% above sign-off's,
  mostly in the core clock tree's buffers, for a reason not yet traced.
- The signal-layer check counts the bond-pad ports on TopMetal2 (a `tool:`
  row, with our own check beside it). Tried again with signoff 1.6d on r7's
  layout (`--only routing`): the same 40 ports are counted.
- CI: the testbench now compiles in 51 s instead of 10 minutes, and a fresh
  clone took 1,203 s on six cores (was 2,769 s on the CI machine).
- The hand-off views were last written from r2.

Mutants on r6's RTL and with the testbench of 3c9c5ed: 27 of 30 and 16 of 20 are killed. Of the survivors,
`state == WAIT_START` stuck at 1 in the derotator and `scan_en` held at 0
(which shows only in scan shift, which the RTL bench does not run) are
argued in runs/r3.rst, as are the others.
