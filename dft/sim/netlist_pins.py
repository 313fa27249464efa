# ====================================================================
# netlist_pins.py  Cell pins, nets and directions of a flat netlist
# ====================================================================

import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def plain(name):
    """Instance or net name without the escape and its closing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def directions(liberty_files):
    """{cell: {pin or bus: direction}} from Liberty."""
    found = {}
    for path in liberty_files:
        cell = pin = None
        for line in open(path):
            words = re.match(r"\s*(cell|pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
            if words:
                if words.group(1) == "cell":
                    cell, pin = words.group(2), None
                    found.setdefault(cell, {})
                else:
                    pin = words.group(2)
                continue
            direction = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if direction and cell and pin:
                found[cell].setdefault(pin, direction.group(1))
    return found


class Netlist:
    """Instances of the one flat module, with the text span of every
    pin's connection so that a copy can rewire single pins."""

    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.instances = {}
        self.order = []
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), match.group(2)
            if cell in KEYWORDS:
                continue
            pins, end = self._connections(match.end())
            self.instances[plain(name)] = {"cell": cell, "pins": pins, "end": end}
            self.order.append(plain(name))

    def _connections(self, at):
        """{pin: (expression, start, end)} up to the closing ');'."""
        text = self.text
        pins = {}
        while True:
            while text[at] in " \t\r\n,":
                at += 1
            if text[at] == ")":
                return pins, at
            if text[at] != ".":
                sys.exit(f"{self.path}: unexpected text near {text[at:at + 60]!r}")
            pin = re.match(r"\.(\w+)\s*\(", text[at:at + 200])
            at += pin.end()
            start, depth = at, 0
            while True:
                c = text[at]
                if c == "\\":
                    while text[at] not in " \t\r\n":
                        at += 1
                    continue
                if c in "({":
                    depth += 1
                elif c in ")}":
                    if depth == 0 and c == ")":
                        break
                    depth -= 1
                at += 1
            pins[pin.group(1)] = (text[start:at], start, at)
            at += 1

    @staticmethod
    def bits(expression):
        """Net of every bit of a connection, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts, at, inner = [], 0, expression[1:-1]
            while at < len(inner):
                while at < len(inner) and inner[at] in " \t\r\n,":
                    at += 1
                if at >= len(inner):
                    break
                start = at
                if inner[at] == "\\":
                    while at < len(inner) and inner[at] not in " \t\r\n":
                        at += 1
                else:
                    while at < len(inner) and inner[at] not in " \t\r\n,":
                        at += 1
                parts.append(plain(inner[start:at]))
            return parts
        return [plain(expression)]

    def pin_nets(self, name):
        """{pin bit: net}, bus pins as PIN[i]."""
        nets = {}
        for pin, (expression, _, _) in self.instances[name]["pins"].items():
            bits = self.bits(expression)
            if expression.strip().startswith("{"):
                for i, net in enumerate(bits):
                    nets[f"{pin}[{len(bits) - 1 - i}]"] = net
            elif bits:
                nets[pin] = bits[0]
            else:
                nets[pin] = None
        return nets


def pin_direction(cells, cell, pin):
    pins = cells.get(cell, {})
    if pin in pins:
        return pins[pin]
    bus = re.sub(r"\[\d+\]$", "", pin)
    return pins.get(bus)
