#!/usr/bin/env python3
"""Power and toggles by unit, timed against zero-delay over one window."""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_report  # noqa: E402
from netlist import OUTPUT_PINS, Netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(sg13g2_sdfrbpq|sg13g2_dfrbp|sg13g2_dl|sg13g2_slgcp|RM_)")
# Registers of each distance lane that hold the four products of the deviation
PRODUCT = re.compile(r"^(g_lane\[\d+\]\.u_lane)\.product_(xx|yy|xy|yx)\[\d+\]")
ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")

# Checks of the comparison
ZERO_DELAY_TOLERANCE = 0.005
CALIBRATION_TOLERANCE = 1e-4
NET_SLACK_TOGGLES = 2
DEFICIT_SHARE = 1e-3


def fail(message):
    sys.exit(f"glitch report: {message}")


def read_power_report(path, design):
    """Instance power in watts (internal, switching, leakage, total) from the timer's instance report."""
    path = Path(path)
    if not path.is_file():
        fail(f"{path}: missing")
    table = {}
    started = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith("----"):
            started = True
            continue
        if not started or not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            fail(f"{path} line {number}: cannot parse: {line[:80]}")
        try:
            values = [float(value) for value in match.groups()[:4]]
        except ValueError:
            fail(f"{path} line {number}: cannot parse: {line[:80]}")
        table[match[5].replace("\\", "")] = values
    missing = [name for name in design.cells if name not in table]
    extra = [name for name in table if name not in design.cells]
    if missing or extra:
        fail(f"{path}: {len(missing)} instances of the netlist missing (first {missing[:3]}), "
             f"{len(extra)} not in it (first {extra[:3]})")
    return table


def read_signoff_table(path, design):
    table = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            table[row["instance"].replace("\\", "")] = [float(row[key]) for key in
                                                        ("internal_w", "switching_w", "leakage_w", "total_w")]
    missing = [name for name in design.cells if name not in table]
    if missing:
        fail(f"{path}: {len(missing)} instances of the netlist missing, first {missing[:3]}")
    return table


def read_nets(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path}: missing")
    with open(path, newline="") as handle:
        return {row["net"]: (row["driver"], int(row["toggles"])) for row in csv.DictReader(handle, delimiter="\t")}


def multiplier_cells(design):
    """Combinational fan-in cones of each lane's product registers, up to registers and ports."""
    cones = collections.defaultdict(set)
    for name, cell in design.cells.items():
        match = PRODUCT.match(name)
        if not match or not SEQUENTIAL.match(cell):
            continue
        lane = match[1].split(".")[0]
        todo = [design.pins[name]["D"]]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = design.driver.get(net)
            if driver is None or SEQUENTIAL.match(design.cells[driver]):
                continue
            if driver in cones[lane]:
                continue
            cones[lane].add(driver)
            todo.extend(net for pin, net in design.pins[driver].items() if pin not in OUTPUT_PINS)
    return cones


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rtl", required=True, help="top RTL file, for the unit names")
    parser.add_argument("--timed-nets", required=True)
    parser.add_argument("--zero-nets", required=True)
    parser.add_argument("--timed-power", required=True)
    parser.add_argument("--zero-power", required=True)
    parser.add_argument("--reference-power", required=True, help="the sign-off run's instance power table")
    parser.add_argument("--calibration-power", help="the sign-off run's own activity through this analysis")
    parser.add_argument("--reference-name", default="sign-off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    design = Netlist(args.netlist)
    try:
        lef = ir_report.Lef(args.lef)
        layout = ir_report.Def(args.def_file, lef)
        units = ir_report.rtl_units(args.rtl)
    except ir_report.InputError as problem:
        fail(str(problem))
    clock_cells = ir_report.clock_tree_cells(layout)
    known = {}

    def group(name):
        master = layout.instances[name]["master"] if name in layout.instances else design.cells[name]
        signals = lef.has_signals(master) if master in lef.masters else True
        return ir_report.unit_of(name, units, clock_cells, signals, known)

    cones = multiplier_cells(design)
    if len(cones) < 1 or any(len(cells) == 0 for cells in cones.values()):
        fail("no multiplier cells found behind the lanes' product registers")
    unit = {name: group(name) for name in design.cells}
    for lane, cells in cones.items():
        for name in cells:
            unit[name] = f"{lane} multipliers"

    timed = read_power_report(args.timed_power, design)
    zero = read_power_report(args.zero_power, design)
    reference = read_signoff_table(args.reference_power, design)
    timed_nets = read_nets(args.timed_nets)
    zero_nets = read_nets(args.zero_nets)
    if set(timed_nets) != set(zero_nets):
        fail("the timed and zero-delay net tables list different nets")

    rows = collections.defaultdict(lambda: collections.Counter())
    for name in design.cells:
        row = rows[unit[name]]
        row["instances"] += 1
        row["zero_mw"] += zero[name][3] * 1e3
        row["timed_mw"] += timed[name][3] * 1e3
        row["timed_switching_mw"] += timed[name][1] * 1e3
        row["zero_switching_mw"] += zero[name][1] * 1e3
        row["reference_mw"] += reference[name][3] * 1e3
    deficits = []
    for net, (driver, toggles) in timed_nets.items():
        zero_toggles = zero_nets[net][1]
        row = rows[unit[driver] if driver in unit else "ports"]
        row["timed_toggles"] += toggles
        row["zero_toggles"] += zero_toggles
        row["nets"] += 1
        if toggles < zero_toggles - NET_SLACK_TOGGLES:
            deficits.append((zero_toggles - toggles, net, toggles, zero_toggles))

    totals = collections.Counter()
    for row in rows.values():
        totals.update(row)
    problems = []
    if abs(totals["zero_mw"] / totals["reference_mw"] - 1) > ZERO_DELAY_TOLERANCE:
        problems.append(f"zero-delay power {totals['zero_mw']:.3f} mW differs from {args.reference_name}'s "
                        f"{totals['reference_mw']:.3f} mW by more than {ZERO_DELAY_TOLERANCE:.1%}")
    calibration_mw = None
    if args.calibration_power:
        calibration = read_power_report(args.calibration_power, design)
        calibration_mw = sum(values[3] for values in calibration.values()) * 1e3
        if abs(calibration_mw / totals["reference_mw"] - 1) > CALIBRATION_TOLERANCE:
            problems.append(f"{args.reference_name}'s activity gives {calibration_mw:.4f} mW here against "
                            f"{totals['reference_mw']:.4f} mW in its own analysis")
    deficit = sum(item[0] for item in deficits)
    if deficit > DEFICIT_SHARE * totals["zero_toggles"]:
        problems.append(f"{len(deficits)} nets toggle less with delays than without ({deficit} toggles, "
                        f"first {deficits[0][1]}: {deficits[0][2]} against {deficits[0][3]})")
    for name, row in rows.items():
        if row["timed_toggles"] < row["zero_toggles"] - NET_SLACK_TOGGLES * row["nets"] and row["zero_toggles"]:
            problems.append(f"{name} toggles less with delays ({row['timed_toggles']}) than without "
                            f"({row['zero_toggles']})")

    order = sorted(rows, key=lambda name: -rows[name]["timed_mw"])
    with open(out / "units.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "instances", "nets", f"{args.reference_name}_mw", "zero_delay_mw", "timed_mw",
                         "glitch_mw", "zero_delay_toggles", "timed_toggles", "glitch_share"])
        for name in order + ["total"]:
            row = totals if name == "total" else rows[name]
            glitches = row["timed_toggles"] - row["zero_toggles"]
            share = glitches / row["timed_toggles"] if row["timed_toggles"] else 0.0
            writer.writerow([name, row["instances"], row["nets"], f"{row['reference_mw']:.4f}",
                             f"{row['zero_mw']:.4f}", f"{row['timed_mw']:.4f}",
                             f"{row['timed_mw'] - row['zero_mw']:.4f}", row["zero_toggles"], row["timed_toggles"],
                             f"{share:.4f}"])
    with open(out / "deficits.txt", "w") as handle:
        for item in sorted(deficits, reverse=True):
            handle.write(f"{item[1]}\t{item[2]}\t{item[3]}\n")
    with open(out / "multipliers.txt", "w") as handle:
        for lane in sorted(cones):
            for name in sorted(cones[lane]):
                handle.write(f"{lane}\t{name}\t{design.cells[name]}\n")

    print(f"{'unit':34} {'inst':>6} {args.reference_name + ' mW':>9} {'zero mW':>9} {'timed mW':>9} "
          f"{'glitch mW':>9} {'toggles':>11} {'glitch':>7}")
    for name in order + ["total"]:
        row = totals if name == "total" else rows[name]
        glitches = row["timed_toggles"] - row["zero_toggles"]
        share = glitches / row["timed_toggles"] if row["timed_toggles"] else 0.0
        print(f"{name:34} {row['instances']:6d} {row['reference_mw']:9.3f} {row['zero_mw']:9.3f} "
              f"{row['timed_mw']:9.3f} {row['timed_mw'] - row['zero_mw']:9.3f} {row['timed_toggles']:11d} "
              f"{share:7.1%}")
    if calibration_mw is not None:
        print(f"{args.reference_name}'s own activity through this analysis: {calibration_mw:.4f} mW")
    print(f"nets toggling less with delays than without (more than {NET_SLACK_TOGGLES}): {len(deficits)}, "
          f"{deficit} toggles")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)
    print("comparison PASS")


if __name__ == "__main__":
    main()
