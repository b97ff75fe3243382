#!/usr/bin/env python3
"""New and changed registers of a netlist against an older one, by proof.

Registers, clock gates and macros are cut out of both netlists: each of their
outputs becomes an input named after the instance and pin, and each of their
inputs an output. Every output that both remainders have is then compared,
with the cut points of the same name taken as the same signal. An input pin
whose logic differs marks its register as changed, and a point that is
neither proved nor refuted stops the comparison.
"""

import argparse
import os
import subprocess
import sys

from netlist import Library, Netlist


def escape(name):
    return "\\" + name + " "


def cut_points(netlist, library):
    """Inputs and outputs of the logic between the cut points, with their nets."""
    inputs = {}
    outputs = {}
    for port, kind in netlist.ports.items():
        (inputs if kind == "input" else outputs)[f"port:{port}"] = port
    gates = []
    leaves = {}
    for name, (cell, pins) in netlist.instances.items():
        if library.is_leaf(cell):
            leaves[name] = cell
            for pin, signal in pins.items():
                if library.is_output(cell, pin):
                    inputs[f"out:{name}/{pin}"] = signal
                else:
                    outputs[f"in:{name}/{pin}"] = signal
        else:
            gates.append((cell, name, pins))
    return inputs, outputs, gates, leaves


def write_cut(module, inputs, outputs, gates, path):
    """Writes the logic between the cut points as a module of its own."""
    nets = {}

    def net(name):
        if name not in nets:
            nets[name] = f"{module}_n{len(nets)}"
        return nets[name]

    lines = [f"module {module} ({', '.join(escape(port) for port in list(inputs) + list(outputs))});"]
    lines += [f"  input {escape(port)};" for port in inputs]
    lines += [f"  output {escape(port)};" for port in outputs]
    body = []
    for port, signal in inputs.items():
        if signal is not None:
            body.append(f"  assign {net(signal)} = {escape(port)};")
    for index, (cell, name, pins) in enumerate(gates):
        connections = ", ".join(f".{pin}({net(signal)})" for pin, signal in sorted(pins.items()))
        body.append(f"  {cell} {module}_g{index} ({connections});")
    # An output that is an input's own net goes through a buffer, so that every output is
    # driven by a cell of its own.
    read = {signal for signal in inputs.values() if signal is not None}
    for index, (port, signal) in enumerate(outputs.items()):
        if signal in read:
            body.append(f"  sg13g2_buf_1 {module}_through{index} (.A({net(signal)}), .X({escape(port)}));")
        else:
            body.append(f"  assign {escape(port)} = {net(signal)};")
    lines += [f"  wire {name};" for name in nets.values()]
    lines += body
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lib", action="append", required=True, help="Liberty, cells first")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = Library(args.lib)
    os.makedirs(args.work, exist_ok=True)
    old = Netlist(args.old)
    new = Netlist(args.new)
    old_inputs, old_outputs, old_gates, old_leaves = cut_points(old, library)
    new_inputs, new_outputs, new_gates, new_leaves = cut_points(new, library)

    # The two sides need the same ports: an input that one side lacks is left
    # open there, and only the outputs of both are compared.
    for port in set(new_inputs) - set(old_inputs):
        old_inputs[port] = None
    for port in set(old_inputs) - set(new_inputs):
        new_inputs[port] = None
    compared = set(old_outputs) & set(new_outputs)
    old_outputs = {port: net for port, net in old_outputs.items() if port in compared}
    new_outputs = {port: net for port, net in new_outputs.items() if port in compared}
    new_inputs = {port: new_inputs[port] for port in old_inputs}
    new_outputs = {port: new_outputs[port] for port in old_outputs}
    write_cut("gold", old_inputs, old_outputs, old_gates, f"{args.work}/old_cut.v")
    write_cut("gate", new_inputs, new_outputs, new_gates, f"{args.work}/new_cut.v")

    # One miter: both sides on the same inputs, one difference output a compared point
    points = sorted(compared)
    with open(f"{args.work}/miter.v", "w") as out:
        names = list(old_inputs)
        out.write(f"module miter ({', '.join(escape(name) for name in names)}, difference);\n")
        out.write("".join(f"  input {escape(name)};\n" for name in names))
        out.write(f"  output [{len(points) - 1}:0] difference;\n")
        for side in ("gold", "gate"):
            out.write(f"  wire [{len(points) - 1}:0] {side}_out;\n")
            connections = [f".{escape(name)}({escape(name)})" for name in names]
            connections += [f".{escape(point)}({side}_out[{index}])" for index, point in enumerate(points)]
            out.write(f"  {side} {side}_side ({', '.join(connections)});\n")
        out.write("  assign difference = gold_out ^ gate_out;\nendmodule\n")

    # Yosys maps the miter to an and-inverter graph, and ABC's functional reduction proves
    # each difference output constant 0 or leaves it. What it leaves is proved or refuted one
    # output at a time.
    script = f"""read_liberty -ignore_miss_func {args.lib[0]}
read_verilog {args.work}/old_cut.v {args.work}/new_cut.v {args.work}/miter.v
hierarchy -check -top miter
flatten
opt_clean
techmap
opt -fast
aigmap
opt_clean
write_aiger -zinit {args.work}/miter.aig
"""
    with open(f"{args.work}/miter.ys", "w") as out:
        out.write(script)
    run = subprocess.run(["yosys", "-q", "-l", f"{args.work}/miter.log", "-s", f"{args.work}/miter.ys"],
                         capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if run.returncode != 0:
        sys.exit(f"yosys failed:\n{run.stderr[-2000:]}")
    run = subprocess.run(["yosys-abc", "-c", f"read_aiger {args.work}/miter.aig; strash; &get -n; &fraig; &put; "
                          f"write_aiger -s {args.work}/reduced.aig"], capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(f"{args.work}/reduced.aig"):
        sys.exit(f"ABC failed:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    header = open(f"{args.work}/reduced.aig", "rb").readline().split()
    inputs_count, latches, outputs_count = int(header[2]), int(header[3]), int(header[4])
    if latches != 0 or outputs_count != len(points):
        sys.exit(f"reduced miter has {latches} latches and {outputs_count} outputs, expected 0 and {len(points)}")
    with open(f"{args.work}/reduced.aig", "rb") as aig:
        aig.readline()
        literals = [int(aig.readline()) for _ in range(outputs_count)]
    left = [index for index, literal in enumerate(literals) if literal != 0]

    unproven = set()
    undecided = []
    for index in left:
        run = subprocess.run(["yosys-abc", "-c", f"read_aiger {args.work}/reduced.aig; cone -O {index}; strash; iprove"],
                             capture_output=True, text=True, timeout=600)
        if "UNSATISFIABLE" in run.stdout:
            continue
        if "SATISFIABLE" in run.stdout:
            unproven.add(points[index])
        else:
            undecided.append(points[index])
    if undecided:
        sys.exit(f"{len(undecided)} points neither proved nor refuted, first {undecided[0]}")
    matched = len(points)

    changed = {}
    for point in sorted(unproven):
        if point.startswith("in:"):
            instance, pin = point[3:].rsplit("/", 1)
            changed.setdefault(instance, []).append(pin)
        else:
            changed.setdefault(point, []).append("")

    rows = []
    for name in sorted(set(new_leaves) - set(old_leaves)):
        rows.append(("new", name, new_leaves[name], "-"))
    for name in sorted(set(old_leaves) - set(new_leaves)):
        rows.append(("removed", name, old_leaves[name], "-"))
    for name, pins in sorted(changed.items()):
        rows.append(("changed", name, new_leaves.get(name, "port"), ",".join(sorted(pins)) or "-"))
    with open(args.out, "w") as out:
        out.write("# generated by flow/eco1/registers.py: registers, clock gates and macros of\n")
        out.write(f"# {args.new} that are new or whose inputs differ from {args.old}\n")
        out.write(f"# {matched} cut points compared, {len(unproven)} not equal\n")
        out.write("# change\tinstance\tcell\tpins\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    counts = {kind: sum(1 for row in rows if row[0] == kind) for kind in ("new", "removed", "changed")}
    print(f"{matched} points compared: {counts['new']} new, {counts['removed']} removed, "
          f"{counts['changed']} changed ({len(unproven)} points not equal)")


if __name__ == "__main__":
    main()
