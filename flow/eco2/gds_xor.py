"""XOR of two GDS files, layer by layer, over the flattened top cell."""

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DEFAULT_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout",
                           "tech", "sg13g2.lyp")


class XorError(Exception):
    pass


def read_layer_map(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise XorError(f"cannot read the layer map {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    if not names:
        raise XorError(f"no layers in the layer map {path}")
    return names


def allowed_pairs(items, names):
    # A bare mask name (Metal2) allows every purpose the map gives it, a full name
    # (Metal2.filler) or a pair (10/22) only that one.
    allowed = set()
    for item in items:
        if "/" in item:
            try:
                layer, datatype = (int(value) for value in item.split("/"))
            except ValueError:
                raise XorError(f"cannot read layer {item!r}")
            allowed.add((layer, datatype))
            continue
        matched = {pair for pair, name in names.items() if name == item or name.split(".")[0] == item}
        if not matched:
            raise XorError(f"layer {item!r} is not in the layer map")
        allowed |= matched
    return allowed


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise XorError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise XorError(f"{path} has {len(tops)} top cells, not one")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def texts(layout, top, index):
    # Walking a flattened layer for texts takes seconds on the contact layer, so layers
    # whose cells hold no text are skipped.
    found = collections.Counter()
    if index is None:
        return found
    if not any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) for cell in layout.each_cell()):
        return found
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        found[(text.string, text.x, text.y)] += 1
    return found


def compare(first, second, pair, store):
    results = []
    for layout, top, layers in (first, second):
        index = layers.get(pair)
        if index is None:
            results.append((db.Region(), collections.Counter()))
        else:
            results.append((db.Region(top.begin_shapes_rec(index), store), texts(layout, top, index)))
    (region_a, texts_a), (region_b, texts_b) = results
    xor = region_a ^ region_b
    text_changes = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
    return xor.area() * first[0].dbu ** 2, xor.count(), text_changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="reference GDS")
    parser.add_argument("second", help="changed GDS")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers that may differ: a mask name (Metal2), a map name (Metal2.filler) or a pair (10/22)")
    parser.add_argument("--layer-map", default=DEFAULT_MAP, help="KLayout layer properties (.lyp) for the names")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--report", help="also write the lines to this file")
    args = parser.parse_args()

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    started = time.time()
    try:
        names = read_layer_map(args.layer_map)
        allowed = allowed_pairs(args.allow, names)
        first = read_gds(args.first)
        second = read_gds(args.second)
        if first[0].dbu != second[0].dbu:
            raise XorError(f"database units differ: {first[0].dbu} and {second[0].dbu} um")

        store = db.DeepShapeStore()
        store.threads = args.threads
        say(f"first:  {args.first} (top cell {first[1].name})")
        say(f"second: {args.second} (top cell {second[1].name})")
        say(f"threads: {args.threads}")
        say(f"allowed: {' '.join(sorted(args.allow)) or 'none'}")
        say(f"{'layer':<22}{'pair':>8}{'xor um2':>16}{'shapes':>10}{'texts':>8}  result")

        changed, refused = [], []
        if first[1].name != second[1].name:
            refused.append(f"top cell {first[1].name} -> {second[1].name}")
        for pair in sorted(set(first[2]) | set(second[2])):
            name = names.get(pair, "-")
            area, shapes, text_changes = compare(first, second, pair, store)
            presence = [path for path, (_, _, layers) in ((args.first, first), (args.second, second))
                        if pair in layers]
            differs = area > 0 or shapes > 0 or text_changes > 0 or len(presence) == 1
            if not differs:
                result = "same"
            elif pair in allowed:
                result = "changed, allowed"
                changed.append(f"{name} {pair[0]}/{pair[1]}")
            else:
                result = "changed"
                refused.append(f"{name} {pair[0]}/{pair[1]}")
            if len(presence) == 1:
                result += f" (only in {presence[0]})"
            say(f"{name:<22}{pair[0]:>4}/{pair[1]:<3}{area:>16.4f}{shapes:>10}{text_changes:>8}  {result}")

        say(f"changed: {', '.join(changed + refused) or 'none'}")
        seconds = time.time() - started
        if refused:
            say(f"XOR FAIL {', '.join(refused)} differ and are not allowed ({seconds:.0f} s)")
            status = 1
        else:
            say(f"XOR PASS {len(set(first[2]) | set(second[2]))} layers, {len(changed)} changed, "
                f"all allowed ({seconds:.0f} s)")
            status = 0
    except XorError as error:
        say(f"XOR FAIL {error}")
        status = 1

    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
