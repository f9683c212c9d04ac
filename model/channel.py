"""Two-port SRS traffic over multipath channels with phase noise and AWGN."""

from dataclasses import dataclass

import numpy as np

import chest_model


def largest_prime_below(limit):
    for candidate in range(limit - 1, 1, -1):
        if all(candidate % d for d in range(2, int(candidate ** 0.5) + 1)):
            return candidate
    return 1


def group_root(zc_len, group, base=0):
    """ZC root of sequence group u (0..29) and base sequence v."""
    q_bar = zc_len * (group + 1) / 31.0
    root = int(np.floor(q_bar + 0.5)) + base * (-1) ** int(np.floor(2 * q_bar))
    return root % zc_len


def hopping_roots(rng, zc_len):
    """Four distinct roots, one per symbol, from randomly hopped groups."""
    roots = []
    while len(roots) < 4:
        root = group_root(zc_len, int(rng.integers(30)))
        if zc_len > 4 and (root == 0 or root in roots):
            continue
        roots.append(root)
    return tuple(roots)


def zadoff_chu(zc_len, root, seq_len):
    m = np.arange(seq_len) % zc_len
    return np.exp(-1j * np.pi * root * m * (m + 1) / zc_len)


def multipath(rng, seq_len, taps=3, spread=12.0, decay=6.0):
    """Frequency response of a few taps within spread (in 1024-point taps), unit mean power."""
    delays = np.sort(rng.uniform(0.0, spread, taps))
    delays -= delays[0]
    power = np.exp(-delays / decay)
    gains = np.sqrt(power / power.sum() / 2) * (rng.standard_normal(taps)
                                                + 1j * rng.standard_normal(taps))
    subcarriers = np.arange(seq_len)[:, None]
    response = (gains[None, :] * np.exp(-2j * np.pi * subcarriers * delays[None, :] / 1024)).sum(axis=1)
    return response / np.sqrt(np.mean(np.abs(response) ** 2))


@dataclass
class Truth:
    """What went into one resource, for checking the estimator."""

    channels: np.ndarray
    cpe: np.ndarray
    scale: float
    noise_power: float


def quantize(signal):
    i_part = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    q_part = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return chest_model.pack_word(i_part, q_part)


def srs_resource(rng, settings, snr_db=20.0, level=5000.0, cpe_step_deg=10.0,
                 port_gains=(1.0, 1.0), channels=None, num_sym=None, seq_len=None,
                 taps=3, spread=12.0):
    """RE words (symbols x REs) of one two-port resource; num_sym and seq_len can differ
    from the settings to build malformed traffic."""
    num_sym = settings.num_sym if num_sym is None else num_sym
    seq_len = settings.seq_len if seq_len is None else seq_len
    if channels is None:
        channels = np.array([port_gains[p] * multipath(rng, seq_len, taps, spread)
                             for p in range(2)])
    subcarriers = np.arange(seq_len)
    cpe = np.cumsum(np.radians(cpe_step_deg) * rng.standard_normal(num_sym))

    clean = np.zeros((num_sym, seq_len), dtype=complex)
    for symbol in range(num_sym):
        root = settings.roots[symbol % 4]
        sequence = zadoff_chu(settings.zc_len, root, seq_len)
        for port in range(2):
            shift = (settings.cs_ref + settings.port_cs[port]) % 12
            clean[symbol] += (channels[port] * np.exp(2j * np.pi * shift * subcarriers / 12)
                              * sequence)
        clean[symbol] *= np.exp(1j * cpe[symbol])

    signal_power = np.mean(np.abs(clean) ** 2)
    scale = level * np.sqrt(2.0 / signal_power) if signal_power > 0 else 0.0
    noise_power = 2.0 * level ** 2 * 10 ** (-snr_db / 10)
    noise = np.sqrt(noise_power / 2) * (rng.standard_normal(clean.shape)
                                        + 1j * rng.standard_normal(clean.shape))
    words = quantize(clean * scale + noise)
    return words, Truth(channels, cpe, scale, noise_power)


def traffic(resource_words):
    """Concatenated RE words with symbol and last flags for a list of resources."""
    words = []
    sym_flags = []
    last_flags = []
    for resource in resource_words:
        num_sym, seq_len = resource.shape
        for symbol in range(num_sym):
            words.append(resource[symbol])
            flags = np.zeros(seq_len, dtype=np.int64)
            flags[-1] = 1
            sym_flags.append(flags)
            last = np.zeros(seq_len, dtype=np.int64)
            if symbol == num_sym - 1:
                last[-1] = 1
            last_flags.append(last)
    if not words:
        empty = np.zeros(0, dtype=np.int64)
        return empty, empty, empty
    return np.concatenate(words), np.concatenate(sym_flags), np.concatenate(last_flags)
