# Lane search and check slots

from dataclasses import dataclass

import numpy as np

from schedule import FRAME_SYMBOLS, best_of_step, first_at_or_after, handover_earliest, start_step

SEARCH = 0
CHECK = 1


@dataclass
class Report:
    valid: int
    kind: int
    id: int
    group: int
    metric: int
    phase: int
    swap: int


class Lane:
    """One lane on a run of sample words between resets or flushes.

    Edge e is the rising edge at which stage 1 captures the word of pin cycle
    e - 1, so sample word n is captured at edge cycles[n] + 1.
    """

    def __init__(self, index, lags, symbols, cycles, latency):
        self.index = index
        self.lags = lags
        self.symbols = symbols
        self.cycles = cycles
        self.latency = latency
        self.current = None
        self.current_end = None
        self.pending = None
        self.retiring = []
        self.was_ready = True
        self.free_edge = None
        self.previous = None
        self.check = None
        self.check_close = None
        self.reports = []
        self.presented = None
        self.steps = []

    def first_word_after(self, edge):
        return int(np.searchsorted(self.cycles, edge, side="left"))

    def close_edge(self, symbol):
        word = symbol // 4
        if word >= len(self.cycles):
            return None
        return int(self.cycles[word]) + 1

    # take search commands
    def entries(self, edge):
        # A finished step keeps its command entry until its report leaves.
        running = (self.current is not None) + (self.pending is not None)
        return running + sum(1 for retire in self.retiring if retire > edge)

    def ready(self, edge):
        return self.entries(edge) < 2

    def poll(self, edge):
        now = self.ready(edge)
        if now and not self.was_ready:
            self.free_edge = edge
        self.was_ready = now

    def earliest(self, accept_edge):
        # start after the accepting edge and after the previous step's last symbol
        first = 4 * self.first_word_after(accept_edge)
        if self.previous is not None:
            first = max(first, handover_earliest(self.previous))
        return first

    def accept_search(self, edge, x, group):
        if self.current is None:
            self.begin(start_step(self.lags, x, group, self.earliest(edge)))
        else:
            self.pending = (x, group, edge)
        self.free_edge = edge

    def begin(self, step):
        self.current = step
        self.previous = step
        self.current_end = self.close_edge(step.last_symbol())
        self.steps.append(step)

    def finish_step(self, edge):
        step = self.current
        metric, phase, swap, _, _ = best_of_step(step, self.symbols)
        valid = edge - 1 + self.latency.lane_search
        self.reports.append(Report(valid, SEARCH, step.id, step.group, metric, phase, swap))
        self.retiring.append(valid)
        self.current = None
        self.current_end = None
        if self.pending is not None:
            x, group, accepted = self.pending
            self.pending = None
            self.begin(start_step(self.lags, x, group, self.earliest(accepted)))

    # take check commands
    def accept_check(self, edge, x, phase, enable):
        if not enable:
            self.check = None
            self.check_close = None
            return
        first = 4 * self.first_word_after(edge)
        self.check = (x, phase, first_at_or_after(first, phase, FRAME_SYMBOLS))
        self.check_close = self.close_edge(self.check[2] + 63)

    def finish_check(self, edge):
        x, phase, start = self.check
        metric, swap, _, _ = self.symbols.windows([start], x)
        valid = edge - 1 + self.latency.lane_check
        self.reports.append(Report(valid, CHECK, x, 0, int(metric[0]), phase, int(swap[0])))
        self.check = (x, phase, start + FRAME_SYMBOLS)
        self.check_close = self.close_edge(start + FRAME_SYMBOLS + 63)

    # advance one edge
    def clock(self, edge):
        if self.current is not None and self.current_end == edge:
            self.finish_step(edge)
        if self.check is not None and self.check_close == edge:
            self.finish_check(edge)

    def offer(self, edge):
        """Report the lane presents at this edge: a check report before a search report.

        A presented report stays on the link until it is taken, so a report
        that becomes ready later never replaces it.
        """
        if self.presented is None:
            ready = [r for r in self.reports if r.valid <= edge]
            if not ready:
                return None
            checks = [r for r in ready if r.kind == CHECK]
            self.presented = checks[0] if checks else ready[0]
        return self.presented

    def take(self, report):
        self.reports.remove(report)
        self.presented = None
