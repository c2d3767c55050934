# Lookahead reader and deframer

from dataclasses import dataclass

from words import pack_lane_word

READ_DISTANCE = 63
WRITE_LATENCY = 4
PAYLOAD_OFFSET = 64
PAYLOAD_SYMBOLS = 1984
OUTPUT_WORDS = 496
FRAME_SYMBOLS = 2048


@dataclass
class Frame:
    subcarrier: int
    start: int
    id: int
    swap: int
    words: list
    complete: bool
    first_read_edge: int


class Deframer:
    """Reader and deframer of one subcarrier over one run of sample words.

    The reader reads word r at the write edge of word
    r + READ_DISTANCE, which is cycles[r + READ_DISTANCE] + WRITE_LATENCY.
    """

    def __init__(self, subcarrier, cycles, symbols):
        self.subcarrier = subcarrier
        self.cycles = cycles
        self.symbols = symbols

    def read_edge(self, word):
        if word + READ_DISTANCE >= len(self.cycles):
            return None
        return int(self.cycles[word + READ_DISTANCE]) + WRITE_LATENCY

    def last_read_word(self):
        return len(self.cycles) - 1 - READ_DISTANCE

    def frames(self, settings):
        settings = sorted(settings, key=lambda s: s.edge)
        frames = []
        earliest = 0
        for index, setting in enumerate(settings):
            limit = settings[index + 1].edge if index + 1 < len(settings) else None
            if not setting.active:
                continue
            start = earliest + (setting.phase + PAYLOAD_OFFSET - earliest) % FRAME_SYMBOLS
            while True:
                edge = self.read_edge(start // 4)
                if edge is None:
                    break
                if edge <= setting.edge:
                    start += FRAME_SYMBOLS
                    continue
                if limit is not None and edge > limit:
                    break
                frames.append(self.frame(start, setting, edge))
                earliest = start + PAYLOAD_SYMBOLS
                start += FRAME_SYMBOLS
        return frames

    def frame(self, start, setting, edge):
        last_word = (start + PAYLOAD_SYMBOLS - 1) // 4
        available = self.last_read_word()
        words = []
        for j in range(OUTPUT_WORDS):
            first = start + 4 * j
            if (first + 3) // 4 > available:
                break
            block = self.symbols[first:first + 4]
            if setting.swap:
                block = block[:, [2, 3, 0, 1]]
            words.append(pack_lane_word([tuple(int(v) for v in row) for row in block]))
        return Frame(self.subcarrier, start - PAYLOAD_OFFSET, setting.id, setting.swap, words,
                     last_word <= available, edge)
