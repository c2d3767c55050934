# Window correlation and metric

import numpy as np

from training import IDS, TRAIN_SIGNS, TRAIN_SYMBOLS

HALF_LIMIT = 1 << 14
OFFSETS = np.arange(TRAIN_SYMBOLS)


def coefficients():
    # build the (i, q) weights of P = (re + im) / 2 and M = (re - im) / 2 per ID and training polarization
    table = []
    for x in range(IDS):
        signs = np.array(TRAIN_SIGNS[x])
        per_pol = []
        for t in range(2):
            sign_i = signs[:, 2 * t]
            sign_q = signs[:, 2 * t + 1]
            same = sign_i == sign_q
            half_sum = (np.where(same, 0, sign_i), np.where(same, sign_i, 0))
            half_difference = (np.where(same, sign_i, 0), np.where(same, 0, sign_q))
            per_pol.append((half_sum, half_difference))
        table.append(per_pol)
    return table


COEFFICIENTS = coefficients()


class LaneSymbols:
    """I and Q of both polarizations over the lane symbol index."""

    def __init__(self, symbols):
        symbols = np.asarray(symbols, dtype=np.int64)
        self.length = len(symbols)
        self.i = [symbols[:, 0], symbols[:, 2]]
        self.q = [symbols[:, 1], symbols[:, 3]]

    def windows(self, starts, x):
        """Metric and swap of 64-symbol windows starting at the given indices.

        Each correlator sums P and M, and |re| + |im| = 2 max(|P|, |M|).
        """
        starts = np.asarray(starts, dtype=np.int64)
        index = starts[:, None] + OFFSETS
        magnitude = {}
        for u in range(2):
            i = self.i[u][index]
            q = self.q[u][index]
            for t in range(2):
                (sum_i, sum_q), (difference_i, difference_q) = COEFFICIENTS[x][t]
                half_sum = i @ sum_i + q @ sum_q
                half_difference = i @ difference_i + q @ difference_q
                assert np.all(np.abs(half_sum) < HALF_LIMIT) and np.all(np.abs(half_difference) < HALF_LIMIT)
                magnitude[u, t] = 2 * np.maximum(np.abs(half_sum), np.abs(half_difference))
        straight = magnitude[0, 0] + magnitude[1, 1]
        swapped = magnitude[0, 1] + magnitude[1, 0]
        metric = np.maximum(straight, swapped)
        swap = (swapped > straight).astype(np.int64)
        return metric, swap, straight, swapped
