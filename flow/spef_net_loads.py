#!/usr/bin/env python3
"""Wire load of named nets in a SPEF: total, grounded and coupling capacitance and resistance."""

import argparse
import sys

CAP_SCALE = {"PF": 1e3, "FF": 1.0}


def read_nets(path, wanted):
    names = {}
    loads = {}
    scale = None
    with open(path) as spef:
        lines = iter(spef)
        for line in lines:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * CAP_SCALE[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                for entry in lines:
                    if not entry.strip():
                        break
                    index, name = entry.split(maxsplit=1)
                    names[index] = name.strip()
            elif line.startswith("*D_NET"):
                _, index, total = line.split()
                name = names.get(index, index).replace("\\", "")
                if name not in wanted:
                    continue
                load = {"total": float(total) * scale, "ground": 0.0, "coupling": 0.0, "resistance": 0.0}
                section = None
                for entry in lines:
                    words = entry.split()
                    if not words:
                        continue
                    if words[0] == "*END":
                        break
                    if words[0].startswith("*"):
                        section = words[0]
                    elif section == "*CAP":
                        load["ground" if len(words) == 3 else "coupling"] += float(words[-1]) * scale
                    elif section == "*RES":
                        load["resistance"] += float(words[-1])
                loads[name] = load
    if scale is None:
        raise ValueError(f"{path}: no *C_UNIT line")
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("nets", nargs="+")
    arguments = parser.parse_args()

    try:
        loads = read_nets(arguments.spef, set(arguments.nets))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1
    missing = [net for net in arguments.nets if net not in loads]
    if missing:
        print(f"FAIL {arguments.spef} has no net {', '.join(missing)}")
        return 1
    print("net\ttotal_ff\tground_ff\tcoupling_ff\tresistance_ohm")
    for net in arguments.nets:
        load = loads[net]
        print(f"{net}\t{load['total']:.3f}\t{load['ground']:.3f}\t{load['coupling']:.3f}\t{load['resistance']:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
