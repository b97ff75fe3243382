# Bit fields of the edge record, the CAD words and the result record

from collections import namedtuple

LANES = 4
BANK_ROWS = 512
BINS = 512
BIN_COLUMNS = 32
BIN_SIZE = 64
CLASSES = 256
MAX_CANDIDATES = 2048

LOAD_TAG = 0x5EDC
BIN_TAG = 0xB
TOLERANCE_WORDS = 64
REACH_MIN = 1
REACH_MAX = 32

Edge = namedtuple("Edge", "x16 y16 direction strength")
Segment = namedtuple("Segment", "start_x start_y unit_x unit_y length cls")
Result = namedtuple("Result", "x16 y16 deviation cls passed no_segment beyond direction")


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def put(value, bits, low, is_signed=False):
    if is_signed:
        assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), (value, bits)
        value &= (1 << bits) - 1
    else:
        assert 0 <= value < (1 << bits), (value, bits)
    return value << low


# Edge record

def pack_edge(x16, y16, direction, strength):
    return put(x16, 15, 0) | put(y16, 14, 15) | put(direction, 8, 29) | put(strength, 11, 37)


def unpack_edge(word):
    return Edge(field(word, 14, 0), field(word, 28, 15), field(word, 36, 29), field(word, 47, 37))


# Segment word

def pack_segment(start_x, start_y, unit_x, unit_y, length, cls):
    return (put(start_x, 11, 0, True) | put(start_y, 11, 11, True)
            | put(unit_x, 12, 22, True) | put(unit_y, 12, 34, True)
            | put(length, 10, 46) | put(cls, 8, 56))


def unpack_segment(word):
    return Segment(signed(field(word, 10, 0), 11), signed(field(word, 21, 11), 11),
                   signed(field(word, 33, 22), 12), signed(field(word, 45, 34), 12),
                   field(word, 55, 46), field(word, 63, 56))


# Tolerance word, one class

def pack_band(band_neg, band_pos):
    return put(band_neg, 8, 0) | put(band_pos, 8, 8)


def unpack_band(word):
    return field(word, 7, 0), field(word, 15, 8)


# Directory word

def pack_directory(start, count):
    return put(start, 9, 0) | put(count, 12, 9)


def unpack_directory(word):
    return field(word, 8, 0), field(word, 20, 9)


# CAD stream words

def load_header(reach):
    return put(LOAD_TAG, 16, 48) | put(reach, 6, 0)


def bin_header(bin_index, count):
    return put(BIN_TAG, 4, 60) | put(count, 12, 9) | put(bin_index, 9, 0)


def tolerance_word(bands, index):
    word = 0
    for j in range(4):
        word |= bands[4 * index + j] << (16 * j)
    return word


# Result record

def pack_result(x16, y16, deviation, cls, passed, no_segment, beyond, direction):
    return (put(x16, 15, 0) | put(y16, 14, 15) | put(deviation, 16, 29, True)
            | put(cls, 8, 45) | put(passed, 1, 53) | put(no_segment, 1, 54)
            | put(beyond, 1, 55) | put(direction, 8, 56))


def unpack_result(word):
    return Result(field(word, 14, 0), field(word, 28, 15), signed(field(word, 44, 29), 16),
                  field(word, 52, 45), field(word, 53, 53), field(word, 54, 54),
                  field(word, 55, 55), field(word, 63, 56))


# Bin of a point

def bin_of(x16, y16):
    column = (x16 >> 10) & 31
    row = (y16 >> 10) & 15
    return row * BIN_COLUMNS + column


def bin_centre(bin_index):
    column = bin_index % BIN_COLUMNS
    row = bin_index // BIN_COLUMNS
    return BIN_SIZE * column + BIN_SIZE // 2, BIN_SIZE * row + BIN_SIZE // 2
