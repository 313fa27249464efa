#!/usr/bin/env python3
# ====================================================================
# check_flip.py  Timing check list with one failure moved to a scan pin
# ====================================================================

import argparse
import re
import sys

import sdf_checks

CHECK = re.compile(r"^([\d.]+) ns  (\S+)  (\S+)  (\S+)  reference ([\d.]+) ns  event ([\d.]+) ns  "
                   r"limit (-?\d+) ps  short by (-?\d+) ps")
SCOPE = "capture_tb.dut."


def main():
    parser = argparse.ArgumentParser(description="Copy of a timing check list with one D failure put on another pin")
    parser.add_argument("checks")
    parser.add_argument("out")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--delays", required=True, choices=("min", "typ", "max"))
    parser.add_argument("--pin", default="SCD")
    parser.add_argument("--check", default="$setup")
    args = parser.parse_args()

    lines = open(args.checks).read().splitlines()
    rows = [(number, CHECK.match(line)) for number, line in enumerate(lines)]
    rows = [(number, match) for number, match in rows if match and match.group(4) == args.check]
    instances = {match.group(2).removeprefix(SCOPE) for _, match in rows[:1000]}
    limits = sdf_checks.read(args.sdf, args.delays, instances)
    check = sdf_checks.REPORTED[args.check]

    # The new limit must fit the named pin alone
    for number, match in rows[:1000]:
        instance = match.group(2).removeprefix(SCOPE)
        for kind, pin, edge, value in limits.get(instance, []):
            if kind != check or pin != args.pin:
                continue
            limit = round(value)
            if sdf_checks.pins_of(limits, instance, check, limit) != [args.pin]:
                continue
            lines[number] = re.sub(r"limit -?\d+ ps", f"limit {limit} ps", lines[number])
            with open(args.out, "w") as out:
                out.write("\n".join(lines) + "\n")
            print(f"CHECK_FLIP {match.group(1)} ns {instance} {args.pin} {args.check} {edge} limit {limit} ps")
            return
    sys.exit(f"{args.checks}: no {args.check} failure on a cell with a {args.pin} limit of its own")


if __name__ == "__main__":
    main()
