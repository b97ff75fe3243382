#!/usr/bin/env python3
"""Hold of the filled layout as drawn and with its fill grounded, as reStructuredText tables."""

import argparse
import csv
import re
import shutil
import sys
from pathlib import Path

VARIANTS = ["drawn", "grounded"]
VARIANT_NAMES = {"drawn": "As drawn", "grounded": "Fill grounded"}
SHORT_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
FAST = "fast_1p32V_m40C"
BAR = 0.1
AREA_ROWS = 12
LEAF_FANOUT = 8
SUMMARY_ROWS = ["clock uncertainty", "clock reconvergence pessimism", "library hold time",
                "data required time", "data arrival time"]
NUMBER = re.compile(r"^-?\d+(?:\.\d+)?$")


class TableError(Exception):
    pass


def list_table(title, header, rows):
    lines = [title, "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def ns(value):
    return "none" if value is None else f"{value:+.4f}"


def ps_change(before, after):
    if before is None or after is None:
        return ""
    return f"{(after - before) * 1000:+.1f}"


def short_pin(pin):
    return pin.replace("$_DFFE_PP0P_", "").replace("$_DFF_PP0_", "")


def read_tsv(path, columns):
    if not path.is_file():
        raise TableError(f"{path} is missing")
    with open(path, newline="") as file:
        rows = list(csv.reader(file, delimiter="\t"))
    if not rows or rows[0][:len(columns)] != columns:
        raise TableError(f"{path}: header is not {' '.join(columns)}")
    table = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(rows[0]):
            raise TableError(f"{path}:{number}: {len(row)} columns, {len(rows[0])} expected")
        table.append(dict(zip(rows[0], row)))
    return table


def slack(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: slack {text!r}") from None


def read_variants(work, pattern, columns, key, corners, modes):
    """Slack by variant, corner, mode and key; every variant must hold the same keys."""
    found = {}
    for variant in VARIANTS:
        for corner in corners:
            for mode in modes:
                path = work / variant / pattern.format(corner=corner, short=short_corner(corner), mode=mode)
                entries = {}
                for row in read_tsv(path, columns):
                    if (row["corner"], row["mode"]) != (corner, mode):
                        raise TableError(f"{path}: a row of {row['corner']} {row['mode']}")
                    entries[key(row)] = row
                if not entries:
                    raise TableError(f"{path} holds no row")
                found[(variant, corner, mode)] = entries
    reference = None
    for where, entries in found.items():
        names = set(entries)
        if reference is None:
            reference = (where, names)
        elif names != reference[1]:
            extra = sorted(names ^ reference[1])[0]
            raise TableError(f"{' '.join(extra) if isinstance(extra, tuple) else extra} is in only one of the "
                             f"tables {' '.join(reference[0])} and {' '.join(where)} ({pattern})")
    return found


def short_corner(corner):
    for short, name in SHORT_CORNERS.items():
        if name == corner:
            return short
    raise TableError(f"unknown corner {corner}")


# Stages of one path

def parse_stages(path):
    """Delay per net (driver arc and wire) and the closing rows of one path report."""
    if not path.is_file():
        raise TableError(f"{path} is missing")
    lines = path.read_text().splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint:")]
    if len(starts) != 1:
        raise TableError(f"{path}: {len(starts)} paths, one expected")
    sections = {"launch": [], "capture": []}
    closing = {}
    side = "launch"
    result = None
    for line in lines[starts[0]:]:
        words = line.split()
        if not words:
            continue
        if line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
            result = float(words[0])
            break
        numbers = []
        while words and NUMBER.match(words[0]):
            numbers.append(float(words.pop(0)))
        description = " ".join(words)
        if description == "data arrival time" and side == "launch":
            closing[description] = numbers[-1]
            side = "capture"
        elif description in SUMMARY_ROWS and numbers:
            closing.setdefault(description, numbers[0])
        elif description.endswith("(net)"):
            sections[side].append({"net": description[:-len(" (net)")]})
        elif re.match(r"^[\^v] \S+ \([^()]+\)$", description) and len(numbers) >= 3:
            pin = description.split()[1]
            delay, arrival = numbers[-2], numbers[-1]
            sections[side].append({"pin": pin, "delay": delay, "arrival": arrival, "slew": numbers[-3]})
    if result is None:
        raise TableError(f"{path}: no slack line")
    missing = [row for row in SUMMARY_ROWS if row not in closing]
    if missing:
        raise TableError(f"{path}: no {', '.join(missing)} row")
    stages = {}
    for side, items in sections.items():
        branch = side
        for index, item in enumerate(items):
            if "net" not in item:
                continue
            if index == 0 or index + 1 >= len(items) or "pin" not in items[index - 1] or "pin" not in items[index + 1]:
                raise TableError(f"{path}: net {item['net']} is not between two pins")
            driver, load = items[index - 1], items[index + 1]
            stages[(side, item["net"])] = {"branch": branch, "cell": driver["delay"], "wire": load["delay"],
                                           "load": load["pin"], "arrival": load["arrival"]}
            if side == "launch" and load["pin"].endswith("/CLK"):
                branch = "data"
    return stages, closing, result


def read_loads(path):
    return {row["net"]: row for row in read_tsv(path, ["net", "total_ff", "ground_ff", "coupling_ff", "resistance_ohm"])}


def stage_tables(work, modes):
    lines = []
    stages = {}
    for variant in VARIANTS:
        for mode in modes:
            stages[(variant, mode)] = parse_stages(work / variant / f"stages_{mode}_fast.rpt")
    loads = {variant: read_loads(work / variant / "loads_fast.tsv") for variant in VARIANTS}
    for mode in modes:
        drawn, grounded = stages[("drawn", mode)], stages[("grounded", mode)]
        if set(drawn[0]) != set(grounded[0]):
            raise TableError(f"stages of {mode}: the two variants' paths run through different nets")
        rows = []
        order = list(drawn[0])
        for side, net in order:
            before, after = drawn[0][(side, net)], grounded[0][(side, net)]
            branch = before["branch"]
            load_before, load_after = loads["drawn"].get(net), loads["grounded"].get(net)
            if load_before is None or load_after is None:
                raise TableError(f"no SPEF load of net {net} in both variants")
            rows.append([f"``{net}`` ({branch})",
                         f"{float(load_before['total_ff']):.2f} / {float(load_after['total_ff']):.2f}",
                         f"{float(load_before['coupling_ff']):.2f} / {float(load_after['coupling_ff']):.2f}",
                         f"{before['cell'] * 1000:.1f} / {after['cell'] * 1000:.1f}",
                         f"{before['wire'] * 1000:.1f} / {after['wire'] * 1000:.1f}",
                         ps_change(before["cell"] + before["wire"], after["cell"] + after["wire"])])
        lines += list_table(f"Stages at the fast corner, {mode} mode: each net with the arc of its driver and its "
                            "wire to the next pin on the path, as drawn / with the fill grounded (SPEF capacitance "
                            "in fF, delays in ps).",
                            ["Net (branch)", "Wire capacitance", "Of which coupling", "Driver arc",
                             "Wire", "Stage change"], rows)
        launch_end = [key for key in order if drawn[0][key]["branch"] == "launch"]
        capture_end = [key for key in order if key[0] == "capture"]
        if not launch_end or not capture_end:
            raise TableError(f"stages of {mode}: no launch or capture clock")
        clock_rows = [
            ["Launch clock at the flop's clock pin", drawn[0][launch_end[-1]]["arrival"],
             grounded[0][launch_end[-1]]["arrival"]],
            ["Data arrival", drawn[1]["data arrival time"], grounded[1]["data arrival time"]],
            ["Capture clock at the flop's clock pin", drawn[0][capture_end[-1]]["arrival"],
             grounded[0][capture_end[-1]]["arrival"]],
        ] + [[row[0].upper() + row[1:], drawn[1][row], grounded[1][row]] for row in SUMMARY_ROWS[:4]] + [
            ["Slack", drawn[2], grounded[2]]]
        lines += list_table(f"Path totals at the fast corner, {mode} mode (ps).",
                            ["Row", VARIANT_NAMES["drawn"], VARIANT_NAMES["grounded"], "Change"],
                            [[name, f"{before * 1000:.1f}", f"{after * 1000:.1f}", ps_change(before, after)]
                             for name, before, after in clock_rows])
    return lines


# Tables

def path_tables(work, corners, modes):
    columns = ["corner", "mode", "variant", "from", "to", "hold", "arrival", "required", "setup", "launch_leaf",
               "capture_leaf"]
    found = read_variants(work, "paths_{mode}_{short}.tsv", columns, lambda row: (row["from"], row["to"]),
                          corners, modes)
    order = [(row["from"], row["to"]) for row in read_tsv(
        work / "drawn" / f"paths_{modes[0]}_{short_corner(corners[0])}.tsv", columns)]
    lines = []
    spread = 0.0
    for corner in corners:
        rows = []
        for path in order:
            values = {}
            for variant in VARIANTS:
                for mode in modes:
                    where = f"{variant} {corner} {mode} {path[0]}"
                    values[(variant, mode)] = slack(found[(variant, corner, mode)][path]["hold"], where)
            for variant in VARIANTS:
                spread = max(spread, max(values[(variant, mode)] for mode in modes)
                             - min(values[(variant, mode)] for mode in modes))
            name = f"``{short_pin(path[0]).removesuffix('/CLK')}`` to ``{short_pin(path[1])}``"
            row = [name]
            for mode in modes:
                row += [ns(values[("drawn", mode)]), ns(values[("grounded", mode)]),
                        ps_change(values[("drawn", mode)], values[("grounded", mode)])]
            rows.append(row)
        header = ["Path"]
        for mode in modes:
            header += [f"{mode}, drawn (ns)", f"{mode}, grounded (ns)", f"{mode}, change (ps)"]
        lines += list_table(f"Hold slack of each listed path, {corner}.", header, rows)
    lines.append(f"Between the modes the slack of a path differs by {spread * 1000:.1f} ps at most.")
    lines.append("")

    # Arrival moves with the launch clock, required time with the capture clock
    rows = []
    for path in order:
        before, after = found[("drawn", FAST, modes[0])][path], found[("grounded", FAST, modes[0])][path]
        row = [f"``{short_pin(path[0]).removesuffix('/CLK')}`` to ``{short_pin(path[1])}``",
               f"``{before['launch_leaf']}``", f"``{before['capture_leaf']}``"]
        for column in ("arrival", "required", "hold"):
            row.append(ps_change(float(before[column]), float(after[column])))
        rows.append(row)
    lines += list_table(f"Clock leaves, and the change with the fill grounded at the fast corner, {modes[0]} mode (ps).",
                        ["Path", "Launch leaf", "Capture leaf", "Data arrival", "Data required", "Hold slack"], rows)
    return lines


def eco_tables(work, corners, modes):
    columns = ["corner", "mode", "net", "source", "kind", "setup", "hold", "setup_pin", "hold_pin"]
    found = read_variants(work, "eco_nets/{corner}_{mode}.tsv", columns, lambda row: row["net"], corners, modes)
    lines = []
    rows = []
    for corner in corners:
        for mode in modes:
            row = [f"{short_corner(corner)}, {mode}"]
            for variant in VARIANTS:
                table = found[(variant, corner, mode)]
                for check in ("setup", "hold"):
                    timed = [(slack(entry[check], entry["net"]), net) for net, entry in table.items()
                             if entry[check] != "none"]
                    value, net = min(timed)
                    row.append(f"{value:+.4f} (``{net}``)")
            rows.append(row)
    count = len(found[("drawn", corners[0], modes[0])])
    lines += list_table(f"Smallest slack over the {count} nets of the ECO (ns).",
                        ["Corner, mode", "Setup, drawn", "Hold, drawn", "Setup, grounded", "Hold, grounded"], rows)
    rows = []
    nets = set()
    for variant in VARIANTS:
        for mode in modes:
            for net, entry in found[(variant, FAST, mode)].items():
                value = slack(entry["hold"], net)
                if value is not None and value < BAR:
                    nets.add(net)
    for net in sorted(nets, key=lambda net: slack(found[("grounded", FAST, modes[0])][net]["hold"], net)):
        row = [f"``{net}``", f"``{short_pin(found[('grounded', FAST, modes[0])][net]['hold_pin'])}``"]
        for mode in modes:
            before = slack(found[("drawn", FAST, mode)][net]["hold"], net)
            after = slack(found[("grounded", FAST, mode)][net]["hold"], net)
            row += [ns(before), ns(after), ps_change(before, after)]
        rows.append(row)
    header = ["Net", "Worst pin, grounded"]
    for mode in modes:
        header += [f"{mode}, drawn (ns)", f"{mode}, grounded (ns)", f"{mode}, change (ps)"]
    lines += list_table(f"ECO nets below +{BAR} ns of hold at the fast corner in either variant.", header, rows)
    return lines


def area_tables(work, corners, modes):
    columns = ["corner", "mode", "variant", "net", "kind", "loads", "hold", "hold_pin", "setup"]
    found = read_variants(work, "nets_{mode}_{short}.tsv", columns, lambda row: row["net"], corners, modes)
    area = None
    log = work / "grounded" / f"paths_{modes[0]}_fast.log"
    if log.is_file():
        for line in log.read_text().splitlines():
            match = re.match(r"^area (\S+) (\S+) (\S+) (\S+) um: (\d+) cells", line)
            if match:
                area = "({}, {}) to ({}, {}) um, {} cells".format(*match.groups())
    if area is None:
        raise TableError(f"{log} gives no area line")

    def worst(variant, net):
        values = [slack(found[(variant, FAST, mode)][net]["hold"], net) for mode in modes]
        values = [value for value in values if value is not None]
        return min(values) if values else None

    nets = [net for net in found[("grounded", FAST, modes[0])] if worst("grounded", net) is not None]
    nets.sort(key=lambda net: (worst("grounded", net), net))
    counts = []
    for bar in (0.1, 0.15, 0.2):
        counts.append(f"{sum(worst('drawn', net) is not None and worst('drawn', net) < bar for net in nets)} / "
                      f"{sum(worst('grounded', net) < bar for net in nets)} below +{bar} ns")
    lines = [f"Area of the register block ({area}): {len(found[('grounded', FAST, modes[0])])} nets, "
             f"{len(nets)} with a hold check at the fast corner, drawn / grounded {', '.join(counts)}.", ""]
    for kind, title in (("data", "data nets"), ("clock", "clock nets")):
        rows = []
        for net in [net for net in nets if found[("grounded", FAST, modes[0])][net]["kind"] == kind][:AREA_ROWS]:
            entry = found[("grounded", FAST, modes[0])][net]
            rows.append([f"``{net}``", entry["loads"], f"``{short_pin(entry['hold_pin'])}``",
                         ns(worst("drawn", net)), ns(worst("grounded", net)),
                         ps_change(worst("drawn", net), worst("grounded", net))])
        lines += list_table(f"The {len(rows)} {title} of the area with the least hold slack at the fast corner with "
                            "the fill grounded, the worse of the modes (ns).",
                            ["Net", "Loads", "Worst pin", "Drawn", "Grounded", "Change (ps)"], rows)

    # Leaves are named so by the tree builder, and a new register needs one under the fanout limit
    rows = []
    for net in nets:
        entry = found[("grounded", FAST, modes[0])][net]
        if entry["kind"] == "clock" and net.startswith("clknet_leaf_") and int(entry["loads"]) < LEAF_FANOUT:
            rows.append([f"``{net}``", entry["loads"], ns(worst("drawn", net)), ns(worst("grounded", net)),
                         ps_change(worst("drawn", net), worst("grounded", net))])
    lines += list_table(f"Clock leaves of the area with fewer than {LEAF_FANOUT} loads, by hold slack at the fast "
                        "corner with the fill grounded (ns).",
                        ["Leaf", "Loads", "Drawn", "Grounded", "Change (ps)"], rows)
    return lines


def build(work, corners, modes, commit):
    shown = work.relative_to(Path.cwd()) if work.is_relative_to(Path.cwd()) else work
    lines = [f"Generated by make hold-paths HANDOFF_SOURCE=filled (flow/hold_paths.py) from {shown} "
             f"at commit {commit}.", ""]
    lines += path_tables(work, corners, modes)
    lines += stage_tables(work, modes)
    lines += eco_tables(work, corners, modes)
    lines += area_tables(work, corners, modes)
    return "\n".join(lines) + "\n"


def selftest(work, damaged, corners, modes):
    cases = []

    def case(name, change, expected):
        folder = damaged / name.replace(" ", "_")
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(work, folder, ignore=shutil.ignore_patterns("selftest", "*.log", "*.rst"))
        for variant in VARIANTS:
            log = work / variant / f"paths_{modes[0]}_fast.log"
            if log.is_file():
                shutil.copy(log, folder / variant / log.name)
        change(folder)
        try:
            build(folder, corners, modes, "selftest")
        except TableError as error:
            if expected not in str(error):
                raise TableError(f"selftest {name}: stopped on '{error}', not on '{expected}'") from None
            print(f"ok   tables stop on {name}: {error}")
            cases.append(name)
            return
        raise TableError(f"selftest {name}: the tables were written")

    def drop_table(folder):
        (folder / "grounded" / f"paths_{modes[-1]}_typ.tsv").unlink()

    def drop_path(folder):
        path = folder / "grounded" / f"paths_{modes[0]}_fast.tsv"
        lines = path.read_text().splitlines()
        path.write_text("\n".join(lines[:-1]) + "\n")

    def cut_stages(folder):
        path = folder / "grounded" / f"stages_{modes[0]}_fast.rpt"
        lines = path.read_text().splitlines()
        cut = next(number for number, line in enumerate(lines) if "library hold time" in line)
        path.write_text("\n".join(lines[:cut]) + "\n")

    case("a missing table", drop_table, "is missing")
    case("a path timed in one variant only", drop_path, "only")
    case("a stage report cut short", cut_stages, "no slack line")
    return len(cases)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tables = commands.add_parser("tables")
    tables.add_argument("--work", type=Path, required=True)
    tables.add_argument("--corners", nargs="+", required=True)
    tables.add_argument("--modes", nargs="+", required=True)
    tables.add_argument("--commit", required=True)
    tables.add_argument("--out", type=Path, required=True)
    test = commands.add_parser("selftest")
    test.add_argument("--work", type=Path, required=True)
    test.add_argument("--damaged", type=Path, required=True)
    test.add_argument("--corners", nargs="+", required=True)
    test.add_argument("--modes", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "tables":
            arguments.out.write_text(build(arguments.work, arguments.corners, arguments.modes, arguments.commit))
        else:
            selftest(arguments.work, arguments.damaged, arguments.corners, arguments.modes)
    except TableError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
