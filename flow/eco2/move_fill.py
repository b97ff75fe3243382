#!/usr/bin/env python3
"""Copy a DEF with one fill shape of a layer moved, to see what the frozen check makes of it."""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*- LAYER (\S+) RECT )\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)( ;.*)$")


def read_fill(lines):
    start = next(number for number, line in enumerate(lines) if line.startswith("FILLS "))
    end = next(number for number in range(start, len(lines)) if lines[number].startswith("END FILLS"))
    shapes = []
    for number in range(start + 1, end):
        match = RECT.match(lines[number])
        if match:
            shapes.append((number, match.group(2), tuple(int(value) for value in match.group(3, 4, 5, 6))))
    return shapes


def gap_ahead(box, others, dx, dy):
    # Distance from the moved edge to the nearest fill shape that faces it over the same span
    x0, y0, x1, y1 = box
    nearest = None
    for ox0, oy0, ox1, oy1 in others:
        if dx > 0 and oy0 < y1 and oy1 > y0 and ox0 >= x1:
            gap = ox0 - x1
        elif dx < 0 and oy0 < y1 and oy1 > y0 and ox1 <= x0:
            gap = x0 - ox1
        elif dy > 0 and ox0 < x1 and ox1 > x0 and oy0 >= y1:
            gap = oy0 - y1
        elif dy < 0 and ox0 < x1 and ox1 > x0 and oy1 <= y0:
            gap = y0 - oy1
        else:
            continue
        nearest = gap if nearest is None else min(nearest, gap)
    return nearest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", required=True, help="DEF layer name, such as Metal5")
    parser.add_argument("--dx", type=float, default=0.0, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    parser.add_argument("--spacing", type=float, default=0.24, help="least gap left to the next fill shape, um")
    parser.add_argument("--near", type=float, nargs=2, default=(1000.0, 500.0), metavar=("X", "Y"),
                        help="take the movable shape closest to this point, um")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "".join(lines[:50]), re.M).group(1))
    dx, dy = round(args.dx * units), round(args.dy * units)
    if (dx == 0) == (dy == 0):
        sys.exit("give exactly one of --dx and --dy")

    shapes = read_fill(lines)
    layer = [shape for shape in shapes if shape[1] == args.layer]
    if not layer:
        sys.exit(f"no fill on {args.layer} in {args.source}")

    # Nearest shape first, and only one whose gap ahead stays legal after the move
    near_x, near_y = (round(value * units) for value in args.near)
    layer.sort(key=lambda shape: abs(shape[2][0] - near_x) + abs(shape[2][1] - near_y))
    boxes = [shape[2] for shape in layer]
    least = round(args.spacing * units) + abs(dx) + abs(dy)
    for number, _, box in layer[:200]:
        neighbours = [other for other in boxes if other != box and abs(other[0] - box[0]) < 20 * units
                      and abs(other[1] - box[1]) < 20 * units]
        gap = gap_ahead(box, neighbours, dx, dy)
        if gap is not None and gap >= least:
            break
    else:
        sys.exit(f"no fill shape on {args.layer} near {args.near} leaves room for the move")

    x0, y0, x1, y1 = box
    moved = (x0 + dx, y0 + dy, x1 + dx, y1 + dy)
    match = RECT.match(lines[number])
    lines[number] = f"{match.group(1)}( {moved[0]} {moved[1]} ) ( {moved[2]} {moved[3]} ){match.group(7)}\n"
    lines.insert(1, f"# fill on {args.layer} moved from ( {x0} {y0} ) ( {x1} {y1} ) "
                    f"to ( {moved[0]} {moved[1]} ) ( {moved[2]} {moved[3]} )\n")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"{args.layer}: fill at line {number + 1} moved by ({dx} {dy}) DBU, "
          f"{gap - abs(dx) - abs(dy)} DBU left to the next fill shape")


if __name__ == "__main__":
    main()
