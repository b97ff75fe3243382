#!/usr/bin/env python3
"""Damaged copies of the hand-off views for the read-back's self-test, and a grid with extra straps.

'damage' writes a hand-off folder in which the LEF has lost a pin, the GDS has a shape in the
notch, the slow Liberty asks 8 ns of setup on cad_last and the slow SPEF has lost the
parasitics of one loaded net; the other files are links to the real ones. It also writes a
copy of the final DEF with three pairs of TopMetal1 straps over part of the left half.
'grid' then holds the grid description of that copy to the straps that were added.
"""

import argparse
import json
import os
import re
import sys

import klayout.db as db

TOP = "savory_edc"
LOST_PIN = "res_data[5]"
SETUP_PIN = "cad_last"
# Extra straps: first VDD centre, VSS beside it, pitch, count, and their run along y (um)
EXTRA_X, EXTRA_GAP, EXTRA_PITCH, EXTRA_COUNT, EXTRA_Y = 112.0, 12.0, 78.8, 3, (600.0, 900.0)
EXTRA_WIDTH = 10.0


def lose_pin(source, target, pin):
    with open(source) as handle:
        text = handle.read()
    damaged, count = re.subn(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", "", text, flags=re.S | re.M)
    if count != 1:
        raise SystemExit(f"{source}: pin {pin} found {count} times")
    with open(target, "w") as handle:
        handle.write(damaged)


def notch_shape(source, target, def_path):
    with open(def_path) as handle:
        die = next(line for line in handle if line.startswith("DIEAREA"))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    width, height = max(x for x, _ in points), max(y for _, y in points)
    layout = db.Layout()
    layout.read(source)
    cell = layout.top_cell()
    metal1 = layout.layer(8, 0)
    scale = 1 / (layout.dbu * 1000)
    centre = db.Point(round(0.75 * width * scale), round(0.75 * height * scale))
    cell.shapes(metal1).insert(db.Box(centre, centre).enlarged(round(1 / layout.dbu), round(1 / layout.dbu)))
    layout.write(target)


def raise_setup(source, target, pin, value):
    with open(source) as handle:
        text = handle.read()
    start = text.index(f'pin("{pin}") {{')
    setup = text.index("timing_type : setup_rising;", start)
    end = text.index("}\n      }\n", setup)
    block = re.sub(r'values\("[^"]*"\)', f'values("{value}")', text[setup:end])
    if block == text[setup:end]:
        raise SystemExit(f"{source}: no setup values on {pin}")
    with open(target, "w") as handle:
        handle.write(text[:setup] + block + text[end:])


def lose_net(source, target):
    """Drop the parasitics of the first net that has a driver and a load."""
    with open(source) as handle, open(target, "w") as out:
        skipping = False
        dropped = None
        names = {}
        for line in handle:
            if line.startswith("*NAME_MAP"):
                names = {}
            match = re.match(r"^(\*\d+) (\S+)$", line)
            if match:
                names[match.group(1)] = match.group(2)
            if dropped is None and line.startswith("*D_NET "):
                block = [line]
                for more in handle:
                    block.append(more)
                    if more.startswith("*END"):
                        break
                text = "".join(block)
                conn = re.search(r"\*CONN\n(.*?)\n\*(?:CAP|RES|END)", text, re.S)
                pins = conn.group(1).splitlines() if conn else []
                if any(" O " in entry for entry in pins) and any(" I " in entry for entry in pins):
                    dropped = names.get(line.split()[1], line.split()[1])
                    continue
                out.write(text)
                continue
            out.write(line)
    if dropped is None:
        raise SystemExit(f"{source}: no net with a driver and a load")
    return dropped


def extra_straps(source, target):
    """Copy of the DEF with TopMetal1 straps of both nets added over part of the left half."""
    with open(source) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    for net, shift in (("VDD", 0.0), ("VSS", EXTRA_GAP)):
        wires = "".join(
            f"      NEW TopMetal1 {round(EXTRA_WIDTH * units)} + SHAPE STRIPE "
            f"( {round((EXTRA_X + shift + index * EXTRA_PITCH) * units)} {round(EXTRA_Y[0] * units)} ) "
            f"( * {round(EXTRA_Y[1] * units)} )\n" for index in range(EXTRA_COUNT))
        pattern = re.compile(rf"^    - {net} \(.*?\n(      \+ ROUTED [^\n]*\n)", re.S | re.M)
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"{source}: no routed special net {net}")
        text = text[:match.end(1)] + wires + text[match.end(1):]
    with open(target, "w") as handle:
        handle.write(text)


def damage(args):
    os.makedirs(args.damaged, exist_ok=True)
    for name in sorted(os.listdir(args.handoff)):
        if name.startswith(TOP) and not os.path.exists(os.path.join(args.damaged, name)):
            os.symlink(os.path.abspath(os.path.join(args.handoff, name)), os.path.join(args.damaged, name))

    def replace(name):
        path = os.path.join(args.damaged, name)
        os.remove(path)
        return os.path.join(args.handoff, name), path

    lose_pin(*replace(f"{TOP}.lef"), LOST_PIN)
    print(f"LEF without pin {LOST_PIN}")
    notch_shape(*replace(f"{TOP}.gds"), args.def_path)
    print("GDS with a Metal1 square in the notch")
    raise_setup(*replace(f"{TOP}_slow.lib"), SETUP_PIN, 8.0)
    print(f"slow Liberty with 8 ns setup on {SETUP_PIN}")
    net = lose_net(*replace(f"{TOP}_slow.spef"))
    print(f"slow SPEF without net {net}")
    extra_straps(args.def_path, os.path.join(args.damaged, f"{TOP}_extra_straps.def"))
    print(f"DEF with {EXTRA_COUNT} pairs of TopMetal1 straps from y = {EXTRA_Y[0]:g} to {EXTRA_Y[1]:g} um")


def grid(args):
    with open(args.grid) as handle:
        description = json.load(handle)
    found = [region for region in description["regions"]
             if region["layer"] == "TopMetal1" and region["role"] == "strap"
             and region["extent"][1] == EXTRA_Y[0] and region["extent"][3] == EXTRA_Y[1]]
    expected = {"VDD": EXTRA_COUNT, "VSS": EXTRA_COUNT}
    if len(found) != 1:
        raise SystemExit(f"MISS grid description: {len(found)} regions of TopMetal1 from y = {EXTRA_Y[0]:g} to {EXTRA_Y[1]:g}")
    region = found[0]
    first = EXTRA_X
    problems = []
    if region["count"] != expected:
        problems.append(f"count {region['count']}")
    if abs(region["pitch"] - EXTRA_PITCH) > 1e-3 or abs(region["spacing"] - (EXTRA_GAP - EXTRA_WIDTH)) > 1e-3:
        problems.append(f"pitch {region['pitch']} and spacing {region['spacing']}")
    if abs(region["offset"] - first) > 1e-3 or region["first_net"] != "VDD":
        problems.append(f"first centre {region['offset']} ({region['first_net']})")
    if problems:
        raise SystemExit(f"MISS grid description of the extra straps: {', '.join(problems)}")
    print(f"ok   grid description lists the extra straps as region {region['region']}: extent {region['extent']}, "
          f"pitch {region['pitch']:g}, spacing {region['spacing']:g}, {region['count']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("damage")
    first.add_argument("--handoff", required=True)
    first.add_argument("--def", dest="def_path", required=True)
    first.add_argument("--damaged", required=True)
    second = commands.add_parser("grid")
    second.add_argument("--grid", required=True, help="grid description of the DEF with extra straps")
    args = parser.parse_args()
    damage(args) if args.command == "damage" else grid(args)


if __name__ == "__main__":
    sys.exit(main())
