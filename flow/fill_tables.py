#!/usr/bin/env python3
"""Tables of the fill study: net capacitance, slack per interface and density markers.

The capacitance subcommand compares two SPEF files of the same netlist and fails
unless the total rises by the given share, which tells whether the extractor saw
the fill. The wires subcommand holds the extractor's wire count with fill to the
count without it plus the fill shapes. The study subcommand reads the study folder
that make fill-study fills, and the timing subcommand the timing of a layout that
holds its own fill against the database it started from or against the filled
layout of the release before it, and both write their tables as
reStructuredText. Any line of a report that it can't read, and any report or
section that is missing, stops it.
"""

import argparse
import os
import re
import shutil
import statistics
import sys
import xml.etree.ElementTree as ElementTree

INTERFACES = ["pixel", "cad", "result", "register", "scan_in", "scan_out", "reset", "internal"]
INTERFACE_NAMES = {
    "pixel": "pixel stream", "cad": "CAD stream", "result": "results", "register": "register port",
    "scan_in": "test and scan inputs", "scan_out": "scan outputs", "reset": "reset inputs",
    "internal": "register to register",
}
VARIANTS = ["unfilled", "filled"]
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class StudyError(Exception):
    pass


def list_table(title, header, rows):
    lines = [title, "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


# Parasitics

def read_spef_totals(path):
    """Total capacitance per net (pF), names resolved through the name map."""
    names = {}
    totals = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith(("*PORTS", "*D_NET", "*POWER", "*GROUND")):
                    key, _, name = line.partition(" ")
                    names[key] = name.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                raise StudyError(f"{path}: capacitance unit {line.strip()}, expected 1 PF")
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise StudyError(f"{path}: can't read {line.strip()}")
                totals[names.get(fields[1], fields[1])] = float(fields[2])
    if not totals:
        raise StudyError(f"{path}: no net")
    return totals


def capacitance(before_path, after_path, min_rise):
    before = read_spef_totals(before_path)
    after = read_spef_totals(after_path)
    if set(before) != set(after):
        raise StudyError(f"the two files hold different nets ({len(before)} and {len(after)})")
    total_before = sum(before.values())
    total_after = sum(after.values())
    rise = 100 * (total_after / total_before - 1)
    changes = {net: 100 * (after[net] / before[net] - 1) for net in before if before[net] > 0}
    risen = sum(1 for change in changes.values() if change > 0.1)
    fallen = sum(1 for change in changes.values() if change < -0.1)

    lines = ["Net capacitance at the slow corner, without and with fill", ""]
    summary = [
        ["nets", f"{len(before):,}", f"{len(after):,}", ""],
        ["total (pF)", f"{total_before:.2f}", f"{total_after:.2f}", f"{rise:+.2f}%"],
        ["median change", "", "", f"{statistics.median(changes.values()):+.2f}%"],
        ["nets up / down by more than 0.1%", "", "", f"{risen:,} / {fallen:,}"],
    ]
    lines += list_table("Totals.", ["Quantity", "Without fill", "With fill", "Change"], summary)
    # The five largest nets that gained most, as examples of nets beside fill
    large = sorted((net for net in changes if before[net] >= 0.02), key=lambda net: -changes[net])[:5]
    rows = [[f"``{net}``", f"{1000 * before[net]:.1f}", f"{1000 * after[net]:.1f}", f"{changes[net]:+.1f}%"]
            for net in large]
    lines += list_table("Nets of 20 fF or more with the largest rise (fF).",
                        ["Net", "Without fill", "With fill", "Change"], rows)
    if rise < min_rise:
        raise StudyError(f"total capacitance rises by {rise:.3f}%, below {min_rise}%: the extractor does not see the fill")
    return lines


# Wire counts

EXTRACTED = re.compile(r"\[INFO RCX-0442\] 100% of (\d+) wires extracted")
FILL_COUNTS = [re.compile(r"^Fill shapes: (\d+)$"), re.compile(r"^fill net FILL (\d+) shapes$")]


def read_wire_count(path):
    with open(path) as handle:
        counts = [int(match.group(1)) for match in map(EXTRACTED.search, handle) if match]
    if len(counts) != 1:
        raise StudyError(f"{path}: {len(counts)} lines of 100% of the wires extracted, expected one")
    return counts[0]


def read_fill_count(path):
    """Fill shapes that the fill step wrote, from the fill stage's log or the fill copy's."""
    with open(path) as handle:
        counts = [int(match.group(1)) for line in handle for pattern in FILL_COUNTS
                  for match in [pattern.match(line.strip())] if match]
    if len(counts) != 1:
        raise StudyError(f"{path}: {len(counts)} lines with the count of fill shapes, expected one")
    return counts[0]


def wires(extractions, fill_log):
    """The grounded-fill extraction must read exactly one wire more per fill shape than the drawn one."""
    shapes = read_fill_count(fill_log)
    lines = []
    for corner, drawn_log, filled_log in extractions:
        drawn = read_wire_count(drawn_log)
        filled = read_wire_count(filled_log)
        lines.append(f"wires {corner} drawn {drawn} filled {filled} rise {filled - drawn} fill shapes {shapes}")
        if filled - drawn != shapes:
            raise StudyError(f"{corner}: the extraction with fill reads {filled - drawn:+d} wires against the drawn one, "
                             f"but the fill has {shapes} shapes ({filled_log})")
    return lines + [f"WIRES PASS: every extraction with fill reads the {shapes} fill shapes as wires"]


def read_wires(path):
    rows = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[-1][:2] != ["WIRES", "PASS:"]:
        raise StudyError(f"{path}: the wire count check did not pass")
    for fields in lines[:-1]:
        if len(fields) != 11 or fields[0] != "wires":
            raise StudyError(f"{path}: can't read the line '{' '.join(fields)}'")
        rows[fields[1]] = (int(fields[3]), int(fields[5]), int(fields[7]), int(fields[10]))
    return rows


# Timing reports

def read_timing(path):
    """Worst slacks and counts from the project's timing report."""
    wanted = {
        "worst slack max": "setup", "worst slack min": "hold", "tns max": "tns",
        "setup violations": "setup_violations", "hold violations": "hold_violations",
        "max slew violations": "slew_violations", "max capacitance violations": "capacitance_violations",
    }
    found = {}
    with open(path) as handle:
        for line in handle:
            for prefix, key in wanted.items():
                if line.startswith(prefix + " ") and key not in found:
                    found[key] = float(line.split()[-1])
    missing = [prefix for prefix, key in wanted.items() if key not in found]
    if missing:
        raise StudyError(f"{path}: no line for {', '.join(missing)}")
    return found


def read_interfaces(path, corner, mode):
    slacks = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[0] != f"Corner {corner}, {mode}":
        raise StudyError(f"{path}: does not start with the corner line for {corner}, {mode}")
    worst = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) == 4 and line.startswith("worst slack ") and fields[2] in ("max", "min"):
            worst["setup" if fields[2] == "max" else "hold"] = float(fields[3])
            continue
        if len(fields) >= 4 and fields[0] == "interface" and fields[1] in INTERFACES and fields[2] in ("setup", "hold"):
            if fields[3] == "none" and len(fields) == 4:
                slacks[(fields[1], fields[2])] = None
                continue
            if len(fields) == 6:
                slacks[(fields[1], fields[2])] = (float(fields[3]), fields[4], fields[5])
                continue
        raise StudyError(f"{path}: can't read the line '{line}'")
    missing = [f"{name} {check}" for name in INTERFACES for check in ("setup", "hold") if (name, check) not in slacks]
    if missing:
        raise StudyError(f"{path}: no line for {', '.join(missing)}")

    # The interfaces must hold the design's worst paths, or a path falls outside them
    for check in ("setup", "hold"):
        if check not in worst:
            raise StudyError(f"{path}: no worst {check} slack")
        found = [slacks[(name, check)][0] for name in INTERFACES if slacks[(name, check)] is not None]
        # Both reports print to 1 ps, and the same slack can round either way in each
        if abs(min(found) - worst[check]) > 0.0011:
            raise StudyError(f"{path}: worst {check} slack {worst[check]:.3f} lies outside every interface "
                             f"(their worst is {min(found):.3f})")
    return slacks


def slack_cell(value):
    return "none" if value is None else f"{value:+.3f}"


def change_cell(before, after):
    if before is None and after is None:
        return ""
    if before is None or after is None:
        raise StudyError("an interface has paths on one side of the comparison only")
    return f"{after - before:+.3f}"


def timing_tables(study, corners, modes):
    lines = []
    rows = []
    for mode in modes:
        for corner in corners:
            before = read_timing(os.path.join(study, "unfilled", f"timing_{mode}_{corner}.rpt"))
            after = read_timing(os.path.join(study, "filled", f"timing_{mode}_{corner}.rpt"))
            rows.append([f"{mode}, {corner}",
                         f"{before['setup']:+.3f}", f"{after['setup']:+.3f}", f"{after['setup'] - before['setup']:+.3f}",
                         f"{before['hold']:+.3f}", f"{after['hold']:+.3f}", f"{after['hold'] - before['hold']:+.3f}",
                         f"{after['tns']:.3f}", f"{int(after['setup_violations'])} / {int(after['hold_violations'])}"])
    lines += list_table("Worst slack without and with fill (ns), from the project's timing report.",
                        ["Mode, corner", "Setup before", "Setup after", "Change", "Hold before", "Hold after",
                         "Change", "TNS after", "Violations after (setup / hold)"], rows)

    for mode in modes:
        for corner in corners:
            before = read_interfaces(os.path.join(study, "unfilled", f"interfaces_{mode}_{corner}.txt"), corner, mode)
            after = read_interfaces(os.path.join(study, "filled", f"interfaces_{mode}_{corner}.txt"), corner, mode)
            rows = []
            for name in INTERFACES:
                row = [INTERFACE_NAMES[name]]
                for check in ("setup", "hold"):
                    old = before[(name, check)]
                    new = after[(name, check)]
                    old_slack = None if old is None else old[0]
                    new_slack = None if new is None else new[0]
                    row += [slack_cell(old_slack), slack_cell(new_slack), change_cell(old_slack, new_slack)]
                rows.append(row)
            lines += list_table(f"Slack per interface, {mode} mode, {corner} corner (ns).",
                                ["Interface", "Setup before", "Setup after", "Change",
                                 "Hold before", "Hold after", "Change"], rows)
    return lines


# Density

WINDOW_RULE = re.compile(r"^(AFil\.g[23]|M\dFil\.[hk])$")
WINDOW_BOX = re.compile(r"window_bbox_um\s*:\s*\(([-\d.]+),([-\d.]+)\)\s*-\s*\(([-\d.]+),([-\d.]+)\)")


def read_density(folder, notch):
    """Markers per rule from the kit's density run, and how many of the window markers stand over the L.

    The rules that ran come from the log, the markers from the database. The block's GDS
    alone leaves the notch empty, and the kit's rules take the bounding box as the chip, so
    a window that overlaps the notch reads low. Its density over its part in the L decides
    whether the marker stands.
    """
    logs = [name for name in os.listdir(folder) if name.endswith("_density.log")]
    databases = [name for name in os.listdir(folder) if name.endswith("_density.lyrdb")]
    if len(logs) != 1 or len(databases) != 1:
        raise StudyError(f"{folder}: expected one density log and one marker database, found {logs} and {databases}")
    rules = []
    areas = {}
    finished = False
    with open(os.path.join(folder, logs[0])) as handle:
        for line in handle:
            match = re.search(r"Executing rule (\S+)", line)
            if match and match.group(1) not in rules:
                rules.append(match.group(1))
            match = re.search(r": (\w+) +Area += +([\d.]+) ", line)
            if match:
                areas[match.group(1)] = float(match.group(2))
            if re.search(r"DRC run for density table completed", line):
                finished = True
    if not finished:
        raise StudyError(f"{folder}: the density run did not finish")
    if not rules:
        raise StudyError(f"{folder}: the log names no rule")
    if not all(layer in areas for layer in LAYERS + ["Total"]):
        raise StudyError(f"{folder}: no area for {[layer for layer in LAYERS + ['Total'] if layer not in areas]}")
    markers = {rule: [0, 0] for rule in rules}
    root = ElementTree.parse(os.path.join(folder, databases[0])).getroot()
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip().strip("'")
        if rule not in markers:
            raise StudyError(f"{folder}: a marker of {rule or 'no rule'}, which the log does not name")
        markers[rule][0] += 1
        if not WINDOW_RULE.match(rule):
            continue
        text = " ".join(value.text or "" for value in item.iter("value"))
        box = WINDOW_BOX.search(text)
        ratio = re.search(r"ratio_percent\s*:\s*([\d.]+)", text)
        limit = re.search(r"limit_percent\s*:\s*([\d.]+) \((min|max)\)", text)
        if not (box and ratio and limit):
            raise StudyError(f"{folder}: a {rule} marker without its window, ratio or limit")
        x1, y1, x2, y2 = (float(number) for number in box.groups())
        window_area = (x2 - x1) * (y2 - y1)
        overlap = max(0.0, min(x2, notch[2]) - max(x1, notch[0])) * max(0.0, min(y2, notch[3]) - max(y1, notch[1]))
        if window_area - overlap <= 0:
            continue
        # The notch holds none of the block's metal, so the window's density over its part in the L
        # is the reported one scaled by the window's area over that part.
        over_outline = float(ratio.group(1)) * window_area / (window_area - overlap)
        if (limit.group(2) == "min") == (over_outline < float(limit.group(1))):
            markers[rule][1] += 1
    return markers, areas


def density_tables(study, notch):
    unfilled, unfilled_areas = read_density(os.path.join(study, "density_unfilled"), notch)
    filled, filled_areas = read_density(os.path.join(study, "density_filled"), notch)
    if set(unfilled) != set(filled):
        raise StudyError("the two density runs ran different rules")
    rows = []
    for rule in unfilled:
        if WINDOW_RULE.match(rule):
            rows.append([rule, "window", f"{unfilled[rule][0]} ({unfilled[rule][1]})", f"{filled[rule][0]} ({filled[rule][1]})"])
        else:
            rows.append([rule, "whole block", str(unfilled[rule][0]), str(filled[rule][0])])
    lines = list_table("Markers of the kit's density rules on the release GDS and on the filled copy. For a window "
                       "rule the count in brackets is of markers that stand when the window's density is taken "
                       "over its part in the L alone.",
                       ["Rule", "Area", "Without fill", "With fill"], rows)
    box_area = unfilled_areas["Total"]
    outline_area = box_area - (notch[2] - notch[0]) * (notch[3] - notch[1])
    rows = [[layer, f"{100 * unfilled_areas[layer] / box_area:.1f}", f"{100 * filled_areas[layer] / box_area:.1f}",
             f"{100 * unfilled_areas[layer] / outline_area:.1f}", f"{100 * filled_areas[layer] / outline_area:.1f}"]
            for layer in LAYERS]
    lines += list_table(f"Density per layer (%) from the areas that the density runs report, over the block's bounding "
                        f"box ({box_area / 1e6:.3f} mm2, the area the kit's rules use) and over the L "
                        f"({outline_area / 1e6:.3f} mm2).",
                        ["Layer", "Box, without fill", "Box, with fill", "L, without fill", "L, with fill"], rows)
    return lines


def fill_table(study):
    path = os.path.join(study, "fill_check.txt")
    with open(path) as handle:
        lines = [line.split() for line in handle]
    if not lines or lines[-1] != ["FILL", "CHECK", "PASS"]:
        raise StudyError(f"{path}: the fill check did not pass")
    rows = []
    for fields in lines:
        if len(fields) == 9 and fields[0] in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
            rows.append([fields[0], f"{float(fields[1]):,.0f}", fields[2], fields[3], fields[4].lstrip(">="),
                         fields[5], fields[6].lstrip(">="), fields[7]])
    if len(rows) != 7:
        raise StudyError(f"{path}: {len(rows)} layer lines, expected 7")
    return list_table("Fill per layer over the L. Densities are shares of the L's area. A spacing shown as the "
                      "rule itself means that nothing came closer.",
                      ["Layer", "Fill (um2)", "Drawn (%)", "Fill (%)", "Fill to drawn (um)", "Rule",
                       "Fill to fill (um)", "Rule"], rows)


def study_tables(study, corners, modes, commit, notch):
    lines = [f"Generated by make fill-study (flow/fill_tables.py) from build/flow/fill at commit {commit}.", ""]
    lines += fill_table(study)
    with open(os.path.join(study, "capacitance.rst")) as handle:
        lines += handle.read().splitlines() + [""]
    lines += timing_tables(study, corners, modes)
    lines += density_tables(study, notch)
    return lines


# Timing of a layout that holds its own fill

TIMING_KEYS = ["setup", "hold", "tns", "setup_violations", "hold_violations", "slew_violations", "capacitance_violations"]
PORT_GROUPS = [name for name in INTERFACES if name != "internal"]


def worse_timing(drawn, filled):
    return {"setup": min(drawn["setup"], filled["setup"]), "hold": min(drawn["hold"], filled["hold"]),
            "tns": min(drawn["tns"], filled["tns"]),
            **{key: max(drawn[key], filled[key]) for key in TIMING_KEYS if key.endswith("_violations")}}


def worse_slack(drawn, filled):
    if drawn is None and filled is None:
        return None
    if drawn is None or filled is None:
        raise StudyError("an interface has paths with one set of parasitics only")
    return min(drawn[0], filled[0])


def slack_value(entry):
    return None if entry is None else entry[0]


def filled_layout_timing(study, reference, corners, modes):
    """Every report of the layout and of the database it started from, and the drawn variant held to the latter.

    The drawn variant is the filled layout with its fill unseen by the extractor, so its slack must
    equal that of the database before the fill in every figure, or the fill stage changed more than
    the fill and the fillers.
    """
    results = {}
    differences = []
    for mode in modes:
        for corner in corners:
            before = read_timing(os.path.join(reference, f"timing_{mode}_{corner}.rpt"))
            drawn = read_timing(os.path.join(study, "unfilled", f"timing_{mode}_{corner}.rpt"))
            filled = read_timing(os.path.join(study, "filled", f"timing_{mode}_{corner}.rpt"))
            ports_before = read_interfaces(os.path.join(study, "reference", f"interfaces_{mode}_{corner}.txt"), corner, mode)
            ports_drawn = read_interfaces(os.path.join(study, "unfilled", f"interfaces_{mode}_{corner}.txt"), corner, mode)
            ports_filled = read_interfaces(os.path.join(study, "filled", f"interfaces_{mode}_{corner}.txt"), corner, mode)
            for key in TIMING_KEYS:
                if abs(before[key] - drawn[key]) > 0.0005:
                    differences.append(f"{mode} {corner} {key} {before[key]:.3f} before, {drawn[key]:.3f} as drawn")
            for name in INTERFACES:
                for check in ("setup", "hold"):
                    old, new = slack_value(ports_before[(name, check)]), slack_value(ports_drawn[(name, check)])
                    if (old is None) != (new is None) or (old is not None and abs(old - new) > 0.0005):
                        differences.append(f"{mode} {corner} {name} {check} {slack_cell(old)} before, "
                                           f"{slack_cell(new)} as drawn")
            results[(mode, corner)] = {
                "before": before, "drawn": drawn, "filled": filled, "after": worse_timing(drawn, filled),
                "ports_before": {key: slack_value(value) for key, value in ports_before.items()},
                "ports_after": {key: worse_slack(ports_drawn[key], ports_filled[key]) for key in ports_drawn},
            }
    if differences:
        raise StudyError(f"the filled layout as drawn differs from {reference} in {len(differences)} figures: "
                         + "; ".join(differences[:5]))
    return results


def release_layout_timing(study, release, corners, modes):
    """Every report of the layout and of the previous release's filled layout, each as the worse of its
    two variants. The layout is a change of the release, so no figure is held to be equal."""
    results = {}
    for mode in modes:
        for corner in corners:
            timing = {}
            ports = {}
            for name, folder in (("release", release), ("layout", study)):
                for variant in VARIANTS:
                    timing[(name, variant)] = read_timing(os.path.join(folder, variant, f"timing_{mode}_{corner}.rpt"))
                    ports[(name, variant)] = read_interfaces(
                        os.path.join(folder, variant, f"interfaces_{mode}_{corner}.txt"), corner, mode)
            results[(mode, corner)] = {
                "before": worse_timing(timing[("release", "unfilled")], timing[("release", "filled")]),
                "drawn": timing[("layout", "unfilled")], "filled": timing[("layout", "filled")],
                "after": worse_timing(timing[("layout", "unfilled")], timing[("layout", "filled")]),
                "ports_before": {key: worse_slack(ports[("release", "unfilled")][key], ports[("release", "filled")][key])
                                 for key in ports[("release", "unfilled")]},
                "ports_after": {key: worse_slack(ports[("layout", "unfilled")][key], ports[("layout", "filled")][key])
                                for key in ports[("layout", "unfilled")]},
            }
    return results


def tightest(ports, check):
    found = [(ports[(name, check)], name) for name in PORT_GROUPS if ports[(name, check)] is not None]
    slack, name = min(found)
    return f"{INTERFACE_NAMES[name]} {slack:+.3f}"


def filled_timing_tables(study, reference, corners, modes, commit, target, wire_path, release=None, release_name=None):
    folders = [study, reference if release is None else release]
    where = {path: path if os.path.relpath(path).startswith("..") else os.path.relpath(path) for path in folders}
    lines = [f"Generated by make {target} (flow/fill_tables.py) from {where[study]} at commit {commit}.", ""]
    if release is None:
        results = filled_layout_timing(study, reference, corners, modes)
        lines += [f"Before is the database that the fill stage started from, timed with its own parasitics "
                  f"({where[reference]}, and interface slack in {os.path.join(where[study], 'reference')}). After is "
                  f"the worse of the filled layout's slack with the parasitics as drawn and with its fill grounded. The "
                  f"filled layout as drawn gives the slack of before in every figure below, ports included.", ""]
    else:
        results = release_layout_timing(study, release, corners, modes)
        lines += [f"Before is {release_name}'s filled layout by the same rule as after, the worse of its slack with the "
                  f"parasitics as drawn and with its fill grounded ({where[release]}). After is the worse of this "
                  f"layout's slack as drawn and with its fill grounded, and the columns Drawn and Fill grounded are "
                  f"this layout's own. This layout changes the wiring of {release_name}, so its slack as drawn is "
                  f"not held to that of {release_name} in any figure.", ""]

    rows = []
    for corner, (drawn, filled, rise, shapes) in read_wires(wire_path).items():
        rows.append([corner, f"{drawn:,}", f"{filled:,}", f"{rise:+,}", f"{shapes:,}"])
    lines += list_table("Wires extracted as drawn and with the fill grounded, and the fill shapes of the fill stage.",
                        ["Corner", "Drawn", "Fill grounded", "Rise", "Fill shapes"], rows)
    with open(os.path.join(study, "capacitance.rst")) as handle:
        lines += handle.read().splitlines() + [""]

    for check, title in (("setup", "Worst setup slack (ns)."), ("hold", "Worst hold slack (ns).")):
        rows = []
        for (mode, corner), result in results.items():
            before, after = result["before"], result["after"]
            row = [f"{mode}, {corner}", f"{before[check]:+.3f}", f"{result['drawn'][check]:+.3f}",
                   f"{result['filled'][check]:+.3f}", f"{after[check]:+.3f}", f"{after[check] - before[check]:+.3f}"]
            if check == "setup":
                row += [f"{before['tns']:.3f}", f"{after['tns']:.3f}"]
            row.append(f"{int(after[check + '_violations'])}")
            if check == "setup":
                row.append(f"{int(after['slew_violations'])} / {int(after['capacitance_violations'])}")
            rows.append(row)
        header = ["Mode, corner", "Before", "Drawn", "Fill grounded", "After", "Change"]
        header += ["TNS before", "TNS after"] if check == "setup" else []
        header += ["Violations after"] + (["Slew / capacitance violations after"] if check == "setup" else [])
        lines += list_table(title, header, rows)

    rows = [[f"{mode}, {corner}", tightest(result["ports_before"], "setup"), tightest(result["ports_after"], "setup"),
             tightest(result["ports_before"], "hold"), tightest(result["ports_after"], "hold")]
            for (mode, corner), result in results.items()]
    lines += list_table("Tightest port group per mode and corner (ns).",
                        ["Mode, corner", "Setup before", "Setup after", "Hold before", "Hold after"], rows)

    for (mode, corner), result in results.items():
        rows = []
        for name in INTERFACES:
            row = [INTERFACE_NAMES[name]]
            for check in ("setup", "hold"):
                old, new = result["ports_before"][(name, check)], result["ports_after"][(name, check)]
                row += [slack_cell(old), slack_cell(new), change_cell(old, new)]
            rows.append(row)
        lines += list_table(f"Slack per port group, {mode} mode, {corner} corner (ns).",
                            ["Port group", "Setup before", "Setup after", "Change",
                             "Hold before", "Hold after", "Change"], rows)
    return lines


# Self-test

def selftest(study, work):
    """Each reader must stop on a damaged copy of a real report."""
    os.makedirs(work, exist_ok=True)
    source = os.path.join(study, "unfilled", "interfaces_func_slow.txt")
    cases = []

    dropped = os.path.join(work, "dropped.txt")
    with open(source) as handle, open(dropped, "w") as out:
        out.writelines(line for line in handle if not line.startswith("interface cad setup"))
    cases.append(("interface report without the CAD setup line", lambda: read_interfaces(dropped, "slow", "func")))

    garbled = os.path.join(work, "garbled.txt")
    shutil.copy(source, garbled)
    with open(garbled, "a") as out:
        out.write("interface pixel setup 0.1.2\n")
    cases.append(("interface report with an unread line", lambda: read_interfaces(garbled, "slow", "func")))

    outside = os.path.join(work, "outside.txt")
    with open(source) as handle, open(outside, "w") as out:
        for line in handle:
            if line.startswith("interface internal setup"):
                fields = line.split()
                fields[3] = f"{float(fields[3]) + 1:.3f}"
                line = " ".join(fields) + "\n"
            out.write(line)
    cases.append(("worst path outside every interface", lambda: read_interfaces(outside, "slow", "func")))

    timing = os.path.join(work, "timing.rpt")
    with open(os.path.join(study, "unfilled", "timing_func_slow.rpt")) as handle, open(timing, "w") as out:
        out.writelines(line for line in handle if not line.startswith("worst slack min"))
    cases.append(("timing report without the hold line", lambda: read_timing(timing)))

    density = os.path.join(work, "density")
    os.makedirs(density, exist_ok=True)
    for name in os.listdir(os.path.join(study, "density_filled")):
        if name.endswith("_density.log"):
            shutil.copy(os.path.join(study, "density_filled", name), density)
    cases.append(("density run without its marker database", lambda: read_density(density, (1576, 788, 3152, 1576))))

    unfinished = os.path.join(work, "unfinished")
    os.makedirs(unfinished, exist_ok=True)
    for name in os.listdir(os.path.join(study, "density_filled")):
        if name.endswith("_density.lyrdb"):
            shutil.copy(os.path.join(study, "density_filled", name), unfinished)
        if name.endswith("_density.log"):
            with open(os.path.join(study, "density_filled", name)) as handle, \
                    open(os.path.join(unfinished, name), "w") as out:
                out.writelines(line for line in handle if "completed in" not in line)
    cases.append(("density run that did not finish", lambda: read_density(unfinished, (1576, 788, 3152, 1576))))

    status = 0
    for name, case in cases:
        try:
            case()
        except (StudyError, OSError) as error:
            print(f"ok   stops on {name}: {error}")
        else:
            print(f"MISS does not stop on {name}")
            status = 1
    return status


def timing_selftest(study, reference, fill_log, work, release=None):
    """The wire count check must stop on an extraction without the fill, with a reference the timing
    tables on a drawn variant that differs from the database before the fill, and with a release on a
    release that lacks a report."""
    os.makedirs(work, exist_ok=True)
    drawn_log = os.path.join(study, "unfilled", "timing_func_slow.log")
    filled_log = os.path.join(study, "filled", "timing_func_slow.log")
    cases = [("extraction of the drawn DEF given as the filled one",
              lambda: wires([("slow", drawn_log, drawn_log)], fill_log)),
             ("a missing extraction log",
              lambda: wires([("slow", drawn_log, os.path.join(work, "no_such.log"))], fill_log))]

    cut = os.path.join(work, "cut.log")
    with open(filled_log) as handle, open(cut, "w") as out:
        out.writelines(line for line in handle if "100% of" not in line)
    cases.append(("an extraction log without its last count", lambda: wires([("slow", drawn_log, cut)], fill_log)))

    no_count = os.path.join(work, "fill.log")
    with open(fill_log) as handle, open(no_count, "w") as out:
        out.writelines(line for line in handle if not any(pattern.match(line.strip()) for pattern in FILL_COUNTS))
    cases.append(("a fill log without its count", lambda: wires([("slow", drawn_log, filled_log)], no_count)))

    # Copies of the reports alone, one of them changed in the drawn variant
    def damaged_study(name, report, change):
        folder = os.path.join(work, name)
        for variant in ("unfilled", "filled", "reference"):
            os.makedirs(os.path.join(folder, variant), exist_ok=True)
            for entry in os.listdir(os.path.join(study, variant)):
                if entry.endswith((".rpt", ".txt")):
                    shutil.copy(os.path.join(study, variant, entry), os.path.join(folder, variant))
        path = os.path.join(folder, "unfilled", report)
        with open(path) as handle:
            lines = handle.readlines()
        with open(path, "w") as out:
            out.writelines(change(line) for line in lines)
        return folder

    def lower(prefix):
        def change(line):
            if not line.startswith(prefix):
                return line
            fields = line.split()
            fields[len(prefix.split())] = f"{float(fields[len(prefix.split())]) - 0.001:.3f}"
            return " ".join(fields) + "\n"
        return change

    if release is not None:
        short = os.path.join(work, "release")
        for variant in VARIANTS:
            os.makedirs(os.path.join(short, variant), exist_ok=True)
            for entry in os.listdir(os.path.join(release, variant)):
                if entry.endswith((".rpt", ".txt")) and entry != "interfaces_func_slow.txt":
                    shutil.copy(os.path.join(release, variant, entry), os.path.join(short, variant))
        cases.append(("a release without its slow functional interface reports",
                      lambda: release_layout_timing(study, short, ["slow"], ["func"])))

    if reference is not None:
        setup = damaged_study("setup", "timing_func_slow.rpt", lower("worst slack max"))
        cases.append(("a drawn variant 1 ps short of setup at the slow corner",
                      lambda: filled_layout_timing(setup, reference, ["slow"], ["func"])))
        port = damaged_study("port", "interfaces_func_slow.txt", lower("interface register setup"))
        cases.append(("a drawn variant 1 ps short of setup at the register port",
                      lambda: filled_layout_timing(port, reference, ["slow"], ["func"])))

    status = 0
    for name, case in cases:
        try:
            case()
        except (StudyError, OSError) as error:
            print(f"ok   stops on {name}: {error}")
        else:
            print(f"MISS does not stop on {name}")
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cap = commands.add_parser("capacitance")
    cap.add_argument("--before", required=True)
    cap.add_argument("--after", required=True)
    cap.add_argument("--min-rise", type=float, required=True, help="percent")
    cap.add_argument("--out", required=True)
    study = commands.add_parser("study")
    study.add_argument("--study", required=True)
    study.add_argument("--corners", nargs="+", required=True)
    study.add_argument("--modes", nargs="+", required=True)
    study.add_argument("--commit", required=True)
    study.add_argument("--notch", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    study.add_argument("--out", required=True)
    test = commands.add_parser("selftest")
    test.add_argument("--study", required=True)
    test.add_argument("--work", required=True)
    count = commands.add_parser("wires")
    count.add_argument("--extraction", nargs=3, action="append", required=True, metavar=("CORNER", "DRAWN", "FILLED"),
                       help="a corner and the logs of its extraction as drawn and with the fill grounded")
    count.add_argument("--fill-log", required=True, help="log of the fill step, which counts its shapes")
    count.add_argument("--out", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--study", required=True)
    timing_reference = timing.add_mutually_exclusive_group(required=True)
    timing_reference.add_argument("--reference", help="timing reports of the database before the fill")
    timing_reference.add_argument("--release", help="fill timing folder of the previous release's filled layout")
    timing.add_argument("--release-name", help="the previous release, such as 'release 1.3'")
    timing.add_argument("--corners", nargs="+", required=True)
    timing.add_argument("--modes", nargs="+", required=True)
    timing.add_argument("--commit", required=True)
    timing.add_argument("--target", required=True, help="the make call that writes the tables")
    timing.add_argument("--wires", required=True, help="report of the wire count check")
    timing.add_argument("--out", required=True)
    timing_test = commands.add_parser("timing-selftest")
    timing_test.add_argument("--study", required=True)
    timing_test.add_argument("--reference", help="timing reports of the database before the fill")
    timing_test.add_argument("--release", help="fill timing folder of the previous release's filled layout")
    timing_test.add_argument("--release-name")
    timing_test.add_argument("--fill-log", required=True)
    timing_test.add_argument("--work", required=True)
    args = parser.parse_args()
    if args.command == "timing" and args.release and not args.release_name:
        parser.error("--release needs --release-name")

    try:
        if args.command == "capacitance":
            lines = capacitance(args.before, args.after, args.min_rise)
        elif args.command == "study":
            lines = study_tables(args.study, args.corners, args.modes, args.commit, args.notch)
        elif args.command == "wires":
            lines = wires(args.extraction, args.fill_log)
        elif args.command == "timing":
            lines = filled_timing_tables(args.study, args.reference, args.corners, args.modes, args.commit,
                                         args.target, args.wires, args.release, args.release_name)
        elif args.command == "timing-selftest":
            return timing_selftest(args.study, args.reference, args.fill_log, args.work, args.release)
        else:
            return selftest(args.study, args.work)
    except (StudyError, OSError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL {error}")
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
