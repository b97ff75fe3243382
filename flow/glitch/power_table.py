#!/usr/bin/env python3
"""Instance power table in the sign-off run's form, for the power-grid solver, scaled by a factor."""

import argparse
import sys
from pathlib import Path

from netlist import Netlist
from report import read_power_report, read_signoff_table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--report", help="the timer's instance power report")
    source.add_argument("--table", help="a sign-off run's instance power table")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--factor", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    design = Netlist(args.netlist)
    power = read_power_report(args.report, design) if args.report else read_signoff_table(args.table, design)
    with open(Path(args.out), "w") as table:
        table.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name in sorted(design.cells):
            values = "\t".join(f"{value * args.factor:.9e}" for value in power[name])
            table.write(f"{name}\t{design.cells[name]}\t{values}\n")
    total = sum(power[name][3] for name in design.cells) * args.factor * 1e3
    print(f"{args.out}: {len(design.cells)} instances, {total:.3f} mW")
    if total <= 0:
        sys.exit(f"{args.out}: no power")


if __name__ == "__main__":
    main()
