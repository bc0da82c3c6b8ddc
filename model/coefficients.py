import argparse
import math
import sys

import numpy as np

# Prototype after "A Flexible 5G Receiver Architecture Adapted to VLSI Implementation" (Berg and
# Doré), section 2: frequency samples of 1 on the passband bins followed by the transition values
# of the overlapping factor K = 4. G(3) is taken as sqrt(1 - G(1)^2), so that the two outer
# transition samples are power complementary like the half-power sample G(2).
TRANSITION = (0.97195983, 1 / math.sqrt(2), math.sqrt(1 - 0.97195983 ** 2))

SAMPLE_RATE = 61.44e6
MIXED_PEAK = 23170
OUTPUT_PEAK = 32767


def prototype(taps, flat_bins):
    gains = np.zeros(taps // 2)
    gains[: flat_bins + 1] = 1.0
    for offset, value in enumerate(TRANSITION, start=1):
        if flat_bins + offset < taps // 2:
            gains[flat_bins + offset] = value
    t = np.arange(taps) - (taps - 1) / 2
    response = np.full(taps, gains[0])
    for k in range(1, taps // 2):
        if gains[k]:
            response += 2 * gains[k] * np.cos(2 * np.pi * k * t / taps)
    return response / taps


def flat_bins_for(taps, bandwidth):
    return max(0, math.ceil(bandwidth / 2 / (SAMPLE_RATE / taps)))


def stop_edge(bandwidth, decim):
    return SAMPLE_RATE / decim - bandwidth / 2


def smallest_taps(bandwidth, decim):
    for taps in range(8, 513, 8):
        edge = (flat_bins_for(taps, bandwidth) + len(TRANSITION) + 1) * SAMPLE_RATE / taps
        if edge <= stop_edge(bandwidth, decim):
            return taps
    return 512


def quantize(response):
    half = response[: len(response) // 2]
    dc = 2 * half.sum()
    # unity passband gain puts a full-scale in-band mixed sample (23170) 3 dB below the 16-bit
    # limit, only inputs shaped like the signs of the taps can reach saturation
    gain = 1.0
    shift = 0
    for candidate in range(31, -1, -1):
        if np.max(np.abs(half / dc * gain * 2 ** candidate)) < 32767.5:
            shift = candidate
            break
    coefs = np.round(half / dc * gain * 2 ** shift).astype(np.int64)
    return [int(c) for c in coefs], shift


def full_response(coefs):
    return np.concatenate([coefs, coefs[::-1]]).astype(float)


def measure(coefs, shift, bandwidth, decim, points=1 << 16):
    h = full_response(coefs) / 2 ** shift
    spectrum = np.abs(np.fft.rfft(h, points))
    freq = np.fft.rfftfreq(points, 1 / SAMPLE_RATE)
    passband = spectrum[freq <= bandwidth / 2]
    stopband = spectrum[freq >= stop_edge(bandwidth, decim)]
    ripple = 20 * math.log10(passband.max() / passband.min())
    attenuation = -20 * math.log10(stopband.max() / spectrum[0]) if stopband.size else float("inf")
    worst = MIXED_PEAK * np.abs(h).sum()
    return {
        "dc_gain": float(spectrum[0]),
        "ripple_db": ripple,
        "stop_db": attenuation,
        "worst_output": float(worst),
    }


def design(bandwidth, decim, taps=None):
    if taps is None:
        taps = smallest_taps(bandwidth, decim)
    if taps % 8 or not 8 <= taps <= 512:
        raise ValueError("N must be a multiple of 8 from 8 to 512")
    flat = flat_bins_for(taps, bandwidth)
    coefs, shift = quantize(prototype(taps, flat))
    return taps, coefs, shift


def build_bank(coef_sets):
    # sets are placed one after the other, N/2 is a multiple of 4 so every base stays word aligned
    bank = [0] * 512
    bases = []
    address = 0
    for coefs in coef_sets:
        if address + len(coefs) > 512:
            raise ValueError("coefficient sets exceed the bank")
        bases.append(address // 4)
        bank[address: address + len(coefs)] = coefs
        address += len(coefs)
    return bank, bases


EXAMPLES = [
    (5e6, 8, None),
    (10e6, 4, None),
    (20e6, 2, None),
    (1.4e6, 16, None),
    (10e6, 4, 64),
    (20e6, 2, 240),
    (3e6, 9, 256),
]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.coefficients")
    parser.add_argument("--bandwidth", type=float, help="subband bandwidth in MHz")
    parser.add_argument("--decim", type=int)
    parser.add_argument("--taps", type=int)
    parser.add_argument("--print-coefs", action="store_true")
    args = parser.parse_args(argv)

    cases = EXAMPLES
    if args.bandwidth is not None:
        if args.decim is None:
            parser.error("--decim is needed with --bandwidth")
        cases = [(args.bandwidth * 1e6, args.decim, args.taps)]

    print("%9s %3s %4s %6s %9s %10s %9s %8s %8s" % (
        "bandwidth", "D", "N", "SHIFT", "DC gain", "ripple dB", "stop dB", "stop MHz", "bound"))
    for bandwidth, decim, taps in cases:
        taps, coefs, shift = design(bandwidth, decim, taps)
        figures = measure(coefs, shift, bandwidth, decim)
        print("%7.2f M %3d %4d %6d %9.5f %10.3f %9.1f %8.2f %8.0f" % (
            bandwidth / 1e6, decim, taps, shift, figures["dc_gain"], figures["ripple_db"],
            figures["stop_db"], stop_edge(bandwidth, decim) / 1e6, figures["worst_output"]))
        if args.print_coefs:
            print(" ".join(str(c) for c in coefs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
