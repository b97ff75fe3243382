#!/usr/bin/env python3
"""Write the physical netlist of the hand-off set as a SPICE deck for the PDK's KLayout LVS."""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class NetlistError(Exception):
    pass


def read_subckts(path):
    text = Path(path).read_text()
    subckts = {}
    for match in re.finditer(r"^\.SUBCKT[ \t]+(\S+)(.*?)^\.ENDS[^\n]*", text, re.M | re.S | re.I):
        lines = match.group(2).split("\n")
        pins = lines[0].split()
        for line in lines[1:]:
            if not line.startswith("+"):
                break
            pins.extend(line[1:].split())
        subckts[match.group(1)] = (pins, match.group(0))
    return subckts


def tokens(text):
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token, line


def statements(text):
    statement = []
    for token, line in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [(token, line)]
        else:
            statement.append((token, line))
    if statement:
        raise NetlistError(f"line {statement[0][1]}: statement without ';'")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self):
        self.name = None
        self.ports = []
        self.ranges = {}
        self.instances = []


def parse_range(items, position):
    # [msb:lsb] starting at items[position]
    if position + 4 < len(items) and items[position][0] == "[" and items[position + 2][0] == ":" \
            and items[position + 4][0] == "]":
        return (int(items[position + 1][0]), int(items[position + 3][0])), position + 5
    return None, position


def parse_expression(items, module, line):
    if not items:
        return []
    if items[0][0] == "{":
        if items[-1][0] != "}":
            raise NetlistError(f"line {line}: unclosed concatenation")
        bits = []
        part = []
        for item in items[1:-1]:
            if item[0] == ",":
                bits.extend(parse_expression(part, module, line))
                part = []
            else:
                part.append(item)
        bits.extend(parse_expression(part, module, line))
        return bits
    name = plain(items[0][0])
    if len(items) == 1:
        if re.fullmatch(r"\d+'.*", name):
            raise NetlistError(f"line {line}: constant {name} on a pin (no tie cell)")
        if name in module.ranges and module.ranges[name]:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]
    if len(items) == 4 and items[1][0] == "[" and items[3][0] == "]":
        return [f"{name}[{int(items[2][0])}]"]
    raise NetlistError(f"line {line}: cannot read the connection {' '.join(item[0] for item in items)}")


def parse_module(text):
    module = Module()
    for statement in statements(text):
        words = [item[0] for item in statement]
        line = statement[0][1]
        if words[0] == "module":
            module.name = plain(words[1])
            module.ports = [plain(word) for word in words[3:-1] if word != ","]
        elif words[0] in ("input", "output", "inout", "wire"):
            bit_range, position = parse_range(statement, 1)
            for word in words[position:]:
                if word != ",":
                    module.ranges[plain(word)] = bit_range
        elif words[0] == "endmodule":
            break
        elif words[0] in ("assign", "supply0", "supply1", "tri", "reg"):
            raise NetlistError(f"line {line}: '{words[0]}' statements are not expected in a physical netlist")
        else:
            master = plain(words[0])
            if len(words) < 4 or words[2] != "(" or words[-1] != ")":
                raise NetlistError(f"line {line}: cannot read the statement starting '{' '.join(words[:4])}'")
            instance = plain(words[1])
            pins = {}
            body = statement[3:-1]
            position = 0
            while position < len(body):
                if body[position][0] == ",":
                    position += 1
                    continue
                if body[position][0] != "." or position + 2 >= len(body) or body[position + 2][0] != "(":
                    raise NetlistError(f"line {body[position][1]}: positional or malformed connection in {instance}")
                pin = plain(body[position + 1][0])
                depth = 0
                end = position + 2
                while True:
                    if end >= len(body):
                        raise NetlistError(f"line {line}: unbalanced parentheses in {instance}")
                    if body[end][0] == "(":
                        depth += 1
                    elif body[end][0] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = (parse_expression(body[position + 3:end], module, body[position][1]), body[position][1])
                position = end + 1
            module.instances.append((master, instance, pins, line))
    if module.name is None:
        raise NetlistError("no module found")
    return module


def port_bits(module):
    bits = []
    for port in module.ports:
        bit_range = module.ranges.get(port)
        if bit_range:
            msb, lsb = bit_range
            step = -1 if msb >= lsb else 1
            bits.extend(f"{port}[{index}]" for index in range(msb, lsb + step, step))
        else:
            bits.append(port)
    return bits


def subckt_pin_bits(pins):
    # The kit's CDL writes bus bits as NAME<n>, the netlist as NAME[n]
    return [re.sub(r"<(\d+)>$", r"[\1]", pin) for pin in pins]


def safe_name(name, taken, mapping):
    if name in mapping:
        return mapping[name]
    candidate = re.sub(r"[^A-Za-z0-9_\[\].]", "_", name)
    base = candidate
    suffix = 1
    while candidate.upper() in taken:
        candidate = f"{base}_{suffix}"
        suffix += 1
    taken.add(candidate.upper())
    mapping[name] = candidate
    return candidate


def write_deck(module, libraries, black_boxes, output, library_copy, source_name):
    subckts = {}
    owners = {}
    for library in libraries:
        for name, (pins, text) in read_subckts(library).items():
            if name in subckts and subckts[name][1] != text:
                raise NetlistError(f"{name} differs between {owners[name][0]} and {library}")
            subckts.setdefault(name, (pins, text))
            owners.setdefault(name, []).append(library)

    masters = Counter(master for master, _, _, _ in module.instances)
    missing = sorted(master for master in masters if master not in subckts)
    if missing:
        raise NetlistError(f"no subcircuit in the cell netlists for {', '.join(missing)}")

    boxed = sorted(master for master in masters if any(fnmatch.fnmatchcase(master, p) for p in black_boxes))
    # Libraries that share subcircuits (the SRAMs' own cells) go into one copy that holds each once,
    # because the SPICE reader refuses a second definition.
    used = {owners[master][0] for master in masters if master not in boxed}
    shared = {library for names in owners.values() if len(names) > 1 for library in names}
    includes = sorted(os.path.abspath(library) for library in used - shared)
    merged = [library for library in libraries if library in used & shared]
    if merged:
        if not library_copy:
            raise NetlistError(f"{', '.join(merged)} share subcircuits: give --library-copy")
        written = set()
        blocks = [f"* subcircuits of {', '.join(Path(library).name for library in merged)}, each once"]
        for library in merged:
            for name, (_, text) in read_subckts(library).items():
                if name not in written:
                    written.add(name)
                    blocks.append(text)
        Path(library_copy).write_text("\n\n".join(blocks) + "\n")
        includes.append(os.path.abspath(library_copy))

    taken = set()
    nets = {}
    top_pins = [safe_name(bit, taken, nets) for bit in port_bits(module)]
    if len(set(top_pins)) != len(top_pins):
        raise NetlistError("duplicate top-level pins")

    lines = [f"* {module.name} from {source_name}"]
    lines += [f'.INCLUDE "{path}"' for path in includes]
    for master in boxed:
        lines.append("")
        lines.append(f".SUBCKT {master} " + " ".join(subckts[master][0]))
        lines.append(".ENDS")
    lines.append("")
    lines.append(f".SUBCKT {module.name} " + " ".join(top_pins))

    instance_names = set()
    floating = 0
    for master, instance, pins, line in module.instances:
        cdl_pins = subckts[master][0]
        bit_pins = subckt_pin_bits(cdl_pins)
        connected = {}
        for pin, (bits, pin_line) in pins.items():
            width = [index for index, name in enumerate(bit_pins) if name == pin]
            if width:
                if len(bits) != 1:
                    raise NetlistError(f"line {pin_line}: {instance}.{pin} takes one net, got {len(bits)}")
                connected[bit_pins[width[0]]] = bits[0]
                continue
            bus = [name for name in bit_pins if re.fullmatch(re.escape(pin) + r"\[\d+\]", name)]
            if not bus:
                raise NetlistError(f"line {pin_line}: {master} has no pin {pin} (instance {instance})")
            bus.sort(key=lambda name: -int(name[name.rindex("[") + 1:-1]))
            if len(bus) != len(bits):
                raise NetlistError(f"line {pin_line}: {instance}.{pin} has {len(bus)} bits, got {len(bits)} nets")
            connected.update(zip(bus, bits))
        row = []
        for pin in bit_pins:
            if pin in connected:
                row.append(safe_name(connected[pin], taken, nets))
            else:
                # The space keeps these apart from every Verilog name
                floating += 1
                row.append(safe_name(f" unconnected_{floating}", taken, nets))
        name = "X" + re.sub(r"[^A-Za-z0-9_\[\].]", "_", instance)
        while name.upper() in instance_names:
            name += "_"
        instance_names.add(name.upper())
        lines.append(f"{name} " + " ".join(row) + f" {master}")
    lines.append(".ENDS")
    lines.append("")
    Path(output).write_text("\n".join(lines))
    return masters, boxed, floating, len(nets)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="physical netlist (Verilog)")
    parser.add_argument("--library", action="append", required=True, help="CDL or SPICE cell netlist")
    parser.add_argument("--black-box", action="append", default=[], help="masters written as pins only")
    parser.add_argument("--output", required=True)
    parser.add_argument("--library-copy", help="run-time copy of libraries that share subcircuits")
    parser.add_argument("--counts", help="write instances per master here")
    args = parser.parse_args()

    try:
        module = parse_module(Path(args.netlist).read_text())
        masters, boxed, floating, net_count = write_deck(module, args.library, args.black_box, args.output,
                                                         args.library_copy, Path(args.netlist).name)
    except (OSError, NetlistError) as error:
        print(f"lvs_netlist: {error}", file=sys.stderr)
        return 1

    if args.counts:
        Path(args.counts).write_text("".join(f"{master} {count}\n" for master, count in sorted(masters.items())))
    print(f"{module.name}: {sum(masters.values())} instances of {len(masters)} masters, {net_count} nets, "
          f"{floating} unconnected pins, black boxes: {' '.join(boxed) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
