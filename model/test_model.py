#!/usr/bin/env python3
"""Self-test of the chest model against NumPy and a loop-by-loop reference."""

import argparse
import math
import sys

import numpy as np

import channel
import chest_model as cm

results = []


def check(name, passed, detail=""):
    results.append(bool(passed))
    print("%-4s %s %s" % ("ok" if passed else "FAIL", name, detail))


def words_from(i_part, q_part):
    return cm.pack_word(i_part, q_part)


# Loop-by-loop reference, written from the fixed-point rules without vectorization

def ref_sin_cos(phase, width):
    table = cm.SINE11 if width == 11 else cm.SINE10
    quarter = 1 << (width - 2)
    phase &= (1 << width) - 1
    quadrant = phase >> (width - 2)
    a = phase & (quarter - 1)
    low = int(table[a])
    high = int(table[quarter - a])
    return [(low, high), (high, -low), (-low, -high), (-high, low)][quadrant]


def ref_sat(value):
    return max(-32768, min(32767, value))


def ref_wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ref_inverse(bins):
    x = list(bins)
    for stage in range(5):
        span = 256 >> (2 * stage)
        for base in range(0, 1024, 4 * span):
            for j in range(span):
                a = [x[base + j + i * span] for i in range(4)]
                y = [a[0] + a[1] + a[2] + a[3],
                     a[0] + 1j * a[1] - a[2] - 1j * a[3],
                     a[0] - a[1] + a[2] - a[3],
                     a[0] - 1j * a[1] - a[2] + 1j * a[3]]
                for m in range(4):
                    yi = int(y[m].real) >> 2
                    yq = int(y[m].imag) >> 2
                    if m:
                        s, c = ref_sin_cos((m * j * 256 // span) % 1024, 10)
                        yi, yq = (ref_sat((yi * c - yq * s) >> 11),
                                  ref_sat((yi * s + yq * c) >> 11))
                    x[base + j + m * span] = complex(yi, yq)
    return x


def ref_forward(profile):
    x = list(profile)
    for stage in range(5):
        span = 1 << (2 * stage)
        for base in range(0, 1024, 4 * span):
            for j in range(span):
                a = [x[base + j]]
                for i in range(1, 4):
                    value = x[base + j + i * span]
                    vi = int(value.real)
                    vq = int(value.imag)
                    s, c = ref_sin_cos((i * j * 256 // span) % 1024, 10)
                    a.append(complex(ref_sat((vi * c + vq * s) >> 11),
                                     ref_sat((vq * c - vi * s) >> 11)))
                y = [a[0] + a[1] + a[2] + a[3],
                     a[0] - 1j * a[1] - a[2] + 1j * a[3],
                     a[0] - a[1] + a[2] - a[3],
                     a[0] + 1j * a[1] - a[2] - 1j * a[3]]
                for m in range(4):
                    x[base + j + m * span] = complex(ref_sat(int(y[m].real)),
                                                     ref_sat(int(y[m].imag)))
    return x


def ref_lane(words, settings, rounding=False):
    symbols = settings.num_sym
    steps = [(settings.roots[s] << 32) // settings.zc_len for s in range(symbols)]
    step_cs = (settings.cs_ref << 32) // 12
    u = [[None] * settings.seq_len for _ in range(symbols)]
    acc = [0] * symbols
    delta = list(steps)
    shift = 0
    for k in range(settings.seq_len):
        if k % settings.zc_len == 0:
            acc = [0] * symbols
            delta = list(steps)
        for s in range(symbols):
            word = int(words[s][k])
            yi = ref_wrap(word >> 16, 16)
            yq = ref_wrap(word, 16)
            sine, cosine = ref_sin_cos(((acc[s] - shift) & cm.MASK32) >> 21, 11)
            u[s][k] = ((yi * cosine - yq * sine) >> 11, (yi * sine + yq * cosine) >> 11)
            acc[s] = (acc[s] + delta[s]) & cm.MASK32
            delta[s] = (delta[s] + steps[s]) & cm.MASK32
        shift = (shift + step_cs) & cm.MASK32

    theta = [0] * symbols
    estimates = []
    for pass_index in range(3):
        corr = [[0, 0] for _ in range(symbols)]
        estimate = []
        for k in range(settings.seq_len):
            z = []
            for s in range(symbols):
                st, ct = ref_sin_cos(theta[s] >> 5, 11)
                ui, uq = u[s][k]
                zr_i = ref_wrap((ui * ct + uq * st) >> 10, 19)
                zr_q = ref_wrap((uq * ct - ui * st) >> 10, 19)
                if rounding:
                    z.append((ref_sat((zr_i >> 1) + (zr_i & 1)), ref_sat((zr_q >> 1) + (zr_q & 1))))
                else:
                    z.append((ref_wrap(zr_i >> 1, 16), ref_wrap(zr_q >> 1, 16)))
            if symbols == 3:
                hi = (sum(v[0] for v in z) * 21845) >> 16
                hq = (sum(v[1] for v in z) * 21845) >> 16
            else:
                shift_avg = [0, 1, 2, 2][symbols - 1]
                hi = sum(v[0] for v in z) >> shift_avg
                hq = sum(v[1] for v in z) >> shift_avg
            estimate.append((hi, hq))
            for s in range(symbols):
                zi, zq = z[s]
                corr[s][0] = ref_wrap(corr[s][0] + ((zi * hi + zq * hq) >> 12), 32)
                corr[s][1] = ref_wrap(corr[s][1] + ((zq * hi - zi * hq) >> 12), 32)
        estimates.append(estimate)
        phis = [ref_cordic(ci, cq) for ci, cq in corr]
        if pass_index < 2:
            theta = [(t + p) & 0xFFFF for t, p in zip(theta, phis)]
    return estimates, phis


def ref_cordic(ci, cq):
    m = (ci ^ (ci >> 31)) | (cq ^ (cq >> 31))
    if m == 0:
        return 0
    r = max(0, m.bit_length() - 20)
    x, y, z = ci >> r, cq >> r, 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i, t in enumerate(cm.CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + t
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - t
    return z & 0xFFFF


# Checks

def check_tables():
    for width, table in ((11, cm.SINE11), (10, cm.SINE10)):
        exact = 2047 * np.sin(2 * np.pi * np.arange(len(table)) / (1 << width))
        check("table S%d rounding" % width, np.max(np.abs(table - exact)) <= 0.5
              and table[0] == 0 and table[-1] == 2047)
        fraction = np.abs(np.abs(exact) % 1 - 0.5)
        check("table S%d has no rounding tie" % width, fraction.min() > 1e-6,
              "closest %.3g" % fraction.min())
        phase = np.arange(1 << width)
        s, c = cm.sin_cos(phase, width)
        angle = 2 * np.pi * phase / (1 << width)
        error = max(np.max(np.abs(s - 2047 * np.sin(angle))), np.max(np.abs(c - 2047 * np.cos(angle))))
        check("sin_cos%d over every phase" % width, error <= 0.5, "max error %.3f" % error)
    ramp = np.array(cm.RAMP_TABLE)
    angle = 2 * np.pi * np.arange(12) / 12
    for column, exact in ((0, 2047 * np.cos(angle)), (1, 2047 * np.sin(angle))):
        rounded = np.sign(exact) * np.floor(np.abs(exact) + 0.5 + 1e-9)
        check("ramp table column %d" % column, np.array_equal(ramp[:, column], rounded))


def check_transforms(rng):
    # inverse against numpy.fft.ifft
    worst_rms = 0.0
    worst_max = 0.0
    for _ in range(8):
        bins = rng.integers(-8000, 8000, 1024) + 1j * rng.integers(-8000, 8000, 1024)
        memory = words_from(bins.real, bins.imag).reshape(4, 256).T
        x_i, x_q = cm.inverse_transform(memory)
        got = np.zeros(1024, complex)
        got[cm.DIGIT_REVERSE] = x_i + 1j * x_q
        error = np.abs(got - np.fft.ifft(bins))
        worst_rms = max(worst_rms, np.sqrt(np.mean(error ** 2)))
        worst_max = max(worst_max, error.max())
    check("inverse vs numpy.fft.ifft", worst_rms < 2.5 and worst_max < 8.0,
          "rms %.2f LSB, max %.2f LSB" % (worst_rms, worst_max))

    # forward against numpy.fft.fft on a sparse delay profile
    worst = -np.inf
    for _ in range(8):
        taps = np.zeros(1024, complex)
        where = rng.choice(1024, 24, replace=False)
        taps[where] = rng.integers(-2000, 2000, 24) + 1j * rng.integers(-2000, 2000, 24)
        x_i = taps.real.astype(np.int64)[cm.DIGIT_REVERSE]
        x_q = taps.imag.astype(np.int64)[cm.DIGIT_REVERSE]
        b_i, b_q = cm.forward_transform(x_i, x_q, np.ones(1024, bool))
        reference = np.fft.fft(taps)
        ratio = np.sum(np.abs(b_i + 1j * b_q - reference) ** 2) / np.sum(np.abs(reference) ** 2)
        worst = max(worst, 10 * np.log10(ratio))
    check("forward vs numpy.fft.fft (sparse)", worst < -50, "worst error %.1f dB" % worst)

    # forward on a dense profile
    taps = rng.integers(-300, 300, 1024) + 1j * rng.integers(-300, 300, 1024)
    b_i, b_q = cm.forward_transform(taps.real.astype(np.int64)[cm.DIGIT_REVERSE],
                                    taps.imag.astype(np.int64)[cm.DIGIT_REVERSE],
                                    np.ones(1024, bool))
    reference = np.fft.fft(taps)
    ratio = np.sum(np.abs(b_i + 1j * b_q - reference) ** 2) / np.sum(np.abs(reference) ** 2)
    check("forward vs numpy.fft.fft (dense)", 10 * np.log10(ratio) < -40,
          "error %.1f dB" % (10 * np.log10(ratio)))

    # loop reference, bit for bit
    bins = rng.integers(-20000, 20000, 1024) + 1j * rng.integers(-20000, 20000, 1024)
    bins[792:] = 0
    memory = words_from(bins.real, bins.imag).reshape(4, 256).T
    x_i, x_q = cm.inverse_transform(memory)
    reference = ref_inverse(bins)
    check("inverse bit-exact with loop reference",
          np.array_equal(x_i + 1j * x_q, np.array(reference)))
    keep = np.ones(1024, bool)
    keep[::3] = False
    b_i, b_q = cm.forward_transform(x_i * 8, x_q * 8, keep)
    reference = ref_forward([complex(8 * a, 8 * b) if k else 0
                             for a, b, k in zip(x_i, x_q, keep)])
    check("forward bit-exact with loop reference",
          np.array_equal(b_i + 1j * b_q, np.array(reference)))


def check_cordic(rng):
    worst = 0
    for _ in range(3000):
        scale = 2 ** int(rng.integers(15, 31))
        ci = int(np.clip(rng.normal() * scale, -2 ** 31, 2 ** 31 - 1))
        cq = int(np.clip(rng.normal() * scale, -2 ** 31, 2 ** 31 - 1))
        got = cm.cordic(ci, cq)
        if got != ref_cordic(ci, cq):
            worst = 1 << 16
            break
        expected = math.atan2(cq, ci) / (2 * math.pi) * 65536
        worst = max(worst, abs((got - expected + 32768) % 65536 - 32768))
    check("CORDIC vs atan2 above 2^15", worst <= 6, "max error %.2f LSB of 2^-16 turn" % worst)
    check("CORDIC zero vectors", cm.cordic(0, 0) == 0 and cm.cordic(-1, -1) == 0
          and cm.cordic(-1, 0) == 0)
    axes = [cm.cordic(1 << 20, 0), cm.cordic(0, 1 << 20), cm.cordic(-(1 << 20), 0),
            cm.cordic(0, -(1 << 20))]
    error = max(abs((got - want + 32768) % 65536 - 32768)
                for got, want in zip(axes, (0, 16384, 32768, 49152)))
    check("CORDIC axes", error <= 2, "max error %d" % error)


def check_lane(rng):
    for num_sym, seq_len, zc_len in ((4, 96, 89), (3, 792, 787), (1, 4, 3)):
        settings = cm.Settings(num_sym=num_sym, seq_len=seq_len, zc_len=zc_len, cs_ref=7,
                               roots=channel.hopping_roots(rng, zc_len))
        words, _ = channel.srs_resource(rng, settings, snr_db=20.0, cpe_step_deg=20.0)
        lane = cm.run_lane(words, settings)
        reference, _ = ref_lane(words, settings)
        same = all(np.array_equal(lane.estimates[p][0], [v[0] for v in reference[p]])
                   and np.array_equal(lane.estimates[p][1], [v[1] for v in reference[p]])
                   for p in range(3))
        check("lane bit-exact with loop reference (S=%d, N=%d)" % (num_sym, seq_len), same)

    # phases found on a noiseless flat channel
    settings = cm.Settings(roots=channel.hopping_roots(rng, 787), cs_ref=4, port_cs=(0, 6))
    cpe_true = np.radians([10.0, -25.0, 40.0, 5.0])
    clean = np.zeros((4, 792), complex)
    k = np.arange(792)
    for s in range(4):
        clean[s] = (np.exp(1j * cpe_true[s]) * channel.zadoff_chu(787, settings.roots[s], 792)
                    * np.exp(2j * np.pi * 4 * k / 12) * 8000)
    lane = cm.run_lane(channel.quantize(clean), settings)
    theta = np.array(lane.phases[2]) * 2 * np.pi / 65536
    residual = np.angle(np.exp(1j * (theta - cpe_true)))
    residual -= residual.mean()
    check("lane finds the common phase errors", np.degrees(np.abs(residual)).max() < 0.2,
          "max residual %.3f deg" % np.degrees(np.abs(residual)).max())
    h_i, h_q = lane.estimates[2]
    magnitude = np.abs(h_i + 1j * h_q)
    check("lane estimate level", np.all(np.abs(magnitude - 8000) < 30),
          "range %.0f..%.0f" % (magnitude.min(), magnitude.max()))

    # the same gain for every symbol count
    for num_sym in (1, 2, 3):
        short = cm.Settings(num_sym=num_sym, roots=settings.roots, cs_ref=4, port_cs=(0, 6))
        lane_short = cm.run_lane(channel.quantize(clean[:num_sym]), short)
        short_i, short_q = lane_short.estimates[2]
        short_magnitude = np.abs(short_i + 1j * short_q)
        check("lane estimate level at %d symbols" % num_sym, np.all(np.abs(short_magnitude - 8000) < 30),
              "range %.0f..%.0f" % (short_magnitude.min(), short_magnitude.max()))

    memory = lane.memory
    check("estimate memory layout",
          memory[5, 0] == cm.pack_word(h_i[5], h_q[5]) and memory[5, 3] == cm.pack_word(h_i[773], h_q[773])
          and memory[30, 3] == 0 and np.all(memory[24:, 3] == 0))


def check_revisions(rng):
    # rounding point on full-scale resources that reach both rails of I and Q
    rails = np.zeros(4, dtype=np.int64)
    for angle in (0.0, 180.0, 90.0, -90.0):
        settings = cm.Settings(num_sym=2, seq_len=96, zc_len=89, roots=channel.hopping_roots(rng, 89))
        channels = np.array([np.full(96, np.exp(1j * np.radians(angle))), np.zeros(96)])
        words, _ = channel.srs_resource(rng, settings, snr_db=50.0, level=28000.0, channels=channels)
        lane = cm.run_lane(words, settings, rounding=True)
        reference, phis = ref_lane(words, settings, rounding=True)
        same = all(np.array_equal(lane.estimates[p][0], [v[0] for v in reference[p]])
                   and np.array_equal(lane.estimates[p][1], [v[1] for v in reference[p]])
                   for p in range(3)) and list(lane.corrections[2]) == phis
        check("rounded lane bit-exact with loop reference (%+.0f deg)" % angle, same)
        rails += lane.z_rails
    check("rounded lane reaches every rail", np.all(rails > 0), "I+ I- Q+ Q- %s" % rails)

    # convergence flag: magnitudes read as two's complement, and strictly greater
    magnitudes = [cm.correction_magnitude(phi) for phi in (0, 1, 0xFFFF, 0x7FFF, 0x8000, 0x8001)]
    check("correction magnitudes", magnitudes == [0, 1, 1, 32767, 32768, 32767], str(magnitudes))
    lane = cm.LaneResult(corrections=[np.zeros(2), np.zeros(2), np.array([0xFFF3, 9])])
    flags = [cm.convergence_exceeded(lane, threshold) for threshold in (0, 12, 13, 255)]
    check("flag only above the threshold", flags == [True, True, False, False], str(flags))


def check_capture():
    settings = cm.Settings(num_sym=2, seq_len=4, zc_len=3)

    def stream(shapes):
        words = []
        syms = []
        lasts = []
        for shape in shapes:
            for symbol, length in enumerate(shape):
                for k in range(length):
                    words.append(len(words))
                    syms.append(int(k == length - 1))
                    lasts.append(int(symbol == len(shape) - 1 and k == length - 1))
        return np.array(words), np.array(syms), np.array(lasts)

    words, syms, lasts = stream([(4, 4), (4, 4, 4), (4, 4), (4, 2), (4, 4)])
    resources = cm.capture(words, syms, lasts, [settings] * 5)
    check("capture drop rule",
          [r.dropped for r in resources] == [False, True, False, True, False]
          and resources[1].drop_position == 15 and resources[3].drop_position == 33
          and np.array_equal(resources[4].words, [[34, 35, 36, 37], [38, 39, 40, 41]]))
    bad = cm.Settings(num_sym=2, seq_len=4, zc_len=3, port_cs=(0, 12))
    resources = cm.capture(words[:8], syms[:8], lasts[:8], [bad])
    check("capture drops on a setting out of range",
          resources[0].dropped and resources[0].drop_position == 0)
    image = cm.Settings(roots=(3, 5, 7, 786), win_len=(1024, 0)).register_image()
    check("register image round trip",
          cm.Settings.from_image(image) == cm.Settings(roots=(3, 5, 7, 786), win_len=(1024, 0))
          and image[0x03] == 0x18 and image[0x04] == 0x03 and image[0x13] == 0x04)


def check_egress():
    check("block exponent", [cm.block_exponent(p) for p in (0, 1, 16383, 16384, 32767, 32768, 65536)]
          == [15, 14, 1, 0, 0, 0, 0])
    port = cm.PortResult(np.array([1, -2, 3, 4]), np.array([-1, 2, -3, 0x7FF]), 4, 0x7FF, 1)
    beats = cm.egress_beats(2, 1, port)
    check("egress packing", beats[0] == (0, (4 << 3) | (1 << 2) | 2, 0xFFE00020_0010FFF0)
          and beats[1][0] == 1 and beats[1][2] == 0x00407FF0_0030FFD0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad-twiddle", action="store_true",
                        help="negate the denoiser's twiddle sine first, so the transform checks "
                             "must fail and the script exit non-zero")
    parser.add_argument("--bad-revisions", action="store_true",
                        help="wrap instead of saturating and flag at the threshold itself, so "
                             "the checks of the rounding and the flag must fail")
    args = parser.parse_args()
    if args.bad_revisions:
        cm.saturate = lambda value, bits=16: cm.wrap(value, bits)
        magnitude = cm.correction_magnitude
        cm.convergence_exceeded = lambda lane, threshold: any(
            magnitude(phi) >= threshold for phi in lane.corrections[2])
    if args.bad_twiddle:
        good = cm.sin_cos

        def bad_sin_cos(phase, width):
            sine, cosine = good(phase, width)
            return (-sine if width == 10 else sine), cosine

        cm.sin_cos = bad_sin_cos

    rng = np.random.default_rng(2024)
    check_tables()
    check_transforms(rng)
    check_cordic(rng)
    check_lane(rng)
    check_revisions(rng)
    check_capture()
    check_egress()
    failed = results.count(False)
    print("%d passed, %d failed" % (results.count(True), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
