"""Net by net comparison of two DEF files: connections and wiring."""

import argparse
import re
import sys


def sections(path):
    nets, fills, comps, header = {}, [], {}, []
    section = None
    name = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("FILLS "):
                section = "fills"
                continue
            if line.startswith("END FILLS"):
                section = None
                continue
            if line.startswith("COMPONENTS "):
                section = "comps"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    name = match.group(1)
                    nets[name] = []
                nets[name].append(line.strip())
            elif section == "fills":
                fills.append(line.strip())
            elif section == "comps":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    name = match.group(1)
                    comps[name] = []
                comps[name].append(line.strip())
    return nets, fills, comps


def split_net(lines):
    text = " ".join(lines)
    head, _, wiring = text.partition("+ ROUTED")
    pins = sorted(re.findall(r"\( (\S+ \S+) \)", head))
    segments = sorted(part.strip(" ;") for part in re.split(r"\bNEW\b", wiring) if part.strip(" ;"))
    return pins, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets_a, fills_a, comps_a = sections(args.before)
    nets_b, fills_b, comps_b = sections(args.after)
    rows = []
    for name in sorted(set(nets_a) | set(nets_b)):
        if name not in nets_a:
            rows.append(("new", name, 0, len(split_net(nets_b[name])[1])))
            continue
        if name not in nets_b:
            rows.append(("gone", name, len(split_net(nets_a[name])[1]), 0))
            continue
        pins_a, wires_a = split_net(nets_a[name])
        pins_b, wires_b = split_net(nets_b[name])
        if pins_a == pins_b and wires_a == wires_b:
            continue
        kept = len(set(wires_a) & set(wires_b))
        kind = "pins" if pins_a != pins_b else "wiring"
        if set(wires_a) <= set(wires_b):
            kind += ",branch"
        rows.append((kind, name, len(wires_a), len(wires_b), kept))
    fills_same = fills_a == fills_b
    comps_changed = [name for name in set(comps_a) | set(comps_b) if comps_a.get(name) != comps_b.get(name)]
    with open(args.out, "w") as out:
        out.write(f"# {args.before} -> {args.after}\n")
        for row in rows:
            out.write("\t".join(str(item) for item in row) + "\n")
        out.write(f"# nets changed {len(rows)}, fill {'same' if fills_same else 'changed'}, "
                  f"components changed {len(comps_changed)}\n")
    print(f"nets changed {len(rows)}, fill {'same' if fills_same else 'changed'}, components changed {len(comps_changed)}")


if __name__ == "__main__":
    sys.exit(main())
