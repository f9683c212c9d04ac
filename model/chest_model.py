"""Bit-accurate model of the chest lane, denoiser and egress formatter."""

from dataclasses import dataclass, field

import numpy as np

MASK32 = (1 << 32) - 1
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
RAMP_TABLE = (
    (2047, 0), (1773, 1024), (1024, 1773), (0, 2047),
    (-1024, 1773), (-1773, 1024), (-2047, 0), (-1773, -1024),
    (-1024, -1773), (0, -2047), (1024, -1773), (1773, -1024),
)


# Integer helpers

def wrap(value, bits):
    """Two's-complement wrap to a signed width."""
    half = 1 << (bits - 1)
    return ((np.asarray(value, dtype=np.int64) + half) & ((1 << bits) - 1)) - half


def saturate(value, bits=16):
    half = 1 << (bits - 1)
    return np.clip(np.asarray(value, dtype=np.int64), -half, half - 1)


def to_signed16(value):
    return wrap(np.asarray(value, dtype=np.int64) & 0xFFFF, 16)


def pack_word(i_part, q_part):
    """32-bit word with I in [31:16] and Q in [15:0]."""
    i_part = np.asarray(i_part, dtype=np.int64)
    q_part = np.asarray(q_part, dtype=np.int64)
    return ((i_part & 0xFFFF) << 16) | (q_part & 0xFFFF)


def unpack_word(word):
    word = np.asarray(word, dtype=np.int64)
    return to_signed16(word >> 16), to_signed16(word)


# Sine tables

def sine_table(width):
    """round(2047 sin(2 pi i / 2^width)) for one quadrant, halves away from zero."""
    quarter = 1 << (width - 2)
    angle = 2047.0 * np.sin(2.0 * np.pi * np.arange(quarter + 1) / (1 << width))
    return (np.sign(angle) * np.floor(np.abs(angle) + 0.5)).astype(np.int64)


SINE11 = sine_table(11)
SINE10 = sine_table(10)


def sin_cos(phase, width):
    """(sin, cos) of a width-bit phase index from the quarter-wave table."""
    table = SINE11 if width == 11 else SINE10
    quarter = 1 << (width - 2)
    phase = np.asarray(phase, dtype=np.int64) & ((1 << width) - 1)
    quadrant = phase >> (width - 2)
    low = table[phase & (quarter - 1)]
    high = table[quarter - (phase & (quarter - 1))]
    conditions = [quadrant == 0, quadrant == 1, quadrant == 2]
    sine = np.select(conditions, [low, high, -low], -high)
    cosine = np.select(conditions, [high, -low, -high], low)
    return sine, cosine


# Settings

@dataclass
class Settings:
    """Holding set of one lane, as taken at the start of a resource."""

    num_sym: int = 4
    seq_len: int = 792
    zc_len: int = 787
    cs_ref: int = 0
    roots: tuple = (1, 1, 1, 1)
    win_start: tuple = (0, 512)
    win_len: tuple = (64, 64)
    thr_factor: int = 0x40
    port_cs: tuple = (0, 6)

    def in_range(self):
        """Range rules of the register map; ZC roots are checked for all four symbols."""
        return (1 <= self.num_sym <= 4
                and self.seq_len % 2 == 0 and 4 <= self.seq_len <= 792
                and 1 <= self.zc_len <= self.seq_len
                and self.cs_ref <= 11
                and all(root < self.zc_len for root in self.roots)
                and all(length <= 1024 for length in self.win_len)
                and all(cs <= 11 for cs in self.port_cs))

    def register_image(self):
        """Bytes 0x00..0x1F of the lane node; 0x00, 0x01 and 0x1B..0x1F are left zero."""
        image = bytearray(32)

        def put16(address, value, bits):
            value &= (1 << bits) - 1
            image[address] = value & 0xFF
            image[address + 1] = value >> 8

        image[0x02] = self.num_sym & 0x07
        put16(0x03, self.seq_len, 10)
        put16(0x05, self.zc_len, 10)
        image[0x07] = self.cs_ref & 0x0F
        for symbol in range(4):
            put16(0x08 + 2 * symbol, self.roots[symbol], 10)
        put16(0x10, self.win_start[0], 10)
        put16(0x12, self.win_len[0], 11)
        put16(0x14, self.win_start[1], 10)
        put16(0x16, self.win_len[1], 11)
        image[0x18] = self.thr_factor & 0xFF
        image[0x19] = self.port_cs[0] & 0x0F
        image[0x1A] = self.port_cs[1] & 0x0F
        return bytes(image)

    @classmethod
    def from_image(cls, image):
        def get16(address, bits):
            return (image[address] | (image[address + 1] << 8)) & ((1 << bits) - 1)

        return cls(num_sym=image[0x02] & 0x07,
                   seq_len=get16(0x03, 10),
                   zc_len=get16(0x05, 10),
                   cs_ref=image[0x07] & 0x0F,
                   roots=tuple(get16(0x08 + 2 * s, 10) for s in range(4)),
                   win_start=(get16(0x10, 10), get16(0x14, 10)),
                   win_len=(get16(0x12, 11), get16(0x16, 11)),
                   thr_factor=image[0x18],
                   port_cs=(image[0x19] & 0x0F, image[0x1A] & 0x0F))

    def header(self):
        """128-bit header beat sent ahead of estimate word 0."""
        return (self.win_start[0] & 0x3FF
                | (self.win_len[0] & 0x7FF) << 10
                | (self.win_start[1] & 0x3FF) << 21
                | (self.win_len[1] & 0x7FF) << 31
                | (self.thr_factor & 0xFF) << 42
                | (self.port_cs[0] & 0xF) << 50
                | (self.port_cs[1] & 0xF) << 54
                | (self.seq_len & 0x3FF) << 58)


@dataclass
class Header:
    """Denoiser's view of the header beat."""

    win_start: tuple
    win_len: tuple
    thr_factor: int
    port_cs: tuple
    seq_len: int

    @classmethod
    def from_beat(cls, beat):
        return cls(win_start=(beat & 0x3FF, (beat >> 21) & 0x3FF),
                   win_len=((beat >> 10) & 0x7FF, (beat >> 31) & 0x7FF),
                   thr_factor=(beat >> 42) & 0xFF,
                   port_cs=((beat >> 50) & 0xF, (beat >> 54) & 0xF),
                   seq_len=(beat >> 58) & 0x3FF)


# Capture and well-formedness

@dataclass
class Resource:
    """One resource as delimited by in_last, with the settings it took."""

    index: int
    settings: Settings
    words: np.ndarray = None
    dropped: bool = False
    drop_position: int = -1


def capture(words, sym_flags, last_flags, settings_list):
    """Split a stream's RE traffic into resources and apply the drop rule."""
    resources = []
    position = 0
    total = len(words)
    while position < total:
        settings = settings_list[len(resources)]
        valid = settings.in_range()
        memory = np.zeros((4, 1024), dtype=np.int64)
        symbol = 0
        subcarrier = 0
        broken = -1
        while True:
            if position >= total:
                raise ValueError("traffic ends inside a resource")
            sym_flag = bool(sym_flags[position])
            last_flag = bool(last_flags[position])
            symbol_end = subcarrier == settings.seq_len - 1
            resource_end = symbol_end and symbol == settings.num_sym - 1
            if not valid or sym_flag != symbol_end or last_flag != resource_end:
                broken = position

            # discard through the next in_last
            if broken >= 0:
                while not last_flags[position]:
                    position += 1
                position += 1
                break

            memory[symbol, subcarrier] = int(words[position])
            position += 1
            if resource_end:
                break
            if symbol_end:
                symbol += 1
                subcarrier = 0
            else:
                subcarrier += 1

        resource = Resource(index=len(resources), settings=settings)
        if broken >= 0:
            resource.dropped = True
            resource.drop_position = broken
        else:
            resource.words = memory[:settings.num_sym, :settings.seq_len].copy()
        resources.append(resource)
    return resources


# Lane

def removal_phases(settings):
    """11-bit removal phase index p for every symbol and subcarrier."""
    subcarriers = np.arange(settings.seq_len, dtype=np.int64)
    zc_index = subcarriers % settings.zc_len
    step_cs = (settings.cs_ref << 32) // 12
    shift = (subcarriers * step_cs) & MASK32
    phases = np.zeros((settings.num_sym, settings.seq_len), dtype=np.int64)
    for symbol in range(settings.num_sym):
        step_zc = (settings.roots[symbol] << 32) // settings.zc_len
        increments = (step_zc * np.arange(1, settings.zc_len + 1, dtype=np.int64)) & MASK32
        accumulator = np.concatenate(([0], np.cumsum(increments)[:-1])) & MASK32
        psi = (accumulator[zc_index] - shift) & MASK32
        phases[symbol] = psi >> 21
    return phases


def cordic(ci, cq):
    """Phase of (CI, CQ) in 16-bit turns, following the pipelined CORDIC steps."""
    ci = int(wrap(ci, 32))
    cq = int(wrap(cq, 32))
    magnitude = (ci ^ (ci >> 31)) | (cq ^ (cq >> 31))
    if magnitude == 0:
        return 0
    shift = max(0, magnitude.bit_length() - 20)
    x = ci >> shift
    y = cq >> shift
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x, y, z = int(wrap(x, 24)), int(wrap(y, 24)), int(wrap(z, 24))
    return z & 0xFFFF


@dataclass
class LaneResult:
    """Per-pass estimates and phases of one resource, and the estimate memory."""

    estimates: list = field(default_factory=list)
    corrections: list = field(default_factory=list)
    phases: list = field(default_factory=list)
    memory: np.ndarray = None
    header: int = 0
    z_wraps: int = 0
    z_saturations: int = 0
    z_rails: list = field(default_factory=lambda: [0, 0, 0, 0])
    z_halves: list = field(default_factory=lambda: [0, 0])


def average(z, symbols, average_shift):
    """H(k) of one component: the 18-bit sum over the symbols, times 21845 / 65536 for three."""
    total = wrap(z.sum(axis=0), 18)
    if symbols == 3:
        return wrap((total * 21845) >> 16, 16)
    return wrap(total >> average_shift, 16)


def run_lane(resource_words, settings, rounding=False):
    """Three passes over a captured resource; rounding selects the rounding change."""
    symbols = settings.num_sym
    y_i, y_q = unpack_word(resource_words)
    sine, cosine = sin_cos(removal_phases(settings), 11)
    u_i = (y_i * cosine - y_q * sine) >> 11
    u_q = (y_i * sine + y_q * cosine) >> 11

    result = LaneResult()
    theta = np.zeros(symbols, dtype=np.int64)
    average_shift = (0, 1, 2, 2)[symbols - 1]
    for pass_index in range(3):
        result.phases.append(theta.copy())

        # derotation and rounding point
        st, ct = sin_cos(theta >> 5, 11)
        st = st[:, None]
        ct = ct[:, None]
        sum_i = u_i * ct + u_q * st
        sum_q = u_q * ct - u_i * st
        zr_i = wrap(sum_i >> 10, 19)
        zr_q = wrap(sum_q >> 10, 19)
        if rounding:
            rounded_i = (zr_i >> 1) + (zr_i & 1)
            rounded_q = (zr_q >> 1) + (zr_q & 1)
            z_i = saturate(rounded_i)
            z_q = saturate(rounded_q)
            overflow = (z_i != rounded_i) | (z_q != rounded_q)
            result.z_saturations += int(np.count_nonzero(overflow))
            for index, rounded in enumerate((rounded_i, rounded_q)):
                result.z_rails[2 * index] += int(np.count_nonzero(rounded > 32767))
                result.z_rails[2 * index + 1] += int(np.count_nonzero(rounded < -32768))
                odd = (zr_i, zr_q)[index] & 1 == 1
                result.z_halves[0] += int(np.count_nonzero(odd & (rounded > 0)))
                result.z_halves[1] += int(np.count_nonzero(odd & (rounded <= 0)))
        else:
            z_i = wrap(zr_i >> 1, 16)
            z_q = wrap(zr_q >> 1, 16)
            overflow = (z_i != zr_i >> 1) | (z_q != zr_q >> 1)
            result.z_wraps += int(np.count_nonzero(overflow))

        # averaging
        h_i = average(z_i, symbols, average_shift)
        h_q = average(z_q, symbols, average_shift)
        result.estimates.append((h_i, h_q))

        # correlation and CORDIC
        product_i = z_i * h_i + z_q * h_q
        product_q = z_q * h_i - z_i * h_q
        corr_i = wrap((product_i >> 12).sum(axis=1), 32)
        corr_q = wrap((product_q >> 12).sum(axis=1), 32)
        phi = np.array([cordic(corr_i[s], corr_q[s]) for s in range(symbols)], dtype=np.int64)
        result.corrections.append(phi)
        if pass_index < 2:
            theta = (theta + phi) & 0xFFFF

    # estimate memory
    h_i, h_q = result.estimates[2]
    bins = np.zeros(1024, dtype=np.int64)
    bins[:settings.seq_len] = pack_word(h_i, h_q)
    result.memory = bins.reshape(4, 256).T.copy()
    result.header = settings.header()
    return result


# Convergence flag

def correction_magnitude(phi):
    """|phi| of a 16-bit correction read as two's complement, 0 to 32768."""
    value = int(phi) & 0xFFFF
    return 0x10000 - value if value & 0x8000 else value


def convergence_exceeded(lane, threshold):
    """True when a correction of the last refinement is strictly greater than the threshold."""
    return any(correction_magnitude(phi) > threshold for phi in lane.corrections[2])


def memory_beat(memory_row):
    """128-bit lane bus beat of one estimate word."""
    beat = 0
    for slot in range(4):
        beat |= int(memory_row[slot]) << (32 * slot)
    return beat


# Denoiser

def digit_reverse(index):
    result = 0
    for _ in range(5):
        result = (result << 2) | (index & 3)
        index >>= 2
    return result


DIGIT_REVERSE = np.array([digit_reverse(n) for n in range(1024)], dtype=np.int64)


def butterfly_indices(span):
    """Base plus offset, and offset j, of the 256 butterflies of a stage."""
    count = np.arange(256, dtype=np.int64)
    offset = count % span
    return (count // span) * 4 * span + offset, offset


def in_window(tap, start, length):
    return ((np.asarray(tap, dtype=np.int64) - start) % 1024) < length


def magnitude(value_i, value_q):
    return np.abs(value_i) + np.abs(value_q)


@dataclass
class TransformStats:
    saturations: int = 0


def inverse_transform(memory, stats=None):
    """DIF inverse of the 1024-bin estimate; location n ends up holding tap digitrev(n)."""
    bins_i, bins_q = unpack_word(memory.T.reshape(1024))
    x_i = bins_i.copy()
    x_q = bins_q.copy()
    for stage in range(5):
        span = 256 >> (2 * stage)
        base, offset = butterfly_indices(span)
        a_i = [x_i[base + i * span] for i in range(4)]
        a_q = [x_q[base + i * span] for i in range(4)]
        y_i = [a_i[0] + a_i[1] + a_i[2] + a_i[3],
               a_i[0] - a_q[1] - a_i[2] + a_q[3],
               a_i[0] - a_i[1] + a_i[2] - a_i[3],
               a_i[0] + a_q[1] - a_i[2] - a_q[3]]
        y_q = [a_q[0] + a_q[1] + a_q[2] + a_q[3],
               a_q[0] + a_i[1] - a_q[2] - a_i[3],
               a_q[0] - a_q[1] + a_q[2] - a_q[3],
               a_q[0] - a_i[1] - a_q[2] + a_i[3]]
        for m in range(4):
            scaled_i = y_i[m] >> 2
            scaled_q = y_q[m] >> 2
            if m == 0:
                x_i[base] = scaled_i
                x_q[base] = scaled_q
                continue
            exponent = (m * offset * 256 // span) % 1024
            s, c = sin_cos(exponent, 10)
            full_i = (scaled_i * c - scaled_q * s) >> 11
            full_q = (scaled_i * s + scaled_q * c) >> 11
            x_i[base + m * span] = saturate(full_i)
            x_q[base + m * span] = saturate(full_q)
            if stats is not None:
                stats.saturations += int(np.count_nonzero(
                    (saturate(full_i) != full_i) | (saturate(full_q) != full_q)))
    return x_i, x_q


def noise_threshold(x_i, x_q, header):
    """Noise sum and count over taps outside both windows, and the threshold."""
    taps = DIGIT_REVERSE
    outside = ~(in_window(taps, header.win_start[0], header.win_len[0])
                | in_window(taps, header.win_start[1], header.win_len[1]))
    noise_sum = int(magnitude(x_i, x_q)[outside].sum())
    noise_count = int(np.count_nonzero(outside))
    if noise_count == 0:
        return 0, noise_sum, noise_count
    threshold = min((header.thr_factor * noise_sum) // (16 * noise_count), (1 << 17) - 1)
    return threshold, noise_sum, noise_count


def forward_transform(x_i, x_q, keep, stats=None):
    """DIT forward of a digit-reversed profile; keep masks the stage 1 operands."""
    x_i = np.where(keep, x_i, 0)
    x_q = np.where(keep, x_q, 0)
    for stage in range(5):
        span = 1 << (2 * stage)
        base, offset = butterfly_indices(span)
        a_i = [x_i[base]]
        a_q = [x_q[base]]
        for i in range(1, 4):
            exponent = (i * offset * 256 // span) % 1024
            s, c = sin_cos(exponent, 10)
            value_i = x_i[base + i * span]
            value_q = x_q[base + i * span]
            full_i = (value_i * c + value_q * s) >> 11
            full_q = (value_q * c - value_i * s) >> 11
            a_i.append(saturate(full_i))
            a_q.append(saturate(full_q))
            if stats is not None:
                stats.saturations += int(np.count_nonzero(
                    (saturate(full_i) != full_i) | (saturate(full_q) != full_q)))
        y_i = [a_i[0] + a_i[1] + a_i[2] + a_i[3],
               a_i[0] + a_q[1] - a_i[2] - a_q[3],
               a_i[0] - a_i[1] + a_i[2] - a_i[3],
               a_i[0] - a_q[1] - a_i[2] + a_q[3]]
        y_q = [a_q[0] + a_q[1] + a_q[2] + a_q[3],
               a_q[0] - a_i[1] - a_q[2] + a_i[3],
               a_q[0] - a_q[1] + a_q[2] - a_q[3],
               a_q[0] + a_i[1] - a_q[2] - a_i[3]]
        for m in range(4):
            x_i[base + m * span] = saturate(y_i[m])
            x_q[base + m * span] = saturate(y_q[m])
            if stats is not None:
                stats.saturations += int(np.count_nonzero(
                    (saturate(y_i[m]) != y_i[m]) | (saturate(y_q[m]) != y_q[m])))
    return x_i, x_q


def block_exponent(peak):
    """Largest e in 0..15 with peak << e below 2^15; 0 when peak is 2^15 or more."""
    if peak == 0:
        return 15
    exponent = 0
    while exponent < 15 and (peak << (exponent + 1)) < (1 << 15):
        exponent += 1
    return exponent


def remove_ramp(value_i, value_q, cs):
    """Residual cyclic-shift ramp removal of the unload."""
    step = (cs * np.arange(len(value_i), dtype=np.int64)) % 12
    c = np.array([RAMP_TABLE[t][0] for t in range(12)], dtype=np.int64)[step]
    s = np.array([RAMP_TABLE[t][1] for t in range(12)], dtype=np.int64)[step]
    return (saturate((value_i * c + value_q * s) >> 11),
            saturate((value_q * c - value_i * s) >> 11))


@dataclass
class PortResult:
    """Unloaded bins of one port before the egress shift, with its exponent."""

    out_i: np.ndarray
    out_q: np.ndarray
    exponent: int
    peak: int
    kept_taps: int


@dataclass
class DenoiseResult:
    ports: list
    threshold: int
    noise_sum: int
    noise_count: int
    profile: tuple
    saturations: int


def denoise(memory, header_beat):
    """Inverse transform, threshold, two forward transforms and unload of one stream."""
    header = Header.from_beat(header_beat)
    stats = TransformStats()
    x_i, x_q = inverse_transform(memory, stats)
    threshold, noise_sum, noise_count = noise_threshold(x_i, x_q, header)
    ports = []
    for port in range(2):
        keep = (in_window(DIGIT_REVERSE, header.win_start[port], header.win_len[port])
                & (magnitude(x_i, x_q) > threshold))
        bins_i, bins_q = forward_transform(x_i, x_q, keep, stats)
        bins_i = bins_i[:header.seq_len]
        bins_q = bins_q[:header.seq_len]
        peak = int(magnitude(bins_i, bins_q).max()) if header.seq_len else 0
        out_i, out_q = remove_ramp(bins_i, bins_q, header.port_cs[port])
        ports.append(PortResult(out_i, out_q, block_exponent(peak), peak,
                                int(np.count_nonzero(keep))))
    return DenoiseResult(ports, threshold, noise_sum, noise_count, (x_i, x_q),
                         stats.saturations)


# Egress

def egress_beats(stream, port, port_result):
    """Beats of one port as (tlast, tuser, tdata) after the block-exponent shift."""
    exponent = port_result.exponent
    shifted_i = port_result.out_i << exponent
    shifted_q = port_result.out_q << exponent
    if np.any(saturate(shifted_i) != shifted_i) or np.any(saturate(shifted_q) != shifted_q):
        raise ArithmeticError("egress shift overflows")
    words = pack_word(shifted_i, shifted_q)
    user = (exponent << 3) | (port << 2) | stream
    count = len(words) // 2
    return [(int(beat == count - 1), user,
             int(words[2 * beat]) | (int(words[2 * beat + 1]) << 32))
            for beat in range(count)]


def beat_to_int(beat):
    """72-bit egress record: tlast in bit 71, tuser in 70:64, tdata in 63:0."""
    last, user, data = beat
    return (last << 71) | (user << 64) | data


# Whole stream

@dataclass
class StreamResult:
    beats: list
    resources: list
    lanes: list
    denoisers: list


def run_stream(stream, words, sym_flags, last_flags, settings_list, rounding=False):
    """Capture, lane, denoiser and egress for every resource of one stream."""
    resources = capture(words, sym_flags, last_flags, settings_list)
    beats = []
    lanes = []
    denoisers = []
    for resource in resources:
        if resource.dropped:
            lanes.append(None)
            denoisers.append(None)
            continue
        lane = run_lane(resource.words, resource.settings, rounding)
        result = denoise(lane.memory, lane.header)
        for port in range(2):
            beats.extend(egress_beats(stream, port, result.ports[port]))
        lanes.append(lane)
        denoisers.append(result)
    return StreamResult(beats, resources, lanes, denoisers)
