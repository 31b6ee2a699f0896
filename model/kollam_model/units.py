"""Bit-exact unit functions of the receive chain, one per RTL unit."""

import math
from collections import namedtuple

from . import code as _code
from .code import SAMPLES_PER_SYMBOL, SFD_PATTERN

ROWS = 127
LANES = 4
GROUPS_PER_SYMBOL = ROWS
WINDOW_LAGS = 64
TIME_MASK = (1 << 40) - 1
Q8_MASK = (1 << 48) - 1


def wrap(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat16(value):
    return saturate(value, 16)


def trunc_div(numerator, denominator):
    """C-style division, rounding toward zero."""
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator >= 0) else -quotient


def time_diff(a, b):
    """Signed distance a - b of two 40-bit sample times."""
    return wrap(a - b, 40)


# Radio sample codes

def code_value(code):
    """2-bit code {s, m} to its value: 00 +1, 01 +3, 10 -1, 11 -3."""
    magnitude = 3 if code & 1 else 1
    return -magnitude if code & 2 else magnitude


def value_code(value):
    return (2 if value < 0 else 0) | (1 if abs(value) == 3 else 0)


def unpack_word(word):
    """40-bit front-end word to ten (I, Q) values, sample 0 first."""
    samples = []
    for k in range(10):
        nibble = (word >> (4 * k)) & 0xF
        samples.append((code_value(nibble & 3), code_value(nibble >> 2)))
    return samples


def pack_word(samples):
    """Ten (I, Q) values to a 40-bit word: {fall[19:0], rise[19:0]}."""
    word = 0
    for k, (i_value, q_value) in enumerate(samples):
        word |= (value_code(i_value) | value_code(q_value) << 2) << (4 * k)
    return word


# Gearbox and gain control

def groups(words, first_cycle=0):
    """Aligned groups (s_time, four (I, Q) values) of a gap-free word stream.

    Samples ahead of the first sample time that is a multiple of 4 are dropped.
    """
    pending = []
    time = 10 * first_cycle
    for word in words:
        for sample in unpack_word(word):
            if pending or time % 4 == 0:
                pending.append(sample)
            time += 1
            if len(pending) == 4:
                yield time - 4, pending
                pending = []


def gain_step(count, gain, frozen, high=900, low=400):
    """Gain after a window of 256 groups in which `count` components had m set."""
    if frozen:
        return gain
    if count > high:
        return max(0, gain - 1)
    if count < low:
        return min(15, gain + 1)
    return gain


# Derotator

COS_TABLE = [round(31 * math.cos(2 * math.pi * i / 64)) for i in range(64)]
SIN_TABLE = [round(31 * math.sin(2 * math.pi * i / 64)) for i in range(64)]
PHASE_MASK = (1 << 24) - 1


def rotate(x_i, x_q, phase):
    """One sample times exp(-j phase); phase is 24-bit, the table uses [23:18]."""
    index = (phase >> 18) & 63
    c = COS_TABLE[index]
    s = SIN_TABLE[index]
    y_i = (x_i * c + x_q * s + 4) >> 3
    y_q = (x_q * c - x_i * s + 4) >> 3
    return y_i, y_q


def derotate_group(samples, phase, freq):
    """Four (I, Q) values at phase ph, lane k at ph + k*f.

    Returns the four derotated (I, Q) pairs and the phase of the next group.
    """
    out = []
    for k, (x_i, x_q) in enumerate(samples):
        out.append(rotate(x_i, x_q, (phase + k * freq) & PHASE_MASK))
    return out, (phase + 4 * freq) & PHASE_MASK


def derotate_symbol(samples, phase, freq):
    """508 values of one symbol at a constant frequency."""
    out = []
    for group in range(GROUPS_PER_SYMBOL):
        ys, phase = derotate_group(samples[4 * group:4 * group + 4], phase, freq)
        out.extend(ys)
    return out, phase


# Coherent accumulator

SymbolResult = namedtuple("SymbolResult", "x_i x_q amplitude symbol_class")


def new_buffer():
    """127 rows of four (I, Q) taps, all zero; index p = 4*row + lane."""
    return [(0, 0)] * SAMPLES_PER_SYMBOL


def accumulate_symbol(buffer, ys, first, sym_shift=3):
    """Add one derotated symbol (508 pairs) into the buffer in place.

    With first set the rows are overwritten and no metrics are kept (class 0).
    """
    if first:
        for p in range(SAMPLES_PER_SYMBOL):
            buffer[p] = (sat16(ys[p][0]), sat16(ys[p][1]))
        return SymbolResult(0, 0, 0, 0)

    x_i = 0
    x_q = 0
    amplitude = 0
    for p in range(SAMPLES_PER_SYMBOL):
        t_i, t_q = buffer[p]
        y_i, y_q = ys[p]
        s_i = 1 if t_i >= 0 else -1
        s_q = 1 if t_q >= 0 else -1
        x_i += y_i * s_i + y_q * s_q
        x_q += y_q * s_i - y_i * s_q
        amplitude += abs(y_i) + abs(y_q)
        buffer[p] = (sat16(t_i + y_i), sat16(t_q + y_q))
    return SymbolResult(x_i, x_q, amplitude, symbol_class(x_i, amplitude, sym_shift))


def symbol_class(x_i, amplitude, sym_shift=3):
    threshold = amplitude >> sym_shift
    if x_i >= threshold and x_i > 0:
        return 1
    if x_i <= -threshold and x_i < 0:
        return -1
    return 0


def carrier_phase(x_i, x_q, gain=512):
    """Phase estimate of a +1 symbol against its sign template, clamped to 13 bits."""
    return max(-4096, min(4095, trunc_div(x_q * gain, x_i)))


def carrier_delta(previous, current):
    """Frequency step from the phase estimates of two +1 symbols in a row, saturated to 13 bits.

    Each estimate also holds the blink's own phase against the diagonal template, which
    the difference removes.
    """
    return max(-4096, min(4095, current - previous))


def sfd_found(classes):
    """True when the last nine classes are +1 followed by the SFD."""
    return len(classes) >= 9 and classes[-9] == 1 and classes[-8:] == SFD_PATTERN


# Lag array

def correlate(buffer, lag):
    """corr[l] = sum over k of C[k] * B[(4k + l) mod 508], complex."""
    acc_i = 0
    acc_q = 0
    for k, chip in enumerate(_code.PREAMBLE_CODE):
        if chip:
            b_i, b_q = buffer[(4 * k + lag) % SAMPLES_PER_SYMBOL]
            acc_i += chip * b_i
            acc_q += chip * b_q
    return acc_i, acc_q


def lag_accumulate(buffer, lag):
    """The same sum in row order, as a lag accumulator sees it.

    Row r gives lane (l mod 4) and code element C[(r - l div 4) mod 127].
    """
    acc_i = 0
    acc_q = 0
    lane = lag % 4
    shift = lag // 4
    for row in range(ROWS):
        chip = _code.PREAMBLE_CODE[(row - shift) % ROWS]
        b_i, b_q = buffer[4 * row + lane]
        acc_i += chip * b_i
        acc_q += chip * b_q
    return acc_i, acc_q


def magnitude(v_i, v_q):
    big = max(abs(v_i), abs(v_q))
    small = min(abs(v_i), abs(v_q))
    return big + (small >> 1)


ColdResult = namedtuple("ColdResult", "peak_lag peak_mag sum_mag detected")


def cold_search(buffer, cold_mult=4):
    """All 508 lags: peak (smallest lag on ties) and sum of magnitudes."""
    peak_lag = 0
    peak_mag = -1
    sum_mag = 0
    for lag in range(SAMPLES_PER_SYMBOL):
        mag = magnitude(*correlate(buffer, lag))
        sum_mag += mag
        if mag > peak_mag:
            peak_mag = mag
            peak_lag = lag
    return ColdResult(peak_lag, peak_mag, sum_mag, peak_mag * 512 >= sum_mag * cold_mult)


def window_base(l_pred):
    return ((l_pred & ~3) - 32) % SAMPLES_PER_SYMBOL


def tracked_search(buffer, base):
    """Lags base .. base+63 (mod 508): list of (I, Q, magnitude)."""
    results = []
    for i in range(WINDOW_LAGS):
        v_i, v_q = correlate(buffer, (base + i) % SAMPLES_PER_SYMBOL)
        results.append((v_i, v_q, magnitude(v_i, v_q)))
    return results


# First path

FirstPath = namedtuple(
    "FirstPath", "detected peak noise threshold first frac cir_start fp_index taps")


def first_path(results, det_mult=24, fp_mult=12, fp_peak_shift=3):
    """Peak, noise floor, search-back and sub-sample estimate over 64 lags."""
    mags = [r[2] for r in results]
    peak = 0
    for i in range(1, WINDOW_LAGS):
        if mags[i] > mags[peak]:
            peak = i
    noise = sum(mags[:16]) >> 4
    detected = mags[peak] >= (noise * det_mult) >> 2 and mags[peak] > 0
    threshold = max((noise * fp_mult) >> 2, mags[peak] >> fp_peak_shift)

    # A peak below lag 16 has no search-back range, so it is its own first path.
    first = peak
    for i in range(min(max(peak - 24, 16), peak), peak + 1):
        if mags[i] >= threshold:
            first = i
            break

    a = mags[first - 1] if first > 0 else mags[first]
    b = mags[first]
    c = mags[first + 1] if first < WINDOW_LAGS - 1 else b
    total = a + b + c
    frac = 0
    if total:
        frac = max(-127, min(127, trunc_div((c - a) * 128, total)))

    cir_start = max(0, min(32, first - 8))
    taps = []
    for i in range(cir_start, cir_start + 32):
        v_i, v_q, _ = results[i]
        taps.append(((sat16(v_i >> 6) & 0xFFFF) << 16) | (sat16(v_q >> 6) & 0xFFFF))
    return FirstPath(detected, peak, noise, threshold, first, frac, cir_start,
                     first - cir_start, taps)


# Tracker

CTX_WORDS = 8
STATE_COLD = 0
STATE_ACQUIRING = 1
STATE_TRACKED = 2
KIND_ARRIVAL = 0
KIND_LOST = 1
TRACKED_GUARD = 2 * SAMPLES_PER_SYMBOL


class Context:
    """One anchor's eight context words as fields; times are Q40.8 in 48 bits."""

    def __init__(self, words=None):
        words = list(words) if words is not None else [0] * CTX_WORDS
        w0 = words[0]
        self.enable = w0 & 1
        self.state = (w0 >> 1) & 3
        self.cir_valid = (w0 >> 3) & 1
        self.miss = (w0 >> 4) & 0xF
        self.blink_count = (w0 >> 8) & 0xFF
        self.window = (w0 >> 16) & 0xFFFF
        self.period = words[1] & 0xFFFFFFFF
        self.t_exp = self._time(words[2], words[3])
        self.t_last = self._time(words[4], words[5])
        self.e_filt = wrap(words[6], 32)
        self.freq = wrap(words[7], 24)
        self.drift = wrap(words[7] >> 24, 8)

    @staticmethod
    def _time(low, high):
        integer = (low & 0xFFFFFFFF) | ((high & 0xFF) << 32)
        return (integer << 8) | ((high >> 8) & 0xFF)

    @staticmethod
    def _time_words(value):
        integer = (value >> 8) & TIME_MASK
        return [integer & 0xFFFFFFFF, (integer >> 32) | ((value & 0xFF) << 8)]

    def words(self):
        w0 = (self.enable | self.state << 1 | self.cir_valid << 3 | self.miss << 4
              | self.blink_count << 8 | self.window << 16)
        return ([w0, self.period] + self._time_words(self.t_exp)
                + self._time_words(self.t_last)
                + [self.e_filt & 0xFFFFFFFF,
                   (self.freq & 0xFFFFFF) | (self.drift & 0xFF) << 24])

    @property
    def t_exp_int(self):
        return (self.t_exp >> 8) & TIME_MASK


BlinkWindow = namedtuple("BlinkWindow", "t_start t_end guard cold")


def blink_window(ctx, preamble_symbols):
    """Start and end of the accumulation for the anchor's next blink.

    Cold and acquiring blinks round the guard up to whole symbols. Cold blinks
    also move the start on by a quarter symbol per blink, because the SFD is
    only seen when the blink's symbols start near the accumulator's own symbol
    boundary; an acquiring blink is already placed by its first arrival.
    """
    cold = ctx.state != STATE_TRACKED
    if cold:
        guard = -(-ctx.window // SAMPLES_PER_SYMBOL) * SAMPLES_PER_SYMBOL
        shift = ROWS * (ctx.blink_count & 3) if ctx.state == STATE_COLD else 0
    else:
        guard = TRACKED_GUARD
        shift = 0
    lead = (preamble_symbols + 8) * SAMPLES_PER_SYMBOL + guard
    t_start = (ctx.t_exp_int - lead + shift) & TIME_MASK & ~3
    t_end = (ctx.t_exp_int + guard + 8 * SAMPLES_PER_SYMBOL) & TIME_MASK
    return BlinkWindow(t_start, t_end, guard, cold)


def schedule(contexts, preamble_symbols):
    """Enabled anchor with the earliest start, lowest number on ties."""
    best = None
    for anchor, ctx in enumerate(contexts):
        if not ctx.enable:
            continue
        window = blink_window(ctx, preamble_symbols)
        if best is None or time_diff(window.t_start, best[1].t_start) < 0:
            best = (anchor, window)
    return best


def predicted_lag(ctx, t_start):
    return time_diff(ctx.t_exp_int, t_start) % SAMPLES_PER_SYMBOL


def cold_arrival(t_start, s_sfd, lag):
    """Q40.8 arrival of a cold or acquiring search (no fraction)."""
    integer = t_start + SAMPLES_PER_SYMBOL * s_sfd + lag
    if lag >= SAMPLES_PER_SYMBOL // 2:
        integer -= SAMPLES_PER_SYMBOL
    return (integer & TIME_MASK) << 8


def tracked_arrival(t_start, s_sfd, first, frac):
    """Q40.8 arrival of a tracked search from the detected SFD symbol and the first path.

    The tracked window starts 32 lags ahead of the predicted peak, so lag index
    first lies first - 32 samples from the start of the SFD symbol. The SFD may
    come a symbol before or after the predicted one, and the arrival follows it.
    """
    integer = t_start + SAMPLES_PER_SYMBOL * s_sfd + first - 32
    return (((integer & TIME_MASK) << 8) + frac) & Q8_MASK


def pack_report(anchor, kind, cir_valid, fp_index, time_q8):
    return (anchor << 59 | kind << 57 | cir_valid << 56 | (fp_index & 0xFF) << 48
            | (time_q8 & Q8_MASK))


def unpack_report(report):
    return {
        "anchor": report >> 59,
        "kind": (report >> 57) & 3,
        "cir_valid": (report >> 56) & 1,
        "fp_index": (report >> 48) & 0xFF,
        "time": report & Q8_MASK,
    }


TrackerUpdate = namedtuple("TrackerUpdate", "report cir_write")


def tracker_update(ctx, anchor, detected, arrival, freq, windows, fp_index=0):
    """Apply one finished blink to the context in place.

    arrival is the Q40.8 time (ignored when not detected), freq the derotator's
    final frequency, windows (ACQ_WINDOW, COLD_WINDOW) and fp_index the first
    path's place in the CIR window. Returns the report word or None, and
    whether the CIR window is written.
    """
    acq_window, cold_window = windows
    period_q8 = ctx.period << 8
    report = None
    cir_write = False
    ctx.blink_count = (ctx.blink_count + 1) & 0xFF

    if detected:
        ctx.freq = wrap(freq, 24)
        if ctx.state == STATE_COLD:
            ctx.t_last = arrival
            ctx.t_exp = (arrival + period_q8) & Q8_MASK
            ctx.state = STATE_ACQUIRING
            ctx.window = acq_window
        elif ctx.state == STATE_ACQUIRING:
            error = wrap(arrival - ctx.t_last - period_q8, 48)
            ctx.e_filt = wrap(error, 32)
            ctx.drift = 0
            ctx.t_last = arrival
            ctx.t_exp = (arrival + period_q8 + ctx.e_filt) & Q8_MASK
            ctx.state = STATE_TRACKED
            ctx.miss = 0
        else:
            error = wrap(arrival - ctx.t_last - period_q8, 48)
            innovation = error - ctx.e_filt
            ctx.drift = saturate(ctx.drift + (((innovation >> 4) - ctx.drift) >> 2), 8)
            ctx.e_filt = wrap(ctx.e_filt + (innovation >> 2), 32)
            ctx.t_last = arrival
            ctx.t_exp = (arrival + period_q8 + ctx.e_filt + (ctx.drift << 4)) & Q8_MASK
            ctx.miss = 0
            ctx.cir_valid = 1
            cir_write = True
            report = pack_report(anchor, KIND_ARRIVAL, 1, fp_index, arrival)
        return TrackerUpdate(report, cir_write)

    if ctx.state == STATE_TRACKED:
        # The missed blink's prediction stands in for its arrival, so the next
        # interval error spans one period
        ctx.miss = min(ctx.miss + 1, 15)
        ctx.t_last = ctx.t_exp
        ctx.t_exp = (ctx.t_exp + period_q8 + ctx.e_filt + (ctx.drift << 4)) & Q8_MASK
        if ctx.miss >= 3:
            ctx.state = STATE_COLD
            ctx.window = cold_window
            ctx.cir_valid = 0
            report = pack_report(anchor, KIND_LOST, 0, 0, ctx.t_exp)
    else:
        ctx.t_exp = (ctx.t_exp + period_q8) & Q8_MASK
        # An acquiring miss moves T_last too, so the next interval is one period
        if ctx.state == STATE_ACQUIRING:
            ctx.t_last = (ctx.t_last + period_q8) & Q8_MASK
    return TrackerUpdate(report, cir_write)


def abort_update(ctx, anchor, windows, soft_reset):
    """A blink aborted in flight counts as a miss.

    A soft reset can stop the CIR write, so its abort also clears cir_valid. A stream
    event aborts only before the SFD decision and leaves the window as it was.
    """
    update = tracker_update(ctx, anchor, False, None, 0, windows)
    if soft_reset:
        ctx.cir_valid = 0
    return update


def stream_sweep(ctx, cold_window):
    """Stream break or loss of fe_clk: acquiring and tracked anchors restart cold."""
    if ctx.state in (STATE_ACQUIRING, STATE_TRACKED):
        ctx.state = STATE_COLD
        ctx.window = cold_window
        ctx.miss = 0


def cir_rows(anchor, taps):
    """CIR memory writes: (macro, row, 64-bit data) for the 16 rows of a window."""
    rows = []
    for j in range(16):
        rows.append((anchor >> 4, (anchor & 15) * 16 + j, taps[2 * j] | taps[2 * j + 1] << 32))
    return rows
