from dataclasses import dataclass, field

import numpy as np

from srch_model import BLOCK_CHIPS, pack_samples, spreading_code


@dataclass
class Path:
    delay: int
    amplitude: float
    antenna: int
    phase: float = 0.0


@dataclass
class Transmitter:
    mask: int
    carrier: int
    paths: list = field(default_factory=list)
    seed: int = 0


# symbols of code time -4096 on, so that every stretch of one transmitter agrees
FIRST_SYMBOL = -16
SYMBOL_COUNT = 528


def walsh_symbols(transmitter):
    return np.random.default_rng(transmitter.seed).integers(0, 64, SYMBOL_COUNT)


def walsh_signs(symbols, code_chips):
    symbol = symbols[code_chips // BLOCK_CHIPS - FIRST_SYMBOL]
    walsh_chip = (code_chips % BLOCK_CHIPS) // 4
    return 1 - 2 * (np.bitwise_count(symbol & walsh_chip) & 1).astype(np.int64)


def received(lc0, first, chips, transmitters, noise, seed):
    """Quantised samples of both carriers for system chips first to first + chips - 1.

    Returns I and Q arrays indexed [carrier, chip, antenna, half chip]. Chips are rectangular and centred
    on the path delay, so that the sample at eighth-chip time q carries code chip floor((q - delay + 4) / 8)."""
    rng = np.random.default_rng(seed)
    signal = np.zeros((2, chips, 2, 2), dtype=np.complex128)
    eighths = 8 * (first + np.arange(chips))[:, None] + 4 * np.arange(2)[None, :]

    for transmitter in transmitters:
        longest = max(path.delay for path in transmitter.paths) // 8 + 2
        code_first = first - longest
        code_i, code_q = spreading_code(transmitter.mask, lc0, code_first, chips + longest + 1)
        symbols = walsh_symbols(transmitter)
        for path in transmitter.paths:
            code_chips = (eighths - path.delay + 4) // 8
            index = code_chips - code_first
            chip_value = (1 - 2 * code_i[index].astype(np.int64)) + 1j * (1 - 2 * code_q[index].astype(np.int64))
            chip_value = chip_value * walsh_signs(symbols, code_chips)
            signal[transmitter.carrier, :, path.antenna, :] += path.amplitude * np.exp(1j * path.phase) * chip_value

    signal += rng.normal(0.0, noise, signal.shape) + 1j * rng.normal(0.0, noise, signal.shape)
    sample_i = np.clip(np.rint(signal.real), -8, 7).astype(np.int64)
    sample_q = np.clip(np.rint(signal.imag), -8, 7).astype(np.int64)
    return sample_i, sample_q


def sample_words(sample_i, sample_q):
    """Carrier words [carrier, chip] and 64-bit link words [chip]."""
    carrier_words = np.stack([pack_samples(sample_i[carrier], sample_q[carrier]) for carrier in range(2)])
    link_words = carrier_words.astype(np.uint64)
    return carrier_words, link_words[0] | (link_words[1] << np.uint64(32))
