#!/usr/bin/env python3
# Checks of the reference model against the specification's own numbers

import argparse
import math
import random
import sys
import traceback

import lanes
from block import INSPECT, SavoryEdc
from builder import Line, bin_lists, load_words, tolerance_table, unit_component
from edges import frame_points
from formats import (bin_header, load_header, pack_edge, pack_segment, tolerance_word,
                     unpack_edge, unpack_result, unpack_segment)
from search import nearest, result_record


# Vectoring against floating point

def check_vectoring():
    """Random cases beyond an end, and a sweep of (a, o), within 1/16 pixel."""
    rng = random.Random(11)
    worst = 0.0
    cases = 0
    while cases < 100000:
        word = pack_segment(rng.randint(-1024, 1023), rng.randint(-1024, 1023),
                            rng.randint(-2048, 2047), rng.randint(-2048, 2047),
                            rng.randint(0, 1023), 0)
        segment = unpack_segment(word)
        px, py = rng.randint(-512, 511), rng.randint(-512, 511)
        _, n, overrun = lanes.project(px, py, segment)
        if overrun == 0:
            continue
        cases += 1
        distance = lanes.measure(px, py, word).key >> 1
        worst = max(worst, abs(distance - math.hypot(n, overrun)))

    for a in range(0, 2400, 7):
        for overrun in range(1, 2400, 5):
            worst = max(worst, abs(lanes.vector_length(a, overrun) - math.hypot(a, overrun)))
    return worst <= 1.0, f"worst error {worst / 16:.4f} pixel over {cases} cases and the sweep"


# Direction budget

def check_direction_budget():
    """Normal shift from rounding the direction, over the longest clipped copy, at most 1/16 pixel."""
    grown = 64 + 2 * 32
    worst = (0.0, 0.0, 0.0)

    # the worst direction of every rounding cell lies on one of its borders
    borders = []
    for k in range(-2048, 2048):
        value = (k + 0.5) / 2048
        borders += [math.acos(value), -math.acos(value)]
        borders += [math.asin(value), math.pi - math.asin(value)]
    for angle in borders:
        for side in (-1e-12, 1e-12):
            ux = unit_component(math.cos(angle + side))
            uy = unit_component(math.sin(angle + side))
            c, s = math.cos(angle), math.sin(angle)
            longest = grown / max(abs(c), abs(s))
            shift = longest * abs(c * uy - s * ux) / math.hypot(ux, uy)
            if shift > worst[0]:
                worst = (shift, longest, math.degrees(angle) % 360)
    shift, longest, degrees = worst
    bound = 181 * math.sqrt(2) / 4096
    return shift <= 1 / 16, (f"worst {shift:.4f} pixel over a {longest:.1f} pixel copy at "
                          f"{degrees:.2f} degrees (181 x sqrt(2) / 4096 = {bound:.4f})")


# Geometric cases of the specification

def search_point(lines, reach, bands, x, y):
    """Result of a point at frame position (x, y) against the listed lines."""
    block = SavoryEdc()
    block.load(load_words(reach, tolerance_table(bands), bin_lists(lines, reach)))
    record = pack_edge(round(16 * x), round(16 * y), 0, 100)
    best, _ = nearest(record, block.loader.directory, block.loader.banks)
    return unpack_result(result_record(record, best, block.loader.tolerance))


def check_corner():
    """Point at (103, 103) outside a corner at (100, 100), parallel edge at 5 pixels."""
    bands = {1: (24, 24), 2: (24, 24), 3: (24, 24)}
    lines = [Line(100, 70, 100, 100, 1), Line(100, 100, 70, 100, 2), Line(108, 90, 108, 116, 3)]
    result = search_point(lines, 16, bands, 103, 103)
    ok = result.cls == 1 and result.deviation == 68 and result.beyond == 1
    found = f"class {result.cls} deviation {result.deviation} beyond {result.beyond}"
    return ok, found + ", expected 1 68 1"


def check_trace_end():
    """Overlong trace end: +3 from B, not the end of A."""
    bands = {1: (24, 24), 2: (24, 24)}
    details = []
    ok = True
    for a_length in (20.1875, 20.25):
        ox, oy = 100, 100
        lines = [Line(ox + a_length, oy, ox, oy, 1), Line(ox, oy, ox, oy - 20, 2)]
        result = search_point(lines, 16, bands, ox - 3, oy - 1 / 16)
        ok &= result.cls == 2 and result.deviation == 48 and result.beyond == 0
        details.append(f"A of {a_length}: class {result.cls} deviation {result.deviation}")
    return ok, ", ".join(details) + ", expected class 2 deviation 48"


def check_overrun():
    """Beyond an end at |n| = 8, o = 3 beats inside a span at |n| = 9."""
    bands = {1: (24, 24), 2: (24, 24)}
    lines = [Line(97, 108, 77, 108, 1), Line(109, 90, 109, 110, 2)]
    result = search_point(lines, 16, bands, 100, 100)
    ok = result.cls == 1 and abs(result.deviation) == 137 and result.beyond == 1
    found = f"class {result.cls} deviation {result.deviation}"
    return ok, found + ", expected class 1 at 137 (8.54 pixel)"


def check_reach():
    """Narrow band at x = 61 and wide band at x = 74, point at 64.5 in the bin from 64."""
    bands = {1: (32, 32), 2: (192, 192)}
    lines = [Line(61, 10, 61, 60, 1), Line(74, 10, 74, 60, 2)]
    result = search_point(lines, 16, bands, 64.5, 30)
    ok = result.cls == 1 and result.deviation == 56 and result.passed == 0
    found = f"class {result.cls} deviation {result.deviation} pass {result.passed}"
    return ok, found + ", expected 1 56 0"


def check_ties():
    """Equal keys: the earlier row within a lane, then the lower lane."""
    same = pack_segment(0, 0, 2047, 0, 40, 0)
    far = pack_segment(-500, -500, 2047, 0, 4, 9)
    record = pack_edge(512 + 8, 512 + 48, 0, 100)
    winners = []

    # candidates 1 (lane 1, row 0) and 5 (lane 1, row 1) equal
    # candidates 3 (lane 3, row 0) and 4 (lane 0, row 1) equal
    for candidates in ([far, same | 1 << 56, far, far, far, same | 5 << 56],
                       [far, far, far, same | 3 << 56, same | 4 << 56]):
        words = header_and_table() + [bin_header(0, len(candidates))] + candidates
        block = load_block(words)
        best, _ = nearest(record, block.loader.directory, block.loader.banks)
        winners.append(best.cls)
    return winners == [1, 4], f"winners {winners}, expected [1, 4]"


# Edge extractor on hand-computed windows

def points_of(image, threshold=64):
    return [unpack_edge(record) for record in frame_points(image, threshold)]


def check_vertical_step():
    """Step from 10 to 90 between columns 3 and 4: x = 3.5, strength 320, code 0."""
    image = [[10 if x <= 3 else 90 for x in range(8)] for _ in range(8)]
    points = points_of(image)
    expected = [(56, 16 * y, 0, 320) for y in range(2, 6)]
    return [tuple(p) for p in points] == expected, f"{[tuple(p) for p in points]}"


def check_blurred_step():
    """Lines 0, 0, 0, 0, 40, 160, ...: y = 4 + 4/16, strength 640, code 0x20."""
    rows = [0, 0, 0, 0, 40, 160, 160, 160, 160, 160]
    image = [[value] * 8 for value in rows]
    expected = [(16 * x, 68, 0x20, 640) for x in range(2, 6)]
    points = [tuple(p) for p in points_of(image)]
    return points == expected, f"{points}"


def check_negative_offset():
    """Lines 0, 0, 0, 120, 160, ...: y = 3 - 4/16."""
    rows = [0, 0, 0, 120, 160, 160, 160, 160]
    image = [[value] * 8 for value in rows]
    expected = [(16 * x, 44, 0x20, 640) for x in range(2, 6)]
    points = [tuple(p) for p in points_of(image)]
    return points == expected, f"{points}"


def check_diagonal():
    """Step 0 to 80 on x + y = 7: falling diagonal, offsets of 1/16, tangent 31."""
    image = [[80 if x + y >= 7 else 0 for x in range(10)] for y in range(10)]
    expected = ([(16 * x + 1, 16 * (6 - x) + 1, 31, 480) for x in (2, 3, 4)]
                + [(16 * x - 1, 16 * (7 - x) - 1, 31, 480) for x in (2, 3, 4, 5)])
    points = [tuple(p) for p in points_of(image)]
    return sorted(points) == sorted(expected), f"{points}"


def check_threshold():
    """A step of 10 gives strength 40: no point at 64, points at 40."""
    image = [[10 if x >= 4 else 0 for x in range(8)] for _ in range(8)]
    return len(points_of(image, 64)) == 0 and len(points_of(image, 40)) == 4, "threshold 64 and 40"


# Load parser

def load_block(words):
    block = SavoryEdc()
    block.load([(word, index == len(words) - 1) for index, word in enumerate(words)])
    return block


def header_and_table(reach=4, bands=None):
    table = bands or [0] * 256
    return [load_header(reach)] + [tolerance_word(table, i) for i in range(64)]


def check_capacity():
    segment = pack_segment(0, 0, 2047, 0, 4, 1)
    words = header_and_table() + [bin_header(1, 2040)] + [segment] * 2040
    words += [bin_header(2, 9)] + [segment] * 9 + [bin_header(3, 8)] + [segment] * 8
    block = load_block(words)
    counts = block.bin_counts()
    ok = (block.loaded and block.error == 1 and block.rows_used == 512
          and counts[1:4] == [2040, 0, 8])
    return ok, f"error {block.error} rows {block.rows_used} counts {counts[1:4]}"


def check_errors():
    """ERROR, LOADED and ROWS_USED of bad loads. A band error stops neither the checks nor the row count."""
    table = [0] * 256
    table[7] = 65 << 8
    wide = header_and_table(4, table)
    wrong_tag = bin_header(0, 0) ^ (1 << 60)
    segment = pack_segment(0, 0, 2047, 0, 4, 1)
    full = [bin_header(0, 2048)] + [segment] * 2048
    oversize = [bin_header(0, 2049)] + [segment] * 2049
    loads = {
        "band": (wide + [bin_header(0, 0)], (4, False, 0)),
        "header": ([load_header(33)] + header_and_table()[1:], (2, False, 0)),
        "last": (header_and_table()[:10], (2, False, 0)),
        "bin header": (header_and_table() + [wrong_tag], (2, False, 0)),
        "last on a bin header": (header_and_table() + [bin_header(0, 2049)], (2, False, 0)),
        "last on a wide band": (wide[:3], (2, False, 0)),
        "band then tag": (wide + [wrong_tag, bin_header(1, 0)], (6, False, 0)),
        "band then capacity": (wide + full + [bin_header(1, 4)] + [segment] * 4, (5, False, 512)),
        "n of 2049": (header_and_table() + oversize + [bin_header(1, 4)] + [segment] * 4,
                      (1, True, 1)),
    }
    ok = True
    found = []
    for name, (words, expected) in loads.items():
        block = load_block(words)
        state = (block.error, block.loaded, block.rows_used)
        ok &= state == expected
        if name == "n of 2049":
            ok &= block.bin_counts()[:2] == [0, 4]
        found.append(f"{name} {state[0]}")
    return ok, ", ".join(found)


def check_directory_clear():
    segment = pack_segment(0, 0, 2047, 0, 4, 1)
    block = SavoryEdc()
    words = header_and_table() + [bin_header(5, 3)] + [segment] * 3
    block.load([(word, index == len(words) - 1) for index, word in enumerate(words)])
    words = header_and_table() + [bin_header(6, 1), segment]
    block.load([(word, index == len(words) - 1) for index, word in enumerate(words)])
    counts = block.bin_counts()
    refused = not SavoryEdc().request_mode(INSPECT)
    ok = counts[5] == 0 and counts[6] == 1 and refused
    return ok, f"bins 5 and 6 hold {counts[5]} and {counts[6]}"


CHECKS = [check_vectoring, check_direction_budget, check_corner,
          check_trace_end, check_overrun, check_reach, check_ties, check_vertical_step,
          check_blurred_step, check_negative_offset, check_diagonal, check_threshold,
          check_capacity, check_errors, check_directory_clear]


def main():
    parser = argparse.ArgumentParser(description="Checks of the reference model")
    parser.add_argument("--inverse-gain", type=int, default=lanes.INVERSE_GAIN,
                        help="replace the vectoring constant (to see the checks fail)")
    args = parser.parse_args()
    lanes.INVERSE_GAIN = args.inverse_gain

    failures = 0
    for check in CHECKS:
        name = check.__name__[len("check_"):]
        try:
            ok, detail = check()
        except Exception:
            ok, detail = False, traceback.format_exc().strip().splitlines()[-1]
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    print(f"{len(CHECKS) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
