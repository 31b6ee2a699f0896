#!/usr/bin/env python3
"""Generate the testbench cases in tests/cases from the reference model."""

import argparse
import cmath
import math
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kollam_model import radio  # noqa: E402
from kollam_model import units as u  # noqa: E402
from kollam_model.code import PREAMBLE_CODE, SFD_PATTERN  # noqa: E402
from kollam_model.code import SAMPLES_PER_SYMBOL as SYMBOL  # noqa: E402
from kollam_model.receiver import (  # noqa: E402
    REG_CARRIER, REG_CONTROL, REG_CTX_ADDR, REG_CTX_DATA, REG_DETECT, REG_PREAMBLE, REG_WINDOWS,
    CORE_PERIOD, SAMPLE_PERIOD, TIMING_FASTEST, TIMING_SLOWEST, FeStop, Receiver, SoftReset, Timing,
    pack_detect, pack_preamble, pack_windows)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"

CONTROL_RUN = 0x5
CONTROL_SOFT_RESET = 0x7
PREAMBLE_SYMBOLS = 32
SEED_WINDOW = 48
ACQ_WINDOW = 64
COLD_WINDOW = 2048

# A cold seed starts with blink_count 3, so its first try is moved on by three
# quarter symbols and the acquiring try after it by none. A T_exp 57 to 97
# samples late then puts the blink 30 to 70 samples into an accumulator symbol.
SEED_BLINK_COUNT = 3
SEED_LATE = 77

# The same streams must hold at 4, 8 and 16 lag accumulators and with the core
# at 7.142 or 8.013 ns. After a decision the tracker is busy for the search and
# the update, then needs about 200 cycles to scan the contexts and arm the next
# blink. Spacing is planned for the slowest chip: 4 lag accumulators at 8.013 ns.
MIN_LAG_COUNT = TIMING_SLOWEST.lag_count
ARM_CYCLES = 200
SAMPLES_PER_CYCLE = TIMING_SLOWEST.core_period / SAMPLE_PERIOD
ARM = int(ARM_CYCLES * SAMPLES_PER_CYCLE) + 1
TRACKED_HOLD = TIMING_SLOWEST.busy_samples("tracked") + ARM
COLD_HOLD = TIMING_SLOWEST.busy_samples("cold") + ARM

# Accumulation starts this far ahead of T_exp, and the decision comes at most
# a symbol after the arrival
TRACKED_LEAD = (PREAMBLE_SYMBOLS + 8) * SYMBOL + u.TRACKED_GUARD
COLD_LEAD = (PREAMBLE_SYMBOLS + 8) * SYMBOL + -(-COLD_WINDOW // SYMBOL) * SYMBOL

# Room for the clock offsets of the anchors and for rounding
DRIFT = 200

# Arrival to arrival: a tracked blink, or a cold or acquiring one, followed by
# a tracked or acquiring blink
TRACKED_GAP = SYMBOL + TRACKED_HOLD + TRACKED_LEAD + DRIFT
COLD_GAP = SYMBOL + COLD_HOLD + TRACKED_LEAD + DRIFT

# No soft reset, stream event or BIST may come within 1,000 core cycles of an
# SFD decision. A soft reset must also keep that far from the span from a context
# update to the next arm, because it aborts a blink only while the blink's search
# runs, which the model does not time. The fastest chip gives the earliest
# update, the slowest the latest arm.
EVENT_MARGIN_CYCLES = 1000
EVENT_MARGIN = int(EVENT_MARGIN_CYCLES * SAMPLES_PER_CYCLE) + 1

# Soft reset span and how far the testbench may miss each of its ends
SOFT_RESET_CYCLES = 500
SOFT_RESET_TOLERANCE = 50

# fe_clk stop of 1 us (49.92 cycles): the radio's words of 50 cycles are lost
FE_STOP_NS = 1000
FE_STOP_CYCLES = 50
FE_STOP_TOLERANCE = 10

# Host set-up over SPI at the slow core period (SCK at 16 core cycles): power-on,
# capability read and BIST, then one 40-bit frame per write, the testbench's own
# CONTROL write included
SETUP_FIXED_NS = 60000.0
SETUP_WRITE_NS = 5500.0
FE_PERIOD = 10 * SAMPLE_PERIOD


def channel(rng, strength):
    """Weak first path, a stronger one 2 to 6 samples later, then echoes."""
    def gain(size):
        return size * strength * cmath.exp(1j * rng.uniform(0, 2 * np.pi))

    paths = [(0.0, gain(rng.uniform(0.5, 0.6))), (rng.uniform(2.0, 6.0), gain(1.0))]
    for _ in range(rng.integers(2, 4)):
        paths.append((rng.uniform(9.0, 40.0), gain(rng.uniform(0.15, 0.45))))
    return paths


class Plan:
    """One case: anchors, what the host knows of them, and the events.

    Anchors are given in samples from an arbitrary origin. place() then moves
    the case so that its first blink starts right after the host set-up.
    """

    BASE = 1 << 22

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.preamble_symbols = PREAMBLE_SYMBOLS
        self.anchors = []
        self.seeds = {}
        self.placements = []
        self.events = []
        self.stopped_cycles = 0

    def anchor(self, index, first_time, period, blinks, ppm, carrier, carrier_seed,
               strength=2.2, silent=(), t_exp=None, window=SEED_WINDOW, ppm_step=0.05,
               tracked=False, blink_count=SEED_BLINK_COUNT, shifts=None):
        first_time += self.BASE
        paths = channel(self.rng, strength)
        self.anchors.append(radio.Anchor(index, first_time, period, blinks, ppm, ppm_step,
                                         carrier, paths, silent, shifts))
        ctx = u.Context()
        ctx.enable = 1
        ctx.period = period
        ctx.freq = carrier_seed
        ctx.blink_count = blink_count
        if tracked:
            # The host knows the anchor to a few samples and seeds it tracked
            ctx.state = u.STATE_TRACKED
            ctx.window = ACQ_WINDOW
            ctx.t_exp = int(round((first_time + self.rng.uniform(-3, 3)) * 256))
            ctx.t_last = ctx.t_exp - (period << 8)
        else:
            if t_exp is None:
                t_exp = int(round(first_time + SEED_LATE + self.rng.uniform(-20, 20)))
            else:
                t_exp += self.BASE
            ctx.window = window
            ctx.t_exp = t_exp << 8
        self.seeds[index] = ctx

    def setup_cycles(self):
        """fe_clk cycles that the host needs before the first blink, at the slow core period."""
        writes = len(self.setup()) + 1
        return int(math.ceil((SETUP_FIXED_NS + writes * SETUP_WRITE_NS) / FE_PERIOD))

    def place(self):
        ready = 10 * (self.setup_cycles() + 200)
        first = min(u.blink_window(ctx, self.preamble_symbols).t_start
                    for ctx in self.seeds.values())
        shift = (ready - first + 3) & ~3
        for anchor in self.anchors:
            anchor.first_time += shift
        for ctx in self.seeds.values():
            ctx.t_exp += shift << 8
            if ctx.state == u.STATE_TRACKED:
                ctx.t_last += shift << 8

    def setup(self):
        """Host writes: registers, then each anchor's context with word 0 last.

        BIST has left every context word zero, so only the seeded words are written.
        """
        writes = [
            (REG_PREAMBLE, pack_preamble(self.preamble_symbols, 16, 3)),
            (REG_DETECT, pack_detect()),
            (REG_WINDOWS, pack_windows()),
        ]
        for index in sorted(self.seeds):
            ctx = self.seeds[index]
            words = ctx.words()
            if ctx.state == u.STATE_TRACKED:
                writes.append((REG_CTX_ADDR, 8 * index + 1))
                writes += [(REG_CTX_DATA, words[k]) for k in range(1, 8)]
            else:
                writes.append((REG_CTX_ADDR, 8 * index + 1))
                writes += [(REG_CTX_DATA, words[k]) for k in (1, 2, 3)]
                writes.append((REG_CTX_ADDR, 8 * index + 7))
                writes.append((REG_CTX_DATA, words[7]))
            writes.append((REG_CTX_ADDR, 8 * index))
            writes.append((REG_CTX_DATA, words[0]))
        writes.append((REG_CONTROL, CONTROL_RUN))
        return writes


def nth_blink(rx, anchor, outcome, number, after=0):
    """The number-th blink (from 0) of an anchor with a given outcome, starting after `after`."""
    found = [b for b in rx.blinks
             if b.anchor == anchor and b.outcome == outcome and b.start >= after]
    return found[number]


def plan_smoke():
    plan = Plan("smoke", 11)
    plan.anchor(0, 0.3, COLD_GAP, 3, ppm=9.0, carrier=700, carrier_seed=620)
    return plan


def plan_workload():
    # Anchor 0 starts cold alone and anchor 1 next to it, each cold and
    # acquiring blink leaving the accumulator to the search for most of a
    # period. Anchors 2 and 3, seeded tracked, join once both are tracked, and
    # the last three periods are back-to-back tracked blinks of all four.
    plan = Plan("workload", 12)
    period = 4 * TRACKED_GAP
    plan.anchor(0, 0.2, period, 7, ppm=12.0, carrier=1500, carrier_seed=1420)
    plan.anchor(1, 2 * period + TRACKED_GAP + 0.7, period, 5, ppm=-8.0, carrier=-900,
                carrier_seed=-1010, strength=2.0)
    plan.anchor(2, 4 * period + 2 * TRACKED_GAP + 0.45, period, 3, ppm=18.0, carrier=400,
                carrier_seed=290, strength=2.4, tracked=True)
    plan.anchor(3, 4 * period + 3 * TRACKED_GAP + 0.9, period, 3, ppm=-15.0, carrier=-2200,
                carrier_seed=-2080, ppm_step=-0.1, tracked=True)
    return plan


def plan_lost():
    # Anchor 0 falls silent after two reports: three tracked misses make it
    # lost, and its first cold try after that misses too. The cold try starts
    # earlier than a tracked blink, by its longer lead.
    plan = Plan("lost", 13)
    gap = TRACKED_GAP + COLD_LEAD - TRACKED_LEAD
    period = 2 * gap
    plan.anchor(0, 0.6, period, 2, ppm=6.0, carrier=-600, carrier_seed=-520, tracked=True,
                blink_count=0)
    plan.anchor(1, gap + 0.1, period, 6, ppm=-11.0, carrier=1100, carrier_seed=1180,
                tracked=True, blink_count=0)
    return plan


def plan_late_first_blink():
    plan = Plan("late_first_blink", 14)
    # The host expects the first blink 24,000 samples too early and opens a
    # window of 30,000, so the accumulator restarts on noise for about 100
    # symbols. The arrival sits 60 samples into an accumulator symbol.
    guess = u.Context()
    guess.t_exp = Plan.BASE << 8
    guess.window = 30000
    guess.blink_count = SEED_BLINK_COUNT
    t_start = u.blink_window(guess, plan.preamble_symbols).t_start - Plan.BASE
    arrival = t_start + SYMBOL * ((24000 - t_start) // SYMBOL) + 60 + 0.35
    plan.anchor(0, arrival, COLD_GAP, 4, ppm=-4.0, carrier=250, carrier_seed=180,
                t_exp=0, window=30000)
    return plan


def plan_softreset():
    # Anchor 1 follows anchor 0 late enough for a soft reset, clear of every
    # update-to-arm span, between anchor 0's report and anchor 1's start.
    plan = Plan("softreset", 15)
    after_first = (SYMBOL + TRACKED_HOLD + EVENT_MARGIN + 10 * SOFT_RESET_TOLERANCE
                   + 10 * SOFT_RESET_CYCLES + 10 * SOFT_RESET_TOLERANCE + EVENT_MARGIN
                   + TRACKED_LEAD + DRIFT)
    period = after_first + 2 * TRACKED_GAP
    plan.anchor(0, 0.3, period, 5, ppm=7.0, carrier=900, carrier_seed=880,
                tracked=True, blink_count=0)
    plan.anchor(1, after_first + 0.8, period, 5, ppm=-12.0, carrier=-1300,
                carrier_seed=-1250, tracked=True, blink_count=0, strength=2.0)
    plan.anchor(2, after_first + TRACKED_GAP + 0.55, period, 4, ppm=15.0, carrier=200,
                carrier_seed=260, tracked=True, blink_count=0)

    def in_blink(rx):
        # Halfway through the preamble of anchor 0's second blink
        blink = nth_blink(rx, 0, "tracked", 1)
        assert_cycle = (blink.start + 20 * SYMBOL) // 10
        return SoftReset(assert_cycle, assert_cycle + SOFT_RESET_CYCLES)

    def between_blinks(rx):
        # After anchor 0 has reported again at the latest, while anchor 1's
        # blink is armed and waiting for its first sample, so it is only disarmed
        first_reset = 10 * plan.events[0].release_cycle
        blink = nth_blink(rx, 0, "tracked", 0, after=first_reset)
        latest_arm = blink.busy_until + ARM
        assert_cycle = -(-(latest_arm + EVENT_MARGIN) // 10) + SOFT_RESET_TOLERANCE
        return SoftReset(assert_cycle, assert_cycle + SOFT_RESET_CYCLES)

    def in_last_blink(rx):
        # Halfway through the preamble of anchor 2's last blink, so that the reset and
        # its tolerance fall well inside the blink. The reset is held long past the
        # abort, whose miss update must still run, and the case ends with anchor 2's
        # cir_valid clear. A late miss after the release would keep it set.
        blink = nth_blink(rx, 2, "tracked", 3)
        assert_cycle = (blink.start + 20 * SYMBOL) // 10
        return SoftReset(assert_cycle, assert_cycle + SOFT_RESET_CYCLES)

    plan.placements = [in_blink, between_blinks, in_last_blink]
    return plan


def plan_fe_stop():
    # fe_clk stops in the middle of anchor 1's first preamble, which aborts that
    # blink, and both anchors restart cold. Both cold tries come in the same
    # period, with the longer lead of the cold window. The blink counts leave
    # each first cold try unshifted.
    plan = Plan("fe_stop", 16)
    after_first = SYMBOL + COLD_HOLD + COLD_LEAD + DRIFT
    period = after_first + COLD_GAP
    plan.anchor(0, 0.45, period, 4, ppm=10.0, carrier=-700, carrier_seed=-640,
                tracked=True, blink_count=3)
    plan.anchor(1, after_first + 0.15, period, 4, ppm=-6.0, carrier=1600,
                carrier_seed=1540, tracked=True, blink_count=3)
    plan.stopped_cycles = FE_STOP_CYCLES

    def in_preamble(rx):
        blink = [b for b in rx.blinks if b.anchor == 1][0]
        return FeStop((blink.start + 20 * SYMBOL) // 10, FE_STOP_CYCLES)

    plan.placements = [in_preamble]
    return plan


def plan_sfd_early_late():
    # The second blinks come a whole symbol off their predictions, anchor 0's early and
    # anchor 1's late, so that each SFD is found one symbol away from the predicted one.
    # Anchor 1 sits at the front of its slot to leave the late blink a tracked gap.
    plan = Plan("sfd_early_late", 17)
    period = 2 * TRACKED_GAP + 2 * SYMBOL
    plan.anchor(0, 0.35, period, 3, ppm=-5.0, carrier=800, carrier_seed=760, tracked=True,
                blink_count=0, shifts={1: -SYMBOL})
    plan.anchor(1, TRACKED_GAP + 0.6, period, 3, ppm=9.0, carrier=-1200,
                carrier_seed=-1150, tracked=True, blink_count=0, strength=2.0,
                shifts={1: SYMBOL})
    return plan


# fe_clk stops after anchor 0's tracked decisions, at these fe_clk cycles from each.
# On the bench's chip (4 lag accumulators at 140 MHz, decision to update end about
# 2,160 core cycles, arm about 190 later) they land just after the update, in the
# context scan and with the next blink armed but not started.
DECISION_STOPS = (780, 820, 900)


def plan_fe_stop_after_decision():
    # Each stop sends both anchors cold. A cold, an acquiring and two tracked blinks of
    # each anchor lead to the next stop, so that blink_count, and with it the place of
    # the cold try, repeats from stop to stop. Anchor 1 is seeded with a count of 0
    # because its armed blink is only disarmed and does not count.
    plan = Plan("fe_stop_after_decision", 19)
    after_first = SYMBOL + COLD_HOLD + COLD_LEAD + DRIFT
    period = after_first + COLD_GAP + 2 * SYMBOL
    between = 4 * (len(DECISION_STOPS) - 1)
    plan.anchor(0, 0.25, period, 1 + between + 3, ppm=-9.0, carrier=1300, carrier_seed=1240,
                tracked=True, blink_count=3)
    plan.anchor(1, after_first + 0.7, period, between + 3, ppm=4.0, carrier=-500,
                carrier_seed=-430, tracked=True, blink_count=0)
    plan.stopped_cycles = len(DECISION_STOPS) * FE_STOP_CYCLES

    def after_decision(number):
        def place(rx):
            blink = nth_blink(rx, 0, "tracked", 2 * number)
            return FeStop(blink.done_time // 10 + DECISION_STOPS[number], FE_STOP_CYCLES)
        return place

    plan.placements = [after_decision(number) for number in range(len(DECISION_STOPS))]
    return plan


# Clean anchor for the carrier loop at its reset gain and PREAMBLE_SYMBOLS
CLEAN_PREAMBLE = 64
CLEAN_STRENGTH = 12.0


def plan_carrier_clean():
    # Anchor 0 has a single path with chips 12 times the noise's sigma and no carrier
    # offset, and the host seeds it with f = 0. Every blink has its own carrier phase, so
    # the phase of its samples against the sign template differs from blink to blink, and
    # the loop must leave f near 0 through all of them. Anchor 1 has a carrier offset that
    # the host does not know, which the loop must take up from its first blink.
    plan = Plan("carrier_clean", 20)
    plan.preamble_symbols = CLEAN_PREAMBLE
    lead = (CLEAN_PREAMBLE + 8) * SYMBOL + u.TRACKED_GUARD
    gap = SYMBOL + TRACKED_HOLD + lead + DRIFT
    period = 2 * gap
    plan.anchor(0, 0.4, period, 6, ppm=3.0, carrier=0, carrier_seed=0, tracked=True,
                blink_count=0)
    plan.anchors[-1].paths = [(0.0, CLEAN_STRENGTH)]
    plan.anchor(1, gap + 0.2, period, 6, ppm=-7.0, carrier=-350, carrier_seed=0,
                tracked=True, blink_count=0)
    return plan


PLANS = {
    "smoke": plan_smoke,
    "workload": plan_workload,
    "lost": plan_lost,
    "late_first_blink": plan_late_first_blink,
    "softreset": plan_softreset,
    "fe_stop": plan_fe_stop,
    "sfd_early_late": plan_sfd_early_late,
    "fe_stop_after_decision": plan_fe_stop_after_decision,
    "carrier_clean": plan_carrier_clean,
}


def radio_cycles(plan):
    """Radio cycles up to the end of the last blink's tracked search on the slowest chip.

    The stream ends before the next blink starts, which is a tracked spacing on.
    """
    last = max(time for anchor in plan.anchors for _, time, _ in anchor.schedule())
    return int(last + SYMBOL + TIMING_SLOWEST.busy_samples("tracked") + 400) // 10


class Case:
    """A plan with its radio stream, placed events and model runs."""

    def __init__(self, name):
        self.name = name
        self.plan = PLANS[name]()
        self.plan.place()
        length = radio_cycles(self.plan)
        self.radio_words, self.radio_truth = radio.radio_stream(
            self.plan.anchors, length, self.plan.preamble_symbols, self.plan.seed)
        self.cycles = length - self.plan.stopped_cycles

    def stream(self, events):
        stops = [(e.cycle, e.stopped_cycles) for e in events if isinstance(e, FeStop)]
        words, truth = radio.stop_clock(self.radio_words, self.radio_truth, stops)
        return words[:self.cycles], truth

    def simulate(self, events, trace=False, timing=TIMING_SLOWEST):
        words, truth = self.stream(events)
        rx = Receiver(trace=trace, timing=timing)
        for addr, data in self.plan.setup():
            rx.write(addr, data)
        rx.run(words, events=events)
        return rx, words, truth

    def place_events(self):
        for place in self.plan.placements:
            rx, _, _ = self.simulate(self.plan.events)
            self.plan.events.append(place(rx))
        return self.plan.events


def outcome_signature(rx):
    contexts = [rx.context(a).words() for a in range(32)]
    blinks = [(b.anchor, b.outcome, b.detected, b.arrival) for b in rx.blinks]
    return rx.reports, contexts, blinks, rx.stats2()


def variants(events):
    """Each event's ends moved by its tolerance, one at a time."""
    out = []
    for index, event in enumerate(events):
        if isinstance(event, SoftReset):
            moved = [event._replace(assert_cycle=event.assert_cycle + step)
                     for step in (-SOFT_RESET_TOLERANCE, SOFT_RESET_TOLERANCE)]
            moved += [event._replace(release_cycle=event.release_cycle + step)
                      for step in (-SOFT_RESET_TOLERANCE, SOFT_RESET_TOLERANCE)]
        else:
            moved = [event._replace(cycle=event.cycle + step)
                     for step in (-FE_STOP_TOLERANCE, FE_STOP_TOLERANCE)]
        for event_moved in moved:
            out.append(events[:index] + [event_moved] + events[index + 1:])
    return out


def check_variant(job):
    """Model outcome of one case with other event times or chip timing."""
    name, events, timing = job
    case = Case(name)
    rx, _, _ = case.simulate(events, timing=timing)
    return outcome_signature(rx), rx.warnings


def robustness(name, events, nominal, threads):
    """Problems if the outcome depends on exact event times or on the search time."""
    jobs = [(name, events, TIMING_FASTEST)] + [(name, v, TIMING_SLOWEST)
                                               for v in variants(events)]
    labels = ["the fastest chip"] + ["events %s" % v for v in variants(events)]
    with Pool(threads) as pool:
        results = pool.map(check_variant, jobs)
    problems = []
    for label, (signature, warnings) in zip(labels, results):
        if signature != nominal or warnings:
            problems.append("outcome changes with %s" % label)
    return problems, len(jobs)


def header(name, what):
    return "// Generated by %s (case %s): %s. Do not edit.\n" % (COMMAND, name, what)


def trace_text(blinks):
    """Per blink: symbol metrics, the frozen buffer, the searches and the first path."""
    out = ["// blink number anchor state t_start start",
           "// symbol n relative freq x_i x_q amplitude class",
           "// row r i q of lanes 0 to 3 (frozen buffer)",
           "// cold peak_lag peak_mag sum_mag detected",
           "// lag index lag i q mag",
           "// first_path detected peak noise threshold first frac cir_start fp_index",
           "// aborted sample_time"]
    for number, blink in enumerate(blinks):
        trace = blink.trace
        out.append("blink %d %d %d %d %d" % (number, blink.anchor, blink.state, blink.t_start,
                                             blink.start))
        if blink.outcome in ("aborted", "late"):
            out.append("aborted %d" % blink.done_time)
            continue
        out += ["symbol %d %d %d %d %d %d %d" % entry for entry in trace["symbols"]]
        if "buffer" in trace:
            buffer = trace["buffer"]
            for row in range(u.ROWS):
                taps = buffer[4 * row:4 * row + 4]
                out.append("row %d " % row + " ".join("%d %d" % tap for tap in taps))
        if "cold" in trace:
            cold = trace["cold"]
            out.append("cold %d %d %d %d" % (cold.peak_lag, cold.peak_mag, cold.sum_mag,
                                             int(cold.detected)))
        if "lags" in trace:
            base = trace["base"]
            out += ["lag %d %d %d %d %d" % (i, (base + i) % 508, v_i, v_q, m)
                    for i, (v_i, v_q, m) in enumerate(trace["lags"])]
            fp = blink.first_path
            out.append("first_path %d %d %d %d %d %d %d %d" % (
                int(fp.detected), fp.peak, fp.noise, fp.threshold, fp.first, fp.frac,
                fp.cir_start, fp.fp_index))
    return "\n".join(out) + "\n"


def reported_again(rx, events, starts):
    """Problems if an enabled anchor that still blinks after an event is not reported after it.

    starts holds the first preamble sample of each of the radio's blinks, by anchor.
    """
    problems = []
    for event in events:
        after = 10 * getattr(event, "release_cycle", getattr(event, "cycle", 0))
        for anchor, ctx in enumerate(rx.context(a) for a in range(32)):
            if not ctx.enable or all(start <= after for start in starts.get(anchor, ())):
                continue
            if not any(b.anchor == anchor and b.outcome == "tracked" and b.detected
                       and b.start > after for b in rx.blinks):
                problems.append("anchor %d does not report after the event at %d"
                                % (anchor, event.time))
    return problems


def spacing_problems(rx):
    """Problems if the slowest chip could still be busy when a blink is due to be armed."""
    problems = []
    for blink, following in zip(rx.blinks, rx.blinks[1:]):
        if blink.outcome in ("aborted", "late"):
            continue
        room = following.start - blink.busy_until
        if room < ARM:
            problems.append("anchor %d starts %d samples after anchor %d is done, short of %d"
                            % (following.anchor, room, blink.anchor, ARM))
    return problems


def event_problems(rx, events):
    """Problems if an event comes near a decision, an update-to-arm span or the next start.

    A stop after a decision waits for that blink's update and leaves the next blink
    alone, wherever it lands, so only a soft reset must keep clear of the span.
    """
    zones = []
    for blink in rx.blinks:
        if blink.outcome in ("aborted", "late"):
            continue
        kind = blink.outcome if blink.outcome in ("miss", "cold") else "tracked"
        zones.append((blink.done_time - EVENT_MARGIN, blink.done_time + EVENT_MARGIN,
                      "decision of anchor %d at %d" % (blink.anchor, blink.done_time), True))
        zones.append((blink.done_time + TIMING_FASTEST.busy_samples(kind) - EVENT_MARGIN,
                      blink.busy_until + ARM + EVENT_MARGIN,
                      "update to arm after anchor %d's decision at %d"
                      % (blink.anchor, blink.done_time), False))
    points = []
    for event in events:
        if isinstance(event, SoftReset):
            points.append((10 * event.assert_cycle, 10 * SOFT_RESET_TOLERANCE, "soft reset"))
            points.append((10 * event.release_cycle, 10 * SOFT_RESET_TOLERANCE,
                           "soft reset release"))
        else:
            points.append((10 * event.cycle, 10 * FE_STOP_TOLERANCE, "fe_clk stop"))

    problems = []
    for time, tolerance, what in points:
        for low, high, zone, every in zones:
            if not every and what == "fe_clk stop":
                continue
            if time + tolerance >= low and time - tolerance <= high:
                problems.append("%s at %d is within the margin of the %s" % (what, time, zone))
        later = [b.start for b in rx.blinks if b.start > time]
        if what != "soft reset" and later and later[0] - time - tolerance < EVENT_MARGIN:
            problems.append("%s at %d comes %d samples before the next start"
                            % (what, time, later[0] - time))
    return problems


def event_params(events):
    params = []
    resets = [e for e in events if isinstance(e, SoftReset)]
    stops = [e for e in events if isinstance(e, FeStop)]
    if resets:
        params.append(("soft_reset_count", len(resets)))
        for number, event in enumerate(resets, 1):
            params.append(("soft_reset_%d_assert_cycle" % number, event.assert_cycle))
            params.append(("soft_reset_%d_release_cycle" % number, event.release_cycle))
        params.append(("soft_reset_tolerance_cycles", SOFT_RESET_TOLERANCE))
        params.append(("control_soft_reset", "%08x" % CONTROL_SOFT_RESET))
    params += [("fe_stop_cycle", event.cycle) for event in stops]
    if stops:
        params.append(("fe_stop_ns", FE_STOP_NS))
        params.append(("fe_stop_radio_cycles", FE_STOP_CYCLES))
        params.append(("fe_stop_tolerance_cycles", FE_STOP_TOLERANCE))
    return params


def build(name, check_only=False, threads=2):
    case = Case(name)
    events = case.place_events()
    rx, words, truth = case.simulate(events, trace=not check_only)
    cycles = case.cycles

    problems = list(rx.warnings)
    errors = []
    lines = []
    for blink in rx.blinks:
        arrival = None if blink.arrival is None else blink.arrival / 256.0
        true_time = None
        if arrival is not None:
            own = [t for a, _, t in truth if a == blink.anchor]
            true_time = min(own, key=lambda t: abs(t - arrival))
        error = None if true_time is None else arrival - true_time
        if blink.outcome == "tracked" and blink.detected:
            errors.append(error)
            if abs(error) > 1.0:
                problems.append("anchor %d tracked arrival %.3f is %.3f samples off"
                                % (blink.anchor, arrival, error))
        lines.append(
            "%2d %d %-7s %d %12d %12d %12s %3s %3d %4s %14s %14s %8s %6d %s"
            % (blink.anchor, blink.state, blink.outcome, int(blink.detected), blink.t_start,
               blink.done_time, blink.busy_until, blink.s_sfd, blink.restarts, blink.lag,
               "-" if arrival is None else "%.4f" % arrival,
               "-" if true_time is None else "%.4f" % true_time,
               "-" if error is None else "%.3f" % error, blink.freq,
               "".join("+0-"[1 - c] for c in blink.classes)))

    # Nothing may be in flight when the stream ends.
    t_stop = 10 * cycles
    if rx.blinks and rx.blinks[-1].busy_until >= t_stop:
        problems.append("last blink busy until %d, stream ends at %d"
                        % (rx.blinks[-1].busy_until, t_stop))
    contexts = [rx.context(a) for a in range(32)]
    following = u.schedule(contexts, case.plan.preamble_symbols)
    if following and u.time_diff(following[1].t_start, t_stop) < 0:
        problems.append("anchor %d starts at %d before the stream ends at %d"
                        % (following[0], following[1].t_start, t_stop))

    # The tracker goes on past the stream with whatever the radio sends then.
    # STATS2 and the contexts keep their final values up to that blink's
    # earliest possible decision.
    stable_until = (following[1].t_start + 9 * SYMBOL) // 10 if following else 0
    lead = (case.plan.preamble_symbols + 8) * SYMBOL
    starts = {anchor.index: [time - lead for _, time, _ in anchor.schedule()]
              for anchor in case.plan.anchors}
    problems += reported_again(rx, events, starts)
    problems += spacing_problems(rx)
    problems += event_problems(rx, events)
    first_start = min(b.t_start for b in rx.blinks)
    deadline = first_start // 10 - 200
    if deadline < case.plan.setup_cycles():
        problems.append("set-up needs %d cycles, the first blink leaves %d"
                        % (case.plan.setup_cycles(), deadline))
    checked, runs = robustness(name, events, outcome_signature(rx), threads)
    problems += checked

    print("%s: %d cycles, %d blinks, %d reports, %d variants, tracked arrival errors "
          "(samples): %s" % (name, cycles, len(rx.blinks), len(rx.reports), runs,
                             " ".join("%+.3f" % e for e in errors)))
    for problem in problems:
        print("  PROBLEM: " + problem)
    if check_only:
        return rx, problems

    out = os.path.join(CASE_DIR, name)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "radio.hex"), "w") as f:
        f.write(header(name, "one 40-bit front-end word a line, line n is fe_clk cycle n"))
        f.write("".join("%010x\n" % w for w in words))
    with open(os.path.join(out, "setup.txt"), "w") as f:
        f.write(header(name, "host register writes in order, address and data in hex"))
        f.write("".join("%02x %08x\n" % (a, d) for a, d in case.plan.setup()))
    with open(os.path.join(out, "reports.hex"), "w") as f:
        f.write(header(name, "expected reports in queue order, 64-bit hex"))
        f.write("".join("%016x\n" % r for r in rx.reports))
    with open(os.path.join(out, "cir.txt"), "w") as f:
        f.write(header(name, "final CIR windows of anchors with cir_valid set: anchor, tap, value"))
        for anchor in sorted(rx.cir):
            if contexts[anchor].cir_valid:
                f.write("".join("%02x %02x %08x\n" % (anchor, tap, value)
                                for tap, value in enumerate(rx.cir[anchor])))
    with open(os.path.join(out, "ctx.txt"), "w") as f:
        f.write(header(name, "final context words of enabled anchors: anchor, word, value"))
        for anchor, ctx in enumerate(contexts):
            if ctx.enable:
                f.write("".join("%02x %d %08x\n" % (anchor, k, w)
                                for k, w in enumerate(ctx.words())))
    with open(os.path.join(out, "blinks.txt"), "w") as f:
        f.write(header(name, "model trace, one line per finished or aborted blink"))
        f.write("// anchor state outcome detected t_start decision busy_until s_sfd restarts "
                "lag arrival true_arrival error final_freq classes\n")
        f.write("\n".join(lines) + "\n")
        f.write("".join("// event at sample %s\n" % entry for entry in rx.event_log))
    with open(os.path.join(out, "trace.txt"), "w") as f:
        f.write(header(name, "unit-level trace of every blink, decimal"))
        f.write(trace_text(rx.blinks))
    params = [
        ("cycles", cycles),
        ("first_sample_time", 0),
        ("preamble_symbols", case.plan.preamble_symbols),
        ("lag_count_assumed", MIN_LAG_COUNT),
        ("min_lag_count", MIN_LAG_COUNT),
        ("hold_core_period_ns", "%.3f" % TIMING_SLOWEST.core_period),
        ("tracked_hold_cycles", TIMING_SLOWEST.tracked_cycles + TIMING_SLOWEST.update_cycles),
        ("cold_hold_cycles", TIMING_SLOWEST.cold_cycles + TIMING_SLOWEST.update_cycles),
        ("arm_cycles", ARM_CYCLES),
        ("tracked_spacing_samples", TRACKED_HOLD),
        ("cold_spacing_samples", COLD_HOLD),
        ("event_margin_cycles", EVENT_MARGIN_CYCLES),
        ("setup_done_before_cycle", deadline),
        ("control_run", "%08x" % CONTROL_RUN),
        ("blinks", len(rx.blinks)),
        ("reports", len(rx.reports)),
        ("stats2", "%08x" % rx.stats2()),
        ("stable_before_cycle", stable_until),
        ("samples_dropped", 0),
        ("seed", case.plan.seed),
    ] + event_params(events)
    with open(os.path.join(out, "params.txt"), "w") as f:
        f.write(header(name, "case parameters, one 'name = value' a line, cycles counted by "
                       "the time base (line numbers of radio.hex)"))
        f.write("".join("%s = %s\n" % p for p in params))
    return rx, problems


# Capacity run: the testbench's own generated blinks at 4.0 samples per core
# cycle, five tracked anchors taking turns, enough reports to overflow the queue.
# The radio sends eight preamble symbols, but the tracker is told of two, so
# that it accumulates four clean symbols ahead of the SFD and the blinks can
# follow each other as closely as the slowest chip allows.

CAPACITY_ANCHORS = 5
CAPACITY_FIRST_ANCHOR = 26
CAPACITY_RADIO_PREAMBLE = 8
CAPACITY_PREAMBLE = 2
CAPACITY_FIRST_ARRIVAL = 172096
CAPACITY_SPACING = -(-((CAPACITY_PREAMBLE + 8) * SYMBOL + u.TRACKED_GUARD + SYMBOL
                       + TIMING_SLOWEST.busy_samples("tracked") + ARM) // 16) * 16
CAPACITY_QUEUE = 256
CAPACITY_POPPED = 2
CAPACITY_DROPPED = 2
CAPACITY_CHECKPOINT_BLINK = 110
CAPACITY_SETUP = [(REG_PREAMBLE, pack_preamble(CAPACITY_PREAMBLE, 16, 3)), (REG_CARRIER, 0)]


def splitmix(index):
    """Noise bits of fe_clk cycles, as the testbench's radio hashes their numbers."""
    z = (index.astype(np.uint64) + np.uint64(0x9E3779B97F4A7C15))
    z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
    z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
    return z ^ (z >> np.uint64(31))


def generated_words(cycles, first_arrival, spacing, preamble, blinks):
    """The testbench radio's words for cycles 0 .. cycles-1.

    Blink b has its last SFD symbol at first_arrival + b * spacing. The main
    path is +-3 on I at each chip, echoes of +-1 at 1, 6 and 11 samples sit
    between chips with signs from bits 0, 1 and 2 of the blink number, and
    every other I and Q component is +-1 from the noise bits of its cycle.
    """
    cycle = np.arange(cycles, dtype=np.int64)
    with np.errstate(over="ignore"):
        bits = splitmix(cycle)
    shifts = 2 * np.arange(10, dtype=np.uint64)
    noise_i = (bits[:, None] >> shifts[None, :]) & np.uint64(1)
    noise_q = (bits[:, None] >> (shifts + np.uint64(1))[None, :]) & np.uint64(1)
    code_i = noise_i.astype(np.int64).ravel() << 1
    code_q = noise_q.astype(np.int64).ravel() << 1

    t = np.arange(10 * cycles, dtype=np.int64)
    from_start = t - (first_arrival - SYMBOL * (preamble + 7))
    blink = np.where(from_start >= 0, from_start // spacing, -1)
    offset = from_start - blink * spacing
    inside = (from_start >= 0) & (blink < blinks) & (offset < SYMBOL * (preamble + 8))
    symbol = np.clip(offset // SYMBOL, 0, preamble + 7)
    signs = np.array([1] * preamble + list(SFD_PATTERN))
    sign = signs[symbol]
    position = offset % SYMBOL
    remainder = position % 4
    lag = np.array([0, 1, 6, 11])[remainder]
    chips = np.array(PREAMBLE_CODE)
    value = chips[((position - lag + SYMBOL) % SYMBOL) // 4] * sign
    flip = (remainder != 0) & (((blink >> np.maximum(remainder - 1, 0)) & 1) == 1)
    value = np.where(flip, -value, value)
    strong = remainder == 0
    signal_code = np.where(value > 0, np.where(strong, 1, 0), np.where(strong, 3, 2))
    code_i = np.where(inside & (value != 0), signal_code, code_i)

    nibbles = (code_i | (code_q << 2)).astype(np.uint64).reshape(-1, 10)
    shifts = (4 * np.arange(10)).astype(np.uint64)
    return [int(w) for w in (nibbles << shifts[None, :]).sum(axis=1, dtype=np.uint64)]


def capacity_seeds():
    """Context words of the five anchors, as the testbench writes them.

    They are anchors 26 to 30, which the scheduler scans last of the enabled
    ones, so that a scan that ends early misses them. Anchor 31 holds a host
    pattern with its enable bit clear.
    """
    period = CAPACITY_ANCHORS * CAPACITY_SPACING
    seeds = {}
    for number in range(CAPACITY_ANCHORS):
        expected = CAPACITY_FIRST_ARRIVAL + number * CAPACITY_SPACING
        last = expected - period
        words = [0x00400005, period, expected & 0xFFFFFFFF, expected >> 32,
                 last & 0xFFFFFFFF, last >> 32, 0, 0]
        seeds[CAPACITY_FIRST_ANCHOR + number] = words
    return seeds


def build_capacity(check_only=False):
    """The capacity run's expectation: every report, window and final context."""
    reports_wanted = CAPACITY_POPPED + CAPACITY_QUEUE + CAPACITY_DROPPED
    blinks = reports_wanted + 8
    rx = None
    while True:
        last_arrival = CAPACITY_FIRST_ARRIVAL + (blinks - 1) * CAPACITY_SPACING
        cycles = (last_arrival + SYMBOL + TIMING_SLOWEST.busy_samples("tracked") + 400) // 10
        words = generated_words(cycles, CAPACITY_FIRST_ARRIVAL, CAPACITY_SPACING,
                                CAPACITY_RADIO_PREAMBLE, 4096)
        rx = Receiver(timing=TIMING_SLOWEST)
        for addr, data in CAPACITY_SETUP:
            rx.write(addr, data)
        rx.write(REG_CTX_ADDR, 8 * 31)
        for w in range(8):
            rx.write(REG_CTX_DATA, 0xC3000000 | (w * 0x00010100))
        for anchor, seed in capacity_seeds().items():
            rx.write(REG_CTX_ADDR, 8 * anchor)
            for word in seed:
                rx.write(REG_CTX_DATA, word)
        rx.run(words)
        if len(rx.reports) <= reports_wanted:
            break
        blinks -= len(rx.reports) - reports_wanted

    # Blink numbers, from the arrival that each blink was generated at
    problems = list(rx.warnings)
    numbered = []
    for blink in rx.blinks:
        expected = blink.t_end - u.TRACKED_GUARD - 8 * SYMBOL
        number = (expected - CAPACITY_FIRST_ARRIVAL + CAPACITY_SPACING // 2) // CAPACITY_SPACING
        numbered.append((number, blink))
    if len(rx.reports) != reports_wanted:
        problems.append("%d reports, %d wanted" % (len(rx.reports), reports_wanted))
    if any(b.outcome not in ("tracked", "miss") for _, b in numbered):
        problems.append("a blink is neither a tracked search nor a miss")
    if [n for n, _ in numbered] != list(range(len(numbered))):
        problems.append("blinks out of order")

    lines = []
    windows = []
    report = 0
    for number, blink in numbered:
        if blink.detected:
            lines.append("%d %016x" % (number, rx.reports[report]))
            windows.append(blink.first_path.taps)
            report += 1
    if report != len(rx.reports):
        problems.append("a report does not come from a detection")

    # The first anchor after blink CAPACITY_CHECKPOINT_BLINK, replayed from its seed
    first = CAPACITY_FIRST_ANCHOR
    ctx = u.Context(capacity_seeds()[first])
    for number, blink in numbered:
        if blink.anchor == first and number <= CAPACITY_CHECKPOINT_BLINK:
            fp = blink.first_path
            u.tracker_update(ctx, first, blink.detected, blink.arrival, blink.freq, rx.windows,
                             fp.fp_index if fp else 0)
    checkpoint = ctx.words()

    missed = [n for n, b in numbered if not b.detected]
    print("capacity: %d cycles, %d blinks, %d reports, blinks missed by the model: %s"
          % (cycles, len(numbered), len(rx.reports), " ".join(map(str, missed)) or "none"))
    for problem in problems:
        print("  PROBLEM: " + problem)
    if check_only:
        return rx, problems

    name = "capacity"
    out = os.path.join(CASE_DIR, name)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "reports.txt"), "w") as f:
        f.write(header(name, "expected reports in queue order: blink number, 64-bit report in hex"))
        f.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "cir.hex"), "w") as f:
        f.write(header(name, "the CIR window of each report in order, 32 taps of 32 bits"))
        f.write("".join("%08x\n" % tap for taps in windows for tap in taps))
    contexts = [rx.context(a) for a in range(32)]
    with open(os.path.join(out, "ctx.txt"), "w") as f:
        f.write(header(name, "final context words of enabled anchors: anchor, word, value"))
        for anchor, ctx in enumerate(contexts):
            if ctx.enable:
                f.write("".join("%02x %d %08x\n" % (anchor, k, w)
                                for k, w in enumerate(ctx.words())))
        f.write("".join("checkpoint %d %08x\n" % (k, w) for k, w in enumerate(checkpoint)))
    with open(os.path.join(out, "generator.txt"), "w") as f:
        f.write(header(name, "words of the first blink and of the first missed one, to check the "
                       "testbench's generator: cycle and 40-bit word in hex"))
        first = (CAPACITY_FIRST_ARRIVAL - SYMBOL * (CAPACITY_RADIO_PREAMBLE + 7)) // 10 - 2
        missed_first = CAPACITY_FIRST_ARRIVAL + (missed[0] if missed else 7) * CAPACITY_SPACING
        spans = [(first, first + 820), ((missed_first - SYMBOL * 8) // 10, missed_first // 10 + 52)]
        f.write("".join("%x %010x\n" % (c, words[c]) for low, high in spans
                        for c in range(low, high)))
    params = [
        ("anchors", CAPACITY_ANCHORS),
        ("first_anchor", CAPACITY_FIRST_ANCHOR),
        ("radio_preamble_symbols", CAPACITY_RADIO_PREAMBLE),
        ("preamble_symbols", CAPACITY_PREAMBLE),
        ("first_arrival", CAPACITY_FIRST_ARRIVAL),
        ("spacing", CAPACITY_SPACING),
        ("blinks", len(numbered)),
        ("reports", len(rx.reports)),
        ("dropped", CAPACITY_DROPPED),
        ("checkpoint_blink", CAPACITY_CHECKPOINT_BLINK),
        ("stats2", "%08x" % rx.stats2()),
    ]
    with open(os.path.join(out, "params.txt"), "w") as f:
        f.write(header(name, "case parameters, one 'name = value' a line, times in samples"))
        f.write("".join("%s = %s\n" % p for p in params))
    return rx, problems


# Update time under host load: the capacity run's blinks at 140 MHz, each
# t_start 2,487 core cycles after the previous SFD decision, which is the
# specification's latest arm with 4 lag accumulators. The model arms exactly
# then, so a chip that arms later turns a blink the model receives into a late miss.
UPDATE_TIMING = Timing(4, CORE_PERIOD, 2035, 16132, 452, 452)
UPDATE_BLINKS = 16


def build_update_load(check_only=False):
    """Reports, windows and final contexts of tracked blinks spaced at the update time."""
    name = "update_load"
    busy = UPDATE_TIMING.busy_samples("tracked")
    spacing = -(-((CAPACITY_PREAMBLE + 8) * SYMBOL + u.TRACKED_GUARD + SYMBOL + busy) // 16) * 16
    while True:
        period = CAPACITY_ANCHORS * spacing
        seeds = {}
        for number in range(CAPACITY_ANCHORS):
            expected = CAPACITY_FIRST_ARRIVAL + number * spacing
            last = expected - period
            seeds[CAPACITY_FIRST_ANCHOR + number] = [
                0x00400005, period, expected & 0xFFFFFFFF, expected >> 32,
                last & 0xFFFFFFFF, last >> 32, 0, 0]
        last_arrival = CAPACITY_FIRST_ARRIVAL + (UPDATE_BLINKS - 1) * spacing
        cycles = (last_arrival + SYMBOL + busy + 400) // 10
        words = generated_words(cycles, CAPACITY_FIRST_ARRIVAL, spacing,
                                CAPACITY_RADIO_PREAMBLE, UPDATE_BLINKS)
        rx = Receiver(timing=UPDATE_TIMING)
        for addr, data in CAPACITY_SETUP:
            rx.write(addr, data)
        for anchor, seed in seeds.items():
            rx.write(REG_CTX_ADDR, 8 * anchor)
            for word in seed:
                rx.write(REG_CTX_DATA, word)
        rx.run(words)
        # Rounding of the predictions can put a start a few samples early
        if all(b.outcome == "tracked" and b.detected for b in rx.blinks):
            break
        spacing += 16

    problems = list(rx.warnings)
    if len(rx.blinks) != UPDATE_BLINKS or len(rx.reports) != UPDATE_BLINKS:
        problems.append("%d blinks and %d reports, %d wanted"
                        % (len(rx.blinks), len(rx.reports), UPDATE_BLINKS))
    print("%s: %d cycles, %d blinks %d samples apart, %d reports"
          % (name, cycles, len(rx.blinks), spacing, len(rx.reports)))
    for problem in problems:
        print("  PROBLEM: " + problem)
    if check_only:
        return rx, problems

    out = os.path.join(CASE_DIR, name)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "reports.txt"), "w") as f:
        f.write(header(name, "expected reports in queue order: blink number, 64-bit report "
                       "in hex, sample after the SFD decision"))
        f.write("".join("%d %016x %d\n" % (number, report, blink.done_time)
                        for number, (report, blink) in enumerate(zip(rx.reports, rx.blinks))))
    with open(os.path.join(out, "cir.hex"), "w") as f:
        f.write(header(name, "the CIR window of each report in order, 32 taps of 32 bits"))
        f.write("".join("%08x\n" % tap for blink in rx.blinks for tap in blink.first_path.taps))
    with open(os.path.join(out, "ctx.txt"), "w") as f:
        f.write(header(name, "final context words of enabled anchors: anchor, word, value"))
        for anchor in range(32):
            ctx = rx.context(anchor)
            if ctx.enable:
                f.write("".join("%02x %d %08x\n" % (anchor, k, w)
                                for k, w in enumerate(ctx.words())))
    with open(os.path.join(out, "generator.txt"), "w") as f:
        f.write(header(name, "words of the first blink, to check the testbench's generator: "
                       "cycle and 40-bit word in hex"))
        first = (CAPACITY_FIRST_ARRIVAL - SYMBOL * (CAPACITY_RADIO_PREAMBLE + 7)) // 10 - 2
        f.write("".join("%x %010x\n" % (c, words[c]) for c in range(first, first + 820)))
    params = [
        ("anchors", CAPACITY_ANCHORS),
        ("first_anchor", CAPACITY_FIRST_ANCHOR),
        ("radio_preamble_symbols", CAPACITY_RADIO_PREAMBLE),
        ("preamble_symbols", CAPACITY_PREAMBLE),
        ("first_arrival", CAPACITY_FIRST_ARRIVAL),
        ("spacing", spacing),
        ("blinks", len(rx.blinks)),
        ("reports", len(rx.reports)),
        ("update_cycles", UPDATE_TIMING.tracked_cycles + UPDATE_TIMING.update_cycles),
        ("stats2", "%08x" % rx.stats2()),
    ]
    with open(os.path.join(out, "params.txt"), "w") as f:
        f.write(header(name, "case parameters, one 'name = value' a line, times in samples"))
        f.write("".join("%s = %s\n" % p for p in params))
    return rx, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=list(PLANS) + ["capacity", "update_load"])
    parser.add_argument("--check", action="store_true", help="run the model, write nothing")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    failed = False
    for name in args.cases:
        if name == "capacity":
            _, problems = build_capacity(args.check)
        elif name == "update_load":
            _, problems = build_update_load(args.check)
        else:
            _, problems = build(name, args.check, args.threads)
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
