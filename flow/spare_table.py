#!/usr/bin/env python3
"""Spare cell clusters of a layout as a table of the integration notes."""

import argparse
import re
import sys
from collections import OrderedDict

NAME = re.compile(r"^spare_(\d+)_(\S+)$")


def read_spares(path):
    clusters = OrderedDict()
    with open(path) as spare_file:
        for number, line in enumerate(spare_file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            match = NAME.match(words[0]) if len(words) == 4 else None
            if not match:
                sys.exit(f"{path}:{number}: not a spare line")
            try:
                x, y = float(words[2]), float(words[3])
            except ValueError:
                sys.exit(f"{path}:{number}: not a spare line")
            cluster = clusters.setdefault(int(match.group(1)), [])
            cluster.append((words[0], words[1], x, y))
    if not clusters:
        sys.exit(f"{path}: no spare cells")
    return clusters


def def_components(path):
    names = set()
    with open(path) as def_file:
        inside = False
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    return names


def table(clusters, run):
    masters = OrderedDict()
    for cells in clusters.values():
        for _, master, _, _ in cells:
            masters[master] = masters.get(master, 0) + 1
    lines = [f"Spare cells of {run}: {sum(len(cells) for cells in clusters.values())} cells in "
             f"{len(clusters)} clusters ({', '.join(f'{count} {master}' for master, count in masters.items())}).",
             "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Cluster", "     - Centre x (um)", "     - Centre y (um)", "     - Cells"]
    for number, cells in clusters.items():
        x = sum(cell[2] for cell in cells) / len(cells)
        y = sum(cell[3] for cell in cells) / len(cells)
        lines += [f"   * - ``spare_{number}_``", f"     - {x:.0f}", f"     - {y:.0f}", f"     - {len(cells)}"]
    return lines


def splice(doc, name, block):
    begin, end = f".. begin generated {name}", f".. end generated {name}"
    text = open(doc).read()
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        sys.exit(f"{doc}: needs exactly one '{begin}' line before one '{end}' line")
    head, rest = text.split(begin + "\n", 1)
    tail = rest.split(end + "\n", 1)[1]
    with open(doc, "w") as handle:
        handle.write(head + begin + "\n\n" + "\n".join(block) + "\n\n" + end + "\n" + tail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spares")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that must hold every spare")
    parser.add_argument("--run", required=True)
    parser.add_argument("--doc")
    args = parser.parse_args()

    clusters = read_spares(args.spares)
    components = def_components(args.def_file)
    missing = [cell[0] for cells in clusters.values() for cell in cells if cell[0] not in components]
    if missing:
        sys.exit(f"{len(missing)} spare cells are not in {args.def_file}, such as {missing[0]}")
    block = table(clusters, args.run)
    if args.doc:
        splice(args.doc, "spare table", block)
    else:
        print("\n".join(block))


if __name__ == "__main__":
    main()
