#!/usr/bin/env python3
"""The SDF against the netlist, and the simulator's annotation counts against the SDF."""

import argparse
import collections
import re
import sys
from pathlib import Path

from netlist import Netlist

CHECK = re.compile(r"\((SETUPHOLD|SETUP|HOLD|RECREM|RECOVERY|REMOVAL|WIDTH|PERIOD|SKEW|NOCHANGE)\s")
MACRO = re.compile(r"^RM_")


def read_sdf(path):
    path = Path(path)
    if not path.is_file():
        sys.exit(f"{path}: missing SDF")
    text = path.read_text()
    cells = {}
    counts = collections.Counter()
    for block in re.split(r"\n\s*\(CELL\b", text)[1:]:
        kind = re.search(r'\(CELLTYPE\s+"([^"]+)"\)', block)
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", block)
        if not kind or not instance:
            sys.exit(f"{path}: a CELL without CELLTYPE or INSTANCE")
        name = instance[1].strip().replace("\\", "")
        cells[name] = kind[1]
        macro = "macro_" if MACRO.match(kind[1]) else ""
        counts["cells"] += 1
        counts[macro + "iopath"] += block.count("(IOPATH")
        counts["interconnect"] += block.count("(INTERCONNECT") + block.count("(PORT ")
        counts[macro + "timingcheck"] += len(CHECK.findall(block))
    counts["iopath"] += counts["macro_iopath"]
    counts["timingcheck"] += counts["macro_timingcheck"]
    return cells, counts


def read_counts(path):
    counts = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if len(words) != 2 or not words[1].isdigit():
            sys.exit(f"{path} line {number}: cannot parse: {line}")
        counts[words[0]] = int(words[1])
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--counts", required=True, help="the simulator's annotation counts, one 'name value' a line")
    args = parser.parse_args()

    design = Netlist(args.netlist)
    cells, sdf = read_sdf(args.sdf)
    timed_kinds = set(cells.values())
    problems = []

    # Instances of a cell kind with timing that the SDF leaves out
    left_out = sorted(name for name, kind in design.cells.items() if kind in timed_kinds and name not in cells)
    if left_out:
        problems.append(f"{len(left_out)} instances have no delays in the SDF, first {', '.join(left_out[:5])}")
    unknown = sorted(name for name in cells if name and name not in design.cells)
    if unknown:
        problems.append(f"{len(unknown)} SDF instances are not in the netlist, first {', '.join(unknown[:5])}")
    untimed = collections.Counter(kind for name, kind in design.cells.items() if name not in cells)

    sim = read_counts(args.counts)
    expected = {
        "sdf_cells": sdf["cells"],
        "sdf_cells_matched": sdf["cells"],
        "sdf_cells_not_found": 0,
        "sdf_celltype_mismatch": 0,
        "iopath": sdf["iopath"],
        "iopath_applied": sdf["iopath"],
        "interconnect": sdf["interconnect"],
        "interconnect_applied": sdf["interconnect"],
        "interconnect_unresolved": 0,
        "timingcheck": sdf["timingcheck"],
        "skipped_constructs": 0,
        "parse_errors": 0,
        "instances_none": 0,
        "path_rows_default": 0,
        "macro_iopath_applied": sdf["macro_iopath"],
    }
    for name, value in expected.items():
        if name not in sim:
            problems.append(f"the simulator's counts have no {name}")
        elif sim[name] != value:
            problems.append(f"{name} is {sim[name]}, expected {value}")
    macros = sum(1 for kind in cells.values() if MACRO.match(kind))
    if sim.get("macros") != macros or sim.get("macros_matched") != macros:
        problems.append(f"{sim.get('macros_matched')} of {sim.get('macros')} macros timed at their pins, "
                        f"the SDF has {macros}")
    # Only the SRAMs may stay partly annotated: their testbench models take the SDF's delays at
    # their pins but not all of its timing checks
    if sim.get("instances_partial", 0) > macros:
        problems.append(f"{sim['instances_partial']} instances partly annotated, only the {macros} macros may be")
    unapplied = sim.get("timingcheck", 0) - sim.get("timingcheck_applied", 0)
    macro_unapplied = sdf["macro_timingcheck"] - sim.get("macro_timingcheck_applied", 0)
    if unapplied != macro_unapplied:
        problems.append(f"{unapplied} timing checks unapplied, of which only {macro_unapplied} are the macros'")

    print(f"SDF: {sdf['cells']} cells ({macros} macros), {sdf['iopath']} cell delays, "
          f"{sdf['interconnect']} wire delays, {sdf['timingcheck']} timing checks")
    print(f"applied: {sim.get('iopath_applied')} cell delays, {sim.get('interconnect_applied')} wire delays, "
          f"{sim.get('timingcheck_applied')} timing checks ({unapplied} unapplied, all on the SRAM macros)")
    print(f"instances: {sim.get('instances_full')} fully annotated, {sim.get('instances_partial')} partly, "
          f"{sim.get('instances_none')} not")
    print("netlist instances without timing arcs: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(untimed.items())))
    print(f"timing check violations: {sim.get('timing_violations')} on {sim.get('timing_violation_instances')} "
          f"instances")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)
    print("annotation PASS")


if __name__ == "__main__":
    main()
