# Top search sequencer

from collections import deque
from dataclasses import dataclass, field

from config_packet import ID_MASK, LANE_EN, MISS_LIMIT, RESET_VALUES, THRESH
from lane import SEARCH
from schedule import groups

OFF = "OFF"
SEARCHING = "SEARCH"
CONFIRM = "CONFIRM"
LOCKED = "LOCKED"
LANES = 4
IDS = 16


@dataclass
class Settings:
    edge: int
    active: int
    swap: int = 0
    phase: int = 0
    id: int = 0


@dataclass
class LaneState:
    state: str = OFF
    pointer: tuple = (0, 0)
    outstanding: deque = field(default_factory=deque)
    candidate: tuple = None
    lock: tuple = None
    misses: int = 0
    armed: tuple = None


class Sequencer:
    def __init__(self, lags, latency, log=None):
        self.lags = lags
        self.latency = latency
        self.registers = dict(RESET_VALUES)
        self.mode = 0
        self.warm = [[None] * LANES for _ in range(2)]
        self.lanes = [LaneState() for _ in range(LANES)]
        self.commands = []
        self.settings = [[] for _ in range(LANES)]
        self.locks = [[] for _ in range(LANES)]
        self.log = log if log is not None else []

    # apply configuration
    def mask(self):
        return self.registers[ID_MASK] or 0xFFFF

    def miss_limit(self):
        return max(self.registers[MISS_LIMIT], 1)

    def enabled(self, k):
        return self.registers[LANE_EN] >> k & 1

    def next_id(self, x, include):
        for step in range(0 if include else 1, IDS + 1):
            candidate = (x + step) % IDS
            if self.mask() >> candidate & 1:
                return candidate
        return x

    def start_search(self, k):
        warm = self.warm[self.mode][k]
        lane = self.lanes[k]
        lane.state = SEARCHING
        lane.pointer = (self.next_id(warm if warm is not None else 0, True), 0)
        lane.candidate = None
        lane.lock = None
        lane.misses = 0

    def restart(self, edge):
        """State after a reset or at the end of a flush: every enabled lane searches."""
        for k in range(LANES):
            self.lanes[k] = LaneState()
            if self.enabled(k):
                self.start_search(k)

    def commit(self, edge, writes):
        before = self.registers[LANE_EN]
        self.registers.update(writes)
        self.log.append((edge, "commit", dict(writes)))
        for k in range(LANES):
            was = before >> k & 1
            now = self.enabled(k)
            if was and not now:
                self.drop(edge, k)
                self.lanes[k].state = OFF
            elif now and not was:
                self.start_search(k)

    # send lane commands and deframer settings
    def arm(self, edge, k, x, phase):
        self.lanes[k].armed = (x, phase)
        self.commands.append((edge + self.latency.seq_check, "check", k, (x, phase, 1)))

    def disarm(self, edge, k):
        if self.lanes[k].armed is not None:
            self.lanes[k].armed = None
            self.commands.append((edge + self.latency.seq_check, "check", k, (0, 0, 0)))

    def set_deframer(self, edge, k, active, swap=0, phase=0, x=0):
        self.settings[k].append(Settings(edge + self.latency.seq_lock, active, swap, phase, x))

    def drop(self, edge, k):
        lane = self.lanes[k]
        if lane.state == LOCKED:
            self.set_deframer(edge, k, 0)
            self.locks[k].append((edge, 0, lane.lock[0]))
        self.disarm(edge, k)
        lane.candidate = None
        lane.lock = None

    def next_command(self, k):
        lane = self.lanes[k]
        x, group = lane.pointer
        if not self.mask() >> x & 1:
            x, group = self.next_id(x, False), 0
        lane.outstanding.append((x, group))
        if group + 1 == groups(self.lags):
            lane.pointer = (self.next_id(x, False), 0)
        else:
            lane.pointer = (x, group + 1)
        return x, group

    def wants_command(self, k):
        return self.enabled(k) and self.lanes[k].state in (SEARCHING, CONFIRM)

    # take reports
    def owner(self, x, exclude):
        for k, lane in enumerate(self.lanes):
            if k == exclude:
                continue
            if lane.state == LOCKED and lane.lock[0] == x:
                return k, LOCKED
            if lane.state == CONFIRM and lane.candidate[0] == x:
                return k, CONFIRM
        return None, None

    def report(self, edge, k, report):
        lane = self.lanes[k]
        if report.kind == SEARCH:
            self.search_report(edge, k, lane, report)
        else:
            self.check_report(edge, k, lane, report)

    def search_report(self, edge, k, lane, report):
        if not lane.outstanding or lane.outstanding[0] != (report.id, report.group):
            self.log.append((edge, "drop", k, "search report matches no command"))
            return
        lane.outstanding.popleft()
        if lane.state != SEARCHING or not self.mask() >> report.id & 1:
            return
        if report.metric < self.registers[THRESH]:
            return
        other, kind = self.owner(report.id, k)
        if kind == LOCKED:
            self.log.append((edge, "skip", k, f"id {report.id} locked in lane {other}"))
            return
        if kind == CONFIRM:
            held = self.lanes[other].candidate[3]
            if report.metric < held or (report.metric == held and k > other):
                return
            self.log.append((edge, "displace", other, f"id {report.id} taken by lane {k}"))
            self.disarm(edge, other)
            self.lanes[other].candidate = None
            self.lanes[other].state = SEARCHING
        lane.state = CONFIRM
        lane.candidate = (report.id, report.phase, report.swap, report.metric)
        self.log.append((edge, "candidate", k, lane.candidate))
        self.arm(edge, k, report.id, report.phase)

    def check_report(self, edge, k, lane, report):
        if lane.armed != (report.id, report.phase):
            self.log.append((edge, "drop", k, "check report matches no arming"))
            return
        hit = report.metric >= self.registers[THRESH]
        if lane.state == CONFIRM:
            if hit:
                lane.state = LOCKED
                lane.lock = (report.id, report.phase, report.swap)
                lane.candidate = None
                lane.misses = 0
                self.warm[self.mode][k] = report.id
                self.set_deframer(edge, k, 1, report.swap, report.phase, report.id)
                self.locks[k].append((edge, 1, report.id))
                self.log.append((edge, "lock", k, lane.lock))
            else:
                self.log.append((edge, "false candidate", k, lane.candidate))
                self.disarm(edge, k)
                lane.candidate = None
                lane.state = SEARCHING
        elif lane.state == LOCKED:
            if hit:
                lane.misses = 0
                if report.swap != lane.lock[2]:
                    lane.lock = (lane.lock[0], lane.lock[1], report.swap)
                    self.set_deframer(edge, k, 1, report.swap, lane.lock[1], lane.lock[0])
                    self.log.append((edge, "swap", k, report.swap))
            else:
                lane.misses += 1
                self.log.append((edge, "miss", k, lane.misses))
                if lane.misses >= self.miss_limit():
                    x = lane.lock[0]
                    self.drop(edge, k)
                    self.log.append((edge, "loss", k, x))
                    self.start_search(k)
