#!/usr/bin/env python3
# ====================================================================
# pad_table_check.py  Pad tables of the integration notes
# ====================================================================

import re
import sys

SIDES = ("west", "north", "east", "south")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# Pad order file
# ------------------------------------------------------------------

def read_pads(path):
    pads = {}
    slots = pitch = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            found = re.match(r"#\s*Slots\s+(\d+) a side at a pitch of ([\d.]+) um", line)
            if found:
                slots, pitch = int(found.group(1)), float(found.group(2))
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6 or fields[0] not in SIDES or not fields[1].isdigit():
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            side, slot, cell, net = fields[0], int(fields[1]), fields[2], fields[3]
            if (side, slot) in pads:
                fail(f"{path}:{number}: slot {slot} of the {side} side given twice")
            pads[side, slot] = (cell, net, float(fields[4]), float(fields[5]))
    if slots is None:
        fail(f"{path} gives no slot count and pitch")
    return pads, slots, pitch


# ------------------------------------------------------------------
# Tables of the pad order section
# ------------------------------------------------------------------

def pad_section(path):
    text = open(path).read()
    found = re.search(r"^\d+\. Pad order\n=+\n(.*?)(?=^\d+\. \S.*\n=+\n|\Z)", text, re.M | re.S)
    if not found:
        fail(f"{path} has no section on the pad order")
    return found.group(1)


# Simple tables: a rule of '=' runs, the header, a rule, rows, a rule
def simple_tables(section):
    tables = []
    lines = section.split("\n")
    index = 0
    while index < len(lines):
        if not re.fullmatch(r"=+( +=+)+", lines[index]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]
        rows = []
        index += 1
        while index < len(lines) and not re.fullmatch(r"=+( +=+)+", lines[index]):
            rows.append(lines[index])
            index += 1
        index += 1
        body = []
        while index < len(lines) and not re.fullmatch(r"=+( +=+)+", lines[index]):
            if lines[index].strip():
                body.append(lines[index])
            index += 1
        index += 1
        cut = lambda row: [row[start:(spans[n + 1][0] if n + 1 < len(spans) else None)].strip()
                           for n, (start, _) in enumerate(spans)]
        tables.append((cut(rows[0]), [cut(row) for row in body]))
    return tables


def table_with(tables, first, path):
    for header, body in tables:
        if header[0] == first:
            return header, body
    fail(f"{path}: the pad order section has no table headed {first}")


def centre(expression, slot, where):
    found = re.fullmatch(r"([\d.]+)(?:\s*\+\s*([\d.]+)\s*s)?", expression)
    if not found:
        fail(f"{where}: unparsed centre {expression!r}")
    return float(found.group(1)) + (float(found.group(2)) * slot if found.group(2) else 0.0)


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        fail("usage: pad_table_check.py PAD_FILE NOTES")
    pad_path, notes_path = sys.argv[1:]
    pads, slots, pitch = read_pads(pad_path)
    section = pad_section(notes_path)
    tables = simple_tables(section)
    faults = []

    stated = re.search(r"pitch of ([\d.]+)\s+um,\s+(\d+)\s+slots", section)
    if not stated:
        faults.append("the notes state no pitch and slot count")
    elif float(stated.group(1)) != pitch or int(stated.group(2)) != slots:
        faults.append(f"the notes give {stated.group(2)} slots at {stated.group(1)} um, "
                      f"the layout {slots} at {pitch:g} um")

    # Pad in every slot
    header, body = table_with(tables, "Slot", notes_path)
    columns = [name.lower() for name in header[1:]]
    if sorted(columns) != sorted(SIDES):
        fail(f"{notes_path}: slot table columns {header}")
    listed = set()
    for row in body:
        if not row[0].isdigit():
            fail(f"{notes_path}: unparsed slot row {row}")
        slot = int(row[0])
        for side, entry in zip(columns, row[1:]):
            net = None if entry == "free" else entry.strip("`")
            listed.add((side, slot))
            have = pads.get((side, slot))
            if (have[1] if have else None) != net:
                faults.append(f"{side} slot {slot}: notes {entry}, layout {have[1] if have else 'free'}")
    if listed != {(side, slot) for side in SIDES for slot in range(slots)}:
        faults.append(f"the slot table does not give exactly slots 0 to {slots - 1} of every side")
    for place in sorted(set(pads) - listed):
        faults.append(f"{place[0]} slot {place[1]} holds {pads[place][1]}, which the notes do not give")

    # Bond pad centres
    header, body = table_with(tables, "Side", notes_path)
    formulas = {row[0].lower(): row[1:3] for row in body}
    for (side, slot), (cell, net, x, y) in sorted(pads.items()):
        if side not in formulas:
            faults.append(f"no bond pad centre for the {side} side")
            continue
        where = f"{notes_path}, {side} side"
        want = (centre(formulas[side][0], slot, where), centre(formulas[side][1], slot, where))
        if abs(want[0] - x) > 0.0005 or abs(want[1] - y) > 0.0005:
            faults.append(f"{side} slot {slot} ({net}): notes ({want[0]:.3f}, {want[1]:.3f}), "
                          f"layout ({x:.3f}, {y:.3f})")

    # Pad cells
    header, body = table_with(tables, "Cell", notes_path)
    counts = {}
    for cell, *_ in pads.values():
        counts[cell] = counts.get(cell, 0) + 1
    stated_counts = {row[0].strip("`"): int(row[1]) for row in body if row[1].isdigit()}
    if stated_counts != counts:
        faults.append(f"pad cells: notes {stated_counts}, layout {counts}")

    for fault in faults[:20]:
        print(f"FAIL  {fault}")
    if faults:
        print(f"pad tables: {len(faults)} differences from {pad_path}")
        sys.exit(1)
    print(f"pad tables: {len(pads)} pads in {4 * slots} slots, their bond pad centres and "
          f"{len(counts)} pad cells agree with {pad_path}")


if __name__ == "__main__":
    main()
