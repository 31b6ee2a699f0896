# Kollam-TDOA

Kollam-TDOA is the downlink-TDoA baseband of an industrial UWB locating tag,
built as a full chip on IHP SG13G2. It takes 2-bit I and Q samples from the
radio at 499.2 MS/s, adds each anchor's preamble coherently, correlates it with
the preamble code, finds the first path and tracks 32 anchors. The host reads
arrival reports and channel impulse responses over SPI, and a JTAG TAP runs
memory BIST on the nine SRAM macros. The core runs at 140 MHz with about
37,000 cells before scan inside a ring of 64 pads.

![Routed layout of kollam_tdoa after the timing ECO, before seal ring and fill (run r6, the layout of its full sign-off run)](runs/layout.png)

The design is described in the Kollam-TDOA specification, its pins and
registers in the Kollam-TDOA interface document, the test program in the
Kollam-TDOA test description and the plan's faults in the Kollam-TDOA design
review, all under `doc/`. The RTL is frozen (see the specification, Outline at
RTL freeze): the die is 2,448 um square (5,992,704 um2) and the core 1,713.60
by 1,716.12 um (2,940,743 um2) at 51.9% starting utilization.

## Targets and results

Timing targets are at the slow corner (1.08 V, 125 C), and hold is also checked
at the fast corner. Figures marked r6 come from the full sign-off run on r6
after its timing ECO, from a checkout of commit b356816 (`--record`, eleven
cores; runs/r5.rst, runs/signoff.csv), or where the row says so from our own
checks on r6's final layout. That run had not ended when this table was
written, and rows that it had not reached yet keep their r3 figures (commit
b5ed311, runs/r4.rst) or r2 figures (commit 9066a71, runs/first_pass.rst).

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock `clk`, func | 140 MHz (7.142 ns), setup and hold met | setup -0.417 ns slow (24 endpoints, TNS -2.42 ns): first-path `step` -0.263 to -0.417 ns through a gate into 222 fF that the ECO's own extraction read as met, gearbox `head_group` -0.241 ns (R29); hold met at both corners | b356816, r6 |
| `jtag_tdo` | 40% of TCK outside the pins | -1.641 ns slow (pad 3.44 ns into 3.25 pF, clock pad fall arc 1.75 ns, enable register moved 240 um by the ECO); best of three attempts -1.16 ns | b356816, r6 (runs/jtag_tdo.rst) |
| front-end capture | data 1.0 to 6.5 ns after each edge | `fall_data[0]` -0.022 ns and the scan input of `fall_data[10]` -0.028 ns setup slow, from one shared chain cell (R30); the other falling-edge and every rising-edge register met; hold met at fast | b356816, r6 |
| modes | func, shift, capture, bist closed at both corners | hold met in every mode at both corners; setup as func in capture and bist; shift met; recovery met | b356816, r6 |
| clock tree | clock-pin slew at most 150 ps (typical), port skew | 2 of 9,772 clock pins at 164 ps (typical) on the first-path store clock (r6; met on r3); port skew met, the radio registers listed under `[[timing.offset]]` | b356816, r6 |
| slew, capacitance, fanout | Liberty's limits | 198 slew pins and 98 capacitance pins over on r3 | b5ed311, r3 |
| antennas | none | none | b356816, r6 |
| instances before scan | about 31,000 (bar 62,000) | 36,562 logic cells at RTL freeze; 46,939 as synthesis counts them, with buffers and ties | 9066a71, r2; f122392, r4 synthesis |
| starting utilization | 52% | 52.00% of the frozen outline; 60.7% after scan and repair | b356816, r6 (make check-floorplan) |
| die | square, never grown | 2,448 um square, core 1,713.60 by 1,716.12 um (2,940,743 um2), frozen at RTL freeze | b356816, r6 |
| peak power | larger of back-to-back tracked blinks and all-macro BIST | sign-off's power check passes; our own run on r2: BIST 141.9 mW, tracked blinks 114.5 mW | b356816, r6; 9066a71, r2 |
| static IR drop per rail | 2% at 1.25 times peak power, fed at the pads | sign-off's IR check passes; our own run on r6: VDD 0.85%, VSS 1.22% at the BIST peak, VDD 0.83%, VSS 1.07% at the tracked blinks' peak | b356816, r6 |
| tracked release, scaled to 8 lag accumulators | at most 1,400 cycles | 2,035 at 4, so 1,018 | b356816 bench |
| cold search, scaled to 8 lag accumulators | at most 8,200 cycles | 16,132 at 4, so 8,066 | b356816 bench |
| samples dropped in the workload | 0 | 0 | b356816 bench |
| scan chains | 8, balanced within one flip-flop, lockup latch at each domain change | 1,221 x 8, 3 lockup latches; shift simulation through every chain of r6's final netlist; capture simulation with the tester's timing, 0 mismatches at both corners | b356816, r6 (make check-scan at a31f532, make check-capture) |
| memory BIST from the TAP | every macro passes on the routed netlist | gatesim 24 of 24 on the synthesized and final netlists | b356816, r6 |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 98.3% lines, 96.2% branches, 27 of 30 and 16 of 20 mutants | b356816, r6 |
| equivalence, LVS, grid | clean | pass | b356816, r6 |
| crossings | every crossing has its scheme | 16 of 16 | b356816, r6 |
| DRC | clean, no waiver | clean on r3: every rule of the kit's deck, fill and density included (836 Pad.fR markers inside the kit's pads are not counted) | b5ed311, r3 |
| signal layers | Metal1 to Metal5 | core signals on Metal2 to Metal5; the 40 signal ports sit on their bond pads on TopMetal2, which sign-off counts (listed with a tool reason) | b5ed311, r3 |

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

The design is not signed off. The latest full `signoff run` is on r6, the
build of commit b356816 (RTL of 4b9e07e, outline frozen at RTL freeze), made
from a checkout of that commit with `--record` after its timing ECO, the
final stage and the fill. When this was written the run had passed lock,
design, size, structure, equiv, placement, crossings, lvs, bench, power,
coverage, parasitics, corners, macros, gatesim, constrained, sdc, mutants
and rtl, and antenna, grid and ir but for
their pending rows, which match nothing now (no antenna net, every supply
pin on its net, the drop within its bound). Slack fails on setup in func, capture and bist
(-0.417 ns, 24 endpoints) and on `jtag_tdo` (-1.641 ns); hold and recovery
are met in every mode at both corners. Clocks fails on two clock pins at 164 ps
(typical) against 150 ps. Electrical, exceptions, drc, goals and record
had not finished. The run before it, on r3 (commit
b5ed311), failed setup, recovery, slew, capacitance, antennas, supply pins,
one crossing and the outline goal; runs/r4.rst has its account. There is one
level, so flat timing across a hierarchy does not apply.

From r3 to r6 (runs/r4.rst and runs/r5.rst, design review R22 to R30):
diode bands in the pin-facing macro channels took the antenna rounds from
59, 17, 11, 12, 9 to 37, 3, 0; the frozen outline holds the core at
2,940,743 um2; the gearbox's fresh-group load is registered with its word;
the ECO buffers the drivers of long and SRAM-input nets, removes strung
rebuffer chains, trims the radio chains on extracted parasitics, connects
every supply pin, and now routes the nets that its hold repair makes (31
were left unrouted on r4).

Open, in the order we will take them:

- Setup (-0.417 ns on r6). The worst path runs through an `o21ai_1` into
  222 fF in the first-path unit, which the ECO's own extraction reads at
  198 fF with +0.106 ns of slack, so the ECO did not buffer its driver.
  Sign-off reads capacitance 12% up at the slow corner and 12% down at the
  fast one; the ECO now does the same, and on r6's database its figures
  then equal sign-off's (func -1.641 ns worst, -4.062 ns total). The gearbox counter's ripple (R29, -0.241 ns) and the
  shared radio chain cell of `fall_data[0]` (R30, -0.028 ns) are fixed in
  the RTL and the ECO since, and need the next build.
- `jtag_tdo` (R1, R14) misses by 1.16 ns at best after three attempts (pad
  cell, clock path, enable path; runs/jtag_tdo.rst). The clock pad's fall arc
  at the 1.5 ns TCK edge (1.75 ns) and the output pad's enable arc into 3 pF
  (3.42 ns) alone exceed the 4.8 ns budget, so the row stays pending. On r6
  it is 0.48 ns worse than on r3, because the ECO upsized the enable
  register and legalization moved it about 240 um from its gate. The ECO
  must not move a cell that far.
- The ECO's check sessions stop the stage when a mode ends worse than it
  started, and on r5 and r6 `jtag_tdo` did, so r6's ECO database was taken
  into the final stage by hand.
- Diode sites reserved before global placement, so that every pin facing a
  channel gets one (r5 served 541 pins; 203 found no free site).
- The signal-layer check counts the bond-pad ports on TopMetal2 (a `tool:`
  row, with our own check beside it).
- CI took 37 minutes in its last fresh clone, almost all of it the function
  checks (bench, coverage and mutants), against a 20-minute aim.
- The hand-off documents (power, integration notes, test description's
  capture and BIST figures) still quote r2 where r6 has no own run yet.

Mutants on r6's RTL: 27 of 30 and 16 of 20 are killed. Of the survivors,
`state == WAIT_START` stuck at 1 in the derotator and `scan_en` held at 0
(which shows only in scan shift, which the RTL bench does not run) are
argued in runs/r3.rst, as are the others.
