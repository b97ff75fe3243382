# Host-side CAD builder: segments in frame pixels to the words of one load

import math
from collections import namedtuple

from formats import (BIN_COLUMNS, BIN_SIZE, BINS, CLASSES, LANES, TOLERANCE_WORDS, bin_centre,
                     bin_header, load_header, pack_band, pack_segment, tolerance_word)

Line = namedtuple("Line", "x0 y0 x1 y1 cls")

BIN_ROWS = BINS // BIN_COLUMNS

# The 11-bit start holds at most 1023/16 pixel from the bin centre, so with a
# reach of 32 the far side of the grown bin is pulled in by 1/16 pixel.
START_LIMIT = 1023 / 16


def round_half_up(value):
    return math.floor(value + 0.5)


def unit_component(value):
    """Nearest 1/2048 that the 12-bit field holds (+1.0 is stored as 2047/2048)."""
    return max(-2048, min(2047, round_half_up(2048 * value)))


def clip(line, left, top, right, bottom):
    """Parameter range (t0, t1) of the part of the line inside the box, or None."""
    dx, dy = line.x1 - line.x0, line.y1 - line.y0
    t0, t1 = 0.0, 1.0
    for p, q in ((-dx, line.x0 - left), (dx, right - line.x0),
                 (-dy, line.y0 - top), (dy, bottom - line.y0)):
        if p == 0:
            if q < 0:
                return None
        elif p < 0:
            t0 = max(t0, q / p)
        else:
            t1 = min(t1, q / p)
    if t0 >= t1:
        return None
    return t0, t1


def bin_copy(line, bin_index, reach):
    """Segment word of the line's copy in one bin, or None if it misses the grown bin."""
    centre_x, centre_y = bin_centre(bin_index)
    near = BIN_SIZE // 2 + reach
    far = min(near, START_LIMIT)
    span = clip(line, centre_x - near, centre_y - near, centre_x + far, centre_y + far)
    if span is None:
        return None

    t0, t1 = span
    dx, dy = line.x1 - line.x0, line.y1 - line.y0
    length = math.sqrt(dx * dx + dy * dy)
    start_x = line.x0 + t0 * dx - centre_x
    start_y = line.y0 + t0 * dy - centre_y
    return pack_segment(round_half_up(16 * start_x), round_half_up(16 * start_y),
                        unit_component(dx / length), unit_component(dy / length),
                        math.floor(4 * (t1 - t0) * length), line.cls)


def bin_coordinate(position):
    return math.floor(position / BIN_SIZE)


def bin_lists(lines, reach):
    """Candidate words of every bin that some line passes within the reach."""
    bins = {}
    for line in lines:
        low_column = max(0, bin_coordinate(min(line.x0, line.x1) - reach) - 1)
        high_column = min(BIN_COLUMNS - 1, bin_coordinate(max(line.x0, line.x1) + reach) + 1)
        low_row = max(0, bin_coordinate(min(line.y0, line.y1) - reach) - 1)
        high_row = min(BIN_ROWS - 1, bin_coordinate(max(line.y0, line.y1) + reach) + 1)
        for row in range(low_row, high_row + 1):
            for column in range(low_column, high_column + 1):
                bin_index = row * BIN_COLUMNS + column
                word = bin_copy(line, bin_index, reach)
                if word is not None:
                    bins.setdefault(bin_index, []).append(word)
    return bins


def tolerance_table(bands):
    """256 tolerance entries from {class: (band_neg, band_pos)} in 1/16 pixel."""
    table = [0] * CLASSES
    for cls, (band_neg, band_pos) in bands.items():
        table[cls] = pack_band(band_neg, band_pos)
    return table


def load_words(reach, table, bins, order=None):
    """(data, last) words of one load, bins in the given order (default ascending)."""
    words = [load_header(reach)]
    words += [tolerance_word(table, i) for i in range(TOLERANCE_WORDS)]
    for bin_index in (sorted(bins) if order is None else order):
        segments = bins[bin_index]
        words.append(bin_header(bin_index, len(segments)))
        words += segments
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def rows_needed(bins, lanes=LANES):
    return sum(-(-len(segments) // lanes) for segments in bins.values())
