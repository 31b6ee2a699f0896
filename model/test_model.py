#!/usr/bin/env python3
"""Self-test of the reference model; runs under pytest or on its own."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kollam_model import code, radio  # noqa: E402
from kollam_model import units as u  # noqa: E402
from kollam_model.code import SAMPLES_PER_SYMBOL  # noqa: E402


def test_code_autocorrelation():
    chips = code.PREAMBLE_CODE
    assert len(chips) == 127
    assert sum(1 for c in chips if c) == 64
    for shift in range(127):
        total = sum(chips[k] * chips[(k + shift) % 127] for k in range(127))
        assert total == (64 if shift == 0 else 0), "autocorrelation %d at shift %d" % (total, shift)


def test_word_packing():
    rng = np.random.default_rng(1)
    values = np.array([-3, -1, 1, 3], dtype=np.int8)
    x_i = rng.choice(values, 200)
    x_q = rng.choice(values, 200)
    words = radio.pack_words(x_i, x_q)
    assert words == radio.pack_words_slow(x_i.tolist(), x_q.tolist())
    for n, word in enumerate(words):
        assert u.unpack_word(word) == list(zip(x_i[10 * n:10 * n + 10].tolist(),
                                               x_q[10 * n:10 * n + 10].tolist()))
    assert [u.code_value(c) for c in range(4)] == [1, 3, -1, -3]


def test_gearbox_groups():
    rng = np.random.default_rng(3)
    values = np.array([-3, -1, 1, 3], dtype=np.int8)
    x_i = rng.choice(values, 100)
    x_q = rng.choice(values, 100)
    words = radio.pack_words(x_i, x_q)
    groups = list(u.groups(words, first_cycle=1))
    assert groups[0][0] == 12 and len(groups) == 24
    assert groups[0][1] == list(zip(x_i[2:6].tolist(), x_q[2:6].tolist()))


def test_derotator():
    assert u.rotate(3, -1, 0) == ((93 - 0 + 4) >> 3, (-31 + 4) >> 3)
    quarter = 16 << 18
    assert u.COS_TABLE[16] == 0 and u.SIN_TABLE[16] == 31
    assert u.rotate(1, 0, quarter) == ((0 + 4) >> 3, (-31 + 4) >> 3)
    for phase in range(0, 1 << 24, 1 << 18):
        for x_i in (-3, -1, 1, 3):
            for x_q in (-3, -1, 1, 3):
                y_i, y_q = u.rotate(x_i, x_q, phase)
                assert -23 <= y_i <= 23 and -23 <= y_q <= 23
    ys, phase = u.derotate_group([(1, 1)] * 4, (1 << 24) - 5, 3)
    assert phase == 7
    assert ys[0] == u.rotate(1, 1, (1 << 24) - 5) and ys[3] == u.rotate(1, 1, 4)


def test_correlation_forms_agree():
    rng = np.random.default_rng(2)
    buffer = [tuple(int(v) for v in rng.integers(-2000, 2000, 2))
              for _ in range(SAMPLES_PER_SYMBOL)]
    reference_code = np.array([{"+": 1, "-": -1, "0": 0}[c] for c in code.CODE_TEXT])
    spread = np.zeros(SAMPLES_PER_SYMBOL)
    spread[::4] = reference_code
    b = np.array([complex(*v) for v in buffer])
    expected = [np.dot(spread, np.roll(b, -lag)) for lag in range(SAMPLES_PER_SYMBOL)]
    for lag in range(SAMPLES_PER_SYMBOL):
        direct = u.correlate(buffer, lag)
        assert direct == u.lag_accumulate(buffer, lag)
        assert direct == (int(expected[lag].real), int(expected[lag].imag))


def clean_buffer(lag, symbols=3, amplitude=3):
    """Buffer after accumulating noiseless symbols with the code at `lag`."""
    ys = [(0, 0)] * SAMPLES_PER_SYMBOL
    for k, chip in enumerate(code.PREAMBLE_CODE):
        ys[(4 * k + lag) % SAMPLES_PER_SYMBOL] = (amplitude * chip, -amplitude * chip)
    buffer = u.new_buffer()
    classes = []
    for n in range(symbols):
        classes.append(u.accumulate_symbol(buffer, ys, n == 0).symbol_class)
    return buffer, classes


def test_symbol_classes_and_searches():
    buffer, classes = clean_buffer(130)
    assert classes == [0, 1, 1]
    cold = u.cold_search(buffer)
    assert cold.peak_lag == 130 and cold.detected
    assert cold.peak_mag == u.magnitude(3 * 64 * 3, -3 * 64 * 3)

    buffer, _ = clean_buffer(4 * 20 + 1)
    base = u.window_base(4 * 20)
    fp = u.first_path(u.tracked_search(buffer, base))
    assert fp.detected and fp.first == 33 and fp.peak == 33 and fp.frac == 0
    assert fp.cir_start == 25 and fp.fp_index == 8


def test_sfd_pattern():
    assert u.sfd_found([1, 0, 1, 0, -1, 1, 0, 0, -1])
    assert not u.sfd_found([0, 0, 1, 0, -1, 1, 0, 0, -1])
    assert u.carrier_phase(1000, 10000, 1024) == 4095
    assert u.carrier_phase(1000, -3, 1024) == -3
    assert u.carrier_delta(-4096, 4095) == 4095 and u.carrier_delta(100, 37) == -63


def test_context_round_trip():
    words = [0x12345679 & ~0x6 | (2 << 1), 56000, 0x89ABCDEF, 0x00003412, 0x01020304,
             0x0000FF05, 0xFFFFFE00, 0x85FFF9C4]
    assert u.Context(words).words() == words


def test_tracker_steps():
    ctx = u.Context()
    ctx.enable = 1
    ctx.period = 1000
    ctx.state = u.STATE_ACQUIRING
    ctx.t_last = 5000 << 8
    update = u.tracker_update(ctx, 3, True, (6002 << 8) + 64, 77, (64, 2048))
    assert update.report is None
    assert ctx.state == u.STATE_TRACKED and ctx.e_filt == 2 * 256 + 64
    assert ctx.t_exp == (6002 << 8) + 64 + (1000 << 8) + 576 and ctx.freq == 77

    update = u.tracker_update(ctx, 3, True, (7005 << 8), 80, (64, 2048), fp_index=8)
    # interval error 704, innovation 128
    assert ctx.e_filt == 576 + (128 >> 2) and ctx.drift == (128 >> 4) >> 2
    report = u.unpack_report(update.report)
    assert report == {"anchor": 3, "kind": 0, "cir_valid": 1, "fp_index": 8, "time": 7005 << 8}

    for miss in range(3):
        update = u.tracker_update(ctx, 3, False, None, 0, (64, 2048))
    assert ctx.state == u.STATE_COLD and ctx.window == 2048 and ctx.cir_valid == 0
    assert u.unpack_report(update.report)["kind"] == u.KIND_LOST


def test_acquiring_and_tracked_misses_move_t_last():
    ctx = u.Context()
    ctx.period = 1000
    ctx.state = u.STATE_ACQUIRING
    ctx.t_last = 5000 << 8
    ctx.t_exp = 6000 << 8
    u.tracker_update(ctx, 0, False, None, 0, (64, 2048))
    assert ctx.t_last == 6000 << 8 and ctx.t_exp == 7000 << 8

    ctx.state = u.STATE_TRACKED
    ctx.e_filt = 300
    ctx.drift = -2
    u.tracker_update(ctx, 0, False, None, 0, (64, 2048))
    assert ctx.t_last == 7000 << 8 and ctx.t_exp == (8000 << 8) + 300 - 32
    u.tracker_update(ctx, 0, True, (8000 << 8) + 600, 0, (64, 2048))
    assert ctx.e_filt == 300 + ((600 - 300) >> 2)


def test_blink_window_guard_and_shift():
    ctx = u.Context()
    ctx.t_exp = 100000 << 8
    ctx.window = 509
    ctx.blink_count = 6
    window = u.blink_window(ctx, 32)
    assert window.guard == 1016 and window.cold
    assert window.t_start == (100000 - 40 * 508 - 1016 + 2 * 127) & ~3
    assert window.t_end == 100000 + 1016 + 8 * 508
    ctx.state = u.STATE_TRACKED
    window = u.blink_window(ctx, 32)
    assert window.guard == 1016 and not window.cold
    assert window.t_start == (100000 - 40 * 508 - 1016) & ~3


def test_abort_and_sweep():
    ctx = u.Context()
    ctx.period = 1000
    ctx.state = u.STATE_TRACKED
    ctx.cir_valid = 1
    ctx.miss = 2
    ctx.t_exp = 6000 << 8
    update = u.abort_update(ctx, 5, (64, 2048), soft_reset=True)
    assert ctx.state == u.STATE_COLD and ctx.cir_valid == 0 and ctx.blink_count == 1
    assert u.unpack_report(update.report) == {
        "anchor": 5, "kind": u.KIND_LOST, "cir_valid": 0, "fp_index": 0, "time": 7000 << 8}

    # A stream event's abort is a plain miss, which keeps cir_valid
    ctx.state = u.STATE_TRACKED
    ctx.cir_valid = 1
    ctx.miss = 0
    update = u.abort_update(ctx, 5, (64, 2048), soft_reset=False)
    assert update.report is None and ctx.cir_valid == 1 and ctx.miss == 1
    u.stream_sweep(ctx, 2048)
    assert ctx.state == u.STATE_COLD and ctx.cir_valid == 1 and ctx.miss == 0

    for state in (u.STATE_ACQUIRING, u.STATE_TRACKED):
        ctx.state = state
        ctx.window = 64
        ctx.miss = 1
        u.stream_sweep(ctx, 2048)
        assert ctx.state == u.STATE_COLD and ctx.window == 2048 and ctx.miss == 0
    ctx.window = 100
    u.stream_sweep(ctx, 2048)
    assert ctx.window == 100


def test_carrier_gain_default():
    from kollam_model.receiver import REG_CARRIER, Receiver
    assert Receiver().carrier_gain == 512 == Receiver().registers[REG_CARRIER]
    assert u.carrier_phase(1000, 100) == 51


def test_carrier_step_ignores_the_blink_phase():
    # Two symbols at the same angle give no step wherever that angle lies, while a
    # turn between them gives a step of its sign
    for degrees in range(-40, 41, 10):
        angle = np.radians(degrees)
        x_i, x_q = int(3000 * np.cos(angle)), int(3000 * np.sin(angle))
        estimate = u.carrier_phase(x_i, x_q)
        assert u.carrier_delta(estimate, estimate) == 0
        turned = np.radians(degrees + 2)
        later = u.carrier_phase(int(3000 * np.cos(turned)), int(3000 * np.sin(turned)))
        assert u.carrier_delta(estimate, later) > 0


def carrier_clean_run(gain):
    import gen_cases
    from kollam_model.receiver import REG_CARRIER, Receiver
    case = gen_cases.Case("carrier_clean")
    words, _ = case.stream([])
    rx = Receiver()
    for addr, data in case.plan.setup():
        rx.write(addr, data)
    if gain is not None:
        rx.write(REG_CARRIER, gain)
    rx.run(words)
    return rx


def test_carrier_gain_comparison():
    # At the reset gain every blink is received, the clean anchor 0 keeps f near 0 and
    # anchor 1 takes up its unknown offset of -350. Without the loop anchor 1 is lost,
    # and at 4,096 the loop is unstable.
    rx = carrier_clean_run(None)
    assert all(b.outcome == "tracked" and b.detected for b in rx.blinks) and len(rx.reports) == 12
    assert all(abs(b.freq) < 100 for b in rx.blinks if b.anchor == 0)
    assert all(abs(b.freq + 350) < 300 for b in rx.blinks if b.anchor == 1)

    off = carrier_clean_run(0)
    assert not any(b.detected for b in off.blinks if b.anchor == 1)
    assert all(b.detected for b in off.blinks if b.anchor == 0)

    unstable = carrier_clean_run(4096)
    assert sum(b.detected for b in unstable.blinks) < 8


def test_radio_noise_and_clock_stop():
    head = radio.noise(7, 0, 3 * radio.NOISE_CHUNK, 1.0)
    assert np.array_equal(head[70000:71000], radio.noise(7, 70000, 1000, 1.0))
    words = list(range(100))
    truth = [(0, 0, 150.0), (0, 1, 305.5), (0, 2, 800.0)]
    kept, moved = radio.stop_clock(words, truth, [(30, 5)])
    assert kept == list(range(30)) + list(range(35, 100))
    assert moved == [(0, 0, 150.0), (0, 2, 750.0)]


def smoke_run(events):
    import gen_cases
    case = gen_cases.Case("smoke")
    rx, _, _ = case.simulate(events)
    return rx


def test_receiver_events():
    from kollam_model.receiver import Bist, FeStop, SoftReset
    tracked = [b for b in smoke_run([]).blinks if b.outcome == "tracked"][0]
    middle = (tracked.start + 10 * SAMPLES_PER_SYMBOL) // 10

    rx = smoke_run([SoftReset(middle, middle + 500)])
    ctx = rx.context(0)
    assert rx.blinks[-1].outcome == "aborted" and not rx.reports
    assert ctx.state == u.STATE_TRACKED and ctx.miss == 1 and ctx.cir_valid == 0
    assert ctx.t_exp - ctx.t_last == (ctx.period << 8) + ctx.e_filt + (ctx.drift << 4)
    assert abs(ctx.t_last - tracked.arrival) < 4 << 8

    rx = smoke_run([FeStop(middle, 50)])
    ctx = rx.context(0)
    assert rx.blinks[-1].outcome == "aborted" and ctx.state == u.STATE_COLD
    assert ctx.window == 2048 and ctx.miss == 0

    rx = smoke_run([FeStop(tracked.done_time // 10 + 25, 50)])
    assert len(rx.reports) == 1 and rx.context(0).state == u.STATE_COLD

    # BIST during the tracked search drops the blink and clears everything
    rx = smoke_run([Bist(tracked.done_time // 10 + 300, tracked.done_time // 10 + 800)])
    assert rx.blinks[-1].outcome == "aborted" and rx.blinks[-1].state == u.STATE_TRACKED
    assert not rx.reports and rx.ctx_words == [0] * 256 and not rx.cir


def test_tracked_arrival_follows_the_sfd():
    # Predicted SFD symbol 42 with PREAMBLE_SYMBOLS = 32, peak 5 lags after the window's middle
    ctx = u.Context()
    ctx.state = u.STATE_TRACKED
    ctx.t_exp = 100003 << 8
    t_start = u.blink_window(ctx, 32).t_start
    on_time = u.tracked_arrival(t_start, 42, 37, 10)
    assert on_time == ((100003 - 3 + 5) << 8) + 10
    assert u.tracked_arrival(t_start, 41, 37, 10) == on_time - (SAMPLES_PER_SYMBOL << 8)
    assert u.tracked_arrival(t_start, 43, 37, -10) == on_time + (SAMPLES_PER_SYMBOL << 8) - 20


def test_events_before_the_first_sample():
    from kollam_model.receiver import FeStop, SoftReset
    plain = smoke_run([])
    tracked = [b for b in plain.blinks if b.outcome == "tracked"][0]
    before = plain.blinks[plain.blinks.index(tracked) - 1]

    # A soft reset that ends before the start leaves the blink to be received
    assert_cycle = before.busy_until // 10 + 10
    rx = smoke_run([SoftReset(assert_cycle, tracked.start // 10 - 20)])
    assert rx.reports == plain.reports and rx.missed_count == plain.missed_count

    # One that ends after it makes the blink late: a miss that keeps cir_valid
    rx = smoke_run([SoftReset(assert_cycle, tracked.start // 10 + 100)])
    late = [b for b in rx.blinks if b.outcome == "late"]
    assert len(late) == 1 and late[0].anchor == tracked.anchor
    assert rx.missed_count == plain.missed_count + 1 and not rx.reports

    # A stop just before the start aborts nothing and sends the anchor cold. Its cold
    # try has a longer lead, so it is already late.
    rx = smoke_run([FeStop(tracked.start // 10 - 50, 50)])
    assert [b.outcome for b in rx.blinks] == ["cold", "cold", "late"] and not rx.reports
    assert rx.context(0).state == u.STATE_COLD and rx.context(0).miss == 0


def test_bist_then_seeded_again():
    import gen_cases
    from kollam_model.receiver import Bist, HostWrite
    plain = smoke_run([])
    writes = [HostWrite(500 + k, addr, data)
              for k, (addr, data) in enumerate(gen_cases.Case("smoke").plan.setup())]
    rx = smoke_run([Bist(100, 400)] + writes)
    assert rx.reports == plain.reports and rx.ctx_words == plain.ctx_words


def test_busy_times():
    from kollam_model.receiver import TIMING_FASTEST, TIMING_SLOWEST
    assert TIMING_SLOWEST.busy_samples("tracked") == int(2600 * 4.0) + 1
    assert TIMING_SLOWEST.busy_samples("cold") == int(16800 * 4.0) + 1
    assert TIMING_FASTEST.busy_samples("tracked") == int(508 * 7.142 * 0.4992) + 1
    assert TIMING_FASTEST.busy_samples("cold") == int(4064 * 7.142 * 0.4992) + 1


def test_case_checks_catch_bad_timing():
    import gen_cases
    from kollam_model.receiver import SoftReset
    rx = smoke_run([])
    assert not gen_cases.spacing_problems(rx) and not gen_cases.event_problems(rx, [])

    # The next blink due before the slowest chip has armed it
    acquiring, tracked = rx.blinks[1], rx.blinks[2]
    rx.blinks[1] = acquiring._replace(busy_until=tracked.start - gen_cases.ARM + 10)
    assert gen_cases.spacing_problems(rx)

    # Soft resets in an update-to-arm span and just after a decision
    rx = smoke_run([])
    for time in (tracked.busy_until, tracked.done_time + 1000):
        event = SoftReset(time // 10, time // 10 + 500)
        assert gen_cases.event_problems(rx, [event])


def test_report_after_event_check():
    import gen_cases
    from kollam_model.receiver import SoftReset
    rx = smoke_run([])
    tracked = [b for b in rx.blinks if b.outcome == "tracked"][0]
    event = SoftReset(tracked.start // 10 + 10, tracked.start // 10 + 510)

    # The anchor's last blink starts before the release, and a later one would need a report
    assert not gen_cases.reported_again(rx, [event], {0: [tracked.start]})
    assert gen_cases.reported_again(rx, [event], {0: [tracked.start, tracked.start + 100000]})


def test_smoke_case_arrivals():
    import gen_cases
    rx, problems = gen_cases.build("smoke", check_only=True)
    assert not problems, problems
    assert len(rx.reports) == 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flip-code", type=int, metavar="K",
                        help="negate preamble code element K (a zero becomes +1) first, "
                        "to see the tests fail")
    args = parser.parse_args()
    if args.flip_code is not None:
        code.PREAMBLE_CODE[args.flip_code] = -code.PREAMBLE_CODE[args.flip_code] or 1

    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print("PASS " + name)
            except AssertionError as error:
                failures += 1
                print("FAIL %s: %s" % (name, error))
    print("%d failed" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
