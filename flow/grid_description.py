#!/usr/bin/env python3
"""Power grid description of the routed block, read from its DEF, for the chip's grid scripts.

In OpenROAD's Python (openroad -python) with GRID_LEFS, GRID_DEF and GRID_OUT set, it queries the
supply nets and writes the description as JSON and CSV. With --tables it renders that JSON, the
IR window table and the read-back as reStructuredText blocks in the integration notes.

Straps are grouped into regions: stripes of one layer, direction and width whose ends agree
within one pitch of the crossing straps (the grid generator trims a strap at its last crossing
of its own net) and whose centres follow each other without a gap of more than 1.5 pitches.
A strap added over part of the core therefore shows up as a region of its own, with its extent.
"""

import argparse
import csv
import hashlib
import json
import os
import re
import statistics
import sys

DESIGN = "savory_edc"


def microns(value, dbu):
    return round(value / dbu, 4)


def median_gap(values):
    values = sorted(set(values))
    gaps = [b - a for a, b in zip(values, values[1:])]
    return statistics.median(gaps) if gaps else None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Query of the routed database

# The database lives as long as these two objects do
SESSION = []


def read_layout():
    from openroad import Design, Tech

    tech = Tech()
    for lef in os.environ["GRID_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(os.environ["GRID_DEF"])
    SESSION.extend([tech, design])
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"{os.environ['GRID_DEF']}: no block")
    return block.getTech(), block


def layer_table(tech):
    layers = {}
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING":
            layers[layer.getName()] = {"level": layer.getRoutingLevel(), "direction": layer.getDirection().lower()}
    return layers


def die_outline(block):
    points = [(point.x(), point.y()) for point in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    if len(points) < 4:
        box = block.getDieArea()
        points = [(box.xMin(), box.yMin()), (box.xMin(), box.yMax()), (box.xMax(), box.yMax()), (box.xMax(), box.yMin())]
    return points


def via_cuts(via):
    """Cut layer, rows and columns of a generated via, or of one drawn cut by cut."""
    if hasattr(via, "hasParams") and via.hasParams():
        params = via.getViaParams()
        return params.getCutLayer().getName(), params.getNumCutRows(), params.getNumCutCols()
    cuts = [shape for shape in via.getBoxes() if shape.getTechLayer() and shape.getTechLayer().getType() == "CUT"]
    if not cuts:
        raise SystemExit(f"via {via.getName()} has no cut")
    return cuts[0].getTechLayer().getName(), len({shape.yMin() for shape in cuts}), len({shape.xMin() for shape in cuts})


def collect(tech, block):
    layers = layer_table(tech)
    stripes, vias, pins, macros = [], [], [], []
    nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not nets:
        raise SystemExit("no supply net in the DEF")
    for net in nets:
        for swire in net.getSWires():
            for box in swire.getWires():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    cut, rows, columns = via_cuts(via)
                    vias.append({"net": net.getName(), "via": via.getName(), "bottom": via.getBottomLayer().getName(),
                                 "top": via.getTopLayer().getName(), "cut": cut, "rows": rows, "columns": columns,
                                 "x": (rect[0] + rect[2]) // 2, "y": (rect[1] + rect[3]) // 2})
                    continue
                layer = box.getTechLayer().getName()
                width_x, width_y = rect[2] - rect[0], rect[3] - rect[1]
                if width_x == width_y:
                    horizontal = layers[layer]["direction"] == "horizontal"
                else:
                    horizontal = width_x > width_y
                stripes.append({"net": net.getName(), "layer": layer, "shape": box.getWireShapeType(),
                                "direction": "horizontal" if horizontal else "vertical", "rect": rect,
                                "width": width_y if horizontal else width_x,
                                "lo": rect[0] if horizontal else rect[1], "hi": rect[2] if horizontal else rect[3],
                                "centre": (rect[1] + rect[3]) / 2 if horizontal else (rect[0] + rect[2]) / 2})
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.append({"net": bterm.getNet().getName(), "pin": bterm.getName(), "layer": box.getTechLayer().getName(),
                             "rect": (box.xMin(), box.yMin(), box.xMax(), box.yMax())})
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK":
            box = inst.getBBox()
            macros.append({"instance": inst.getName().replace("\\", ""), "master": inst.getMaster().getName(),
                           "orientation": inst.getOrient(), "rect": (box.xMin(), box.yMin(), box.xMax(), box.yMax())})
    if not stripes or not pins:
        raise SystemExit(f"supply nets have {len(stripes)} stripes and {len(pins)} pins")
    return layers, stripes, vias, pins, macros


# Grouping

def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def crossing_tolerance(stripes, direction):
    """Same-net pitch plus width of the widest-pitched layer that runs the other way."""
    tolerance = 0
    others = {}
    for stripe in stripes:
        if stripe["direction"] != direction:
            others.setdefault((stripe["layer"], stripe["net"]), []).append(stripe)
    for members in others.values():
        gap = median_gap([stripe["centre"] for stripe in members])
        if gap is not None:
            tolerance = max(tolerance, gap + statistics.median(stripe["width"] for stripe in members))
    return tolerance


def regions_of(stripes):
    """Stripes of one layer, direction and width, split by their ends, then by gaps across them."""
    keys = {}
    for stripe in stripes:
        keys.setdefault((stripe["layer"], stripe["direction"], stripe["width"]), []).append(stripe)
    tolerances = {direction: crossing_tolerance(stripes, direction) for direction in ("horizontal", "vertical")}
    regions = []
    for key, members in sorted(keys.items()):
        tolerance = tolerances[key[1]]
        clusters = []
        for stripe in sorted(members, key=lambda stripe: (stripe["lo"], stripe["hi"], stripe["centre"])):
            for cluster in clusters:
                los = [stripe["lo"]] + [other["lo"] for other in cluster]
                his = [stripe["hi"]] + [other["hi"] for other in cluster]
                if max(los) - min(los) <= tolerance and max(his) - min(his) <= tolerance:
                    cluster.append(stripe)
                    break
            else:
                clusters.append([stripe])
        for cluster in clusters:
            cluster.sort(key=lambda stripe: (stripe["centre"], stripe["net"]))
            pitches = [median_gap([s["centre"] for s in cluster if s["net"] == net]) for net in {s["net"] for s in cluster}]
            pitches = [pitch for pitch in pitches if pitch]
            pitch = statistics.median(pitches) if pitches else None
            current = [cluster[0]]
            for previous, stripe in zip(cluster, cluster[1:]):
                if pitch and stripe["centre"] - previous["centre"] > 1.5 * pitch:
                    regions.append(current)
                    current = []
                current.append(stripe)
            regions.append(current)
    return regions


def feeds(pin, stripe, layers):
    """A stripe of the pin's net on the pin's layer or the one below it that overlaps the pin."""
    level = layers[pin["layer"]]["level"] - layers[stripe["layer"]]["level"]
    return pin["net"] == stripe["net"] and level in (0, 1) and overlap_area(pin["rect"], stripe["rect"]) > 0


def describe_region(members, pins, macros, layers, dbu):
    first = members[0]
    horizontal = first["direction"] == "horizontal"
    nets = sorted({stripe["net"] for stripe in members})
    centres = {net: [stripe["centre"] for stripe in members if stripe["net"] == net] for net in nets}
    same_net = []
    for net in nets:
        values = sorted(set(centres[net]))
        same_net += [b - a for a, b in zip(values, values[1:])]
    gaps = sorted({round(gap) for gap in same_net})
    pitch = statistics.median(same_net) if same_net else None

    # Edge gaps to the next stripe of the other net, in each order; the smaller is the gap within a pair
    between = {}
    for previous, stripe in zip(members, members[1:]):
        if stripe["net"] != previous["net"]:
            gap = stripe["centre"] - previous["centre"] - (stripe["width"] + previous["width"]) / 2
            between.setdefault((previous["net"], stripe["net"]), []).append(gap)
    gaps_between = {order: statistics.median(values) for order, values in between.items()}

    box = (min(s["rect"][0] for s in members), min(s["rect"][1] for s in members),
           max(s["rect"][2] for s in members), max(s["rect"][3] for s in members))
    area = max((box[2] - box[0]) * (box[3] - box[1]), 1)
    over = "core"
    best = 0
    for macro in macros:
        shared = overlap_area(box, macro["rect"])
        if shared > 0.5 * area and shared > best:
            over, best = macro["instance"], shared
    if all(any(feeds(pin, stripe, layers) for pin in pins) for stripe in members):
        role = "tap feed"
    elif first["shape"] == "FOLLOWPIN":
        role = "rail"
    else:
        role = "strap"
    return {
        "layer": first["layer"], "direction": first["direction"], "role": role, "over": over,
        "width": microns(first["width"], dbu),
        "count": {net: len(centres[net]) for net in nets},
        "pitch": microns(pitch, dbu) if pitch and role != "tap feed" else None,
        "pitch_regular": len(gaps) <= 1 or gaps[-1] - gaps[0] <= 1,
        "pitches": [microns(gap, dbu) for gap in gaps] if len(gaps) > 1 and role != "tap feed" else None,
        "spacing": microns(min(gaps_between.values()), dbu) if gaps_between and role != "tap feed" else None,
        "edge_gaps": {f"{first_net} to {second_net}": microns(gap, dbu) for (first_net, second_net), gap in sorted(gaps_between.items())},
        "first_net": first["net"],
        "offset": microns(first["centre"], dbu),
        "offset_axis": "y" if horizontal else "x",
        "extent": [microns(value, dbu) for value in box],
        "centres": {net: [microns(value, dbu) for value in centres[net]] for net in nets},
        "_members": members,
    }


def via_stacks(vias, layers, macros, dbu):
    places = {}
    for via in vias:
        places.setdefault((via["net"], via["x"], via["y"]), []).append(via)
    kinds = {}
    for (net, x, y), members in places.items():
        members.sort(key=lambda via: layers[via["bottom"]]["level"])
        signature = tuple((via["bottom"], via["top"], via["cut"], via["rows"], via["columns"]) for via in members)
        inside = next((macro["instance"] for macro in macros
                       if macro["rect"][0] <= x <= macro["rect"][2] and macro["rect"][1] <= y <= macro["rect"][3]), None)
        kind = kinds.setdefault(signature, {"count": {}, "in_macros": 0, "box": [x, y, x, y]})
        kind["count"][net] = kind["count"].get(net, 0) + 1
        kind["in_macros"] += inside is not None
        kind["box"] = [min(kind["box"][0], x), min(kind["box"][1], y), max(kind["box"][2], x), max(kind["box"][3], y)]
    stacks = []
    for signature, kind in sorted(kinds.items(), key=lambda item: (layers[item[0][0][0]]["level"], layers[item[0][-1][1]]["level"])):
        stacks.append({
            "bottom": signature[0][0], "top": signature[-1][1],
            "vias": [{"bottom": bottom, "top": top, "cut_layer": cut, "cut_rows": rows, "cut_columns": columns}
                     for bottom, top, cut, rows, columns in signature],
            "count": kind["count"], "in_macros": kind["in_macros"],
            "extent": [microns(value, dbu) for value in kind["box"]],
        })
    return stacks


def pin_edge(rect, outline):
    """Die edge that the pin lies on, by the edge's outward side, with 'notch' for an inner edge."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if x1 == x2 and (rect[0] == x1 or rect[2] == x1) and min(y1, y2) <= rect[1] and rect[3] <= max(y1, y2):
            inside_right = rect[0] == x1
            side = "west" if inside_right else "east"
            return side if x1 in (min(xs), max(xs)) else f"notch, {side}-facing"
        if y1 == y2 and (rect[1] == y1 or rect[3] == y1) and min(x1, x2) <= rect[0] and rect[2] <= max(x1, x2):
            inside_above = rect[1] == y1
            side = "south" if inside_above else "north"
            return side if y1 in (min(ys), max(ys)) else f"notch, {side}-facing"
    return "inside"


def describe(tech, block):
    dbu = block.getDbUnitsPerMicron()
    layers, stripes, vias, pins, macros = collect(tech, block)
    outline = die_outline(block)
    regions = [describe_region(members, pins, macros, layers, dbu) for members in regions_of(stripes)]
    regions.sort(key=lambda region: (layers[region["layer"]]["level"], region["role"] != "rail", region["over"] != "core",
                                     region["over"], region["extent"][1], region["extent"][0]))
    for number, region in enumerate(regions, 1):
        region["region"] = number
        for stripe in region.pop("_members"):
            stripe["region"] = number

    supply_pins = []
    for pin in sorted(pins, key=lambda pin: (pin["net"], pin["rect"])):
        fed = [stripe for stripe in stripes if feeds(pin, stripe, layers)]
        supply_pins.append({
            "net": pin["net"], "layer": pin["layer"], "edge": pin_edge(pin["rect"], outline),
            "rect": [microns(value, dbu) for value in pin["rect"]],
            "centre": [microns((pin["rect"][0] + pin["rect"][2]) / 2, dbu), microns((pin["rect"][1] + pin["rect"][3]) / 2, dbu)],
            "feeds": [{"region": stripe["region"], "layer": stripe["layer"],
                       "rect": [microns(value, dbu) for value in stripe["rect"]]} for stripe in fed],
        })

    macro_grids = []
    for macro in sorted(macros, key=lambda macro: macro["instance"]):
        own = [region for region in regions if region["over"] == macro["instance"]]
        grid_layers = {region["layer"] for region in own}
        joined = {}
        for via in vias:
            if macro["rect"][0] <= via["x"] <= macro["rect"][2] and macro["rect"][1] <= via["y"] <= macro["rect"][3] \
                    and {via["bottom"], via["top"]} & grid_layers:
                name = f"{via['bottom']}-{via['top']}"
                joined[name] = joined.get(name, 0) + 1
        macro_grids.append({
            "instance": macro["instance"], "master": macro["master"], "orientation": macro["orientation"],
            "rect": [microns(value, dbu) for value in macro["rect"]],
            "regions": [region["region"] for region in own],
            "vias": joined,
        })

    return dbu, layers, stripes, {
        "design": block.getName(),
        "units": "um",
        "outline": [[microns(x, dbu), microns(y, dbu)] for x, y in outline],
        "regions": regions,
        "via_stacks": via_stacks(vias, layers, macros, dbu),
        "macro_grids": macro_grids,
        "supply_pins": supply_pins,
    }


def write_description(out_dir):
    tech, block = read_layout()
    dbu, layers, stripes, grid = describe(tech, block)
    grid = {"generated_by": "make handoff: flow/grid_description.py on the final DEF",
            "def": os.path.basename(os.environ["GRID_DEF"]), "def_sha256": sha256(os.environ["GRID_DEF"]),
            "commit": os.environ.get("GRID_COMMIT", "")} | grid

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, f"{DESIGN}_grid.json"), "w") as handle:
        json.dump(grid, handle, indent=1)
        handle.write("\n")

    # One row per stripe, with the region that it belongs to
    roles = {region["region"]: region["role"] for region in grid["regions"]}
    with open(os.path.join(out_dir, f"{DESIGN}_straps.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["region", "role", "net", "layer", "direction", "width_um", "x1_um", "y1_um", "x2_um", "y2_um"])
        for stripe in sorted(stripes, key=lambda s: (layers[s["layer"]]["level"], s["rect"])):
            writer.writerow([stripe["region"], roles[stripe["region"]], stripe["net"], stripe["layer"], stripe["direction"],
                             microns(stripe["width"], dbu)] + [microns(value, dbu) for value in stripe["rect"]])

    with open(os.path.join(out_dir, f"{DESIGN}_supply_pins.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "layer", "edge", "x1_um", "y1_um", "x2_um", "y2_um", "centre_x_um", "centre_y_um"])
        for pin in grid["supply_pins"]:
            writer.writerow([pin["net"], pin["layer"], pin["edge"]] + pin["rect"] + pin["centre"])

    roles = {}
    for region in grid["regions"]:
        roles[region["role"]] = roles.get(region["role"], 0) + 1
    print(f"{len(stripes)} stripes in {len(grid['regions'])} regions ({roles}), "
          f"{len(grid['via_stacks'])} kinds of via stack, {len(grid['supply_pins'])} supply pins")


# Tables for the integration notes

def number(value):
    return "" if value is None else f"{value:g}"


def counts(count):
    return " / ".join(f"{count.get(net, 0)}" for net in ("VDD", "VSS"))


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines


def extent(box):
    return f"({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g})"


def grid_tables(grid, source):
    lines = [f"Generated by ``make integration-tables`` (``flow/grid_description.py``) from {source}.", ""]

    # Rails with one width, pitch and spacing share a row, since the macros cut them into many runs
    groups = []
    for region in grid["regions"]:
        if region["over"] != "core" or region["role"] == "tap feed":
            continue
        key = (region["layer"], region["direction"], region["width"], region["pitch"], region["spacing"])
        if region["role"] == "rail" and groups and groups[-1][0] == key:
            groups[-1][1].append(region)
        else:
            groups.append((key, [region]))
    rows = []
    for _, members in groups:
        first = min(members, key=lambda region: region["offset"])
        if first["pitch_regular"] and all(region["pitch_regular"] for region in members):
            pitch = number(first["pitch"])
        else:
            pitch = ", ".join(number(value) for value in sorted({p for r in members for p in (r["pitches"] or [r["pitch"]])}))
        total = {}
        for region in members:
            for net, count in region["count"].items():
                total[net] = total.get(net, 0) + count
        box = [min(r["extent"][0] for r in members), min(r["extent"][1] for r in members),
               max(r["extent"][2] for r in members), max(r["extent"][3] for r in members)]
        numbers = f"{members[0]['region']} to {members[-1]['region']}" if len(members) > 1 else f"{first['region']}"
        where = f"{len(members)} runs within {extent(box)}" if len(members) > 1 else extent(box)
        rows.append([numbers, first["layer"], f"{first['role']}, {first['direction']}", number(first["width"]), pitch,
                     number(first["spacing"]), f"{first['offset_axis']} = {first['offset']:g} ({first['first_net']})",
                     counts(total), where])
    lines += ["Straps and rails of the core (um). Pitch is centre to centre within one net, spacing is the",
              "edge gap between the two nets within a pair, and the first centre is measured from the die's",
              "origin.", ""]
    lines += list_table(["Region", "Layer", "Kind", "Width", "Pitch", "Spacing", "First centre", "VDD / VSS", "Extent"], rows)

    rows = []
    regions = {region["region"]: region for region in grid["regions"]}
    for macro in grid["macro_grids"]:
        own = [regions[number_] for number_ in macro["regions"]]
        stripes = "; ".join(f"{r['layer']} {r['width']:g} at {number(r['pitch'])}, {counts(r['count'])}" for r in own)
        vias = ", ".join(f"{name} {count}" for name, count in sorted(macro["vias"].items()))
        rows.append([f"``{macro['instance']}``", macro["master"].replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""),
                     stripes or "none", vias or "none"])
    lines += ["", "Macro grids: stripes over each SRAM (layer, width and pitch in um, VDD / VSS count) and the vias",
              "inside its outline.", ""]
    lines += list_table(["Macro", "Size", "Stripes", "Vias"], rows)

    rows = []
    for stack in grid["via_stacks"]:
        cuts = ", ".join(f"{via['cut_layer']} {via['cut_rows']} x {via['cut_columns']}" for via in stack["vias"])
        where = "macros" if stack["in_macros"] == sum(stack["count"].values()) else \
            "core" if not stack["in_macros"] else f"core, {stack['in_macros']} of them over macros"
        rows.append([f"{stack['bottom']} to {stack['top']}", cuts, counts(stack["count"]), where])
    lines += ["", "Via stacks: cut rows x columns of each via in the stack.", ""]
    lines += list_table(["Layers joined", "Cuts", "VDD / VSS", "Where"], rows)

    rows = []
    for pin in grid["supply_pins"]:
        rows.append([pin["net"], pin["edge"], pin["layer"], extent(pin["rect"]), f"({pin['centre'][0]:g}, {pin['centre'][1]:g})"])
    lines += ["", "Supply pins (um).", ""]
    lines += list_table(["Net", "Edge", "Layer", "Rectangle", "Centre"], rows)
    return lines


def ir_table(path, source, worst):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise SystemExit(f"{path}: no windows")
    header = list(rows[0])
    rails = {rail: next((name for name in header if rail.lower() in name.lower()), None) for rail in ("VDD", "VSS")}
    missing = [rail for rail, name in rails.items() if name is None]
    if missing or len(header) < 4:
        raise SystemExit(f"{path}: no drop column for {missing} in {header}")
    corner = header[:4]

    # A window without cells of a rail has an empty field there
    def drop(row, rail):
        text = row[rails[rail]].strip()
        try:
            return float(text) if text else None
        except ValueError as error:
            raise SystemExit(f"{path}: {error}")

    # The first four columns are the window's corners
    def title(name):
        unit = {"_um": " (um)", "_mv": " (mV)", "_mw": " (mW)"}.get(name[-3:], "")
        words = (name[:-3] if unit else name).replace("_", " ").replace("vdd", "VDD").replace("vss", "VSS")
        return words[:1].upper() + words[1:] + unit

    def cell(name, text):
        digits = {"_mv": 2, "_mw": 3}.get(name[-3:])
        return f"{float(text):.{digits}f}" if digits and text.strip() else text

    others = header[4:]
    lines = [f"Generated by ``make integration-tables`` (``flow/grid_description.py``) from {source}.", ""]
    for rail in ("VDD", "VSS"):
        ranked = sorted((row for row in rows if drop(row, rail) is not None), key=lambda row: -drop(row, rail))[:worst]
        if not ranked:
            raise SystemExit(f"{path}: no window with a {rail} drop")
        lines += [f"The {len(ranked)} windows of {len(rows)} with the largest drop on {rail}.", ""]
        table = [[f"({row[corner[0]]}, {row[corner[1]]}) to ({row[corner[2]]}, {row[corner[3]]})"]
                 + [cell(name, row[name]) for name in others] for row in ranked]
        lines += list_table(["Window (um)"] + [title(name) for name in others], table)
        lines.append("")
    return lines[:-1], corner


def readback_table(path, source):
    """Port slack through the Liberty models at the budgets, per interface and corner."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    verdict = [line for line in lines if line.startswith("READBACK ")]
    if len(verdict) != 1:
        raise SystemExit(f"{path}: no verdict line")
    pattern = re.compile(r"^(PASS|FAIL) (\w+): (\w+) (input|output)s, budget ([\d.]+) ns on (\w+): model slack "
                         r"max (\S+) \(netlist (\S+)\), min (\S+) \(netlist (\S+)\)$")
    groups, corners = {}, []
    for line in lines:
        match = pattern.match(line)
        if match:
            _, corner, name, direction, budget, clock, model_max, netlist_max, model_min, netlist_min = match.groups()
            if corner not in corners:
                corners.append(corner)
            key = (name, direction, budget, clock)
            groups.setdefault(key, {})[corner] = f"{model_max} / {model_min} ({netlist_max} / {netlist_min})"
    if not groups:
        raise SystemExit(f"{path}: no port budget lines")
    rows = [[name.replace("_", " "), direction, f"{float(budget):g} on ``{clock}``"] + [cells.get(corner, "") for corner in corners]
            for (name, direction, budget, clock), cells in groups.items()]
    notes = [line[5:] for line in lines if line.startswith("note ")]
    block = [f"Generated by ``make integration-tables`` (``flow/grid_description.py``) from {source}: {verdict[0]}.", ""]
    block += ["Port slack in ns through the Liberty model at the budgets, setup / hold, with the netlist's own",
              "figures from its SPEF in parentheses.", ""]
    block += list_table(["Interface", "Direction", "Budget (ns)"] + corners, rows)
    block += ["", "Notes of the read-back:", ""] + [f"- {note}" for note in notes]
    return block


def splice(doc, name, block):
    begin, end = f".. begin generated {name}", f".. end generated {name}"
    with open(doc) as handle:
        text = handle.read()
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        raise SystemExit(f"{doc}: needs exactly one '{begin}' line before one '{end}' line")
    head, rest = text.split(begin + "\n", 1)
    _, tail = rest.split(end + "\n", 1)
    with open(doc, "w") as handle:
        handle.write(head + begin + "\n\n" + "\n".join(block) + "\n\n" + end + "\n" + tail)


def write_tables(args):
    with open(args.grid) as handle:
        grid = json.load(handle)
    run = args.run
    splice(args.doc, "grid tables", grid_tables(grid, f"the final DEF of {run} (sha256 {grid['def_sha256'][:12]})"))
    if args.ir_windows:
        block, _ = ir_table(args.ir_windows, f"``virus_windows.csv`` of {run}", args.worst)
        splice(args.doc, "IR table", block)
    if args.readback:
        splice(args.doc, "read-back table", readback_table(args.readback, f"``readback.txt`` of {run}"))
    print(f"{args.doc}: tables of {run}")


def main():
    if len(sys.argv) == 1 and "GRID_DEF" in os.environ:
        write_description(os.environ["GRID_OUT"])
        return
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tables", action="store_true", required=True, help="render tables into --doc")
    parser.add_argument("--grid", required=True, help="grid description JSON")
    parser.add_argument("--ir-windows", help="per-window drop table of the virus run")
    parser.add_argument("--worst", type=int, default=8, help="windows listed per rail")
    parser.add_argument("--readback", help="read-back report of the hand-off folder")
    parser.add_argument("--run", required=True, help="the run that made the hand-off folder, as the run table names it")
    parser.add_argument("--doc", required=True, help="document with the generated blocks")
    write_tables(parser.parse_args())


if __name__ == "__main__":
    main()
