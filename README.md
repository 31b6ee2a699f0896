# Kollam-TDOA

Kollam-TDOA is the downlink-TDoA baseband of an industrial UWB locating tag,
built as a full chip on IHP SG13G2. It takes 2-bit I and Q samples from the
radio at 499.2 MS/s, adds each anchor's preamble coherently, correlates it with
the preamble code, finds the first path and tracks 32 anchors. The host reads
arrival reports and channel impulse responses over SPI, and a JTAG TAP runs
memory BIST on the nine SRAM macros. The core runs at 140 MHz with about
37,000 cells before scan inside a ring of 64 pads.

![Routed layout of kollam_tdoa after the timing ECO, before seal ring and fill (run r9, the layout of its full sign-off run)](runs/layout.png)

The design is described in the Kollam-TDOA specification, its pins and
registers in the Kollam-TDOA interface document, the test program in the
Kollam-TDOA test description and the plan's faults in the Kollam-TDOA design
review, all under `doc/`. The RTL is frozen (see the specification, Outline at
RTL freeze): the die is 2,448 um square (5,992,704 um2) and the core 1,713.60
by 1,716.12 um (2,940,743 um2) at 51.9% starting utilization.

## Targets and results

Timing targets are at the slow corner (1.08 V, 125 C), and hold is also checked
at the fast corner. Figures marked r9 come from the full sign-off run on r9,
the build of commit c11223d from an empty build folder, signed off from
commit 54b5f9f with the same flow inputs (`make signoff`, `--record`,
twelve cores; runs/r9.rst, runs/signoff.csv), or where the row says so from
our own checks on r9's final layout. Rows that name another run keep its
figures: r7 (commit 6c06220, runs/r7.rst), r4 synthesis or r2 (commit
9066a71, runs/first_pass.rst).

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock `clk`, func | 140 MHz (7.142 ns), setup and hold met | setup met on every path but `jtag_tdo`; hold met at both corners (worst 0.016 ns) | c11223d, r9 |
| `jtag_tdo` | 40% of TCK outside the pins | -1.147 ns slow, the best of three attempts (pad 3.42 ns into 3.25 pF, clock pad fall arc 1.75 ns); r7: -1.160 ns | c11223d, r9 (runs/jtag_tdo.rst) |
| front-end capture | data 1.0 to 6.5 ns after each edge | setup met on every falling-edge and rising-edge register at the slow corner; hold met at fast | c11223d, r9 |
| modes | func, shift, capture, bist closed at both corners | setup met in shift and capture, and in func and bist but for `jtag_tdo`; hold met in every mode at both corners | c11223d, r9 |
| clock tree | clock-pin slew at most 150 ps (typical), port skew | every clock pin within 150 ps (typical), port skew met, the radio registers listed under `[[timing.offset]]` | c11223d, r9 |
| slew, capacitance, fanout | Liberty's limits | one pin: CTX `A_DOUT[2]` drives 65.38 fF against 64 fF (its output register stood 440 um from the pin; fixed in 2eb2a10, not yet built to sign-off); no slew miss (r7: 26 slew and 6 capacitance pins in the CIR channel bands) | c11223d, r9 |
| antennas | none | none (r7: 2 nets in the CIR0 channel band) | c11223d, r9 |
| instances before scan | about 31,000 (bar 62,000) | 36,562 logic cells at RTL freeze; 46,939 as synthesis counts them, with buffers and ties | 9066a71, r2; f122392, r4 synthesis |
| starting utilization | 52% | 51.97% of the frozen outline; 60.8% after scan and repair | c11223d, r9 (make check-floorplan) |
| die | square, never grown | 2,448 um square, core 1,713.60 by 1,716.12 um (2,940,743 um2), frozen at RTL freeze | c11223d, r9 |
| peak power | larger of back-to-back tracked blinks and all-macro BIST | our own run on r9: BIST 144.2 mW, tracked blinks 116.9 mW at the fast corner (doc/power.rst); sign-off's power check passes (143.2 mW in its BIST window) | c11223d, r9 |
| static IR drop per rail | 2% at 1.25 times peak power, fed at the pads | our own run on r9: VDD 8.42 mV, VSS 7.02 mV in BIST, so 0.80% and 0.66% at 1.25 times; sign-off's IR check passes (VDD 8.35 mV, VSS 6.97 mV at the fast corner) | c11223d, r9 (runs/ir_compare.rst for the resistances) |
| tracked release, scaled to 8 lag accumulators | at most 1,400 cycles | 2,035 at 4, so 1,018 | c11223d, r9 |
| cold search, scaled to 8 lag accumulators | at most 8,200 cycles | 16,132 at 4, so 8,066 | c11223d, r9 |
| samples dropped in the workload | 0 | 0 | c11223d, r9 |
| scan chains | 8, balanced within one flip-flop, lockup latch at each domain change | 1,221 x 8, 3 lockup latches; shift simulation through every chain of r9's final netlist; capture simulation with the tester's timing, 0 mismatches at both corners | c11223d, r9 (make check-scan, make check-capture) |
| memory BIST from the TAP | every macro passes on the routed netlist | gatesim 24 of 24 on the synthesized and final netlists, with a fault in each macro in turn (`+test=tap +sram_fault=each`) | c11223d, r9 |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 98.5% lines, 96.8% branches; 27 of 30 and 16 of 20 mutants | c11223d, r9 |
| equivalence, LVS, grid, macros | clean | pass | c11223d, r9 |
| crossings | every crossing has its scheme | 16 of 16 | c11223d, r9 |
| DRC | clean, no waiver | clean: every rule of the kit's deck, fill and density included (836 Pad.fR markers inside the kit's pads, where a bond pad meets its I/O cell, are not counted by sign-off); the run took 96 minutes | c11223d, r9 |
| signal layers | Metal1 to Metal5 | core signals on Metal2 to Metal5 (our own check: 0 of 53,470 nets above Metal5 on r9); the 40 signal ports sit on their bond pads on TopMetal2, which sign-off counts (listed with a tool reason) | c11223d, r9 |
| pinout | 64 pads as doc/pinout.rst | 0 differences from the DEF | c11223d, r9 (make check-pinout) |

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

The design is not signed off, and version 1.0 is not yet released. The
latest full `signoff run` is on r9, the build of commit c11223d (RTL of
39c6efc, outline frozen at RTL freeze) from an empty build folder, run as
`make signoff` from commit 54b5f9f, whose flow inputs are the same, after
the timing ECO, the final stage and the fill. It ended with

    SIGNOFF FAIL kollam_tdoa (not signed off): 25 passed; failed: antenna; open: routing, slack, electrical

Antenna failed only on its pending row, which no net broke any more, and
the row is removed since. The three open
items on r9 were:

- `jtag_tdo` (R1, R14) misses by 1.147 ns in func and bist at the slow
  corner, the best of three attempts (pad cell, clock path, enable path;
  runs/jtag_tdo.rst). The clock pad's fall arc at the 1.5 ns TCK edge
  (1.75 ns) and the output pad's enable arc into 3 pF (3.42 ns) alone exceed
  the 4.8 ns budget.
- One capacitance pin: CTX `A_DOUT[2]` drives 65.38 fF against 64 fF. The
  SRAM output registers were placed along a single row, up to 523 um from
  their pins. Commit 2eb2a10 places them in a block of up to eight rows, and
  on its build r10 (runs/r10.rst) a partial sign-off finds every pin within
  its electrical limits and no antenna net, so this row is removed from the
  pending list. The full sign-off of a clean build with it is still to come.
- The signal-layer check counts the 40 bond-pad ports on TopMetal2 (a
  `tool:` row, tried again with signoff 1.6d on r7 and r9; our own check
  finds no signal wire above Metal5).

Every other check passed (runs/r9.rst). There is one level, so flat timing
across a hierarchy does not apply.

From r7 to r9 (runs/r8.rst, runs/r9.rst): the channel diodes are reserved
at the floorplan, so every pin facing a channel got one (r7: 234 pins
without), and the nets whose edges global routing shows over the bars are
repaired there (216 on r9). Slew misses went from 26 to none, capacitance
misses from 6 to one, antenna nets from 2 to none.

Open, beyond the pending list:

- Our own power and IR run on r9 was first stopped by a Verilator internal
  error on the traced testbench of 3c9c5ed; the testbench of cc228f2 starts
  each test from an event and builds with the trace, and the run then gave
  BIST 144.2 mW (VDD 8.42 mV, VSS 7.02 mV) and tracked blinks 116.9 mW. Our
  BIST power reads 0.7% above sign-off's, mostly in the core clock tree's
  buffers, for a reason not yet traced.
- The hand-off documents, views, chain file, pinout and picture are r9's
  (runs/views.rst).
- Release 1.0 needs a clean `make signoff` of one commit with 2eb2a10 in
  it, and `signoff run --release` once.
- CI: the testbench compiles in 51 s instead of 10 minutes, and a fresh
  clone took 1,203 s on six cores (was 2,769 s on the CI machine).

Mutants with the testbench of 3c9c5ed: 27 of 30 and 16 of 20 are killed
(r9's sign-off). Of the survivors, `state == WAIT_START` stuck at 1 in the
derotator and `scan_en` held at 0 (which shows only in scan shift, which the
RTL bench does not run) are argued in runs/r3.rst, as are the others.
