#!/usr/bin/env python3
"""SFD detection of tracked blinks against their carrier phase, from the reference model."""

import argparse
import math
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from kollam_model import radio  # noqa: E402
from kollam_model import units as u  # noqa: E402
from kollam_model.code import SAMPLES_PER_SYMBOL as SYMBOL  # noqa: E402
from kollam_model.code import SFD_PATTERN  # noqa: E402
from kollam_model.receiver import REG_CARRIER, REG_PREAMBLE, Receiver, pack_preamble  # noqa: E402

ARRIVAL = 40000
PERIOD = 1 << 22
NOISE_SIGMA = 1.0
PREAMBLE_FIRST = 3

# name, chips over noise sigma, CARRIER_GAIN, preamble symbols,
# phase in degrees from the nearest axis, spread either side in degrees
# (0 and 45: any phase)
SETTINGS = [
    ("axis, loop off", 4, 0, 64, 0, 1),
    ("4 deg off axis, loop off", 4, 0, 64, 4, 1),
    ("8 deg off axis, loop off", 4, 0, 64, 8, 1),
    ("12 deg off axis, loop off", 4, 0, 64, 12, 1),
    ("20 deg off axis, loop off", 4, 0, 64, 20, 1),
    ("diagonal, loop off", 4, 0, 64, 45, 1),
    ("axis, loop off", 12, 0, 64, 0, 1),
    ("diagonal, loop off", 12, 0, 64, 45, 1),
    ("axis, loop off", 20, 0, 40, 0, 2),
    ("diagonal, loop off", 20, 0, 40, 45, 2),
    ("axis, reset gain", 4, 512, 64, 0, 1),
    ("diagonal, reset gain", 4, 512, 64, 45, 1),
    ("axis, reset gain", 12, 512, 64, 0, 1),
    ("diagonal, reset gain", 12, 512, 64, 45, 1),
    ("any phase, loop off", 4, 0, 64, 0, 45),
    ("any phase, reset gain", 4, 512, 64, 0, 45),
    ("any phase, loop off", 12, 0, 64, 0, 45),
    ("any phase, reset gain", 12, 512, 64, 0, 45),
]

# Bench cases: name, quantizer threshold in sigmas, chips over sigma, CARRIER_GAIN, seed
CASES = [
    ("t1s4g0a", 1.0, 4, 0, 31),
    ("t1s4g0b", 1.0, 4, 0, 32),
    ("t1s4g512a", 1.0, 4, 512, 33),
    ("t1s4g512b", 1.0, 4, 512, 34),
    ("t2s4g512a", 2.0, 4, 512, 35),
    ("t2s4g512b", 2.0, 4, 512, 36),
    ("t2s12g512a", 2.0, 12, 512, 37),
    ("t2s12g512b", 2.0, 12, 512, 38),
    ("t2s4g0a", 2.0, 4, 0, 39),
    ("t1s12g0a", 1.0, 12, 0, 40),
]
CASE_BLINKS = 20


def axis_phase(rng, centre, spread):
    degrees = 90 * rng.integers(4) + centre * rng.choice([-1, 1]) + rng.uniform(-spread, spread)
    return math.radians(degrees)


class FixedPhase:
    """Random source for radio.add_blink that draws the chips but sets the carrier phase."""

    def __init__(self, rng, phase):
        self.rng = rng
        self.phase = phase

    def choice(self, *args, **kwargs):
        return self.rng.choice(*args, **kwargs)

    def uniform(self, low, high):
        return self.phase() if callable(self.phase) else self.phase


def blink(job):
    """One blink's outcome and the class metrics of its preamble and SFD symbols."""
    (_, strength, gain, preamble, centre, spread), threshold, freq, seed, number = job
    rng = np.random.default_rng([seed, number])
    phase = axis_phase(rng, centre, spread)

    anchor = radio.Anchor(0, ARRIVAL, PERIOD, 1, paths=[(0.0, strength)])
    count = 10 * ((ARRIVAL + 12 * SYMBOL) // 10)
    signal = radio.noise(seed * 100000 + number, 0, count, NOISE_SIGMA)
    chips = np.random.default_rng([seed, number, 1])
    radio.add_blink(signal, 0, anchor, ARRIVAL, 1.0, preamble, FixedPhase(chips, phase))
    x_i = radio.quantise(signal.real, threshold * NOISE_SIGMA)
    x_q = radio.quantise(signal.imag, threshold * NOISE_SIGMA)

    rx = Receiver(trace=True)
    rx.write(REG_PREAMBLE, pack_preamble(preamble, 16, 3))
    rx.write(REG_CARRIER, gain)
    ctx = u.Context()
    ctx.enable = 1
    ctx.state = u.STATE_TRACKED
    ctx.window = 64
    ctx.period = PERIOD
    ctx.t_exp = ARRIVAL << 8
    ctx.t_last = (ARRIVAL - PERIOD) << 8
    ctx.freq = freq
    rx.store_context(0, ctx)
    rx.run(radio.pack_words(x_i, x_q))

    # Trace entries: symbol, relative, f, XI, XQ, A, class
    result = rx.blinks[0]
    symbols = result.trace["symbols"]
    sfd_first = PREAMBLE_FIRST + preamble
    body = symbols[PREAMBLE_FIRST + 1:sfd_first]
    sfd = list(zip(SFD_PATTERN, symbols[sfd_first:sfd_first + len(SFD_PATTERN)]))
    return (result.s_sfd is not None,
            np.mean([s[3] for s in body]),
            np.mean([s[5] >> 3 for s in body]),
            sum(1 for s in body if s[6] != 1),
            sum(1 for want, s in sfd if want == 0 and s[6] != 0),
            sum(1 for want, s in sfd if want != 0 and s[6] != want),
            max(abs(s[2]) for s in symbols),
            np.mean([s[3] for want, s in sfd if want == 0]),
            np.mean([s[5] >> 3 for want, s in sfd if want == 0]))


def sweep(args):
    print("%d blinks a setting, seed %d, f %d, pulse reach %d samples"
          % (args.blinks, args.seed, args.freq, radio.PULSE_REACH))
    print("%-9s %-26s %5s %4s %4s %9s %6s %5s %6s %6s %6s %5s %9s %10s"
          % ("threshold", "setting", "chips", "gain", "pre", "detected", "XI", "thr",
             "not +1", "silent", "signal", "max f", "silent XI", "silent thr"))
    with Pool(args.threads) as pool:
        for threshold in args.thresholds:
            for setting in SETTINGS:
                jobs = [(setting, threshold, args.freq, args.seed, n) for n in range(args.blinks)]
                results = pool.map(blink, jobs)
                name, strength, gain, preamble, _, _ = setting
                detected = sum(1 for r in results if r[0])
                print("%-9.1f %-26s %5d %4d %4d %5d/%-3d %6.0f %5.0f %6.2f %6d %6d %5.0f %9.0f %10.0f"
                      % (threshold, name, strength, gain, preamble, detected, args.blinks,
                         np.mean([r[1] for r in results]), np.mean([r[2] for r in results]),
                         np.mean([r[3] for r in results]), sum(r[4] for r in results),
                         sum(r[5] for r in results), np.median([r[6] for r in results]),
                         np.mean([r[7] for r in results]), np.mean([r[8] for r in results])),
                      flush=True)


def write_case(name, threshold, strength, gain, seed, folder):
    """A bench case of one tracked anchor whose blinks lie within a degree of an axis.

    The case generator draws a uniform carrier phase for each blink and
    quantizes at the noise's sigma, so both are replaced for this case only.
    """
    add_blink = radio.add_blink
    quantise = radio.quantise

    def blink_on_axis(signal, t_first, anchor, arrival, scale, preamble, rng):
        phase = FixedPhase(rng, lambda: axis_phase(rng, 0, 1))
        return add_blink(signal, t_first, anchor, arrival, scale, preamble, phase)

    class Plan(gen_cases.Plan):
        def setup(self):
            return [(REG_CARRIER, gain)] + super().setup()

    # A miss sends the anchor cold, whose earlier start needs the cold spacing
    def plan():
        case = Plan(name, seed)
        case.preamble_symbols = 64
        cold_lead = (64 + 8) * SYMBOL + -(-gen_cases.COLD_WINDOW // SYMBOL) * SYMBOL
        period = SYMBOL + gen_cases.COLD_HOLD + cold_lead + gen_cases.DRIFT
        case.anchor(0, 0.0, period, CASE_BLINKS, ppm=0.0, ppm_step=0.0, carrier=0,
                    carrier_seed=0, tracked=True, blink_count=0)
        case.anchors[-1].paths = [(0.0, strength)]
        return case

    radio.add_blink = blink_on_axis
    radio.quantise = lambda values, level: quantise(values, threshold * level)
    gen_cases.PLANS[name] = plan
    gen_cases.CASE_DIR = folder
    rx, problems = gen_cases.build(name, False, 4)
    radio.add_blink = add_blink
    radio.quantise = quantise
    print("%s: SFD found in %d of %d blinks: %s"
          % (name, sum(1 for b in rx.blinks if b.s_sfd is not None), len(rx.blinks),
             " ".join(b.outcome[0] + ("+" if b.s_sfd is not None else "-") for b in rx.blinks)))
    return not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--blinks", type=int, default=240)
    parser.add_argument("--threads", type=int, default=12)
    parser.add_argument("--seed", type=int, default=30)
    parser.add_argument("--thresholds", type=float, nargs="+", default=[2.0, 1.0, 0.5],
                        help="quantizer thresholds in noise sigmas")
    parser.add_argument("--freq", type=int, default=0,
                        help="f in word 7, in units of 2^-24 cycles a sample")
    parser.add_argument("--pulse-reach", type=int, default=radio.PULSE_REACH,
                        help="samples either side of a chip's arrival that its pulse reaches;"
                        " 0 puts each chip into the one sample at its arrival")
    parser.add_argument("--cases", metavar="FOLDER",
                        help="write bench cases of 20 blinks on an axis there, for +test=case")
    args = parser.parse_args()
    if args.pulse_reach < 0:
        parser.error("--pulse-reach must be 0 or more")
    # Set before the worker processes fork, so that every blink sees it
    radio.PULSE_REACH = args.pulse_reach
    if args.cases:
        good = [write_case(*case, os.path.abspath(args.cases)) for case in CASES]
        return 0 if all(good) else 1
    sweep(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
