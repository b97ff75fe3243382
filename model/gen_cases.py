#!/usr/bin/env python3
# Writes the testbench's data for every test into tests/cases/NAME/

import argparse
import filecmp
import math
import os
import random
import shutil
import sys
import tempfile

import lanes
import scenes
from block import INSPECT
from builder import Line, bin_lists, load_words, rows_needed, tolerance_table, unit_component
from caserun import CaseRun
from edges import frame_points
from formats import (BIN_COLUMNS, CLASSES, TOLERANCE_WORDS, bin_of, load_header, pack_segment,
                     tolerance_word, unpack_edge)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def random_segment(rng, reach):
    """A segment word anywhere in the bin grown by the reach."""
    low = -16 * (32 + reach)
    high = min(-low, 1024) - 1
    while True:
        dx, dy = rng.randint(-1000, 1000), rng.randint(-1000, 1000)
        if dx or dy:
            break
    length = math.sqrt(dx * dx + dy * dy)
    return pack_segment(rng.randint(low, high), rng.randint(low, high),
                        unit_component(dx / length), unit_component(dy / length),
                        rng.randint(0, 724), rng.randrange(CLASSES))


def points_by_position(image, threshold):
    return [unpack_edge(record) for record in frame_points(image, threshold)]


def nearest_point(points, x, y):
    return min(points, key=lambda p: (p.x16 / 16 - x) ** 2 + (p.y16 / 16 - y) ** 2)


def result_at(phase, point):
    for result in phase.decoded():
        if (result.x16, result.y16) == (point.x16, point.y16):
            return result
    raise AssertionError(f"no result at {point}")


# Power virus: every fourth pixel an edge point, every point 16 candidates

# Every class has the widest band, so about nine points in ten pass. The power
# analysis counts less clock power for a held register whose value varies, and
# random bands put the tolerance check below the sustained workload.
VIRUS_BAND = (255, 255)


def virus():
    rng = random.Random(1001)
    run = CaseRun("virus", threshold=64)
    reach = 32

    bins_used = list(range(BIN_COLUMNS)) + rng.sample(range(BIN_COLUMNS, 512), 96)
    bins = {b: [random_segment(rng, reach) for _ in range(16)] for b in bins_used}
    order = bins_used[:]
    rng.shuffle(order)
    bands = {cls: VIRUS_BAND for cls in range(CLASSES)}
    run.load(load_words(reach, tolerance_table(bands), bins, order))
    assert run.info[5] == 512 and run.info[4] == 0

    # columns of 4 dark and 4 bright pixels: exactly one point at every step
    width, height = 2048, 24
    image = [[(40 if x % 8 < 4 else 200) + rng.randint(-3, 3) for x in range(width)]
             for y in range(height)]
    phase = run.phase([image])

    by_line = {}
    for result in phase.decoded():
        by_line.setdefault(result.y16 >> 4, []).append(result.x16 >> 4)
    assert sorted(by_line) == list(range(2, 22)), sorted(by_line)
    for columns in by_line.values():
        steps = list(range(4, width - 3, 4))
        assert len(columns) == len(steps)
        for column, step in zip(sorted(columns), steps):
            assert column in (step - 1, step), (column, step)
    assert all(count == 16 for count in phase.candidates)
    passed = sum(result.passed for result in phase.decoded())
    assert passed > 0.85 * len(phase.records), passed
    return run


# Sustained workload: a continuous substrate 1,024 pixels wide

def workload():
    rng = random.Random(1002)
    run = CaseRun("workload", threshold=80)
    reach = 1
    width, height = 1024, 56
    top, bottom = -12, height + 12
    board = scenes.Board(width, height)

    # bins 0 and 1: octagonal pads, a diagonal trace and a pad field
    scenes.octagon(board, 6, 6, 16, 5, shift=(0.25, 0.0))
    scenes.octagon(board, 6, 34, 16, 5)
    scenes.diagonal_trace(board, 28, 48, 22, 5)
    scenes.pad_array(board, rng, 70, 124, (6, 34), top, bottom, size=16, pitch=28, trace=0)

    # bins 2 to 7 and 12 to 15: buses of pitch 8 whose edges keep 2 pixels from
    # every bin boundary, so each bin lists exactly 16 edges with a reach of 1
    left_bus = scenes.vertical_bus(board, rng, 130, 512, top, bottom, width=4, pitch=8, broken=0)
    right_bus = scenes.vertical_bus(board, rng, 770, 1024, top, bottom, width=4, pitch=8, broken=0)

    # bins 8 to 11: long horizontal traces
    rows = scenes.horizontal_traces(board, rng, 516, 764, 2, 64, width=4, pitch=9, longest=1000)

    # printing errors beyond the band
    x0, y0, x1, y1 = left_bus[5]
    board.add(x1, 20, x1 + 2.5, 24)
    x0, y0, x1, y1 = left_bus[30]
    board.remove(x0, 30, x1, 33)
    x0, y0, x1, y1 = rows[3]
    board.remove(x0 + 60, y0, x0 + 66, y0 + 2)
    x0, y0, x1, y1 = right_bus[12]
    board.add(x1, 40, x1 + 4, 43)
    board.add(96, 26, 99, 29)

    bands = {scenes.TRACE: (16, 16), scenes.PAD: (12, 16), scenes.OCTAGON: (16, 16),
             scenes.DIAGONAL: (14, 16)}
    run.load(load_words(reach, tolerance_table(bands), bin_lists(board.lines(), reach)))
    image = board.render(width, height, seed=2002, shift=(1, -1))
    phase = run.phase([image])

    assert all(run.bins[b] == 16 for b in list(range(2, 8)) + list(range(12, 16)))
    density = len(phase.records) / (width * height)
    assert 0.19 <= density <= 0.3, density
    assert longest_run(phase) <= 300, longest_run(phase)
    assert phase.queue_peak() < 400, phase.queue_peak()
    return run


def longest_run(phase):
    best = length = 0
    previous = None
    for index, _ in phase.records:
        length = length + 1 if previous == index - 1 else 1
        best = max(best, length)
        previous = index
    return best


# Register and BIST tests carry no data

def regs():
    return CaseRun("regs", threshold=0)


def bist():
    return CaseRun("bist", threshold=0)


# Capacity: a bin that ends at row 511, a refused bin, an empty bin and a missing one

def capacity():
    rng = random.Random(1003)
    run = CaseRun("capacity", threshold=64)
    reach = 4
    width, height = 256, 96
    board = scenes.Board(width, height)

    for x, y in ((10, 10), (34, 10), (10, 34), (34, 34)):
        board.rect(x, y, x + 10, y + 10, scenes.PAD)
    for x, y in ((74, 10), (98, 10), (74, 34)):
        board.rect(x, y, x + 10, y + 10, scenes.PAD)
    for x, y in ((138, 10), (162, 34)):
        board.rect(x, y, x + 10, y + 10, scenes.PAD)
    board.rect(202, 10, 212, 20, scenes.PAD)
    board.rect(200, 40, 250, 45, scenes.TRACE)
    scenes.vertical_bus(board, rng, 8, 120, 70, 108)
    scenes.pad_array(board, rng, 136, 250, (72, 90), 70, 108)

    listed = bin_lists(board.lines(), reach)
    full, refused, empty, missing = 0, 1, 2, 3
    assert len(listed[full]) == 16 and len(listed[refused]) == 12

    # filler bins take the rows up to 507
    bins = {b: listed[b] for b in listed if b >= BIN_COLUMNS}
    free = 508 - rows_needed(bins)
    spare = list(range(2 * BIN_COLUMNS, 512))
    rng.shuffle(spare)
    while free > 0:
        rows = min(free, rng.randint(1, 10))
        count = 4 * rows - rng.randint(0, 3)
        bins[spare.pop()] = [random_segment(rng, reach) for _ in range(count)]
        free -= rows
    order = list(bins)
    rng.shuffle(order)
    bins[full] = listed[full]
    bins[refused] = listed[refused]
    bins[empty] = []
    table = tolerance_table(scenes.BOARD_BANDS)

    image = board.render(width, height, seed=2003)
    run.load(load_words(reach, table, bins, order + [full, refused, empty]))
    first = run.phase([image])
    del bins[full]
    run.load(load_words(reach, table, bins, order + [refused, empty]))
    second = run.phase([image])

    assert run.info[4:9:] == [1, 512, 0, 511, 1], run.info[4:9]
    assert run.bins[full] == 16 and run.bins[refused] == 0
    for phase, present in ((first, {full}), (second, {refused})):
        seen = {}
        for result in phase.decoded():
            seen.setdefault(bin_of(result.x16, result.y16), set()).add(result.no_segment)
        for b in (full, refused, empty, missing):
            assert seen[b] == ({0} if b in present else {1}), (b, seen[b])
    return run


# Geometry: one bin for every case of the distance rules

LONG, LOWER, CORNER_TOP, CORNER_LEFT, CORNER_SIDE, CORNER_BOTTOM, CORNER_RIGHT = range(1, 8)
PARALLEL = 8
TIE_A, TIE_B, TIE_REST = 9, 10, 11
END_A, END_B, END_REST = 12, 13, 14
BEYOND_END, SQUARE = 15, 16
NARROW, WIDE = 17, 18
ROUNDING = 19

GEOMETRY_BANDS = {LONG: (16, 16), LOWER: (16, 16), CORNER_TOP: (24, 24), CORNER_LEFT: (24, 24),
                  CORNER_SIDE: (24, 24), CORNER_BOTTOM: (24, 24), CORNER_RIGHT: (24, 24),
                  PARALLEL: (24, 24), TIE_A: (24, 24), TIE_B: (24, 24), TIE_REST: (24, 24),
                  END_A: (24, 24), END_B: (24, 24), END_REST: (24, 24),
                  BEYOND_END: (32, 32), SQUARE: (32, 32), NARROW: (32, 32), WIDE: (192, 192),
                  ROUNDING: (38, 38)}


def square_end(lines, corner, a_length, a_cls, b_cls, rest_cls):
    """Metal square right of and above the corner: edge A along the bottom, B up the left side."""
    ox, oy = corner
    lines += [Line(ox + a_length, oy, ox, oy, a_cls), Line(ox, oy, ox, oy - 20, b_cls),
              Line(ox, oy - 20, ox + a_length, oy - 20, rest_cls),
              Line(ox + a_length, oy - 20, ox + a_length, oy, rest_cls)]


def geometry():
    run = CaseRun("geometry", threshold=64)
    width, height = 256, 192
    board = scenes.Board(width, height)

    # bins 0 to 3: band under a long, nearly horizontal edge
    def long_edge(x):
        return 20 + 7 * x / 1000
    board.paint([(-16, long_edge(-16)), (272, long_edge(272)), (272, 44), (-16, 44)])

    # bin 32: pad corner and a particle outside it
    board.rect(10, 70, 36, 96, scenes.PAD)
    board.add(39, 99, 43, 103)
    # bins 33 and 34: traces whose left edge lies 3 pixels out
    board.rect(80, 70, 92, 100, scenes.TRACE)
    board.rect(144, 70, 156, 100, scenes.TRACE)
    # bin 35: a pad whose top edge gives the point beyond an end
    board.rect(200, 96, 240, 110, scenes.PAD)
    # bins 65 and 66: a step exactly half a pixel into bin 66
    board.rect(128.5, 140, 160, 180, scenes.PAD)
    # bin 64: a pad whose left edge gives a point near 45 degrees beyond an end
    board.rect(20, 150, 40, 170, scenes.PAD)

    image = board.render(width, height, seed=0, shade=0, noise=0)
    points = points_by_position(image, run.info[3])

    corner_point = nearest_point(points, 39, 99)
    tie_point = nearest_point(points, 79.5, 90)
    end_point = nearest_point(points, 143.5, 90)
    beyond_point = nearest_point(points, 220, 95.5)
    narrow_point = nearest_point(points, 128.5, 160)
    rounding_point = nearest_point(points, 19.5, 160)
    assert tie_point.y16 % 16 == 0 and end_point.y16 % 16 == 0
    assert narrow_point.x16 == 16 * 128 + 8

    def at(point, dx=0.0, dy=0.0):
        return point.x16 / 16 + dx, point.y16 / 16 + dy

    lines = []
    cx, cy = at(corner_point, -3, -3)
    px, py = at(corner_point)
    # CORNER_RIGHT lands in lane 3 and CORNER_BOTTOM in lane 0 of the next row. Their
    # keys are equal, so the lower lane wins although it holds the later candidate.
    lines += [Line(cx - 26, cy - 26, cx, cy - 26, CORNER_TOP),
              Line(cx - 26, cy, cx - 26, cy - 26, CORNER_SIDE),
              Line(px + 5, py - 12, px + 5, py + 12, PARALLEL),
              Line(cx, cy - 26, cx, cy, CORNER_RIGHT),
              Line(cx, cy, cx - 26, cy, CORNER_BOTTOM)]
    square_end(lines, at(tie_point, 3, 1 / 16), 20.25, TIE_A, TIE_B, TIE_REST)
    square_end(lines, at(end_point, 3, 1 / 16), 20.1875, END_A, END_B, END_REST)
    px, py = at(beyond_point)
    lines += [Line(px - 23, py + 8, px - 3, py + 8, BEYOND_END),
              Line(px + 9, py - 10, px + 9, py + 10, SQUARE)]
    lines += [Line(125, 130, 125, 190, NARROW), Line(138, 130, 138, 190, WIDE)]
    # |n| = 26 and o = 27 sixteenths: the vectoring's rounding gives 38, and
    # swapping the larger and smaller leg gives 37. One copy for every lane.
    px, py = at(rounding_point)
    lines += [Line(px - 27 / 16 - 10, py - 26 / 16, px - 27 / 16, py - 26 / 16, ROUNDING)] * 4
    lines += [Line(0, 20, 1000, 27, LONG), Line(1000, 44, 0, 44, LOWER)]

    # load 0: the same table with a reach of 4 pixels, too small for the wide band
    table = tolerance_table(GEOMETRY_BANDS)
    words = [load_header(4)] + [tolerance_word(table, i) for i in range(TOLERANCE_WORDS)]
    run.load([(word, index == len(words) - 1) for index, word in enumerate(words)])
    reach = 16
    run.load(load_words(reach, table, bin_lists(lines, reach)))
    assert run.info[4:10] == [4, 0, 0, run.info[7], 0, 1], run.info[4:10]
    phase = run.phase([image])

    corner = result_at(phase, corner_point)
    assert corner.cls == CORNER_BOTTOM and corner.beyond and corner.deviation == 68
    tie = result_at(phase, tie_point)
    assert tie.cls == TIE_B and tie.deviation == 48 and not tie.beyond
    end = result_at(phase, end_point)
    assert end.cls == END_B and end.deviation == 48 and not end.beyond
    beyond = result_at(phase, beyond_point)
    assert beyond.cls == BEYOND_END and beyond.beyond and beyond.deviation == 137
    narrow = result_at(phase, narrow_point)
    assert narrow.cls == NARROW and narrow.deviation == 56 and not narrow.passed
    rounding = result_at(phase, rounding_point)
    assert rounding.cls == ROUNDING and rounding.beyond and abs(rounding.deviation) == 38, rounding
    assert lanes.vector_length(26, 27) == 38 and lanes.vector_length(27, 26) == 38

    # points on the long edge against the exact line
    norm = math.hypot(1000, 7)
    on_long = [r for r in phase.decoded() if r.cls == LONG]
    error = max(abs(r.deviation / 16 - (7 * r.x16 / 16 - 1000 * (r.y16 / 16 - 20)) / norm)
                for r in on_long)
    assert len(on_long) > 200 and error <= 1 / 32 + 1 / 32 + 0.06, (len(on_long), error)
    return run


# Burst: a full-width horizontal edge

def burst():
    rng = random.Random(1007)
    run = CaseRun("burst", threshold=64)
    reach = 4
    width, height = 2048, 16

    lines = [Line(-8, 7.5, width + 8, 7.5, scenes.TRACE)]
    for column in range(BIN_COLUMNS):
        left = 64 * column + 6
        for _ in range(15):
            x, y = left + rng.randint(0, 40), rng.randint(16, 40)
            if rng.random() < 0.5:
                lines.append(Line(x, y, x + rng.randint(2, 12), y, scenes.PAD))
            else:
                lines.append(Line(x, y, x, y + rng.randint(2, 16), scenes.PAD))
    bins = bin_lists(lines, reach)
    assert sorted(bins) == list(range(BIN_COLUMNS)) and all(len(s) == 16 for s in bins.values())
    run.load(load_words(reach, tolerance_table(scenes.BOARD_BANDS), bins))

    image = [[48 if y < 8 else 200 for x in range(width)] for y in range(height)]
    phase = run.phase([image])
    assert len(phase.records) == width - 4
    return run


# Smaller boards for the protocol tests

def mixed_board(rng, width, height, zones):
    board = scenes.Board(width, height)
    top, bottom = -12, height + 12
    x = 4
    pieces = []
    for kind, size in zones:
        end = min(width - 4, x + size)
        if kind == "pads":
            rows = [8 + 28 * k for k in range(max(1, (height - 16) // 28 + 1))]
            pieces += scenes.pad_array(board, rng, x, end, rows, top, bottom)
        elif kind == "bus":
            pieces += scenes.vertical_bus(board, rng, x, end, top, bottom)
        elif kind == "rows":
            pieces += scenes.horizontal_traces(board, rng, x, end, 3, height - 3, longest=100)
        elif kind == "diagonal":
            scenes.octagon(board, x + 2, 6, 14, 4, shift=(0.125, 0.25))
            scenes.diagonal_trace(board, x + 2, min(height - 4, 44), 20, 5)
        x = end + 8

    # one protrusion beyond the band
    x0, y0, x1, y1 = pieces[len(pieces) // 2]
    board.add(x1, (y0 + y1) / 2 - 2, x1 + 2.5, (y0 + y1) / 2 + 2)
    return board


def board_case(name, seed, width, height, zones, threshold, reach=6):
    rng = random.Random(seed)
    run = CaseRun(name, threshold=threshold)
    board = mixed_board(rng, width, height, zones)
    table = tolerance_table(scenes.BOARD_BANDS)
    run.load(load_words(reach, table, bin_lists(board.lines(), reach)))
    return run, board


def backpressure():
    run, board = board_case("backpressure", 1008, 256, 64,
                            [("pads", 60), ("bus", 70), ("diagonal", 30), ("rows", 60)], 72)
    run.phase([board.render(256, 64, seed=2008)])
    return run


def core_reset():
    run, board = board_case("core_reset", 1009, 192, 64,
                            [("bus", 60), ("rows", 70), ("pads", 40)], 64)
    image = board.render(192, 64, seed=2009)
    run.phase([image])

    # the reset clears LOADED, so load 0 is sent again from the same data
    load = list(run.cad)
    run.block.core_reset()
    assert not run.block.request_mode(INSPECT)
    run.block.clear_error(0xF)
    run.load(load, send=False)
    run.phase([image])
    return run


def reg_reset():
    run, board = board_case("reg_reset", 1010, 256, 48,
                            [("rows", 80), ("diagonal", 30), ("bus", 60), ("pads", 50)], 88)
    run.phase([board.render(256, 48, seed=2010)])
    return run


def modes():
    run, board = board_case("modes", 1011, 160, 64,
                            [("pads", 50), ("bus", 50), ("rows", 40)], 64)
    board.residue(30, 26, 90, 34)
    board.residue(100, 4, 140, 12)
    run.phase([board.render(160, 64, seed=2011)])

    # THRESHOLD rises during the first frame and holds back the residue's weak edges
    raised = 300
    run.info[10] = raised
    frame = board.render(160, 48, seed=2012)
    phase = run.phase([frame, frame], writes={0: raised})
    first = sum(1 for index, _ in phase.records if index < 160 * 48)
    second = len(phase.records) - first
    assert second < first - 50, (first, second)
    return run


def frames():
    run, board = board_case("frames", 1012, 128, 40,
                            [("pads", 36), ("diagonal", 26), ("bus", 46)], 64)
    shapes = ((64, 24), (37, 40), (128, 12))
    images = [board.render(w, h, seed=2013 + k) for k, (w, h) in enumerate(shapes)]
    phase = run.phase(images, lead=5, seed=2020)
    starts, total = [], 5
    for w, h in shapes:
        starts.append(total)
        total += w * h
    for start, end in zip(starts, starts[1:] + [total]):
        assert any(start <= index < end for index, _ in phase.records)
    return run


TESTS = [virus, workload, regs, bist, capacity, geometry, burst, backpressure, core_reset,
         reg_reset, modes, frames]


def generate(folder, quiet=False):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    lines = []
    for test in TESTS:
        run = test()
        run.write(os.path.join(folder, run.name))
        lines.append(run.summary())
        if not quiet:
            print(run.summary(), flush=True)
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write("Generated test data\n===================\n\n"
                     "Every file below this folder is generated by ``model/gen_cases.py``\n"
                     "from the reference model. Edit the generator, not the data.\n\n"
                     "Each line gives the edge points of phase 0, the result records of all\n"
                     "phases, the candidates searched, the bank rows taken by each load and\n"
                     "the largest edge queue occupancy at one pixel a cycle without stalls.\n"
                     "\n::\n\n")
        for line in lines:
            handle.write(f"    {line}\n")


def differences(expected, actual):
    found = []
    comparison = filecmp.dircmp(expected, actual)
    found += [os.path.join(expected, name) for name in comparison.left_only]
    found += [os.path.join(actual, name) for name in comparison.right_only]
    found += [os.path.join(expected, name) for name in comparison.diff_files]
    _, mismatch, errors = filecmp.cmpfiles(expected, actual, comparison.common_files, shallow=False)
    found += [os.path.join(expected, name) for name in mismatch + errors]
    for name in comparison.common_dirs:
        found += differences(os.path.join(expected, name), os.path.join(actual, name))
    return sorted(set(found))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    args = parser.parse_args()

    if not args.check:
        generate(CASES)
        return 0

    if not os.path.isdir(CASES):
        print(f"FAIL: {CASES} is missing")
        return 1
    with tempfile.TemporaryDirectory() as scratch:
        fresh = os.path.join(scratch, "cases")
        generate(fresh, quiet=True)
        found = differences(CASES, fresh)
    for name in found:
        print(f"FAIL: differs from the generator: {os.path.relpath(name, ROOT)}")
    print("PASS: tests/cases matches the generator" if not found else
          f"FAIL: {len(found)} files differ")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
