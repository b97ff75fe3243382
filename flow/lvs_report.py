#!/usr/bin/env python3
"""Verdict and figures of a KLayout LVS run from its log, its LVS database and its time record."""

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

PASS_LINE = "INFO : Congratulations! Netlists match."
FAIL_LINE = "ERROR : Netlists don't match"


def read_time(path):
    figures = {}
    if path and Path(path).is_file():
        text = Path(path).read_text()
        match = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", text)
        if match:
            seconds = 0.0
            for part in match.group(1).split(":"):
                seconds = seconds * 60 + float(part)
            figures["seconds"] = seconds
        match = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
        if match:
            figures["peak_gb"] = int(match.group(1)) / 1024 / 1024
        match = re.search(r"Exit status: (\d+)", text)
        if match:
            figures["exit"] = int(match.group(1))
    return figures


def last_step(log_text):
    steps = [line.split(" : ", 1)[-1] for line in log_text.splitlines() if "Memory Usage" in line]
    return steps[-1] if steps else "nothing logged"


def flat_devices(netlist):
    totals = {}
    for circuit in netlist.each_circuit_bottom_up():
        count = circuit.device_count() if hasattr(circuit, "device_count") else sum(1 for _ in circuit.each_device())
        for subcircuit in circuit.each_subcircuit():
            count += totals.get(subcircuit.circuit_ref().name, 0)
        totals[circuit.name] = count
    return totals


def compare_figures(lvsdb, top):
    import klayout.db as db

    lvs = db.LayoutVsSchematic()
    lvs.read(str(lvsdb))
    xref = lvs.xref()
    matched = (db.NetlistCrossReference.Match, db.NetlistCrossReference.MatchWithWarning)
    kinds = {
        "nets": xref.each_net_pair,
        "devices": xref.each_device_pair,
        "pins": xref.each_pin_pair,
        "subcircuits": xref.each_subcircuit_pair,
    }
    counts = {kind: Counter() for kind in kinds}
    circuits = Counter()
    unmatched = []
    for pair in xref.each_circuit_pair():
        layout_name = pair.first().name if pair.first() else "-"
        schematic_name = pair.second().name if pair.second() else "-"
        circuit_ok = pair.status() in matched and pair.first() and pair.second()
        circuits["matched" if circuit_ok else "unmatched"] += 1
        if not circuit_ok:
            unmatched.append(f"circuit {layout_name} / {schematic_name}: {pair.status()}")
        if not (pair.first() and pair.second()):
            continue
        for kind, pairs in kinds.items():
            for item in pairs(pair):
                ok = item.status() in matched and item.first() is not None and item.second() is not None
                counts[kind]["matched" if ok else "unmatched"] += 1
                if not ok:
                    first = item.first()
                    second = item.second()
                    names = [getattr(side, "expanded_name", lambda: "-")() if side is not None else "-"
                             for side in (first, second)]
                    unmatched.append(f"{kind[:-1]} in {schematic_name}: layout {names[0]}, schematic {names[1]}")

    layout = lvs.netlist()
    schematic = lvs.reference
    layout_top = layout.circuit_by_name(top) or layout.circuit_by_name(top.upper())
    schematic_top = schematic.circuit_by_name(top) or schematic.circuit_by_name(top.upper())
    masters = {}
    for side, circuit in (("layout", layout_top), ("schematic", schematic_top)):
        masters[side] = Counter(sub.circuit_ref().name for sub in circuit.each_subcircuit()) if circuit else Counter()
    devices = {
        "layout": flat_devices(layout).get(layout_top.name, 0) if layout_top else 0,
        "schematic": flat_devices(schematic).get(schematic_top.name, 0) if schematic_top else 0,
    }
    top_nets = {
        "layout": sum(1 for _ in layout_top.each_net()) if layout_top else 0,
        "schematic": sum(1 for _ in schematic_top.each_net()) if schematic_top else 0,
    }
    return circuits, counts, unmatched, masters, devices, top_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the deck's log")
    parser.add_argument("--lvsdb", required=True)
    parser.add_argument("--time", required=True, help="/usr/bin/time -v record")
    parser.add_argument("--status", required=True, help="file holding the exit status of the run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--timeout", type=int, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--verdict", required=True)
    parser.add_argument("--masters", help="instances per master of the netlist, as lvs_netlist.py counted them")
    parser.add_argument("--black-box", default="", help="masters compared at their pins (globs)")
    parser.add_argument("--no-figures", action="store_true", help="verdict only, skip reading the database")
    args = parser.parse_args()

    figures = read_time(args.time)
    status_text = Path(args.status).read_text().strip() if Path(args.status).is_file() else ""
    status = int(status_text) if status_text.isdigit() else None
    log_text = Path(args.log).read_text(errors="replace") if Path(args.log).is_file() else ""
    seconds = figures.get("seconds")
    peak = figures.get("peak_gb")
    run = f"{seconds:.0f} s, peak {peak:.1f} GB" if seconds is not None and peak is not None else "no time record"

    lines = []
    if status is None:
        verdict = "FAIL the run left no exit status"
    elif status == 124:
        verdict = f"FAIL timed out after {args.timeout} s in: {last_step(log_text)} (a partial run is no pass)"
    elif status == 137:
        verdict = (f"FAIL killed (after the {args.timeout} s time-out, or out of memory) in: {last_step(log_text)} "
                   "(a partial run is no pass)")
    elif PASS_LINE in log_text and FAIL_LINE not in log_text and status == 0:
        verdict = "PASS the deck reports that the netlists match"
    elif FAIL_LINE in log_text:
        verdict = "FAIL the deck reports that the netlists don't match"
    elif not log_text:
        verdict = f"FAIL the deck wrote no log (exit status {status})"
    else:
        verdict = f"FAIL the deck stopped with exit status {status} in: {last_step(log_text)}"

    if verdict.startswith("PASS") or FAIL_LINE in log_text:
        if not Path(args.lvsdb).is_file():
            verdict = "FAIL the deck wrote no LVS database"
        elif not args.no_figures:
            circuits, counts, unmatched, masters, devices, top_nets = compare_figures(args.lvsdb, args.top)
            lines.append(f"circuit pairs: {circuits['matched']} matched, {circuits['unmatched']} unmatched")
            for kind, count in counts.items():
                lines.append(f"{kind} (all circuit pairs): {count['matched']} matched, {count['unmatched']} unmatched")
            lines.append(f"devices of {args.top}, flattened: layout {devices['layout']}, "
                         f"schematic {devices['schematic']}")
            lines.append(f"nets of {args.top}: layout {top_nets['layout']}, schematic {top_nets['schematic']}")
            netlist_masters = Counter()
            if args.masters and Path(args.masters).is_file():
                for row in Path(args.masters).read_text().split("\n"):
                    if row.strip():
                        name, count = row.split()
                        netlist_masters[name] = int(count)
            boxes = args.black_box.split()
            lines.append(f"instances per master in {args.top}: netlist, compared in layout, compared in schematic")
            # The SPICE reader turns names to upper case
            names = {name.upper(): name for name in list(masters["layout"]) + list(masters["schematic"])}
            names.update({name.upper(): name for name in netlist_masters})
            upper = {side: Counter() for side in masters}
            for side in masters:
                for name, count in masters[side].items():
                    upper[side][name.upper()] += count
            for key, master in sorted(names.items()):
                compared = [upper[side][key] for side in ("layout", "schematic")]
                note = ""
                if any(fnmatch.fnmatchcase(master, pattern) for pattern in boxes):
                    note = " (black box, pins only)"
                elif netlist_masters[master] and not any(compared):
                    note = " (no devices, flattened away in both netlists)"
                lines.append(f"  {master} {netlist_masters[master]} {compared[0]} {compared[1]}{note}")
            fill = re.findall(r": (\w+)_filler has (\d+) polygons", log_text)
            if fill:
                lines.append("fill read by the deck (polygons): "
                             + ", ".join(f"{layer} {count}" for layer, count in fill if count != "0"))
            if unmatched:
                lines.append(f"first unmatched items ({len(unmatched)} in all):")
                lines.extend(f"  {item}" for item in unmatched[:40])
            if verdict.startswith("PASS") and (unmatched or devices["layout"] != devices["schematic"]):
                verdict = f"FAIL the deck reports a match, but {len(unmatched)} items are unmatched in its database"

    lines.insert(0, f"LVS {verdict}; {args.top}; {run}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    Path(args.verdict).write_text(lines[0] + "\n")
    print("\n".join(lines))
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
