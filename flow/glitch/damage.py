#!/usr/bin/env python3
"""Damaged copies of the glitch power inputs for its self-test."""

import argparse
import csv
import re
import sys


def drop_cell(source, target):
    """The SDF without the delays of its first flip-flop."""
    text = open(source).read()
    blocks = re.split(r"(?=\n \(CELL\b)", text)
    for index, block in enumerate(blocks):
        if '"sg13g2_sdfrbpq_1"' in block:
            name = re.search(r"\(INSTANCE\s*([^)]*)\)", block)[1]
            del blocks[index]
            break
    else:
        sys.exit(f"{source}: no flip-flop to remove")
    open(target, "w").write("".join(blocks))
    print(f"removed the delays of {name}")


def drop_net(source, target):
    """The SAIF without its first net that has toggles."""
    done = False
    with open(source) as saif, open(target, "w") as out:
        for line in saif:
            if not done and re.search(r"\(TC [1-9]", line):
                done = True
                print(f"removed {line.split()[0][1:]}")
                continue
            out.write(line)
    if not done:
        sys.exit(f"{source}: no net with toggles")


def still_lane(source, cells, target):
    """The net table with no toggles on the nets driven by the first lane's multiplier cells."""
    lane = None
    driven = set()
    for line in open(cells):
        name, cell = line.split("\t")[:2]
        lane = lane or name
        if name == lane:
            driven.add(cell)
    if not driven:
        sys.exit(f"{cells}: no multiplier cells")
    with open(source, newline="") as table, open(target, "w", newline="") as out:
        reader = csv.DictReader(table, delimiter="\t")
        writer = csv.DictWriter(out, reader.fieldnames, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in reader:
            if row["driver"] in driven:
                row["toggles"] = "0"
            writer.writerow(row)
    print(f"{len(driven)} cells of {lane} still")


def idle_macro(source, target):
    """The instance power report with its first SRAM macro drawing nothing."""
    done = None
    with open(source) as report, open(target, "w") as out:
        for line in report:
            words = line.split()
            if done is None and len(words) == 5 and ".u_macro" in words[4]:
                done = words[4]
                line = f" 0 0 0 0 {words[4]}\n"
            out.write(line)
    if done is None:
        sys.exit(f"{source}: no SRAM macro")
    print(f"{done} draws nothing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["drop-cell", "drop-net", "still-lane", "idle-macro"])
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    {"drop-cell": drop_cell, "drop-net": drop_net, "still-lane": still_lane, "idle-macro": idle_macro}[args.kind](*args.files)


if __name__ == "__main__":
    main()
