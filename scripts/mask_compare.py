#!/usr/bin/env python3
# ====================================================================
# mask_compare.py  Layer by layer XOR of two layouts
# ====================================================================

import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

BACK_END = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
            "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2", "Passiv")
KIT_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Kit layer table
# ------------------------------------------------------------------

def read_layer_table(path):
    names = {}
    masks = {}
    for entry in ElementTree.parse(path).iter("properties"):
        name = (entry.findtext("name") or "").strip()
        found = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not name or not found:
            continue
        number, datatype = int(found.group(1)), int(found.group(2))
        mask = name.split(".")[0]
        if masks.setdefault(number, mask) != mask:
            raise CheckError(f"{path}: layer {number} is named both {masks[number]} and {mask}")
        names[number, datatype] = name
    missing = [mask for mask in BACK_END if mask not in masks.values()]
    if missing:
        raise CheckError(f"{path} does not name {' '.join(missing)}")
    return names, masks


def default_table():
    if not os.environ.get("PDK_ROOT"):
        raise CheckError("PDK_ROOT is not set, so the kit's layer table cannot be found")
    return os.path.join(os.environ["PDK_ROOT"], KIT_TABLE)


def layer_name(names, masks, number, datatype):
    if (number, datatype) in names:
        return names[number, datatype]
    if number in masks:
        return f"{masks[number]}.{datatype}"
    return "-"


def mask_name(masks, number):
    return masks.get(number, str(number))


def resolve_layer(text, names):
    found = re.fullmatch(r"(\d+)/(\d+)", text)
    if found:
        return int(found.group(1)), int(found.group(2))
    for key, name in names.items():
        if name == text:
            return key
    raise CheckError(f"layer {text} is not in the kit's layer table")


# ------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} cannot be read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise CheckError(f"{path} has the top cells {' '.join(tops) or 'none'}, not {top_name} alone")
    if not any(not layout.top_cell().bbox_per_layer(index).empty() for index in layout.layer_indexes()):
        raise CheckError(f"{path} holds no shapes")
    return layout


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[info.layer, info.datatype] = index
    return keys


def has_texts(layout, index):
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


def shape_iterator(layout, index, flags):
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = flags
    return iterator


# ------------------------------------------------------------------
# One layer in a worker process
# ------------------------------------------------------------------

# Each worker holds both layouts in one hierarchical shape store, which
# maps the two hierarchies onto each other by geometry, so renamed or
# reordered cells give no difference. Texts go into a second store as
# 2 dbu boxes that carry their string, and differ where no box of the
# other file has the same place and string.
worker = {}


def start_worker(reference_path, changed_path, top_name):
    worker["layouts"] = (read_layout(reference_path, top_name), read_layout(changed_path, top_name))
    text_store = db.DeepShapeStore()
    text_store.text_enlargement = 1
    text_store.text_property_name = "text"
    worker["stores"] = (db.DeepShapeStore(), text_store)


def compare_layer(key):
    try:
        return layer_difference(key)
    except Exception as error:
        raise RuntimeError(f"layer {key[0]}/{key[1]}: {type(error).__name__}: {error}") from None


def layer_difference(key):
    start = time.time()
    reference, changed = worker["layouts"]
    shape_store, text_store = worker["stores"]
    reference_index = reference.layer(*key)
    changed_index = changed.layer(*key)
    geometry = db.Shapes.SAll & ~db.Shapes.STexts

    reference_region = db.Region(shape_iterator(reference, reference_index, geometry), shape_store)
    changed_region = db.Region(shape_iterator(changed, changed_index, geometry), shape_store)
    difference = reference_region ^ changed_region
    box = difference.bbox()

    reference_texts = changed_texts = text_changes = 0
    if has_texts(reference, reference_index) or has_texts(changed, changed_index):
        same_text = db.PropertyConstraint.SamePropertiesConstraint
        reference_labels = db.Region(shape_iterator(reference, reference_index, db.Shapes.STexts), text_store)
        changed_labels = db.Region(shape_iterator(changed, changed_index, db.Shapes.STexts), text_store)
        reference_texts = reference_labels.count()
        changed_texts = changed_labels.count()
        text_changes = (reference_labels.not_(changed_labels, same_text).count()
                        + changed_labels.not_(reference_labels, same_text).count())

    return {
        "key": key,
        "reference": reference_region.count() + reference_texts,
        "changed": changed_region.count() + changed_texts,
        "polygons": difference.count(),
        "area": difference.area(),
        "texts": text_changes,
        "box": None if box.empty() else (box.left, box.bottom, box.right, box.top),
        "seconds": time.time() - start,
    }


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def compare(arguments):
    start = time.time()
    names, masks = read_layer_table(arguments.layer_table)
    unknown = [mask for mask in arguments.frozen if mask not in BACK_END]
    if unknown:
        raise CheckError(f"frozen layers {' '.join(unknown)} are not back-end layers")
    frozen = set(arguments.frozen)
    back_end = {number for number, mask in masks.items() if mask in BACK_END}

    reference = read_layout(arguments.ref, arguments.top)
    changed = read_layout(arguments.eco, arguments.top)
    if abs(reference.dbu - changed.dbu) > 1e-12:
        raise CheckError(f"database units differ: {reference.dbu} um against {changed.dbu} um")
    unit = reference.dbu

    # Largest layers first, so that no worker is left with one at the end
    weights = {}
    for layout in (reference, changed):
        for key, index in layer_keys(layout).items():
            weights[key] = weights.get(key, 0) + sum(cell.shapes(index).size() for cell in layout.each_cell())
    keys = sorted(weights, key=lambda key: -weights[key])
    del reference, changed

    # A worker that dies breaks the pool, which raises here rather than
    # waiting for its result
    context = multiprocessing.get_context("spawn")
    with ProcessPoolExecutor(max_workers=arguments.threads, mp_context=context, initializer=start_worker,
                             initargs=(arguments.ref, arguments.eco, arguments.top)) as pool:
        results = list(pool.map(compare_layer, keys))

    rows = []
    for result in sorted(results, key=lambda result: result["key"]):
        number, datatype = result["key"]
        if number not in back_end:
            kind = "front-end"
        elif masks[number] in frozen:
            kind = "frozen"
        else:
            kind = "other"
        box = result["box"]
        rows.append(dict(result,
                         name=layer_name(names, masks, number, datatype),
                         key=f"{number}/{datatype}",
                         mask=mask_name(masks, number),
                         kind=kind,
                         area=result["area"] * unit * unit,
                         box=None if box is None else db.DBox(*(value * unit for value in box))))

    return rows, time.time() - start, unit


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def changed_masks(rows):
    masks = {}
    for row in rows:
        if row["polygons"] or row["texts"]:
            masks.setdefault(row["mask"], row["kind"])
    return masks


def summary(masks):
    listed = " ".join(masks) or "none"
    held = [mask for mask, kind in masks.items() if kind != "other"]
    if held:
        return f"MASKS FAIL  changed masks: {listed}  (front-end or frozen: {' '.join(held)})"
    return f"MASKS PASS  changed masks: {listed}"


def write_report(path, arguments, rows, seconds, unit, masks):
    header = ("Layer", "L/D", "Class", "Reference", "Changed", "XOR polygons", "XOR area um2", "Text changes",
              "Seconds")
    table = [header]
    for row in rows:
        table.append((row["name"], row["key"], row["kind"], str(row["reference"]), str(row["changed"]),
                      str(row["polygons"]), f"{row['area']:.4f}", str(row["texts"]), f"{row['seconds']:.1f}"))
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]

    lines = [
        f"Mask comparison of {arguments.top}",
        "",
        f"Reference     {arguments.ref}",
        f"Changed       {arguments.eco}",
        f"Layer table   {arguments.layer_table}",
        f"Frozen        {' '.join(arguments.frozen)}",
        f"Database unit {unit} um",
        f"Run time      {seconds:.0f} s in {arguments.threads} processes",
        "",
        "Shape counts are flat. Text changes count texts without a match of place and string.",
        "",
    ]
    for line in table:
        lines.append("  ".join(field.ljust(width) if column < 3 else field.rjust(width)
                               for column, (field, width) in enumerate(zip(line, widths))).rstrip())

    lines += ["", "Changed masks", ""]
    for mask, kind in masks.items():
        boxes = [row["box"] for row in rows if row["mask"] == mask and row["box"] is not None]
        extent = ""
        if boxes:
            total = boxes[0]
            for box in boxes[1:]:
                total = total + box
            extent = f"  XOR within ({total.left:.3f} {total.bottom:.3f}) ({total.right:.3f} {total.top:.3f}) um"
        lines.append(f"{mask:<12}{kind:<11}{extent}".rstrip())
    if not masks:
        lines.append("none")

    lines += ["", summary(masks)]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------
# Shifted copy for the controls
# ------------------------------------------------------------------

def shift(arguments):
    names, _ = read_layer_table(arguments.layer_table)
    number, datatype = resolve_layer(arguments.layer, names)
    layout = read_layout(arguments.source, arguments.top)
    cell = layout.cell(arguments.cell or arguments.top)
    if cell is None:
        raise CheckError(f"{arguments.source} has no cell {arguments.cell}")
    index = layout.find_layer(number, datatype)
    shapes = [] if index is None else [shape for shape in cell.shapes(index).each() if not shape.is_text()]
    if not shapes:
        raise CheckError(f"{cell.name} has no shape on {arguments.layer} ({number}/{datatype})")

    shape = shapes[0]
    before = shape.dbbox()
    shape.transform(db.DTrans(db.DVector(arguments.by, 0)))
    layout.write(arguments.target)
    print(f"SHIFT  {arguments.layer} ({number}/{datatype}) shape of {cell.name} at "
          f"({before.left:.3f} {before.bottom:.3f}) moved by {arguments.by} um in x into {arguments.target}")


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def parse(argv):
    parser = argparse.ArgumentParser(prog="mask_compare.py")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare")
    check.add_argument("--ref", required=True)
    check.add_argument("--eco", required=True)
    check.add_argument("--top", required=True)
    check.add_argument("--frozen", nargs="+", required=True)
    check.add_argument("--report", required=True)
    check.add_argument("--changed", required=True)
    check.add_argument("--threads", type=int, default=4)
    check.add_argument("--layer-table")

    move = commands.add_parser("shift")
    move.add_argument("--top", required=True)
    move.add_argument("--layer", required=True)
    move.add_argument("--cell")
    move.add_argument("--by", type=float, default=0.1)
    move.add_argument("--layer-table")
    move.add_argument("source")
    move.add_argument("target")

    return parser.parse_args(argv)


def main(argv):
    arguments = parse(argv)
    try:
        if not arguments.layer_table:
            arguments.layer_table = default_table()
        if arguments.command == "shift":
            shift(arguments)
            return 0

        # Old outputs go first, so that a run that stops early leaves none
        for path in (arguments.report, arguments.changed):
            if os.path.exists(path):
                os.remove(path)
        rows, seconds, unit = compare(arguments)
        masks = changed_masks(rows)
        write_report(arguments.report, arguments, rows, seconds, unit, masks)
        with open(arguments.changed, "w") as file:
            file.write("".join(f"{mask}\n" for mask in masks))
        line = summary(masks)
        print(line)
        return 0 if line.startswith("MASKS PASS") else 1
    except Exception as error:
        label = "MASKS FAIL" if arguments.command == "compare" else "SHIFT FAIL"
        if not isinstance(error, CheckError):
            error = f"{type(error).__name__}: {error}"
        print(f"{label}  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
