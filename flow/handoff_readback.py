#!/usr/bin/env python3
"""Reads every hand-off view back once in an open tool and holds it to the netlist and the DEF.

LEF and GDS are read in KLayout. OpenSTA reads the SPEF onto the netlist under the project's
constraints and, in a traced session of its own, under the hand-off SDC, once per mode and
corner, and the Liberty views of each mode and corner alone. Every finding is printed as PASS or
FAIL, and any FAIL, or anything that can't be read, exits 1. With 'manifest' it lists the hand-off folder with a checksum for every file.
"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db

from handoff_sdc import plain_sdc_problems

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SESSION_TIMEOUT = 1200
# A port's slack under the hand-off SDC may differ from that under the project's constraints by
# rounding alone.
HANDOFF_TOLERANCE = 0.001
# The model may be pessimistic at a port by any amount, but never more than this optimistic.
MODEL_OPTIMISM = 0.020
SIDE = {"max": "setup", "min": "hold"}
SYSTEM_FOLDERS = ("/etc/", "/lib/", "/lib64/", "/usr/lib/", "/usr/lib64/", "/usr/share/tcltk/", "/usr/share/locale/",
                  "/usr/share/zoneinfo/", "/proc/", "/sys/", "/dev/")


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

def run_sta(environment, log, script, trace=None):
    """One OpenSTA session; with trace, under strace so that every file that it opens is listed."""
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    if trace:
        command = ["strace", "-f", "-qq", "-e", "trace=open,openat,openat2", "-o", trace] + command
    try:
        result = subprocess.run(command, env=os.environ | environment, capture_output=True, text=True,
                                timeout=SESSION_TIMEOUT)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output, code = f"timed out after {SESSION_TIMEOUT} s\n", -1
    except FileNotFoundError as error:
        output, code = f"Error: {error}\n", -1
    with open(log, "w") as handle:
        handle.write(output)
    return code, output


def parse_groups(output):
    groups = {}
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["group"]:
            groups[(words[1], words[2])] = {"clock": words[3], "budget": float(words[4]), "ports": words[5:]}
    return groups


def parse_ports(output):
    """{port: {"direction", "max", "min"}} from the session's port lines; an unparsed port line is an error."""
    ports = {}
    for line in output.splitlines():
        if not line.startswith("port "):
            continue
        words = line.split()
        if len(words) != 7 or words[3] != "max" or words[5] != "min":
            raise ValueError(f"unparsed port line: {line}")
        ports[words[1]] = {"direction": words[2]} | {
            delay: None if value == "none" else float(value) for delay, value in (("max", words[4]), ("min", words[6]))}
    return ports


def opened_files(trace):
    """Files that a traced session opened for reading, less the system's own."""
    found = set()
    with open(trace) as handle:
        for line in handle:
            match = re.search(r'open(?:at2?)?\((?:AT_FDCWD|\d+), "([^"]+)", ([A-Z_|]+).*\) = (\d+)', line) \
                or re.search(r'open\("([^"]+)", ([A-Z_|]+).*\) = (\d+)', line)
            if not match or "O_WRONLY" in match.group(2) or "O_RDWR" in match.group(2) \
                    or "O_DIRECTORY" in match.group(2):
                continue
            path = os.path.normpath(os.path.join(os.getcwd(), match.group(1)))
            if not path.startswith(SYSTEM_FOLDERS):
                found.add(path)
    return found


def model_constraints(path, clocks, case, groups, drivers):
    """The netlist session's budgets at the model's pins, from the same reference arrivals.

    An input arrives at the reference register's late arrival plus the budget and at its early
    arrival at the soonest. The timer counts an output's setup budget from the reference
    register's late arrival and its hold from the early one, so the model's outputs are captured
    at the late arrival less the budget and held until the early arrival. Drivers and loads are
    those of the constraints.
    """
    lines = ["# Generated by flow/handoff_readback.py from the netlist session of the same corner"]
    for name, clock in clocks.items():
        lines += [f"create_clock -name {name} -period {clock['period']} [get_ports {name}]",
                  f"set_clock_uncertainty -setup {clock['setup']} [get_clocks {name}]",
                  f"set_clock_uncertainty -hold {clock['hold']} [get_clocks {name}]"]
    lines.append("set_propagated_clock [all_clocks]")
    lines += drivers
    lines += [f"set_case_analysis {value} [get_ports {port}]" for port, value in case.items()]
    names = []
    for (name, direction), group in groups.items():
        clock = clocks[group["clock"]]
        ports = " ".join("{" + port + "}" for port in group["ports"])
        names += group["ports"]
        lines.append(f"set ports [get_ports [list {ports}]]")
        if direction == "input":
            lines.append(f"set_input_delay -clock {group['clock']} -max {clock['late'] + group['budget']:.5f} $ports")
            lines.append(f"set_input_delay -clock {group['clock']} -min {clock['early']:.5f} $ports")
        else:
            lines.append(f"set_output_delay -clock {group['clock']} -max {group['budget'] - clock['late']:.5f} $ports")
            lines.append(f"set_output_delay -clock {group['clock']} -min {-clock['early']:.5f} $ports")
    lines.append("set model_ports [list " + " ".join("{" + name + "}" for name in names) + "]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def handoff_sdc(folder, top, mode, corner):
    """The hand-off SDC of a mode at a corner: the corner's own file or the mode's only one."""
    names = [f"{top}_{mode}_{corner}.sdc", f"{top}_{mode}.sdc"]
    return [os.path.join(folder, name) for name in names if os.path.exists(os.path.join(folder, name))]


def liberty_models(folder, top, corner, suffix=""):
    """A corner's model as one file or as a max/min pair, whichever the folder holds."""
    single = os.path.join(folder, f"{top}_{corner}{suffix}.lib")
    pair = [os.path.join(folder, f"{top}_{corner}{suffix}_{side}.lib") for side in ("max", "min")]
    present = [path for path in [single] + pair if os.path.exists(path)]
    if present == [single]:
        return {"READBACK_LIBERTY": single}, present
    if present == pair:
        return {"READBACK_LIBERTY_MAX": pair[0], "READBACK_LIBERTY_MIN": pair[1]}, present
    return None, present


def netlist_session(corner, mode, view, args, work):
    """The netlist with its SPEF under the project's constraints or, in a traced session, the hand-off SDC."""
    environment = {"READBACK_TOP": args.top, "TMPDIR": os.environ.get("TMPDIR", "/tmp"),
                   "CORNER_LIBS": " ".join(args.corner_libs[corner]), "READBACK_VIEW": view,
                   "READBACK_NETLIST": os.path.abspath(args.netlist),
                   "READBACK_SPEF": os.path.abspath(os.path.join(args.handoff, f"{args.top}_{corner}.spef")),
                   "READBACK_WRITE_SDC": os.path.abspath(os.path.join(work, f"written_{view}_{mode}_{corner}.sdc")),
                   "READBACK_MEAN": "1" if mode in args.views else "0"}
    trace = None
    if view == "project":
        environment["READBACK_SDC"] = os.path.abspath(args.modes[mode])
    else:
        found = handoff_sdc(args.handoff, args.top, mode, corner)
        if len(found) != 1:
            return 1, f"Error: the hand-off folder holds {len(found)} SDC files for {mode} at {corner}: {found}", None
        environment["READBACK_SDC"] = os.path.abspath(found[0])
        environment["READBACK_NETLIST"] = os.path.abspath(os.path.join(args.handoff, f"{args.top}.v"))
        trace = os.path.abspath(os.path.join(work, f"opened_{mode}_{corner}.trace"))
    code, output = run_sta(environment, os.path.join(work, f"{view}_{mode}_{corner}.log"),
                           os.path.abspath(args.script), trace)
    return code, output, trace


def liberty_session(corner, mode, args, work, project):
    """The mode's model alone with the budgets that the mode's session of the project's constraints measured."""
    output = project[1]
    clocks = {}
    for line in re.findall(r"^clock (.*)$", output, re.M):
        words = line.split()
        clocks[words[0]] = {key: (value if key == "mean" and value == "none" else float(value))
                            for key, value in zip(words[1:-2:2], words[2:-2:2])} | {"reference": words[-1]}
    case = dict(zip(*[iter(re.search(r"^case (.*)$", output, re.M).group(1).split())] * 2))
    groups = parse_groups(output)
    drivers = []
    found = handoff_sdc(args.handoff, args.top, mode, corner)
    if found:
        with open(found[0]) as handle:
            drivers = [line.strip() for line in handle if re.match(r"\s*(set_driving_cell|set_load)\b", line)]
    if not drivers:
        return {"clocks": clocks, "groups": groups, "code": 1, "output": "Error: no set_driving_cell or set_load lines"}
    suffix = args.views[mode]
    model_sdc = os.path.join(work, f"model_{corner}{suffix}.sdc")
    model_constraints(model_sdc, clocks, case, groups, drivers)
    folder = os.path.join(work, corner + suffix)
    os.makedirs(folder, exist_ok=True)
    models, present = liberty_models(args.handoff, args.top, corner, suffix)
    if models is None:
        return {"clocks": clocks, "groups": groups, "code": 1, "files": present,
                "output": f"Error: no model or an incomplete max/min pair: {[os.path.basename(p) for p in present]}"}
    code, output = run_sta({
        "READBACK_TOP": args.top, "TMPDIR": os.environ.get("TMPDIR", "/tmp"),
        "CORNER_LIBS": " ".join(args.corner_libs[corner]), "READBACK_VIEW": "liberty",
        "READBACK_MODEL_SDC": os.path.abspath(model_sdc), "READBACK_WORK": os.path.abspath(folder)} | models,
        os.path.join(work, f"liberty_{corner}{suffix}.log"), os.path.abspath(args.script))
    return {"clocks": clocks, "groups": groups, "code": code, "output": output, "files": present}


def ps(value):
    return f"{value * 1000:+.1f}"


def judge_handoff(findings, corner, mode, args, project, handoff, groups):
    """The hand-off session read nothing but its own files, and times every port as the project's constraints do."""
    code, output, trace = handoff
    if not findings.check(code == 0, f"{corner} {mode}: hand-off session ran" + ("" if code == 0 else f": {last_error(output)}")):
        return None
    sourced = re.findall(r"^sourced (.*)$", output, re.M)
    helper = re.findall(r"^helper (\S+)$", output, re.M)
    allowed = {os.path.abspath(path) for path in args.corner_libs[corner] + [args.script, shutil.which("sta") or "sta"]}
    folder = os.path.abspath(args.handoff) + os.sep
    try:
        outside = sorted(path for path in opened_files(trace)
                         if path not in allowed and not path.startswith(folder))
        traced = True
    except OSError as error:
        outside, traced = [f"no trace ({error})"], False
    problems = [f"sourced {path}" for path in sourced] + [f"read {path}" for path in outside]
    if helper != ["none"]:
        problems.append(f"helper {helper[0] if helper else 'not reported'}")
    findings.check(traced and not problems,
                   f"{corner} {mode}: hand-off session sourced nothing, loaded no helper and read only the hand-off "
                   f"folder and the kit's libraries" + (": " + "; ".join(problems[:4]) if problems else ""))

    # Both sessions write the constraints back as OpenSTA holds them
    written = []
    for view in ("project", "handoff"):
        path = os.path.join(args.work, f"written_{view}_{mode}_{corner}.sdc")
        with open(path) as handle:
            written.append([line for line in handle.read().splitlines() if line.strip()])
    differ = [(a, b) for a, b in zip(*written) if a != b]
    findings.check(written[0] == written[1] and written[0],
                   f"{corner} {mode}: OpenSTA writes the same {len(written[0])} constraint lines back from both"
                   + (f"; first difference: {differ[0][0][:80]} | {differ[0][1][:80]}" if differ else
                      "" if written[0] == written[1] else f"; {len(written[0])} against {len(written[1])} lines"))

    # Every port, setup and hold, within 1 ps
    try:
        reference, candidate = parse_ports(project[1]), parse_ports(output)
    except ValueError as error:
        findings.check(False, f"{corner} {mode}: port slacks: {error}")
        return None
    differences, problems = {}, []
    for port in sorted(set(reference) | set(candidate)):
        for delay in ("max", "min"):
            a = reference.get(port, {}).get(delay)
            b = candidate.get(port, {}).get(delay)
            if port not in reference or port not in candidate or (a is None) != (b is None):
                problems.append(f"{port} {delay} {fmt(a)} against {fmt(b)}")
            elif a is not None:
                differences[(port, delay)] = b - a
    timed = {port for port, delay in differences}
    worst = max(differences, key=lambda key: abs(differences[key])) if differences else None
    largest = abs(differences[worst]) if worst else None
    findings.check(not problems and worst is not None and largest <= HANDOFF_TOLERANCE,
                   f"{corner} {mode}: the hand-off SDC gives the project's slack at every port within "
                   f"{HANDOFF_TOLERANCE * 1000:g} ps ({len(reference)} ports, {len(timed)} timed; largest difference "
                   + (f"{largest * 1000:.1f} ps, {worst[0]} {SIDE[worst[1]]})" if worst else "none)")
                   + (f"; {len(problems)} ports timed on one side only: {', '.join(problems[:3])}" if problems else ""))
    parts = []
    for (name, direction), group in groups.items():
        values = [(abs(differences[(port, delay)]), port) for port in group["ports"] for delay in ("max", "min")
                  if (port, delay) in differences]
        if values:
            value, port = max(values)
            parts.append(f"{name} {direction}s {value * 1000:.1f} ({port})")
    if parts:
        findings.note(f"{corner} {mode}: largest hand-off difference per interface in ps: {', '.join(parts)}")
    return candidate


def supply_pins(path):
    """Names of the pin and pg_pin groups that carry VDD or VSS in a Liberty file."""
    with open(path) as handle:
        text = handle.read()
    plain = re.findall(r'\bpin\s*\(\s*"?(VDD|VSS)"?\s*\)', text)
    power = re.findall(r'\bpg_pin\s*\(\s*"?(\w+)"?\s*\)', text)
    return plain, power


def judge_corner(findings, corner, args, sessions, models, ports, physical_only, table):
    for mode in args.modes:
        code, output, _ = sessions[(mode, "project")]
        findings.check(code == 0, f"{corner} {mode}: session with the project's constraints ran"
                       + ("" if code == 0 else f": {last_error(output)}"))
    code, output, _ = sessions[(args.model_mode, "project")]
    if code != 0:
        return

    # SPEF onto the netlist: every driver annotated, except on nets with neither load nor wire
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

    # Hand-off constraints against the project's, mode by mode
    handoff_ports = {}
    for mode in args.modes:
        project = sessions[(mode, "project")]
        if project[0] == 0:
            handoff_ports[mode] = judge_handoff(findings, corner, mode, args, project, sessions[(mode, "handoff")],
                                                parse_groups(project[1]))
    for mode in args.modes:
        if sessions[(mode, "project")][0] == 0:
            project_ports = parse_ports(sessions[(mode, "project")][1])
            interfaces = {port: name for (name, _), group in parse_groups(sessions[(mode, "project")][1]).items()
                          for port in group["ports"]}
            for port, values in project_ports.items():
                row = table.setdefault((corner, mode, port), {"direction": values["direction"]})
                row |= {"interface": interfaces.get(port, "none"), "project_setup": values["max"], "project_hold": values["min"]}
                row |= {f"handoff_{SIDE[d]}": (handoff_ports.get(mode) or {}).get(port, {}).get(d) for d in ("max", "min")}

    for mode in args.views:
        code, output, _ = sessions[(mode, "project")]
        if code == 0:
            label = corner if mode == args.model_mode else f"{corner} {mode}"
            judge_liberty(findings, label, corner, mode, args, models[mode], ports, parse_ports(output),
                          parse_groups(output), table)


def judge_liberty(findings, label, corner, mode, args, model, ports, netlist, groups, table):
    """Liberty views of one mode: name, pins, supplies, and the port budgets closed through them as through the netlist."""
    code, output = model["code"], model["output"]
    suffix = args.views[mode]
    if not findings.check(code == 0, f"{label}: Liberty session ran"
                          + (f" ({' and '.join(os.path.basename(path) for path in model.get('files', []))})" if code == 0
                             else f": {last_error(output)}")):
        return
    files = model["files"]
    stems = {os.path.basename(path)[:-4] for path in files}
    libraries = re.findall(r"^library (\S+)$", output, re.M)
    cells = re.findall(r"^cell (\S+)$", output, re.M)
    findings.check(len(libraries) == len(files) and set(libraries) <= stems | {f"{args.top}_{corner}{suffix}"}
                   and cells.count(args.top) == len(files),
                   f"{label}: Liberty reads as {' and '.join(libraries) or 'no library'} with one cell {args.top} each")
    pins = dict(re.findall(r"^pin (\S+) (\S+)$", output, re.M))
    bits = {name: direction for name, direction in pins.items() if name not in SUPPLIES}
    findings.check(bits == ports, f"{label}: Liberty pins equal the netlist's ports in name and direction"
                   + describe_difference(set(bits), set(ports))
                   + "".join(f"; {name} is {bits[name]}" for name in sorted(set(bits) & set(ports)) if bits[name] != ports[name]))
    wrong = []
    for path in files:
        plain, power = supply_pins(path)
        missing = sorted(set(SUPPLIES) - set(power))
        if plain or missing:
            wrong.append(f"{os.path.basename(path)} has " + " and ".join(
                ([f"plain pins {' and '.join(sorted(set(plain)))}"] if plain else [])
                + ([f"no pg_pin {' or '.join(missing)}"] if missing else [])))
    findings.check(not wrong, f"{label}: Liberty gives VDD and VSS as pg_pin groups" + (": " + "; ".join(wrong) if wrong else ""))
    findings.note(f"{label}: register clock arrival (early, mean, late) " + ", ".join(
        f"{name} {clock['early']:.3f} / {clock['mean']:.3f} / {clock['late']:.3f} ns of {clock['period']:g} ns"
        for name, clock in model["clocks"].items()))

    try:
        through_model = parse_ports(output)
    except ValueError as error:
        findings.check(False, f"{label}: Liberty port slacks: {error}")
        return
    for port, values in through_model.items():
        row = table.setdefault((corner, mode, port), {"direction": values["direction"]})
        row |= {"model_setup": values["max"], "model_hold": values["min"]}
    for (name, direction), group in groups.items():
        worst, parts = {}, []
        for delay in ("max", "min"):
            slacks = [(through_model.get(port, {}).get(delay), netlist.get(port, {}).get(delay)) for port in group["ports"]]
            worst[delay] = [min((value for value in values if value is not None), default=None) for values in zip(*slacks)]
            parts.append(f"{delay} {fmt(worst[delay][0])} (netlist {fmt(worst[delay][1])})")
        passed = all(value is not None and value >= 0 for values in worst.values() for value in values)
        findings.check(passed, f"{label}: {name} {direction}s, budget {group['budget']:g} ns on {group['clock']}: "
                       f"model slack {', '.join(parts)}")
        for delay in ("max", "min"):
            excess, missing = [], []
            for port in group["ports"]:
                a, b = through_model.get(port, {}).get(delay), netlist.get(port, {}).get(delay)
                if a is None or b is None:
                    missing.append(port)
                else:
                    excess.append((a - b, port))
            if not excess:
                findings.check(False, f"{label}: {name} {direction}s, {SIDE[delay]}: no port timed through the model")
                continue
            high, low = max(excess), min(excess)
            over = [port for value, port in excess if value > MODEL_OPTIMISM]
            findings.check(not over and not missing,
                           f"{label}: {name} {direction}s, {SIDE[delay]} slack of the model less the netlist's "
                           f"{ps(low[0])} to {ps(high[0])} ps (most optimistic {high[1]}"
                           + (f"; {len(over)} of {len(excess)} ports over {ps(MODEL_OPTIMISM)} ps" if over else "")
                           + (f"; untimed {', '.join(missing[:3])}" if missing else "") + ")")


def fmt(value):
    return "none" if value is None else f"{value:+.3f}"


def last_error(output):
    lines = [line for line in output.splitlines() if line.startswith(("Error", "FAIL", "timed out"))]
    return lines[-1] if lines else (output.strip().splitlines() or ["no output"])[-1]


def write_port_table(path, table):
    columns = ["project_setup", "project_hold", "handoff_setup", "handoff_hold", "model_setup", "model_hold"]
    with open(path, "w") as handle:
        handle.write("# Generated by flow/handoff_readback.py: slack in ns at each port, none where no path is timed\n")
        handle.write(",".join(["corner", "mode", "port", "direction", "interface"] + columns) + "\n")
        for (corner, mode, port), row in sorted(table.items()):
            cells = ["none" if row.get(column) is None else f"{row[column]:.4f}" for column in columns]
            handle.write(",".join([corner, mode, port, row["direction"], row.get("interface", "none")] + cells) + "\n")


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

    # Every hand-off SDC is plain SDC, whatever a session makes of it
    for mode in args.modes:
        files = sorted({path for corner in args.corners for path in handoff_sdc(args.handoff, args.top, mode, corner)})
        if not findings.check(files, f"hand-off folder holds the {mode} constraints"):
            continue
        for path in files:
            with open(path) as handle:
                problems = plain_sdc_problems(handle.read())
            findings.check(not problems, f"hand-off SDC {os.path.basename(path)} is plain SDC: no source, variable, "
                           f"expression or helper" + (": " + "; ".join(problems[:4]) if problems else ""))

    work = args.work
    os.makedirs(work, exist_ok=True)
    table = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {(corner, mode, view): pool.submit(netlist_session, corner, mode, view, args, work)
                   for corner in args.corners for mode in args.modes for view in ("project", "handoff")}
        read_lef(findings, os.path.join(args.handoff, f"{args.top}.lef"), args.top, ports, outline, def_units)
        read_gds(findings, os.path.join(args.handoff, f"{args.top}.gds"), args.top, ports, outline, def_units, macros)
        sessions = {key: future.result() for key, future in running.items()}
        models = {}
        for corner in args.corners:
            for mode in args.views:
                project = sessions[(corner, mode, "project")]
                if project[0] == 0:
                    models[(corner, mode)] = pool.submit(liberty_session, corner, mode, args, work, project)
        for corner in args.corners:
            judge_corner(findings, corner, args, {(mode, view): sessions[(corner, mode, view)]
                                                  for mode in args.modes for view in ("project", "handoff")},
                         {mode: models[(corner, mode)].result() if (corner, mode) in models
                          else {"code": None, "output": "not run"} for mode in args.views},
                         ports, physical_only, table)
    write_port_table(os.path.join(work, "ports.csv"), table)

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
    (r"_physical\.v$", "physical netlist for LVS: every GDS instance, fill and antenna diodes included, "
     "with VDD and VSS on every supply pin"),
    (r"\.v$", "gate netlist without physical-only cells (fill, antenna diodes)"),
    (r"_(func|shift)(?:_(slow|typ|fast))?\.sdc$",
     lambda mode, corner: f"constraints of the {mode} mode in plain SDC, " + (f"{corner} corner" if corner else "every corner")),
    (r"_(slow|typ|fast)_shift_(max|min)\.lib$",
     lambda corner, side: f"Liberty timing model, scan shift mode, {corner} corner"
     + {"max": ", late arcs for setup", "min": ", early arcs for hold"}[side]
     + ", the worse of the parasitics as drawn and with metal fill"),
    (r"_(slow|typ|fast)(?:_(max|min))?\.lib$",
     lambda corner, side: f"Liberty timing model, functional mode, {corner} corner"
     + {None: "", "max": ", late arcs for setup", "min": ", early arcs for hold"}[side]
     + (", the worse of the parasitics as drawn and with metal fill" if side else "")),
    (r"_scan_chains\.txt$", "scan chains as stitched: chain, clock, length and flops of each"),
    (r"_spares\.txt$", "spare cells for metal-only fixes: name, master and place of each"),
    (r"_(slow|typ|fast)\.spef$", "extracted parasitics as drawn, {0} corner"),
    (r"_(slow|typ|fast)_filled\.spef$", "extracted parasitics with metal fill over the L on Metal1 to TopMetal2 "
     "as a grounded net, {0} corner"),
    (r"_grid\.json$", "power grid description: strap regions, via stacks, macro grids, supply pins"),
    (r"_straps\.csv$", "power grid stripes with their regions"),
    (r"_supply_pins\.csv$", "supply pins with layer, edge and rectangle"),
    (r"virus_VDD\.png$", "static IR drop map of VDD under the power virus"),
    (r"virus_VSS\.png$", "static IR drop map of VSS under the power virus"),
    (r"virus_windows\.csv$", "static IR drop per window under the power virus"),
    (r"readback\.txt$", "read-back of every view in KLayout and OpenSTA"),
]

# A filled block's GDS and its second SPEF per corner
FILLED_DESCRIPTIONS = {
    r"\.gds$": "layout with the SRAM macros merged, and the block's metal and Activ fill and the L as prBoundary in "
    "its top cell",
    r"_(slow|typ|fast)_filled\.spef$": "extracted parasitics with the block's own metal fill as a grounded net, {0} corner",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def revision(args):
    """The revision byte of the ID register in the source's RTL, and the one given, which must agree."""
    with open(args.id_rtl) as handle:
        match = re.search(r"ID_VALUE\s*=\s*\{16'h([0-9A-Fa-f]{4}),\s*8'\((\w+)\),\s*8'h([0-9A-Fa-f]{2})\}\s*;", handle.read())
    if not match:
        raise SystemExit(f"{args.id_rtl}: no ID_VALUE of the form {{16'hXXXX, 8'(LANES), 8'hRR}}")
    found = int(match.group(3), 16)
    if args.revision is not None and int(args.revision, 0) != found:
        raise SystemExit(f"revision {args.revision} given, but the ID register of {args.id_rtl} holds revision 0x{found:02X}")
    return f"revision 0x{found:02X} (the last byte of ID_VALUE in {args.id_rtl}" \
        + (f", as given)" if args.revision is not None else ")")


def lef_identity(args):
    lef = os.path.join(args.handoff, f"{args.top}.lef")
    if not os.path.isfile(args.reference_lef):
        raise SystemExit(f"{args.reference_lef}: the frozen database's LEF is missing, so the LEF can't be compared")
    if os.path.realpath(lef) == os.path.realpath(args.reference_lef):
        return [f"LEF byte-identical to the frozen database's LEF: yes, this is the frozen database's set"]
    lines = []
    for name, reference in [("the frozen database's LEF", args.reference_lef)] + \
            [(f"the LEF of the {label}", path) for label, path in args.previous_lefs]:
        if not os.path.isfile(reference):
            raise SystemExit(f"{reference}: {name} is missing, so the LEF can't be compared")
        with open(lef, "rb") as first, open(reference, "rb") as second:
            same = first.read() == second.read()
        lines.append(f"LEF byte-identical to {name} ({reference}, sha256 {sha256(reference)[:12]}): "
                     f"{'yes' if same else 'no'}")
    return lines


def xor_masks(args):
    """Masks changed against an earlier release, from an XOR report that passed on the GDS handed off."""
    label, path = args.xor
    if not os.path.isfile(path):
        raise SystemExit(f"{path}: the XOR report against {label} is missing, so the changed masks can't be listed")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    fields = {}
    for line in lines:
        key, colon, value = line.partition(":")
        if colon and key in ("first", "second", "changed"):
            fields[key] = value.strip()
    if not lines or not lines[-1].startswith("XOR PASS") or set(fields) != {"first", "second", "changed"}:
        raise SystemExit(f"{path}: the XOR against {label} did not pass: {lines[-1] if lines else 'empty report'}")
    first, second = (re.sub(r" \(top cell \S+\)$", "", fields[key]) for key in ("first", "second"))
    gds = os.path.join(args.handoff, f"{args.top}.gds")
    if not os.path.isfile(second) or sha256(second) != sha256(gds):
        raise SystemExit(f"{path}: the XOR against {label} compared {second}, which is not the GDS handed off ({gds})")
    layers = [] if fields["changed"] == "none" else fields["changed"].split(", ")
    masks = []
    for layer in layers:
        name, _, pair = layer.partition(" ")
        mask = name.split(".")[0] if name != "-" else pair
        if mask not in masks:
            masks.append(mask)
    return [f"masks changed against {label}: {', '.join(masks) or 'none'} (XOR report {path}, {lines[-1]}, "
            f"against {first}, sha256 {sha256(first)[:12]})",
            f"layers changed against {label}: {', '.join(layers) or 'none'}"]


# Fill in the GDS top cell: datatype 22 of each layer, and the prBoundary
FILL_DATATYPE = 22
FILL_LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126),
               ("TopMetal2", 134), ("Activ", 1), ("GatPoly", 5)]
FILLED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Activ"]
BOUNDARY = (189, 0)


def gds_fill(args):
    """Fill shapes per layer in the top cell alone, and the prBoundary. A block handed over filled must
    hold fill on Metal1 to Metal5 and on Activ, and one prBoundary."""
    gds = os.path.join(args.handoff, f"{args.top}.gds")
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(args.top)
    if cell is None:
        raise SystemExit(f"{gds}: no top cell {args.top}")
    counts = {}
    for name, number in FILL_LAYERS:
        index = layout.find_layer(number, FILL_DATATYPE)
        counts[name] = 0 if index is None else cell.shapes(index).size()
    index = layout.find_layer(*BOUNDARY)
    boundaries = [] if index is None else [shape for shape in cell.shapes(index).each() if shape.is_polygon() or shape.is_box()]
    if args.filled:
        missing = [name for name in FILLED_LAYERS if counts[name] == 0]
        if missing:
            raise SystemExit(f"{gds}: the block is handed over filled, but its top cell holds no fill on "
                             f"{', '.join(missing)}")
        if len(boundaries) != 1:
            raise SystemExit(f"{gds}: the block is handed over filled, but its top cell holds "
                             f"{len(boundaries)} prBoundary shapes, not one")
    if boundaries:
        region = db.Region()
        for shape in boundaries:
            region.insert(shape.polygon)
        area = region.area() * layout.dbu * layout.dbu / 1e6
        boundary = f"prBoundary ({BOUNDARY[0]}/{BOUNDARY[1]}) present, {len(boundaries)} shape of {area:.4f} mm2"
    else:
        boundary = f"no prBoundary ({BOUNDARY[0]}/{BOUNDARY[1]})"
    if not any(counts.values()):
        return False, f"block not filled: no shape of datatype {FILL_DATATYPE} in the GDS top cell, {boundary}"
    metal = ", ".join(f"{name} {counts[name]:,}" for name, _ in FILL_LAYERS if name not in ("Activ", "GatPoly") and counts[name])
    parts = [f"metal fill {metal or 'none'}", f"Activ fill {counts['Activ']:,}"]
    if counts["GatPoly"]:
        parts.append(f"GatPoly fill {counts['GatPoly']:,}")
    return True, f"block filled, shapes of datatype {FILL_DATATYPE} in the GDS top cell: {'; '.join(parts)}; {boundary}"


def manifest(args):
    source = f"source database {args.source_def} (sha256 {sha256(args.source_def)[:12]}), {revision(args)}"
    filled, fill = gds_fill(args)
    lef = lef_identity(args)
    masks = xor_masks(args) if args.xor else []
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
    # An ECO's run also names the frozen DEF it started from, under the same file name.
    judged = {}
    for path, digest in report.get("inputs", {}).items():
        judged.setdefault(os.path.basename(path), set()).add(digest)
    gds = os.path.join(args.handoff, f"{args.top}.gds")
    with open(os.path.join(args.handoff, f"{args.top}_grid.json")) as handle:
        grid_def = json.load(handle)["def_sha256"]
    same = {"GDS": judged.get(f"{args.top}.gds") == {sha256(gds)}, "DEF": grid_def in judged.get(f"{args.top}.def", set()),
            "source DEF": sha256(args.source_def) == grid_def}
    if not all(same.values()):
        raise SystemExit(f"{args.signoff}: the sign-off run, the grid description and the source disagree on the "
                         + " and the ".join(name for name, equal in same.items() if not equal))

    lines = [f"# Generated by make handoff-package: flow/handoff_readback.py manifest of {args.handoff}",
             f"commit {commit} ({tree})",
             source,
             fill,
             *lef,
             *masks,
             f"sign-off run {os.path.dirname(args.signoff)}, which judged this GDS and the DEF of the grid description",
             f"sign-off verdict {verdict}",
             ""]
    names = sorted(name for name in os.listdir(args.handoff)
                   if os.path.isfile(os.path.join(args.handoff, name)) and name != os.path.basename(args.out))
    for name in names:
        for pattern, text in DESCRIPTIONS:
            match = re.search(pattern, name)
            if match:
                if filled:
                    text = FILLED_DESCRIPTIONS.get(pattern, text)
                description = text(*match.groups()) if callable(text) else text.format(*match.groups())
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
    check.add_argument("--mode", dest="mode_specs", action="append", required=True,
                       help="MODE=SDC: a mode and the project's constraint file of it")
    check.add_argument("--corner", dest="corner_specs", action="append", required=True,
                       help="CORNER=LIB[,LIB...]: a corner and the cell and macro Liberty files of its netlist session")
    check.add_argument("--views", dest="view_specs", action="append", default=[],
                       help="MODE=SUFFIX: the mode's Liberty views are TOP_CORNER<SUFFIX>_{max,min}.lib "
                       "(default: the first mode's, without suffix)")
    check.add_argument("--macro-prefix", default="RM_IHPSG13_1P_")
    check.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_readback.tcl"))
    check.add_argument("--jobs", type=int, default=3, help="OpenSTA sessions at a time")
    check.add_argument("--work", required=True, help="folder for session logs")
    check.add_argument("--report", required=True)
    listing = commands.add_parser("manifest", help="list the hand-off folder")
    listing.add_argument("--handoff", required=True)
    listing.add_argument("--top", default="savory_edc")
    listing.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    listing.add_argument("--source-def", required=True, help="routed DEF that the set was built from")
    listing.add_argument("--id-rtl", required=True, help="RTL file with the ID register of the source's revision")
    listing.add_argument("--revision", help="the source's revision, such as 0x02, which the ID register must hold")
    listing.add_argument("--reference-lef", required=True, help="LEF of the frozen database's hand-off set")
    listing.add_argument("--previous-lef", dest="previous_lefs", action="append", default=[], type=lambda spec:
                         tuple(spec.split("=", 1)) if "=" in spec else parser.error(f"--previous-lef {spec}: not LABEL=PATH"),
                         help="LABEL=PATH: a further LEF to compare with, such as that of the set before an ECO step")
    listing.add_argument("--xor", type=lambda spec: tuple(spec.split("=", 1)) if "=" in spec else
                         parser.error(f"--xor {spec}: not LABEL=PATH"),
                         help="LABEL=PATH: the XOR report of the GDS against an earlier release, whose changed masks are listed")
    listing.add_argument("--filled", action="store_true",
                         help="the block is handed over filled: stop unless the GDS top cell holds the fill and a prBoundary")
    listing.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "manifest":
        return manifest(args)
    args.corner_libs = {}
    for spec in args.corner_specs:
        corner, _, libs = spec.partition("=")
        args.corner_libs[corner] = libs.replace(",", " ").split()
    args.corners = list(args.corner_libs)
    args.modes = dict(spec.partition("=")[::2] for spec in args.mode_specs)
    args.model_mode = next(iter(args.modes))
    args.views = dict(spec.partition("=")[::2] for spec in args.view_specs) or {args.model_mode: ""}
    unknown = sorted(set(args.views) - set(args.modes))
    if unknown:
        raise SystemExit(f"views of modes without constraints: {', '.join(unknown)}")
    return readback(args)


if __name__ == "__main__":
    sys.exit(main())
