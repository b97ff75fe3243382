"""Flat gate netlists of synthesis, and the pin directions of their cells."""

import re

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.DOTALL)
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENT + r")\s*;", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}


def plain(name):
    """A name as the tools print it, without Verilog's escape."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        header = re.search(r"^module\s+(\w+)", text, re.MULTILINE)
        if not header:
            raise SystemExit(f"{path}: no module")
        self.top = header.group(1)
        if re.search(r"^\s*assign\b", text, re.MULTILINE):
            raise SystemExit(f"{path}: assign statements are not read")
        self.ports = {}
        for kind, msb, lsb, name in DECLARATION.findall(text):
            if kind == "wire":
                continue
            name = plain(name)
            if msb:
                bits = range(int(lsb), int(msb) + 1)
                self.ports.update({f"{name}[{bit}]": kind for bit in bits})
            else:
                self.ports[name] = kind
        self.instances = {}
        for cell, name, body in INSTANCE.findall(text[header.end():]):
            if cell in KEYWORDS:
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    bits = [plain(bit.strip()) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = plain(net)
            self.instances[plain(name)] = (cell, pins)
        if not self.instances:
            raise SystemExit(f"{path}: no instances")


class Library:
    """Cell pins by direction, and whether a cell is combinational, from Liberty."""

    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.sequential = set()
        for path in paths:
            cell = None
            pin = None
            for line in open(path):
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    self.outputs[cell] = set()
                    self.inputs[cell] = set()
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable|memory)\s*\(", line):
                    self.sequential.add(cell)
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and pin:
                    (self.outputs if found.group(1) == "output" else self.inputs)[cell].add(pin)
                    pin = None

    def is_output(self, cell, pin):
        return pin.split("[")[0] in self.outputs.get(cell, ())

    def is_leaf(self, cell):
        """Registers, clock gates and macros bound the cones."""
        return cell in self.sequential or cell.startswith("RM_") or cell not in self.outputs
