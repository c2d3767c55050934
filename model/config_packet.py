# Configuration packets

from dataclasses import dataclass, field

SYNC = 0x5A3C
MAX_WRITES = 4

THRESH = 0x01
MISS_LIMIT = 0x02
LANE_EN = 0x03
ID_MASK = 0x04

REGISTER_BITS = {THRESH: 16, MISS_LIMIT: 4, LANE_EN: 4, ID_MASK: 16}
RESET_VALUES = {THRESH: 10368, MISS_LIMIT: 3, LANE_EN: 0xF, ID_MASK: 0xFFFF}
REGISTER_NAMES = {THRESH: "THRESH", MISS_LIMIT: "MISS_LIMIT", LANE_EN: "LANE_EN", ID_MASK: "ID_MASK"}

LOW64 = (1 << 64) - 1


def body_word(address, data, reserved=0):
    return (address & 0xFF) | (reserved & 0xFF) << 8 | (data & 0xFFFFFFFF) << 16


def checksum(bodies):
    value = 0
    for body in bodies:
        value ^= body & LOW64
    return value


def header_word(bodies, sync=SYNC, length=None, reserved=0, check=None):
    if length is None:
        length = len(bodies)
    if check is None:
        check = checksum(bodies)
    return (sync & 0xFFFF) | (length & 0x7) << 16 | (reserved & ((1 << 45) - 1)) << 19 | (check & LOW64) << 64


def good_packet(writes):
    if not 1 <= len(writes) <= MAX_WRITES:
        raise ValueError("a packet carries 1 to 4 writes")
    bodies = [body_word(address, data) for address, data in writes]
    return [header_word(bodies)] + bodies


MALFORMED_KINDS = ("bad_sync", "zero_length", "long_length", "header_reserved", "body_reserved",
                   "body_high_reserved", "unknown_address", "bad_checksum")


def malformed_packet(kind, writes):
    bodies = [body_word(address, data) for address, data in writes]
    if kind == "bad_sync":
        return [header_word(bodies, sync=SYNC ^ 0x0100)] + bodies
    if kind == "zero_length":
        return [header_word(bodies, length=0)] + bodies
    if kind == "long_length":
        return [header_word(bodies, length=5)] + bodies
    if kind == "header_reserved":
        return [header_word(bodies, reserved=1 << 7)] + bodies
    if kind == "body_reserved":
        bodies[-1] |= 1 << 9
        return [header_word(bodies)] + bodies
    if kind == "body_high_reserved":
        bodies[0] |= 1 << 50
        return [header_word(bodies)] + bodies
    if kind == "unknown_address":
        bodies[0] = body_word(0x05, 1)
        return [header_word(bodies)] + bodies
    if kind == "bad_checksum":
        return [header_word(bodies, check=checksum(bodies) ^ 1)] + bodies
    raise ValueError(f"unknown malformed kind {kind}")


def truncated_packet(writes, keep):
    # follow with a sample word, which ends the packet
    packet = good_packet(writes)
    return packet[:1 + keep]


@dataclass
class Commit:
    cycle: int
    writes: dict = field(default_factory=dict)


class ConfigParser:
    """Packet checker fed with the pin-cycle stream in order."""

    def __init__(self):
        self.state = "header"
        self.length = 0
        self.check = 0
        self.bodies = []
        self.commits = []
        self.rejects = []

    def reject(self, cycle, reason):
        self.rejects.append((cycle, reason))
        self.state = "drop"

    def sample(self, cycle):
        if self.state == "body":
            self.rejects.append((cycle, "truncated"))
        self.state = "header"
        self.bodies = []

    def config(self, cycle, word):
        if self.state == "drop":
            return
        if self.state == "header":
            self.header(cycle, word)
        else:
            self.body(cycle, word)

    def header(self, cycle, word):
        length = word >> 16 & 0x7
        if word & 0xFFFF != SYNC:
            self.reject(cycle, "bad sync")
        elif not 1 <= length <= MAX_WRITES:
            self.reject(cycle, "bad length")
        elif word >> 19 & ((1 << 45) - 1):
            self.reject(cycle, "header reserved bits")
        else:
            self.state = "body"
            self.length = length
            self.check = word >> 64 & LOW64
            self.bodies = []

    def body(self, cycle, word):
        address = word & 0xFF
        if word >> 8 & 0xFF or word >> 48 & 0xFFFF:
            self.reject(cycle, "body reserved bits")
            return
        if address not in REGISTER_BITS:
            self.reject(cycle, "unknown address")
            return
        self.bodies.append(word)
        if len(self.bodies) < self.length:
            return
        if checksum(self.bodies) != self.check:
            self.reject(cycle, "checksum")
            return
        writes = {}
        for body in self.bodies:
            address = body & 0xFF
            writes[address] = body >> 16 & ((1 << REGISTER_BITS[address]) - 1)
        self.commits.append(Commit(cycle, writes))
        self.state = "header"
        self.bodies = []
