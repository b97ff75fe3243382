#!/usr/bin/env python3
"""Wire, load, slew and slack of the nets that ECO 2 changes, as planned and as laid out."""

import argparse
import csv
import os
import re
import statistics
import sys
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
VARIANTS = ["drawn", "grounded"]
SIDES = ["predicted", "measured"]

ROUTE_LAYERS = ["Metal2", "Metal3"]
BRANCH_LAYERS = ["Metal2", "Metal3", "Metal4"]
WIRE_FF_PER_UM = 0.2
HOLD_BAR = 0.05
SETUP_BAR = 0.2
FAR_SHARE = 0.3
FAR_NS = 0.05

SESSION_COLUMNS = ["net", "driver", "pins", "pin_cap", "wire_cap", "load", "constant", "slew", "slew_pin",
                   "setup", "setup_pin", "hold", "hold_pin", "slew_limit", "slew_slack", "cap_limit", "cap_slack"]
PLAN_COLUMNS = ["net", "kind", "pins", "length", "old_length", "branch", "branch_pin", "nearest_pin", "layers"]
COMPONENT = re.compile(r"^\s+- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


class TableError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# DEF: placements, pins and wiring

def wire_of(tokens, dbu):
    """Length (um), points and whether an element is wire (not only a via) for one routing element."""
    length = 0
    points = []
    jump = False
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            x = points[-1][0] if tokens[index + 1] == "*" else int(tokens[index + 1])
            y = points[-1][1] if tokens[index + 2] == "*" else int(tokens[index + 2])
            if points and not jump:
                length += abs(x - points[-1][0]) + abs(y - points[-1][1])
            points.append((x, y))
            jump = False
            index = close + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            jump = True
            index += 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        else:
            index += 1
    wired = length > 0 or "RECT" in tokens
    return length / dbu, points, wired


class Net:
    def __init__(self, name, pins, elements, dbu):
        self.name = name
        self.pins = pins
        self.elements = [" ".join(element) for element in elements]
        self.length = 0.0
        self.layers = set()
        self.points = []
        for element in elements:
            length, points, wired = wire_of(element, dbu)
            self.length += length
            self.points += points
            if wired:
                self.layers.add(element[0])

    def part(self, keys, dbu):
        """Length and wire layers of the elements named by keys."""
        length = 0.0
        layers = set()
        for key in keys:
            tokens = key.split()
            wire, _, wired = wire_of(tokens, dbu)
            length += wire
            if wired:
                layers.add(tokens[0])
        return length, layers


def parse_net(entry, dbu):
    tokens = entry.rstrip().rstrip(";").split()
    name = unescape(tokens[1])
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        pins.append((unescape(tokens[index + 1]), tokens[index + 2]))
        index = close + 1
    elements = []
    current = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            current = None
            if tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                current = []
                elements.append(current)
            index += 2
            continue
        if token == "NEW" and current is not None:
            current = []
            elements.append(current)
        elif current is not None:
            current.append(token)
        index += 1
    return Net(name, pins, elements, dbu)


def read_def(path, wanted=None):
    """Component locations, and the nets named in wanted (every net when wanted is None)."""
    dbu = None
    declared = None
    components = {}
    nets = {}
    section = None
    text = []
    with open(path) as file:
        for line in file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
            elif section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                elif (match := COMPONENT.match(line)):
                    components[unescape(match[1])] = (int(match[2]), int(match[3]))
            else:
                if line.startswith("END NETS"):
                    break
                text.append(line)
                if line.rstrip().endswith(";"):
                    entry = " ".join(text)
                    text = []
                    name = unescape(entry.split(maxsplit=2)[1])
                    if wanted is None or name in wanted:
                        nets[name] = parse_net(entry, dbu)
    if dbu is None or declared != len(components):
        raise TableError(f"{path}: {len(components)} placed components read, {declared} declared")
    return dbu, components, nets


# SPEF: wire capacitance per net, and copies without the changed nets

def read_spef(path, wanted, strip=(), out=None):
    """Total wire capacitance (fF) of the wanted nets; with out, a copy without the nets in strip."""
    names = {}
    totals = {}
    stripped = set()
    scale = None
    section = None
    copy = open(out, "w") if out else None
    with open(path) as spef:
        for line in spef:
            if section == "map":
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = unescape(words[1])
                elif not words:
                    section = None
            elif section == "skip":
                if line.startswith("*END"):
                    section = None
                continue
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*D_NET"):
                _, index, total = line.split()
                name = names.get(index, unescape(index))
                if name in wanted:
                    totals[name] = float(total) * scale
                if name in strip:
                    stripped.add(name)
                    section = "skip"
                    continue
            if copy:
                copy.write(line)
    if copy:
        copy.close()
    missing = sorted((set(strip) - stripped) | (set(wanted) - set(totals)))
    if missing:
        raise TableError(f"{path} has no net {missing[0]}")
    return totals


# Netlist edits: instance, pin and net, as the edit script lists them

def read_edits(path):
    text = Path(path).read_text()
    match = re.search(r"set eco2_connections \{(.*?)\n\}", text, re.S)
    if not match:
        raise TableError(f"{path}: no eco2_connections list")
    words = [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", match[1])]
    if not words or len(words) % 3:
        raise TableError(f"{path}: {len(words)} words in the edit list, not instance, pin and net triples")
    return [tuple(words[index:index + 3]) for index in range(0, len(words), 3)]


def layer_text(layers):
    order = sorted(layers, key=lambda name: (not name.startswith("Metal"), int(name[5:]) if name[5:].isdigit() else 99, name))
    numbers = [int(name[5:]) for name in order if name.startswith("Metal") and name[5:].isdigit()]
    if len(numbers) == len(order) and len(numbers) > 2 and numbers == list(range(numbers[0], numbers[-1] + 1)):
        return f"{order[0]}-{order[-1]}"
    return " ".join(order) if order else "none"


def net_kinds(args):
    kinds = {}
    for name in args.new:
        kinds[name] = "new"
    for name in args.rerouted:
        kinds[name] = "rerouted"
    branches = {}
    for entry in args.branch:
        name, pin = entry.split("=")
        kinds[name] = "tapped"
        branches[name] = pin
    for name in args.trimmed:
        if kinds.get(name) != "tapped":
            raise TableError(f"trimmed net {name} is not a tapped net")
        kinds[name] = "trimmed, tapped"
    return kinds, branches


# Plan: predicted wire and load, and the start's parasitics without the changed nets

def plan(args):
    kinds, branches = net_kinds(args)
    dbu, components, nets = read_def(args.start_def)
    for name, kind in kinds.items():
        if kind != "new" and name not in nets:
            raise TableError(f"net {name} is not in {args.start_def}")
        if kind == "new" and name in nets:
            raise TableError(f"new net {name} is already in {args.start_def}")

    # Pins after the edits
    pins = {name: list(nets[name].pins) if name in nets else [] for name in kinds}
    owner = {}
    for name, net in nets.items():
        for pin in net.pins:
            owner[pin] = name
    touched = set()
    for instance, pin_name, net_name in read_edits(args.edits):
        if instance not in components:
            raise TableError(f"edit of {instance}/{pin_name}: no such instance in {args.start_def}")
        pin = (instance, pin_name)
        old = owner.get(pin)
        for name in (old, net_name):
            if name is not None and name not in kinds:
                raise TableError(f"edit of {instance}/{pin_name} changes net {name}, which is not on the list")
        if old is not None:
            pins[old].remove(pin)
        pins[net_name].append(pin)
        owner[pin] = net_name
        touched |= {old, net_name}
    untouched = sorted(set(kinds) - touched)
    if untouched:
        raise TableError(f"net {untouched[0]} is on the list but no edit changes it")

    def location(pin):
        if pin[0] == "PIN" or pin[0] not in components:
            raise TableError(f"pin {pin[0]}/{pin[1]} has no placed instance")
        x, y = components[pin[0]]
        return x / dbu, y / dbu

    rows = {}
    for name, kind in kinds.items():
        row = {"net": name, "kind": kind, "pins": len(pins[name]), "branch_pin": "-", "nearest_pin": "-"}
        if kind in ("new", "rerouted"):
            places = [location(pin) for pin in pins[name]]
            length = 0.0
            if places:
                xs = [x for x, _ in places]
                ys = [y for _, y in places]
                length = max(xs) - min(xs) + max(ys) - min(ys)
            row.update(length=length, old_length=0.0, branch=length, layers=set(ROUTE_LAYERS))
        else:
            instance, pin_name = branches[name].split("/")
            new_pin = (instance, pin_name)
            if new_pin not in pins[name]:
                raise TableError(f"branch pin {branches[name]} does not join net {name} in the edits")
            old_pins = [pin for pin in pins[name] if pin != new_pin]
            here = location(new_pin)
            distance, nearest = min((abs(x - here[0]) + abs(y - here[1]), pin)
                                    for pin in old_pins for x, y in [location(pin)])
            old = nets[name]
            row.update(length=old.length + distance, old_length=old.length, branch=distance,
                       branch_pin=branches[name], nearest_pin="/".join(nearest),
                       layers=old.layers | set(BRANCH_LAYERS))
        rows[name] = row

    # Nets wired on Metal2 and Metal3 only and wholly inside the fill window over the clusters
    x0, y0, x1, y1 = [value * dbu for value in args.window]
    window = sorted(name for name, net in nets.items()
                    if name not in kinds and net.layers and net.layers <= set(ROUTE_LAYERS)
                    and all(x0 <= x <= x1 and y0 <= y <= y1 for x, y in net.points))
    if len(window) < 10:
        raise TableError(f"only {len(window)} Metal2 and Metal3 nets lie in the window {args.window}")

    out = Path(args.out)
    (out / "spef").mkdir(parents=True, exist_ok=True)
    tapped = [name for name, kind in kinds.items() if "tapped" in kind]
    old_caps = {}
    for corner, drawn, grounded in args.spef:
        for variant, path in (("drawn", drawn), ("grounded", grounded)):
            old_caps[variant, corner] = read_spef(path, set(window) | set(tapped), strip=set(kinds) - set(args.new),
                                                  out=out / "spef" / f"{variant}_{corner}.spef")

    # The fill's rise is the mean over those nets of grounded over drawn wire capacitance
    factors = {}
    with open(out / "fill_factor.tsv", "w") as file:
        file.write("corner\tnets\tfactor\tmedian\tlowest\thighest\n")
        for corner, _, _ in args.spef:
            drawn, grounded = old_caps["drawn", corner], old_caps["grounded", corner]
            rises = [grounded[name] / drawn[name] for name in window if drawn[name] > 0]
            factors[corner] = statistics.mean(rises)
            file.write(f"{corner}\t{len(rises)}\t{factors[corner]:.4f}\t{statistics.median(rises):.4f}\t"
                       f"{min(rises):.4f}\t{max(rises):.4f}\n")

    cap_factors = dict(args.cap_factor)
    loads = out / "loads"
    loads.mkdir(exist_ok=True)
    for corner, _, _ in args.spef:
        for variant in VARIANTS:
            scale = float(cap_factors[corner]) * (factors[corner] if variant == "grounded" else 1.0)
            with open(loads / f"{variant}_{corner}.tsv", "w") as file:
                file.write("net\twire_pf\told_ff\tnew_ff\n")
                for name, row in rows.items():
                    old_ff = old_caps[variant, corner][name] if "tapped" in row["kind"] else 0.0
                    new_ff = WIRE_FF_PER_UM * row["branch"] * scale
                    file.write(f"{name}\t{(old_ff + new_ff) / 1e3:.6f}\t{old_ff:.3f}\t{new_ff:.3f}\n")

    with open(out / "plan.tsv", "w") as file:
        file.write("\t".join(PLAN_COLUMNS) + "\n")
        for row in rows.values():
            cells = dict(row, layers=" ".join(sorted(row["layers"])))
            for key in ("length", "old_length", "branch"):
                cells[key] = f"{row[key]:.2f}"
            file.write("\t".join(str(cells[column]) for column in PLAN_COLUMNS) + "\n")
    print(f"plan: {len(rows)} nets, fill factor " +
          ", ".join(f"{corner} {factors[corner]:.4f}" for corner, _, _ in args.spef) + f" over {len(window)} nets")
    return 0


# Table: both sides per corner, mode and variant, the summary and its checks

def read_tsv(path, columns):
    if not Path(path).is_file():
        raise TableError(f"{path} is missing")
    with open(path, newline="") as file:
        rows = list(csv.reader(file, delimiter="\t"))
    if not rows or rows[0] != columns:
        raise TableError(f"{path}: header is not {' '.join(columns)}")
    table = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            raise TableError(f"{path}:{number}: {len(row)} columns, {len(columns)} expected")
        table[row[0]] = dict(zip(columns, row))
    return table


def number(text):
    return None if text in ("none", "-") else float(text)


def expectations(entries, kinds):
    """Paths that the constraints leave out, per net and mode, from entries such as net10130:shift=hold."""
    untimed = {}
    for entry in entries:
        target, checks = entry.split("=")
        name, _, mode = target.partition(":")
        if name not in kinds or (mode and mode not in MODES):
            raise TableError(f"untimed entry {entry} names no net of the list or no mode")
        for each in [mode] if mode else MODES:
            untimed.setdefault((name, each), set()).update(checks.split(","))
    return untimed


def far(predicted, measured, time):
    """More than FAR_SHARE off the plan, or for slew and slack more than FAR_NS."""
    difference = abs(measured - predicted)
    return difference > FAR_SHARE * abs(predicted) or (time and difference > FAR_NS)


def laid_out(kinds, start_nets, eco_nets, dbu):
    """Length and layers of each net in ECO 2's DEF, and of the elements that a tapped net gained."""
    shapes = {}
    for name, kind in kinds.items():
        net = eco_nets[name]
        branch, branch_layers = net.length, net.layers
        if "tapped" in kind:
            branch, branch_layers = net.part([key for key in net.elements if key not in start_nets[name].elements], dbu)
        shapes[name] = {"length": net.length, "layers": net.layers, "branch": branch, "branch_layers": branch_layers}
    return shapes


def check_session(name, row, where, skipped):
    """Faults of one session row against the paths that the constraints give the net."""
    faults = []
    constant = "constant" in skipped
    if constant and row["constant"] == "-":
        faults.append(f"net {name} is not held constant in the {where} session, against its expectation")
    if not constant and row["constant"] != "-":
        faults.append(f"net {name} is held at {row['constant']} in the {where} session, against its expectation")
    for check in ("setup", "hold"):
        timed = row[check] != "none"
        if timed and (constant or check in skipped):
            faults.append(f"net {name} has a timed {check} path in the {where} session but is listed untimed")
        elif not timed and not (constant or check in skipped):
            faults.append(f"net {name} has no timed {check} path in the {where} session")
    return faults


def table(args):
    kinds, _ = net_kinds(args)
    untimed = expectations(args.untimed, kinds)
    plan_rows = read_tsv(Path(args.plan) / "plan.tsv", PLAN_COLUMNS)
    factors = read_tsv(Path(args.plan) / "fill_factor.tsv", ["corner", "nets", "factor", "median", "lowest", "highest"])
    missing = sorted(set(kinds) - set(plan_rows))
    if missing:
        raise TableError(f"net {missing[0]} is not in the plan")
    dbu, _, start_nets = read_def(args.start_def, {name for name, kind in kinds.items() if "tapped" in kind})
    _, _, eco_nets = read_def(args.eco_def, set(kinds))
    for name in kinds:
        if name not in eco_nets:
            raise TableError(f"net {name} is not in {args.eco_def}")
    shapes = laid_out(kinds, start_nets, eco_nets, dbu)

    sessions = {}
    for entry in args.sessions:
        side, variant, corner, mode, path = entry.split(":", 4)
        sessions[side, variant, corner, mode] = read_tsv(path, SESSION_COLUMNS)
    for key in [(side, variant, corner, mode) for side in SIDES for variant in VARIANTS
                for corner in CORNERS for mode in MODES]:
        if key not in sessions:
            raise TableError(f"no session table for {' '.join(key)}")

    # One row per net, corner, mode and variant, with both sides
    faults = []
    lines = []
    far_figures = {}
    for corner in CORNERS:
        for mode in MODES:
            for variant in VARIANTS:
                for name, kind in kinds.items():
                    figures = {}
                    for side in SIDES:
                        where = f"{side} {corner} {mode} {variant}"
                        if name not in sessions[side, variant, corner, mode]:
                            raise TableError(f"net {name} is missing from the {where} session")
                        figures[side] = sessions[side, variant, corner, mode][name]
                        faults += check_session(name, figures[side], where, untimed.get((name, mode), set()))
                    plan_row, shape = plan_rows[name], shapes[name]
                    line = {"corner": corner, "mode": mode, "variant": variant, "net": name, "kind": kind,
                            "pred_length": plan_row["length"], "meas_length": f"{shape['length']:.2f}",
                            "pred_branch": plan_row["branch"], "meas_branch": f"{shape['branch']:.2f}",
                            "pred_layers": layer_text(plan_row["layers"].split()),
                            "meas_layers": layer_text(shape["layers"]),
                            "meas_branch_layers": layer_text(shape["branch_layers"])}
                    for side, row in figures.items():
                        for column in SESSION_COLUMNS[3:]:
                            line[f"{side[:4]}_{column}"] = row[column]
                    lines.append(line)

                    pairs = [("length", float(plan_row["length"]), shape["length"], False),
                             ("load", number(figures["predicted"]["load"]), number(figures["measured"]["load"]), False)]
                    if "constant" not in untimed.get((name, mode), set()):
                        pairs += [(figure, number(figures["predicted"][figure]), number(figures["measured"][figure]),
                                   True) for figure in ("slew", "setup", "hold")]
                    for figure, before, after, time in pairs:
                        if before is None or after is None:
                            continue
                        scale = 1e-3 if figure == "slew" else 1.0
                        gap = abs(after - before)
                        if far(before * scale, after * scale, time) and gap > far_figures.get((name, figure), (-1,))[0]:
                            far_figures[name, figure] = (gap, before, after, f"{corner} {mode} {variant}")

    # Per net: the largest load and slew and the smallest slack over every session
    summary = []
    for name, kind in kinds.items():
        rows = [line for line in lines if line["net"] == name]
        worst = {f"{side[:4]}_{column}": extreme(rows, f"{side[:4]}_{column}", pick)
                 for side in SIDES for column, pick in (("load", max), ("slew", max), ("setup", min), ("hold", min),
                                                        ("slew_slack", min), ("cap_slack", min))}
        flags = []
        if worst["meas_hold"] is not None and worst["meas_hold"] < HOLD_BAR:
            flags.append(f"hold below +{HOLD_BAR} ns")
        if worst["meas_setup"] is not None and worst["meas_setup"] < SETUP_BAR:
            flags.append(f"setup below +{SETUP_BAR} ns")
        if worst["meas_slew_slack"] is not None and worst["meas_slew_slack"] < 0:
            flags.append("max_transition")
        if worst["meas_cap_slack"] is not None and worst["meas_cap_slack"] < 0:
            flags.append("max_capacitance")
        shape = shapes[name]
        layers = layer_text(shape["layers"])
        if "tapped" in kind:
            layers += f" (branch {layer_text(shape['branch_layers'])})"
            if not shape["branch_layers"] <= set(BRANCH_LAYERS):
                flags.append("branch off its layers")
        elif not shape["layers"] <= set(ROUTE_LAYERS):
            flags.append("off its layers")
        flags += [f"{figure} far" for (net, figure) in far_figures if net == name]
        summary.append(dict(worst, net=name, kind=kind, flags=flags,
                            pred_length=float(plan_rows[name]["length"]), meas_length=shape["length"],
                            pred_layers=layer_text(plan_rows[name]["layers"].split()), meas_layers=layers))

    with open(args.tsv, "w") as file:
        file.write("\t".join(lines[0]) + "\n")
        for line in lines:
            file.write("\t".join(line.values()) + "\n")
    Path(args.rst).write_text("\n".join(summary_rst(args, summary, far_figures, factors, faults)) + "\n")

    print("net kind length load slew setup hold (each planned / laid out) flags")
    for item in summary:
        print(item["net"], item["kind"].replace(", ", "+"), *[pair(item, figure, form) for figure, form in FORMS],
              ", ".join(item["flags"]) or "-")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS {len(kinds)} nets in {len(sessions)} sessions, each timed where its constraints time it")
    return 0


FORMS = [("length", ".1f"), ("load", ".2f"), ("slew", ".1f"), ("setup", "+.3f"), ("hold", "+.3f")]


def extreme(rows, column, pick):
    values = [number(row[column]) for row in rows if number(row[column]) is not None]
    return pick(values) if values else None


def pair(item, figure, form):
    return " / ".join("untimed" if item[f"{side}_{figure}"] is None else format(item[f"{side}_{figure}"], form)
                      for side in ("pred", "meas"))


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {item}" if item != "" else "     -" for item in row[1:])
    return lines + [""]


def source_name(path):
    return os.path.relpath(os.readlink(path)) if os.path.islink(path) else path


def summary_rst(args, summary, far_figures, factors, faults):
    lines = [f"Generated by make {args.target} (flow/eco2/net_table.py) from {args.plan} and "
             f"{source_name(args.eco_def)} at commit {args.commit}.", ""]
    lines += [
        "The plan times release 1.3's layout with the edits of ``flow/eco2/netlist.tcl`` made in the database, "
        "its parasitics without the changed nets, and each changed net given its planned load. The layout side "
        "times ECO 2's DEF with its own parasitics. Each figure is the worst over the three corners, both modes "
        "and both parasitics (as drawn and with the fill grounded): the largest load and slew, the smallest "
        "slack. Length is in um, load in fF, slew in ps and slack in ns.", ""]
    lines += [f"The planned wire is {WIRE_FF_PER_UM} fF/um at the typical corner, scaled by each corner's "
              "capacitance factor. With the fill grounded it is scaled again by the average rise of wire "
              "capacitance on the Metal2 and Metal3 nets that lie inside the fill window over the clusters.", ""]
    lines += list_table(["Corner", "Nets", "Average rise (factor used)", "Median", "Range"],
                        [[row["corner"], row["nets"], row["factor"], row["median"],
                          f"{row['lowest']} to {row['highest']}"] for row in factors.values()])
    lines += list_table(["Net", "Kind", "Length", "Layers", "Load", "Slew", "Setup", "Hold", "Flags"],
                        [[f"``{item['net']}``", item["kind"], pair(item, "length", ".1f"),
                          f"{item['pred_layers']} / {item['meas_layers']}", pair(item, "load", ".2f"),
                          pair(item, "slew", ".1f"), pair(item, "setup", "+.3f"), pair(item, "hold", "+.3f"),
                          ", ".join(item["flags"])] for item in summary])
    lines += [f"Each cell reads planned / laid out. A net is flagged when its laid-out hold slack is below "
              f"+{HOLD_BAR} ns or its setup slack below +{SETUP_BAR} ns, when a pin of it breaks the Liberty "
              f"max_transition or max_capacitance, and when a laid-out figure is more than {FAR_SHARE:.0%} off its "
              f"plan (slew and slack also when more than {FAR_NS * 1000:.0f} ps off). A net is untimed where the "
              "constraints give it no such path: the tie nets, the scan enable that case analysis holds, the "
              "register port's crossings, which have a max delay only, and the reset in shift mode, whose only "
              "check is its max delay from rst_n.", ""]
    if far_figures:
        units = {"length": "um", "load": "fF", "slew": "ps", "setup": "ns", "hold": "ns"}
        lines += ["Figures far from their plan, where they differ most:", ""]
        lines += list_table(["Net", "Figure", "Corner, mode, parasitics", "Planned", "Laid out"],
                            [[f"``{net}``", f"{figure} ({units[figure]})", where, f"{before:g}", f"{after:g}"]
                             for (net, figure), (_, before, after, where) in far_figures.items()])
    if faults:
        lines += ["The table failed:", ""] + [f"* {fault}" for fault in faults] + [""]
    return lines


# Command line

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("plan", "table"):
        command = commands.add_parser(name)
        command.add_argument("--start-def", required=True)
        command.add_argument("--new", nargs="+", required=True)
        command.add_argument("--rerouted", nargs="+", required=True)
        command.add_argument("--branch", nargs="+", required=True, help="net=instance/pin")
        command.add_argument("--trimmed", nargs="*", default=[])
    planning = commands.choices["plan"]
    planning.add_argument("--edits", required=True)
    planning.add_argument("--window", nargs=4, type=float, required=True)
    planning.add_argument("--spef", nargs=3, action="append", required=True, metavar=("CORNER", "DRAWN", "GROUNDED"))
    planning.add_argument("--cap-factor", nargs=2, action="append", required=True, metavar=("CORNER", "FACTOR"))
    planning.add_argument("--out", required=True)
    tabling = commands.choices["table"]
    tabling.add_argument("--plan", required=True)
    tabling.add_argument("--eco-def", required=True)
    tabling.add_argument("--sessions", nargs="+", required=True, help="side:variant:corner:mode:table")
    tabling.add_argument("--untimed", nargs="*", default=[], help="net[:mode]=constant|setup|hold,...")
    tabling.add_argument("--tsv", required=True)
    tabling.add_argument("--rst", required=True)
    tabling.add_argument("--commit", required=True)
    tabling.add_argument("--target", required=True)
    args = parser.parse_args()
    try:
        return plan(args) if args.command == "plan" else table(args)
    except (OSError, TableError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
