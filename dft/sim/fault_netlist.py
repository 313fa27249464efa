#!/usr/bin/env python3
# ====================================================================
# fault_netlist.py  Netlist copy with an injection site per pin
# ====================================================================

import argparse
import sys

import netlist_pins


def main():
    parser = argparse.ArgumentParser(description="Netlist copy with injection sites")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--runs", required=True, help="run list of the fault choice")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sites = {}
    for line in open(args.runs):
        words = line.split("#", 1)[0].split()
        if words:
            sites[words[10]] = int(words[1])

    netlist = netlist_pins.Netlist(args.netlist)
    cells = netlist_pins.directions(args.liberty)

    # An input pin gets its own copy of the net, so the other loads keep
    # the good value. An output pin drives the net through the site, so
    # every load sees the fault.
    edits = []
    added = []
    for name, site in sorted(sites.items(), key=lambda item: item[1]):
        instance, pin = name.rsplit("/", 1)
        if instance not in netlist.instances or pin not in netlist.instances[instance]["pins"]:
            sys.exit(f"{name}: no such pin in {args.netlist}")
        cell = netlist.instances[instance]["cell"]
        direction = netlist_pins.pin_direction(cells, cell, pin)
        expression, start, end = netlist.instances[instance]["pins"][pin]
        if expression.strip().startswith("{") or direction not in ("input", "output"):
            sys.exit(f"{name}: {cell} pin {pin} ({direction}) cannot take a site")
        wire = f"fault_site_{site}_net"
        net = expression.strip() or None
        if direction == "input":
            good, seen = net or "1'bz", wire
        else:
            good, seen = wire, net or f"fault_site_{site}_open"
        edits.append((start, end, wire))
        added.append(f" wire {wire};\n")
        if net is None and direction == "output":
            added.append(f" wire fault_site_{site}_open;\n")
        added.append(f" fault_site #(.SITE({site})) fault_site_{site} (.good({good} ), .seen({seen} ));\n")

    text = netlist.text
    pieces = []
    at = 0
    for start, end, wire in sorted(edits):
        pieces.append(text[at:start])
        pieces.append(wire)
        at = end
    pieces.append(text[at:])
    text = "".join(pieces)
    close = text.rfind("endmodule")
    if close < 0:
        sys.exit(f"{args.netlist}: no endmodule")
    with open(args.out, "w") as out:
        out.write(f"// Generator  dft/sim/fault_netlist.py, from {args.netlist} with {len(sites)} sites\n")
        out.write(text[:close])
        out.write(" // Injection sites\n")
        out.write("".join(added))
        out.write(text[close:])
    print(f"FAULT_NETLIST {len(sites)} sites written to {args.out}")


if __name__ == "__main__":
    main()
