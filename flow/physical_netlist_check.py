#!/usr/bin/env python3
"""Holds the physical netlist to the GDS and the DEF: the same masters with the same counts as the GDS, every
component of the DEF by name and master, and VDD and VSS on every supply pin."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db

SUPPLY_NETS = {"POWER": "VDD", "GROUND": "VSS"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.S | re.X)


class Findings:
    def __init__(self):
        self.failed = 0

    def check(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text}", flush=True)
        self.failed += not passed
        return passed

    def note(self, text):
        print(f"note {text}", flush=True)


class Unparsed(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# LEF

def read_lefs(paths):
    """Masters as {name: (class, {supply pin: POWER or GROUND})}."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            macro = pin = None
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    masters[macro] = [None, {}]
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and masters[macro][0] is None:
                    masters[macro][0] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "USE" and pin is not None and len(words) > 1 and words[1] in SUPPLY_NETS:
                    masters[macro][1][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return {name: (kind or "", pins) for name, (kind, pins) in masters.items()}


def kind_of(name, lef_class):
    if lef_class == "BLOCK":
        return "macros"
    if lef_class == "CORE ANTENNACELL":
        return "antenna diodes"
    if lef_class == "CORE WELLTAP":
        return "taps"
    if lef_class == "CORE SPACER":
        return "decap" if "decap" in name else "fill"
    return "logic"


# Netlist

def statements(text):
    """Statements of the netlist as (offset, tokens), 'endmodule' on its own."""
    tokens = []
    start = None
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            raise Unparsed(f"line {line_of(text, match.start())}: unexpected character {match.group()!r}")
        if start is None:
            start = match.start()
        value = match.group()
        if kind == "name" and value == "endmodule" and not tokens:
            yield start, [(kind, value)]
            start = None
        elif value == ";":
            yield start, tokens
            tokens = []
            start = None
        else:
            tokens.append((kind, value))
    if tokens:
        raise Unparsed(f"line {line_of(text, start)}: statement without ';' at the end of the file")


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def expression(tokens, position):
    """Tokens of one connection up to its closing parenthesis."""
    depth = 0
    parts = []
    while position < len(tokens):
        kind, value = tokens[position]
        if value == "(":
            depth += 1
        elif value == ")":
            if depth == 0:
                return parts, position
            depth -= 1
        elif kind == "symbol" and value not in "[]{},:":
            raise Unparsed(f"{value!r} in a connection")
        parts.append(value)
        position += 1
    raise Unparsed("connection without ')'")


def instance(tokens):
    """Master, name and {pin: connection tokens} of one instance statement."""
    values = [value for _, value in tokens]
    if len(tokens) < 4 or tokens[0][0] not in ("name", "escaped") or tokens[1][0] not in ("name", "escaped") \
            or values[2] != "(" or values[-1] != ")":
        raise Unparsed(f"not an instance: {' '.join(values[:6])}")
    pins = {}
    position = 3
    while len(values) > 4:
        if values[position] != "." or tokens[position + 1][0] not in ("name", "escaped") \
                or values[position + 2] != "(":
            raise Unparsed(f"expected .PIN(net) in {values[1]}, found {' '.join(values[position:position + 3])}")
        pin = plain(values[position + 1])
        parts, position = expression(tokens, position + 3)
        if pin in pins:
            raise Unparsed(f"pin {pin} of {values[1]} connected twice")
        pins[pin] = parts
        position += 1
        if values[position] == ")" and position == len(values) - 1:
            break
        if values[position] != ",":
            raise Unparsed(f"expected ',' or ')' after pin {pin} of {values[1]}")
        position += 1
    return plain(values[0]), plain(values[1]), pins


def statement(tokens, inside, modules, ports, instances):
    """Takes in one statement and returns whether a module is open after it."""
    values = [value for _, value in tokens]
    head = values[0]
    if head == "module":
        if inside:
            raise Unparsed("module inside a module")
        modules.append(plain(values[1]))
        ports.update((plain(name), None) for kind, name in tokens[3:] if kind in ("name", "escaped"))
        return True
    if not inside:
        raise Unparsed(f"statement outside a module: {' '.join(values[:6])}")
    if head == "endmodule":
        return False
    if head in ("input", "output", "inout"):
        for kind, name in tokens[1:]:
            if kind in ("name", "escaped") and plain(name) in ports:
                ports[plain(name)] = head
    elif head not in ("wire", "assign"):
        master, name, pins = instance(tokens)
        if name in instances:
            raise Unparsed(f"instance {name} twice")
        instances[name] = (master, pins)
    return True


def read_netlist(path, top):
    """Ports with their directions, and instances as {name: (master, pins)}."""
    with open(path) as handle:
        text = handle.read()
    modules = []
    ports = {}
    instances = {}
    assigns = 0
    inside = False
    for offset, tokens in statements(text):
        try:
            inside = statement(tokens, inside, modules, ports, instances)
        except IndexError:
            raise Unparsed(f"line {line_of(text, offset)}: statement ends early")
        except Unparsed as problem:
            raise Unparsed(f"line {line_of(text, offset)}: {problem}")
        assigns += tokens[0][1] == "assign"
    if inside:
        raise Unparsed("no endmodule at the end of the file")
    if modules != [top]:
        raise Unparsed(f"expected the one module {top}, found {modules or 'none'}")
    return ports, instances, assigns


# DEF

def read_def_components(path):
    """Components of the DEF as {name: master}."""
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2]
    raise Unparsed(f"{path}: no COMPONENTS section")


# GDS

def read_gds(path, top):
    """Instances in the top cell as {cell name: count}, with the via cells apart."""
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise Unparsed(f"{path}: top cells {tops}, expected {top}")
    cells = collections.Counter()
    vias = collections.Counter()
    for inst in layout.top_cell().each_inst():
        cell = layout.cell(inst.cell_index)
        count = inst.na * inst.nb if inst.is_regular_array() else 1
        if cell.name.startswith("VIA_") and cell.child_cells() == 0:
            vias[cell.name] += count
        else:
            cells[cell.name] += count
    return cells, vias


def describe(items, limit=6):
    items = list(items)
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def check(args):
    findings = Findings()
    for path in [args.gds, args.def_path, args.netlist] + args.lef:
        if not os.path.isfile(path):
            findings.check(False, f"file {path} is missing")
    if findings.failed:
        return findings

    masters = read_lefs(args.lef)
    findings.check(bool(masters), f"LEF masters read: {len(masters)} from {len(args.lef)} files")

    try:
        ports, instances, assigns = read_netlist(args.netlist, args.top)
    except Unparsed as problem:
        findings.check(False, f"netlist {args.netlist} parsed: {problem}")
        return findings
    findings.check(True, f"netlist parsed: {len(instances)} instances, {len(ports)} ports, {assigns} assign statements")
    netlist_counts = collections.Counter(master for master, _ in instances.values())

    try:
        gds_counts, vias = read_gds(args.gds, args.top)
    except Unparsed as problem:
        findings.check(False, str(problem))
        return findings
    findings.note(f"GDS top cell {args.top}: {sum(gds_counts.values())} instances of cells, "
                  f"{sum(vias.values())} of {len(vias)} via cells left out")

    # Masters and counts
    unknown = sorted(name for name in set(gds_counts) | set(netlist_counts) if name not in masters)
    findings.check(not unknown, f"every master in the GDS and the netlist is a LEF macro"
                   + (f"; not in the LEF: {describe(unknown)}" if unknown else ""))
    differences = [f"{name} GDS {gds_counts[name]} netlist {netlist_counts[name]}"
                   for name in sorted(set(gds_counts) | set(netlist_counts)) if gds_counts[name] != netlist_counts[name]]
    findings.check(not differences, f"masters and counts equal in the GDS and the netlist: "
                   f"{len(gds_counts)} and {len(netlist_counts)} masters, "
                   f"{sum(gds_counts.values())} and {sum(netlist_counts.values())} instances"
                   + (f"; differ: {describe(differences)}" if differences else ""))
    # Every component of the DEF, spares included
    try:
        components = read_def_components(args.def_path)
    except Unparsed as problem:
        findings.check(False, str(problem))
        return findings
    missing = sorted(name for name in components if name not in instances)
    other = sorted(f"{name} {components[name]} in the DEF, {instances[name][0]} in the netlist"
                   for name in components if name in instances and instances[name][0] != components[name])
    extra = sorted(name for name in instances if name not in components)
    findings.check(components and not missing and not other and not extra,
                   f"every DEF component is an instance of the same master in the netlist: {len(components)} in the "
                   f"DEF, {len(instances)} in the netlist"
                   + (f"; missing {describe(missing)}" if missing else "") + (f"; {describe(other)}" if other else "")
                   + (f"; not in the DEF {describe(extra)}" if extra else ""))
    spares = collections.Counter(master for name, master in components.items() if name.startswith("spare_"))
    findings.note(f"spare cells (spare_*): {sum(spares.values())}"
                  + (f", {', '.join(f'{master} {count}' for master, count in sorted(spares.items()))}" if spares else ""))

    kinds = collections.Counter()
    for master, count in netlist_counts.items():
        kinds[kind_of(master, masters.get(master, ("", {}))[0])] += count
    findings.note("netlist by kind: " + ", ".join(f"{kind} {kinds[kind]}"
                  for kind in ("logic", "macros", "antenna diodes", "taps", "fill", "decap")))

    # Supplies
    bad_ports = [f"{net} ({ports.get(net) or 'not a port'})" for net in SUPPLY_NETS.values()
                 if ports.get(net) not in ("inout", "input")]
    findings.check(not bad_ports, "VDD and VSS are supply ports of the netlist"
                   + (f"; not so: {', '.join(bad_ports)}" if bad_ports else ""))
    supply_pins = 0
    wrong = []
    for name, (master, pins) in instances.items():
        for pin, use in masters.get(master, ("", {}))[1].items():
            supply_pins += 1
            connection = pins.get(pin)
            if connection != [SUPPLY_NETS[use]]:
                wrong.append(f"{name}/{pin} on {' '.join(connection) if connection else 'nothing'}")
    findings.check(supply_pins > 0 and not wrong,
                   f"supply pins on VDD (power) and VSS (ground): {supply_pins - len(wrong)} of {supply_pins}"
                   + (f"; wrong: {describe(wrong)}" if wrong else ""))
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the source")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True, nargs="+", help="technology, cell and macro LEF files")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    try:
        findings = check(args)
    except Exception as error:
        findings = Findings()
        findings.check(False, f"check stopped: {type(error).__name__}: {error}")
    print(f"PHYSICAL NETLIST {'FAIL' if findings.failed else 'PASS'}: {findings.failed} failed")
    return 1 if findings.failed else 0


if __name__ == "__main__":
    sys.exit(main())
