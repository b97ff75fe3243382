#!/usr/bin/env python3
"""Static IR drop report, hot spots, supply paths, unit power and maps from two sign-off runs."""

import argparse
import bisect
import collections
import csv
import hashlib
import heapq
import itertools
import json
import math
import re
import sys
import tomllib
from pathlib import Path

import numpy

WINDOW_UM = 50.0
NEIGHBOUR_UM = 50.0
HOT_SHARE = 0.8
MAP_BIN_UM = 8.0
VIRUS_POWER_MARGIN = 1.25
FOOT_REACH_UM = 3.0
FEED_SLACK = 0.03
LIST_NEIGHBOURS = 10

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
POWER_COLUMNS = ["instance", "cell", "total_w"]
WORKLOADS = ("virus", "sustained")

CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clknet|cts|macro_clock_buffer)")
UNNAMED_NAME = re.compile(r"^_\d+_")
LAYOUT_NAME = re.compile(r"^(rebuffer|fanout|hold|max_cap|max_length|load_slew|input|output|remap|split|wire"
                         r"|scan_en_buffer|place|repair)\d*")


class InputError(Exception):
    pass


# Tables

def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def read_table(path, columns, delimiter=",", numeric=()):
    """Rows of the named columns, the numeric ones as floats. Every line must have the header's
    field count and every numeric field a finite number."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter=delimiter)
        header = next(reader, None)
        if not header:
            raise InputError(f"{path}: empty, no header line")
        header = [name.strip() for name in header]
        missing = [name for name in columns if name not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(repr(name) for name in missing)} "
                             f"(header: {', '.join(header)})")
        picks = [header.index(name) for name in columns]
        numbers = [position for position, name in enumerate(columns) if name in numeric]
        rows = []
        for line, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise InputError(f"{path} line {line}: cannot parse, {len(row)} fields where the header has "
                                 f"{len(header)}")
            values = [row[index] for index in picks]
            try:
                for position in numbers:
                    values[position] = float(values[position])
                    if not -1e30 < values[position] < 1e30:
                        raise ValueError
            except ValueError:
                raise InputError(f"{path} line {line}: cannot parse, '{row[picks[position]]}' in column "
                                 f"'{columns[position]}' is not a finite number") from None
            rows.append(values)
    if not rows:
        raise InputError(f"{path}: header only, no rows")
    return rows


def read_voltages(path):
    rows = read_table(path, VOLTAGE_COLUMNS, numeric=VOLTAGE_COLUMNS[3:])
    for line, row in enumerate(rows, start=2):
        if not row[0] or not row[2]:
            raise InputError(f"{path} line {line}: cannot parse, empty instance or layer")
        row[0] = row[0].replace("\\", "")
    return rows


def read_currents(path):
    segments = []
    numeric = [CURRENT_COLUMNS[index] for index in (1, 2, 4, 5, 6)]
    for line, (layer0, x0, y0, layer1, x1, y1, amps) in enumerate(
            read_table(path, CURRENT_COLUMNS, numeric=numeric), start=2):
        if not layer0 or not layer1:
            raise InputError(f"{path} line {line}: cannot parse, empty layer")
        segments.append((layer0, round(x0 * 1000), round(y0 * 1000), layer1, round(x1 * 1000), round(y1 * 1000),
                         abs(amps)))
    return segments


def read_power(path):
    return {instance.replace("\\", ""): (cell, watts)
            for instance, cell, watts in read_table(path, POWER_COLUMNS, delimiter="\t", numeric=["total_w"])}


def nm(microns):
    return round(microns * 1000)


# LEF

class Lef:
    def __init__(self, paths):
        self.layers = {}
        self.routing = []
        self.masters = {}
        self.sites = {}
        self.signals = {}
        for path in paths:
            if not Path(path).is_file():
                raise InputError(f"{path}: missing LEF")
            self.read(Path(path).read_text())
        for needed in ("Metal1", "TopMetal1", "TopMetal2"):
            if needed not in self.layers:
                raise InputError(f"the LEFs have no layer {needed}")

    def read(self, text):
        text = re.sub(r"#.*", "", text)
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            if not kind:
                continue
            resistance = re.search(r"^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)", body, re.M)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            self.layers[name] = {"type": kind[1], "ohms": float(resistance[1]) if resistance else None,
                                 "width": float(width[1]) if width else None}
            if kind[1] in ("ROUTING", "CUT"):
                self.routing.append(name)
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                self.sites[name] = (float(size[1]), float(size[2]))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                rects = []
                for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin_body, re.S):
                    for box in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes):
                        rects.append((layer, *map(float, box)))
                pins[pin] = {"use": use[1] if use else "SIGNAL",
                             "direction": direction[1] if direction else "INOUT", "rects": rects}
            self.masters[name] = {"kind": kind[1] if kind else "CORE",
                                  "size": (float(size[1]), float(size[2])) if size else (0.0, 0.0), "pins": pins}

    def ohms(self, layer):
        value = self.layers.get(layer, {}).get("ohms")
        if value is None:
            raise InputError(f"the technology LEF gives no resistance for {layer}")
        return value

    def cut_between(self, lower, upper):
        """The cut layer between two routing layers."""
        try:
            low, high = self.routing.index(lower), self.routing.index(upper)
        except ValueError:
            raise InputError(f"no layer {lower} or {upper} in the technology LEF") from None
        low, high = min(low, high), max(low, high)
        cuts = [name for name in self.routing[low + 1:high] if self.layers[name]["type"] == "CUT"]
        if len(cuts) != 1:
            raise InputError(f"{lower} and {upper} are not neighbouring routing layers")
        return cuts[0]

    def level(self, layer):
        return self.routing.index(layer) if layer in self.routing else -1

    def has_signals(self, master):
        if master not in self.signals:
            pins = self.masters.get(master, {}).get("pins", {})
            self.signals[master] = any(pin["use"] not in ("POWER", "GROUND") for pin in pins.values())
        return self.signals[master]


# DEF

def transform(orient, width, height):
    """Map a point of a master (in its own frame) into the placed frame, before the offset."""
    table = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }
    if orient not in table:
        raise InputError(f"unknown orientation {orient}")
    return table[orient]


class Def:
    def __init__(self, path, lef):
        path = Path(path)
        if not path.is_file():
            raise InputError(f"{path}: missing DEF")
        raw = path.read_bytes()
        self.sha256 = hashlib.sha256(raw).hexdigest()
        text = raw.decode()
        self.path = path
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA (.*?);", text, re.M)
        if not units or not die:
            raise InputError(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units[1])
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
        self.die = [(x * 1000 // self.dbu, y * 1000 // self.dbu) for x, y in points]
        self.read_rows(text, lef)
        self.read_components(section(text, "COMPONENTS", path), lef)
        self.vias = self.read_vias(text, lef)
        self.read_supplies(section(text, "SPECIALNETS", path), section(text, "PINS", path), lef)
        self.clock_drivers = self.read_clock_nets(section(text, "NETS", path), lef)

    def scale(self, value):
        return int(value) * 1000 // self.dbu

    def read_rows(self, text, lef):
        self.rows = []
        for site, x, y, orient, across, up, step_x, step_y in re.findall(
                r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            if site not in lef.sites:
                raise InputError(f"no SITE {site} in the LEFs")
            width, height = (nm(size) for size in lef.sites[site])
            x, y = self.scale(x), self.scale(y)
            right = x + max(int(across) - 1, 0) * self.scale(step_x) + width
            top = y + max(int(up) - 1, 0) * self.scale(step_y) + height
            self.rows.append((x, y, right, top))
        if not self.rows:
            raise InputError(f"{self.path}: no ROW statements")

    def read_components(self, text, lef):
        self.instances = {}
        pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                             r"\s+(\S+)", re.M)
        for name, master, _, x, y, orient in pattern.findall(text):
            if master not in lef.masters:
                raise InputError(f"{self.path}: {name} is a {master}, which no LEF has")
            width, height = (nm(size) for size in lef.masters[master]["size"])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = self.scale(x), self.scale(y)
            self.instances[name.replace("\\", "")] = {"master": master, "box": (x, y, x + width, y + height),
                                                      "orient": orient}

    def read_vias(self, text, lef):
        """Cut count and layers of each via that the DEF defines, with its enclosure boxes."""
        vias = {}
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "VIAS", self.path) or "", re.M | re.S):
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            if layers:
                grid = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", body)
                rows, columns = (int(grid[1]), int(grid[2])) if grid else (1, 1)
                size = [self.scale(value) for value in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", body).groups()]
                space = [self.scale(value) for value in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", body).groups()]
                enclosure = [self.scale(value) for value in re.search(
                    r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", body).groups()]
                array_x = columns * size[0] + (columns - 1) * space[0]
                array_y = rows * size[1] + (rows - 1) * space[1]
                boxes = {layers[1]: (array_x / 2 + enclosure[0], array_y / 2 + enclosure[1]),
                         layers[3]: (array_x / 2 + enclosure[2], array_y / 2 + enclosure[3])}
                vias[name] = {"bottom": layers[1], "top": layers[3], "cuts": rows * columns, "half": boxes}
            else:
                rects = re.findall(r"\+\s*RECT\s+(\S+)", body)
                found = sorted({layer for layer in rects if layer in lef.layers}, key=lef.level)
                routing = [layer for layer in found if lef.layers[layer]["type"] == "ROUTING"]
                if len(routing) == 2:
                    cut = lef.cut_between(*routing)
                    vias[name] = {"bottom": routing[0], "top": routing[1], "cuts": rects.count(cut) or 1, "half": {}}
        return vias

    def read_supplies(self, special, pins, lef):
        """Supply nets with their use, wires by layer (boxes in nm), via sites and tap boxes."""
        self.supplies = {}
        for chunk in re.split(r"\n\s*-\s+", "\n" + special)[1:]:
            name = chunk.split()[0]
            use = re.search(r"\+\s*USE\s+(POWER|GROUND)", chunk)
            if not use:
                continue
            wires = collections.defaultdict(list)
            sites = []
            for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\bNEW\s", chunk)[1:]:
                parsed = re.match(r"\s*(\S+)\s+(\d+)(?:\s+\+\s*SHAPE\s+\S+)?(?:\s+\+\s*MASK\s+\d+)?"
                                  r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(.*)", statement, re.S)
                if not parsed:
                    raise InputError(f"{self.path}: cannot parse a wire of {name}: {statement.strip()[:80]}")
                layer, width, x, y, rest = parsed.groups()
                x, y = self.scale(x), self.scale(y)
                via = re.match(r"(\w+)", rest)
                if via and rest[0] != "(" and not rest.startswith(("+", ";")):
                    if via[1] not in self.vias:
                        raise InputError(f"{self.path}: {name} uses via {via[1]}, which is not defined")
                    sites.append((x, y, via[1]))
                    for layer_name, (half_x, half_y) in self.vias[via[1]]["half"].items():
                        wires[layer_name].append((x - half_x, y - half_y, x + half_x, y + half_y))
                    continue
                point = re.match(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", rest)
                if not point:
                    continue
                x2 = x if point[1] == "*" else self.scale(point[1])
                y2 = y if point[2] == "*" else self.scale(point[2])
                half = self.scale(width) / 2
                if y == y2:
                    wires[layer].append((min(x, x2), y - half, max(x, x2), y + half))
                else:
                    wires[layer].append((x - half, min(y, y2), x + half, max(y, y2)))
            head = re.split(r"\+\s*(?:USE|ROUTED|FIXED|COVER)\b", chunk)[0]
            members = {pin for _, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)}
            self.supplies[name] = {"use": use[1], "wires": wires, "sites": sites, "taps": [], "pins": members}
        for chunk in re.split(r"\n\s*-\s+", "\n" + (pins or ""))[1:]:
            net = re.search(r"\+\s*NET\s+(\S+)", chunk)
            if not net or net[1] not in self.supplies:
                continue
            for port in re.split(r"\+\s*PORT", chunk):
                shape = re.search(r"LAYER\s+(\S+)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s*\(\s*([-\d]+)\s+([-\d]+)\s*\)",
                                  port)
                place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s*(\S+)", port)
                if not shape or not place:
                    continue
                turn = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
                        "W": (0, -1, 1, 0), "E": (0, 1, -1, 0), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}.get(place[3])
                if turn is None:
                    raise InputError(f"{self.path}: pin of {net[1]} has orientation {place[3]}")
                corners = [(turn[0] * x + turn[1] * y, turn[2] * x + turn[3] * y)
                           for x, y in ((int(shape[2]), int(shape[3])), (int(shape[4]), int(shape[5])))]
                xs = [self.scale(int(place[1]) + x) for x, _ in corners]
                ys = [self.scale(int(place[2]) + y) for _, y in corners]
                self.supplies[net[1]]["taps"].append((shape[1], min(xs), min(ys), max(xs), max(ys)))
        if not self.supplies:
            raise InputError(f"{self.path}: no special net of use POWER or GROUND")
        for name, supply in self.supplies.items():
            if not supply["taps"]:
                raise InputError(f"{self.path}: supply net {name} has no pin")

    def read_clock_nets(self, text, lef):
        """Instances that drive a net of use CLOCK."""
        drivers = set()
        for chunk in re.split(r"\n\s*-\s+", "\n" + (text or ""))[1:]:
            head = chunk.split("+ ROUTED")[0]
            if "+ USE CLOCK" not in head:
                continue
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                placed = self.instances.get(instance.replace("\\", ""))
                if not placed:
                    continue
                direction = lef.masters[placed["master"]]["pins"].get(pin, {}).get("direction")
                if direction == "OUTPUT":
                    drivers.add(instance.replace("\\", ""))
        return drivers

    def tap_names(self, net):
        """Label each tap of a net by its edge and position along that edge."""
        left = min(x for x, _ in self.die)
        right = max(x for x, _ in self.die)
        bottom = min(y for _, y in self.die)
        names = []
        for _, x0, y0, x1, y1 in self.supplies[net]["taps"]:
            if x0 <= left:
                names.append(f"west {(y0 + y1) / 2000:.0f} um")
            elif x1 >= right:
                names.append(f"east {(y0 + y1) / 2000:.0f} um")
            elif y0 <= bottom:
                names.append(f"south {(x0 + x1) / 2000:.0f} um")
            else:
                names.append(f"north {(x0 + x1) / 2000:.0f} um")
        return names


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match and name in ("COMPONENTS", "SPECIALNETS", "PINS"):
        raise InputError(f"{path}: no {name} section")
    return match[1] if match else ""


def inside_polygon(x, y, polygon):
    inside = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


# Runs

class Run:
    def __init__(self, folder, workload, limits_path, layout, lef, name, commit):
        self.folder = Path(folder)
        self.workload = workload
        self.name = name
        self.commit = commit
        if not self.folder.is_dir():
            raise InputError(f"{self.folder}: no such run folder")
        report_path = self.folder / "report.json"
        if not report_path.is_file():
            raise InputError(f"{report_path}: missing")
        try:
            report = json.loads(report_path.read_text())
        except json.JSONDecodeError as error:
            raise InputError(f"{report_path}: not JSON ({error})") from None
        figures = report.get("figures") or {}
        for name in ("ir_drop_mv", "ir_drop_pct", "power_mw"):
            value = figures.get(name)
            if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
                raise InputError(f"{report_path}: no figure {name}, so the run's ir and power checks did not finish")
        self.figure_mv = figures["ir_drop_mv"]
        self.figure_pct = figures["ir_drop_pct"]
        self.power_mw = figures["power_mw"]
        # The check states the drop in mV and as a share of the supply, so the two give the supply
        self.supply = 0.1 * self.figure_mv / self.figure_pct
        # An ECO's run also names the frozen layout it started from: the layout's own DEF is the one
        digests = [digest for name, digest in (report.get("inputs") or {}).items() if name.endswith(".def")]
        self.def_hash = layout.sha256 if layout.sha256 in digests else next(iter(digests), None)
        if self.def_hash and self.def_hash != layout.sha256:
            raise InputError(f"{report_path}: the run read a DEF with sha256 {self.def_hash[:12]}, "
                             f"not {layout.path} ({layout.sha256[:12]})")
        self.limit_pct = read_limit(limits_path)
        self.power = read_power(self.folder / "power" / "instances.tsv")
        unknown = [name for name in self.power if name not in layout.instances]
        if unknown:
            raise InputError(f"{self.folder / 'power' / 'instances.tsv'}: {len(unknown)} instances are not in "
                             f"{layout.path}, such as {unknown[0]}")
        self.rails = {}
        for net, supply in layout.supplies.items():
            self.rails[net] = Rail(self, net, supply["use"], layout, lef)

    def label(self):
        return f"{self.name}, layout at commit {self.commit}"


def read_limit(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing limits file")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    value = (limits.get("limits") or {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or value <= 0:
        raise InputError(f"{path}: no [limits] ir_drop_pct")
    return float(value)


class Rail:

    def __init__(self, run, net, use, layout, lef):
        self.run = run
        self.net = net
        self.use = use
        folder = run.folder / "ir"
        self.terminals = read_voltages(folder / f"{net}.voltage.csv")
        self.segments = read_currents(folder / f"{net}.current.csv")
        nominal = run.supply if use == "POWER" else 0.0
        self.drops = {}
        self.rank = {}
        self.all_terminals = []
        for instance, _, layer, x, y, volts in self.terminals:
            if instance not in layout.instances:
                raise InputError(f"{folder / net}.voltage.csv: {instance} is not in {layout.path}")
            drop = nominal - volts if use == "POWER" else volts - nominal
            if drop < -1e-4:
                raise InputError(f"{folder / net}.voltage.csv: {instance} at {volts} V lies beyond the "
                                 f"{nominal:g} V that report.json's figures give for {net}")
            drop = max(drop, 0.0)
            self.all_terminals.append((nm(x), nm(y), drop))
            if drop > self.drops.get(instance, (-1,))[0]:
                self.drops[instance] = (drop, x, y)
                self.rank.setdefault(instance, -len(self.rank))
        self.loads = {name: value for name, value in self.drops.items()
                      if lef.has_signals(layout.instances[name]["master"])}
        if not self.loads:
            raise InputError(f"{folder / net}.voltage.csv: no instance with signal pins")

    def stats(self):
        values = sorted(drop for drop, _, _ in self.loads.values())
        worst_name = max(self.loads, key=lambda name: (self.loads[name][0], self.rank[name]))
        worst, x, y = self.loads[worst_name]
        return {"instances": len(values), "worst_mv": worst * 1e3, "worst_instance": worst_name,
                "worst_x_um": x, "worst_y_um": y, "mean_mv": sum(values) / len(values) * 1e3,
                "median_mv": percentile(values, 50) * 1e3, "p99_mv": percentile(values, 99) * 1e3,
                "p99_9_mv": percentile(values, 99.9) * 1e3}


def percentile(ordered, share):
    position = (len(ordered) - 1) * share / 100
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


# Supply grid model

BUCKET_NM = 20000
EDGE_SLACK_NM = 500
FIT_GROUPS = {"Via1": "stack vias", "Via2": "stack vias", "Via3": "stack vias", "Via4": "stack vias",
              "TopVia1": "TopVia1", "TopMetal1": "TopMetal1", "TopVia2": "TopVia2", "TopMetal2": "TopMetal2"}


class Grid:
    """The rail's grid above Metal1 as a graph whose edge weights are the drop across each segment.

    A segment's drop is its current times its resistance. The resistance comes from the kit's
    LEF values and the widths and cut counts in the DEF, and is then scaled by layer group so
    that the drops summed from the taps down to each via-stack foot match the voltage table there.
    Metal1 rails are left out, since their share is read from the voltage table itself.
    """

    def __init__(self, rail, layout, lef):
        self.rail = rail
        self.lef = lef
        supply = layout.supplies[rail.net]
        self.index = collections.defaultdict(list)
        for layer, boxes in supply["wires"].items():
            for box in boxes:
                self.add_box(layer, box)
        self.add_macro_pins(rail.net, layout, lef)
        self.site_index = collections.defaultdict(list)
        for x, y, via in supply["sites"]:
            info = layout.vias[via]
            self.site_index[(info["bottom"], info["top"], x // BUCKET_NM, y // BUCKET_NM)].append((x, y, info["cuts"]))
        self.fallback_widths = collections.Counter()
        self.missing_sites = 0
        self.build_edges()
        self.sources = {node for node in self.adjacent if any(
            layer == node[0] and x0 <= node[1] <= x1 and y0 <= node[2] <= y1
            for layer, x0, y0, x1, y1 in supply["taps"])}
        if not self.sources:
            raise InputError(f"{rail.run.folder}/ir/{rail.net}.current.csv: no grid node lies on a supply pin of "
                             f"{rail.net}")
        self.taps = supply["taps"]
        self.tap_names = layout.tap_names(rail.net)
        self.index_terminals()
        self.factors = {group: 1.0 for group in set(FIT_GROUPS.values())}
        self.distance, self.previous = self.shortest()
        self.feet = self.stack_feet()
        self.calibrate()

    def add_box(self, layer, box):
        x0, y0, x1, y1 = (round(value) for value in box)
        for column in range(x0 // BUCKET_NM, x1 // BUCKET_NM + 1):
            for row in range(y0 // BUCKET_NM, y1 // BUCKET_NM + 1):
                self.index[(layer, column, row)].append((x0, y0, x1, y1))

    def add_macro_pins(self, net, layout, lef):
        names = layout.supplies[net]["pins"]
        for instance in layout.instances.values():
            master = lef.masters[instance["master"]]
            if master["kind"] != "BLOCK":
                continue
            width, height = master["size"]
            place = transform(instance["orient"], width, height)
            for pin_name, pin in master["pins"].items():
                if pin["use"] not in ("POWER", "GROUND") or pin_name not in names:
                    continue
                for layer, x0, y0, x1, y1 in pin["rects"]:
                    corners = [place(x0, y0), place(x1, y1)]
                    xs = [nm(x) + instance["box"][0] for x, _ in corners]
                    ys = [nm(y) + instance["box"][1] for _, y in corners]
                    self.add_box(layer, (min(xs), min(ys), max(xs), max(ys)))

    def width(self, layer, a, b):
        for x0, y0, x1, y1 in self.index.get((layer, a[0] // BUCKET_NM, a[1] // BUCKET_NM), ()):
            if all(x0 - EDGE_SLACK_NM <= x <= x1 + EDGE_SLACK_NM and y0 - EDGE_SLACK_NM <= y <= y1 + EDGE_SLACK_NM
                   for x, y in (a, b)):
                if a[1] == b[1]:
                    return y1 - y0
                if a[0] == b[0]:
                    return x1 - x0
                return min(x1 - x0, y1 - y0)
        self.fallback_widths[layer] += 1
        default = self.lef.layers[layer]["width"]
        if not default:
            raise InputError(f"no wire of the DEF holds a {layer} segment at ({a[0] / 1000}, {a[1] / 1000}) um, "
                             f"and the LEF gives {layer} no width")
        return nm(default)

    def site(self, bottom, top, x, y):
        best = None
        for column in (x // BUCKET_NM - 1, x // BUCKET_NM, x // BUCKET_NM + 1):
            for row in (y // BUCKET_NM - 1, y // BUCKET_NM, y // BUCKET_NM + 1):
                for site_x, site_y, cuts in self.site_index.get((bottom, top, column, row), ()):
                    distance = abs(site_x - x) + abs(site_y - y)
                    if distance <= 15000 and (best is None or distance < best[0]):
                        best = (distance, (bottom, top, site_x, site_y), cuts)
        return best

    def build_edges(self):
        """Edges as (node, node, group, ohms, amps). A via's cuts are shared out evenly over
        the segments that the solver made for it."""
        self.edges = []
        shares = collections.defaultdict(list)
        for layer0, x0, y0, layer1, x1, y1, amps in self.rail.segments:
            a, b = (layer0, x0, y0), (layer1, x1, y1)
            if layer0 == layer1:
                if layer0 == "Metal1":
                    continue
                length = abs(x0 - x1) + abs(y0 - y1)
                ohms = self.lef.ohms(layer0) * length / self.width(layer0, (x0, y0), (x1, y1))
                self.edges.append([a, b, layer0, ohms, amps])
                continue
            bottom, top = sorted((layer0, layer1), key=self.lef.level)
            cut = self.lef.cut_between(bottom, top)
            found = self.site(bottom, top, (x0 + x1) // 2, (y0 + y1) // 2)
            if found is None:
                self.missing_sites += 1
                self.edges.append([a, b, cut, self.lef.ohms(cut), amps])
                continue
            shares[(found[1], found[2])].append(len(self.edges))
            self.edges.append([a, b, cut, self.lef.ohms(cut), amps])
        for (_, cuts), members in shares.items():
            for index in members:
                self.edges[index][3] *= len(members) / cuts
        self.adjacent = collections.defaultdict(list)
        for index, (a, b, _, _, _) in enumerate(self.edges):
            self.adjacent[a].append((b, index))
            self.adjacent[b].append((a, index))

    def weight(self, index):
        _, _, group, ohms, amps = self.edges[index]
        return amps * ohms * self.factors.get(FIT_GROUPS.get(group), 1.0)

    def shortest(self, sources=None):
        """Drop from the taps to every node. Along any path the drops of its segments add up to
        at least the node's own drop, and exactly to it on a path that follows the current back
        to a tap, so the lightest path is such a path."""
        distance, previous = {}, {}
        # The count breaks ties between equal drops, so that nodes and edges are never compared
        count = itertools.count()
        queue = [(0.0, next(count), node, None) for node in (sources or self.sources)]
        heapq.heapify(queue)
        while queue:
            drop, _, node, edge = heapq.heappop(queue)
            if node in distance:
                continue
            distance[node] = drop
            previous[node] = edge
            for other, index in self.adjacent[node]:
                if other not in distance:
                    heapq.heappush(queue, (drop + self.weight(index), next(count), other, index))
        return distance, previous

    def tap_trees(self):
        """The lightest paths from each tap on its own, in the calibrated weights."""
        if not hasattr(self, "trees"):
            self.trees = []
            for layer, x0, y0, x1, y1 in self.taps:
                nodes = {node for node in self.sources
                         if node[0] == layer and x0 <= node[1] <= x1 and y0 <= node[2] <= y1}
                self.trees.append(self.shortest(nodes) if nodes else ({}, {}))
        return self.trees

    def index_terminals(self):
        by_row = collections.defaultdict(list)
        for x, y, drop in self.rail.all_terminals:
            by_row[y].append((x, drop))
        self.rows = {y: sorted(points) for y, points in by_row.items()}
        self.row_keys = sorted(self.rows)

    def table_drop(self, x, y, reach_nm):
        """Least drop of the terminals on the rail at y within reach of x. The rail is highest
        right at a via stack, so the nearest cells' least drop stands for the foot's."""
        points = self.rows.get(y)
        if not points:
            return None
        low = bisect.bisect_left(points, (x - reach_nm, -1.0))
        high = bisect.bisect_right(points, (x + reach_nm, math.inf))
        return min((drop for _, drop in points[low:high]), default=None)

    def stack_feet(self):
        feet = {}
        for a, b, group, _, _ in self.edges:
            if group == "Via1":
                foot = a if a[0] == "Metal1" else b
                table = self.table_drop(foot[1], foot[2], nm(FOOT_REACH_UM))
                if table is not None:
                    feet[foot] = table
        return feet

    def path(self, node, previous=None):
        previous = previous or self.previous
        edges = []
        while previous.get(node) is not None:
            index = previous[node]
            a, b = self.edges[index][:2]
            edges.append(index)
            node = a if b == node else b
        return edges, node

    def calibrate(self):
        groups = sorted(set(FIT_GROUPS.values()))
        matrix, target = [], []
        for foot, table in self.feet.items():
            if foot not in self.distance:
                continue
            row = dict.fromkeys(groups, 0.0)
            fixed = 0.0
            for index in self.path(foot)[0]:
                group = FIT_GROUPS.get(self.edges[index][2])
                if group:
                    row[group] += self.weight(index)
                else:
                    fixed += self.weight(index)
            matrix.append([row[group] for group in groups])
            target.append(table - fixed)
        self.calibration = {"feet": len(matrix), "fitted": False, "factors": dict.fromkeys(groups, 1.0)}
        used = [column for column in range(len(groups)) if any(row[column] > 0 for row in matrix)]
        if len(matrix) >= 4 * max(len(used), 1) and used:
            solution = numpy.linalg.lstsq(numpy.array(matrix)[:, used], numpy.array(target), rcond=None)[0]
            factors = {groups[column]: float(value) for column, value in zip(used, solution)}
            if all(0.2 <= value <= 5.0 for value in factors.values()):
                self.factors.update(factors)
                self.calibration["fitted"] = True
                self.calibration["factors"].update(factors)
                self.distance, self.previous = self.shortest()
            else:
                self.calibration["rejected"] = factors
        errors = sorted(abs(self.distance[foot] - table) / table for foot, table in self.feet.items()
                        if foot in self.distance and table >= 0.25 * max(self.feet.values()))
        self.calibration["closure"] = {
            "feet_compared": len(errors),
            "median_pct": 100 * percentile(errors, 50) if errors else None,
            "p95_pct": 100 * percentile(errors, 95) if errors else None,
            "max_pct": 100 * errors[-1] if errors else None}
        self.calibration["fallback_widths"] = dict(self.fallback_widths)
        self.calibration["vias_without_site"] = self.missing_sites
        self.calibration["unreached_nodes"] = len(self.adjacent) - len(self.distance)

    def tap_centre(self, number):
        _, x0, y0, x1, y1 = self.taps[number]
        return (x0 + x1) / 2, (y0 + y1) / 2

    def nearest_foot(self, x, y, box):
        """The via-stack foot nearest to the pin on the cell's own rail, which runs along the
        cell's top or bottom edge."""
        rail = min((box[1], box[3]), key=lambda edge: abs(edge - y))
        same_rail = [foot for foot in self.feet if abs(foot[2] - rail) <= 5]
        pool = same_rail or list(self.feet)
        if not pool:
            return None
        return min(pool, key=lambda foot: abs(foot[1] - x) + abs(foot[2] - rail))

    def decompose(self, instance, drop, x, y, layout, lef):
        """Drop along the supply path of one instance, from its pin back to a tap, in volts."""
        placed = layout.instances[instance]
        macro = lef.masters[placed["master"]]["kind"] == "BLOCK"
        parts = collections.OrderedDict()
        lengths = collections.Counter()
        point = (nm(x), nm(y))
        if macro:
            x0, y0, x1, y1 = placed["box"]
            pins = [node for node in self.distance if node[0] != "Metal1" and self.lef.level(node[0]) <
                    self.lef.level("TopMetal1") and x0 <= node[1] <= x1 and y0 <= node[2] <= y1]
            if not pins:
                return {"error": f"no grid node of {self.rail.net} lies on {instance}"}
            start = min(pins, key=lambda node: abs(drop - self.distance[node]))
            parts["macro pin to the Metal4 grid"] = drop - self.distance[start]
            anchor = {"node": start, "model_mv": self.distance[start] * 1e3, "table_mv": None}
            lower = "macro grid (Metal4, Via4, Metal5, TopVia1)"
        else:
            foot = self.nearest_foot(*point, placed["box"])
            if foot is None or foot not in self.distance:
                return {"error": f"no via-stack foot of {self.rail.net} reached from a tap"}
            table = self.feet[foot]
            parts["Metal1 rail to the via stack"] = drop - table
            lengths["Metal1 rail to the via stack"] = abs(foot[1] - point[0]) + abs(foot[2] - point[1])
            start = foot
            anchor = {"node": foot, "model_mv": self.distance[foot] * 1e3, "table_mv": table * 1e3}
            lower = "via stack Metal1 to TopMetal1"
        trees = self.tap_trees()
        total = self.distance[start]
        feeding = [number for number, (distance, _) in enumerate(trees)
                   if start in distance and distance[start] <= total * (1 + FEED_SLACK) + 1e-6]
        chosen = min(feeding, key=lambda number: math.dist(point, self.tap_centre(number)))
        reached_top = False
        edges, _ = self.path(start, trees[chosen][1])
        for index in edges:
            a, b, group, _, _ = self.edges[index]
            if "TopMetal1" in (a[0], b[0]) and a[0] != b[0] and "TopMetal2" not in (a[0], b[0]):
                reached_top = True
                name = lower
            elif group == "TopMetal1":
                reached_top = True
                name = "TopMetal1 strap"
            elif group == "TopVia2":
                name = "TopVia2"
            elif group == "TopMetal2":
                name = "TopMetal2 back to the tap"
            elif not reached_top:
                name = lower
            else:
                name = "Metal5 grid over a macro on the way"
            parts[name] = parts.get(name, 0.0) + self.weight(index)
            lengths[name] += abs(a[1] - b[1]) + abs(a[2] - b[2])
        nearest = min(range(len(self.taps)), key=lambda number: math.dist(point, self.tap_centre(number)))
        model_total = sum(parts.values())
        order = ["Metal1 rail to the via stack", "macro pin to the Metal4 grid", lower, "TopMetal1 strap", "TopVia2",
                 "TopMetal2 back to the tap", "Metal5 grid over a macro on the way"]
        names = [name for name in order if name in parts]
        return {"parts": [{"segment": name, "mv": parts[name] * 1e3, "length_um": lengths[name] / 1000}
                          for name in names],
                "start": {"layer": anchor["node"][0], "x_um": anchor["node"][1] / 1000,
                          "y_um": anchor["node"][2] / 1000},
                "anchor_model_mv": anchor["model_mv"], "anchor_table_mv": anchor["table_mv"],
                "sum_mv": model_total * 1e3, "table_mv": drop * 1e3, "tap": self.tap_names[chosen],
                "feeding_taps": [self.tap_names[number] for number in feeding],
                "nearest_tap": self.tap_names[nearest]}


# Windows and hot spots

class Windows:
    """A grid of square windows over the core, from its lower left corner. A window counts when
    part of it lies inside the die outline, so none falls wholly in the notch."""

    def __init__(self, layout, size_um):
        self.size = nm(size_um)
        self.x0 = min(row[0] for row in layout.rows)
        self.y0 = min(row[1] for row in layout.rows)
        right = max(row[2] for row in layout.rows)
        top = max(row[3] for row in layout.rows)
        self.columns = math.ceil((right - self.x0) / self.size)
        self.rows = math.ceil((top - self.y0) / self.size)
        self.cells = []
        for column in range(self.columns):
            for row in range(self.rows):
                box = self.box(column, row)
                samples = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)]
                samples += [(x, y) for x in (box[0] + 1, box[2] - 1) for y in (box[1] + 1, box[3] - 1)]
                if any(inside_polygon(x, y, layout.die) for x, y in samples):
                    self.cells.append((column, row))
        self.kept = set(self.cells)

    def box(self, column, row):
        return (self.x0 + column * self.size, self.y0 + row * self.size,
                self.x0 + (column + 1) * self.size, self.y0 + (row + 1) * self.size)

    def locate(self, x, y):
        cell = (int((x - self.x0) // self.size), int((y - self.y0) // self.size))
        return cell if cell in self.kept else None

    def table(self, run, layout, lef):
        """Per window: instances with signal pins, worst drop of each rail, summed power."""
        table = {cell: {"instances": 0, "power_w": 0.0, "worst": {}} for cell in self.cells}
        outside = 0
        for name, placed in layout.instances.items():
            x0, y0, x1, y1 = placed["box"]
            cell = self.locate((x0 + x1) / 2, (y0 + y1) / 2)
            if cell is None:
                outside += 1
                continue
            entry = table[cell]
            entry["power_w"] += run.power.get(name, (None, 0.0))[1]
            if not lef.has_signals(placed["master"]):
                continue
            entry["instances"] += 1
            for net, rail in run.rails.items():
                load = rail.loads.get(name)
                if load and (load[0], rail.rank[name]) > entry["worst"].get(net, (-1.0, 0))[:2]:
                    entry["worst"][net] = (load[0], rail.rank[name], name, load[1], load[2])
        if outside:
            raise InputError(f"{outside} instances of {layout.path} lie outside the window grid")
        return table


def clusters(windows, table, net, threshold_v):
    """Hot windows merged by shared edges and corners."""
    hot = {cell for cell, entry in table.items() if net in entry["worst"] and entry["worst"][net][0] >= threshold_v}
    found = []
    seen = set()
    for start in sorted(hot):
        if start in seen:
            continue
        members, stack = [], [start]
        seen.add(start)
        while stack:
            cell = stack.pop()
            members.append(cell)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    other = (cell[0] + dx, cell[1] + dy)
                    if other in hot and other not in seen:
                        seen.add(other)
                        stack.append(other)
        boxes = [windows.box(*cell) for cell in members]
        worst_cell = max(members, key=lambda cell: table[cell]["worst"][net][:2])
        drop, _, instance, x, y = table[worst_cell]["worst"][net]
        found.append({"x0_um": min(box[0] for box in boxes) / 1000, "y0_um": min(box[1] for box in boxes) / 1000,
                      "x1_um": max(box[2] for box in boxes) / 1000, "y1_um": max(box[3] for box in boxes) / 1000,
                      "windows": len(members), "worst_mv": drop * 1e3, "worst_instance": instance,
                      "worst_x_um": x, "worst_y_um": y,
                      "members": sorted([box[0] / 1000, box[1] / 1000] for box in boxes)})
    found.sort(key=lambda cluster: -cluster["worst_mv"])
    for number, cluster in enumerate(found, start=1):
        cluster["name"] = f"{net[:3]}-{number}"
    return found


def neighbour_group(name, master, lef, clock_cells):
    if lef.masters[master]["kind"] == "BLOCK":
        return "macros"
    if name in clock_cells:
        return "clock buffers"
    if re.search(r"(^|\.)u_lane", name):
        return "lane logic"
    return "other"


class Placement:
    """Boxes of the instances with signal pins, in buckets of the neighbourhood's radius. A macro
    sits in every bucket that it covers."""

    def __init__(self, layout, lef):
        self.buckets = collections.defaultdict(list)
        step = nm(NEIGHBOUR_UM)
        for name, placed in layout.instances.items():
            if not lef.has_signals(placed["master"]):
                continue
            x0, y0, x1, y1 = placed["box"]
            for column in range(x0 // step, x1 // step + 1):
                for row in range(y0 // step, y1 // step + 1):
                    self.buckets[(column, row)].append((placed["box"], name, placed["master"]))

    def near(self, x_um, y_um):
        step = nm(NEIGHBOUR_UM)
        x, y = nm(x_um), nm(y_um)
        found = set()
        for column in range(x // step - 1, x // step + 2):
            for row in range(y // step - 1, y // step + 2):
                for (x0, y0, x1, y1), name, master in self.buckets.get((column, row), ()):
                    gap = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
                    if gap <= step and name not in found:
                        found.add(name)
                        yield name, master


def neighbours(run, placement, lef, clock_cells, x_um, y_um):
    close = sorted(((run.power.get(name, (None, 0.0))[1], name, master) for name, master in placement.near(x_um, y_um)),
                   reverse=True)
    groups = collections.OrderedDict((group, {"instances": 0, "mw": 0.0})
                                     for group in ("clock buffers", "lane logic", "macros", "other"))
    for watts, name, master in close:
        group = groups[neighbour_group(name, master, lef, clock_cells)]
        group["instances"] += 1
        group["mw"] += watts * 1e3
    top = [{"instance": name, "master": master, "group": neighbour_group(name, master, lef, clock_cells),
            "mw": watts * 1e3, "ma": watts / run.supply * 1e3} for watts, name, master in close[:LIST_NEIGHBOURS]]
    return {"radius_um": NEIGHBOUR_UM, "top": top, "groups": groups}


# Design units

def rtl_units(path):
    """Instance names of the top module's units, with generate loops as name patterns."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing RTL")
    text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S))
    scopes = []
    for match in re.finditer(r"\bbegin\s*:\s*(\w+)|\bbegin\b|\bend\b", text):
        scopes.append((match.start(), match[1] if match[1] else ("begin" if match[0] == "begin" else "end")))
    units = []
    for match in re.finditer(r"(?<![.\w])(u_\w+)\s*(\[[^\]]*\])?\s*\(", text):
        stack = []
        for position, word in scopes:
            if position > match.start():
                break
            if word == "end":
                if stack:
                    stack.pop()
            else:
                stack.append(word)
        labels = [label for label in stack if label != "begin"]
        prefix = "".join(rf"{re.escape(label)}\[\d+\]\." for label in labels)
        units.append(re.compile(rf"^({prefix}{re.escape(match[1])})(\.|$)"))
    if not units:
        raise InputError(f"{path}: no unit instance (u_name) found")
    return units


def unit_of(name, units, clock_cells, signals, known):
    head = ".".join(name.split(".", 2)[:2])
    if head not in known:
        known[head] = next((match[1] for match in (pattern.match(head) for pattern in units) if match), None)
    if known[head]:
        return known[head]
    if name in clock_cells:
        return "clock tree"
    if UNNAMED_NAME.match(name):
        return "unnamed cells from synthesis"
    if not signals or name.startswith(("FILLER", "ANTENNA", "TAP", "DECAP")):
        return "fill and antenna cells"
    if LAYOUT_NAME.match(name):
        return "buffers added by the layout"
    return "other cells"


def unit_power(runs, layout, lef, units, clock_cells):
    table = collections.defaultdict(lambda: {workload: 0.0 for workload in WORKLOADS})
    counts = collections.Counter()
    known = {}
    for workload, run in runs.items():
        for name, (_, watts) in run.power.items():
            master = layout.instances[name]["master"]
            group = unit_of(name, units, clock_cells, lef.has_signals(master), known)
            table[group][workload] += watts * 1e3
            if workload == WORKLOADS[0]:
                counts[group] += 1
    rows = []
    for group, values in table.items():
        virus, sustained = values["virus"], values["sustained"]
        rows.append({"unit": group, "instances": counts[group], "virus_mw": virus, "sustained_mw": sustained,
                     "ratio": virus / sustained if sustained > 0 else None,
                     "sustained_higher": sustained > virus})
    rows.sort(key=lambda row: -row["virus_mw"])
    return rows


def clock_tree_cells(layout):
    named = {name for name in layout.instances if CLOCK_NAME.match(name)}
    return named | layout.clock_drivers


# Maps

def draw_map(path, run, rail, layout, lef, found, limit_mv, note):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plot
    from matplotlib.patches import PathPatch, Polygon, Rectangle
    from matplotlib.path import Path as Outline

    xs = [x for x, _ in layout.die]
    ys = [y for _, y in layout.die]
    width_um, height_um = max(xs) / 1000, max(ys) / 1000
    step = nm(MAP_BIN_UM)
    grid = numpy.full((math.ceil(max(ys) / step), math.ceil(max(xs) / step)), numpy.nan)
    for x, y, drop in rail.all_terminals:
        row, column = min(y // step, grid.shape[0] - 1), min(x // step, grid.shape[1] - 1)
        if not drop * 1e3 <= grid[row, column]:
            grid[row, column] = drop * 1e3
    worst = float(numpy.nanmax(grid))

    macros = [(name, placed["box"]) for name, placed in layout.instances.items()
              if lef.masters[placed["master"]]["kind"] == "BLOCK"]
    worst = max(worst, *(rail.drops[name][0] * 1e3 for name, _ in macros if name in rail.drops))

    figure, axes = plot.subplots(figsize=(13, 7.6))
    colours = matplotlib.colormaps["turbo"].copy()
    colours.set_bad("#d9d9d9")
    image = axes.imshow(grid, origin="lower", extent=(0, width_um, 0, height_um), cmap=colours,
                        vmin=0.0, vmax=worst, interpolation="nearest")
    bar = figure.colorbar(image, ax=axes, fraction=0.03, pad=0.01)
    bar.set_label(f"static drop on {rail.net} (mV)")
    die = [(x / 1000, y / 1000) for x, y in layout.die]
    frame = [(-20, -20), (width_um + 20, -20), (width_um + 20, height_um + 20), (-20, height_um + 20)]
    if sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1])) > 0:
        die = die[::-1]
    codes = [Outline.MOVETO] + [Outline.LINETO] * 3 + [Outline.MOVETO] + [Outline.LINETO] * (len(die) - 1)
    axes.add_patch(PathPatch(Outline(frame + die, codes), facecolor="white", edgecolor="none", zorder=2))
    axes.add_patch(Polygon(die, closed=True, fill=False, edgecolor="black", linewidth=1.5, zorder=3))
    # A macro has one voltage per supply pin in the table, so it is drawn in one colour
    for name, box in macros:
        x0, y0, x1, y1 = (value / 1000 for value in box)
        drop = rail.drops.get(name, (None,))[0]
        face = colours(drop * 1e3 / worst) if drop is not None else "none"
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor=face, edgecolor="black", linewidth=0.9))
        axes.text(x0 + 4, y1 - 4, name.split(".u_macro")[0], color="black", fontsize=6, va="top")
    for net, marker in (("VDD", "^"), ("VSS", "v")):
        if net not in layout.supplies:
            continue
        centres = [((x0 + x1) / 2000, (y0 + y1) / 2000) for _, x0, y0, x1, y1 in layout.supplies[net]["taps"]]
        axes.scatter([x for x, _ in centres], [y for _, y in centres], marker=marker, s=70,
                     color="magenta" if net == rail.net else "lightgrey", edgecolor="black", zorder=5,
                     label=f"{net} taps")
    for cluster in found:
        axes.add_patch(Rectangle((cluster["x0_um"], cluster["y0_um"]), cluster["x1_um"] - cluster["x0_um"],
                                 cluster["y1_um"] - cluster["y0_um"], fill=False, edgecolor="white",
                                 linestyle="--", linewidth=1.4, zorder=6))
        axes.plot(cluster["worst_x_um"], cluster["worst_y_um"], marker="x", color="white", markersize=6, zorder=6)
        axes.text(cluster["x1_um"] + 6, cluster["y1_um"], f"{cluster['name']} {cluster['worst_mv']:.2f} mV",
                  color="white", fontsize=7, va="top", zorder=6,
                  bbox={"facecolor": "black", "alpha": 0.55, "pad": 1.5, "linewidth": 0})
    axes.set_xlim(-20, width_um + 20)
    axes.set_ylim(-20, height_um + 20)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.legend(loc="upper right", fontsize=8, framealpha=0.9)
    axes.set_title(f"Static drop on {rail.net}, {run.workload} workload, {run.power_mw:.1f} mW")
    caption = (f"Run {run.label()}, sign-off folder {run.folder}.\n"
               f"Colour scale from 0 to {worst:.2f} mV, the worst drop on this map "
               f"(every cell, fill included, worst in each {MAP_BIN_UM:g} um square, grey where no cell is).\n"
               f"Limit {run.limit_pct:g}% of {run.supply:g} V = {limit_mv:.1f} mV, {note}. "
               f"Dashed boxes mark the hot-spot clusters and crosses their worst points. "
               f"Generated by make ir-report (flow/ir_report.py).")
    figure.text(0.01, 0.01, caption, fontsize=8, va="bottom")
    figure.subplots_adjust(left=0.06, right=0.97, top=0.95, bottom=0.15)
    # The tight box takes in the colour bar's label, which the axes' margins cut off
    figure.savefig(path, dpi=110, bbox_inches="tight", pad_inches=0.15,
                   metadata={"Title": axes.get_title(), "Description": caption.replace("\n", " ")})
    plot.close(figure)
    return worst


def limit_note(workload, limit_pct):
    if workload == "virus":
        return (f"the specification's {limit_pct * VIRUS_POWER_MARGIN:g}% per rail at {VIRUS_POWER_MARGIN:g} "
                f"times the virus power")
    return "the specification's limit for the sustained workload"


# Writers

def rst_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        cells = ["n/a" if cell is None else str(cell) for cell in row]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def fmt(value, digits=2, sign=""):
    return "n/a" if value is None else f"{round(value, digits) + 0.0:{sign}.{digits}f}"


def write_windows(path, windows, table, nets):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["x0_um", "y0_um", "x1_um", "y1_um", "instances"]
                        + [f"worst_{net.lower()}_mv" for net in nets] + ["power_mw"])
        for cell in windows.cells:
            entry = table[cell]
            box = windows.box(*cell)
            writer.writerow([f"{value / 1000:.2f}" for value in box] + [entry["instances"]]
                            + [f"{entry['worst'][net][0] * 1e3:.4f}" if net in entry["worst"] else ""
                               for net in nets] + [f"{entry['power_w'] * 1e3:.5f}"])


# Report

def pct(mv, run):
    return 100 * mv / (run.supply * 1e3)


def both(mv, run):
    return f"{mv:.3f} mV ({pct(mv, run):.3f}%)"


def report(args):
    lef = Lef(args.lef)
    layout = Def(args.def_file, lef)
    units = rtl_units(args.rtl)
    if not args.run_name.strip():
        raise InputError("the run name is empty: name the run that made the sign-off folders")
    if not re.fullmatch(r"[0-9a-f]{7,40}(\+changes)?", args.layout_commit):
        raise InputError(f"'{args.layout_commit}' is not a commit: give 7 to 40 hex digits, with +changes "
                         f"when the layout was built from a changed tree")
    runs = {workload: Run(folder, workload, limits, layout, lef, args.run_name.strip(), args.layout_commit)
            for workload, folder, limits in (("virus", args.virus, args.virus_limits),
                                             ("sustained", args.sustained, args.sustained_limits))}
    clock_cells = clock_tree_cells(layout)
    placement = Placement(layout, lef)
    windows = Windows(layout, WINDOW_UM)
    nets = sorted(layout.supplies, key=lambda net: (layout.supplies[net]["use"] != "POWER", net))
    given = {"VDD": args.hot_vdd_mv, "VSS": args.hot_vss_mv}
    if any(value is not None and not value > 0 for value in given.values()):
        raise InputError("a hot-spot threshold must be above 0 mV")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    summary = {"generated_by": "make ir-report (flow/ir_report.py)",
               "def": {"path": str(layout.path), "sha256": layout.sha256},
               "window_um": WINDOW_UM, "hot_share_of_worst": HOT_SHARE, "runs": {}}
    for workload, run in runs.items():
        table = windows.table(run, layout, lef)
        write_windows(out / f"{workload}_windows.csv", windows, table, nets)
        entry = {"run": run.name, "folder": str(run.folder), "commit": run.commit, "def_sha256": run.def_hash,
                 "power_mw": run.power_mw, "supply_v": run.supply, "limit_pct": run.limit_pct,
                 "limit_mv": run.limit_pct / 100 * run.supply * 1e3, "figure_ir_drop_mv": run.figure_mv,
                 "windows_csv": f"{workload}_windows.csv", "rails": {}}
        for net in nets:
            rail = run.rails[net]
            stats = rail.stats()
            for key in ("worst", "mean", "median", "p99", "p99_9"):
                stats[f"{key}_pct"] = pct(stats[f"{key}_mv"], run)
            if given.get(net) is not None:
                threshold_mv, source = given[net], "given on the command line"
            else:
                threshold_mv, source = HOT_SHARE * stats["worst_mv"], f"{HOT_SHARE:.0%} of the worst on this rail"
            found = clusters(windows, table, net, threshold_mv / 1e3)
            grid = Grid(rail, layout, lef)
            for cluster in found:
                name = cluster["worst_instance"]
                drop, x, y = rail.loads[name]
                cluster["master"] = layout.instances[name]["master"]
                cluster["cause"] = grid.decompose(name, drop, x, y, layout, lef)
                cluster["neighbours"] = neighbours(run, placement, lef, clock_cells, x, y)
            picture = f"ir_{workload}_{net.lower()}.png"
            map_worst = draw_map(out / picture, run, rail, layout, lef, found, entry["limit_mv"],
                                 limit_note(workload, run.limit_pct))
            entry["rails"][net] = stats | {
                "threshold_mv": threshold_mv, "threshold_source": source,
                "hot_windows": sum(cluster["windows"] for cluster in found), "clusters": found,
                "model": grid.calibration, "map": picture, "map_worst_mv": map_worst}
            print(f"{workload} {net}: worst {stats['worst_mv']:.3f} mV at {stats['worst_instance']}, "
                  f"{len(found)} hot-spot clusters at {threshold_mv:.3f} mV")
        summary["runs"][workload] = entry

    rows = unit_power(runs, layout, lef, units, clock_cells)
    (out / "power_units.json").write_text(json.dumps(
        {"generated_by": summary["generated_by"],
         "runs": {workload: {"run": run.name, "folder": str(run.folder), "commit": run.commit,
                             "power_mw": run.power_mw}
                  for workload, run in runs.items()}, "units": rows}, indent=1) + "\n")
    (out / "power_units.rst").write_text("\n".join(units_rst(runs, rows)))
    (out / "ir_summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    (out / "ir_summary.rst").write_text("\n".join(summary_rst(summary, runs, nets)))
    (out / "ir_hotspots.rst").write_text("\n".join(hotspots_rst(summary, runs, nets)))
    print(f"wrote {out}: ir_summary, ir_hotspots, power_units, windows tables and "
          f"{len(runs) * len(nets)} maps")


def run_line(run):
    return f"run {run.label()} (``{run.folder}``)"


def summary_rst(summary, runs, nets):
    lines = heading("Static IR drop summary", "=")
    lines += [f"Generated by ``make ir-report`` (flow/ir_report.py) from the routed DEF "
              f"(sha256 {summary['def']['sha256'][:12]}) and these sign-off runs. Drops are those of the "
              f"instances with signal pins, each at its worst supply terminal, as in the sign-off check. "
              f"Percentages are of the supply that the run used.", ""]
    lines += rst_table(["Workload", "Run", "Run folder", "Layout commit", "Power (mW)", "Supply (V)", "Limit"],
                       [[workload, run.name, f"``{run.folder}``", run.commit,
                         f"{run.power_mw:.1f}", f"{run.supply:g}",
                         f"{run.limit_pct:g}% ({run.limit_pct / 100 * run.supply * 1e3:.1f} mV)"]
                        for workload, run in runs.items()])
    lines += heading("Drop per rail", "-")
    table = []
    for workload, run in runs.items():
        for net in nets:
            rail = summary["runs"][workload]["rails"][net]
            table.append([f"{workload}, {net}", both(rail["worst_mv"], run),
                          f"{rail['worst_instance']} ({rail['worst_x_um']:.1f}, {rail['worst_y_um']:.1f})",
                          both(rail["mean_mv"], run), both(rail["median_mv"], run), both(rail["p99_mv"], run),
                          both(rail["p99_9_mv"], run), f"{rail['instances']}", f"``{run.folder}``"])
    lines += rst_table(["Workload, rail", "Worst", "Worst instance (x, y um)", "Mean", "Median", "99th pct.",
                        "99.9th pct.", "Instances", "Run"], table)
    for workload, run in runs.items():
        lines += [f"The {workload} run's own figure is {run.figure_mv:.3f} mV (ir_drop_mv, the worse rail), "
                  f"{run_line(run)}.", ""]
    lines += heading("Maps", "-")
    lines += rst_table(["Map", "Rail", "Workload", "Colour scale", "Run"],
                       [[f"``{summary['runs'][workload]['rails'][net]['map']}``", net, workload,
                         f"0 to {summary['runs'][workload]['rails'][net]['map_worst_mv']:.2f} mV", run_line(run)]
                        for workload, run in runs.items() for net in nets])
    return lines


def hotspots_rst(summary, runs, nets):
    lines = heading("IR drop hot spots", "=")
    lines += [f"Generated by ``make ir-report`` (flow/ir_report.py). The core is cut into "
              f"{summary['window_um']:g} um windows, and each instance counts in the window that holds its "
              f"centre. A hot spot is a window whose worst instance drop reaches the threshold, and hot windows "
              f"that touch (edges or corners) form one cluster. The full window tables are the runs' "
              f"``*_windows.csv`` files.", ""]
    for workload, run in runs.items():
        for net in nets:
            rail = summary["runs"][workload]["rails"][net]
            lines += heading(f"{net}, {workload} workload", "-")
            lines += [f"The threshold is {both(rail['threshold_mv'], run)}, {rail['threshold_source']}. "
                      f"{rail['hot_windows']} windows reach it, in {len(rail['clusters'])} clusters ({run_line(run)}).",
                      ""]
            if not rail["clusters"]:
                continue
            lines += rst_table(["Cluster", "Extent x0, y0 to x1, y1 (um)", "Windows", "Worst", "Worst instance",
                                "At (x, y um)"],
                               [[cluster["name"],
                                 f"{cluster['x0_um']:.0f}, {cluster['y0_um']:.0f} to {cluster['x1_um']:.0f}, "
                                 f"{cluster['y1_um']:.0f}", cluster["windows"], both(cluster["worst_mv"], run),
                                 f"{cluster['worst_instance']} ({cluster['master']})",
                                 f"{cluster['worst_x_um']:.1f}, {cluster['worst_y_um']:.1f}"]
                                for cluster in rail["clusters"]])
            for cluster in rail["clusters"]:
                lines += cause_rst(cluster, net, workload)
        model_rows = []
        for net in nets:
            model = summary["runs"][workload]["rails"][net]["model"]
            closure = model["closure"]
            factors = ", ".join(f"{group} {value:.2f}" for group, value in sorted(model["factors"].items()))
            model_rows.append([net, model["feet"], "yes" if model["fitted"] else "no, unscaled", factors,
                               f"{fmt(closure['median_pct'], 1)} / {fmt(closure['p95_pct'], 1)} / "
                               f"{fmt(closure['max_pct'], 1)}"])
        lines += heading(f"Grid model, {workload} workload", "-")
        lines += ["Both tables name the layer of every node, so no layer had to be taken from the DEF. The "
                  "voltage table puts each terminal on Metal1 at the mean position of its pin shapes, also for "
                  "a macro, which has one row for each supply pin. "
                  "The drops above the via stacks come from the current table and the kit's resistances "
                  "(LEF sheet and cut values, DEF widths and cut counts). Each layer group is then scaled by a "
                  "least-squares fit so that the drop from the taps to every via-stack foot matches the "
                  "voltage table at that foot. The closure is the remaining difference at the feet whose drop "
                  "is at least a quarter of the rail's worst.", ""]
        lines += rst_table(["Rail", "Feet fitted", "Scaled", "Scale factors", "Closure median / 95th pct. / max (%)"],
                           model_rows)
    return lines


def cause_rst(cluster, net, workload):
    lines = heading(f"{cluster['name']}, {workload} workload, at {cluster['worst_instance']}", "~")
    cause = cluster["cause"]
    if "error" in cause:
        return lines + [f"The path could not be traced, because {cause['error']}.", ""]
    lines += [f"The worst point is {cluster['worst_instance']} ({cluster['master']}) at "
              f"({cluster['worst_x_um']:.1f}, {cluster['worst_y_um']:.1f}) um with {cause['table_mv']:.3f} mV. "
              f"Paths from the taps {', '.join(cause['feeding_taps'])} reach it within {FEED_SLACK:.0%} of "
              f"its drop, so its current comes from these. The path below runs to the nearest of them, {cause['tap']} "
              f"(the nearest tap of all is {cause['nearest_tap']}).", ""]
    rows = [[part["segment"], f"{part['mv']:.3f}", f"{max(100 * part['mv'] / cause['table_mv'], 0):.0f}%",
             f"{part['length_um']:.0f}"] for part in cause["parts"]]
    rows.append(["sum", f"{cause['sum_mv']:.3f}", f"{100 * cause['sum_mv'] / cause['table_mv']:.0f}%",
                 f"{sum(part['length_um'] for part in cause['parts']):.0f}"])
    lines += rst_table(["Segment", "Drop (mV)", "Share", "Length (um)"], rows)
    if cause["anchor_table_mv"] is not None:
        lines += [f"At the via-stack foot ({cause['start']['x_um']:.1f}, {cause['start']['y_um']:.1f}) the voltage "
                  f"table gives {cause['anchor_table_mv']:.3f} mV and the grid model "
                  f"{cause['anchor_model_mv']:.3f} mV.",
                  ""]
    near = cluster["neighbours"]
    lines += [f"Instances with signal pins that reach within {near['radius_um']:g} um of the worst point, "
              f"by group, and the ten that draw the most:", ""]
    lines += rst_table(["Group", "Instances", "Power (mW)"],
                       [[group, values["instances"], f"{values['mw']:.3f}"]
                        for group, values in near["groups"].items()])
    lines += rst_table(["Instance", "Master", "Group", "Power (mW)", "Current (mA)"],
                       [[item["instance"], item["master"], item["group"], f"{item['mw']:.3f}", f"{item['ma']:.3f}"]
                        for item in near["top"]])
    return lines


def units_rst(runs, rows):
    lines = heading("Power per design unit", "=")
    lines += [f"Generated by ``make ir-report`` (flow/ir_report.py) from power/instances.tsv of the virus "
              f"{run_line(runs['virus'])}, and of the sustained {run_line(runs['sustained'])}. Instances are "
              f"grouped by the unit instance names of the top module. The clock tree (the tree builder's "
              f"buffers and every other driver of a clock net), the cells that synthesis left unnamed and the "
              f"buffers that the layout added are groups of their own.", ""]
    higher = [row["unit"] for row in rows if row["sustained_higher"]]
    lines += [("Units where the sustained workload draws more than the virus: " + ", ".join(higher) + ".")
              if higher else "No unit draws more in the sustained workload than in the virus.", ""]
    total = {workload: sum(row[f"{workload}_mw"] for row in rows) for workload in WORKLOADS}
    table = [[row["unit"], row["instances"], f"{row['virus_mw']:.3f}", f"{row['sustained_mw']:.3f}",
              fmt(row["ratio"], 3), f"{(row['sustained_mw'] - row['virus_mw']) * 1e3:+.1f}",
              "yes" if row["sustained_higher"] else "no"] for row in rows]
    table.append(["total", sum(row["instances"] for row in rows), f"{total['virus']:.3f}",
                  f"{total['sustained']:.3f}", fmt(total["virus"] / total["sustained"], 3),
                  f"{(total['sustained'] - total['virus']) * 1e3:+.1f}",
                  "yes" if total["sustained"] > total["virus"] else "no"])
    lines += rst_table(["Unit", "Instances", "Virus (mW)", "Sustained (mW)", "Virus / sustained",
                        "Sustained minus virus (uW)", "Sustained draws more"], table)
    return lines


# Comparison of two reports

def read_summary(folder):
    path = Path(folder) / "ir_summary.json"
    if not path.is_file():
        raise InputError(f"{path}: missing, so {folder} is not an ir-report folder")
    try:
        summary = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})") from None
    if not summary.get("runs"):
        raise InputError(f"{path}: no runs")
    return summary


def read_windows(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if not reader.fieldnames or not {"x0_um", "y0_um", "x1_um", "y1_um"} <= set(reader.fieldnames):
            raise InputError(f"{path}: not a window table")
        windows = []
        for line, record in enumerate(reader, start=2):
            if None in record or None in record.values():
                raise InputError(f"{path} line {line}: cannot parse, wrong field count")
            windows.append({key: number(value, f"{path} line {line}") if value != "" else None
                            for key, value in record.items()})
    return windows


def summary_run(entry):
    """A run as a summary names it. Summaries written before runs were named give the folder alone."""
    if entry.get("run"):
        return f"run {entry['run']}, layout at commit {entry['commit']} (``{entry['folder']}``)"
    return f"run ``{entry['folder']}`` ({entry.get('commit') or 'no commit recorded'})"


def compare(args):
    before, after = read_summary(args.before), read_summary(args.after)
    lines = heading("IR drop before and after", "=")
    lines += [f"Generated by ``make ir-compare`` (flow/ir_report.py) from ``{args.before}`` (before) and "
              f"``{args.after}`` (after).", ""]
    for workload, old_run in before["runs"].items():
        new_run = after["runs"].get(workload)
        if new_run is None:
            raise InputError(f"{args.after}: no {workload} run to compare")
        windows = read_windows(Path(args.after) / new_run["windows_csv"])
        lines += heading(f"{workload.capitalize()} workload", "-")
        lines += [f"Before: {summary_run(old_run)}, {old_run['power_mw']:.1f} mW. "
                  f"After: {summary_run(new_run)}, {new_run['power_mw']:.1f} mW.", ""]
        rows = []
        for net, old in old_run["rails"].items():
            new = new_run["rails"].get(net)
            if new is None:
                raise InputError(f"{args.after}: no rail {net} in the {workload} run")
            for label, key in (("worst (mV)", "worst_mv"), ("mean (mV)", "mean_mv"), ("99th pct. (mV)", "p99_mv"),
                               ("hot-spot threshold (mV)", "threshold_mv")):
                rows.append([net, label, f"{old[key]:.3f}", f"{new[key]:.3f}", fmt(new[key] - old[key], 3, "+")])
            rows.append([net, "hot windows", old["hot_windows"], new["hot_windows"],
                         f"{new['hot_windows'] - old['hot_windows']:+d}"])
            rows.append([net, "hot-spot clusters", len(old["clusters"]), len(new["clusters"]),
                         f"{len(new['clusters']) - len(old['clusters']):+d}"])
        lines += rst_table(["Rail", "Figure", "Before", "After", "Change"], rows)
        lines += ["A threshold taken as a share of each run's own worst moves with it, so hot-spot counts "
                  "compare only where both thresholds are close.", ""]
        spots = []
        for net, old in old_run["rails"].items():
            column = f"worst_{net.lower()}_mv"
            for cluster in old["clusters"]:
                inside = [window[column] for window in windows if window.get(column) is not None
                          and window["x0_um"] < cluster["x1_um"] and cluster["x0_um"] < window["x1_um"]
                          and window["y0_um"] < cluster["y1_um"] and cluster["y0_um"] < window["y1_um"]]
                now = max(inside) if inside else None
                spots.append([cluster["name"], f"{cluster['x0_um']:.0f}, {cluster['y0_um']:.0f} to "
                              f"{cluster['x1_um']:.0f}, {cluster['y1_um']:.0f}", f"{cluster['worst_mv']:.3f}",
                              fmt(now, 3), fmt(None if now is None else now - cluster["worst_mv"], 3, "+")])
        if spots:
            lines += ["Each hot spot of the before run, with the worst drop now found over the same extent:", ""]
            lines += rst_table(["Cluster", "Extent (um)", "Before (mV)", "After (mV)", "Change (mV)"], spots)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print(f"wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("report", help="write the summary, hot spots, unit power and maps")
    make.add_argument("--virus", required=True, help="sign-off run folder of the power virus")
    make.add_argument("--sustained", required=True, help="sign-off run folder of the sustained workload")
    make.add_argument("--virus-limits", required=True)
    make.add_argument("--sustained-limits", required=True)
    make.add_argument("--def", dest="def_file", required=True, help="routed DEF that both runs read")
    make.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    make.add_argument("--rtl", required=True, help="top module, for the unit instance names")
    make.add_argument("--run-name", required=True, help="the run that made both sign-off folders, as maps name it")
    make.add_argument("--layout-commit", required=True,
                      help="commit that the layout was built from, with +changes for a changed tree")
    make.add_argument("--hot-vdd-mv", type=float, help="hot-spot threshold on power rails")
    make.add_argument("--hot-vss-mv", type=float, help="hot-spot threshold on ground rails")
    make.add_argument("--out", required=True)
    versus = commands.add_parser("compare", help="before and after table of two report folders")
    versus.add_argument("--before", required=True)
    versus.add_argument("--after", required=True)
    versus.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        report(args) if args.command == "report" else compare(args)
    except InputError as error:
        print(f"ir_report: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
