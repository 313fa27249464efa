#!/usr/bin/env python3
# ====================================================================
# reset_pattern.py  Pattern file with hand-made reset patterns added
# ====================================================================

import argparse
import re
import sys

import netlist_pins

RESET_RECORD = "reset_pulse   rst_n   5.0   25.0\n"


def main():
    parser = argparse.ArgumentParser(description="Copy of a pattern file with reset patterns appended, each "
                                     "loading a capture pattern's load, for files whose generator writes none")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--load-from", type=int, nargs="+", default=[1, 2], help="capture patterns loaded")
    parser.add_argument("--reset-record", default=RESET_RECORD, help="the reset_pulse record written")
    args = parser.parse_args()

    # Chain registers whose reset pin is tied high keep their load
    netlist = netlist_pins.Netlist(args.netlist)
    tied = set()
    for name, instance in netlist.instances.items():
        if instance["cell"].startswith("sg13g2_tiehi"):
            tied.update(net for net in netlist.pin_nets(name).values() if net)
    keeps = {}
    for line in open(args.chains):
        words = line.split()
        if len(words) == 6 and words[0] == "register":
            nets = netlist.pin_nets(words[5])
            if "RESET_B" not in nets:
                sys.exit(f"{args.chains}: {words[5]} has no reset pin")
            keeps[(int(words[1]), int(words[2]))] = nets["RESET_B"] in tied

    text = open(args.source).read().splitlines(keepends=True)
    head, body, loads, inputs, count = [], [], {}, {}, None
    number = None
    for line in text:
        words = line.split()
        if count is None:
            if words[:1] == ["patterns"]:
                count = int(words[1])
                continue
            if words[:2] == ["hold", "rst_n"]:
                continue
            if words[:1] == ["setup"] and "reset_pulse" not in "".join(head):
                head.append(args.reset_record)
            head.append(line)
            continue
        if words[:1] == ["pattern"]:
            number = int(words[1])
        if number in args.load_from and words[:1] == ["load"]:
            loads.setdefault(number, {})[int(words[1])] = words[2]
        if number in args.load_from and words[:1] == ["input"]:
            inputs[number] = words[1]
        if words[:1] != ["end"]:
            body.append(line)
    if count is None or any(n not in loads or n not in inputs for n in args.load_from):
        sys.exit(f"{args.source}: no patterns record, or no load of patterns {args.load_from}")
    head = [re.sub(r"^reset_pulse .*\n", args.reset_record, line) for line in head]
    outputs = next(line.split() for line in text if line.startswith("outputs "))

    with open(args.target, "w") as out:
        out.writelines(head)
        out.write(f"patterns {count + len(args.load_from)}\n")
        out.writelines(body)
        for offset, source in enumerate(args.load_from):
            out.write(f"pattern {count + offset} reset\n")
            for chain, bits in sorted(loads[source].items()):
                out.write(f"load {chain} {bits}\n")
            out.write(f"input {inputs[source]}\n")
            out.write(f"output {'X' * (len(outputs) - 1)}\n")
            for chain, bits in sorted(loads[source].items()):
                unload = "".join(bit if keeps[(chain, position)] else "0"
                                 for position, bit in enumerate(bits, 1))
                out.write(f"unload {chain} {unload}\n")
        out.write("end\n")
    kept = sum(keeps.values())
    print(f"RESET_PATTERN patterns {count}-{count + len(args.load_from) - 1} loaded as {args.load_from}, "
          f"{len(keeps) - kept} registers reset, {kept} keep their load")


if __name__ == "__main__":
    main()
