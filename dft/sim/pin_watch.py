#!/usr/bin/env python3
# ====================================================================
# pin_watch.py  Scan pin events near clock edges, bench module
# ====================================================================

import argparse
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+ |\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(")
WATCHED = ("SCD", "SCE")


def main():
    parser = argparse.ArgumentParser(description="Bench module that prints scan pin events near clock rises")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", default="capture_tb.dut")
    parser.add_argument("--cells", help="file of the instances watched, one a line (default every scan cell)")
    parser.add_argument("--window", type=float, default=2.0, help="ns before a clock rise")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = None
    if args.cells:
        wanted = {line.strip() for line in open(args.cells) if line.strip()}

    # Scan flops and clock gates: every cell with a scan data or enable pin
    cells = []
    current = None
    for line in open(args.netlist):
        match = CELL.match(line)
        if match and match.group(1) != "module":
            current = [match.group(2).strip(), set()]
        if current is not None:
            current[1].update(PIN.findall(line))
            if line.rstrip().endswith(");"):
                if "CLK" in current[1] and any(pin in current[1] for pin in WATCHED) \
                        and (wanted is None or current[0].lstrip("\\") in wanted):
                    cells.append((current[0], [pin for pin in WATCHED if pin in current[1]]))
                current = None
    if not cells or (wanted is not None and len(cells) != len(wanted)):
        sys.exit(f"{args.netlist}: {len(cells)} scan cells found of {len(wanted) if wanted else 'all'} wanted")

    slots = sum(len(pins) for _, pins in cells)
    with open(args.out, "w") as out:
        out.write("// " + "=" * 68 + "\n")
        out.write("// pin_watch.sv  Scan pin events near clock rises (generated)\n")
        out.write("// " + "=" * 68 + "\n")
        out.write(f"// Written by dft/sim/pin_watch.py from {args.netlist}\n\n")
        out.write("`timescale 1ns/1ps\n`define SCAN_PIN_WATCH\n\n")
        out.write("module scan_pin_watch;\n\n")
        out.write(f"  localparam realtime WINDOW = {args.window:.3f};\n\n")
        out.write(f"  realtime last [{slots}];\n\n")
        out.write("  initial begin\n")
        out.write("    foreach (last[i])\n      last[i] = -1.0e9;\n")
        out.write(f'    $display("PIN_WATCH {len(cells)} cells, {" ".join(WATCHED)} events up to %.3f ns '
                  f'before a clock rise", WINDOW);\n')
        for name, _ in cells:
            out.write(f'    $display("PIN_WATCH cell {name.lstrip(chr(92))}");\n')
        out.write("  end\n")
        slot = 0
        for name, pins in cells:
            path = f"{args.scope}.{name} " if name.startswith("\\") else f"{args.scope}.{name}"
            plain = name.lstrip("\\")
            out.write("\n")
            for offset, pin in enumerate(pins):
                out.write(f"  always @({path}.{pin}) last[{slot + offset}] = $realtime;\n")
            out.write(f"  always @(posedge {path}.CLK) begin\n")
            for offset, pin in enumerate(pins):
                out.write(f"    if ($realtime - last[{slot + offset}] <= WINDOW)\n")
                out.write(f'      $display("PIN_EVENT {plain} {pin} %.3f", last[{slot + offset}]);\n')
            out.write("  end\n")
            slot += len(pins)
        out.write("\nendmodule\n")
    print(f"PIN_WATCH {len(cells)} cells, {slots} pins, window {args.window} ns")


if __name__ == "__main__":
    main()
