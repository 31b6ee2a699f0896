==============================
Kollam-TDOA test description
==============================

Kollam-TDOA is tested in two parts. Every flip-flop of the logic sits on one of
eight scan chains that share functional pins, and the nine SRAM macros are
tested by a March C- memory BIST that the tester starts and reads through the
JTAG TAP. The design behind both is in the Kollam-TDOA specification, Test,
and the pins in the Kollam-TDOA interface.


Modes
=====

Two static pins, ``test_mode`` and ``scan_en``, select the mode. The board
ties both low, so the chip never leaves functional mode in the field.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk`` 140 MHz, ``fe_clk`` 49.92 MHz, ``jtag_tck`` up to 20 MHz,
       asynchronous to each other
   * - bist
     - 0
     - 0
     - as in func, with the BIST controller driving the macros
   * - shift
     - 1
     - 1
     - all three at 25 MHz (40 ns), in phase, each on its own pad
   * - capture
     - 1
     - 0
     - each at its functional period

In ``test_mode`` the reset synchronizers pass ``rst_n`` and ``jtag_trst_n``
straight to every asynchronous reset, so the tester keeps both high through
shift and capture unless a pattern tests them. ``spi_miso`` and ``jtag_tdo``
are driven at all times, and every clock gate is held open while ``scan_en``
is high.


Tester timing
=============

These are the budgets that the constraints of each mode give the tester at the
pins. Times count from the rising edge of the clock named.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - phase
     - clock
     - pins
   * - shift
     - all three clocks, 40 ns, high for the first 20 ns
     - Every input changes 4 to 8 ns after the rising edge of ``clk`` and is
       held until 4 ns after the next one. Every output is valid from 8 ns
       before the next rising edge until that edge, so the tester strobes
       between 32 and 40 ns. ``jtag_tdo`` changes after the falling edge and
       meets the same window.
   * - capture
     - ``clk`` 7.142 ns, ``fe_clk`` 20.032 ns, ``jtag_tck`` 50 ns
     - Inputs are set in the last shift cycle, 4 to 8 ns after the edge of
       their own clock (``fe_data`` of ``fe_clk``, ``spi_*`` of ``clk``,
       ``jtag_tms`` and ``jtag_tdi`` of ``jtag_tck``), and held through the
       capture pulses. Outputs carry the last flip-flop of their chain and
       are strobed only after the capture pulses, 8 ns before an edge of that
       flip-flop's clock (``jtag_tck`` for ``jtag_tdo``, ``clk`` for the
       rest). Port paths are timed over a whole 40 ns tester cycle.
   * - ``scan_en`` change
     - clocks stopped
     - ``scan_en`` settles within one 40 ns tester cycle.
   * - JTAG, func and bist
     - ``jtag_tck``, 50 ns at the fastest
     - ``jtag_tms`` and ``jtag_tdi`` change 0 to 20 ns after the falling
       edge and are sampled at the next rising edge. ``jtag_tdo`` changes after the
       falling edge and is valid in the last 20 ns before the rising edge,
       where the tester strobes it. Outside ``test_mode`` it is driven only
       in Shift-IR and Shift-DR.

All pins are timed with a 0.3 to 1.5 ns edge at the pin and 3 pF on each
output, except ``fe_gain`` and ``fe_rx_en``, which are timed into 10 pF.

On r19 (commit 913a1f2), ``jtag_tdo`` is valid
1.191 ns too late for the JTAG window at the slow corner. It changes 5.99 ns
after the falling ``jtag_tck`` edge at the pin, with a 1.5 ns clock edge,
where the window leaves 4.8 ns after the 0.2 ns clock uncertainty. Until that
is closed, the tester must run TCK at 16 MHz or less, where the last 40% of
the period starts 6.25 ns after the falling edge, which covers the 5.99 ns
and the uncertainty. The limit for heavier loads is derived in the Kollam-TDOA
integration notes, Board loads.

The three clocks are asynchronous in capture, as in functional mode, and the
constraints time no path from one clock to another with a hold check. A
capture cycle therefore pulses one clock only, or masks every cell that
takes data from a cell of another clock.


Scan
====

Each chain runs from its scan-in pin through the flip-flops in placement
order to a multiplexer on ``test_mode`` ahead of its scan-out pin. The
chains are balanced within one flip-flop, so a load or unload takes as many
shift cycles as the longest chain, and the shorter chains take their first
bits as padding. In run r11 every chain holds 1,221 flip-flops, so a load
takes 1,221 shift cycles, 48.8 us at 25 MHz.

.. list-table:: Scan chains, run r11
   :header-rows: 1
   :widths: 7 13 13 9 9 49

   * - chain
     - scan in
     - scan out
     - flip-flops
     - lockup latches
     - segments in shift order
   * - 0
     - ``fe_data[0]``
     - ``fe_gain[0]``
     - 1221
     - 1
     - 20 ``fe_clk`` falling, 553 ``fe_clk`` rising, latch, 648 ``clk``
       rising
   * - 1
     - ``fe_data[1]``
     - ``fe_gain[1]``
     - 1221
     - 0
     - 1221 ``clk`` rising
   * - 2
     - ``fe_data[2]``
     - ``fe_gain[2]``
     - 1221
     - 0
     - 1221 ``clk`` rising
   * - 3
     - ``fe_data[3]``
     - ``fe_gain[3]``
     - 1221
     - 0
     - 1221 ``clk`` rising
   * - 4
     - ``fe_data[4]``
     - ``fe_rx_en``
     - 1221
     - 0
     - 1221 ``clk`` rising
   * - 5
     - ``fe_data[5]``
     - ``spi_miso``
     - 1221
     - 0
     - 1221 ``clk`` rising
   * - 6
     - ``fe_data[6]``
     - ``spi_irq``
     - 1221
     - 0
     - 1221 ``clk`` rising
   * - 7
     - ``fe_data[7]``
     - ``jtag_tdo``
     - 1221
     - 2
     - 1 ``jtag_tck`` falling, latch, 1101 ``clk`` rising, latch,
       119 ``jtag_tck`` rising, then the ``jtag_tdo`` register

There are 9,768 flip-flops in all. A bit that enters a chain of L
flip-flops in shift cycle n sits in the flip-flop at position p after cycle
n + p and is at the scan-out pin at the strobe of cycle n + L - 1. After a
capture, the value of the last flip-flop is at the pin before the first shift
edge, and the flip-flop at position p reaches the pin after L - 1 - p shift
cycles.

Falling-edge flip-flops head their chain, ahead of every rising-edge one,
because a falling-edge flip-flop behind a rising-edge one would take that
flip-flop's new value in the first shift cycle and lose the captured one. A
lockup latch sits at each change of clock. Ahead of a rising-edge segment it
is ``sg13g2_dllrq_1``, open while the clock that it leaves is low, and ahead
of a falling-edge segment ``sg13g2_dlhq_1``, open while that clock is high.
A latch holds its bit for half a cycle and adds no shift cycle.

Chain 7 ends in the ``jtag_tdo`` register, a falling-edge flip-flop of
``jtag_tck`` that copies the chain's last flip-flop half a cycle later. It is
not counted in the chain's length and adds no shift cycle. In capture, its
value is that of the last flip-flop after the capture's falling edge.

The order of every cell is in ``scan_chains.txt``, written from the final
database of run r11 and handed over with this description. The chain writer
(``scripts/write_chains.tcl``) traces each chain back from its scan-out pin,
so the file shows the chains as built. A line gives the chain, the flip-flop's
position counted from the scan-in pin, the instance, its clock and edge, the
cell and its place in microns. A lockup latch has no position and names the
clock that opens it and its open phase. For example::

   # chain position instance clock edge kind cell x_um y_um
   0 572 u_core.u_fe_capture.rise_data[9]$_DFF_P_ fe_clk rise flop sg13g2_sdfrbpq_1 481.20 444.15
   0 - scan_lockup_0_0 fe_clk low lockup sg13g2_dllrq_1 434.40 413.91
   0 573 u_core.u_first_path.store[1][393]$_DFF_P_ clk rise flop sg13g2_sdfrbpq_1 376.08 379.89

The latch in this example takes its clock through a buffer of its own,
because the clock tree left it on an ``fe_clk`` trunk net, where its clock
edge was too slow.

The nine macros are not on the chains. BIST covers them.


JTAG TAP
========

The TAP follows IEEE 1149.1, with a 4-bit instruction register that captures
0001 and no boundary-scan register. ``jtag_trst_n`` low, or five rising
``jtag_tck`` edges with ``jtag_tms`` high, put it in Test-Logic-Reset with
``IDCODE`` selected. Every register shifts least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - instruction
     - code
     - length
     - register
   * - ``IDCODE``
     - 0x1
     - 32
     - captures 0x1A7DA0B3 (version 1, part 0xA7DA, manufacturer 0x059)
   * - ``MBIST_CTRL``
     - 0x2
     - 1
     - captures the bit last written, 0 after either reset. An Update-DR
       with 1 starts BIST.
   * - ``MBIST_STATUS``
     - 0x3
     - 93
     - captures the BIST status below and ignores the bits shifted in
   * - ``BYPASS``
     - 0xF and every other code
     - 1
     - captures 0

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1
   :widths: 24 76

   * - bits
     - field
   * - [0]
     - core in reset: ``rst_n`` holds the core, and no start is taken
   * - [1]
     - busy: a run is in progress or a start is on its way to the core
   * - [2]
     - done: the last run has finished
   * - [3 + 10m]
     - pass of macro m
   * - [4 + 10m]
     - fail of macro m
   * - [12 + 10m : 5 + 10m]
     - first failing address of macro m

.. list-table:: Macros
   :header-rows: 1
   :widths: 8 22 40 30

   * - m
     - instance
     - macro
     - words x bits
   * - 0 to 3
     - ``acc_ram0`` to ``acc_ram3``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 256 x 32
   * - 4, 5
     - ``rpq_ram0``, ``rpq_ram1``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 256 x 32
   * - 6, 7
     - ``cir_ram0``, ``cir_ram1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 256 x 64
   * - 8
     - ``ctx_ram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 256 x 32


Memory BIST
===========

BIST runs March C- on all nine macros at once, at the ``clk`` frequency of
140 MHz, through the BIST port of each macro's port A::

   up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

The chip is in the bist mode (``test_mode`` and ``scan_en`` low) with
``rst_n`` high and ``clk`` running at its functional period. The run goes as
follows:

#. Reset the TAP.
#. Load ``MBIST_CTRL`` into the instruction register, shift 1 into the data
   register and pass Update-DR. The start is taken once, only while the core
   is out of reset and no run is busy.
#. Load ``MBIST_STATUS`` and capture and shift its 93 bits until busy reads
   0 and done reads 1 (see `Run length`_). Capturing the status does not
   disturb the run.
#. Macro m has passed when bit 3 + 10m is 1 and bit 4 + 10m is 0.

The pass, fail and address fields read 0 until done is 1, and then hold until
the next start. A failing macro shows the address of its first read that
miscompared, in March order. When every macro passes, the 93 bits read
0x80200802008020080200C. For example, if only ``cir_ram1`` (m = 7) fails,
and first at word 0x5C, bits 73 to 82 read pass 0, fail 1 and address 0x5C,
every other macro's pass bit is 1, and the 93 bits read
0xAE400802008020080200C.

``rst_n`` during a run stops it and clears its results, while
``jtag_trst_n`` neither starts nor stops a run. March C- leaves every word at
zero, so the contexts, CIR windows and report queue are empty after a run.

Run length
----------

March C- makes ten accesses to each word, 2,560 cycles for the 256 words.
Read data is compared three ``clk`` cycles after its address, because every
BIST signal is registered once more beside its macro, and the entry and exit
steps (the specification, Memory BIST) add about 20 cycles, so a run
takes about 2,580 ``clk`` cycles (18.4 us) once the start has reached the
core. Busy reads 1 from the Update-DR on, and done reaches the status two or
three ``jtag_tck`` cycles after the run ends, through the synchronizer. In
the testbench's BIST run in r11's sign-off, the status scans (one every
400 ns) saw busy from 7,578 ns to 25,178 ns. The scans start only once
``MBIST_STATUS`` is loaded after the start, so the first and last scans that
show busy lie inside the busy span, and the 17.6 us between them is shorter
than the run.


Verification
============

Scan shift simulation
---------------------

The scan check (``scripts/scan_shift_sim.py``) runs on the final netlist
against the chains as placement stitched them. It traces each chain in the
netlist and holds it to its rules: lengths within one flip-flop, a lockup
latch of the right phase at each change of clock, no falling-edge flip-flop
behind a rising-edge one, the same cells in the same order as placed, and
every scan flip-flop on a chain. It then simulates shift with Icarus and the
cell functions of the kit's Liberty, with all three clocks from one source,
and passes the longest chain's length plus 256 pseudo-random bits through
every chain. Each cell then sees both a rising and a falling transition
several hundred times. The zero-delay simulation shows connection and order
but not timing, which is left to shift-mode timing at both corners.

The check is also run on the final netlist with chains broken on purpose (an
open scan input, a flip-flop without scan enable, a chain two flip-flops
short, a falling-edge flip-flop inside a rising segment, a lockup latch of the
wrong phase and a missing one) and must fail on each of them. On the final
netlist of r11 (``make check-scan`` in the ``make signoff`` of commit 07e7936)
it passes through all eight chains and fails on each of the six broken cases.
Lines from the passing run and from the case with the missing latch::

   0     fe_data[0]  fe_gain[0]    1221        1  20 fe_clk fall, 553 fe_clk rise, 648 clk rise
   7     fe_data[7]  jtag_tdo      1221        2  1 tck fall, 1101 clk rise, 119 tck rise
   scan_shift_sim: PASS in 286 s
   FAIL  chain 7: 0 lockup latches from clk to tck ahead of u_core.u_jtag_tap.dr_shift[16]$_DFFE_PN0P_
   scan_shift_sim: FAIL on every broken chain, as it must, in 307 s

Scan capture simulation
-----------------------

The capture multicycles on the port paths rest on the tester keeping to the
capture row of the tester timing above. They are two ``fe_clk`` cycles from
``fe_data``, and six ``clk`` cycles from ``spi_sck``, ``spi_cs_n`` and
``spi_mosi`` and to every output but ``jtag_tdo``. The capture check
(``scripts/capture_sim.py``, ``make check-capture``) shows on the final
netlist that this timing captures what the logic computes. It plays tester
cycles on the netlist with Icarus and the kit's cell models, with the delays
of an SDF that OpenSTA writes from the routed database and its extracted
parasitics, once at the slow and once at the fast corner. Every strobe of
every cycle is compared with a zero-delay simulation of the same cycles.

Every tester cycle is 40 ns long, and a clock pulse starts with the cycle. A
pattern runs as follows:

#. ``scan_en`` rises in a cycle without clocks, and 1,221 shift cycles load
   the chains.
#. ``scan_en`` falls in a cycle without clocks, and the inputs take their
   first values.
#. Capture cycles follow, each of which pulses one clock once, high for half
   its functional period (``jtag_tck`` for 20 ns). After a ``clk`` pulse the
   inputs change 4 to 8 ns after its edge. Ahead of an ``fe_clk`` or
   ``jtag_tck`` pulse they change in a cycle of their own without clocks.
   First come 12 captures with clocks and inputs drawn from a seed, and then
   ``clk``, ``clk``, ``fe_clk``, ``fe_clk``, ``jtag_tck`` and ``jtag_tck``,
   with every input toggling after each of them.
#. ``scan_en`` rises in a cycle without clocks, and the chains are unloaded
   while the next pattern loads.

The inputs must not change while a capture pulse is high. The ``fall_data``
register of the front-end capture takes ``fe_data`` at the falling edge of
``fe_clk``, 10.016 ns after the rising one, and with the multicycles in place
no timing check covers an input that changes between the two edges. A
``clk`` pulse is over
(3.571 ns) before the earliest input change.

At the slow corner the inputs change 8.0 ns after the start of their cycle
and the outputs are strobed at 32 ns. At the fast corner the inputs change at
4.0 ns and the outputs are strobed at 40 ns, just ahead of the next edge. An
input that changes 8 ns into a cycle must be taken by the capture that
starts the next one, 32 ns later, which is the setup side of the input
multicycles. A change 4 ns after a ``clk`` capture edge must not reach a
flip-flop of that edge, which is the hold side of the ``spi_*`` multicycle.
A flip-flop at the end of a chain must reach its pin by the strobe 32 ns
after its capture edge, which is the setup side of the output multicycle.
The tester cycle is shorter than the two ``fe_clk`` cycles (40.06 ns) and six
``clk`` cycles (42.85 ns) that the multicycles allow, so the simulation also
covers that difference. The unload shows every flip-flop after the last
capture of its clock.

Icarus finds each SDF instance by a linear search of its scope and cannot
annotate a wire delay across a module port. The script therefore puts the
core cells into modules of 256 and writes each wire delay of the SDF as a
delayed assignment at its sink pin. The slow run takes the larger value of
each SDF entry and the fast run the smaller one. The SRAMs are black boxes,
so the flip-flops that take their outputs read as unknown and are left out
of the comparison. Icarus does not evaluate the cells' timing checks, so a
violation shows only where it changes a captured value. ``rst_n`` and
``jtag_trst_n`` stay high throughout.

The check must also fail when the inputs change at the ``clk`` capture edge
itself, at the fast corner (``tests/cases/capture_broken.txt``,
``make check-capture-case``). Each run plays 2,475 tester cycles with 18
captures and, on r11, compares 9,222 strobed bits, of which 9,069 are
captured flip-flops.

.. list-table:: Scan capture simulation on the final netlist, run r11
   :header-rows: 1
   :widths: 26 16 14 16 14 14

   * - run
     - input change
     - strobe
     - flip-flops compared
     - flip-flops unknown
     - mismatches
   * - slow
     - 8.0 ns
     - 32 ns
     - 9,069
     - 699
     - 0
   * - fast
     - 4.0 ns
     - 40 ns
     - 9,069
     - 699
     - 0
   * - fast, failing case
     - 0 ns after ``clk``
     - 40 ns
     - 9,069
     - 699
     - 8

The 8 mismatches of the failing case are all in the SPI slave, which takes
the new input at the edge. They are both stages of the ``spi_sck``,
``spi_cs_n`` and ``spi_mosi`` synchronizers and two registers behind them
(``sck_last`` and ``cs_active_last``). The 699 unknown flip-flops depend on
an SRAM output. On r11 (``make check-capture`` in the ``make signoff`` of
commit 07e7936) the check took 638 s, with 162 s for the zero-delay reference
and the slow and fast runs (414 s and 386 s) side by side, and the failing
case 493 s.

BIST through the TAP
--------------------

The testbench runs BIST through the TAP, as a tester would, on the
synthesized and on the final netlist, each from four start states (three
random seeds and all ones). One run places a stuck-at bit in each macro's
model in turn, one macro per BIST run, and expects that macro alone to fail,
at the fault's address.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - testbench run
     - what it checks
   * - ``+test=bist``
     - every macro passes, from an idle chip, when started at random points
       of tracked traffic, and with ``rst_n`` asserted during a run
   * - ``+test=tap +sram_fault=each``
     - IDCODE, BYPASS, an unused code as BYPASS, then nine BIST runs. In run
       k macro k alone must fail, first at the fault's address, and the
       other eight must pass.

With ``+sram_fault=each`` the models move the fault on at every fall of
``BIST_EN``. In run k it sits in macro k at word A + 37k (mod 256) and bit
B + 7k (mod the word width), where A, B and V are ``+sram_fault_address``,
``+sram_fault_bit`` and ``+sram_fault_value``. Even runs place a stuck-at
bit, at V in runs 0, 4 and 8 and at its inverse in runs 2 and 6. Odd runs
place a coupling fault instead, in which a write of 0 over 1 to the same bit
of the word below sets the bit. March C- finds that fault only in its last
element, up(r0), in which every access is a read and the address changes
every cycle, so a result register that takes its address one cycle early or
late is caught. The stuck-at faults are found in the first reads of the
word, which are followed by a write to the same word and hide such an error.
The testbench expects word A + 37k as the first failing address in every
run. With ``+sram_fault=NAME`` the models instead keep one stuck-at fault in
the named macro for the whole simulation. The bench runs A = 0, B = 31 and
V = 1:

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - run k
     - macro
     - word
     - bit
     - fault
   * - 0
     - ``acc_ram0``
     - 0
     - 31
     - stuck at 1
   * - 1
     - ``acc_ram1``
     - 37
     - 6
     - coupling
   * - 2
     - ``acc_ram2``
     - 74
     - 13
     - stuck at 0
   * - 3
     - ``acc_ram3``
     - 111
     - 20
     - coupling
   * - 4
     - ``rpq_ram0``
     - 148
     - 27
     - stuck at 1
   * - 5
     - ``rpq_ram1``
     - 185
     - 2
     - coupling
   * - 6
     - ``cir_ram0``
     - 222
     - 9
     - stuck at 0
   * - 7
     - ``cir_ram1``
     - 3
     - 16
     - coupling
   * - 8
     - ``ctx_ram``
     - 40
     - 23
     - stuck at 1

In r11's sign-off the ``+test=tap +sram_fault=each`` run ended at 263 us of
simulated time, after 0.5 s on the RTL and 7 to 9.5 s on the final netlist.

.. list-table:: BIST through the TAP in sign-off's gate-level simulation, run r11
   :header-rows: 1
   :widths: 40 30 30

   * - testbench run
     - synthesized netlist
     - final netlist
   * - ``+test=bist``
     - pass from 4 start states
     - pass from 4 start states
   * - ``+test=tap +sram_fault=each``
     - pass from 4 start states
     - pass from 4 start states

In every ``+sram_fault=each`` run the nine faults of the table above were
placed in turn, and each BIST run found its own macro alone failing, at the
fault's word. Sign-off's gate-level check passed on r11 (24 of 24 items,
the twelve testbench runs on each of the two netlists).
