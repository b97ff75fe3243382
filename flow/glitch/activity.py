#!/usr/bin/env python3
"""Net and pin activity of the final netlist from a simulation's SAIF, for the power analysis."""

import argparse
import re
import sys
from pathlib import Path

from netlist import Netlist

ENTRY = re.compile(r"^\((\S+)((?:\s*\((?:T0|T1|TX|TC|IG|TZ|TB)\s+\d+\))+)\)\s*$")
FIELD = re.compile(r"\((T0|T1|TX|TC|IG|TZ|TB)\s+(\d+)\)")


def unescape(name):
    return name.replace("\\", "")


def read_saif(path, scope):
    """DURATION in seconds and {net: {T0, T1, TX, TC}} of the nets directly in scope."""
    path = Path(path)
    if not path.is_file():
        sys.exit(f"{path}: missing activity file")
    unit = None
    duration = None
    stack = []
    nets = {}
    in_net = False
    with open(path) as saif:
        for number, line in enumerate(saif, start=1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", line)
                if not match:
                    sys.exit(f"{path} line {number}: cannot parse the time scale")
                unit = int(match[1]) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[match[2]]
            elif line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE"):
                stack.append(unescape(line.split(None, 1)[1]) if " " in line else "")
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net:
                match = ENTRY.match(line)
                if not match:
                    sys.exit(f"{path} line {number}: cannot parse a net: {line[:100]}")
                if "/".join(stack) == scope:
                    values = dict((key, int(value)) for key, value in FIELD.findall(match[2]))
                    if any(key not in values for key in ("T0", "T1", "TX", "TC")):
                        sys.exit(f"{path} line {number}: a net without T0, T1, TX or TC")
                    nets[unescape(match[1])] = values
    if unit is None or duration is None:
        sys.exit(f"{path}: no TIMESCALE or DURATION")
    if not nets:
        sys.exit(f"{path}: no net in scope {scope}")
    return duration * unit, duration, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", nargs="+", required=True, help="one file, or the window's parts in turn")
    parser.add_argument("--scope", required=True, help="instance path of the design, with / between levels")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--window-ns", type=float, nargs=2, required=True, metavar=("START", "END"))
    parser.add_argument("--nets", required=True, help="net table to write")
    parser.add_argument("--pins", required=True, help="pin table for the power analysis")
    args = parser.parse_args()

    design = Netlist(args.netlist)
    seconds = ticks = 0
    nets = None
    for path in args.saif:
        more_seconds, more_ticks, more = read_saif(path, args.scope)
        missing = sorted(net for net in design.nets if net not in more)
        if missing:
            sys.exit(f"{path}: {len(missing)} nets of the netlist have no activity, first {', '.join(missing[:5])}")
        if nets is None:
            nets = more
        else:
            if abs(more_seconds / more_ticks - seconds / ticks) > 1e-18:
                sys.exit(f"{path}: another time scale than {args.saif[0]}")
            for net in design.nets:
                for key in ("T0", "T1", "TX", "TC"):
                    nets[net][key] += more[net][key]
        seconds += more_seconds
        ticks += more_ticks
    window = (args.window_ns[1] - args.window_ns[0]) * 1e-9
    # The parts may end a few ps short of their bounds, at their last event
    if not window - 10e-9 <= seconds <= window + 1e-12:
        sys.exit(f"{' '.join(args.saif)}: cover {seconds * 1e9:.3f} ns, the window is {window * 1e9:.3f} ns")

    unknown = 0
    with open(args.nets, "w") as table:
        table.write("net\tdriver\ttoggles\thigh_s\tunknown_s\tdensity_per_s\tduty\n")
        for net in sorted(design.nets):
            values = nets[net]
            known = values["T0"] + values["T1"]
            if values["TX"]:
                unknown += 1
            duty = values["T1"] / known if known else 0.5
            table.write(f"{net}\t{design.driver.get(net, 'port')}\t{values['TC']}\t{values['T1'] * seconds / ticks:.6e}\t"
                        f"{values['TX'] * seconds / ticks:.6e}\t{values['TC'] / seconds:.6e}\t{duty:.6f}\n")

    count = 0
    with open(args.pins, "w") as table:
        table.write("pin\tdensity_per_s\tduty\n")
        for instance, pins in design.pins.items():
            for pin, net in pins.items():
                values = nets[net]
                known = values["T0"] + values["T1"]
                duty = values["T1"] / known if known else 0.5
                table.write(f"{instance}.{pin}\t{values['TC'] / seconds:.6e}\t{duty:.6f}\n")
                count += 1
        for port in sorted(design.ports):
            values = nets[port]
            known = values["T0"] + values["T1"]
            duty = values["T1"] / known if known else 0.5
            table.write(f"{port}\t{values['TC'] / seconds:.6e}\t{duty:.6f}\n")
    toggles = sum(nets[net]["TC"] for net in design.nets)
    print(f"activity: {len(design.nets)} nets, {count} pins, {toggles} toggles in {seconds * 1e9:.3f} ns, "
          f"{unknown} nets unknown for part of it")


if __name__ == "__main__":
    main()
