"""Sample-time model of the whole receive chain, from radio words to reports.

Usage: rx = Receiver(); rx.write(0x08, 0x00031020); rx.run(words); print(rx.reports)
"""

from collections import namedtuple

import numpy as np

from . import units as u
from .code import SAMPLES_PER_SYMBOL

# Register addresses
REG_CONTROL = 0x02
REG_PREAMBLE = 0x08
REG_CARRIER = 0x09
REG_DETECT = 0x0A
REG_WINDOWS = 0x0B
REG_GAIN = 0x0C
REG_CTX_ADDR = 0x0D
REG_CTX_DATA = 0x0E

REGISTER_DEFAULTS = {
    REG_CONTROL: 0x00000000,
    REG_PREAMBLE: 0x00031040,
    REG_CARRIER: 0x00000200,
    REG_DETECT: 0x04030C18,
    REG_WINDOWS: 0x08000040,
    REG_GAIN: 0x01900384,
    REG_CTX_ADDR: 0x00000000,
}

# Core periods in ns: nominal, and the capacity run's four samples a cycle
SAMPLE_PERIOD = 1000.0 / 499.2
CORE_PERIOD = 7.142
CAPACITY_CORE_PERIOD = 4 * SAMPLE_PERIOD


class Timing(namedtuple(
        "Timing", "lag_count core_period tracked_cycles cold_cycles update_cycles miss_cycles")):
    """How long the tracker stays busy after a blink's decision, in core cycles.

    The search cycles are counted at 4 lag accumulators and scale inversely
    with lag_count. The context update, report and CIR write follow a search.
    """

    def busy_samples(self, kind):
        if kind == "miss":
            cycles = self.miss_cycles
        else:
            search = self.tracked_cycles if kind == "tracked" else self.cold_cycles
            cycles = search * 4 / self.lag_count + self.update_cycles
        return int(cycles * self.core_period / SAMPLE_PERIOD) + 1


# Slowest chip that the cases allow: 4 lag accumulators at the capacity run's
# period, with margin over the searches (about 2,040 and 16,140 cycles)
TIMING_SLOWEST = Timing(4, CAPACITY_CORE_PERIOD, 2200, 16400, 400, 400)

# Fastest: 16 lag accumulators at 140 MHz, the lag passes alone (508 and 4,064 cycles)
TIMING_FASTEST = Timing(16, CORE_PERIOD, 2032, 16256, 0, 1)


Blink = namedtuple(
    "Blink",
    "anchor state t_start t_end start s_sfd restarts classes outcome detected "
    "arrival lag freq first_path cold done_time busy_until trace")


class SoftReset(namedtuple("SoftReset", "assert_cycle release_cycle")):
    """CONTROL.soft_reset set at fe_clk cycle assert_cycle and cleared at release_cycle.

    No sample of the cycles in between is processed, the blink in flight is
    aborted and the gearbox restarts at the first aligned group after release.
    """

    @property
    def time(self):
        return 10 * self.assert_cycle


class FeStop(namedtuple("FeStop", "cycle stopped_cycles")):
    """fe_clk stops between the words of cycles cycle - 1 and cycle.

    The time base counts only while fe_clk runs, so the word stream stays
    gap-free in cycle numbers and the radio's stopped_cycles are never seen.
    The gearbox's fe_lost sends every acquiring or tracked anchor cold; in
    sample time that happens at the stop itself. A blink armed or still
    accumulating is aborted as by a soft reset, while one past its SFD
    decision finishes its search and update before the anchors go cold.
    """

    @property
    def time(self):
        return 10 * self.cycle


class Bist(namedtuple("Bist", "start_cycle end_cycle")):
    """Memory BIST from start_cycle to end_cycle.

    The receive path is held as in a soft reset, the blink in flight is
    dropped, and afterwards every context, CIR window and the report queue
    are zero. The host must seed the anchors again.
    """

    @property
    def time(self):
        return 10 * self.start_cycle


class HostWrite(namedtuple("HostWrite", "cycle addr data")):
    """A register or context write taking effect at fe_clk cycle `cycle`."""

    @property
    def time(self):
        return 10 * self.cycle


def pack_preamble(preamble_symbols=64, restart_symbols=16, sym_shift=3):
    return preamble_symbols | restart_symbols << 8 | sym_shift << 16


def pack_detect(det_mult=24, fp_mult=12, fp_peak_shift=3, cold_mult=4):
    return det_mult | fp_mult << 8 | fp_peak_shift << 16 | cold_mult << 24


def pack_windows(acq_window=64, cold_window=2048):
    return acq_window | cold_window << 16


def decode_words(words):
    """Words to two int8 arrays of I and Q values, ten samples a word."""
    words = np.asarray(words, dtype=np.uint64)
    shifts = (4 * np.arange(10)).astype(np.uint64)
    nibbles = ((words[:, None] >> shifts[None, :]) & np.uint64(0xF)).astype(np.int8).ravel()
    table = np.array([1, 3, -1, -3], dtype=np.int8)
    return table[nibbles & 3], table[nibbles >> 2]


class Receiver:
    """The chip after reset, with the host's register and context writes applied."""

    def __init__(self, trace=False, timing=TIMING_SLOWEST):
        self.trace = trace
        self.timing = timing
        self.registers = dict(REGISTER_DEFAULTS)
        self.ctx_words = [0] * 256
        self.cir = {}
        self.reports = []
        self.report_log = []
        self.blinks = []
        self.event_log = []
        self.warnings = []
        self.detected_count = 0
        self.missed_count = 0

    # Host access

    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr == REG_CTX_DATA:
            ctx_addr = self.registers[REG_CTX_ADDR] & 0xFF
            self.ctx_words[ctx_addr] = data
            self.registers[REG_CTX_ADDR] = (ctx_addr + 1) & 0xFF
        else:
            self.registers[addr] = data

    def context(self, anchor):
        return u.Context(self.ctx_words[8 * anchor:8 * anchor + 8])

    def store_context(self, anchor, ctx):
        self.ctx_words[8 * anchor:8 * anchor + 8] = ctx.words()

    @property
    def preamble_symbols(self):
        return self.registers[REG_PREAMBLE] & 0xFF

    @property
    def restart_symbols(self):
        return (self.registers[REG_PREAMBLE] >> 8) & 0xFF

    @property
    def sym_shift(self):
        return (self.registers[REG_PREAMBLE] >> 16) & 0xF

    @property
    def carrier_gain(self):
        return self.registers[REG_CARRIER] & 0xFFFF

    @property
    def detect(self):
        value = self.registers[REG_DETECT]
        return value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0xF, value >> 24

    @property
    def windows(self):
        value = self.registers[REG_WINDOWS]
        return value & 0xFFFF, value >> 16

    def stats2(self):
        return (self.detected_count & 0xFFFF) | (self.missed_count & 0xFFFF) << 16

    # Stream

    def run(self, words, first_cycle=0, events=()):
        """Process a word stream whose first word has cycle first_cycle.

        Line n of the stream is the word of cycle first_cycle + n as the time
        base numbers it. Events (SoftReset, FeStop, Bist, HostWrite) take
        effect at their fe_clk cycle.
        """
        self.x_i, self.x_q = decode_words(words)
        self.t_first = 10 * first_cycle
        self.t_stop = self.t_first + len(self.x_i)
        pending = sorted(events, key=lambda event: event.time)
        now = (self.t_first + 3) & ~3

        while True:
            while pending and u.time_diff(pending[0].time, now) <= 0:
                now = self._idle_event(pending.pop(0), now)

            contexts = [self.context(a) for a in range(32)]
            pick = u.schedule(contexts, self.preamble_symbols)
            if pick is None:
                if not pending:
                    break
                now = max(now, pending[0].time)
                continue
            anchor, window = pick
            start = window.t_start
            if u.time_diff(start, now) < 0:
                self._late(anchor, contexts[anchor], window, now)
                continue

            # A blink that the stream cuts short stays in flight to its end
            result = self._blink(anchor, contexts[anchor], window, start)
            busy_until = self.t_stop if result is None else result.busy_until
            stop = self._interrupt(pending, busy_until)
            if stop is None:
                if result is None:
                    break
                self._commit(anchor, contexts[anchor], result)
                now = result.busy_until
                continue

            # An event before the blink's first sample only disarms it
            if u.time_diff(stop.time, start) < 0:
                now = stop.time
                continue

            pending.remove(stop)
            if (isinstance(stop, FeStop) and result is not None
                    and u.time_diff(stop.time, result.done_time) >= 0):
                self._commit(anchor, contexts[anchor], result)
                self._sweep(stop)
                now = result.busy_until
                continue
            self._abort(anchor, contexts[anchor], window, start, stop)
            now = self._idle_event(stop, stop.time)
        return self

    def _interrupt(self, pending, busy_until):
        """First soft reset, stop or BIST before the blink's context update."""
        for event in pending:
            if u.time_diff(event.time, busy_until) >= 0:
                return None
            if not isinstance(event, HostWrite):
                return event
        return None

    def _idle_event(self, event, now):
        """Apply an event that finds no blink in flight; returns when the tracker is free."""
        if isinstance(event, HostWrite):
            self.write(event.addr, event.data)
            self.event_log.append("%d write %02x %08x" % (event.time, event.addr, event.data))
            return now
        if isinstance(event, FeStop):
            self._sweep(event)
            return now
        if isinstance(event, SoftReset):
            self.event_log.append("%d soft reset until %d" % (event.time, 10 * event.release_cycle))
            return max(now, (10 * event.release_cycle + 3) & ~3)
        self.ctx_words = [0] * 256
        self.cir = {}
        self.event_log.append("%d BIST until %d, %d reports cleared"
                              % (event.time, 10 * event.end_cycle, len(self.reports)))
        self.reports = []
        return max(now, (10 * event.end_cycle + 3) & ~3)

    def _sweep(self, event):
        self.event_log.append("%d fe_clk stopped for %d radio cycles"
                              % (event.time, event.stopped_cycles))
        cold_window = self.windows[1]
        for anchor in range(32):
            ctx = self.context(anchor)
            u.stream_sweep(ctx, cold_window)
            self.store_context(anchor, ctx)

    def _abort(self, anchor, ctx, window, start, event):
        """Drop a blink in flight. Only a BIST skips the miss update, as it clears the contexts."""
        state = ctx.state
        if not isinstance(event, Bist):
            self.missed_count += 1
            report = u.abort_update(ctx, anchor, self.windows,
                                    isinstance(event, SoftReset)).report
            if report is not None:
                self._report(report, event.time)
            self.store_context(anchor, ctx)
        self.blinks.append(Blink(
            anchor, state, window.t_start, window.t_end, start, None, 0, [], "aborted", False,
            None, None, ctx.freq, None, window.cold, event.time, event.time, None))

    def _late(self, anchor, ctx, window, now):
        """A blink whose start has passed before the tracker could arm it counts as a miss."""
        state = ctx.state
        self.missed_count += 1
        report = u.tracker_update(ctx, anchor, False, None, 0, self.windows).report
        if report is not None:
            self._report(report, now)
        self.store_context(anchor, ctx)
        self.blinks.append(Blink(
            anchor, state, window.t_start, window.t_end, window.t_start, None, 0, [], "late",
            False, None, None, ctx.freq, None, window.cold, now, now, None))

    def _report(self, report, time):
        self.reports.append(report)
        self.report_log.append((time, report))

    def _commit(self, anchor, ctx, result):
        """Context update, report and CIR write of a finished blink."""
        if result.detected:
            self.detected_count += 1
        else:
            self.missed_count += 1
        fp = result.first_path
        update = u.tracker_update(ctx, anchor, result.detected, result.arrival, result.freq,
                                  self.windows, fp.fp_index if fp else 0)
        if update.cir_write:
            self.cir[anchor] = list(fp.taps)
        if update.report is not None:
            self._report(update.report, result.busy_until)
        self.store_context(anchor, ctx)
        self.blinks.append(result)

    def _samples(self, start, count):
        offset = start - self.t_first
        return list(zip(self.x_i[offset:offset + count].tolist(),
                        self.x_q[offset:offset + count].tolist()))

    def _blink(self, anchor, ctx, window, start):
        """Accumulate and search one blink; None if the stream ends first.

        The context is left alone: the caller commits the result or aborts it.
        """
        state = ctx.state
        cold = window.cold
        freq = ctx.freq
        phase = 0
        buffer = u.new_buffer()
        pending = {}
        classes = []
        history = []
        since_plus = 0
        relative = 0
        last_estimate = 0
        restarts = 0
        symbol = 0
        s_sfd = None
        trace = {"symbols": []} if self.trace else None

        while True:
            symbol_start = start + SAMPLES_PER_SYMBOL * symbol
            last_group = symbol_start + SAMPLES_PER_SYMBOL - 4
            if u.time_diff(last_group, window.t_end) >= 0:
                done = max(symbol_start, (window.t_end + 3) & ~3)
                if done + 4 > self.t_stop:
                    return None
                break
            if symbol_start + SAMPLES_PER_SYMBOL > self.t_stop:
                return None

            if symbol in pending:
                freq = u.saturate(freq + pending.pop(symbol), 24)
            ys, phase = u.derotate_symbol(
                self._samples(symbol_start, SAMPLES_PER_SYMBOL), phase, freq)
            result = u.accumulate_symbol(buffer, ys, relative == 0, self.sym_shift)
            symbol_class = result.symbol_class
            classes.append(symbol_class)
            history.append(symbol_class)
            if trace is not None:
                trace["symbols"].append((symbol, relative, freq) + tuple(result))

            if symbol_class == 1:
                estimate = u.carrier_phase(result.x_i, result.x_q, self.carrier_gain)
                if len(classes) >= 2 and classes[-2] == 1:
                    pending[symbol + 2] = u.carrier_delta(last_estimate, estimate)
                last_estimate = estimate

            if u.sfd_found(classes):
                s_sfd = symbol
                done = symbol_start + SAMPLES_PER_SYMBOL
                break

            since_plus = 0 if symbol_class == 1 else since_plus + 1
            symbol += 1
            relative += 1
            if cold and self.restart_symbols and since_plus >= self.restart_symbols:
                relative = 0
                classes = []
                since_plus = 0
                restarts += 1

        if trace is not None and s_sfd is not None:
            trace["buffer"] = list(buffer)
        det_mult, fp_mult, fp_peak_shift, cold_mult = self.detect
        fp = None
        lag = None
        arrival = None
        if s_sfd is None:
            outcome = "miss"
            detected = False
            busy = self.timing.busy_samples("miss")
        elif cold:
            search = u.cold_search(buffer, cold_mult)
            if trace is not None:
                trace["cold"] = search
            lag = search.peak_lag
            detected = search.detected
            arrival = u.cold_arrival(start, s_sfd, lag)
            outcome = "cold"
            busy = self.timing.busy_samples("cold")
        else:
            l_pred = u.predicted_lag(ctx, start)
            base = u.window_base(l_pred)
            results = u.tracked_search(buffer, base)
            fp = u.first_path(results, det_mult, fp_mult, fp_peak_shift)
            if trace is not None:
                trace["base"] = base
                trace["lags"] = results
            lag = (base + fp.first) % SAMPLES_PER_SYMBOL
            detected = fp.detected
            arrival = u.tracked_arrival(start, s_sfd, fp.first, fp.frac)
            outcome = "tracked"
            busy = self.timing.busy_samples("tracked")

        busy_until = done + busy
        return Blink(anchor, state, window.t_start, window.t_end, start, s_sfd, restarts,
                     history, outcome, detected, arrival, lag, freq, fp, cold, done,
                     busy_until, trace)
