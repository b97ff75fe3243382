#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, as reStructuredText excerpts for its run record."""

import argparse
import re
import sys
from pathlib import Path

CHECKS = {"setup": ("slow", "max"), "hold": ("fast", "min")}
NOTICE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\]")
PIN_ROW = re.compile(r"^[\^v] (\S+) \(([^()\s]+)\)$")
PLAIN_ROW = re.compile(r"^(?:[\^v] )?[A-Za-z_][\w ]*(?:\([\w ]+\))?$")
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
GAP = " " * 40


class ReportError(Exception):
    pass


def parse_row(line, where):
    """Leading numbers (fanout, cap, slew, delay, time) and the description of one table row."""
    words = line.split()
    numbers = []
    while words and re.fullmatch(r"-?\d+(?:\.\d+)?", words[0]):
        numbers.append(float(words.pop(0)))
    description = " ".join(words)
    if PIN_ROW.match(description):
        fits = 2 <= len(numbers) <= 5
    else:
        fits = PLAIN_ROW.match(description) and 1 <= len(numbers) <= 2
    if not fits:
        raise ReportError(f"{where}: cannot parse the row '{line.strip()}'")
    return numbers, description


def parse_path(lines, first, path):
    """One path from its Startpoint line up to its slack line."""
    where = f"{path} line {first + 1}"
    found = {"first_line": first + 1, "header": [], "arrival": [], "required": []}
    index = first

    # Header
    while index < len(lines) and not lines[index].startswith("Fanout"):
        line = lines[index]
        if index > first and line.startswith("Startpoint:"):
            raise ReportError(f"{where}: the path has no table")
        if line.strip():
            found["header"].append(line)
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if line.startswith(f"{key}:"):
                found[key] = line.split(":", 1)[1].split()[0] if key != "Path Group" else line.split(":", 1)[1].strip()
        index += 1
    missing = [key for key in ("Startpoint", "Endpoint", "Path Group", "Path Type") if key not in found]
    if missing:
        raise ReportError(f"{where}: the path has no {', '.join(missing)} line")
    if index >= len(lines):
        raise ReportError(f"{where}: the path has no table")
    found["columns"] = lines[index]
    index += 1
    if index >= len(lines) or not set(lines[index].strip()) == {"-"}:
        raise ReportError(f"{path} line {index + 1}: no rule under the column names")
    found["rule"] = lines[index]
    index += 1

    # Arrival, then required time
    for part, closing in (("arrival", "data arrival time"), ("required", "data required time")):
        while True:
            if index >= len(lines) or lines[index].startswith("Startpoint:"):
                raise ReportError(f"{where}: the path ends before its '{closing}' line")
            line = lines[index]
            index += 1
            if not line.strip():
                continue
            numbers, description = parse_row(line, f"{path} line {index}")
            found[part].append((line, description))
            if description == closing:
                break

    # Summary and slack
    tail = []
    while True:
        if index >= len(lines) or lines[index].startswith("Startpoint:"):
            raise ReportError(f"{where}: the path has no slack line")
        line = lines[index]
        index += 1
        if not line.strip():
            continue
        tail.append(line)
        slack = SLACK.match(line)
        if slack:
            found["slack"] = float(slack[1])
            found["slack_text"] = slack[1] if slack[1].startswith("-") else f"+{slack[1]}"
            break
        if not set(line.strip()) == {"-"}:
            parse_row(line, f"{path} line {index}")
    found["tail"] = tail
    return found, index


def read_report(path, path_type):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    paths = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("Startpoint:"):
            found, index = parse_path(lines, index, path)
            if found["Path Type"] != path_type:
                raise ReportError(f"{path} line {found['first_line']}: a '{found['Path Type']}' path where this "
                                  f"report holds '{path_type}' paths")
            paths.append(found)
            continue
        if line.strip() and not NOTICE.match(line):
            raise ReportError(f"{path} line {index + 1}: cannot parse '{line.strip()}' outside a path")
        index += 1
    if not paths:
        raise ReportError(f"{path}: no path")
    return paths


def belongs(pin, instance):
    return pin == instance or pin.startswith(f"{instance}/")


def shorten(rows, startpoint, endpoint):
    """The rows that carry the story: every row without a pin, the first and last pins, and the
    pins of the start and end points. Each run of rows left out becomes one line."""
    pins = [index for index, (_, description) in enumerate(rows) if PIN_ROW.match(description)]
    keep = set()
    for index, (_, description) in enumerate(rows):
        pin = PIN_ROW.match(description)
        if not pin or index in (pins[0], pins[-1]) or belongs(pin[1], startpoint) or belongs(pin[1], endpoint):
            keep.add(index)
    lines = []
    left_out = 0
    for index, (line, _) in enumerate(rows):
        if index in keep:
            if left_out:
                lines.append(f"{GAP}... {left_out} {'row' if left_out == 1 else 'rows'} left out")
                left_out = 0
            lines.append(line)
        else:
            left_out += 1
    return lines


def excerpt(found):
    lines = list(found["header"]) + ["", found["columns"], found["rule"]]
    lines += shorten(found["arrival"], found["Startpoint"], found["Endpoint"])
    lines.append("")
    lines += shorten(found["required"], found["Startpoint"], found["Endpoint"])
    return lines + found["tail"]


def corner_folder(mode_folder, role):
    if not mode_folder.is_dir():
        raise ReportError(f"{mode_folder}: missing")
    corners = sorted(folder for folder in mode_folder.iterdir() if folder.is_dir() and folder.name.startswith(f"{role}_"))
    if len(corners) != 1:
        raise ReportError(f"{mode_folder}: {len(corners)} folders of a {role} corner, where one is needed")
    return corners[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder, with timing/MODE/CORNER/setup.rpt and hold.rpt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    blocks = []
    try:
        for mode in args.modes:
            for check, (role, path_type) in CHECKS.items():
                corner = corner_folder(Path(args.run) / "timing" / mode, role)
                report = corner / f"{check}.rpt"
                paths = read_report(report, path_type)
                worst = min(paths, key=lambda found: found["slack"])
                blocks += [f"Worst {check} path, {mode} mode, {role} corner ({corner.name}), slack "
                           f"{worst['slack_text']} ns, from ``{report}`` (line {worst['first_line']}, "
                           f"the worst of {len(paths)} paths in the report):", "", "::", ""]
                blocks += [f"   {line}".rstrip() for line in excerpt(worst)]
                blocks.append("")
    except ReportError as error:
        print(f"path_excerpt: error: {error}", file=sys.stderr)
        return 1
    print(f".. Generated by make path-excerpt (flow/path_excerpt.py) from {args.run}.")
    print()
    print("\n".join(blocks).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
