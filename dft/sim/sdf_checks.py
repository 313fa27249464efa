# ====================================================================
# sdf_checks.py  Timing check limits of an SDF file by cell pin
# ====================================================================

import re

KIND = re.compile(r"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|SETUPHOLD|RECREM) ")
EDGE = re.compile(r"\((posedge|negedge) ([^\s()]+)\)")
TRIPLE = re.compile(r"\(([-\d.]*:[-\d.]*:[-\d.]*)\)")

# Names of the checks as the simulator's report gives them
REPORTED = {"$setup": "SETUP", "$hold": "HOLD", "$recovery": "RECOVERY", "$removal": "REMOVAL",
            "$width": "WIDTH"}


def value_of(triple, delays):
    low, typical, high = triple.split(":")
    chosen = {"min": low, "typ": typical, "max": high}[delays]
    return float(chosen or typical or low or high) * 1000.0


def read(path, delays, wanted):
    """Limits in ps of the instances in wanted, as {instance: [(check, pin, edge, limit)]}.
    A SETUPHOLD or RECREM entry gives two checks."""
    limits = {}
    instance = None
    for line in open(path):
        stripped = line.lstrip()
        if stripped.startswith("(INSTANCE"):
            name = stripped[len("(INSTANCE"):].strip().rstrip(")").strip()
            instance = name.replace("\\", "") if name.replace("\\", "") in wanted else None
            continue
        if instance is None or not stripped.startswith("("):
            continue
        match = KIND.match(line)
        if not match:
            continue
        edges = EDGE.findall(line)
        values = TRIPLE.findall(line)
        if not values:
            continue
        edge, pin = edges[0] if edges else ("", line.split()[1].strip("()"))
        kind = match.group(1)
        pairs = {"SETUPHOLD": ("SETUP", "HOLD"), "RECREM": ("RECOVERY", "REMOVAL")}.get(kind, (kind,))
        for check, triple in zip(pairs, values[-len(pairs):]):
            limits.setdefault(instance, []).append((check, pin, edge, value_of(triple, delays)))
    return limits


def pins_of(limits, instance, check, limit_ps):
    """Pins whose limit for that check rounds to the reported one"""
    return sorted({pin for kind, pin, _, value in limits.get(instance, [])
                   if kind == check and abs(value - limit_ps) <= 0.5})
