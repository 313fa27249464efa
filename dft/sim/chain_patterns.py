#!/usr/bin/env python3
# ====================================================================
# chain_patterns.py  Chain test pattern file from the chain file
# ====================================================================

import argparse
import random
import re
import sys


def ports(netlist, top):
    """Input and output bits of the top module, buses high bit first."""
    text = open(netlist).read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"{netlist}: no module {top}")
    found = {"input": [], "output": []}
    for kind, high, low, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(1), re.M):
        if high:
            step = -1 if int(high) >= int(low) else 1
            found[kind] += [f"{name}[{i}]" for i in range(int(high), int(low) + step, step)]
        else:
            found[kind].append(name)
    return found["input"], found["output"]


def expand(name):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not bus:
        return [name]
    base, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{i}]" for i in range(high, low + step, step)]


def main():
    parser = argparse.ArgumentParser(description="Chain test pattern file")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--procedure", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="wantage_pex")
    parser.add_argument("--random", type=int, default=1, help="random chain test patterns after the flush")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Procedure records without their comments
    records = []
    clocks, held, fall = [], [], []
    scan_enable = None
    for line in open(args.procedure):
        record = line.split("#", 1)[0].rstrip()
        words = record.split()
        if not words:
            continue
        records.append(record)
        if words[0] == "clock":
            clocks.append(words[1])
        elif words[0] == "scan_enable":
            scan_enable = words[1]
        elif words[0] == "hold":
            held.append(words[1])
        elif words[0] == "fall_inputs":
            for name in words[2:]:
                fall += expand(name)

    chains = {}
    for line in open(args.chains):
        words = line.split()
        if words and words[0] == "chain":
            chains[int(words[1])] = (words[2], words[3], int(words[4]))
    lengths = {length for _, _, length in chains.values()}
    if not chains or len(lengths) != 1 or sorted(chains) != list(range(len(chains))):
        sys.exit(f"{args.chains}: chains missing or of unequal length")
    length = lengths.pop()

    inputs, outputs = ports(args.netlist, args.top)
    free = [name for name in inputs if name not in clocks + held + [scan_enable]]

    # Pattern 0 flushes 0011 through every chain, the others are random
    generator = random.Random(args.seed)
    loads = [["0011"[(i % 4)] for i in range(length)] for _ in chains]
    patterns = [loads]
    for _ in range(args.random):
        patterns.append([[generator.choice("01") for _ in range(length)] for _ in chains])

    with open(args.out, "w") as out:
        out.write("# " + "=" * 68 + "\n")
        out.write(f"# Chain test patterns of {args.top}\n")
        out.write("# " + "=" * 68 + "\n")
        out.write("# Generator  dft/sim/chain_patterns.py\n")
        out.write(f"# Netlist    {args.netlist}\n")
        out.write(f"# Chains     {args.chains}\n")
        out.write(f"# Procedure  {args.procedure}\n")
        out.write("#\n")
        out.write("# The procedure's records come first, then the chains, the free\n")
        out.write("# inputs, the outputs and the fall vector's inputs in vector order.\n")
        out.write("# Each pattern gives its capture clock (none for a chain test),\n")
        out.write("# the value of every register after the load (character i is\n")
        out.write("# register i, 1 nearest the scan input) and after the capture.\n")
        out.write("# A chain test has no capture, so its unload is its load.\n\n")
        out.write("\n".join(records) + "\n\n")
        out.write(f"chains {len(chains)} {length}\n")
        for k in sorted(chains):
            out.write(f"chain {k} {chains[k][0]} {chains[k][1]}\n")
        out.write("inputs " + " ".join(free) + "\n")
        out.write("outputs " + " ".join(outputs) + "\n")
        out.write("fall " + " ".join(fall) + "\n\n")
        out.write(f"patterns {len(patterns)}\n")
        for number, loads in enumerate(patterns):
            out.write(f"pattern {number} none\n")
            for k, bits in enumerate(loads):
                out.write(f"load {k} {''.join(bits)}\n")
            for k, bits in enumerate(loads):
                out.write(f"unload {k} {''.join(bits)}\n")
        out.write("end\n")


if __name__ == "__main__":
    main()
