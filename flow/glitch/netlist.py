"""Flat gate netlist: instances, their pins and nets, and the nets' drivers."""

import re
from pathlib import Path

# Output pins of the kit's cells and of the SRAM macros
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "Z"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def plain(name):
    """A Verilog name without its escape and the space that ends it."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        path = Path(path)
        if not path.is_file():
            raise SystemExit(f"{path}: missing netlist")
        text = path.read_text()
        body = re.search(r"^module\s+\w+\s*\(.*?\);(.*)^endmodule", text, re.M | re.S)
        if not body:
            raise SystemExit(f"{path}: no module")
        text = body[1]
        self.ports = set()
        for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = plain(name)
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    self.ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    self.ports.add(name)
        self.nets = {plain(name) for name in re.findall(r"^\s*wire\s+(\\\S+|\w+)\s*;", text, re.M)}
        self.nets |= self.ports
        self.cells = {}
        self.pins = {}
        self.driver = {}
        for cell, name, connections in INSTANCE.findall(text):
            if cell in ("input", "output", "inout", "wire", "assign"):
                continue
            name = plain(name)
            self.cells[name] = cell
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    pairs = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                else:
                    pairs = [(pin, plain(net))] if net else []
                for pin_name, net_name in pairs:
                    pins[pin_name] = net_name
                    if pin in OUTPUT_PINS:
                        self.driver[net_name] = name
            self.pins[name] = pins
        if not self.cells:
            raise SystemExit(f"{path}: no cell instance")

    def loads(self):
        """Instances that read each net."""
        found = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    found.setdefault(net, []).append(name)
        return found
