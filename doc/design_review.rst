=========================
Kollam-TDOA design review
=========================

The plan was reviewed before any design work by working concrete cases
through it and recomputing its budgets. R1 to R9 were shown on the first plan,
and R10 to R14 on the plan once those were fixed. Every fix is now part of the
Kollam-TDOA specification. The last column names the testbench runs by their
plusargs and the sign-off reports that cover each finding, and each figure
there names the run that made it. Every testbench run named passed in the
full sign-off run on r20, the build of main, on the RTL and on the
synthesized and final netlists (17 of 17 bench runs, 24 of 24 gate-level
items), as they did on r11, the build of release 1.0. The findings still open are listed at the end.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``jtag_tdo`` at 40% of TCK leaves 5.0 ns from the falling edge at the
       pin. TCK pad fall arc (0.68 to 0.89 ns), tree (0.3), clock-to-output
       (0.47), scan mux (0.15 to 0.27) and a 16 mA tri-state pad into 5 pF
       (3.5 to 3.7) take 5.4 to 5.7 ns with derate and uncertainty.
     - high
     - TDO and enable registers at the pad, clocked from the TCK pad through
       one inverter, with the scan mux ahead of them. Host and test outputs
       closed into 3 pF (about 4.85 ns).
     - open. Sign-off timing of r20, the build of main, reads -1.187 ns
       in func and bist at the slow corner (r19: -1.191 ns, r16: -1.157 ns, r11: -1.166 ns,
       r9: -1.147 ns, r7: -1.160 ns, r2: -1.181 ns), and the row stands in
       the pending list.
       ``+test=tap`` reads ``IDCODE``, ``BYPASS`` and the MBIST status at
       20 MHz, with scans paused in Pause-DR and Pause-IR
   * - R2
     - ``fe_data`` hold at the falling-edge capture registers. Their clock
       comes through the pad's fall arc (0.30 to 0.48 ns fast) while new data
       can come through the rise arc (0.05 ns fast). With 1.0 ns outside, a
       0.9 ns tree fails hold by 0.25 to 0.7 ns.
     - high
     - Each edge budgeted on its own, with the radio's edge rate stated and
       set in the constraints. DDR registers on a short branch of their own,
       delay cells on the data to the falling-edge registers.
     - sign-off timing of r7, where the falling-edge registers have
       +0.229 ns of setup at the slow corner (``fall_data[4]``) and +0.203 ns
       of hold at the fast one, the rising-edge registers +0.693 and
       +0.967 ns. Closed (r2: -0.226 ns setup, run record "Design review
       paths on the final layout")
   * - R3
     - ``spi_miso`` and ``spi_irq`` at 3.0 ns out of ``clk`` into 5 pF have
       3.94 ns inside, against 4.12 to 4.19 ns for clock-to-output and the
       derated pad (slack -0.18 to -0.25 ns).
     - high
     - Host and test outputs closed into 3 pF (pad 3.17 ns), output
       registers placed against their pads, budget counted from the mean
       clock arrival.
     - sign-off timing of r7, with ``spi_miso`` at +0.135 ns and ``spi_irq``
       at +0.270 ns at the slow corner, closed (r2: +0.122 ns).
       ``+test=capacity`` for register, context, CIR and queue access over
       SPI
   * - R4
     - Work after the lag passes did not scale with ``LAG_COUNT``. 384 fixed
       cycles on the buffer gave 762 + 384 = 1,146 of 933 cycles at 12 and
       892 of 700 at 16.
     - medium
     - Buffer released right after the last pass's final read, first path
       found from a 64-entry result store, carrier loop run during
       accumulation, ``LAG_COUNT`` limited to 4, 8, 12 or 16. The RTL adds
       three cycles to the passes at every count, and the chip is built at 4.
     - ``+test=workload`` in r7's sign-off, at ``LAG_COUNT`` 4 (tracked
       release 2,035 cycles, cold search 16,132) and in the extra bench
       builds of its coverage check at 8 (1,019 and 8,131) and 16 (511 and
       4,067), with no sample dropped. A build at 12 has not been run
   * - R5
     - A TAP start of BIST lands on a live accumulator access in about 89% of
       cycles, the macros forbid an access around a ``*_BIST_EN`` edge, and
       after March C- the queue pointers and anchor states still claim data
       that is now zero.
     - medium
     - BIST entry holds the receive path, drops the blink in flight and
       stalls tracker and host access, keeps ``*_MEN`` and ``*_BIST_MEN``
       low one cycle each side of the ``*_BIST_EN`` edge, and on exit
       empties the queue, leaving every context zero. Host reads during BIST
       give zero and ``bist_busy``.
     - ``+test=bist``, which starts BIST at three random points of tracked
       traffic, from a blink's accumulation to the end of its search, with
       an assertion on the BIST entry in each memory wrapper, and
       ``+test=tap +sram_fault=each``, which injects a fault into each of the
       nine macros in turn and checks its first failing address and a pass
       for the other eight
   * - R6
     - A soft reset moved the time base, because flushed FIFO samples were
       never counted, so every tracked anchor's next peak fell outside its
       64-lag window. Losing ``fe_clk`` or a FIFO overflow did the same.
     - high
     - Time base counted in ``fe_clk``, reset by ``rst_n`` alone and crossed
       as Gray. FIFO words carry the low bits of their cycle number, and the
       FIFO is flushed without a pointer reset. Clock loss or overflow aborts
       a blink not yet past its SFD as a miss and sends every anchor to cold.
     - ``+test=case +case=softreset`` (three anchors) and ``+test=case
       +case=fe_stop`` (two anchors, ``fe_clk`` stopped for 1 us), every
       report, window and context against the reference model, and
       ``+test=resets``, whose FIFO overflow sends both tracked anchors cold
   * - R7
     - A soft reset in the middle of a CIR write (cycle 1,200 after the SFD)
       left a torn window and a tracker waiting forever for a result. It also
       cleared the frequency loaded for the next anchor.
     - medium
     - Soft reset returns the tracker's sequencer to idle and aborts the
       blink in flight, which counts as a miss for its anchor and clears its
       ``cir_valid``, so the anchor's next blink is scheduled. The derotator
       is loaded at every blink start.
     - ``+test=case +case=softreset``, and ``+test=sweep`` with soft resets
       at nine points from 800 cycles before the SFD decision to 1,450 cycles
       after it, 1,200 among them
   * - R8
     - The TAP accepted a BIST start while ``rst_n`` held ``mbist`` in reset,
       so BIST ran unrequested on release or the request was lost.
     - medium
     - ``rst_n`` synchronized into ``tck`` clears the MBIST control register
       and shows "core in reset". A start is one event that ``mbist``
       acknowledges, and only the core's reset clears the request.
     - ``+test=bist``, asserting ``rst_n`` during a run and across the
       Update-DR of a start in each TCK cycle around it, and ``+test=resets``
   * - R9
     - A low-transparent lockup latch ahead of a falling-edge segment opens
       on the edge at which that segment's first flip-flop captures. A
       ``tck`` to ``fe_clk`` crossing gave about -0.7 ns of shift hold at the
       fast corner.
     - medium
     - ``sg13g2_dlhq_1`` (transparent high) ahead of a falling-edge segment,
       ``sg13g2_dllrq_1`` ahead of a rising-edge one.
     - sign-off timing of r7, with +19.7 ns of shift hold through each of the
       three lockup latches at the slow corner and +19.9 ns at the fast one.
       ``make check-scan`` passes through every chain of r7's final netlist
       and fails on a latch of the wrong polarity. Closed
   * - R10
     - An anchor turned tracked at its first cold detection, before its clock
       offset was known. With a 100 ms period (49,920,000 samples) and 20 ppm
       between the clocks, its next blink lands 998 samples from the
       prediction, far outside the +-32 samples of the tracked window, so it
       missed three blinks and went cold again.
     - high
     - An acquiring state. The anchor turns tracked only after a second
       arrival gives its interval error.
     - ``+test=workload``, in which anchors 0 and 1 go from a cold start
       through acquiring to tracked beside two anchors seeded tracked, every
       report and context against the reference model
   * - R11
     - A cold accumulation, which starts well ahead of the preamble, was never
       restarted. Noise symbols stayed in the sum and buried the first blink,
       and a chance preamble flag kept the gain frozen.
     - high
     - In cold mode, ``RESTART_SYMBOLS`` finished symbols in a row without
       class +1 restart the accumulation.
     - ``+test=case +case=late_first_blink,carrier_clean,arm_boundary``, in
       whose first case the host expects the
       first blink 24,000 samples early and opens a window of 30,000
   * - R12
     - A falling-edge segment placed after a rising-edge flip-flop takes that
       flip-flop's new value in the first shift cycle, so its captured value
       is lost.
     - medium
     - Falling-edge flip-flops head their chain. The ``jtag_tdo`` register
       ends chain 7 as a retiming stage that adds no shift cycle.
     - ``make check-scan`` on r7's final netlist (eight chains of 1,221
       flops), which also fails where a falling-edge flip-flop follows a
       rising-edge one, and ``make check-capture``, which captures with the
       tester's timing on r7's routed netlist (0 mismatches at both
       corners)
   * - R13
     - A host read of a CIR window could mix two blinks, when the tracker
       wrote the anchor's new window in the middle of the burst.
     - medium
     - ``STATUS.torn_read`` is set when a later word of a burst on one
       anchor is fetched after the tracker wrote that anchor's window or
       context, and the host repeats the read.
     - ``+test=capacity``, which rewrites a window during a burst and reads
       it again, and the case runs, which repeat a read that ``torn_read``
       flags
   * - R14
     - The ``jtag_tdo`` budget omitted the 0.2 ns setup uncertainty, which
       leaves 4.8 ns against the 4.85 ns estimate.
     - medium
     - ``sg13g2_IOPadTriOut16mA``, which the pad Liberty shows faster than
       the 30 mA pad at 3 pF (about 3.15 against 3.37 ns at the slow corner).
       The path stays open until the timing run closes it.
     - open with R1. The run record "jtag_tdo against its budget" shows
       three attempts (pad cell, clock path, enable path) that all miss by
       1.16 ns or more on r2, because the clock pad's fall arc and the pad's
       enable arc alone exceed the budget. On r20, the build of main, the
       path reads -1.187 ns (r19: -1.191 ns, r16: -1.157 ns, r11: -1.166 ns, r9: -1.147 ns,
       r7: -1.160 ns), so a tester runs TCK at 16.1 MHz at most into 3 pF

Findings after the first full pass
----------------------------------

The first full sign-off run and its notes showed the faults below. The RTL
changes they needed went in as one batch before the closure run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - A tracked blink whose SFD falls one symbol early or late of the
       predicted symbol was timed from the prediction, so its arrival was 508
       samples off.
     - high
     - The arrival is taken from the detected SFD symbol.
     - ``+test=case +case=sfd_early_late,fe_stop_after_decision``, whose
       first case has one anchor's SFD a symbol early and another's a
       symbol late
   * - R16
     - An event (soft reset, stream event) in the roughly 200 cycles between a
       blink's update and the next arm was counted as a miss by the model but
       not by the RTL, and after the arm it aborted the blink depending on
       when the chip happened to arm.
     - medium
     - An event before a blink's first sample only disarms it, and a blink
       whose start has passed by the next arm is a late miss. Model and RTL
       follow the same rule.
     - the same run, whose second case stops ``fe_clk`` 780, 820 and 900
       ``fe_clk`` cycles after three decisions (update, context scan, next
       blink armed)
   * - R17
     - The tracker's update had no stated bound under host load.
     - medium
     - The bound is stated: 2,296 cycles from the SFD decision to the report
       and 2,487 to the next arm, since the tracker always takes the memory
       ports first. A blink due before that is a late miss.
     - ``+test=case +case=update_load``, 16 tracked blinks with a CIR or
       context burst at 8.75 MHz SCK each, 2,285 to 2,288 cycles measured at
       the pins in r7's sign-off
   * - R18
     - The MBIST pass bit was combinational ahead of its crossing into
       ``tck``.
     - medium
     - Pass, fail and first failing address are registers in ``clk``.
     - sign-off crossings of r7 (16 of 16, the MBIST result qualified into
       ``tck``), and ``+test=tap +sram_fault=each``
   * - R19
     - The BIST data bit drove about 350 macro pins across the core from one
       register (-0.77 ns after the first tree).
     - medium
     - A register stage for the BIST inputs beside each macro. The BIST
       compares one cycle later and still runs at 140 MHz.
     - ``+test=bist`` and ``+test=tap +sram_fault=each``, and sign-off
       timing of r7, where setup is met on every path but ``jtag_tdo``
       (cts1: -0.77 ns on the BIST data)
   * - R20
     - Setup in func missed by 0.64 ns after routing against -0.004 ns at
       placement. The flow's setup repair after global routing had strung
       55 single-input buffers in series on one gearbox path (6.3 ns).
     - high
     - Repair after global routing by sizing and pin swaps only, in our own
       hook; the flow's own repair there is off.
     - run record "Closure run r3" (setup repaired there by resizing 306
       cells and swapping 116 pins), and sign-off timing of r7, where setup
       is met on every path but ``jtag_tdo``
   * - R21
     - Eight mutants survived the bars.
     - low
     - New checks: one-word context reads during the tracker's write-back
       and a clock stall across the SFD decision, in ``+test=sweep``. The
       other survivors are argued equivalent or out of reach in the run
       record "Closure run r3".
     - sign-off mutants of r7, which catch 27 of 30 and 16 of 20. The seven
       survivors are the ones argued in the run record "Closure run r3"
   * - R22
     - Ten SRAM input nets kept antenna violations after five repair rounds
       in r3. Their pins face the channel between a stacked pair, which had
       no rows, so the repair's diodes landed 100 to 200 um away on the far
       side of the lower macro.
     - medium
     - Each pin-facing channel is seven rows wider than its two halos, and
       the floorplan reserves a fixed diode in the band for every input pin
       facing it, before any cell is placed. After the repair on the global
       routes each pin is joined to its reserved diode.
     - sign-off antenna of r9 and r11, which find no net over the ratio
       (r7: 2 nets in the CIR0 band). All 744 reserved diodes were joined
       on both (run records "Closure run r9" and "Release run r11"; r8 left
       69 CIR0 pins without a diode)
   * - R23
     - On r3's extracted layout capture and func missed setup by up to
       0.85 ns. Gates of the gearbox and derotator split by a macro and its
       halo drove 0.1 to 0.25 pF through 1x cells, and the gearbox's 38-bit
       group counter rippled behind its buffer count.
     - high
     - The ECO gives each weak driver of a long net on a failing path a
       strong buffer beside it. The counter's upper 32 bits increment ahead
       from the registers (same function, bench passes).
     - run record "Closure run r4", and sign-off timing of r7, where setup
       is met on every path but ``jtag_tdo`` (r3: -0.801 ns)
   * - R24
     - The radio capture chains were set on placement estimates after the
       tree, and on r3's extracted layout five falling-edge registers missed
       setup at the slow corner by up to 0.16 ns.
     - medium
     - The ECO exchanges the last cell of a chain whose register misses on
       extracted parasitics for the delay that best balances setup and hold.
     - run record "Closure run r4", and sign-off timing of r7 (falling-edge
       registers +0.229 ns setup at the slow corner, +0.203 ns hold at the
       fast one)
   * - R25
     - The die script sized the core from each synthesis, so the closure
       batch's RTL grew the frozen outline by 0.06% (r3) and 0.11% (r4),
       against the requirement that the core is never grown.
     - medium
     - The floorplan script sets the outline frozen at RTL freeze, and the
       floorplan check holds the core area to it.
     - sign-off goals of r7 (core 2,940,743 um2, the frozen outline) and
       ``make check-floorplan`` on r7 (51.97% at the start)
   * - R26
     - The 160 radio chain cells were held when the hooks connected the
       grid, so their supply pins were on no net in the database and
       sign-off could not count their current.
     - medium
     - The ECO connects every supply pin with held cells released.
     - sign-off grid of r7 (every supply pin on its net) and sign-off ir of
       r7 (8.67 mV on ``VDD``, 8.35 mV on ``VSS`` in the BIST window)
   * - R27
     - On r4's repaired database capture still missed setup by 0.499 ns
       through about 30 gate stages from the gearbox's tag compare to
       ``head_group``: the first group of a fresh word was added from the
       word's time in the cycle that loads it, and synthesis shared that
       adder with the counter's own increment behind the compare's select.
     - high
     - The first group is computed with the word's time and registered with
       it, the rounding added to the tag's part before the block's part, so
       that no adder sits behind the select (same function).
     - ``+test=sweep`` and the other bench runs, sign-off mutants of r7,
       and sign-off timing of r7, where every ``head_group`` register has
       +0.544 ns of setup or more
   * - R28
     - The ECO's routing step left 31 hold delay cells' nets unrouted on r4:
       the detailed router routes a net only along its guides, and the nets
       made by the hold repair had none, since a global router that has just
       read the database holds no routes and its incremental mode routed
       nothing.
     - high
     - The ECO's routing step takes the wires off the changed nets and routes
       the netlist globally again, which routes exactly the nets without a
       wire (599 on r4) and gives each a guide; it stops if a changed net
       is still without one.
     - the ECO's routing step, which routed every changed net on r5 and r6
       (515 on r6) and stops as it must on r4's repaired database without the
       global routing (run record "Closure run r5")
   * - R29
     - On r6 the gearbox's group counter still misses setup by 0.133 ns in
       func and capture: its upper 32 bits increment through a ripple of
       about 45 gate stages from ``head_group[7]``.
     - high
     - Each byte of the upper 32 bits increments when every bit below it
       is set, so that no carry ripples through more than eight bits (same
       function, bench passes).
     - sign-off timing of r7, where every ``head_group`` register meets
       setup with +0.544 ns or more in func and capture (r6: -0.241 ns at
       ``head_group[37]``), with the change in the run record "Closure run
       r7"
   * - R30
     - On r6 ``fall_data[0]`` misses setup by 0.036 ns at the slow corner:
       its chain's last cell also feeds the scan input of scan chain 0
       (``fall_data[10]``, the chain's first register), and the ECO trims
       only chains whose cells have a single load.
     - medium
     - The ECO trims that chain on the worse of its two paths. Tried first in
       a bist session on r6's routed ECO database (the last cell to
       ``dlygate4sd1``, estimated setup -0.042 to +0.358 ns, fast hold
       0.411 to 0.256 ns).
     - sign-off timing of r7, where ``fall_data[0]`` has +0.337 ns and
       ``fall_data[10]``'s scan input +0.341 ns of setup at the slow corner,
       and +0.283 and +0.285 ns of hold at the fast one (r6: -0.022 and
       -0.028 ns), with the change in the run record "Closure run r7"
   * - R31
     - On r6 two clock pins had a 164 ps edge at the typical corner (limit
       150 ps). The tree builder left six registers of the gated first-path
       store clock on trunk nets (``store[0][22]`` 424 um from its driver),
       and our step that gives such registers their own buffer walked the
       tree only through buffers, never behind a clock gate.
     - medium
     - The walk goes on behind every clock gate.
     - sign-off clocks of r7, where every clock pin is within 150 ps (worst
       119.8 ps at the typical corner, 164 ps on r6), with the change in the
       run record "Closure run r7"
   * - R32
     - On r6 sign-off found 41 slew pins over their limit at the slow corner
       (3.34 ns against 2.51 ns) and 7 capacitance pins (399 fF against
       300 fF): small gates and size-1 flops driving 200 to 400 fF of routed
       wire, which the flow repairs only on placement estimates.
     - high
     - The ECO gives every driver whose edge passes 1.5 ns at the slow
       corner, on extraction that equals sign-off's, a buffer beside it, and
       keeps changed cells within 60 um of their place. A buffer that finds
       no site is taken out again (26 on r7, mostly CIR output registers in
       their full channel band).
     - the sign-off of r11, which finds every pin within its slew,
       capacitance and fanout limits (37 of 37 items). On r9 one
       capacitance pin was left, CTX ``A_DOUT[2]`` at 65.38 fF against
       64 fF (r7: 26 slew and 6 capacitance pins in the CIR bands). Global
       routing now repairs the nets whose edges pass the bars (252 on r11),
       and the last pin came from its output register's placement, fixed in
       commit 2eb2a10 (run records "Closure run r9", "Closure run r10" and
       "Release run r11")
   * - R33
     - The ECO's check stopped r5, r6 and r7 when ``jtag_tdo`` ended a few
       ps worse than it started (r7: -1.160 against -1.139 ns), although the
       repair holds its fan-in and every other path was met, so the ECO
       database went into the final stage by hand.
     - medium
     - The check counts ``jtag_tdo`` on its own and warns on it, and holds
       every other path to its start as before.
     - the bist check on r7's routed ECO database, which passes with a
       warning on ``jtag_tdo`` (-1.160 against -1.139 ns), run record
       "Closure run r7"
   * - R34
     - On r11 sign-off found one clock pin over 150 ps at the typical
       corner: the lockup latch ``scan_lockup_0_0`` (152.01 ps), which the
       tree builder left on an ``fe_clk`` trunk net. The tree's hook buffers
       registers on trunks, but finds them by their ``CLK`` pin and so
       passed over the latches.
     - medium
     - The tree's hook finds the clock pins of flip-flops and latches
       alike by Liberty's register-clock attribute and gives each one on a
       trunk a buffer beside it. A check on the tree's database, which stops
       the build, and on the final one fails on any clock pin left on a
       trunk. On r11 a stage after the ECO buffered the latch instead (188
       to 42 ps at the slow corner on our own extraction).
     - the sign-off of r11, whose clock check passes 32 of 32 items once
       the latch is buffered (run record "Release run r11");
       ``make check-clock-pins`` and its failing case, a tree with one
       latch moved back onto its trunk

Power plan of release 1.1
-------------------------

Release 1.1 adds clock gates and changes the clock tree, which changes the
architecture, so the power plan in the specification (Power) was reviewed
before the RTL changed, in the same way: concrete cases worked through the
plan and the RTL of 1.0, and only faults that could be shown. R35 to R40
are its findings. R41 to R43 are faults of release 1.0 found since.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R35
     - P5 opened the gate of an SRAM wrapper's output register one cycle
       after the BIST sequencer's ``bist_ren``. A BIST read reaches the
       macro's pins a cycle later, through the BIST stage, so the register
       would load one cycle early: at the start of March element 2 the read
       of address 0 would compare address 255's data from element 1, and
       every macro would fail at address 0.
     - high
     - The gate's enable is one flip-flop on the read enable at the macro's
       pins, functional or BIST (``macro_bist_ren``), so it opens in the
       cycle after any read reaches the macro.
     - every bench run's BIST and ``+test=tap +sram_fault=each``; a variant
       with the sequencer's ``bist_ren`` fails all twelve bench runs ("MBIST
       run 0, acc_ram0: first failing address 1, expected 0")
   * - R36
     - P4 opened the lag array's magnitude pipeline only while results shift
       out (``emitting``). The last two results of each pass are then still
       in stages 1 and 2, so 32 of 64 tracked and 254 of 508 cold
       magnitudes and taps would be wrong.
     - high
     - The enable is ``emitting``, ``m1_valid`` or ``m2_valid``.
     - the workload and smoke runs, which compare every report and CIR
       window with the model
   * - R37
     - The plan gave a gate's enable more than 4 ns. On 1.0's tree the
       gates' clocks arrive 0.80 to 1.65 ns ahead of their registers' and
       ``sg13g2_slgcp_1`` needs about 0.5 ns of setup, which leaves about
       3.9 ns after the launching register at the slow corner. The
       first-path peak bank's enable held a 23-bit compare (2.3 ns).
     - medium
     - Enables are decodes of state and a few flags; data compares stay in
       the registers' data path behind the gate. The specification gives
       the budget.
     - sign-off setup at every ``GATE`` pin of 1.1
   * - R38
     - The plan counted 12 uW for each gated flip-flop, the whole tree's
       share. The trunks and dummy loads keep running when leaves are
       gated, so about 9.6 uW stops on 1.0's tree and about 7.1 uW after P1.
     - low
     - The savings of P2 to P5 are restated after P1.
     - ``make power`` on 1.1
   * - R39
     - OpenSTA takes a macro's read energy with the product of the duties of
       ``MEN``, ``REN`` and ``!WEN``, although ``MEN`` and ``REN`` are one
       net. Each accumulator macro reads about 1.7 mW low in the window, and
       P6 would be credited with 2.4 mW instead of 1.6 mW.
     - low
     - ``make power`` gives the macros' power from their counted accesses
       beside OpenSTA's, and the target is judged on the counted figure.
       The drop analysis still takes OpenSTA's figure (open).
     - ``make power`` on 1.0's rebuilt layout: 23.46 mW counted against
       16.62 mW by OpenSTA in the window at the typical corner
   * - R40
     - The plan said the chains keep their length. P5 and P6 add flip-flops.
     - low
     - The chains are balanced and written again from 1.1's database.
     - ``make check-scan`` and the chain file of 1.1
   * - R41
     - ``jtag_tms`` and ``jtag_tdi`` were timed from the rising edge of TCK,
       which gave them 29.8 ns inside the pins. A tester, or the device
       before this one in a chain, changes them on the falling edge (IEEE
       1149.1), so 4.8 ns are left before the capturing rising edge.
     - medium
     - The input delays count from the falling edge, and the specification
       (JTAG) derives the budget.
     - the rebuilt layout of 1.0 timed with the new constraints, slow and
       fast corner, func and bist: ``jtag_tdi`` setup 1.92 and 2.98 ns,
       ``jtag_tms`` 2.15 and 3.08 ns, hold over 25 ns; sign-off on 1.1
   * - R42
     - ``jtag_tdo`` lost 19.5 ps in 1.0's ECO (-1.1615 ns on the routed
       database, -1.1810 ns after it, slow corner, func). The bist repair
       upsized a side load on the TDO enable register's output, on an
       estimate that replaced the extracted wire, and moved it; the net was
       rerouted (14.2 to 15.5 fF) and the enable path slowed by 14 ps. The
       TCK pad's net, never cleared by the ECO, grew 3 fF beside rerouted
       neighbours (5.3 ps).
     - low
     - The ECO holds the nets of the ``jtag_tdo`` path and every cell on
       them in repair, and keeps their wires in routing unless their own
       pins changed.
     - the ECO of the new scripts on 1.0's rebuilt routed database:
       -1.169 ns, 12 of the 19.5 ps kept; the TCK net's 6.7 ps remain,
       because the router also moves clock nets that the ECO leaves
   * - R43
     - Our BIST power read 0.67% above sign-off's (r13: 144.53 against
       143.57 mW), 0.93 mW of it in the switching power of the clock
       buffers. Our script read the kit's newer cell Liberty, whose input
       capacitance ranges top out a median 15% above nominal, where OpenSTA
       charges switching power; sign-off reads the flow platform's. The
       SRAM Liberty's clock arc on the read data also made OpenSTA drop the
       activity of those 352 nets.
     - low
     - The power script reads the flow platform's cell Liberty and a copy of
       the SRAM Liberty whose read-data arc is combinational.
     - our BIST figure on r13 with the change: 143.48 mW against sign-off's
       143.57 mW, every pin annotated (run record "Power breakdown of 1.0",
       Liberty)

Defects at the ports
--------------------

Seven faults (R44 to R50) were shown at the ports of main after the RTL of
release 1.1, each with inputs that the interface and the specification
allow. R44 to R46 lost or corrupted arrival data. Each has a testbench check
that fails on the RTL before its fix. R51, R52 and R54 are faults of the
flow found in the builds of that RTL, and R53 is a check that a surviving
mutant showed to be missing.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R44
     - A blink armed a few cycles ahead of its ``t_start`` started at the
       first group past it, 1 to 15 groups late, and its arrival came out 4
       to 60 samples early. The tracker checks the start against the time
       base about 20 cycles before the arm, while the groups move on.
     - high
     - The derotator starts only at the group at ``t_start``. A first group
       past it ends the blink as a miss.
     - ``arm_boundary`` in ``+test=case
       +case=late_first_blink,carrier_clean,arm_boundary``: 24 trials across
       the boundary, each a late miss or the exact arrival (7 of 24 failed
       before)
   * - R45
     - At its reset gain the carrier loop lost most blinks of a clean anchor
       with no offset. Its phase error was taken against the sign template,
       which lies on a quadrant diagonal, so a blink's own phase off the
       diagonal read as a frequency error.
     - high
     - The loop steers on the change of the phase estimate between two
       successive +1 symbols, and ``CARRIER_GAIN`` resets to 512.
     - ``carrier_clean`` in the same run (12 of 12 reports, 7 before), and
       the model test of the gain comparison
   * - R46
     - A host write to a context between the scan and the load made the
       tracker arm the anchor that it had picked from the old words at the
       start from the new ones, and reception stalled until then.
     - high
     - A pick whose loaded words give another start, or a disabled anchor,
       is not armed, and the tracker scans again.
     - ``pick_change`` in ``+test=case +case=lost,pick_change``: 14 write
       times and a disable (two blinks lost before)
   * - R47
     - Context words 3 and 5 returned host-written bits [31:16], and random
       bits before their first write.
     - low
     - The context read path zeroes [31:16] of words 3 and 5.
     - ``+test=resets ...`` and the host patterns of the register checks
   * - R48
     - ``spi_irq`` and ``queue_not_empty`` fell for four cycles at each
       ``REPORT`` pop while the head register refilled.
     - low
     - Both follow the queue's count.
     - ``+test=sweep``, three pops with ``irq_enable`` set
   * - R49
     - A ``CTX_DATA`` burst across the end of BIST returned the word fetched
       before the run, because BIST withdrew the fetch and the old word
       stayed in the fetch register.
     - low
     - BIST clears the fetched word with the memories.
     - ``+test=bist``, two bursts across the end of a run
   * - R50
     - An ``fe_lost`` during a tracked blink cleared ``cir_valid``, although
       only a soft reset's abort clears it.
     - low
     - A stream event's abort keeps ``cir_valid``, in the RTL and in the
       reference model.
     - ``+test=sweep``, fe_clk stopped in a tracked blink
   * - R51
     - The tree's hook gathers the host output registers as every register
       within two cells of the ``spi_miso`` and ``spi_irq`` pads. Through
       the scan-out muxes that takes the last register of two chains, and
       the hook moved their clock pins onto its free-clock branch. On r16
       the report queue's SRAM read register ``dout[14]`` and the tracker's
       ``ctx_last[30]`` lost their clock gates, and the first sign-off of
       that layout failed equivalence on the first.
     - high
     - A stage after the ECO traces every clock pin back to its source (a
       clock pad or a clock gate, with the inverters' parity), puts each pin
       whose source differs from the placed database's back on a net of its
       own source, routes and checks the change. The hook now moves only
       registers of the free tree onto its host output branch, and the
       stage stays as the guard.
     - sign-off's equivalence check on r16 (fails before the stage, passes
       after); the stage's log on r16 (2 of 9,893 pins found and moved back);
       the clock sources of r18's placed database against its tree stage
       (the same 2 pins moved by the old hook, none by the new one on the
       same placed database)
   * - R52
     - Six loops in the placement, tree and ECO scripts ordered odb objects
       with ``lsort -unique`` on their handles, whose text holds the
       object's address. The order then changes from run to run. In the
       build of main from an empty folder after r16 (r18) the tree hook
       took the radio capture registers in another order than in r15 from
       the same placed database, so its legalized wire length and every
       stage after it differed.
     - medium
     - Each loop now sorts by name and looks the object up again. Two tree
       stages from r18's placed database then wrote identical databases.
     - the radio classes file and the tree log of r15 and r18 (placed
       databases identical, class order and legalized wire length
       different); two tree stages with the new scripts (identical
       databases)
   * - R53
     - A soft reset that aborts a tracked blink is held long after the
       abort, and the blink's miss update must still run and clear
       ``cir_valid``. A sequencer that went idle instead would take the
       blink as a late miss after the release, which gives the same context
       words but leaves ``cir_valid`` set. The anchor's next detection sets
       it again, so only a case that ends before that detection shows it.
     - low
     - The ``softreset`` case ends with a third soft reset, 20 symbols into
       the preamble of anchor 2's last blink and held for 10 us. Anchor 2's
       final context word 0 must read 0x00400415 (``cir_valid`` clear, one miss).
     - ``+test=case +case=softreset`` on the RTL. With the mutant
       that widens the sequencer's return to idle on a soft reset to every
       state but ``S_MODULO``, the word reads 0x0040041d and the run fails.
       Sign-off's gate-level runs of r20 pass the case on the synthesized
       and final netlists
   * - R54
     - Five SRAM input nets of a build of the flow before this fix broke the
       antenna rule on the layout (cumulative ratios 220 to 265 against
       200 on Metal3 and Metal4), while the router's check and sign-off's
       antenna item passed. The kit's deck credits a diode joined anywhere
       on the net, and on the layout a diode protects a gate only from the
       metal that joins the two.
     - high
     - Every SRAM input without a diode within 100 um gets one on the
       nearest free site beyond the halo, and every cell input that an
       SRAM output drives gets one within 30 um, at global routing, after
       the hold delay cells and in each ECO routing step. A strict copy of
       the kit's deck, which credits a diode only from the layer that joins
       it, runs on the final GDS (``make check-antennas``), and its case
       (a diode joined only through Metal4) passes the kit's deck and
       fails the check.
     - ``make check-antennas`` on r20: no net above 220, two nets at 201
       and 202 (run record "Run r20")

Open findings
-------------

One finding is still open on r20, the build of main:

- R1 and R14: ``jtag_tdo`` misses by 1.187 ns in func and bist at the slow
  corner (r19: 1.191 ns, r16: 1.157 ns, r11: 1.166 ns), since the two pad arcs alone exceed the 40% budget. Three
  attempts are recorded in the run record "jtag_tdo against its budget
  (three attempts)", and the miss stays on the pending list with that cause.

Known weaknesses
----------------

These were noticed during closure and left as they are. None breaks a limit
of the specification, and each is listed with its reason.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - weakness
     - reason it stays
     - shown by
   * - Two nets of logic gates on r20 reach antenna ratios of 201 and 202
       against 200 on the strict reading (``_49311_`` and ``_49359_``,
       ``sg13g2_a22oi_1``), and three inputs that SRAM outputs drive found
       no free site for a diode within 30 um (CIR0 read register
       ``dout[24]``, ``dout[27]`` and ``dout[46]``).
     - The two ratios are within the 220 that stands on this reading, and a
       mend is another routing ECO. The three inputs show no ratio over 200.
     - ``make check-antennas`` and the routing log of r20
   * - Two ``make`` runs at once in one build folder rewrite the stage hash
       files together, and one can then see a hash change that is not
       there and rebuild the stage.
     - Runs in one build folder are made one at a time. Checks that must
       run beside a ``make`` are started as their own commands.
     - r20 (run record "Run r20", Build)
   * - The chains are 1,221 flip-flops long, not the plan's 750, because the
       first-path store holds about 3,500 of the 9,700 flip-flops. A load
       takes 48.8 us at 25 MHz.
     - Only the test time grows. The eight chains stay within one flip-flop
       of each other, which is the specification's bar.
     - ``make check-scan`` and the chain file of r11
   * - The ECO takes out again the one or two drive buffers that find no
       free site (CIR0 ``dout[19]`` and ``dout[21]`` on r9, ACC2
       ``a_dout[6]`` on r10, none on r11).
     - Those nets stay within every electrical limit in sign-off.
     - sign-off electrical on r9, r10 and r11
   * - On r9 the power check's failing case (three times the activity)
       failed on ``VDD`` alone, with ``VSS`` at 1.596%.
     - Closed on r11, where the case fails on both rails (``VDD`` 1.895%,
       ``VSS`` 1.714%, against 1.6%). On r16, with the clock gates of
       release 1.1, three times the activity gave 1.342% and 1.083%, so the
       case did not fail; it now takes five times. A later layout can again
       leave a rail under the bar at that scale.
     - ``make power-case`` on r9, r11 and r16
   * - The ECO's incremental routing reroutes about 9,000 neighbour nets
       (9,633 on r11) and takes 30 to 40 minutes, and the global routing
       stage takes 38 minutes, 30 of them in the repairs and antenna rounds
       that follow the router.
     - Only the run time is affected.
     - logs of r9 and r11
   * - The testbench's own blinks carry a random +1 or -1 on every sample
       without a chip, so at about 0.3% of placements (reference model, 950
       placements) a noise lag before the main path crosses the first-path
       threshold and the arrival comes out 4 to 15 samples early. At first
       arrival 1,890,208 the bench's three-report check gave 1,890,206, and
       the model gives the same report bit for bit.
     - This is the specified threshold at that signal level, not a fault of
       the RTL. The checks on generated blinks stand at placements where the
       model gives the exact arrival, and the three-report check of
       ``spi_irq`` reads each report's anchor, kind and ``cir_valid`` only.
     - the ``+test=sweep`` run with its blinks moved to 1,890,208
   * - The ``spi_miso`` output has almost no setup margin at the slow
       corner: its pad's enable arc into 3.25 pF takes 3.43 ns, and with
       the longer clock tree of release 1.1 (about 2.3 ns to the registers)
       the 5% derates take about 0.23 ns. On r16 sign-off meets it, while
       the ECO's own extraction reads -0.056 ns, and -0.209 ns before the
       clock-source stage took two registers off the host output branch.
     - Sign-off passes it, with the host output registers 0.225 ns ahead
       of the mean clock arrival, where it allows 0.5 ns on this chip. A
       move of their branch to another tap of the register tree was tried
       on r16 within 0.29 ns (the bound that the tree stage's comment
       names, stricter than sign-off's) and the clock slew limit, and none
       gave more lead (run record "Run r16").
     - the ECO's checks and sign-off's slack check on r16; on r19, whose
       hook moves only free-tree registers, func met at the ECO's start
       and in sign-off
   * - A tracked blink within a degree of the I or Q axis loses SFDs that a
       diagonal one keeps, and how many depends on the radio's pulse. With
       a pulse confined to one sample, 146 and 124 of 240 miss at 4 and 12
       times the noise's sigma with the quantizer threshold at twice the
       sigma and the loop off (20 and 25 at the reset CARRIER_GAIN), and 207
       to 240 with the threshold at the sigma, the reset GAIN window's own
       level; over all phases at 12 times the sigma that is 2 to 8 and 36 to
       39 of 240. With the model's Gaussian pulse of 0.5 samples rms, more
       signal makes up for it with the loop off, but at the reset
       CARRIER_GAIN 8 and 10 of 240 miss at 4 and 12 times the sigma
       (threshold twice the sigma), where the diagonal loses none: the loop
       moves f further on such a blink, the rotated derotator table lowers
       thr of the silent SFD symbols (about 445 against 554 with the loop
       off) and their XI averages about +48, so one of them is classed +1.
     - The behaviour is the specified one, and RTL and reference model
       agree on it. A change to the loop or to the class test would be a
       new release of the accumulator.
     - ``python3 model/phase_sweep.py`` with ``--pulse-reach 0`` and
       without, and twenty bench cases (run record "Blinks near the I or Q
       axis")
   * - The case bench reads the final contexts as soon as every expected
       report is in and ``rx_enable`` is clear. When the last blink ends
       without a report (a miss before the third, or a cold or acquiring
       blink), its context update can land after that read, and the bench
       fails on an RTL that wrote the model's words: three of the ten
       near-axis cases with a pulse in one sample failed so, and a probe
       showed each update written 17 to 21 us after the read.
     - The bench is locked in this release. Every case that sign-off's
       bench item runs passes.
     - the near-axis cases and the probe (run record "Blinks near the I or
       Q axis")
   * - A comment edit in the constraints reruns synthesis and every stage
       after it, since the constraints are part of the synthesis stage's
       inputs.
     - Only the run time is affected. The stage hashes stay simple.
     - the Makefile's stage hashes
   * - The three SRAM wrappers repeat the BIST stage's port map (about 25
       lines), the three SRAM models of the testbench repeat one shape, and
       the scan stitcher and the chain writer share about 25 lines of
       chain walking.
     - A shared file would break the rule of one module per file, and an
       interface would change the ports of three parents, so the wrappers
       keep their explicit port maps. The testbench is locked, and the
       stitcher and the chain writer did not change in 1.1.
     - ``duplicates`` on the tree
