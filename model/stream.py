# Front-end stream generator

from dataclasses import dataclass, field

import numpy as np

from training import TRAIN_SIGNS, TRAIN_SYMBOLS
from words import SUBCARRIERS, pack_fe_word

FRAME_SYMBOLS = 2048


@dataclass
class Subcarrier:
    """One subcarrier as the front end delivers it.

    phase is the stream symbol index (counted over sample words from the
    start of the stream) at which a training word starts, modulo 2048.
    """

    id: int
    phase: int
    swap: int = 0
    amplitude: int = 48
    noise: float = 0.0
    seed: int = 1
    swap_changes: list = field(default_factory=list)
    blank_frames: list = field(default_factory=list)


class StreamBuilder:
    def __init__(self, subcarriers, seed=1):
        self.subcarriers = list(subcarriers) + [None] * (SUBCARRIERS - len(subcarriers))
        self.random = np.random.default_rng(seed)
        self.plan = []

    # plan the cycles
    def samples(self, words):
        self.plan.append(("samples", words))

    def idle(self, cycles=1):
        self.plan.append(("idle", cycles))

    def config(self, words, gaps=None):
        # gaps[i] idle cycles follow packet word i
        for position, word in enumerate(words):
            self.plan.append(("config", word))
            if gaps and gaps[position]:
                self.plan.append(("idle", gaps[position]))

    def sample_count(self):
        return sum(count for kind, count in self.plan if kind == "samples")

    def build(self, junk_high_bits=True):
        total = self.sample_count() * 4
        received = [self.received_symbols(k, total) for k in range(SUBCARRIERS)]
        cycles = []
        symbol = 0
        for kind, value in self.plan:
            if kind == "samples":
                for _ in range(value):
                    block = [[tuple(int(v) for v in received[k][symbol + s]) for s in range(4)]
                             for k in range(SUBCARRIERS)]
                    cycles.append((1, 0, pack_fe_word(block)))
                    symbol += 4
            elif kind == "idle":
                for _ in range(value):
                    junk = int.from_bytes(self.random.bytes(64), "little")
                    cycles.append((0, int(self.random.integers(2)), junk))
            else:
                high = int.from_bytes(self.random.bytes(48), "little") << 128 if junk_high_bits else 0
                cycles.append((1, 1, high | value))
        return cycles, received

    def transmitted_symbols(self, k, total):
        spec = self.subcarriers[k]
        if spec is None:
            return np.zeros((total, 4), dtype=np.int64)
        random = np.random.default_rng(spec.seed)
        signs = random.choice(np.array([-1, 1]), size=(total, 4))
        symbols = signs * spec.amplitude
        index = np.arange(total)
        position = (index - spec.phase) % FRAME_SYMBOLS
        frame = (index - spec.phase) // FRAME_SYMBOLS
        training = np.array(TRAIN_SIGNS[spec.id]) * spec.amplitude
        in_training = position < TRAIN_SYMBOLS
        for blank in spec.blank_frames:
            in_training &= frame != blank
        symbols[in_training] = training[position[in_training]]
        if spec.noise:
            symbols = symbols + np.rint(random.normal(0.0, spec.noise, size=symbols.shape)).astype(np.int64)
        return np.clip(symbols, -128, 127)

    def received_symbols(self, k, total):
        symbols = self.transmitted_symbols(k, total)
        spec = self.subcarriers[k]
        if spec is None:
            return symbols
        swap = np.full(total, spec.swap)
        for start, value in sorted(spec.swap_changes):
            swap[start:] = value
        exchanged = symbols[:, [2, 3, 0, 1]]
        return np.where(swap[:, None] == 1, exchanged, symbols)

    def transmitted(self, total=None):
        if total is None:
            total = self.sample_count() * 4
        return [self.transmitted_symbols(k, total) for k in range(SUBCARRIERS)]
