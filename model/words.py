# Bus word packing

SUBCARRIERS = 4
SYMBOLS_PER_WORD = 4
FIELD_BITS = 8


def to_byte(value):
    return value & 0xFF


def from_byte(byte):
    return byte - 256 if byte & 0x80 else byte


def pack_symbol(x_i, x_q, y_i, y_q):
    return to_byte(x_i) | to_byte(x_q) << 8 | to_byte(y_i) << 16 | to_byte(y_q) << 24


def unpack_symbol(field):
    return tuple(from_byte(field >> (8 * position) & 0xFF) for position in range(4))


def pack_fe_word(symbols):
    # symbols[k][s] is (x_i, x_q, y_i, y_q) of symbol s of subcarrier k
    word = 0
    for k in range(SUBCARRIERS):
        for s in range(SYMBOLS_PER_WORD):
            word |= pack_symbol(*symbols[k][s]) << (128 * s + 32 * k)
    return word


def lane_slice(fe_word, k):
    value = 0
    for s in range(SYMBOLS_PER_WORD):
        value |= (fe_word >> (128 * s + 32 * k) & 0xFFFFFFFF) << (32 * s)
    return value


def pack_lane_word(symbols):
    # symbols[s] is (x_i, x_q, y_i, y_q), s = 0 earliest
    value = 0
    for s, symbol in enumerate(symbols):
        value |= pack_symbol(*symbol) << (32 * s)
    return value


def config_bits(fe_word):
    # reassemble bits [127:0] from each lane's symbol-0 field
    value = 0
    for k in range(SUBCARRIERS):
        value |= (lane_slice(fe_word, k) & 0xFFFFFFFF) << (32 * k)
    return value
