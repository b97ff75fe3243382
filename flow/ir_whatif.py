#!/usr/bin/env python3
"""Worst and mean static drop per rail and layer group, from the what-if voltage tables."""

import argparse
import csv
import pathlib
import sys


def drops(path, supply, net):
    values = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            try:
                volts = float(row["Voltage"])
                where = (row["Instance"], float(row["X location"]), float(row["Y location"]))
            except (KeyError, ValueError) as problem:
                sys.exit(f"{path}: unreadable row {row} ({problem})")
            values.append((supply - volts if net == "VDD" else volts, where))
    if not values:
        sys.exit(f"{path}: no rows")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--groups", nargs="+", required=True)
    args = parser.parse_args()
    print(f"{'rail':5} {'lossless':12} {'worst mV':>9} {'mean mV':>8}  worst instance (x, y um)")
    for net in ("VDD", "VSS"):
        for group in args.groups:
            path = pathlib.Path(args.dir) / f"{net}_{group}.csv"
            if not path.exists():
                sys.exit(f"{path}: missing")
            values = drops(path, args.supply, net)
            worst, (name, x, y) = max(values, key=lambda item: item[0])
            mean = sum(value for value, _ in values) / len(values)
            print(f"{net:5} {group:12} {worst * 1e3:9.3f} {mean * 1e3:8.3f}  {name} ({x:.1f}, {y:.1f})")


if __name__ == "__main__":
    main()
