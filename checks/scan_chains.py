#!/usr/bin/env python3
"""Scan chain list against the netlist, and the chain lengths as plusargs."""

import argparse
import fnmatch
import re
import sys

# Chains 0 to 6 shift on clk and chain 7 on reg_clk (interface specification, "Streams")
CHAIN_CLOCKS = ["clk"] * 7 + ["reg_clk"]

TOKEN = re.compile(r"\{([^}]*)\}|(\S+)")
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)


def read_chains(path):
    chains = {}
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            if not line.strip():
                continue
            words = [braced if braced else bare for braced, bare in TOKEN.findall(line)]
            if len(words) < 4 or words[0] != "chain" or not words[1].isdigit() or not words[3].isdigit():
                sys.exit(f"{path}:{number}: not a chain line")
            chain, clock, length = int(words[1]), words[2], int(words[3])
            flops = [name.replace("\\", "") for name in words[4:]]
            if len(flops) != length:
                sys.exit(f"{path}:{number}: chain {chain} gives length {length} but lists {len(flops)} flops")
            if chain in chains:
                sys.exit(f"{path}:{number}: chain {chain} listed twice")
            chains[chain] = (clock, flops)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chain_file")
    parser.add_argument("netlist")
    parser.add_argument("--unchained", action="append", default=[],
                        help="pattern of scan flops that stay out of every chain, such as spares off the clock")
    args = parser.parse_args()

    chains = read_chains(args.chain_file)
    with open(args.netlist) as netlist:
        flops = {name.lstrip("\\") for _, name in SCAN_FLOP.findall(netlist.read())}

    errors = []
    if sorted(chains) != list(range(len(CHAIN_CLOCKS))):
        errors.append(f"chains {sorted(chains)} listed, expected 0 to {len(CHAIN_CLOCKS) - 1}")
    seen = set()
    for chain, (clock, members) in sorted(chains.items()):
        if chain < len(CHAIN_CLOCKS) and clock != CHAIN_CLOCKS[chain]:
            errors.append(f"chain {chain} is on {clock}, expected {CHAIN_CLOCKS[chain]}")
        missing = [name for name in members if name not in flops]
        if missing:
            errors.append(f"chain {chain}: {len(missing)} flops not in the netlist, first {missing[0]}")
        twice = seen.intersection(members)
        if twice:
            errors.append(f"chain {chain}: {len(twice)} flops also in an earlier chain")
        seen.update(members)
    spare = {name for name in flops if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.unchained)}
    listed_spare = spare & seen
    if listed_spare:
        errors.append(f"{len(listed_spare)} flops of --unchained are in a chain, for example {min(listed_spare)}")
    unchained = flops - seen - spare
    if unchained:
        errors.append(f"{len(unchained)} scan flops of the netlist are in no chain, for example {min(unchained)}")
    if errors:
        sys.exit("\n".join(errors))

    print(" ".join(f"+chain{chain}={len(members)}" for chain, (_, members) in sorted(chains.items())))
    print(f"{len(flops) - len(spare)} scan flops in {len(chains)} chains, {len(spare)} left out by --unchained",
          file=sys.stderr)


if __name__ == "__main__":
    main()
