#!/usr/bin/env python3
"""Current density in the supply grid from a sign-off run's power-grid analysis."""

import argparse
import collections
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

BOLTZMANN_EV = 8.617333e-5
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_NM = 10000
# The solver merges nodes up to half its node pitch (5 um on the top layers) apart, so a via
# resistor's ends can lie a few um from the cuts it stands for.
VIA_REACH_NM = 15000
# The solver's own totals are printed to three digits
TOTAL_TOLERANCE = 0.02
CLOCK_LIST = 5
CSV_FIELDS = ["section", "net", "layer", "kind", "current_ma", "width_um", "cuts", "density",
              "density_unit", "limit_ma", "fraction", "x_um", "y_um", "detail"]


class InputError(Exception):
    pass


def um(nm):
    return nm / 1000


# Limits

class Limits:
    def __init__(self, path):
        path = Path(path)
        if not path.is_file():
            raise InputError(f"{path}: missing limits file")
        try:
            data = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}") from None
        self.path = path
        self.source = data.get("source")
        if not isinstance(self.source, str) or not self.source:
            raise InputError(f"{path}: no source")
        temperature = data.get("temperature") or {}
        values = {name: self.positive(temperature, name, f"[temperature] {name}")
                  for name in ("specified_c", "junction_c", "activation_ev", "current_exponent")}
        self.specified_c = values["specified_c"]
        self.junction_c = values["junction_c"]
        self.activation_ev = values["activation_ev"]
        self.exponent = values["current_exponent"]
        kelvin = 273.15
        self.derating = math.exp(-self.activation_ev / (self.exponent * BOLTZMANN_EV)
                                 * (1 / (self.specified_c + kelvin) - 1 / (self.junction_c + kelvin)))
        self.margin = self.positive(data.get("load") or {}, "margin", "[load] margin")
        self.metal = {}
        for layer, entry in (data.get("metal") or {}).items():
            if not isinstance(entry, dict):
                raise InputError(f"{path}: [metal] {layer} must give ma_per_um and narrow_um")
            narrow = entry.get("narrow_um")
            if not isinstance(narrow, (int, float)) or narrow < 0:
                raise InputError(f"{path}: [metal] {layer} has no narrow_um of 0 or more")
            self.metal[layer] = (self.positive(entry, "ma_per_um", f"[metal] {layer}"), float(narrow))
        self.cut = {layer: self.positive({"value": value}, "value", f"[cut] {layer}")
                    for layer, value in (data.get("cut") or {}).items()}

    def positive(self, table, name, where):
        value = table.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) \
                or value <= 0:
            raise InputError(f"{self.path}: {where} must be a positive number")
        return float(value)

    def metal_ma(self, layer, width_um):
        if layer not in self.metal:
            raise InputError(f"{self.path}: no limit for {layer}, which carries current")
        per_um, narrow = self.metal[layer]
        return per_um * self.derating * max(width_um, narrow)

    def cut_ma(self, layer):
        if layer not in self.cut:
            raise InputError(f"{self.path}: no limit for {layer}, which carries current")
        return self.cut[layer] * self.derating


# LEF

def lef_blocks(text, keyword):
    return re.findall(rf"^\s*{keyword}\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)


class Lef:
    def __init__(self, paths):
        self.layers = []
        self.kinds = {}
        self.densities = {}
        self.masters = {}
        for path in paths:
            path = Path(path)
            if not path.is_file():
                raise InputError(f"{path}: missing LEF")
            text = re.sub(r"#.*", "", path.read_text())
            for name, body in lef_blocks(text, "LAYER"):
                kind = re.search(r"\bTYPE\s+(\w+)", body)
                if not kind or name in self.kinds:
                    continue
                self.kinds[name] = kind[1]
                if kind[1] in ("ROUTING", "CUT"):
                    self.layers.append(name)
                density = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([-\d.eE+]+)\s*;", body)
                if density:
                    self.densities[name] = float(density[1])
            for name, body in lef_blocks(text, "MACRO"):
                self.masters[name] = self.read_master(body)
        for needed in ("Metal1", "TopMetal2"):
            if needed not in self.kinds:
                raise InputError(f"the LEFs have no layer {needed}")

    @staticmethod
    def read_master(body):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
        pins = {}
        for pin, pin_body in lef_blocks(body, "PIN"):
            use = re.search(r"\bUSE\s+(\w+)", pin_body)
            direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
            rects = []
            if use and use[1] in ("POWER", "GROUND"):
                for layer, shapes in re.findall(r"\bLAYER\s+(\S+)\s*;(.*?)(?=\bLAYER\b|\bEND\b)", pin_body, re.S):
                    for box in re.findall(r"\bRECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                          shapes):
                        x0, y0, x1, y1 = (round(float(value) * 1000) for value in box)
                        rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            pins[pin] = {"use": use[1] if use else "SIGNAL", "direction": direction[1] if direction else "INOUT",
                         "rects": rects}
        return {"kind": kind[1] if kind else "CORE", "pins": pins,
                "size": (round(float(size[1]) * 1000), round(float(size[2]) * 1000)) if size else (0, 0)}

    def level(self, layer):
        if layer not in self.layers:
            raise InputError(f"no layer {layer} in the technology LEF")
        return self.layers.index(layer)

    def cut_between(self, lower, upper):
        low, high = sorted((self.level(lower), self.level(upper)))
        cuts = [name for name in self.layers[low + 1:high] if self.kinds[name] == "CUT"]
        if high - low != 2 or len(cuts) != 1:
            raise InputError(f"{lower} and {upper} are not neighbouring routing layers")
        return cuts[0]


def place(orient, width, height, x, y, box):
    """A box of a master, in nm of its own frame, placed at x, y with the DEF orientation."""
    x0, y0, x1, y1 = box
    corners = {
        "N": lambda px, py: (px, py), "S": lambda px, py: (width - px, height - py),
        "FN": lambda px, py: (width - px, py), "FS": lambda px, py: (px, height - py),
        "W": lambda px, py: (height - py, px), "E": lambda px, py: (py, width - px),
        "FW": lambda px, py: (py, px), "FE": lambda px, py: (height - py, width - px),
    }
    if orient not in corners:
        raise InputError(f"unknown orientation {orient}")
    (ax, ay), (bx, by) = corners[orient](x0, y0), corners[orient](x1, y1)
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


# DEF

# A pin's shapes turn about its own origin: x' = a x + b y, y' = c x + d y
TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
         "W": (0, -1, 1, 0), "E": (0, 1, -1, 0), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def section(text, name, path, needed=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match and needed:
        raise InputError(f"{path}: no {name} section")
    return match[1] if match else ""


class Shape:
    __slots__ = ("box", "kind")

    def __init__(self, box, kind):
        self.box = box
        self.kind = kind


class ShapeIndex:
    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, layer, shape):
        x0, y0, x1, y1 = shape.box
        for bx in range(x0 // BUCKET_NM, x1 // BUCKET_NM + 1):
            for by in range(y0 // BUCKET_NM, y1 // BUCKET_NM + 1):
                self.buckets[layer, bx, by].append(shape)

    def at(self, layer, x, y):
        return [shape for shape in self.buckets.get((layer, x // BUCKET_NM, y // BUCKET_NM), ())
                if shape.box[0] <= x <= shape.box[2] and shape.box[1] <= y <= shape.box[3]]


class Def:
    def __init__(self, path, lef, nets):
        path = Path(path)
        if not path.is_file():
            raise InputError(f"{path}: missing DEF")
        raw = path.read_bytes()
        self.sha256 = hashlib.sha256(raw).hexdigest()
        text = raw.decode()
        self.path = path
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not units:
            raise InputError(f"{path}: no UNITS")
        self.dbu = int(units[1])
        die = re.search(r"^DIEAREA (.*?);", text, re.M)
        if not die:
            raise InputError(f"{path}: no DIEAREA")
        points = [(self.nm(x), self.nm(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
        self.die = (min(x for x, _ in points), min(y for _, y in points),
                    max(x for x, _ in points), max(y for _, y in points))
        self.lef = lef
        self.shapes = ShapeIndex()
        self.vias = self.read_vias(section(text, "VIAS", path, needed=False))
        self.read_components(section(text, "COMPONENTS", path))
        self.sites = {net: [] for net in nets}
        self.read_special(section(text, "SPECIALNETS", path), nets)
        self.pins = self.read_pins(section(text, "PINS", path), nets)
        self.clock_drivers = self.read_clock_drivers(section(text, "NETS", path))
        self.cell_pins_done = set()
        self.cell_pins_added = set()

    def nm(self, value):
        return int(value) * 1000 // self.dbu

    def read_vias(self, text):
        vias = {}
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", text, re.M | re.S):
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            if layers:
                if "PATTERN" in body:
                    raise InputError(f"{self.path}: via {name} has a cut PATTERN, whose cuts are not counted here")
                fields = {}
                for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2),
                                   ("ORIGIN", 2), ("OFFSET", 4)):
                    found = re.search(rf"\+\s*{key}\s+" + r"\s+".join([r"(-?\d+)"] * count), body)
                    fields[key] = [int(value) for value in found.groups()] if found else None
                for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE"):
                    if fields[key] is None:
                        raise InputError(f"{self.path}: via {name} has no {key}")
                rows, columns = fields["ROWCOL"] or (1, 1)
                origin = fields["ORIGIN"] or (0, 0)
                offset = fields["OFFSET"] or (0, 0, 0, 0)
                size, space, enclosure = fields["CUTSIZE"], fields["CUTSPACING"], fields["ENCLOSURE"]
                half_x = (columns * size[0] + (columns - 1) * space[0]) / 2
                half_y = (rows * size[1] + (rows - 1) * space[1]) / 2
                rects = {
                    layers[1]: (offset[0] - half_x - enclosure[0], offset[1] - half_y - enclosure[1],
                                offset[0] + half_x + enclosure[0], offset[1] + half_y + enclosure[1]),
                    layers[3]: (offset[2] - half_x - enclosure[2], offset[3] - half_y - enclosure[3],
                                offset[2] + half_x + enclosure[2], offset[3] + half_y + enclosure[3]),
                    layers[2]: (-half_x, -half_y, half_x, half_y),
                }
                rects = {layer: tuple(self.nm(round(value + origin[index % 2])) for index, value in enumerate(box))
                         for layer, box in rects.items()}
                vias[name] = {"bottom": layers[1], "cut": layers[2], "top": layers[3], "cuts": rows * columns,
                              "rects": rects}
                continue
            rects = collections.defaultdict(list)
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
                x0, y0, x1, y1 = (self.nm(value) for value in (x0, y0, x1, y1))
                rects[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            cut_layers = [layer for layer in rects if self.lef.kinds.get(layer) == "CUT"]
            metal_layers = sorted((layer for layer in rects if self.lef.kinds.get(layer) == "ROUTING"),
                                  key=self.lef.level)
            if len(cut_layers) != 1 or len(metal_layers) != 2:
                raise InputError(f"{self.path}: cannot parse via {name}")
            cut = cut_layers[0]
            boxes = {layer: (min(r[0] for r in rects[layer]), min(r[1] for r in rects[layer]),
                             max(r[2] for r in rects[layer]), max(r[3] for r in rects[layer]))
                     for layer in rects}
            vias[name] = {"bottom": metal_layers[0], "cut": cut, "top": metal_layers[1],
                          "cuts": len(rects[cut]), "rects": boxes}
        return vias

    def read_components(self, text):
        self.instances = {}
        self.instance_buckets = collections.defaultdict(list)
        for statement in text.split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not found:
                if statement.strip():
                    raise InputError(f"{self.path}: cannot parse component '{statement.strip()[:80]}'")
                continue
            name, master, rest = found.groups()
            placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if not placed:
                continue
            if master not in self.lef.masters:
                raise InputError(f"{self.path}: {name} is a {master}, which no LEF has")
            width, height = self.lef.masters[master]["size"]
            orient = placed[3]
            x, y = self.nm(placed[1]), self.nm(placed[2])
            box = place(orient, width, height, x, y, (0, 0, width, height))
            name = name.replace("\\", "")
            instance = {"name": name, "master": master, "orient": orient, "x": x, "y": y, "box": box}
            self.instances[name] = instance
            if self.lef.masters[master]["kind"] == "BLOCK":
                self.add_pin_shapes(instance, "macro pin")
            else:
                for bx in range(box[0] // BUCKET_NM, box[2] // BUCKET_NM + 1):
                    for by in range(box[1] // BUCKET_NM, box[3] // BUCKET_NM + 1):
                        self.instance_buckets[bx, by].append(instance)

    def add_pin_shapes(self, instance, kind):
        master = self.lef.masters[instance["master"]]
        width, height = master["size"]
        for entry in master["pins"].values():
            for layer, *box in entry["rects"]:
                placed = place(instance["orient"], width, height, instance["x"], instance["y"], box)
                self.shapes.add(layer, Shape(placed, kind))

    def add_cell_pins_near(self, x, y):
        """Cell pin shapes are indexed only where a resistor needs them, because there are millions."""
        key = (x // BUCKET_NM, y // BUCKET_NM)
        if key in self.cell_pins_done:
            return
        self.cell_pins_done.add(key)
        for instance in self.instance_buckets.get(key, ()):
            if instance["name"] not in self.cell_pins_added:
                self.cell_pins_added.add(instance["name"])
                self.add_pin_shapes(instance, "cell pin")

    def read_special(self, text, nets):
        found = set()
        for chunk in re.split(r"\n\s*-\s+", "\n" + text)[1:]:
            net = chunk.split()[0]
            if net not in nets:
                continue
            found.add(net)
            body = re.sub(r"^.*?(?=\+\s*(?:ROUTED|FIXED|COVER)\b)", "", chunk, count=1, flags=re.S)
            body = body.rstrip().rstrip(";")
            for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\bNEW\s", body):
                statement = re.sub(r"\+\s*USE\s+\w+", "", statement).strip()
                if statement:
                    self.read_wire(net, statement)
        missing = [net for net in nets if net not in found]
        if missing:
            raise InputError(f"{self.path}: no special net {', '.join(missing)}")

    def read_wire(self, net, statement):
        head = re.match(r"(\S+)\s+(\d+)((?:\s*\+\s*(?:SHAPE|MASK|STYLE)\s+\S+)*)\s*(.*)", statement, re.S)
        if not head:
            raise InputError(f"{self.path}: cannot parse a wire of {net}: '{statement[:80]}'")
        layer, width, options, path = head.groups()
        shape = re.search(r"SHAPE\s+(\S+)", options)
        kind = {"FOLLOWPIN": "rail", "STRIPE": "strap", "RING": "ring"}.get(shape[1] if shape else "", "wire")
        half = self.nm(width) // 2
        tokens = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|([A-Za-z_]\S*)", path)
        if not tokens or "".join(re.findall(r"\(.*?\)|[A-Za-z_]\S*", path)).replace(" ", "") != \
                re.sub(r"\s", "", path):
            raise InputError(f"{self.path}: cannot parse a wire of {net}: '{statement[:80]}'")
        point = None
        for x, y, via in tokens:
            if via:
                if point is None or via not in self.vias:
                    raise InputError(f"{self.path}: {net} places via {via}, which the DEF does not define")
                definition = self.vias[via]
                for via_layer, box in definition["rects"].items():
                    placed = (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3])
                    if via_layer == definition["cut"]:
                        self.sites[net].append((placed, via))
                    else:
                        self.shapes.add(via_layer, Shape(placed, "via pad"))
                continue
            new = (point[0] if x == "*" else self.nm(x), point[1] if y == "*" else self.nm(y)) \
                if point else (self.nm(x), self.nm(y))
            if point and new != point:
                if new[0] != point[0] and new[1] != point[1]:
                    raise InputError(f"{self.path}: {net} has a diagonal wire on {layer}")
                if new[1] == point[1]:
                    box = (min(point[0], new[0]), point[1] - half, max(point[0], new[0]), point[1] + half)
                else:
                    box = (point[0] - half, min(point[1], new[1]), point[0] + half, max(point[1], new[1]))
                self.shapes.add(layer, Shape(box, kind))
            point = new

    def read_pins(self, text, nets):
        pins = {net: [] for net in nets}
        for chunk in re.split(r"\n\s*-\s+", "\n" + text)[1:]:
            net = re.search(r"\+\s*NET\s+(\S+)", chunk)
            if not net or net[1] not in nets:
                continue
            for port in re.split(r"\+\s*PORT\b", chunk):
                shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                    port)
                spot = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
                if not shapes and not spot:
                    continue
                if not shapes or not spot:
                    raise InputError(f"{self.path}: cannot parse a port of pin {net[1]}")
                turn = TURNS.get(spot[3])
                if turn is None:
                    raise InputError(f"{self.path}: pin {net[1]} has orientation {spot[3]}")
                for layer, *corners in shapes:
                    corners = [(turn[0] * int(x) + turn[1] * int(y), turn[2] * int(x) + turn[3] * int(y))
                               for x, y in (corners[0:2], corners[2:4])]
                    xs = [self.nm(int(spot[1]) + x) for x, _ in corners]
                    ys = [self.nm(int(spot[2]) + y) for _, y in corners]
                    box = (min(xs), min(ys), max(xs), max(ys))
                    pins[net[1]].append({"layer": layer, "box": box, "name": self.pin_name(box)})
                    self.shapes.add(layer, Shape(box, "pin"))
        for net, found in pins.items():
            if not found:
                raise InputError(f"{self.path}: supply net {net} has no pin")
        return pins

    def pin_name(self, box):
        left, bottom, right, top = self.die
        if box[0] <= left:
            return "west", um((box[1] + box[3]) / 2), box[3] - box[1]
        if box[2] >= right:
            return "east", um((box[1] + box[3]) / 2), box[3] - box[1]
        if box[1] <= bottom:
            return "south", um((box[0] + box[2]) / 2), box[2] - box[0]
        return "north", um((box[0] + box[2]) / 2), box[2] - box[0]

    def read_clock_drivers(self, text):
        drivers = {}
        for chunk in re.split(r"\n\s*-\s+", "\n" + text)[1:]:
            head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", chunk)[0]
            if not re.search(r"\+\s*USE\s+CLOCK\b", head):
                continue
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                placed = self.instances.get(instance.replace("\\", ""))
                if not placed:
                    continue
                master = self.lef.masters[placed["master"]]
                if master["kind"] != "BLOCK" and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    drivers[placed["name"]] = placed
        return drivers


# Analysis output

class Segment:
    __slots__ = ("layer0", "x0", "y0", "layer1", "x1", "y1", "amps")

    def __init__(self, layer0, x0, y0, layer1, x1, y1, amps):
        self.layer0, self.x0, self.y0 = layer0, x0, y0
        self.layer1, self.x1, self.y1 = layer1, x1, y1
        self.amps = amps


def read_currents(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    segments = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip() for name in next(reader, [])]
        if header != CURRENT_COLUMNS:
            raise InputError(f"{path}: header is '{','.join(header)}', not '{','.join(CURRENT_COLUMNS)}'")
        for line, row in enumerate(reader, start=2):
            try:
                if len(row) != 7 or not row[0] or not row[3]:
                    raise ValueError
                x0, y0, x1, y1, amps = (float(row[index]) for index in (1, 2, 4, 5, 6))
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amps)) or amps < 0:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path} line {line}: cannot parse '{','.join(row)[:80]}'") from None
            segments.append(Segment(row[0], round(x0 * 1000), round(y0 * 1000),
                                    row[3], round(x1 * 1000), round(y1 * 1000), amps))
    if not segments:
        raise InputError(f"{path}: header only, no rows")
    return segments


def read_totals(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    text = path.read_text()
    power = re.search(r"^Total power\s*:\s*(\S+)\s*W", text, re.M)
    volts = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", text, re.M)
    if not power or not volts:
        raise InputError(f"{path}: no total power or supply voltage, so the analysis did not finish")
    return float(power[1]), float(volts[1])


# Checks

class Finding:
    def __init__(self, section_name, net, layer, kind, current_ma, width_um, cuts, density, unit, limit_ma,
                 x_nm, y_nm, detail):
        self.section = section_name
        self.net = net
        self.layer = layer
        self.kind = kind
        self.current_ma = current_ma
        self.width_um = width_um
        self.cuts = cuts
        self.density = density
        self.unit = unit
        self.limit_ma = limit_ma
        self.fraction = current_ma / limit_ma
        self.x_um = um(x_nm)
        self.y_um = um(y_nm)
        self.detail = detail
        self.span = None

    def row(self):
        return {"section": self.section, "net": self.net, "layer": self.layer, "kind": self.kind,
                "current_ma": f"{self.current_ma:.4g}",
                "width_um": "" if self.width_um is None else f"{self.width_um:g}",
                "cuts": "" if self.cuts is None else self.cuts, "density": f"{self.density:.4g}",
                "density_unit": self.unit, "limit_ma": f"{self.limit_ma:.4g}", "fraction": f"{self.fraction:.3f}",
                "x_um": f"{self.x_um:.3f}", "y_um": f"{self.y_um:.3f}", "detail": self.detail}


def width_across(shape, horizontal):
    x0, y0, x1, y1 = shape.box
    return (y1 - y0) if horizontal else (x1 - x0)


GRID_KINDS = ("rail", "strap", "ring", "wire", "pin", "via pad")


def conductor(layout, layer, segment):
    """The kind and width (nm) of the conductor under a resistor on one layer. The solver calls a
    resistor horizontal when it runs further in x than in y, and takes the width across that."""
    horizontal = abs(segment.x1 - segment.x0) > abs(segment.y1 - segment.y0)
    for attempt in range(2):
        ends = [layout.shapes.at(layer, segment.x0, segment.y0), layout.shapes.at(layer, segment.x1, segment.y1)]
        common = [shape for shape in ends[0] if shape in ends[1]]
        if common:
            grid = [shape for shape in common if shape.kind in GRID_KINDS] or common
            best = max(grid, key=lambda shape: width_across(shape, horizontal))
            return best.kind, width_across(best, horizontal)
        if ends[0] and ends[1]:
            narrow = min((max(end, key=lambda shape: width_across(shape, horizontal)) for end in ends),
                         key=lambda shape: width_across(shape, horizontal))
            return narrow.kind, width_across(narrow, horizontal)
        if attempt == 0:
            layout.add_cell_pins_near(segment.x0, segment.y0)
            layout.add_cell_pins_near(segment.x1, segment.y1)
    raise InputError(f"no shape of the DEF or the LEFs on {layer} holds the resistor from "
                     f"({um(segment.x0):.4f}, {um(segment.y0):.4f}) to ({um(segment.x1):.4f}, {um(segment.y1):.4f})")


def box_distance(box, x, y):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return math.hypot(dx, dy)


class Rail:
    def __init__(self, net, segments, layout, lef, limits):
        self.net = net
        self.segments = segments
        self.sites = layout.sites[net]
        self.site_buckets = collections.defaultdict(list)
        for index, (box, via) in enumerate(self.sites):
            cut = layout.vias[via]["cut"]
            for bx in range(box[0] // BUCKET_NM, box[2] // BUCKET_NM + 1):
                for by in range(box[1] // BUCKET_NM, box[3] // BUCKET_NM + 1):
                    self.site_buckets[cut, bx, by].append(index)

        # Resistors
        self.metal = []
        self.kinds = collections.Counter()
        self.via_peaks = collections.defaultdict(float)
        arrays = collections.defaultdict(float)
        largest = collections.defaultdict(float)
        resistors = collections.Counter()
        for segment in segments:
            for layer in (segment.layer0, segment.layer1):
                if lef.kinds.get(layer) != "ROUTING":
                    raise InputError(f"{net}: resistor on {layer}, which is not a routing layer of the LEF")
            if segment.layer0 != segment.layer1:
                cut = lef.cut_between(segment.layer0, segment.layer1)
                limits.cut_ma(cut)
                site = self.find_site(cut, segment)
                arrays[site] += segment.amps
                resistors[site] += 1
                largest[site] = max(largest[site], segment.amps)
                self.kinds["via"] += 1
                continue
            kind, width = conductor(layout, segment.layer0, segment)
            self.kinds[kind] += 1
            current = segment.amps * 1e3 * limits.margin
            finding = Finding("metal", net, segment.layer0, kind, current, um(width), None, current / um(width),
                              "mA/um", limits.metal_ma(segment.layer0, um(width)),
                              (segment.x0 + segment.x1) // 2, (segment.y0 + segment.y1) // 2, "")
            finding.span = (min(segment.x0, segment.x1), max(segment.x0, segment.x1))
            self.metal.append(finding)

        # Via arrays, with the current shared evenly over the cuts
        self.vias = []
        for site, amps in arrays.items():
            box, via = self.sites[site]
            cut = layout.vias[via]["cut"]
            cuts = layout.vias[via]["cuts"]
            current = amps * 1e3 * limits.margin
            # An array that the solver keeps as one resistor has all its cuts in it
            single = largest[site] / (cuts if resistors[site] == 1 else 1)
            self.via_peaks[cut] = max(self.via_peaks[cut], single)
            self.vias.append(Finding("via", net, cut, via, current, None, cuts, current / cuts, "mA/cut",
                                     limits.cut_ma(cut) * cuts, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2,
                                     f"{resistors[site]} resistors"))

    def find_site(self, cut, segment):
        best = None
        for x, y in ((segment.x0, segment.y0), (segment.x1, segment.y1)):
            for bx in range((x - VIA_REACH_NM) // BUCKET_NM, (x + VIA_REACH_NM) // BUCKET_NM + 1):
                for by in range((y - VIA_REACH_NM) // BUCKET_NM, (y + VIA_REACH_NM) // BUCKET_NM + 1):
                    for site in self.site_buckets.get((cut, bx, by), ()):
                        box = self.sites[site][0]
                        distance = box_distance(box, segment.x0, segment.y0) + box_distance(box, segment.x1, segment.y1)
                        if best is None or distance < best[0]:
                            best = (distance, site)
        if best is None or best[0] > VIA_REACH_NM:
            raise InputError(f"{self.net}: no {cut} array of the DEF lies within {um(VIA_REACH_NM):g} um of the "
                             f"resistor from ({um(segment.x0):.4f}, {um(segment.y0):.4f}) to "
                             f"({um(segment.x1):.4f}, {um(segment.y1):.4f})")
        return best[1]


# Pins and clock drivers

def pin_findings(net, rail, layout, limits):
    """The current of each pin is the current that leaves the solver's source nodes, which are
    the nodes of the pin's layer inside the pin."""
    findings = []
    for pin in layout.pins[net]:
        box = pin["box"]

        def inside(layer, x, y):
            return layer == pin["layer"] and box[0] <= x <= box[2] and box[1] <= y <= box[3]

        amps = 0.0
        nodes = 0
        for segment in rail.segments:
            first = inside(segment.layer0, segment.x0, segment.y0)
            second = inside(segment.layer1, segment.x1, segment.y1)
            nodes += first + second
            if first != second:
                amps += segment.amps
        if not nodes:
            raise InputError(f"{net}: no node of the analysis lies in the pin at ({um(box[0]):g}, {um(box[1]):g})")
        edge, position, width = pin["name"]
        current = amps * 1e3 * limits.margin
        findings.append(Finding("pin", net, pin["layer"], f"{edge} {position:g} um", current, um(width), None,
                                current / um(width), "mA/um", limits.metal_ma(pin["layer"], um(width)),
                                (box[0] + box[2]) // 2, (box[1] + box[3]) // 2, ""))
    return findings


def clock_rail_findings(layout, rails):
    """Rail resistors on Metal1 that run along a clock driver, at its top or bottom edge."""
    by_height = collections.defaultdict(list)
    for rail in rails:
        for finding in rail.metal:
            if finding.layer == "Metal1" and finding.kind == "rail":
                by_height[round(finding.y_um * 1000)].append(finding)
    findings = []
    for name, instance in sorted(layout.clock_drivers.items()):
        x0, y0, x1, y1 = instance["box"]
        worst = None
        for height in (y0, y1):
            for finding in by_height.get(height, ()):
                if finding.span[0] < x1 and finding.span[1] > x0 and (worst is None or finding.fraction > worst.fraction):
                    worst = finding
        if worst is None:
            raise InputError(f"no Metal1 rail resistor of the analysis runs along clock driver {name}")
        driver = Finding("clock", worst.net, "Metal1", instance["master"], worst.current_ma, worst.width_um, None,
                         worst.density, worst.unit, worst.limit_ma, round(worst.x_um * 1000),
                         round(worst.y_um * 1000), name)
        findings.append(driver)
    if not findings:
        raise InputError(f"{layout.path}: no clock net has a cell driving it")
    return findings


# Report

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def metal_row(finding):
    return [finding.layer, finding.net, finding.kind, f"{finding.current_ma:.3f}", f"{finding.width_um:g}",
            f"{finding.density:.3f}", f"{finding.limit_ma:.3f}", f"{finding.fraction:.3f}",
            f"({finding.x_um:.2f}, {finding.y_um:.2f})"]


def worst_by_layer(findings, order):
    worst = {}
    for finding in findings:
        if finding.layer not in worst or finding.fraction > worst[finding.layer].fraction:
            worst[finding.layer] = finding
    return [worst[layer] for layer in order if layer in worst]


def write_report(args, run_label, layout, lef, limits, rails, pins, clocks, totals):
    metal = [finding for rail in rails for finding in rail.metal]
    vias = [finding for rail in rails for finding in rail.vias]
    grid = [finding for finding in metal if finding.kind in GRID_KINDS]
    owned = [finding for finding in metal if finding.kind not in GRID_KINDS]
    carrying = sorted({finding.layer for finding in metal + vias}, key=lef.level)

    lines = ["Current density in the supply grid",
             f"Generated by flow/em_report.py from {run_label}",
             f"DEF {layout.path} (sha256 {layout.sha256[:12]}), limits {limits.path}",
             "",
             f"Load: the analysis's currents times {limits.margin:g}. Limits: {limits.source}, for "
             f"{limits.specified_c:g} C, derated to {limits.junction_c:g} C by {limits.derating:.3f} "
             f"(Black, n = {limits.exponent:g}, Ea = {limits.activation_ev:g} eV).",
             "",
             "Limits (metal in mA per um of width, cuts in mA per cut)", ""]
    rows = []
    for layer in carrying:
        if layer in limits.metal:
            figure = limits.metal[layer][0]
        else:
            figure = limits.cut[layer]
        lef_figure = lef.densities.get(layer)
        rows.append([layer, f"{figure:g}", "none" if lef_figure is None else f"{lef_figure:g}",
                     f"{figure * limits.derating:.3f}"])
    lines += table(["Layer", "Specification", "LEF", f"At {limits.junction_c:g} C"], rows)

    kinds = [kind for kind in GRID_KINDS + ("cell pin", "macro pin", "via") if any(rail.kinds[kind] for rail in rails)]
    lines += ["", "Resistors of the analysis by the conductor they lie on", ""]
    lines += table(["Net"] + kinds, [[rail.net] + [rail.kinds[kind] for kind in kinds] for rail in rails])

    headers = ["Layer", "Net", "Kind", "mA", "Width um", "mA/um", "Limit mA", "Fraction", "Location um"]
    lines += ["", "Worst line of the grid per metal layer", ""]
    lines += table(headers, [metal_row(finding) for finding in worst_by_layer(grid, carrying)])
    if owned:
        lines += ["", "Worst line inside the cells' and SRAMs' own supply pins", ""]
        lines += table(headers, [metal_row(finding) for finding in worst_by_layer(owned, carrying)])

    lines += ["", "Worst via array per cut layer (current shared evenly over the cuts)", ""]
    lines += table(["Layer", "Net", "Array mA", "Cuts", "mA/cut", "Limit mA/cut", "Fraction", "Location um", "Via"],
                   [[finding.layer, finding.net, f"{finding.current_ma:.3f}", finding.cuts, f"{finding.density:.4f}",
                     f"{finding.limit_ma / finding.cuts:.3f}", f"{finding.fraction:.3f}",
                     f"({finding.x_um:.2f}, {finding.y_um:.2f})", finding.kind]
                    for finding in worst_by_layer(vias, carrying)])
    lines += ["", "Bound per cut layer if the largest resistor of an array of several stood for one cut", ""]
    rows = []
    for layer in carrying:
        peak = max((rail.via_peaks[layer] for rail in rails if layer in rail.via_peaks), default=None)
        if peak is not None:
            current = peak * 1e3 * limits.margin
            rows.append([layer, f"{current:.4f}", f"{current / limits.cut_ma(layer):.3f}"])
    lines += table(["Layer", "mA per cut", "Fraction"], rows)

    ranked = sorted(clocks, key=lambda finding: -finding.fraction)
    lines += ["", f"Metal1 rails along the {len(clocks)} clock drivers, worst {min(CLOCK_LIST, len(ranked))}", ""]
    lines += table(["Driver", "Cell", "Net", "mA", "mA/um", "Limit mA", "Fraction", "Location um"],
                   [[finding.detail, finding.kind, finding.net, f"{finding.current_ma:.4f}", f"{finding.density:.4f}",
                     f"{finding.limit_ma:.3f}", f"{finding.fraction:.3f}", f"({finding.x_um:.2f}, {finding.y_um:.2f})"]
                    for finding in ranked[:CLOCK_LIST]])

    lines += ["", "Supply pins", ""]
    lines += table(["Pin", "Net", "Layer", "mA", "Width um", "mA/um", "Limit mA", "Fraction"],
                   [[finding.kind, finding.net, finding.layer, f"{finding.current_ma:.2f}", f"{finding.width_um:g}",
                     f"{finding.density:.3f}", f"{finding.limit_ma:.1f}", f"{finding.fraction:.3f}"]
                    for finding in pins])
    lines += [""]
    for net, (pin_ma, expected_ma) in totals.items():
        count = sum(1 for finding in pins if finding.net == net)
        lines.append(f"{net}: {pin_ma:.2f} mA over {count} taps, {pin_ma / count:.2f} mA per tap on average "
                     f"(the analysis's total power gives {expected_ma:.2f} mA at this load).")

    every = metal + vias + pins
    over = sorted((finding for finding in every if finding.fraction > 1.0), key=lambda finding: -finding.fraction)
    worst = max(every, key=lambda finding: finding.fraction)
    lines.append("")
    for finding in over[:20]:
        lines.append(f"FAIL: {finding.net} {finding.layer} {finding.kind} at ({finding.x_um:.2f}, {finding.y_um:.2f}) "
                     f"um carries {finding.current_ma:.4g} mA, {finding.fraction:.2f} of its {finding.limit_ma:.4g} mA")
    if len(over) > 20:
        lines.append(f"FAIL: {len(over) - 20} more lines, arrays or pins over their limits")
    if not over:
        lines.append(f"PASS: worst fraction {worst.fraction:.3f} ({worst.net} {worst.layer} {worst.kind} at "
                     f"({worst.x_um:.2f}, {worst.y_um:.2f}) um)")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "em_report.txt").write_text("\n".join(lines) + "\n")
    with open(out / "em_report.csv", "w", newline="") as handle:
        handle.write(f"# Generated by flow/em_report.py from {run_label}\n")
        writer = csv.DictWriter(handle, fieldnames=CSV_FIELDS)
        writer.writeheader()
        for finding in (worst_by_layer(grid, carrying) + worst_by_layer(owned, carrying)
                        + worst_by_layer(vias, carrying) + ranked[:CLOCK_LIST] + pins):
            writer.writerow(finding.row())
    print("\n".join(lines))
    return 1 if over else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="sign-off run folder with ir/ and report.json")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF that the run analysed")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--frozen-start", action="append", default=[],
                        help="a DEF that the run read only as an ECO's frozen start, as report.json names it")
    args = parser.parse_args()
    try:
        run = Path(args.run)
        report_path = run / "report.json"
        if not report_path.is_file():
            raise InputError(f"{report_path}: missing")
        try:
            report = json.loads(report_path.read_text())
        except json.JSONDecodeError as error:
            raise InputError(f"{report_path}: not JSON ({error})") from None
        limits = Limits(args.limits)
        lef = Lef(args.lef)
        layout = Def(args.def_path, lef, args.nets)
        inputs = report.get("inputs") or {}
        missing_starts = [name for name in args.frozen_start if name not in inputs]
        if missing_starts:
            raise InputError(f"{report_path}: names no input {missing_starts[0]}")
        analysed = [digest for name, digest in inputs.items()
                    if name.endswith(".def") and name not in args.frozen_start]
        if len(analysed) != 1:
            raise InputError(f"{report_path}: names {len(analysed)} DEFs, so the analysed layout is unknown")
        if analysed[0] != layout.sha256:
            raise InputError(f"{report_path}: the run read a DEF with sha256 {analysed[0][:12]}, "
                             f"not {layout.path} ({layout.sha256[:12]})")
        run_label = str(run)

        supply = None
        rails, pins, totals = [], [], {}
        for net in args.nets:
            power, volts = read_totals(run / "ir" / f"{net}.log")
            supply = supply or (volts if volts > 0 else None)
            rail = Rail(net, read_currents(run / "ir" / f"{net}.current.csv"), layout, lef, limits)
            rails.append(rail)
            found = pin_findings(net, rail, layout, limits)
            pins += found
            totals[net] = (sum(finding.current_ma for finding in found), power, limits.margin)
        if not supply:
            raise InputError(f"{run / 'ir'}: no log gives a supply voltage above 0")
        for net, (pin_ma, power, margin) in totals.items():
            expected = power / supply * 1e3 * margin
            if abs(pin_ma - expected) > TOTAL_TOLERANCE * expected:
                raise InputError(f"{net}: the pins carry {pin_ma:.2f} mA, but the analysis's total power "
                                 f"gives {expected:.2f} mA")
            totals[net] = (pin_ma, expected)
        clocks = clock_rail_findings(layout, rails)
        return write_report(args, run_label, layout, lef, limits, rails, pins, clocks, totals)
    except InputError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
