# Search of one edge point: bin lookup, lanes, merge and tolerance check

from formats import (BANK_ROWS, bin_of, pack_result, unpack_band, unpack_directory,
                     unpack_edge)
from lanes import measure


def relative_point(x16, y16):
    column = (x16 >> 10) & 31
    row = (y16 >> 10) & 15
    return x16 - (1024 * column + 512), y16 - (1024 * row + 512)


def nearest(record, directory, banks):
    """Winning Measure of the point's bin and the bin's count (None when empty)."""
    edge = unpack_edge(record)
    start, count = unpack_directory(directory[bin_of(edge.x16, edge.y16)])
    if count == 0:
        return None, 0

    px, py = relative_point(edge.x16, edge.y16)
    lanes = len(banks)
    rows = -(-count // lanes)

    # running minimum per lane, earlier row kept on equal keys
    lane_best = [None] * lanes
    for row in range(rows):
        address = (start + row) % BANK_ROWS
        for lane in range(lanes):
            if row * lanes + lane >= count:
                continue
            candidate = measure(px, py, banks[lane][address])
            if lane_best[lane] is None or candidate.key < lane_best[lane].key:
                lane_best[lane] = candidate

    # merge, lower lane kept on equal keys
    best = None
    for candidate in lane_best:
        if candidate is not None and (best is None or candidate.key < best.key):
            best = candidate
    return best, count


def result_record(record, best, tolerance):
    edge = unpack_edge(record)
    if best is None:
        return pack_result(edge.x16, edge.y16, 0, 0, 0, 1, 0, edge.direction)

    band_neg, band_pos = unpack_band(tolerance[best.cls])
    passed = 1 if -band_neg <= best.deviation <= band_pos else 0
    return pack_result(edge.x16, edge.y16, best.deviation, best.cls, passed, 0,
                       best.beyond, edge.direction)
