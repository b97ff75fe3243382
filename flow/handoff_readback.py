#!/usr/bin/env python3
"""Reads every hand-off view back once in an open tool and holds it to the netlist and the DEF.

LEF and GDS are read in KLayout, the Liberty models and the SPEF in OpenSTA, one session per view
and corner. Every finding is printed as PASS or FAIL, and any FAIL, or anything that can't be
read, exits 1. With 'manifest' it lists the hand-off folder with a checksum for every file.
"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

import klayout.db as db

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SESSION_TIMEOUT = 1200
# Largest difference allowed between a port slack through the Liberty model and through the
# netlist with its SPEF. The model's setup and hold arcs are scalars written for an ideal input
# edge, so they miss the slow edge that the constraints' driver gives on a long input net. They
# read 0.22 ns optimistic at the result inputs on the layout of run F2 and 0.26 ns on the wider
# grid of run F3, where the net from the west pins runs a little further. The integration notes
# ask the chip to keep this much margin at the block's ports.
MODEL_MARGIN = 0.3


class Findings:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {text}")
        self.failed += not passed
        print(self.lines[-1], flush=True)
        return passed

    def note(self, text):
        self.lines.append(f"note {text}")
        print(self.lines[-1], flush=True)


# Netlist and DEF

def netlist_ports(path, top):
    """Ports of the top module as {bit name: direction}, and its instances by master."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{path}: no module {top}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if master not in ("module", "input", "output", "inout", "wire"):
            instances.setdefault(master, []).append(name.lstrip("\\"))
    if not ports:
        raise SystemExit(f"{path}: module {top} has no ports")
    return ports, instances


def def_outline(path):
    """DIEAREA as a KLayout polygon in DEF units, the units per micron, and the DEF's instance masters."""
    units, outline, components = None, None, {}
    with open(path) as handle:
        section = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                outline = db.Polygon(db.Box(points[0], points[1]) if len(points) == 2 else points)
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                break
            elif section == "components" and line.lstrip().startswith("- "):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2]
    if units is None or outline is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    return outline, units, components


# LEF

def lef_text_pins(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{path}: no MACRO {top}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for name, block in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        pins[name] = (direction.group(1).lower() if direction else None, use.group(1).upper() if use else "SIGNAL")
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def read_lef(findings, path, top, ports, outline, def_units):
    size, text_pins = lef_text_pins(path, top)
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.produce_lef_pins = True
    config.produce_lef_labels = True
    config.produce_obstructions = True
    layout = db.Layout()
    layout.read(path, options)
    cell = layout.cell(top)
    if cell is None:
        return findings.check(False, f"LEF: KLayout finds no cell {top}")
    scale = layout.dbu * def_units
    die = outline.transformed(db.ICplxTrans(scale)) if abs(scale - 1) > 1e-9 else outline
    die_region = db.Region(die)
    notch = db.Region(die.bbox()) - die_region

    labels, pins_by_layer, obstructions = set(), {}, {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name or ""
        shapes = cell.shapes(index)
        if name.endswith(".LABEL"):
            labels |= {shape.text.string for shape in shapes.each() if shape.is_text()}
        elif name.endswith(".PIN"):
            pins_by_layer.setdefault(name[:-4], db.Region()).insert(shapes)
        elif name.endswith(".OBS"):
            obstructions[name[:-4]] = db.Region(shapes)
    pin_shapes = db.Region()
    for region in pins_by_layer.values():
        pin_shapes += region

    expected = set(ports) | set(SUPPLIES)
    findings.check(labels == expected, f"LEF pins in KLayout equal the netlist's {len(ports)} ports and "
                   f"{len(SUPPLIES)} supplies" + describe_difference(labels, expected))
    findings.check(set(text_pins) == labels, f"LEF text and KLayout list the same {len(text_pins)} pins"
                   + describe_difference(set(text_pins), labels))
    wrong = [f"{name} {text_pins[name][0]} (netlist {direction})" for name, direction in ports.items()
             if name in text_pins and text_pins[name][0] != direction]
    wrong += [f"{name} USE {text_pins[name][1]}" for name, use in SUPPLIES.items()
              if name in text_pins and text_pins[name][1] != use]
    findings.check(not wrong, "LEF pin directions equal the netlist's, supplies are POWER and GROUND"
                   + (": " + ", ".join(wrong[:8]) if wrong else ""))

    box = die.bbox()
    expected_size = (box.width() * layout.dbu, box.height() * layout.dbu)
    findings.check(size is not None and all(abs(a - b) < 1e-3 for a, b in zip(size, expected_size)),
                   f"LEF SIZE {size[0]:g} x {size[1]:g} um is the die's bounding box" if size else "LEF has no SIZE")
    outside = pin_shapes - die_region
    findings.check(outside.is_empty() and not pin_shapes.is_empty(),
                   f"LEF: {pin_shapes.count()} pin shapes, none outside the L or in the notch")
    off_edge = [shape for shape in pin_shapes.each() if (db.Region(shape.bbox().enlarged(1, 1)) - die_region).is_empty()]
    findings.check(not off_edge, "LEF: every pin shape touches the die outline" +
                   (f" except {len(off_edge)}" if off_edge else ""))
    in_notch = [layer for layer, region in obstructions.items() if not (region & notch).is_empty()]
    findings.check(obstructions and not in_notch, f"LEF: obstructions on {len(obstructions)} layers, none in the notch"
                   + (f" ({', '.join(in_notch)})" if in_notch else ""))
    # Each opening in a layer's obstruction is the clearance around a pin of that layer
    uncovered = {}
    for layer, region in obstructions.items():
        openings = (die_region - region).merged()
        stray = openings.not_interacting(pins_by_layer.get(layer, db.Region()))
        if not stray.is_empty():
            uncovered[layer] = stray.count()
    findings.check(not uncovered, "LEF: the obstructions cover the L except next to pins"
                   + (f" ({uncovered})" if uncovered else ""))


def describe_difference(found, expected):
    missing, extra = sorted(expected - found), sorted(found - expected)
    parts = []
    if missing:
        parts.append(f"missing {', '.join(missing[:6])}" + (f" and {len(missing) - 6} more" if len(missing) > 6 else ""))
    if extra:
        parts.append(f"extra {', '.join(extra[:6])}" + (f" and {len(extra) - 6} more" if len(extra) > 6 else ""))
    return ": " + "; ".join(parts) if parts else ""


# GDS

def read_gds(findings, path, top, ports, outline, def_units, macros):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if not findings.check(tops == [top], f"GDS: one top cell, {top}" + (f" (found {tops})" if tops != [top] else "")):
        return
    cell = layout.cell(top)
    scale = layout.dbu * def_units
    die = outline.transformed(db.ICplxTrans(scale)) if abs(scale - 1) > 1e-9 else outline
    bbox = cell.bbox()
    findings.check(bbox == die.bbox(), f"GDS: top cell's bounding box {bbox.width() * layout.dbu:g} x "
                   f"{bbox.height() * layout.dbu:g} um at ({bbox.left * layout.dbu:g}, {bbox.bottom * layout.dbu:g}) "
                   f"is the die's")

    # Nothing of any layer in the notch, including the macros' own shapes
    notch = (db.Region(die.bbox()) - db.Region(die)).merged()
    inside = 0
    for polygon in notch.each():
        search = polygon.bbox().enlarged(-1, -1)
        iterator = db.RecursiveShapeIterator(layout, cell, layout.layer_indexes(), search, False)
        shapes = db.Region(iterator)
        inside += (shapes & db.Region(polygon)).count()
    findings.check(notch.count() == 1 and inside == 0,
                   f"GDS: L outline, the notch {notch.bbox().width() * layout.dbu:g} x {notch.bbox().height() * layout.dbu:g} um "
                   f"holds {inside} shapes")

    # Macros: every SRAM of the netlist placed, with its full layout and inside the L
    for master, names in sorted(macros.items()):
        macro = layout.cell(master)
        count, shapes = 0, 0
        if macro is not None:
            count = sum(instance.size() for instance in cell.each_inst() if instance.cell_index == macro.cell_index())
            shapes = sum(macro.shapes(index).size() for index in layout.layer_indexes())
            shapes += sum(1 for _ in macro.each_child_cell())
        findings.check(macro is not None and count == len(names) and shapes > 100,
                       f"GDS: {master} placed {count} times for the netlist's {len(names)}, "
                       f"its cell holds {shapes} shapes and subcells")
    placed = db.Region()
    for instance in cell.each_inst():
        if instance.cell.name in macros:
            placed.insert(instance.bbox())
    findings.check((placed - db.Region(die)).is_empty(), "GDS: every macro lies inside the L")

    labels = set()
    for index in layout.layer_indexes():
        labels |= {shape.text.string for shape in cell.shapes(index).each() if shape.is_text()}
    expected = set(ports) | set(SUPPLIES)
    findings.check(expected <= labels, f"GDS: a label for every port and supply ({len(expected)})"
                   + describe_difference(labels & expected, expected))


# OpenSTA sessions

def run_sta(environment, log, script):
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    try:
        result = subprocess.run(command, env=os.environ | environment, capture_output=True, text=True,
                                timeout=SESSION_TIMEOUT)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output, code = f"timed out after {SESSION_TIMEOUT} s\n", -1
    with open(log, "w") as handle:
        handle.write(output)
    return code, output


def parse_groups(output):
    groups, slacks = {}, {}
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["group"]:
            groups[(words[1], words[2])] = {"clock": words[3], "budget": float(words[4]), "ports": words[5:]}
        elif words[:1] == ["slack"] and len(words) == 7:
            values = [None if value == "none" else float(value) for value in (words[4], words[6])]
            slacks[(words[1], words[2])] = dict(zip(("max", "min"), values))
    return groups, slacks


def model_constraints(path, clocks, case, groups, sdc):
    """The netlist session's budgets at the model's pins, from the same reference arrivals.

    An input arrives at the reference register's late arrival plus the budget and at its early
    arrival at the soonest. An output is captured at the early arrival less the budget, and held
    until the late arrival. Drivers and loads are those of the constraints.
    """
    lines = ["# Generated by flow/handoff_readback.py from the netlist session of the same corner"]
    for name, clock in clocks.items():
        lines += [f"create_clock -name {name} -period {clock['period']} [get_ports {name}]",
                  f"set_clock_uncertainty -setup {clock['setup']} [get_clocks {name}]",
                  f"set_clock_uncertainty -hold {clock['hold']} [get_clocks {name}]"]
    lines.append("set_propagated_clock [all_clocks]")
    with open(sdc) as handle:
        lines += [line.strip() for line in handle if re.match(r"\s*(set_driving_cell|set_load)\b", line)]
    lines += [f"set_case_analysis {value} [get_ports {port}]" for port, value in case.items()]
    lines.append("set model_groups {}")
    for (name, direction), group in groups.items():
        clock = clocks[group["clock"]]
        ports = " ".join("{" + port + "}" for port in group["ports"])
        lines.append(f"set ports [get_ports [list {ports}]]")
        if direction == "input":
            lines.append(f"set_input_delay -clock {group['clock']} -max {clock['late'] + group['budget']:.5f} $ports")
            lines.append(f"set_input_delay -clock {group['clock']} -min {clock['early']:.5f} $ports")
        else:
            lines.append(f"set_output_delay -clock {group['clock']} -max {group['budget'] - clock['early']:.5f} $ports")
            lines.append(f"set_output_delay -clock {group['clock']} -min {-clock['late']:.5f} $ports")
        lines.append(f"lappend model_groups {name} {direction} {group['clock']} {group['budget']} $ports")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def corner_sessions(corner, args, work):
    """Netlist and SPEF session, then the Liberty session with the budgets that it measured."""
    base = {"READBACK_TOP": args.top, "TMPDIR": os.environ.get("TMPDIR", "/tmp"),
            "CORNER_LIBS": " ".join(args.corner_libs[corner])}
    code, output = run_sta(base | {
        "READBACK_VIEW": "spef", "READBACK_NETLIST": args.netlist, "READBACK_SDC": args.sdc,
        "READBACK_SPEF": os.path.join(args.handoff, f"{args.top}_{corner}.spef"),
    }, os.path.join(work, f"spef_{corner}.log"), args.script)
    result = {"corner": corner, "spef": (code, output)}
    if code != 0:
        return result
    clocks = {}
    for line in re.findall(r"^clock (.*)$", output, re.M):
        words = line.split()
        clocks[words[0]] = {key: float(value) for key, value in zip(words[1:-2:2], words[2:-2:2])} | {"reference": words[-1]}
    case = dict(zip(*[iter(re.search(r"^case (.*)$", output, re.M).group(1).split())] * 2))
    groups, slacks = parse_groups(output)
    result |= {"clocks": clocks, "groups": groups, "netlist": slacks}

    model_sdc = os.path.join(work, f"model_{corner}.sdc")
    model_constraints(model_sdc, clocks, case, groups, args.sdc)
    folder = os.path.join(work, corner)
    os.makedirs(folder, exist_ok=True)
    code, output = run_sta(base | {
        "READBACK_VIEW": "liberty", "READBACK_LIBERTY": os.path.join(args.handoff, f"{args.top}_{corner}.lib"),
        "READBACK_MODEL_SDC": model_sdc, "READBACK_WORK": folder,
    }, os.path.join(work, f"liberty_{corner}.log"), args.script)
    result["liberty"] = (code, output)
    if code == 0:
        result["model"] = parse_groups(output)[1]
    return result


def judge_corner(findings, result, top, ports, physical_only):
    corner = result["corner"]
    for view in ("spef", "liberty"):
        code, output = result.get(view, (None, "not run"))
        if not findings.check(code == 0, f"{corner}: {'netlist and SPEF' if view == 'spef' else 'Liberty'} session ran"
                              + ("" if code == 0 else f": {last_error(output)}")):
            return

    # SPEF onto the netlist: every driver annotated, except on nets with neither load nor wire
    output = result["spef"][1]
    counts = dict((kind, int(count)) for kind, count in re.findall(r"^annotation (.+) (\d+)$", output, re.M))
    unannotated = re.findall(r"^unannotated (\S+) net (\S+) loads (\d+)$", output, re.M)
    loaded = [pin for pin, net, loads in unannotated if int(loads) > 0]
    findings.check(set(counts) == {"unannotated", "partially unannotated"} and counts["partially unannotated"] == 0
                   and not loaded and len(unannotated) == counts.get("unannotated"),
                   f"{corner}: SPEF annotates every loaded net of the netlist ({counts.get('unannotated')} unannotated "
                   f"drivers, {len(loaded)} of them with loads; {counts.get('partially unannotated')} partly annotated)")
    if unannotated:
        findings.note(f"{corner}: {len(unannotated)} drivers without parasitics drive nets with no load and no wire: "
                      + ", ".join(f"{pin} ({net})" for pin, net, _ in unannotated[:4])
                      + (" and more" if len(unannotated) > 4 else ""))

    # Warnings while the SPEF is read may name only cells that the netlist leaves out
    reading = output.split("\nspef read\n")[0]
    warnings = re.findall(r"^Warning \d+: .*?, (?:instance|net) (\S+?)(?::\S+)? not found\.$", reading, re.M)
    others = [line for line in reading.splitlines() if line.startswith(("Warning", "Error")) and " not found." not in line]
    strangers = sorted({name for name in warnings if name not in physical_only})
    findings.check(not strangers and not others,
                   f"{corner}: SPEF names only the netlist's objects and {len(set(warnings))} physical-only cells"
                   + (f"; unknown {strangers[:5]}" if strangers else "") + (f"; {others[:2]}" if others else ""))

    # Liberty model: name, pins, and the port budgets closed through the model as through the netlist
    output = result["liberty"][1]
    libraries = re.findall(r"^library (\S+)$", output, re.M)
    cells = re.findall(r"^cell (\S+)$", output, re.M)
    findings.check(f"{top}_{corner}" in libraries and cells.count(top) == 1,
                   f"{corner}: Liberty reads as library {top}_{corner} with one cell {top}")
    pins = dict(re.findall(r"^pin (\S+) (\S+)$", output, re.M))
    bits = {name: direction for name, direction in pins.items() if name not in SUPPLIES}
    supplies = sorted(name for name in pins if name in SUPPLIES)
    findings.check(bits == ports, f"{corner}: Liberty pins equal the netlist's ports in name and direction"
                   + describe_difference(set(bits), set(ports))
                   + "".join(f"; {name} is {bits[name]}" for name in sorted(set(bits) & set(ports)) if bits[name] != ports[name]))
    if supplies:
        findings.note(f"{corner}: Liberty lists {' and '.join(supplies)} as plain {pins[supplies[0]]} pins, not pg_pin")
    findings.note(f"{corner}: register clock arrival (early, mean, late) " + ", ".join(
        f"{name} {clock['early']:.3f} / {clock['mean']:.3f} / {clock['late']:.3f} ns of {clock['period']:g} ns"
        for name, clock in result["clocks"].items()))

    for (name, direction), group in result["groups"].items():
        passed, parts = True, []
        for delay in ("max", "min"):
            model = result["model"].get((name, direction), {}).get(delay)
            netlist = result["netlist"].get((name, direction), {}).get(delay)
            passed &= model is not None and netlist is not None and model >= 0 and netlist >= 0 \
                and abs(model - netlist) <= MODEL_MARGIN
            parts.append(f"{delay} {fmt(model)} (netlist {fmt(netlist)})")
        findings.check(passed, f"{corner}: {name} {direction}s, budget {group['budget']:g} ns on {group['clock']}: "
                       f"model slack {', '.join(parts)}")


def fmt(value):
    return "none" if value is None else f"{value:+.3f}"


def last_error(output):
    lines = [line for line in output.splitlines() if line.startswith(("Error", "FAIL", "timed out"))]
    return lines[-1] if lines else (output.strip().splitlines() or ["no output"])[-1]


def readback(args):
    findings = Findings()
    ports, instances = netlist_ports(args.netlist, args.top)
    outline, def_units, components = def_outline(args.def_path)
    logical = {name for names in instances.values() for name in names}
    physical_only = {name for name in components if name not in logical}
    macros = {master: names for master, names in instances.items() if master.startswith(args.macro_prefix)}
    findings.note(f"netlist: {len(ports)} ports, {sum(len(names) for names in macros.values())} macros, "
                  f"DEF: {len(physical_only)} physical-only cells not in the netlist")
    if not macros:
        findings.check(False, f"netlist has no macro named {args.macro_prefix}*")

    work = args.work
    os.makedirs(work, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = [pool.submit(corner_sessions, corner, args, work) for corner in args.corners]
        read_lef(findings, os.path.join(args.handoff, f"{args.top}.lef"), args.top, ports, outline, def_units)
        read_gds(findings, os.path.join(args.handoff, f"{args.top}.gds"), args.top, ports, outline, def_units, macros)
        for session in sessions:
            judge_corner(findings, session.result(), args.top, ports, physical_only)

    verdict = "READBACK FAIL" if findings.failed else "READBACK PASS"
    summary = f"{verdict}: {len([line for line in findings.lines if line.startswith('PASS')])} passed, {findings.failed} failed"
    print(summary)
    with open(args.report, "w") as handle:
        handle.write(f"# Generated by flow/handoff_readback.py from {args.handoff}\n")
        handle.write("\n".join(findings.lines + [summary]) + "\n")
    return 1 if findings.failed else 0


# Manifest

DESCRIPTIONS = [
    (r"\.gds$", "layout with the SRAM macros merged"),
    (r"\.lef$", "abstract: L-shaped outline as obstructions, signal pins, supply pins on TopMetal2"),
    (r"\.v$", "gate netlist without physical-only cells (fill, antenna diodes)"),
    (r"_(func|shift)\.sdc$", "constraints of the {0} mode, with the common file inlined"),
    (r"_(slow|typ|fast)\.lib$", "Liberty timing model, functional mode, {0} corner"),
    (r"_(slow|typ|fast)\.spef$", "extracted parasitics, {0} corner"),
    (r"_grid\.json$", "power grid description: strap regions, via stacks, macro grids, supply pins"),
    (r"_straps\.csv$", "power grid stripes with their regions"),
    (r"_supply_pins\.csv$", "supply pins with layer, edge and rectangle"),
    (r"virus_VDD\.png$", "static IR drop map of VDD under the power virus"),
    (r"virus_VSS\.png$", "static IR drop map of VSS under the power virus"),
    (r"virus_windows\.csv$", "static IR drop per window under the power virus"),
    (r"readback\.txt$", "read-back of every view in KLayout and OpenSTA"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(args):
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changed = [line for line in status.splitlines() if not line.startswith("??")]
    untracked = [line for line in status.splitlines() if line.startswith("??")]
    tree = "clean tree" if not status.strip() else \
        f"tree not clean: {len(changed)} tracked files changed, {len(untracked)} untracked files"
    with open(args.signoff) as handle:
        report = json.load(handle)
    for key in ("verdict", "name", "checks"):
        if key not in report:
            raise SystemExit(f"{args.signoff}: no '{key}'")
    statuses = [check["status"] for check in report["checks"].values()]
    verdict = (f"SIGNOFF {report['verdict']} {report['name']}: {statuses.count('pass')} passed, "
               f"{statuses.count('fail') + statuses.count('error')} failed, {statuses.count('n/a')} not applicable"
               + (f", not run: {', '.join(report['not_run'])}" if report.get("not_run") else ""))

    # The sign-off run must have judged the GDS that is handed off, and the DEF that the grid was read from
    judged = {os.path.basename(path): digest for path, digest in report.get("inputs", {}).items()}
    gds = os.path.join(args.handoff, f"{args.top}.gds")
    with open(os.path.join(args.handoff, f"{args.top}_grid.json")) as handle:
        grid_def = json.load(handle)["def_sha256"]
    same = {"GDS": judged.get(f"{args.top}.gds") == sha256(gds), "DEF": judged.get(f"{args.top}.def") == grid_def}
    if not all(same.values()):
        raise SystemExit(f"{args.signoff}: the sign-off run judged another "
                         + " and ".join(name for name, equal in same.items() if not equal))

    lines = [f"# Generated by make handoff-package: flow/handoff_readback.py manifest of {args.handoff}",
             f"commit {commit} ({tree})",
             f"sign-off run {os.path.dirname(args.signoff)}, which judged this GDS and the DEF of the grid description",
             f"sign-off verdict {verdict}",
             ""]
    names = sorted(name for name in os.listdir(args.handoff)
                   if os.path.isfile(os.path.join(args.handoff, name)) and name != os.path.basename(args.out))
    for name in names:
        for pattern, text in DESCRIPTIONS:
            match = re.search(pattern, name)
            if match:
                description = text.format(*match.groups())
                break
        else:
            raise SystemExit(f"{name}: no description for this file in the manifest")
        lines.append(f"{sha256(os.path.join(args.handoff, name))}  {name}  {description}")
    missing = [pattern for pattern, _ in DESCRIPTIONS if not any(re.search(pattern, name) for name in names)]
    if missing:
        raise SystemExit(f"hand-off folder lacks files matching {missing}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(names)} files, commit {commit[:7]}, {verdict}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="read every view back")
    check.add_argument("--handoff", required=True, help="hand-off folder")
    check.add_argument("--top", default="savory_edc")
    check.add_argument("--netlist", required=True, help="hand-off netlist, the reference for ports")
    check.add_argument("--def", dest="def_path", required=True, help="final DEF, for the outline")
    check.add_argument("--sdc", required=True, help="hand-off constraints")
    check.add_argument("--corner", dest="corner_specs", action="append", required=True,
                       help="CORNER=LIB[,LIB...]: a corner and the cell and macro Liberty files of its netlist session")
    check.add_argument("--macro-prefix", default="RM_IHPSG13_1P_")
    check.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_readback.tcl"))
    check.add_argument("--jobs", type=int, default=3, help="OpenSTA sessions at a time")
    check.add_argument("--work", required=True, help="folder for session logs")
    check.add_argument("--report", required=True)
    listing = commands.add_parser("manifest", help="list the hand-off folder")
    listing.add_argument("--handoff", required=True)
    listing.add_argument("--top", default="savory_edc")
    listing.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    listing.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "manifest":
        return manifest(args)
    args.corner_libs = {}
    for spec in args.corner_specs:
        corner, _, libs = spec.partition("=")
        args.corner_libs[corner] = libs.replace(",", " ").split()
    args.corners = list(args.corner_libs)
    return readback(args)


if __name__ == "__main__":
    sys.exit(main())
