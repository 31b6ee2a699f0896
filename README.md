# Kollam-TDOA

Kollam-TDOA is the downlink-TDoA baseband of an industrial UWB locating tag,
built as a full chip on IHP SG13G2. It takes 2-bit I and Q samples from the
radio at 499.2 MS/s, adds each anchor's preamble coherently, correlates it with
the preamble code, finds the first path and tracks 32 anchors. The host reads
arrival reports and channel impulse responses over SPI, and a JTAG TAP runs
memory BIST on the nine SRAM macros. The core runs at 140 MHz with 45,079
cells after synthesis (r16) inside a ring of 64 pads.

![Routed layout of kollam_tdoa after the timing ECO and the clock-source stage, before seal ring and fill (run r20, the build of main at commit 2508348)](runs/layout.png)

The design is described in the Kollam-TDOA specification, its pins and
registers in the Kollam-TDOA interface document, the bond pads in the
Kollam-TDOA pinout, the test program in the Kollam-TDOA test description,
the supply in the Kollam-TDOA peak power and IR drop report, the board in
the Kollam-TDOA integration notes and the plan's faults in the Kollam-TDOA
design review, all under `doc/`. The RTL is frozen (see the specification,
Outline at RTL freeze): the die is 2,448 um square (5,992,704 um2) and the
core 1,713.60 by 1,716.12 um (2,940,743 um2) at 51.97% starting
utilization.

## Targets and results

Timing targets are at the slow corner (1.08 V, 125 C), and hold is also
checked at the fast corner. Every figure marked r20 comes from the
sign-off of r20, the layout of main at commit 2508348 (`signoff run
signoff/kollam_tdoa.toml --record -j 8`, the command of `make signoff`;
run record "Run r20", runs/signoff.csv), or, where the row says so, from
our own checks of `make signoff` on the same layout. Rows that name
another run keep its figures. Release 1.0's figures are those of r11 (run
record "Release run r11").

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk`, func | 140 MHz (7.142 ns), setup and hold met | setup met on every path but `jtag_tdo`; hold met at every corner (worst 0.070 ns slow, 0.060 ns typical, 0.030 ns fast) | r20 |
| `jtag_tdo` | 40% of TCK outside the pins | -1.187 ns at the slow corner (pending, see Status); r11: -1.166 ns | r20 |
| front-end capture | data 1.0 to 6.5 ns after each edge | setup met on every falling-edge and rising-edge register at the slow corner; hold met at the fast one | r20 |
| modes | func, shift, capture, bist closed at every corner | setup met in shift and capture, and in func and bist but for `jtag_tdo`; hold met in every mode at every corner (worst 0.030 ns, fast) | r20 |
| clock tree | clock-pin slew at most 150 ps (typical), registers at ports near the mean | worst clock-pin slew 134.49 ps; `clk` port registers at most 0.393 ns from the mean (bound 0.5 ns); 32 of 32 items | r20 |
| slew, capacitance, fanout | Liberty's limits | every pin within its limits (37 of 37 items) | r20 |
| antennas | none | sign-off's antenna check passes. Our own check (`make check-antennas`), which credits a diode only from the metal that joins it: no net above 220, no SRAM net, two nets of logic gates at 201 and 202 against 200, which stand on this reading | r20 |
| instances before scan | about 31,000 (bar 62,000) | 45,079 cells as synthesis counts them, buffers and ties included (r11: 46,707) | r20 |
| starting utilization | 52% | 51.70% of the frozen outline; 60.4% after scan and repair (`make check-floorplan`) | r20 |
| die | square, never grown | 2,448 um square, core 1,713.60 by 1,716.12 um (2,940,743 um2), frozen at RTL freeze | r20 |
| peak power | larger of back-to-back tracked blinks and all-macro BIST | our own run (`make power`): all-macro BIST 94.7 mW, the larger case, and back-to-back tracked blinks 59.4 mW at the fast corner; sign-off's power check passes (94.84 mW in its BIST window at the fast corner); r11: 144.2 and 116.9 mW | r20 |
| core power in the tracked-blink window | release 1.1: at least 20% below 1.0 at the typical corner, same window and script | 55.39 mW on the routed layout, 44.7% below 1.0's 100.15 mW (r13, routed); cells and macros, macro power from counted accesses (`make power`; run record "Power breakdown of 1.0" for 1.0) | r20, r13 |
| static IR drop per rail | 2% at 1.25 times peak power, fed at the pads | our own run: `VDD` 5.68 mV and `VSS` 5.42 mV in BIST, so 0.54% and 0.51% at 1.25 times; sign-off's IR check passes with the same drops (0.430% and 0.410% at peak power) | r20 |
| tracked release, scaled to 8 lag accumulators | at most 1,400 cycles | 2,035 at 4, so 1,018 | r20 |
| cold search, scaled to 8 lag accumulators | at most 8,200 cycles | 16,132 at 4, so 8,066 | r20 |
| samples dropped in the workload | 0 | 0 | r20 |
| scan chains | 8, balanced within one flip-flop, lockup latch at each domain change | 4 chains of 1,221 and 4 of 1,220 flip-flops, 3 lockup latches; shift simulation through every chain of the final netlist passes (`make check-scan`, 187 s) | r20 |
| memory BIST from the TAP | every macro passes on the routed netlist | gate-level simulation 24 of 24 on the synthesized and final netlists, with a fault in each macro in turn (`+test=tap +sram_fault=each`) | r20 |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 98.7% lines, 97.2% branches by the design's own bench; 26 of 30 and 14 of 20 mutants, at the bars (r11: 27 and 16) | r20 |
| equivalence, LVS, grid, macros | clean | pass, with no clock pin moved by the clock-source stage (r16's equivalence failed on one register before that stage, run record "Run r16") | r20 |
| crossings | every crossing has its scheme | 16 of 16 | r20 |
| DRC | clean, no waiver | clean: every rule of the kit's deck, fill and density included (836 Pad.fR markers inside the kit's pads, where a bond pad meets its I/O cell, are not counted by sign-off); 78 minutes | r20 |
| signal layers | Metal1 to Metal5 | our own check (`make check-layers`): 0 of 52,570 nets with a wire above Metal5; sign-off counts the 40 signal ports on their bond pads on TopMetal2 (pending, `tool:`) | r20 |
| pinout | 64 pads as the Kollam-TDOA pinout | 64 pads, 0 differences from the DEF (`make check-pinout`) | r20 |
| hand-off views | read back by their consumers | written from r16's final database and read back: LEF, Liberty at both corners (latest clock to output 7.984 ns slow, 5.358 ns fast), netlist with SPEF at three corners (53,072 nets, all annotated), SDC of each mode; worst slacks as sign-off's; the read-back case fails on its two faults (`make views read-views read-views-case`, run record "Hand-off views"); r11's views are release 1.0's | r16 |

## Release 1.0

Version 1.0 is commit 1543628 on main. Its design and flow are those of
commit 07e7936, from which the layout r11 was built and signed off (run
record "Release run r11"). The commits after 07e7936 up to 1543628 change
only documents, run records and the pending list's wording. The chip is
**not signed off**: the full sign-off of r11 ended

    SIGNOFF OPEN kollam_tdoa (not signed off): 27 passed; open: routing, slack; not applicable: frozen, rebuilt, levels, faults, record

Every check but two passed. The two open items are on the pending list
(`signoff/pending`):

| pending row | figure on r11 | cause |
|---|---|---|
| `slack:output_setup/func/slow_1p08V_125C`, `slack:output_setup/bist/slow_1p08V_125C` | only `jtag_tdo` misses setup, by 1.166 ns, in each | the `jtag_tck` pad's fall arc at the 1.5 ns edge (1.78 ns) and the output pad's enable arc into 3.25 pF (3.43 ns) alone exceed the 4.8 ns that 40% of TCK leaves inside the pins; three attempts are recorded (run record "jtag_tdo against its budget (three attempts)"). A tester or board runs TCK at 16 MHz or less (the integration notes, Board loads) |
| `routing:top_layer` | 40 nets above Metal5 | `tool:` the layer check counts the 40 signal ports, which sit on their bond pads on TopMetal2 in any padded chip. Our own check (`make check-layers`) stands in and finds no signal wire above Metal5 |

`signoff run --release` ran once on r11. Under the release bars nothing
may be open, so it failed on the same two items and passed everything
else, including the record check of all 29 figures:

    SIGNOFF FAIL kollam_tdoa (not signed off): 28 passed; failed: routing, slack; not applicable: frozen, rebuilt, levels, faults

r11 itself was not one uninterrupted `make signoff` from an empty build
folder. It started from an empty folder at commit cff4102 and was stopped
in detailed routing by the end of a session. `make signoff` at commit
80f0ed0 kept synthesis to the clock tree, whose input hashes matched, and
built routing, the ECO and the GDS. Its sign-off found one lockup latch on
a clock trunk (152.01 ps against 150 ps), so it was stopped, the clock-pin
stage went in (commit 07e7936), and `make signoff` at that commit kept the
routed ECO database, added the stage, and built the final stage, the GDS
and the sign-off recorded here.

Run r12 (run record "Release confirmation run r12") is one uninterrupted
`make signoff` of that commit in a fresh clone with an empty build folder: the
GDS after 3 h 37 min and the sign-off after 5 h 15 min. It repeats r11
exactly. Every stage log gives the same figures, the final DEF and netlist
are identical, and the sign-off ended with the same verdict, the same
text in every item but folder names, and the same recorded figures. Its
own checks then ran for 70 minutes, passed, each failing case failed on
its fault, and their output equals r11's line for line but for folder
names and run times. The make target ended without an error.

## Release 1.1, in progress

Release 1.1 cuts the power of the tracked-blink window, with function,
outline and timing targets unchanged. Release 1.0 spends two thirds of that
window's power in its clock network: a tree built of `sg13g2_buf_16`
alone, and about 5,200 of 9,100 flip-flops on `clk` clocked in every cycle
although most of them hold for thousands of cycles. The plan, its reviewed
faults and their fixes are in the specification (Power) and the design
review (R35 to R43). Main carries all of it:

- the clock tree of `sg13g2_buf_4` leaves in 100 um clusters without dummy
  loads (P1, run record "Clock tree power trials (P1)");
- 48 new clock gates behind the `clock_gate` wrapper on the tracker, first
  path, report queue, host registers, BIST controller, derotator,
  accumulator, lag array and the nine SRAM wrappers' output registers
  (P2 to P5), and accumulator reads in a search only for rows that meet a
  nonzero code element (P6);
- `make power` at the typical and the fast corner, with a breakdown by
  class, unit and macro and the macros' power from their counted accesses;
- the tree's hook finds latches too, and a check on the tree's database
  (`make check-clock-pins`) replaces the clock-pin stage after the ECO;
- `jtag_tms` and `jtag_tdi` timed from the falling edge of TCK, and the
  ECO holds the `jtag_tdo` path.

What has been run on 1.1: the bench passes 17 of 17 with every figure of
1.0, coverage is 98.6% of lines and 97.1% of branches (1.0: 98.5% and
96.8%), and mutants are 26 of 30 and 14 of 20 (1.0: 27 and 16), a listed
miss: the new survivors sit on the new enables and read flags, and the
bench is locked in this release (run record "Trial run r14 of release
1.1"). The trial build r14 draws 54.18 mW in the window at the typical
corner after the tree against 99.03 mW for 1.0, but its tree left the gated branches out of balance
(1,627 hold buffers after the tree against 480). The tree's hook on main
now balances them with short buffer chains beside each gate (54 of 55
branches within 0.1 ns, 792 hold buffers, on r14's placement). Run r16,
the routed build of main with this batch and the seven port-defect fixes,
draws 55.54 mW in the window at the typical corner, 44.5% below 1.0 (the
table above). r16's hand-off views are written and read back (run record
"Hand-off views"). Not yet done: 1.1's other release steps, a build of a
release commit from an empty build folder in one `make signoff`, and
`signoff run --release`.

Release 1.0 stays buildable from its commit: `git checkout 1543628` and
`make signoff` in a fresh clone with an empty `build/`. On this machine the
rebuild r13 of that commit differs from r11 in detail (its ECO changed 530
nets against 477), so its figures are r13's own.

## Tools

- the machine's `signoff` command, which is the project's sign-off
- OpenROAD-flow-scripts, with OpenROAD and Yosys (`read_slang` built in)
- Verilator and Icarus Verilog
- KLayout, with the kit's DRC, LVS, seal-ring and fill scripts
- the IHP SG13G2 PDK under `$PDK_ROOT`
- GNU Make
- Python 3 for the reference model (`python3 model/gen_cases.py` regenerates tests/cases, `python3 model/test_model.py` tests the model, `python3 model/phase_sweep.py` sweeps a tracked blink's carrier phase)

## Running

```
bash .ci/run        # the test command: bench, coverage and mutants, four-state simulation, antenna check case, flow through placement, early sign-off, floorplan check
make gds            # synthesis to the filled GDS in build/, each stage redone when its inputs' content changes
make signoff        # the GDS, then the full sign-off run and our own checks
make eco            # the timing ECO on the routed database, one repair session per mode
make clock-sources  # clock pins back on the clock source they had after placement, on the ECO's result
make power-cts      # the tracked blinks' power after the tree, to judge a change before routing
make views          # hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF per corner, SDC per mode
```

Our own checks, which `make signoff` runs after the command, each with a case
on which it must fail: `check-scan` (shift simulation through every chain of
the final netlist), `four-state` and `four-state-netlist` (no pad output or
enable unknown after reset), `check-tm2` (TopMetal2 spacing beside wide lines),
`check-floorplan` (floorplan and scan targets on the placed database),
`power` (both peak cases and the static drop at each at the fast corner, and
the breakdown of the tracked-blink window at the typical and fast corners),
`check-clock-pins` (no clock pin left on a trunk net of the tree), `check-layers` (no
signal wire above Metal5), `check-capture` (scan capture with the tester's
timing on the routed netlist, with SDF at both corners), `check-pinout`
(the pinout document against the DEF) and `check-antennas` (antenna ratios on
the GDS with each diode or driver credited only from the metal that joins
it to the gate, which sign-off's antenna check and the kit's deck do not
do). `make read-views` reads every
hand-off view back with the tool that consumes it.

## Status

Main at commit 2508348 puts an antenna diode beside every SRAM pin and
every input that an SRAM output drives, and adds an antenna check that
credits a diode only from the metal that joins it (design review R54). A
build of the earlier main broke the antenna rule on five SRAM input nets
(ratios up to 265 against 200) although sign-off's antenna check passed
it. That commit was built as r20 from an empty build folder with `make
gds`, and its full sign-off ended

    SIGNOFF OPEN kollam_tdoa (not signed off): 27 passed; open: routing, slack; not applicable: frozen, rebuilt, levels, faults, record

so r20 is **not signed off**. The two open items are the pending rows
(`jtag_tdo` misses by 1.187 ns, and the bond-pad `tool:` row, tried again
on r20 with signoff 1.6d). `make check-antennas` finds no net above 220
and no SRAM net, and two nets of logic gates at 201 and 202 against 200,
which stand on its reading. Our own checks all passed and each case failed
on its fault. The targets table above and the layout picture come from
r20 (run record "Run r20"). The hand-off views still come from r16, and
redoing them from r20 is open. The `softreset` bench case now ends with a
soft reset inside an anchor's last blink (design review R53), and r20's
bench, gate-level simulation and mutants ran with it.

r19, the build of main at 913a1f2 before the diodes, ended the same way
with 26 passed (run record "Runs r18 and r19").

Main mends seven defects at the ports (design review R44 to R50) on top of
release 1.1's power batch, and its layout r16 is built and through the full
sign-off (run record "Run r16"). The sign-off ended

    SIGNOFF OPEN kollam_tdoa (not signed off): 26 passed; open: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

so r16 is **not signed off**. Its two open items are the pending rows of
`signoff/pending`, as on release 1.0:

| pending row | figure on r16 | cause |
|---|---|---|
| `slack:output_setup/func/slow_1p08V_125C`, `slack:output_setup/bist/slow_1p08V_125C` | only `jtag_tdo` misses setup (1 of 8 output endpoints), by 1.157 ns, in each | as on release 1.0 (see there): the two pad arcs alone exceed the 4.8 ns inside the pins |
| `routing:top_layer` | 40 nets above Metal5 | `tool:` the 40 signal ports on their bond pads on TopMetal2, tried again on r16 with signoff 1.6d; our own check (`make check-layers`) stands in and finds no signal wire above Metal5 |

The sign-off ran in a clone outside the project's folder, so its `lock`
check had no lock to compare (not applicable; r11 counted it among 27
passed). `signoff lock` on the main checkout passes.

How r16 was built, plainly: it continues the build folder of r15 (`make
signoff` of 4d5df23 from an empty folder, stopped at the ECO's check), whose
synthesis to routing stages the later commits left unchanged. `make
signoff` at b213d13 ran the ECO's two rounds, the GDS and a sign-off that
failed equivalence on one register; the clock-source stage (commit
bd8d955, design review R51) mended that, and `make gds` at that commit
built the final stage and the GDS. The sign-off command and our own checks
of `make signoff` then ran side by side on that GDS rather than one after
the other. r16 is therefore not one uninterrupted `make signoff` from an
empty build folder. A scout of main (commit 078a3cf) from an empty build
folder to the tree stage, with the test command running beside it, gave
synthesis and floorplan databases identical to r15's but a different global
placement from its first iteration (tree stage: 905 hold buffers against
846, WNS -1.229 ns against -1.240). r18, the same flow alone on the
machine but for r19, matched r15 byte for byte through placement, and its
tree stage then differed because the hook sorted odb handles (R52, fixed
in main). Global placement still differs when the cores are
oversubscribed, as with the test command beside it (run records "Run r16",
Scout r17, and "Runs r18 and r19").

Version 1.0 is released as stated above and is not signed off (two pending
items, as on r16). The closure work from r7 to r11 is told in the run
records "Closure run r7" to "Release run r11", and its repetition from an
empty build folder in "Release confirmation run r12", and in the design
review's findings R15 to R34. Known weaknesses that break no limit of the
specification are listed in the design review, Known weaknesses.

Our own checks on r16, run as `make signoff` runs them (`make -k` of its
list), all passed, and each failing case failed on its planted fault but
one: the IR check's case at three times the BIST activity passed on r16
(1.342% and 1.083% against 1.6%), because the clock gates of 1.1 cut the
BIST window's power; the case now takes five times the activity (commit
74787dd) and fails as it must (2.237% and 1.805%).

Our own checks on r20 ran in one `make -k` of the list, with the antenna
check beside it. All passed, and each case failed on its fault (the IR
case at 2.150% and 2.053%):

| check | result on r20 |
|---|---|
| check-floorplan | pass, 51.70% at the start, 60.4% after scan and repair |
| check-clock-pins | pass, no clock pin on 529 trunk nets, on the tree's and the final database |
| check-tm2 | pass, 248 TopMetal2 shapes, 151 wide, no spacing violation |
| check-scan | pass, 8 chains of 1,220 or 1,221 flops and 3 lockup latches shifted through the final netlist |
| four-state, four-state-netlist | pass, every pad output and enable known after reset |
| power | pass, BIST 94.7 mW (`VDD` 5.68 mV, `VSS` 5.42 mV), tracked blinks 59.4 mW, fast corner |
| check-layers | pass, 0 of 52,570 nets above Metal5 |
| check-pinout | pass, 0 differences from the DEF |
| check-capture | pass, 0 mismatches with SDF at both corners |
| check-antennas | pass, no net above 220; two nets at 201 and 202 stand (instances `_49311_` and `_49359_`, `sg13g2_a22oi_1`); the case fails at 333 on Metal3 |

Mutants: 26 of 30 and 14 of 20 are killed on r16 and on r20, at the bars. The
survivors are named by sign-off's mutants check; among them `!sfd` stuck at
1 in the tracker's abort condition (run record "Run r15: seven port defects
mended").

Release 1.0's own checks on r11 (run record "Release run r11", Own checks)
all passed in the same way.

CI: a fresh clone of commit d9e2569 ran the test command with an empty
HOME in about 11 minutes (rc 0) on this machine, with r20's sign-off
running beside it.
