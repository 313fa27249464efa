#!/usr/bin/env python3
# ====================================================================
# eco_splice.py  Routed change nets spliced into the layout
# ====================================================================

import argparse
import re
import sys


def sections(path):
    """Lines of a DEF, with the NETS and VIAS sections cut out."""
    with open(path) as source:
        lines = source.read().split("\n")
    found = {}
    for name in ("VIAS", "NETS"):
        start = next(at for at, line in enumerate(lines) if re.match(r"^%s \d+ ;" % name, line))
        end = next(at for at in range(start, len(lines)) if lines[at].startswith("END %s" % name))
        found[name] = (start, end)
    return lines, found


def entries(lines, start, end):
    """Statements of a section by name, each a list of lines."""
    named = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            current = line.split()[1]
            named[current] = [line]
            order.append(current)
        elif current is not None:
            named[current].append(line)
    return named, order


parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="DEF of the changed netlist, other nets routed")
parser.add_argument("--routed", required=True, help="DEF of the scratch session")
parser.add_argument("--nets", required=True, help="change nets, one a line")
parser.add_argument("--start", required=True, help="DEF of release 1.3")
parser.add_argument("--layers", required=True, help="routing layers that new wires may use")
parser.add_argument("--frozen", required=True, help="layers and via prefixes that must keep every shape")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.nets) as source:
    change = [name for name in source.read().split() if name]
allowed = set(args.layers.split())
frozen = args.frozen.split()

layout, layout_at = sections(args.layout)
routed, routed_at = sections(args.routed)
layout_nets, layout_order = entries(layout, *layout_at["NETS"])
routed_nets, _ = entries(routed, *routed_at["NETS"])
layout_vias, _ = entries(layout, *layout_at["VIAS"])
start, start_at = sections(args.start)
start_nets, _ = entries(start, *start_at["NETS"])


def segments(statement):
    """Wire and via statements of a net, as comparable text."""
    found = set()
    for line in statement[1:]:
        line = line.strip().rstrip(";").strip()
        line = re.sub(r"^\+ ROUTED ", "NEW ", line)
        if line.startswith("NEW "):
            found.add(line)
    return found


def on_frozen(segment):
    return any(re.search(r"\b%s" % name, segment) for name in frozen)
routed_vias, _ = entries(routed, *routed_at["VIAS"])

# ------------------------------------------------------------------
# Change nets
# ------------------------------------------------------------------

def length(segment):
    """Length in DEF units of a wire statement, 0 for a via or patch."""
    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
    if len(points) < 2 or "RECT" in segment:
        return 0
    total = 0
    x, y = int(points[0][0]), int(points[0][1])
    for px, py in points[1:]:
        nx = x if px == "*" else int(px)
        ny = y if py == "*" else int(py)
        total += abs(nx - x) + abs(ny - y)
        x, y = nx, ny
    return total


problems = []
new_length = 0
used_layers = set()
used_vias = set()
for name in change:
    escaped = re.sub(r"([\[\]])", r"\\\1", name)
    key = next((candidate for candidate in (name, escaped, "\\" + name) if candidate in layout_nets), None)
    if key is None or key not in routed_nets:
        problems.append("net %s missing from a DEF" % name)
        continue
    old = " ".join(layout_nets[key])
    new = " ".join(routed_nets[key])
    if "ROUTED" not in new:
        problems.append("net %s has no route" % name)
    pins_old = re.findall(r"\( (\S+ \S+) \)", old.split("+")[0])
    pins_new = re.findall(r"\( (\S+ \S+) \)", new.split("+")[0])
    if sorted(pins_old) != sorted(pins_new):
        problems.append("net %s has other pins in the scratch session" % name)
    before = segments(start_nets[key]) if key in start_nets else set()
    after = segments(routed_nets[key])
    if {item for item in before if on_frozen(item)} != {item for item in after if on_frozen(item)}:
        problems.append("net %s has other shapes on the frozen layers" % name)
    for segment in after - before:
        used_layers.add(segment.split()[1])
        new_length += length(segment)
        via = re.search(r"\) (\S+)$", segment)
        if via and not via.group(1).startswith("("):
            used_vias.add(via.group(1))
    layout_nets[key] = routed_nets[key]

outside = sorted(used_layers - allowed)
if outside:
    problems.append("new wires of the change nets on %s" % " ".join(outside))

# Generated vias of the scratch session join the layout's own
added_vias = [via for via in sorted(used_vias) if via in routed_vias and via not in layout_vias]
for via in added_vias:
    layout_vias[via] = routed_vias[via]

if problems:
    for problem in problems:
        print("ECO-SPLICE error: %s" % problem)
    sys.exit(1)

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

vias_start, vias_end = layout_at["VIAS"]
nets_start, nets_end = layout_at["NETS"]
via_lines = ["VIAS %d ;" % len(layout_vias)] + [line for via in layout_vias for line in layout_vias[via]]
net_lines = [layout[nets_start]] + [line for name in layout_order for line in layout_nets[name]]
output = layout[:vias_start] + via_lines + layout[vias_end:nets_start] + net_lines + layout[nets_end:]
with open(args.out, "w") as target:
    target.write("\n".join(output))
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "\n".join(layout[:200]), re.M).group(1))
print("ECO-SPLICE %d nets spliced, %.0f um of new wire on %s, frozen layers unchanged, %d vias added"
      % (len(change), new_length / units, " ".join(sorted(used_layers)), len(added_vias)))
