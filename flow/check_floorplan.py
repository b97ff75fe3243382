#!/usr/bin/env python3
"""Holds a placed DEF and the layout flow's settings to the floorplan targets.

The targets come from the same plan that the flow was built from: the L-shaped
die with an empty notch, macros in their slots (R0 or MX, on the grid, with
their halos clear), pins on their edges, the five supply taps per net, signal
layers up to the locked top layer, utilization over the L, and scan chains.
Every miss is printed, and any miss, or anything that can't be read, exits 1.
"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# Liberty's default_max_fanout for the kit's cells
MAX_FANOUT = 8
FLOP = re.compile(r"sg13g2_s?df")
ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270",
                "FW": "MX90", "FE": "MY90"}


class CheckError(Exception):
    pass


def passes(master):
    """Inversion of a cell that a net passes through on its way to its loads, or None."""
    if re.match(r"sg13g2_(buf|dlygate)", master):
        return 0
    if re.match(r"sg13g2_inv_", master):
        return 1
    return None


# LEF: sizes, classes and pin directions of the masters
def read_lef(paths):
    masters = {}
    site = None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size and match.group(1) == "CoreSite":
                site = (floorplan.microns(size.group(1)), floorplan.microns(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if not size or not kind:
                raise CheckError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = {
                "size": (floorplan.microns(size.group(1)), floorplan.microns(size.group(2))),
                "class": kind.group(1),
                "pins": pins,
            }
    if site is None:
        raise CheckError("no CoreSite in the LEF files")
    return masters, site


# DEF: the sections the checks need
def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}\s*$", text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {section} section")
    body = match.group(1)
    return [item.split() for item in re.split(r";\s*(?=-|\Z)", body) if item.strip()]


def points(tokens):
    """Coordinates of ( x y ) groups, with * standing for the previous value."""
    found = []
    index = 0
    last = (0, 0)
    while index < len(tokens):
        if tokens[index] == "(":
            x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
            y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
            third = tokens[index + 3]
            last = (x, y)
            found.append(last)
            index += 4 if third == ")" else 5
        else:
            index += 1
    return found


def transform(rect, orient, origin):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    mapping = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }
    moved = [mapping[orient](x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in moved]
    ys = [origin[1] + y for _, y in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def wire_boxes(tokens, special=False):
    """Layer and box of each path segment and via of a routing statement. A regular wire
    runs half its width past each end point, and a special wire ends flush with it, as the
    layout's writer and the GDS stream read them."""
    boxes = []
    text = " ".join(tokens)
    for chunk in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\+ SHIELD \S+ | NEW ", text)[1:]:
        chunk = chunk.split(" + USE ")[0].split(" + SOURCE ")[0]
        parts = chunk.split()
        if not parts:
            continue
        layer = parts[0]
        width = int(parts[1]) if len(parts) > 1 and parts[1].isdigit() else 0
        for shape in re.finditer(r"\+ RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", chunk):
            x1, y1, x2, y2 = map(int, shape.groups())
            boxes.append((layer, (x1, y1, x2, y2)))
        chunk = re.sub(r"\+ RECT \( [^)]* \) \( [^)]* \)", "", chunk)
        coords = points(chunk.split())
        half = width // 2
        if len(coords) == 1:
            boxes.append((layer, (coords[0][0], coords[0][1], coords[0][0], coords[0][1])))
        for (x1, y1), (x2, y2) in zip(coords, coords[1:]):
            along_x = 0 if special and y1 == y2 else half
            along_y = 0 if special and x1 == x2 else half
            boxes.append((layer, (min(x1, x2) - along_x, min(y1, y2) - along_y,
                                  max(x1, x2) + along_x, max(y1, y2) + along_y)))
    return boxes


def read_def(path, site):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units or int(units.group(1)) != floorplan.DBU:
        raise CheckError(f"the DEF's units are not {floorplan.DBU} per micron")
    die = re.search(r"^DIEAREA(.*?);", text, re.M)
    if not die:
        raise CheckError("the DEF has no DIEAREA")
    design["die"] = points(die.group(1).split())

    design["rows"] = []
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, row.groups())
        width = count_x * max(step_x, site[0])
        height = count_y * max(step_y, site[1]) if count_y > 1 else site[1]
        design["rows"].append((x, y, x + width, y + height))

    design["components"] = {}
    for item in statements(text, "COMPONENTS"):
        name, master = item[1], item[2]
        entry = {"master": master, "status": None}
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in item:
                at = item.index(status)
                entry.update(status=status, x=int(item[at + 2]), y=int(item[at + 3]), orient=item[at + 5])
        design["components"][name] = entry

    design["pins"] = {}
    for item in statements(text, "PINS"):
        name = item[1]
        entry = {"net": None, "use": "SIGNAL", "direction": "INOUT", "ports": []}
        if "DIRECTION" in item:
            entry["direction"] = item[item.index("DIRECTION") + 1]
        if "NET" in item:
            entry["net"] = item[item.index("NET") + 1]
        if "USE" in item:
            entry["use"] = item[item.index("USE") + 1]
        text_item = " ".join(item)
        for port in re.split(r"\+ PORT", text_item):
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if layer and place:
                rect = tuple(int(v) for v in layer.groups()[1:])
                origin = (int(place.group(1)), int(place.group(2)))
                entry["ports"].append((layer.group(1), transform(rect, place.group(3), origin)))
        design["pins"][name] = entry

    design["special"] = {}
    for item in statements(text, "SPECIALNETS"):
        design["special"][item[1]] = wire_boxes(item, special=True)

    design["nets"] = {}
    design["net_wires"] = {}
    for item in statements(text, "NETS"):
        name = item[1]
        connections = []
        index = 2
        while index + 3 < len(item) and item[index] == "(":
            connections.append((item[index + 1], item[index + 2]))
            index += 4
        design["nets"][name] = connections
        if "ROUTED" in item or "FIXED" in item:
            design["net_wires"][name] = wire_boxes(item)
    return design


def unescape(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return max(dx, dy)


class Checker:
    def __init__(self, settings, plan, limits, masters, design, unchained=()):
        self.unchained = list(unchained)
        self.settings = settings
        self.plan = plan
        self.limits = limits
        self.masters = masters
        self.design = design
        self.misses = 0

    def result(self, name, misses, summary=""):
        if misses:
            self.misses += 1
            print(f"FAIL {name}: {len(misses)} miss(es)")
            for miss in misses[:20]:
                print(f"     {miss}")
            if len(misses) > 20:
                print(f"     ... and {len(misses) - 20} more")
        else:
            print(f"PASS {name}{': ' + summary if summary else ''}")

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def macros(self):
        return {name: c for name, c in self.design["components"].items()
                if self.masters[c["master"]]["class"].startswith("BLOCK")}

    def cells(self):
        return {name: c for name, c in self.design["components"].items()
                if self.masters[c["master"]]["class"].startswith("CORE")}

    # Settings held to the locked limits and the plan
    def check_settings(self):
        misses = []
        top = self.limits["routing"]["top_layer"]
        for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
            layer = floorplan.setting(self.settings, name)
            if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > LAYER_ORDER.index(top):
                misses.append(f"{name} = {layer} is above {top}")
        for layer in self.plan["pin_layers"]:
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top):
                misses.append(f"pin layer {layer} is above {top}")
        halo = [float(v) for v in floorplan.setting(self.settings, "MACRO_PLACE_HALO").split()]
        if min(halo) * floorplan.DBU < self.plan["halo"]:
            misses.append(f"MACRO_PLACE_HALO {halo} is below {self.plan['halo'] / floorplan.DBU} um")
        density = float(floorplan.setting(self.settings, "PLACE_DENSITY"))
        if density > 0.65:
            misses.append(f"PLACE_DENSITY {density} is above 0.65")
        self.result("settings", misses, f"signal layers up to {top}, halo {halo[0]:g} um")

    def check_die(self):
        misses = []
        if sorted(self.design["die"]) != sorted(self.plan["die"]):
            misses.append(f"DIEAREA {self.design['die']} is not the plan's L {self.plan['die']}")
        self.result("die", misses, "L-shaped, notch in the northeast quarter")

    def check_utilization(self):
        core = floorplan.polygon_area(self.plan["core"])
        cells = 0
        for component in self.cells().values():
            master = self.masters[component["master"]]
            if "SPACER" not in master["class"]:
                cells += master["size"][0] * master["size"][1]
        macros = sum(self.masters[c["master"]]["size"][0] * self.masters[c["master"]]["size"][1]
                     for c in self.macros().values())
        percent = 100.0 * (cells + macros) / core
        target = float(floorplan.setting(self.settings, "UTILIZATION_TARGET"))
        ceiling = float(floorplan.setting(self.settings, "UTILIZATION_MAX"))
        misses = []
        if percent > ceiling:
            misses.append(f"{percent:.1f}% of the L core is above {ceiling:g}%")
        summary = (f"{percent:.1f}% (cells {cells / 1e12:.3f} mm2, macros {macros / 1e12:.3f} mm2, "
                   f"L core {core / 1e12:.3f} mm2; target {target:g}%)")
        self.result("utilization", misses, summary)
        if percent < target - 5:
            print(f"     note: {percent:.1f}% is well under the {target:g}% target; the die can shrink")

    def check_notch(self):
        notch = self.plan["notch"]
        misses = []
        for name, component in self.design["components"].items():
            if component["status"] and overlaps(self.box(name), notch):
                misses.append(f"instance {unescape(name)}")
        for row in self.design["rows"]:
            if overlaps(row, notch):
                misses.append(f"row at {row}")
        for name, pin in self.design["pins"].items():
            for layer, rect in pin["ports"]:
                if overlaps(rect, notch):
                    misses.append(f"pin {name} on {layer}")
        for kind in ("special", "net_wires"):
            for net, boxes in self.design[kind].items():
                for layer, rect in boxes:
                    inside = overlaps(rect, notch) or (
                        rect[0] == rect[2] and notch[0] < rect[0] < notch[2] and notch[1] < rect[1] < notch[3])
                    if inside:
                        misses.append(f"{net} wire on {layer} at {rect}")
        self.result("notch", misses, "no cell, row, pin or wire")

    def pin_edge(self, rect):
        width, height = self.plan["die"][1][0], self.plan["die"][4][1]
        half_width, half_height = width // 2, height // 2
        if rect[1] == 0:
            return "south", (rect[0] + rect[2]) // 2
        if rect[0] == 0:
            return "west", (rect[1] + rect[3]) // 2
        if rect[2] == width:
            return "east", (rect[1] + rect[3]) // 2
        if rect[3] == half_height and rect[0] >= half_width:
            return "notch", (rect[0] + rect[2]) // 2
        return None, None

    def check_pins(self):
        top = self.limits["routing"]["top_layer"]
        exact = {p for group in self.plan["pins"] for p in group["patterns"] if "*" not in p}
        misses = []
        count = 0
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            count += 1
            group = None
            for candidate in self.plan["pins"]:
                for pattern in candidate["patterns"]:
                    if name == pattern or ("*" in pattern and name not in exact
                                           and fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))):
                        group = candidate
            if group is None:
                misses.append(f"{name} belongs to no pin segment")
                continue
            if len(pin["ports"]) != 1:
                misses.append(f"{name} has {len(pin['ports'])} shapes")
                continue
            layer, rect = pin["ports"][0]
            edge, position = self.pin_edge(rect)
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top):
                misses.append(f"{name} on {layer}, above {top}")
            if edge != group["edge"] or not group["start"] <= position <= group["end"]:
                misses.append(f"{name} at {rect} is not on the {group['edge']} edge between "
                              f"{group['start'] / 1000:g} and {group['end'] / 1000:g} um")
        self.result("pins", misses, f"{count} signal pins on their edges")

    def check_supply_pins(self):
        layer_wanted = self.limits["routing"]["top_supply_layer"]
        tap_width = self.plan["tap_width"]
        pair = tap_width + self.plan["tap_gap"]
        misses = []
        found = {"VDD": [], "VSS": []}
        for name, pin in self.design["pins"].items():
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            if name not in found:
                misses.append(f"supply pin {name} is not VDD or VSS")
                continue
            for layer, rect in pin["ports"]:
                edge, position = self.pin_edge(rect)
                along = rect[2] - rect[0] if edge in ("south", "notch") else rect[3] - rect[1]
                if layer != layer_wanted:
                    misses.append(f"{name} pin on {layer}, not {layer_wanted}")
                if edge is None:
                    misses.append(f"{name} pin at {rect} is on no die edge")
                if along != tap_width:
                    misses.append(f"{name} pin at {rect} is {along / 1000:g} um wide, not {tap_width / 1000:g}")
                found[name].append((edge, position))
        for tap in self.plan["taps"]:
            for net, offset in (("VDD", -pair // 2), ("VSS", pair // 2)):
                wanted = (tap["edge"], tap["position"] + offset)
                if wanted not in found[net]:
                    misses.append(f"no {net} tap centred at {wanted[1] / 1000:g} um on the {wanted[0]} edge")
        for net, taps in found.items():
            if len(taps) != len(self.plan["taps"]):
                misses.append(f"{net} has {len(taps)} pins, the plan {len(self.plan['taps'])}")
        self.result("supply taps", misses, f"{len(self.plan['taps'])} per net on {layer_wanted}")

    def check_macros(self):
        misses = []
        macros = self.macros()
        slots = self.plan["slots"]
        filled = set()
        for name, component in macros.items():
            plain = unescape(name)
            orient = ORIENTATIONS.get(component["orient"], component["orient"])
            if orient not in ("R0", "MX"):
                misses.append(f"{plain} is {orient}")
            if component["status"] not in ("FIXED", "FIRM", "COVER"):
                misses.append(f"{plain} is {component['status']}, not fixed")
            if component["x"] % floorplan.MANUFACTURING_GRID or component["y"] % floorplan.MANUFACTURING_GRID:
                misses.append(f"{plain} at ({component['x']}, {component['y']}) is off the manufacturing grid")
            roles = [role for role, slot in slots.items() if fnmatch.fnmatchcase(plain, slot["pattern"])]
            if len(roles) != 1:
                misses.append(f"{plain} matches {len(roles)} slots")
                continue
            slot = slots[roles[0]]
            filled.add(roles[0])
            if (component["master"], component["x"], component["y"], orient) != \
                    (slot["master"], slot["x"], slot["y"], slot["orient"]):
                misses.append(f"{plain} is {component['master']} at ({component['x']}, {component['y']}) {orient}, "
                              f"slot {roles[0]} wants {slot['master']} at ({slot['x']}, {slot['y']}) {slot['orient']}")
        for role in slots:
            if role not in filled:
                misses.append(f"slot {role} is empty")
        self.result("macros", misses, f"{len(macros)} in their slots, R0 or MX, on the grid")

        # Halos: no cell and no other macro closer than the halo
        halo = self.plan["halo"]
        misses = []
        boxes = {name: self.box(name) for name in macros}
        names = sorted(boxes)
        for i, first in enumerate(names):
            for second in names[i + 1:]:
                if gap(boxes[first], boxes[second]) < halo:
                    misses.append(f"{unescape(first)} and {unescape(second)} are "
                                  f"{gap(boxes[first], boxes[second]) / 1000:g} um apart")
        for name, component in self.cells().items():
            if component["status"] is None:
                continue
            cell = self.box(name)
            for macro, box in boxes.items():
                if gap(cell, box) < halo:
                    misses.append(f"{unescape(name)} lies {gap(cell, box) / 1000:g} um from {unescape(macro)}")
                    break
        self.result("halos", misses, f"{halo / 1000:g} um around every macro")

    def check_layers(self):
        top = LAYER_ORDER.index(self.limits["routing"]["top_layer"])
        top_supply = LAYER_ORDER.index(self.limits["routing"]["top_supply_layer"])
        misses = []
        for net, boxes in self.design["net_wires"].items():
            for layer, _ in boxes:
                if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
                    misses.append(f"signal net {net} on {layer}")
        for net, boxes in self.design["special"].items():
            for layer, _ in boxes:
                if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top_supply:
                    misses.append(f"supply net {net} on {layer}")
        self.result("layers", misses, f"signals up to {LAYER_ORDER[top]}, supplies up to {LAYER_ORDER[top_supply]}")

    def connectivity(self):
        """Net of each pin, the loads and the driver of each net."""
        components = self.design["components"]
        pin_net, loads, driver = {}, {}, {}
        for net, connections in self.design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    pin_net[pin] = net
                    if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                        driver[net] = ("PIN", pin)
                    continue
                pin_net[(inst, pin)] = net
                direction = self.masters[components[inst]["master"]]["pins"].get(pin, "INOUT")
                if direction == "OUTPUT":
                    driver[net] = (inst, pin)
                else:
                    loads.setdefault(net, []).append((inst, pin))
        return pin_net, loads, driver

    def follow(self, net, loads, pin_net, seen, parity=0):
        """Loads of a net behind buffers, inverters and delay cells, with their inversion
        count, and the scan outputs that it reaches."""
        components = self.design["components"]
        found, ports = [], []
        for connection in self.design["nets"].get(net, []):
            if connection[0] == "PIN" and connection[1].startswith("scan_out"):
                ports.append((connection[1], parity))
        for inst, pin in loads.get(net, []):
            step = passes(components[inst]["master"])
            if step is not None and inst not in seen:
                seen.add(inst)
                output = next(p for p, d in self.masters[components[inst]["master"]]["pins"].items()
                              if d == "OUTPUT")
                more, more_ports = self.follow(pin_net.get((inst, output)), loads, pin_net, seen, parity ^ step)
                found += more
                ports += more_ports
            else:
                found.append((inst, pin, parity))
        return found, ports

    # Registers behind each macro's outputs lie near its pin edge
    def check_macro_registers(self):
        components = self.design["components"]
        pin_net, loads, _ = self.connectivity()
        reach = floorplan.microns(floorplan.setting(self.settings, "MACRO_REGISTER_REACH"))
        misses = []
        farthest = 0
        for name, macro in self.macros().items():
            x1, y1, x2, y2 = self.box(name)
            edge = y1 if macro["orient"] == "N" else y2
            for pin in self.masters[macro["master"]]["pins"]:
                if self.masters[macro["master"]]["pins"][pin] != "OUTPUT" or (name, pin) not in pin_net:
                    continue
                for inst, load_pin, _ in self.follow(pin_net[(name, pin)], loads, pin_net, set())[0]:
                    if not FLOP.match(components[inst]["master"]) or load_pin != "D":
                        continue
                    x, y = components[inst]["x"], components[inst]["y"]
                    distance = max(x1 - x, x - x2, 0) + abs(y - edge)
                    farthest = max(farthest, distance)
                    if distance > reach:
                        misses.append(f"{unescape(inst)} lies {distance / 1000:g} um from the pins of {unescape(name)}")
        self.result("macro registers", misses,
                    f"all within {reach / 1000:g} um of their macro's pins (farthest {farthest / 1000:g} um)")

    # Scan chains, traced from scan_in to scan_out through buffers
    def check_scan(self):
        components = self.design["components"]
        pin_net, loads, driver = self.connectivity()

        def reach(net, seen):
            return self.follow(net, loads, pin_net, seen)

        def clock_of(inst):
            net = pin_net.get((inst, "CLK"))
            for _ in range(64):
                if net is None or net not in driver:
                    return None
                source, pin = driver[net]
                if source == "PIN":
                    return pin
                master = self.masters[components[source]["master"]]
                if pin == "GCLK":
                    net = pin_net.get((source, "CLK"))
                elif pin == "X" and "A" in master["pins"]:
                    net = pin_net.get((source, "A"))
                else:
                    return f"{source}/{pin}"
            return None

        flops = {name for name, c in components.items() if FLOP.match(c["master"])}
        misses = [f"{unescape(name)} ({components[name]['master']}) is no scan flop"
                  for name in sorted(flops) if "SCD" not in self.masters[components[name]["master"]]["pins"]]

        clocks = floorplan.setting(self.settings, "SCAN_CLOCKS").split()
        sync = floorplan.setting(self.settings, "SCAN_SYNC_PATTERN")
        chained = {}
        lengths = {}
        for chain, clock in enumerate(clocks):
            start = pin_net.get(f"scan_in[{chain}]")
            if start is None:
                misses.append(f"chain {chain}: scan_in[{chain}] drives nothing")
                continue
            net, order, end_port = start, [], None
            while True:
                targets, ports = reach(net, set())
                scan_loads = [(i, p, inverted) for i, p, inverted in targets if p == "SCD"]
                if ports and not scan_loads:
                    end_port, inverted = ports[0]
                    if inverted:
                        misses.append(f"chain {chain}: {end_port} sees the last flop inverted")
                    break
                if len(scan_loads) != 1:
                    misses.append(f"chain {chain}: {len(scan_loads)} scan inputs after "
                                  f"{unescape(order[-1]) if order else 'scan_in'}")
                    break
                inst, _, inverted = scan_loads[0]
                if inverted:
                    misses.append(f"chain {chain}: the path into {unescape(inst)} inverts")
                if inst in chained:
                    misses.append(f"chain {chain}: {unescape(inst)} is already in chain {chained[inst]}")
                    break
                chained[inst] = chain
                order.append(inst)
                net = pin_net.get((inst, "Q"))
            lengths[chain] = len(order)
            if end_port is not None and end_port != f"scan_out[{chain}]":
                misses.append(f"chain {chain} ends at {end_port}")
            wrong = [unescape(i) for i in order if clock_of(i) != clock]
            if wrong:
                misses.append(f"chain {chain} holds {len(wrong)} flops not on {clock}, such as {wrong[0]}")
            if order:
                last = unescape(order[-1])
                stage = re.search(r"\.stages\[(\d+)\]", last)
                if fnmatch.fnmatchcase(last, sync.replace("[", "[[]")) and stage and stage.group(1) == "0":
                    misses.append(f"chain {chain} ends on the first synchronizer stage {last}")

        # Spare flops stand off the clock tree, in no chain and without scan_en
        spares = {f for f in flops if any(fnmatch.fnmatchcase(unescape(f), p) for p in self.unchained)}
        chained_spares = spares & set(chained)
        if chained_spares:
            misses.append(f"{len(chained_spares)} flops of --unchained are in a chain, "
                          f"such as {unescape(sorted(chained_spares)[0])}")
        missing = flops - set(chained) - spares
        if missing:
            misses.append(f"{len(missing)} flops are in no chain, such as {unescape(sorted(missing)[0])}")

        # scan_en reaches every flop through its own tree within the cells' fanout limit
        def tree_nets(net, depth=0):
            found = [(net, depth, len(loads.get(net, [])))]
            for inst, _ in loads.get(net, []):
                if passes(components[inst]["master"]) is not None:
                    output = next(p for p, d in self.masters[components[inst]["master"]]["pins"].items()
                                  if d == "OUTPUT")
                    found += tree_nets(pin_net.get((inst, output)), depth + 1)
            return found

        enable = pin_net.get("scan_en")
        tree = tree_nets(enable) if enable else []
        wide = [(net, count) for net, _, count in tree if count > MAX_FANOUT]
        if wide:
            misses.append(f"{len(wide)} nets of the scan_en tree drive more than {MAX_FANOUT} loads, "
                          f"such as {wide[0][0]} with {wide[0][1]}")
        depth = max((d for _, d, _ in tree), default=0)
        enable_loads = {i for i, p, inverted in reach(enable, set())[0]
                        if p == "SCE" and not inverted} if enable else set()
        off = [f for f in flops - spares if f not in enable_loads]
        if off:
            misses.append(f"{len(off)} flops have no scan_en, such as {unescape(sorted(off)[0])}")

        first = clocks[0]
        core = [n for c, n in lengths.items() if clocks[c] == first]
        balance = float(floorplan.setting(self.settings, "SCAN_BALANCE_PCT"))
        if core and max(core) and 100.0 * (max(core) - min(core)) / max(core) > balance:
            misses.append(f"chains on {first} range from {min(core)} to {max(core)} flops, over {balance:g}%")
        self.result("scan chains", misses,
                    f"{len(flops) - len(spares)} flops in {len(lengths)} chains of {sorted(lengths.values())}, "
                    f"scan_en tree of {len(tree)} nets and {depth} levels"
                    + (f", {len(spares)} spare flops outside the chains" if self.unchained else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="flow configuration (make syntax)")
    parser.add_argument("--lef-dir", required=True, help="folder of the SRAM LEF views")
    parser.add_argument("--cell-lef", required=True, help="standard cell LEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the site size")
    parser.add_argument("--limits", default="signoff/savory_edc.limits.toml", help="locked limits")
    parser.add_argument("--no-scan", action="store_true", help="a floorplan DEF, before the chains")
    parser.add_argument("--unchained", action="append", default=[],
                        help="pattern of flops that stay out of every chain, such as spares off the clock")
    parser.add_argument("def_file", help="placed DEF")
    args = parser.parse_args()

    try:
        settings = floorplan.read_make_settings(args.config)
        plan = floorplan.build_plan(settings, args.lef_dir)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        lefs = [args.tech_lef, args.cell_lef] + [os.path.join(args.lef_dir, slot["master"] + ".lef")
                                                 for slot in plan["slots"].values()]
        masters, site = read_lef(sorted(set(lefs), key=lefs.index))
        design = read_def(args.def_file, site)
        for name, component in design["components"].items():
            if component["master"] not in masters:
                raise CheckError(f"component {name} is a {component['master']}, which no LEF holds")
        checker = Checker(settings, plan, limits, masters, design, args.unchained)
        checker.check_settings()
        checker.check_die()
        checker.check_utilization()
        checker.check_notch()
        checker.check_pins()
        checker.check_supply_pins()
        checker.check_macros()
        checker.check_macro_registers()
        checker.check_layers()
        if not args.no_scan:
            checker.check_scan()
    except (CheckError, floorplan.PlanError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL check_floorplan could not run: {error!r}")
        return 1

    if checker.misses:
        print(f"check_floorplan: {checker.misses} check(s) failed on {args.def_file}")
        return 1
    print(f"check_floorplan: all checks passed on {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
