#!/usr/bin/env python3
# ====================================================================
# obs_trees.py  SRAM observation trees checked in a flat netlist
# ====================================================================

import argparse
import itertools
import re
import sys
from collections import Counter, defaultdict

WRAPPERS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": (64, 12),
    "RM_IHPSG13_1P_512x32_c2_bm_bist": (32, 8),
}


# --------------------------------------------------------------------
# Liberty cells
# --------------------------------------------------------------------

def read_liberty(paths):
    """Output pins of each cell, with their function where one is given."""
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            outputs = {}
            for place, pin in enumerate(pins):
                stop = pins[place + 1].start() if place + 1 < len(pins) else len(body)
                chunk = body[pin.end():stop]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                if direction and direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[match.group(1)] = outputs
    return cells


def evaluator(function):
    """Input names of a Liberty function and a callable over a dict of them."""
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\b1\b", "True", re.sub(r"\b0\b", "False", expression))
    return names, lambda values: bool(eval(expression, {}, values))


def affine_inputs(function, fixed=None):
    """Inputs of a function that is an XOR of its inputs and a constant, else None.

    Buffers, inverters, XOR and XNOR gates are affine. Tie cells give an
    empty list. Inputs in fixed are held at the given values first."""
    if function is None:
        return None
    names, evaluate = evaluator(function)
    fixed = fixed or {}
    free = [name for name in names if name not in fixed]
    table = {}
    for values in itertools.product((False, True), repeat=len(free)):
        table[values] = evaluate(dict(fixed, **dict(zip(free, values))))
    base = table[tuple(False for _ in free)]
    for values, result in table.items():
        if result != (base ^ (sum(values) % 2 == 1)):
            return None
    return free


# --------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------

def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        items = re.findall(r"\\\S+|[^\s,{}]+", expression[1:-1])
        return [item for item in items]
    return [expression] if expression else []


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin.group(1)] = split_bits(pin.group(2))
        instances[name] = (cell, pins)
    return instances


class Design:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                if pin in cells.get(cell, {}):
                    for net in nets:
                        self.driver[net] = (name, pin)

    def affine_driver(self, net):
        """(instance, input nets) where an affine cell drives the net."""
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        if is_register(cell, self.cells):
            return None
        inputs = affine_inputs(self.cells[cell].get(pin))
        if inputs is None or any(input not in pins for input in inputs):
            return None
        return name, [pins[input][0] for input in inputs]

    def is_constant(self, net):
        step = self.affine_driver(net)
        return step is not None and not step[1]

    def root(self, net):
        """The net behind buffers and inverters."""
        return self.polarity(net)[0]

    def polarity(self, net):
        """The net behind buffers and inverters, and whether they invert it."""
        inverted = False
        while True:
            step = self.affine_driver(net)
            if step is None or len(step[1]) != 1:
                return net, inverted
            name, pin = self.driver[net]
            cell, _ = self.instances[name]
            names, evaluate = evaluator(self.cells[cell][pin])
            inverted ^= evaluate({names[0]: False})
            net = step[1][0]

    def held_driver(self, net, held):
        """(instance, input nets) where a cell is affine once the nets behind
        held, a map from a root net to its value, take their values."""
        step = self.affine_driver(net)
        if step is not None or not held or net not in self.driver:
            return step
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        if is_register(cell, self.cells) or self.cells[cell].get(pin) is None:
            return None
        fixed = {}
        for input, nets in pins.items():
            if input in self.cells[cell]:
                continue
            root, inverted = self.polarity(nets[0])
            if root in held:
                fixed[input] = held[root] ^ inverted
        if not fixed:
            return None
        inputs = affine_inputs(self.cells[cell][pin], fixed)
        if inputs is None or any(input not in pins for input in inputs):
            return None
        return name, [pins[input][0] for input in inputs]

    def leaves(self, net, held=None):
        """Nets at the edge of the affine cone of a net, with path counts.

        With held, cells count as affine once the nets behind its roots
        take their values."""
        counts = Counter()
        stack = [net]
        while stack:
            current = stack.pop()
            step = self.held_driver(current, held)
            if step is None:
                counts[current] += 1
            else:
                stack.extend(step[1])
        return counts

    def fanin(self, net, limit=20000):
        """Every net in the combinational cone of a net, up to registers."""
        seen = {net}
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current not in self.driver:
                continue
            name, _ = self.driver[current]
            cell, pins = self.instances[name]
            if is_register(cell, self.cells):
                continue
            for pin, nets in pins.items():
                if pin not in self.cells.get(cell, {}):
                    for other in nets:
                        if other not in seen:
                            seen.add(other)
                            stack.append(other)
        return seen


def is_register(cell, cells):
    outputs = cells.get(cell, {})
    return any(function is None or "IQ" in function for function in outputs.values()) or \
        cell.startswith(("sg13g2_df", "sg13g2_sdf", "sg13g2_dlh", "sg13g2_dll"))


# --------------------------------------------------------------------
# Check of one wrapper
# --------------------------------------------------------------------

def vector(pins, width):
    """Macro pin nets in the order of the observation vector, bit 0 first."""
    def pin(name, index=0):
        nets = pins[name]
        return nets[len(nets) - 1 - index]

    bits = [("A_DIN[%d]" % i, pin("A_DIN", i)) for i in range(width)]
    bits += [("A_ADDR[%d]" % i, pin("A_ADDR", i)) for i in range(9)]
    bits += [("A_WEN", pin("A_WEN")), ("A_REN", pin("A_REN")), ("A_MEN", pin("A_MEN")),
             ("men", None), ("func_hold", None), ("A_BIST_EN", pin("A_BIST_EN")),
             ("bist_en", None), ("A_BIST_MEN", pin("A_BIST_MEN")), ("bist_men", None),
             ("A_BIST_WEN", pin("A_BIST_WEN")), ("A_BIST_REN", pin("A_BIST_REN"))]
    bits += [("A_BIST_ADDR[%d]" % i, pin("A_BIST_ADDR", i)) for i in range(9)]
    bits += [("A_BIST_DIN[0]", pin("A_BIST_DIN", 0))]
    return bits


# The select inputs ahead of the gate, and the gated pin that each feeds
UNGATED = {"men": "A_MEN", "func_hold": "A_MEN", "bist_en": "A_BIST_EN", "bist_men": "A_BIST_MEN"}


def check_wrapper(design, scope, macro, width, trees, hold_root, report):
    cell, pins = design.instances[macro]
    bits = vector(pins, width)
    errors = []

    # Constant and repeated inputs
    roots = {}
    constant = set()
    for index, (label, net) in enumerate(bits):
        if net is None:
            continue
        roots[index] = design.root(net)
        if design.is_constant(roots[index]) or constant_register(design, roots[index]):
            constant.add(index)
    by_root = defaultdict(list)
    for index, root in roots.items():
        if index not in constant:
            by_root[root].append(index)
    for root, indexes in by_root.items():
        for first, second in itertools.combinations(indexes, 2):
            if first % trees == second % trees:
                errors.append("%s and %s share the net %s and tree %d" %
                              (bits[first][0], bits[second][0], root, first % trees))
    shared = ["%s/%s" % (bits[first][0], bits[second][0])
              for indexes in by_root.values() for first, second in itertools.combinations(indexes, 2)]

    # Each tree against the vector
    for tree in range(trees):
        register = find_register(design, scope, tree)
        if register is None:
            errors.append("no register %s.obs[%d]" % (scope, tree))
            continue
        name, data_net, output_net = register
        counts = design.leaves(data_net)
        hold = hold_cell_inputs(design, counts, output_net, hold_root)
        counts = hold if hold is not None else counts
        for leaf in list(counts):
            if design.root(leaf) in (hold_root, design.root(output_net)) or design.is_constant(leaf):
                del counts[leaf]
        for leaf, count in counts.items():
            if count % 2 == 0:
                errors.append("tree %s.obs[%d] cancels %s (%d copies)" % (scope, tree, leaf, count))
            elif count > 1:
                errors.append("tree %s.obs[%d] takes %s %d times" % (scope, tree, leaf, count))
        expected = [index for index in range(len(bits)) if index % trees == tree]
        left = set(counts)
        for index in expected:
            label, net = bits[index]
            if index in constant:
                left.discard(roots[index])
                continue
            if net is None:
                continue
            if roots[index] in left:
                left.discard(roots[index])
            else:
                errors.append("tree %s.obs[%d] misses %s (%s)" % (scope, tree, label, roots[index]))
        for index in expected:
            label, net = bits[index]
            if net is not None:
                continue
            gated = design.root(pins[UNGATED[label]][0])
            cone = design.fanin(gated)
            found = [leaf for leaf in left if leaf in cone]
            if len(found) == 1:
                left.discard(found[0])
            else:
                errors.append("tree %s.obs[%d] has no single input for %s ahead of %s" %
                              (scope, tree, label, UNGATED[label]))
        for leaf in sorted(left):
            errors.append("tree %s.obs[%d] takes %s, which is no bit of the vector" % (scope, tree, leaf))
        report.append("%-18s obs[%2d]  %2d inputs" % (scope, tree, sum(counts.values())))

    constants = ", ".join(bits[index][0] for index in sorted(constant)) or "none"
    report.append("%-18s constant bits: %s" % (scope, constants))
    report.append("%-18s bits on one net, in different trees: %s" % (scope, ", ".join(shared) or "none"))
    return errors


def constant_register(design, net):
    """A register whose data pin is tied, as synthesis keeps them."""
    if net not in design.driver:
        return False
    name, _ = design.driver[net]
    cell, pins = design.instances[name]
    if not is_register(cell, design.cells) or "D" not in pins:
        return False
    return design.is_constant(design.root(pins["D"][0]))


def find_register(design, scope, tree):
    prefix = "\\%s.obs[%d]" % (scope, tree)
    for name, (cell, pins) in design.instances.items():
        if name == prefix or name.startswith(prefix + "$"):
            output = pins.get("Q") or pins.get("Q_N")
            return name, pins["D"][0], output[0]
    return None


def hold_cell_inputs(design, counts, output_net, hold_root):
    """Leaves of the data arm of the hold choice in front of the register.

    The arm that reads the register holds it, and the input that comes
    from the mode register selects. None where no such choice is found.
    Synthesis may gate the data arm with the select as well, so the arm is
    traced with the mode register at the value that picks it."""
    if len(counts) != 1:
        return None
    net = next(iter(counts))
    if net not in design.driver:
        return None
    name, output_pin = design.driver[net]
    cell, pins = design.instances[name]
    function = design.cells.get(cell, {}).get(output_pin)
    inputs = [(pin, nets[0]) for pin, nets in pins.items() if pin not in design.cells.get(cell, {})]
    select, holding, data = {}, [], []
    for pin, input in inputs:
        root, inverted = design.polarity(input)
        if root == hold_root:
            select[pin] = inverted
        elif output_net in design.fanin(input):
            holding.append(pin)
        else:
            data.append((pin, input))
    if not select or not holding or function is None:
        return None

    # Mode register value at which the output no longer reads the held arm
    names, evaluate = evaluator(function)
    picks = []
    for value in (False, True):
        fixed = {pin: value ^ inverted for pin, inverted in select.items()}
        others = [pin for pin in names if pin not in fixed and pin not in holding]
        free = True
        for values in itertools.product((False, True), repeat=len(others)):
            outcomes = set()
            for held_values in itertools.product((False, True), repeat=len(holding)):
                assignment = dict(fixed, **dict(zip(others, values)), **dict(zip(holding, held_values)))
                outcomes.add(evaluate(assignment))
            if len(outcomes) > 1:
                free = False
                break
        if free:
            picks.append(value)
    if len(picks) != 1:
        return None
    total = Counter()
    for pin, input in data:
        total.update(design.leaves(input, {hold_root: picks[0]}))
    return total


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the SRAM observation trees of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", required=True, help="net of the scan instruction's mode register")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    design = Design(read_netlist(arguments.netlist), cells)
    hold = arguments.hold if arguments.hold in design.driver else "\\" + arguments.hold
    hold_root = design.root(hold)
    if hold_root not in design.driver:
        sys.exit("obs_trees: no driver of %s in %s" % (arguments.hold, arguments.netlist))

    report = []
    errors = []
    macros = sorted(name for name, (cell, _) in design.instances.items() if cell in WRAPPERS)
    registers = 0
    for macro in macros:
        cell, _ = design.instances[macro]
        width, trees = WRAPPERS[cell]
        scope = macro.lstrip("\\").rsplit(".", 1)[0]
        errors += check_wrapper(design, scope, macro, width, trees, hold_root, report)
        registers += trees

    print("\n".join(report))
    for error in errors:
        print("ERROR " + error)
    if not macros or errors:
        print("OBS TREES FAIL  %d macros, %d errors" % (len(macros), len(errors)))
        sys.exit(1)
    print("OBS TREES PASS  %d macros, %d trees, no cancelled or repeated input" % (len(macros), registers))


if __name__ == "__main__":
    main()
