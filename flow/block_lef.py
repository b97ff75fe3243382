#!/usr/bin/env python3
"""Block LEF from the router's abstract, with obstructions over the L-shaped die alone.

The abstract's obstructions cover the whole bounding box, notch included, which would
keep the chip's own wiring out of the notch. We keep its pins and write one polygon per
routing layer instead: the die outline less every pin of that layer, grown by the
layer's minimum spacing, so that the chip can reach each pin from outside the block.
"""

import argparse
import re
import sys

import klayout.db as db


def die_polygon(def_path):
    """DIEAREA of the DEF in database units, and the units per micron."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None:
                    raise SystemExit(f"{def_path}: DIEAREA comes before UNITS")
                if len(points) == 2:
                    return db.Polygon(db.Box(points[0], points[1])), units
                return db.Polygon(points), units
    raise SystemExit(f"{def_path}: no DIEAREA")


def routing_spacings(tech_lef):
    """Least spacing of every routing layer, from SPACING and SPACINGTABLE statements."""
    spacings = {}
    layer = None
    routing = False
    table = False
    with open(tech_lef) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()
            match = re.match(r"LAYER\s+(\S+)\s*$", line)
            if match:
                layer, routing, table = match.group(1), False, False
                continue
            if layer is None:
                continue
            if re.match(rf"END\s+{re.escape(layer)}\s*$", line):
                layer = None
                continue
            if re.match(r"TYPE\s+ROUTING", line):
                routing = True
                spacings.setdefault(layer, [])
            if not routing:
                continue
            if line.startswith("SPACINGTABLE"):
                table = True
                continue
            if table:
                match = re.match(r"WIDTH\s+\S+\s+(.*?)\s*;?$", line)
                if match:
                    spacings[layer] += [float(value) for value in match.group(1).rstrip(";").split()]
                if line.endswith(";"):
                    table = False
                continue
            match = re.match(r"SPACING\s+([\d.]+)", line)
            if match:
                spacings[layer].append(float(match.group(1)))
    missing = [name for name, values in spacings.items() if not values]
    if missing or not spacings:
        raise SystemExit(f"{tech_lef}: no spacing for routing layers {missing}")
    return {name: min(values) for name, values in spacings.items()}


def read_abstract(path):
    """The abstract split at its OBS section, and the pin rectangles by layer in microns."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^  OBS\n.*?^  END\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{path}: no OBS section")
    head, tail = text[:match.start()], text[match.end():]
    pins = {}
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", head, re.S | re.M):
        layer = None
        for line in block.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(layer, []).append([float(value) for value in words[1:5]])
    if not pins:
        raise SystemExit(f"{path}: no pin shapes")
    return head, tail, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--abstract", required=True, help="LEF abstract written by the router")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the die outline")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for layers and spacings")
    parser.add_argument("--out", required=True, help="block LEF to write")
    args = parser.parse_args()

    die, units = die_polygon(args.def_path)
    spacings = routing_spacings(args.tech_lef)
    head, tail, pins = read_abstract(args.abstract)
    unknown = sorted(set(pins) - set(spacings))
    if unknown:
        raise SystemExit(f"pins on layers that are not routing layers: {unknown}")

    lines = ["  OBS"]
    for layer, spacing in spacings.items():
        keep_out = db.Region()
        clearance = round(spacing * units)
        for x1, y1, x2, y2 in pins.get(layer, []):
            box = db.Box(round(x1 * units), round(y1 * units), round(x2 * units), round(y2 * units))
            keep_out.insert(box.enlarged(clearance, clearance))
        blocked = (db.Region(die) - keep_out).merged()
        lines.append(f"    LAYER {layer} ;")
        for polygon in blocked.each():
            if polygon.holes():
                raise SystemExit(f"obstruction on {layer} has a hole: a pin lies inside the die")
            coordinates = " ".join(f"{point.x / units:g} {point.y / units:g}" for point in polygon.each_point_hull())
            lines.append(f"      POLYGON {coordinates} ;")
    lines.append("  END")

    body = re.sub(r"^#.*\n", "", head, flags=re.M)
    with open(args.out, "w") as handle:
        handle.write("# Generated by make handoff: flow/block_lef.py on the router's abstract of the final DEF\n")
        handle.write(body + "\n".join(lines) + "\n" + tail)
    count = sum(len(rects) for rects in pins.values())
    print(f"{args.out}: {count} pin shapes, obstructions on {len(spacings)} layers over the die outline")


if __name__ == "__main__":
    sys.exit(main())
