#!/usr/bin/env python3
# ====================================================================
# port_compare.py  Liberty port timing against flat timing
# ====================================================================

import argparse
import re
import sys
from bisect import bisect_right

CHECK_TYPES = {
    ("setup", "rise"): "setup_rising",
    ("setup", "fall"): "setup_falling",
    ("hold", "rise"): "hold_rising",
    ("hold", "fall"): "hold_falling",
    ("output_max", "rise"): "rising_edge",
    ("output_max", "fall"): "falling_edge",
    ("output_min", "rise"): "rising_edge",
    ("output_min", "fall"): "falling_edge",
}
TABLES = {
    "setup": ("rise_constraint", "fall_constraint"),
    "hold": ("rise_constraint", "fall_constraint"),
    "output_max": ("cell_rise", "cell_fall"),
    "output_min": ("cell_rise", "cell_fall"),
}


# --------------------------------------------------------------------
# Liberty reader
# --------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(stream):
        token = stream[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = stream[position + 1]
        if following == ":":
            value = stream[position + 2].strip('"')
            stack[-1].attributes[name] = value
            position += 3
            if position < len(stream) and stream[position] == ";":
                position += 1
            continue
        if following != "(":
            raise ValueError(f"unparsed Liberty token {name!r} before {following!r}")
        end = stream.index(")", position + 2)
        args = [t.strip('"') for t in stream[position + 2:end] if t != ","]
        position = end + 1
        if position < len(stream) and stream[position] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attributes[name] = args
            if position < len(stream) and stream[position] == ";":
                position += 1
    if len(stack) != 1:
        raise ValueError("unbalanced braces in Liberty")
    return root


def numbers(args):
    return [float(x) for arg in args for x in arg.split(",") if x.strip()]


def walk(group, kind):
    for child in group.groups:
        if child.kind == kind:
            yield child
        yield from walk(child, kind)


# --------------------------------------------------------------------
# Table lookup
# --------------------------------------------------------------------

def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    return index, index + 1, (point - low) / (high - low)


def lookup(table, templates, conditions):
    template = templates.get(table.args[0]) if table.args else None
    values = numbers(table.attributes["values"])
    if template is None:
        return values[0]
    variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)]
    axes = []
    for n, variable in enumerate(variables, start=1):
        if variable is None:
            continue
        axis = table.attributes.get(f"index_{n}", template.attributes.get(f"index_{n}"))
        axes.append((numbers(axis), conditions[variable]))
    if len(axes) == 1:
        axis, point = axes[0]
        low, high, weight = interpolate(axis, point)
        return values[low] + weight * (values[high] - values[low])
    (rows, row_point), (columns, column_point) = axes
    width = len(columns)
    r0, r1, rw = interpolate(rows, row_point)
    c0, c1, cw = interpolate(columns, column_point)

    def at(r, c):
        return values[r * width + c]

    top = at(r0, c0) + cw * (at(r0, c1) - at(r0, c0))
    bottom = at(r1, c0) + cw * (at(r1, c1) - at(r1, c0))
    return top + rw * (bottom - top)


def liberty_arcs(path, load):
    library = parse_liberty(open(path).read())
    templates = {t.args[0]: t for t in walk(library, "lu_table_template")}
    conditions = {
        "related_pin_transition": 0.0,
        "constrained_pin_transition": 0.0,
        "input_net_transition": 0.0,
        "total_output_net_capacitance": load,
    }
    arcs = {}
    ports = set()
    for pin in walk(library, "pin"):
        name = pin.args[0]
        if pin.attributes.get("clock") == "true":
            continue
        ports.add(name)
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            timing_type = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            early = "sdf_cond" in timing.attributes
            for (kind, edge), wanted in CHECK_TYPES.items():
                if wanted != timing_type:
                    continue
                if kind == "output_min" and not early or kind == "output_max" and early:
                    continue
                for data, table_kind in zip(("rise", "fall"), TABLES[kind]):
                    for table in timing.groups:
                        if table.kind == table_kind:
                            arcs[(name, kind, clock, edge, data)] = lookup(table, templates, conditions)
    return ports, arcs


# --------------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------------

def flat_arcs(path):
    arcs = {}
    ports = set()
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 9:
            raise ValueError(f"unparsed flat timing line: {line.rstrip()}")
        port, kind, clock, edge, data, value = fields[:6]
        ports.add(port)
        arcs[(port, kind, clock, edge, data)] = float(value)
    return ports, arcs


# --------------------------------------------------------------------
# Board load and derates from the constraints
# --------------------------------------------------------------------

def constraint_figures(path):
    text = open(path).read()
    load = re.search(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", text, re.M)
    late = re.search(r"^set_timing_derate\s+-late\s+-cell_delay\s+([\d.]+)", text, re.M)
    early = re.search(r"^set_timing_derate\s+-early\s+-cell_delay\s+([\d.]+)", text, re.M)
    if not (load and late and early):
        sys.exit(f"{path}: no output load or cell derates found")
    return float(load.group(1)), float(late.group(1)), float(early.group(1))


# --------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--relative", type=float, required=True, help="fraction of the flat figure")
    parser.add_argument("--test-ports", default="", help="inputs of the test port, space separated")
    parser.add_argument("--test-tolerance", type=float, default=0.0, help="ns, for the test port's inputs")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    load, late, early = constraint_figures(options.constraints)
    view_ports, view = liberty_arcs(options.liberty, load)
    flat_ports, flat = flat_arcs(options.flat)

    # Clock-to-output arcs are cell arcs, which the reading design derates
    # as it does its own cells, while the constraint arcs hold the derates
    # already. The view is compared as the reading design times it.
    for key in view:
        if key[1] == "output_max":
            view[key] *= late
        elif key[1] == "output_min":
            view[key] *= early
    if not view or not flat:
        sys.exit(f"no port timing read from {options.liberty if not view else options.flat}")

    test_ports = set(options.test_ports.split())
    errors = []
    for port in sorted(view_ports - flat_ports):
        errors.append(f"{port}: in the Liberty, missing from flat timing")
    for port in sorted(flat_ports - view_ports):
        errors.append(f"{port}: in flat timing, missing from the Liberty")
    for key in sorted(set(view) ^ set(flat)):
        side = "Liberty" if key in view else "flat timing"
        errors.append("{} {} {} {} {}: only in the {}".format(*key, side))

    rows = []
    worst = {}
    for key in sorted(set(view) & set(flat)):
        difference = view[key] - flat[key]
        rows.append((*key, view[key], flat[key], difference))
        kind = key[1]
        if kind not in worst or abs(difference) > abs(worst[kind][1]):
            worst[kind] = (key[0], difference)
        bound = max(options.tolerance, options.relative * abs(flat[key]))
        if key[0] in test_ports:
            bound = max(bound, options.test_tolerance)
        if abs(difference) > bound:
            errors.append("{} {} {} {} {}: Liberty {:.4f}, flat {:.4f}, difference {:+.4f} ns".format(
                *key, view[key], flat[key], difference))

    with open(options.out, "w") as out:
        out.write(f"# Liberty {options.liberty}\n# flat    {options.flat}\n")
        out.write(f"# load {load} pF, clock-to-output derated by {late} and {early}, "
                  f"tolerance {options.tolerance} ns or {options.relative:.1%} of the flat figure, "
                  f"{options.test_tolerance} ns on {' '.join(sorted(test_ports)) or 'no port'}\n")
        out.write("# port\tkind\tclock\tedge\tdata\tliberty\tflat\tdifference\n")
        for row in rows:
            out.write("{}\t{}\t{}\t{}\t{}\t{:.4f}\t{:.4f}\t{:+.4f}\n".format(*row))
        for error in errors:
            out.write(f"# FAIL {error}\n")

    print(f"{len(rows)} arcs of {len(view_ports)} ports compared, tolerance {options.tolerance} ns "
          f"or {options.relative:.1%}")
    for kind in sorted(worst):
        port, difference = worst[kind]
        print(f"  {kind:<11} largest difference {difference:+.4f} ns ({port})")
    for error in errors:
        print(f"FAIL {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
