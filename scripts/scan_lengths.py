#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="chains traced at this level")
parser.add_argument("--bank", help="chains traced in the partition, for a top level")
parser.add_argument("--netlist", nargs="+", required=True, help="netlists to be simulated, one for each trace")
arguments = parser.parse_args()


def read(path):
    chains = {}
    design = None
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"no chain trace: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["design"]:
                design = words[1]
                continue
            if len(words) < 3:
                continue
            chains[int(words[0])] = (int(words[1]), int(words[2]), words[3].split(",") if len(words) > 3 else [])
    if not chains:
        sys.exit(f"{path}: no chains")
    return chains, design


def stem(path):
    return str(Path(path).with_suffix(""))


traces = [arguments.chains] + ([arguments.bank] if arguments.bank else [])
if len(traces) != len(arguments.netlist):
    sys.exit("one netlist is needed for each trace")
chains, design = read(arguments.chains)
bank, bank_design = read(arguments.bank) if arguments.bank else ({}, None)
for traced, netlist in zip((design, bank_design), arguments.netlist):
    if traced is None or stem(traced) != stem(netlist):
        sys.exit(f"the chains were traced on {traced}, not on the database of {netlist}")
for chain, (length, invert, through) in sorted(chains.items()):
    for pin in through:
        index = int(pin.split("[")[1].rstrip("]"))
        if index not in bank:
            sys.exit(f"chain {chain} passes {pin}, which the partition trace does not have")
        length += bank[index][0]
        invert ^= bank[index][1]
    print(f"+length{chain}={length}")
    print(f"+invert{chain}={invert}")
