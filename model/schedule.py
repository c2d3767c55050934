# Lane search schedule

import pathlib
import re
from dataclasses import dataclass

FRAME_SYMBOLS = 2048
WINDOW = 64
WINDOWS_PER_SLOT = FRAME_SYMBOLS // WINDOW
PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "visor_pkg.sv"


def package_lags(path=PACKAGE):
    # take LAGS from the RTL package, so that model and RTL never differ
    found = re.search(r"localparam\s+int\s+LAGS\s*=\s*(\d+)\s*;", path.read_text())
    if not found:
        raise RuntimeError(f"no LAGS parameter in {path}")
    return int(found.group(1))


def groups(lags):
    return -(-WINDOW // lags)


def base(lags, group):
    return (group * lags) % WINDOW


def active_slots(lags, group):
    return [s for s in range(lags) if group * lags + s < WINDOW]


def first_at_or_after(earliest, residue, modulus=WINDOW):
    return earliest + (residue - earliest) % modulus


def id_change_advance(lags):
    return FRAME_SYMBOLS + (-(groups(lags) - 1) * lags) % WINDOW


def full_search_symbols(lags, ids=16):
    return ids * groups(lags) * FRAME_SYMBOLS + ids * WINDOW


@dataclass
class Step:
    id: int
    group: int
    start: int
    lags: int

    def slots(self):
        return active_slots(self.lags, self.group)

    def window_starts(self, slot):
        return [self.start + slot + WINDOW * m for m in range(WINDOWS_PER_SLOT)]

    def last_symbol(self):
        return self.start + max(self.slots()) + FRAME_SYMBOLS - 1

    def first_symbol(self):
        return self.start + min(self.slots())


def start_step(lags, x, group, earliest):
    return Step(x, group, first_at_or_after(earliest, base(lags, group)), lags)


def handover_earliest(previous):
    # start after the previous step's last symbol, which may lie in the same word
    return previous.last_symbol() + 1


def best_of_step(step, lane_symbols):
    """Best window of a step: earliest window inside a slot, lowest slot between slots."""
    best = None
    for slot in step.slots():
        starts = step.window_starts(slot)
        metric, swap, _, _ = lane_symbols.windows(starts, step.id)
        m = int(metric.argmax())
        candidate = (int(metric[m]), starts[m] % FRAME_SYMBOLS, int(swap[m]), slot, m)
        if best is None or candidate[0] > best[0]:
            best = candidate
    return best
