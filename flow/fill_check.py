"""Metal fill of the study copy held against the release GDS and the fill rules."""

import argparse
import collections
import json
import os
import sys

import klayout.db as db

DIE_LAYER = (189, 4)
DRAWN_DATATYPE = 0
PIN_DATATYPE = 2


def top_shape_counts(layout, top):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index).size()
        if shapes:
            counts[(info.layer, info.datatype)] = shapes
    return counts


def child_counts(layout, top, skip):
    counts = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name != skip:
            counts[name] += instance.size()
    return counts


def region(layout, top, store, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.begin_shapes(top, index), store)


def check(release_path, filled_path, top_name, rules, notch_um, threads):
    failures = []
    lines = []

    release = db.Layout()
    release.read(release_path)
    filled = db.Layout()
    filled.read(filled_path)
    release_top = release.cell(top_name)
    filled_top = filled.cell(top_name)
    if release_top is None or filled_top is None:
        return [f"top cell {top_name} missing"], lines
    dbu = filled.dbu

    # Everything but fill unchanged in the top cell
    fill_layers = {(spec["layer"], spec["non-opc"]["datatype"]): name for name, spec in rules["layers"].items()}
    before = top_shape_counts(release, release_top)
    after = top_shape_counts(filled, filled_top)
    for key in sorted(set(before) | set(after)):
        if key in fill_layers:
            if before.get(key, 0):
                failures.append(f"release already holds {before[key]} fill shapes on {key[0]}/{key[1]}")
            continue
        if before.get(key, 0) != after.get(key, 0):
            failures.append(f"layer {key[0]}/{key[1]}: {before.get(key, 0)} shapes in the release, {after.get(key, 0)} in the copy")

    # The stream puts the fill into a child cell of its own, and the cell and via
    # instances must otherwise match the release
    fill_cell_name = f"{top_name}_DEF_FILL"
    for instance in filled_top.each_inst():
        child = filled.cell(instance.cell_index)
        if child.name != fill_cell_name:
            continue
        for index in filled.layer_indexes():
            info = filled.get_info(index)
            if child.shapes(index).size() and (info.layer, info.datatype) not in fill_layers:
                failures.append(f"{fill_cell_name} holds shapes on {info.layer}/{info.datatype}")
    release_cells = child_counts(release, release_top, fill_cell_name)
    filled_cells = child_counts(filled, filled_top, fill_cell_name)
    for name in sorted(set(release_cells) | set(filled_cells)):
        if release_cells[name] != filled_cells[name]:
            failures.append(f"cell {name}: {release_cells[name]} instances in the release, {filled_cells[name]} in the copy")
    instances = sum(filled_cells.values())
    lines.append(f"top cell: {instances} instances and the other shapes on {len(before)} layers as in the release")

    # The L from the die outline less the notch
    die_index = filled.find_layer(*DIE_LAYER)
    if die_index is None or filled_top.shapes(die_index).is_empty():
        return failures + ["no die outline on 189/4"], lines
    die = db.Region(filled_top.shapes(die_index))
    notch = db.Region(db.DBox(*notch_um).to_itype(dbu))
    outline = die - notch
    outline_area = outline.area() * dbu * dbu

    store = db.DeepShapeStore()
    store.threads = threads
    lines.append(f"{'layer':10} {'fill um2':>12} {'drawn %':>8} {'fill %':>7} {'to drawn':>9} {'rule':>5} {'to fill':>8} {'rule':>5} {'in notch':>8}")
    for name, spec in rules["layers"].items():
        layer = spec["layer"]
        fill_spec = spec["non-opc"]
        fill = region(filled, filled_top, store, layer, fill_spec["datatype"]).merged()
        drawn = (region(filled, filled_top, store, layer, DRAWN_DATATYPE)
                 + region(filled, filled_top, store, layer, PIN_DATATYPE)).merged()
        if fill.is_empty():
            failures.append(f"{name}: no fill shape")
            continue
        to_drawn = round(fill_spec["space_to_non_fill"] / dbu)
        to_fill = round(fill_spec["space_to_fill"] / dbu)

        # Closest approach found below each rule, and any overlap
        near_drawn = fill.separation_check(drawn, to_drawn)
        touching = fill.interacting(drawn)
        near_fill = fill.space_check(to_fill)
        in_notch = fill & notch
        closest_drawn = min((pair.distance() for pair in near_drawn.each()), default=None)
        closest_fill = min((pair.distance() for pair in near_fill.each()), default=None)

        def shown(distance, rule):
            return f"{distance * dbu:.3f}" if distance is not None else f">={rule * dbu:.2f}"

        fill_area = fill.area() * dbu * dbu
        drawn_area = (drawn & outline).area() * dbu * dbu
        lines.append(f"{name:10} {fill_area:12.1f} {100 * drawn_area / outline_area:8.1f} "
                     f"{100 * fill_area / outline_area:7.1f} {shown(closest_drawn, to_drawn):>9} "
                     f"{fill_spec['space_to_non_fill']:5.2f} {shown(closest_fill, to_fill):>8} "
                     f"{fill_spec['space_to_fill']:5.2f} {in_notch.count():8d}")
        if not near_drawn.is_empty():
            failures.append(f"{name}: {near_drawn.count()} fill edges closer than {fill_spec['space_to_non_fill']} um to drawn metal")
        if not touching.is_empty():
            failures.append(f"{name}: {touching.count()} fill shapes touch drawn metal")
        if not near_fill.is_empty():
            failures.append(f"{name}: {near_fill.count()} fill edges closer than {fill_spec['space_to_fill']} um to other fill")
        if not in_notch.is_empty():
            failures.append(f"{name}: {in_notch.count()} fill shapes in the notch")
    return failures, lines


def selftest(work, rules):
    """A made-up block with one fill shape too near a pin, one in the notch and one extra wire."""
    os.makedirs(work, exist_ok=True)
    metal = rules["layers"]["Metal2"]
    layer, fill_datatype = metal["layer"], metal["non-opc"]["datatype"]

    def block(path, fills, extra_wire):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("savory_edc")
        top.shapes(layout.layer(*DIE_LAYER)).insert(db.DPolygon([
            db.DPoint(0, 0), db.DPoint(0, 50), db.DPoint(50, 50), db.DPoint(50, 25),
            db.DPoint(100, 25), db.DPoint(100, 0)]))
        top.shapes(layout.layer(layer, PIN_DATATYPE)).insert(db.DBox(20, 0, 20.5, 1))
        top.shapes(layout.layer(layer, DRAWN_DATATYPE)).insert(db.DBox(20, 0, 20.5, 10))
        if extra_wire:
            top.shapes(layout.layer(layer, DRAWN_DATATYPE)).insert(db.DBox(40, 0, 40.5, 10))
        for box in fills:
            top.shapes(layout.layer(layer, fill_datatype)).insert(db.DBox(*box))
        layout.write(path)

    one_layer = {"layers": {"Metal2": metal}}
    release = os.path.join(work, "release.gds")
    good = os.path.join(work, "good.gds")
    bad = os.path.join(work, "bad.gds")
    block(release, [], False)
    block(good, [(5, 5, 10, 7)], False)
    block(bad, [(5, 5, 10, 7), (21, 0, 26, 2), (60, 30, 65, 32)], True)

    failures, _ = check(release, good, "savory_edc", one_layer, (50, 25, 100, 50), 1)
    if failures:
        print(f"FAIL fill check fails a good made-up block: {failures}")
        return 1
    print("ok   fill check passes a good made-up block")
    failures, _ = check(release, bad, "savory_edc", one_layer, (50, 25, 100, 50), 1)
    status = 0
    for expected in ("closer than 1.0 um to drawn metal", "in the notch", "shapes in the release"):
        if any(expected in failure for failure in failures):
            print(f"ok   fill check fails: {expected}")
        else:
            print(f"MISS fill check does not fail: {expected}")
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release")
    parser.add_argument("--filled")
    parser.add_argument("--top", default="savory_edc")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--notch", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--selftest", metavar="WORK")
    args = parser.parse_args()
    with open(args.rules) as handle:
        rules = json.load(handle)

    if args.selftest:
        return selftest(args.selftest, rules)
    if not (args.release and args.filled and args.notch):
        parser.error("--release, --filled and --notch are needed")
    failures, lines = check(args.release, args.filled, args.top, rules, args.notch, args.threads)
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    print("FILL CHECK FAIL" if failures else "FILL CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
