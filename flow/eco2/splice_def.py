"""The ECO's DEF: the start's wiring kept element for element, the routed nets of the scratch
route taken whole, and each tapped or trimmed net given only the branch that reaches its new pin."""

import argparse
import re
import sys

from prepare_def import lef_pins, nodes_of, on_segment, parse_elements, place


def read_nets(path):
    nets, order = {}, []
    section = None
    current = None
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section != "nets":
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                nets[current] = []
                order.append(current)
            nets[current].append(line)
    return nets, order


def split(lines):
    """Head (name, pins, properties) and the wiring of a net statement, fixed and routed alike."""
    text = "".join(lines)
    match = re.search(r"\+ (?:ROUTED|FIXED)\b", text)
    if not match:
        return text.rstrip().rstrip(";").rstrip() + "\n      ", ""
    wiring = re.sub(r"\+ (?:ROUTED|FIXED)\b", "NEW", text[match.end():])
    return text[:match.start()], wiring


def branch(old_elements, new_elements, pin_boxes):
    """New elements connected to the new pin's access, grown until they meet the old wiring."""
    old_texts = {element["text"] for element in old_elements}
    fresh = [element for element in new_elements if element["text"] not in old_texts]
    old_nodes = set()
    for element in old_elements:
        old_nodes.update(nodes_of(element))

    def touches_old(node):
        return node in old_nodes or any(on_segment(node, element) for element in old_elements)

    seeds = [index for index, element in enumerate(fresh)
             if element["kind"] == "via" and element["layer"] == "Metal1"
             and any(box[0] <= element["points"][0][0] <= box[2] and box[1] <= element["points"][0][1] <= box[3]
                     for box in pin_boxes)]
    keep = set(seeds)
    frontier = [node for index in seeds for node in nodes_of(fresh[index])]
    while frontier:
        node = frontier.pop()
        if touches_old(node):
            continue
        for index, element in enumerate(fresh):
            if index in keep:
                continue
            if node in nodes_of(element) or on_segment(node, element) or any(
                    on_segment(other, fresh[index]) for other in [node]):
                keep.add(index)
                frontier.extend(nodes_of(element))
            elif element["kind"] == "wire" and any(on_segment(other, element) for other in [node]):
                keep.add(index)
                frontier.extend(nodes_of(element))
    return [fresh[index] for index in sorted(keep)], len(fresh) - len(keep)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the released DEF")
    parser.add_argument("--prepared", required=True, help="the scratch route's input")
    parser.add_argument("--routed", required=True, help="the scratch route's output")
    parser.add_argument("--routed-nets", nargs="*", default=[], help="new and stripped nets, taken whole")
    parser.add_argument("--branch-nets", nargs="*", default=[], help="NET=INSTANCE/PIN: tapped and trimmed nets")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    branches = dict(item.split("=", 1) for item in args.branch_nets)
    args.branch_nets = list(branches)
    components = {}
    with open(args.prepared) as source:
        for line in source:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", line)
            if match:
                components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000,
                                                               int(match.group(4)) / 1000, match.group(5))
            if line.startswith("NETS "):
                break
    shapes = lef_pins(args.lef, {components[pin.rsplit("/", 1)[0]][0] for pin in branches.values()})

    def boxes(pin):
        instance, name = pin.rsplit("/", 1)
        master, x, y, orient = components[instance]
        return [place(box, (x, y), orient, shapes[master]["_size"]) for box in shapes[master][name]]

    prepared, _ = read_nets(args.prepared)
    routed, routed_order = read_nets(args.routed)
    log = open(args.log, "w")
    changed = set(args.routed_nets) | set(args.branch_nets)
    for name in routed_order:
        if name in changed or name not in prepared:
            continue
        if split(prepared[name])[1].split() != split(routed[name])[1].split():
            raise SystemExit(f"{name}: the route changed a net that it had to hold")

    replacement = {}
    for name in args.routed_nets:
        head, wiring = split(routed[name])
        elements = parse_elements(wiring) if wiring else []
        replacement[name] = head + ("+ ROUTED " + "\n      NEW ".join(e["text"] for e in elements) + " ;\n"
                                    if elements else ";\n")
        log.write(f"routed {name}: {len(elements)} elements\n")
    for name in args.branch_nets:
        head, old_wiring = split(prepared[name])
        routed_head, new_wiring = split(routed[name])
        old_elements = parse_elements(old_wiring)
        new_elements = parse_elements(new_wiring)
        grown, dropped = branch(old_elements, new_elements, boxes(branches[name]))
        if not grown:
            raise SystemExit(f"{name}: no branch reaches a new pin")
        texts = [e["text"] for e in old_elements] + [e["text"] for e in grown]
        replacement[name] = routed_head + "+ ROUTED " + "\n      NEW ".join(texts) + " ;\n"
        log.write(f"branch {name}: {len(old_elements)} held, {len(grown)} added, {dropped} of the route's "
                  "own rewiring left out\n")
        for element in grown:
            log.write(f"  + {element['text']}\n")

    # The scratch route's DEF with the held nets restored to routed wiring
    section = None
    current = None
    with open(args.routed) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("NETS "):
                section = "nets"
                out.write(line)
                continue
            if line.startswith("END NETS"):
                section = None
            if section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                    if current in replacement:
                        out.write(replacement[current])
                if current in replacement:
                    continue
                out.write(line.replace("+ FIXED", "+ ROUTED"))
                continue
            out.write(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
