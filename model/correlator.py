# Window correlation and metric

import numpy as np

from training import IDS, TRAIN_SIGNS, TRAIN_SYMBOLS

ACC_LIMIT = 1 << 15
OFFSETS = np.arange(TRAIN_SYMBOLS)


def coefficients():
    # build (re_a, re_b, im_a, im_b) per ID and training polarization
    table = []
    for x in range(IDS):
        signs = np.array(TRAIN_SIGNS[x])
        per_pol = []
        for t in range(2):
            sign_i = signs[:, 2 * t]
            sign_q = signs[:, 2 * t + 1]
            same = sign_i == sign_q
            per_pol.append((np.where(same, sign_i, 0), np.where(same, 0, sign_i),
                            np.where(same, 0, sign_i), np.where(same, -sign_i, 0)))
        table.append(per_pol)
    return table


COEFFICIENTS = coefficients()


class LaneSymbols:
    """Sums a = i + q and b = i - q of both polarizations over the lane symbol index."""

    def __init__(self, symbols):
        symbols = np.asarray(symbols, dtype=np.int64)
        self.length = len(symbols)
        self.sum = [symbols[:, 0] + symbols[:, 1], symbols[:, 2] + symbols[:, 3]]
        self.difference = [symbols[:, 0] - symbols[:, 1], symbols[:, 2] - symbols[:, 3]]

    def windows(self, starts, x):
        """Metric and swap of 64-symbol windows starting at the given indices."""
        starts = np.asarray(starts, dtype=np.int64)
        index = starts[:, None] + OFFSETS
        magnitude = {}
        for u in range(2):
            a = self.sum[u][index]
            b = self.difference[u][index]
            for t in range(2):
                re_a, re_b, im_a, im_b = COEFFICIENTS[x][t]
                real = a @ re_a + b @ re_b
                imaginary = a @ im_a + b @ im_b
                assert np.all(np.abs(real) < ACC_LIMIT) and np.all(np.abs(imaginary) < ACC_LIMIT)
                magnitude[u, t] = np.abs(real) + np.abs(imaginary)
        straight = magnitude[0, 0] + magnitude[1, 1]
        swapped = magnitude[0, 1] + magnitude[1, 0]
        metric = np.maximum(straight, swapped)
        swap = (swapped > straight).astype(np.int64)
        return metric, swap, straight, swapped
