# Training words of the sixteen IDs

IDS = 16
TRAIN_SYMBOLS = 64
TRAIN_BITS = 4 * TRAIN_SYMBOLS
ID_STRIDE = 2048


def prbs15(length):
    bits = [1] * 15
    while len(bits) < length:
        n = len(bits)
        bits.append(bits[n - 14] ^ bits[n - 15])
    return bits[:length]


def training_bits():
    stream = prbs15(ID_STRIDE * (IDS - 1) + TRAIN_BITS)
    return [stream[ID_STRIDE * x:ID_STRIDE * x + TRAIN_BITS] for x in range(IDS)]


def training_word(bits):
    value = 0
    for i, bit in enumerate(bits):
        value |= bit << i
    return value


def training_signs(bits):
    # list the signs of each symbol as X_I, X_Q, Y_I, Y_Q, bit 1 giving -1
    signs = []
    for j in range(TRAIN_SYMBOLS):
        signs.append(tuple(1 - 2 * bits[4 * j + k] for k in range(4)))
    return signs


TRAIN_BITS_TABLE = training_bits()
TRAIN_SIGNS = [training_signs(bits) for bits in TRAIN_BITS_TABLE]
