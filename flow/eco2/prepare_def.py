"""DEF for the metal-only route of ECO 2: every net's wiring fixed, the changed nets' wiring
taken off or trimmed back from a moved pin, and fill taken out of the way on the changed masks.
The same script turns the routed DEF back into plain routed wiring."""

import argparse
import re
import sys


def lef_pins(paths, masters):
    pins = {}
    for path in paths:
        macro = pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in masters else None
            elif macro and words[0] == "SIZE":
                pins.setdefault(macro, {})["_size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and words[0] == "RECT" and layer == "Metal1":
                box = tuple(float(value) for value in words[1:5])
                pins.setdefault(macro, {}).setdefault(pin, []).append(box)
            elif macro and pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
    return pins


def place(box, origin, orient, size):
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    return (round((origin[0] + x0) * 1000), round((origin[1] + y0) * 1000),
            round((origin[0] + x1) * 1000), round((origin[1] + y1) * 1000))


def parse_elements(wiring):
    """Elements of a routing statement: segments, vias and patches with their points."""
    elements = []
    for part in re.split(r"\bNEW\b", wiring):
        part = part.strip(" ;\n")
        if not part:
            continue
        tokens = re.findall(r"\([^)]*\)|\S+", part)
        layer = tokens[0]
        points = []
        x = y = None
        for token in tokens[1:]:
            if token.startswith("("):
                values = token.strip("()").split()
                if tokens[tokens.index(token) - 1] == "RECT":
                    continue
                x = int(values[0]) if values[0] != "*" else x
                y = int(values[1]) if values[1] != "*" else y
                points.append((x, y))
        if len(points) > 1 and re.search(r"\bVia\S*", part):
            raise SystemExit(f"a wire that ends in a via is not read: {part}")
        kind = "patch" if "RECT" in tokens else ("via" if re.search(r"\bVia\S*", part) and len(points) == 1 else "wire")
        elements.append({"text": part, "layer": layer, "points": points, "kind": kind})
    return elements


def upper(layer):
    number = int(layer[-1])
    return f"Metal{number + 1}"


def nodes_of(element):
    if element["kind"] == "via":
        point = element["points"][0]
        return [(element["layer"], point), (upper(element["layer"]), point)]
    if element["kind"] == "patch":
        return [(element["layer"], element["points"][0])]
    return [(element["layer"], point) for point in element["points"]]


def on_segment(node, element):
    layer, (x, y) = node
    if element["kind"] != "wire" or element["layer"] != layer:
        return False
    (x0, y0), (x1, y1) = element["points"][0], element["points"][-1]
    return min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1)


def trim(wiring, pin_boxes):
    """Removes the via on a moved pin and the wire that served it alone."""
    elements = parse_elements(wiring)
    start = [index for index, element in enumerate(elements) if element["kind"] == "via"
             and element["layer"] == "Metal1" and any(
                 box[0] <= element["points"][0][0] <= box[2] and box[1] <= element["points"][0][1] <= box[3]
                 for box in pin_boxes)]
    if len(start) != 1:
        raise SystemExit(f"trim: {len(start)} vias on the moved pin")
    removed = {start[0]}
    frontier = [nodes_of(elements[start[0]])[1]]
    while frontier:
        node = frontier.pop()
        touching = [index for index, element in enumerate(elements) if index not in removed
                    and (node in nodes_of(element) or on_segment(node, element))]
        if len(touching) != 1:
            continue
        element = elements[touching[0]]
        if element["kind"] == "wire" and node not in nodes_of(element):
            continue
        removed.add(touching[0])
        frontier.extend(other for other in nodes_of(element) if other != node)
    kept = [element["text"] for index, element in enumerate(elements) if index not in removed]
    gone = [elements[index]["text"] for index in sorted(removed)]
    return kept, gone


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--strip", nargs="*", default=[], help="nets whose wiring is taken off")
    parser.add_argument("--trim", nargs="*", default=[], help="NET=INSTANCE/PIN: wiring to the pin taken off")
    parser.add_argument("--fill-window", nargs=4, type=float, help="um; fill of --fill-layers inside is taken out")
    parser.add_argument("--fill-layers", nargs="*", default=[])
    parser.add_argument("--restore", action="store_true", help="fixed wiring back to routed")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    log = open(args.log, "w")
    if args.restore:
        section = None
        with open(args.def_in) as source, open(args.out, "w") as out:
            for line in source:
                if line.startswith("NETS "):
                    section = "nets"
                elif line.startswith("END NETS"):
                    section = None
                if section == "nets":
                    line = line.replace("+ FIXED", "+ ROUTED")
                out.write(line)
        log.write("restored\n")
        return 0

    trims = {}
    for item in args.trim:
        net, _, pin = item.partition("=")
        trims[net] = pin
    strip = set(args.strip)

    window = [round(value * 1000) for value in args.fill_window] if args.fill_window else None

    # Components and pin shapes of the moved pins
    components = {}
    with open(args.def_in) as source:
        for line in source:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", line)
            if match:
                components[match.group(1)] = (match.group(2), int(match.group(3)) / 1000,
                                              int(match.group(4)) / 1000, match.group(5))
            if line.startswith("NETS "):
                break
    masters = {components[pin.rsplit("/", 1)[0]][0] for pin in trims.values()}
    shapes = lef_pins(args.lef, masters)
    trim_boxes = {}
    for net, pin in trims.items():
        instance, name = pin.rsplit("/", 1)
        master, x, y, orient = components[instance]
        trim_boxes[net] = [place(box, (x, y), orient, shapes[master]["_size"]) for box in shapes[master][name]]

    seen = set()
    removed_fill = 0
    lines = []
    section = None
    current = None
    buffer = []

    def flush():
        if current is None:
            return
        text = "".join(buffer)
        head, marker, wiring = text.partition("+ ROUTED")
        name = current
        if name in strip:
            seen.add(name)
            log.write(f"strip {name}: {len(parse_elements(wiring)) if marker else 0} elements\n")
            lines.append(head.rstrip() + " ;\n" if marker else text)
            return
        if name in trims and marker:
            seen.add(name)
            kept, gone = trim(wiring, trim_boxes[name])
            log.write(f"trim {name} at {trims[name]}: {len(gone)} of {len(kept) + len(gone)} elements\n")
            for item in gone:
                log.write(f"  - {item}\n")
            lines.append(head + "+ FIXED " + "\n      NEW ".join(kept) + " ;\n")
            return
        lines.append(text.replace("+ ROUTED", "+ FIXED"))

    with open(args.def_in) as source:
        for line in source:
            if line.startswith("NETS "):
                section = "nets"
                lines.append(line)
                continue
            if line.startswith("END NETS"):
                flush()
                current = None
                section = None
            if line.startswith("FILLS "):
                section = "fills"
                fill_header = len(lines)
                lines.append(line)
                continue
            if line.startswith("END FILLS"):
                section = None
            if section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    flush()
                    current = match.group(1).replace("\\", "")
                    buffer = []
                buffer.append(line)
                continue
            if section == "fills" and window:
                match = re.match(r"\s*- LAYER (\S+) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if match and match.group(1) in args.fill_layers:
                    x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
                    if x1 > window[0] and x0 < window[2] and y1 > window[1] and y0 < window[3]:
                        removed_fill += 1
                        continue
            lines.append(line)

    missing = (strip | set(trims)) - seen
    if missing:
        raise SystemExit(f"nets not found or not routed: {sorted(missing)}")
    if window:
        count = int(re.search(r"FILLS (\d+)", lines[fill_header]).group(1))
        lines[fill_header] = f"FILLS {count - removed_fill} ;\n"
        log.write(f"fill removed {removed_fill}\n")
    with open(args.out, "w") as out:
        out.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
