#!/usr/bin/env python3
"""Damaged copies of the design, on which each project check must fail."""

import argparse
import pathlib
import re
import shutil
import sys

from scan_chains import read_chains

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.MULTILINE | re.DOTALL)


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, flags=re.DOTALL)
    if count != 1:
        sys.exit(f"{what}: {count} matches, expected exactly one")
    return result


def instances(text):
    return {match.group(2).lstrip("\\"): match for match in INSTANCE.finditer(text)}


def pin_net(match, pin):
    found = re.search(rf"\.{pin}\(([^()]*)\)", match.group(3))
    if not found:
        sys.exit(f"{match.group(2)} has no pin {pin}")
    return found.group(1)


def rewire(text, match, pin, net):
    body = re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", match.group(3), count=1)
    return text[:match.start(3)] + body + text[match.end(3):]


def broken_chain(args):
    """One flop of a chain is bypassed, so the chain is one flop shorter than listed."""
    flops = read_chains(args.chain_file)[args.chain][1]
    text = pathlib.Path(args.netlist).read_text()
    found = instances(text)
    skipped, next_flop = (found.get(name) for name in flops[args.position:args.position + 2])
    if skipped is None or next_flop is None:
        sys.exit(f"chain {args.chain}: flops at position {args.position} are not in {args.netlist}")
    text = rewire(text, next_flop, "SCD", pin_net(skipped, "SCD"))
    pathlib.Path(args.output).write_text(text)
    print(f"chain {args.chain}: {flops[args.position]} bypassed")


def unreset_flop(args):
    """The flop of the given name loses its reset: RESET_B is tied high."""
    text = pathlib.Path(args.netlist).read_text()
    matches = [match for name, match in instances(text).items() if re.fullmatch(args.flop, name)]
    if len(matches) != 1:
        sys.exit(f"{len(matches)} instances match {args.flop}, expected exactly one")
    text = rewire(text, matches[0], "RESET_B", "1'b1")
    pathlib.Path(args.output).write_text(text)
    print(f"{matches[0].group(2)}: RESET_B tied high")


def unreset_rtl(args):
    """Copy of the RTL in which one register's reset assignment is removed."""
    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for source in args.sources:
        shutil.copy(source, output)
    target = output / args.file
    text = replace_once(target.read_text(), rf"\n[ \t]*{re.escape(args.register)}[ \t]*<=[ \t]*1'b0;",
                        "", f"{args.file}: reset of {args.register}")
    target.write_text(text)
    print(f"{args.file}: {args.register} has no reset")


def stuck_bit(args):
    """Copy of a memory model whose read data bit is stuck at 0."""
    text = pathlib.Path(args.model).read_text()
    declaration = re.search(r"output \[(\d+):0\] A_DOUT;", text)
    if not declaration:
        sys.exit(f"{args.model}: no A_DOUT declaration")
    width = int(declaration.group(1)) + 1
    text = replace_once(text, r"(\n`ifdef FUNCTIONAL)",
                        f"\n    wire [{width - 1}:0] A_DOUT_CORE;\n"
                        f"    assign A_DOUT = A_DOUT_CORE & ~({width}'d1 << {args.bit});\n\\1",
                        "FUNCTIONAL section")
    text, count = re.subn(r"\.A_DOUT\(A_DOUT\)", ".A_DOUT(A_DOUT_CORE)", text)
    if count == 0:
        sys.exit(f"{args.model}: no A_DOUT connection")
    pathlib.Path(args.output).write_text(text)
    print(f"{pathlib.Path(args.model).name}: A_DOUT[{args.bit}] stuck at 0")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("broken-chain", help=broken_chain.__doc__)
    command.add_argument("chain_file")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, required=True)
    command.set_defaults(run=broken_chain)

    command = commands.add_parser("unreset-flop", help=unreset_flop.__doc__)
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--flop", required=True, help="regular expression for the instance name")
    command.set_defaults(run=unreset_flop)

    command = commands.add_parser("unreset-rtl", help=unreset_rtl.__doc__)
    command.add_argument("output")
    command.add_argument("sources", nargs="+")
    command.add_argument("--file", required=True)
    command.add_argument("--register", required=True)
    command.set_defaults(run=unreset_rtl)

    command = commands.add_parser("stuck-bit", help=stuck_bit.__doc__)
    command.add_argument("model")
    command.add_argument("output")
    command.add_argument("--bit", type=int, required=True)
    command.set_defaults(run=stuck_bit)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
