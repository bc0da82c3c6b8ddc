import argparse
import binascii
import math
import sys

import numpy as np

SAMPLE_BITS = 12
COEF_BANK = 512
PACKET_FORMAT = 0b0101
TAG_HEADER = 8
TAG_PAYLOAD = 9

# partition registers
REG_COEF = 0x000
REG_TAPS = 0x100
REG_DECIM = 0x101
REG_SHIFT = 0x102
REG_NCO_INC = 0x103
REG_COEF_BASE = 0x104
REG_CP_LEN = 0x105
REG_FFT_LEN = 0x106
REG_ENABLE = 0x120
REG_SWAP_EN = 0x121

# top registers
REG_SYM_PERIOD = 0x800
REG_SYM_FIRST = 0x804
REG_SWAP = 0x808
REG_START_CONFIG = 0x809


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def quarter_table():
    return [round_half_away(32767 * math.sin(2 * math.pi * i / 1024)) for i in range(257)]


SINE = quarter_table()


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def nco(phase):
    q = (phase >> 22) & 0x3FF
    quadrant = q >> 8
    i = q & 0xFF
    if quadrant == 0:
        return SINE[i], SINE[256 - i]
    if quadrant == 1:
        return SINE[256 - i], -SINE[i]
    if quadrant == 2:
        return -SINE[i], -SINE[256 - i]
    return -SINE[256 - i], SINE[i]


def mix(sample, phase):
    x_i, x_q = sample
    sine, cosine = nco(phase)
    out_i = (x_i * cosine + x_q * sine + 2048) >> 12
    out_q = (x_q * cosine - x_i * sine + 2048) >> 12
    return out_i, out_q


def mix_stream(samples, nco_inc):
    return [mix(x, (n * nco_inc) & 0xFFFFFFFF) for n, x in enumerate(samples)]


def accumulate(mixed, n, taps, coefs):
    acc_i = 0
    acc_q = 0
    for k in range(taps // 2):
        new = mixed[n - k]
        old = mixed[n - taps + 1 + k]
        acc_i += coefs[k] * (new[0] + old[0])
        acc_q += coefs[k] * (new[1] + old[1])
    return acc_i, acc_q


def scale(acc, shift):
    if shift == 0:
        return sat16(acc)
    return sat16((acc + (1 << (shift - 1))) >> shift)


def is_output(n, taps, decim):
    return n % decim == decim - 1 and n >= taps - 1


def filter_outputs(mixed, taps, decim, shift, coefs):
    data = np.asarray(mixed, dtype=np.int64).reshape(-1, 2)
    first = taps - 1 + (decim - 1 - (taps - 1) % decim) % decim
    points = np.arange(first, len(data), decim)
    acc = np.zeros((len(points), 2), dtype=np.int64)
    for k in range(taps // 2):
        acc += coefs[k] * (data[points - k] + data[points - taps + 1 + k])
    return [(int(n), scale(int(a[0]), shift), scale(int(a[1]), shift)) for n, a in zip(points, acc)]


def subband_coefs(bank, base, taps):
    return [bank[(4 * base + k) % COEF_BANK] for k in range(taps // 2)]


def pack_sample(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def symbols(outputs, taps, strobes, cp_len, fft_len):
    # strobes are the sample numbers t0, outputs are (n, i, q) in order of n
    strobes = sorted(strobes)
    beats = []
    pending = None
    position = None
    held = None
    index = 0
    for n, i, q in outputs:
        while index < len(strobes) and strobes[index] <= n:
            # a strobe that arrives before the pending one has started replaces it
            pending = strobes[index]
            index += 1
        if pending is not None and n >= pending + taps // 2:
            pending = None
            position = 0
            held = None
        if position is None:
            continue
        if position >= cp_len:
            offset = position - cp_len
            if offset % 2 == 0:
                held = pack_sample(i, q)
            else:
                beats.append({
                    "data": (pack_sample(i, q) << 32) | held,
                    "start": offset == 1,
                    "last": offset == fft_len - 1,
                    "sample": n,
                })
        position += 1
        if position == cp_len + fft_len:
            position = None
    return beats


class Subband:
    def __init__(self, taps, decim, shift, nco_inc, coefs, cp_len=0, fft_len=2):
        self.taps = taps
        self.decim = decim
        self.shift = shift
        self.nco_inc = nco_inc
        self.coefs = list(coefs)
        self.cp_len = cp_len
        self.fft_len = fft_len

    def run(self, samples, strobes=()):
        mixed = mix_stream(samples, self.nco_inc)
        outputs = filter_outputs(mixed, self.taps, self.decim, self.shift, self.coefs)
        return outputs, symbols(outputs, self.taps, strobes, self.cp_len, self.fft_len)


def crc16(bits, width):
    crc = 0xFFFF
    for position in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (bits >> position)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def packet_crc(mask, address, data):
    bits = (mask & 0xFF) << 48 | PACKET_FORMAT << 44 | (address & 0xFFF) << 32 | (data & 0xFFFFFFFF)
    return crc16(bits, 56)


def encode_packet(mask, address, data):
    crc = packet_crc(mask, address, data)
    header = (mask & 0xFF) << 16 | PACKET_FORMAT << 12 | (address & 0xFFF)
    payload0 = (data >> 8) & 0xFFFFFF
    payload1 = (data & 0xFF) << 16 | crc
    return [(TAG_HEADER, header), (TAG_PAYLOAD, payload0), (TAG_PAYLOAD, payload1)]


def encode_sample(i, q):
    return (i & 0xFFF) << 12 | (q & 0xFFF)


def decode_sample(word):
    return to_signed(word >> 12, SAMPLE_BITS), to_signed(word, SAMPLE_BITS)


def partition_beats(samples, subbands, strobes):
    # subbands is a list of four Subband or None, strobes a list of four lists of t0
    beats = []
    for s, sub in enumerate(subbands):
        if sub is None:
            beats.append([])
            continue
        beats.append(sub.run(samples, strobes[s])[1])
    return beats


def configuration_packets(mask, subbands, bank, bases, swap=True):
    packets = [encode_packet(mask, REG_START_CONFIG, 0)]
    for a in range(0, COEF_BANK, 2):
        word = (bank[a + 1] & 0xFFFF) << 16 | (bank[a] & 0xFFFF)
        packets.append(encode_packet(mask, REG_COEF + a // 2, word))
    enable = 0
    for s, sub in enumerate(subbands):
        if sub is None:
            continue
        enable |= 1 << s
        offset = 8 * s
        packets.append(encode_packet(mask, REG_TAPS + offset, sub.taps))
        packets.append(encode_packet(mask, REG_DECIM + offset, sub.decim))
        packets.append(encode_packet(mask, REG_SHIFT + offset, sub.shift))
        packets.append(encode_packet(mask, REG_NCO_INC + offset, sub.nco_inc))
        packets.append(encode_packet(mask, REG_COEF_BASE + offset, bases[s]))
        packets.append(encode_packet(mask, REG_CP_LEN + offset, sub.cp_len))
        packets.append(encode_packet(mask, REG_FFT_LEN + offset, sub.fft_len))
    packets.append(encode_packet(mask, REG_ENABLE, enable))
    packets.append(encode_packet(mask, REG_SWAP_EN, 1))
    if swap:
        packets.append(encode_packet(mask, REG_SWAP, 0))
    return packets


def selftest():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append("%s: got %r, expected %r" % (name, got, want))

    # sine table
    expect("S(0)", SINE[0], 0)
    expect("S(256)", SINE[256], 32767)
    expect("S(128)", SINE[128], 23170)
    expect("S(1)", SINE[1], 201)
    for i in range(257):
        exact = 32767 * math.sin(2 * math.pi * i / 1024)
        if abs(abs(exact - math.floor(exact)) - 0.5) < 1e-6:
            failures.append("S(%d) is too close to a rounding tie for floating point" % i)

    # quadrants
    expect("nco phase 0", nco(0), (0, 32767))
    expect("nco quarter turn", nco(1 << 30), (32767, 0))
    expect("nco half turn", nco(2 << 30), (0, -32767))
    expect("nco three quarters", nco(3 << 30), (-32767, 0))
    expect("nco index 128 of quadrant 1", nco((256 + 128) << 22), (23170, -23170))

    # mixer rounding
    expect("mix at phase 0", mix((100, -50), 0), (800, -400))
    expect("mix at quarter turn", mix((100, -50), 1 << 30), (-400, -800))
    expect("mix full scale", mix((-2048, -2048), (256 + 128) << 22), (0, 23170))

    # filter and scaling
    constant = [(1000, -1000)] * 8
    expect("fir accumulate", accumulate(constant, 7, 8, [1, 2, 3, 4]), (20000, -20000))
    expect("fir shift 2", filter_outputs(constant, 8, 2, 2, [1, 2, 3, 4]), [(7, 5000, -5000)])
    ramp = [(k, 0) for k in range(16)]
    expect("fir ramp", accumulate(ramp, 15, 8, [1, 0, 0, 0]), (23, 0))
    expect("round half up", scale(6, 2), 2)
    expect("round negative half", scale(-6, 2), -1)
    expect("saturate high", scale(1 << 40, 0), 32767)
    expect("saturate low", scale(-(1 << 40), 31), -512)
    expect("saturate low 2", scale(-(1 << 40), 20), -32768)
    expect("output rule", [n for n in range(40) if is_output(n, 16, 5)], [19, 24, 29, 34, 39])

    # symbols
    outs = [(n, n, -n) for n in range(3, 200, 4)]
    beats = symbols(outs, 8, [10], 2, 4)
    expect("symbol beats", len(beats), 2)
    expect("first beat", beats[0]["data"], (pack_sample(27, -27) << 32) | pack_sample(23, -23))
    expect("first flags", (beats[0]["start"], beats[0]["last"]), (True, False))
    expect("last flags", (beats[1]["start"], beats[1]["last"]), (False, True))

    expect("strobe replaced", [b["sample"] for b in symbols(outs, 8, [10, 12], 2, 4)], [31, 39])
    restarted = symbols(outs, 8, [10, 30], 0, 8)
    expect("symbol restart", [(b["sample"], b["start"], b["last"]) for b in restarted],
           [(19, True, False), (27, False, False), (39, True, False), (47, False, False),
            (55, False, False), (63, False, True)])
    coefs = [(-1) ** k * (300 * k + 7) for k in range(64)]
    mixed = [((37 * n) % 4001 - 2000, (91 * n) % 3001 - 1500) for n in range(400)]
    slow = [(n,) + tuple(scale(a, 9) for a in accumulate(mixed, n, 128, coefs))
            for n in range(127, 400) if is_output(n, 128, 7)]
    expect("vector filter", filter_outputs(mixed, 128, 7, 9, coefs), slow)

    # crc and packet
    expect("crc check string", crc16(int.from_bytes(b"123456789", "big"), 72), 0x29B1)
    expect("crc against binascii", packet_crc(0xFF, 0x121, 1),
           binascii.crc_hqx(bytes([0xFF, 0x51, 0x21, 0, 0, 0, 1]), 0xFFFF))
    expect("packet words", encode_packet(0x01, 0x100, 0x12345678),
           [(8, 0x015100), (9, 0x123456), (9, 0x78C8B7)])
    expect("crc of START_CONFIG to every antenna", packet_crc(0xFF, REG_START_CONFIG, 0), 0x8115)
    expect("sample word", encode_sample(-1, 5), 0xFFF005)
    expect("sample decode", decode_sample(0x8007FF), (-2048, 2047))
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.sbf_model")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--packet", nargs=3, metavar=("MASK", "ADDRESS", "DATA"),
                        help="print the three slot words of one packet")
    args = parser.parse_args(argv)
    if args.packet:
        mask, address, data = (int(v, 0) for v in args.packet)
        for tag, word in encode_packet(mask, address, data):
            print("tag %d word 0x%06x" % (tag, word))
        return 0
    failures = selftest()
    for line in failures:
        print("FAIL " + line)
    if failures:
        return 1
    print("PASS selftest")
    return 0


if __name__ == "__main__":
    sys.exit(main())
