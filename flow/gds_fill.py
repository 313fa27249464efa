# ====================================================================
# gds_fill.py  Active, poly and metal fill in tiles
# ====================================================================

import os
import pickle
import signal
import sys
import tempfile
import time
import traceback

import klayout.db as db

started = time.time()
layout = db.Layout()
layout.read(in_gds)
top = layout.cell(top_name)
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    index = layout.find_layer(number, datatype)
    return layout.layer(number, datatype) if index is None else index


# ------------------------------------------------------------------
# Kit fill cells
# ------------------------------------------------------------------

# The kit's top metal fill and the fill read from DEF come as cells of
# their own. Their shapes are drawn flat into the top cell and the cells
# go, since sign-off takes extra shapes in the top cell alone.
fill_cells = [cell.cell_index() for cell in layout.each_cell()
              if cell.name.endswith("_FILL_CELL") or cell.name.endswith("_DEF_FILL")]
for index in layout.layer_indexes():
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells(fill_cells)
    region = db.Region(shapes)
    if not region.is_empty():
        top.shapes(index).insert(region)
for index in fill_cells:
    layout.delete_cell(index)

# ------------------------------------------------------------------
# Room for fill
# ------------------------------------------------------------------

# Fill goes inside the seal ring. Macros, pad cells and bond pads are
# told from the standard cells and vias by their height. A block keeps
# the metal fill of every layer that it draws on off its outline, so
# that Metal5 fill still covers the memories, and a bond pad keeps all
# fill off.
inside = db.Region(top.shapes(layer(39, 0))).merged().holes()
blocks = [instance for instance in top.each_inst() if instance.cell.dbbox().height() > 10.0]
block_boxes = {}
for number in (8, 10, 30, 50, 67):
    drawn = {instance.cell_index for instance in blocks
             if any(not instance.cell.bbox(layer(*spec)).empty() for spec in [(number, 0), (number, 2), (41, 0)])}
    boxes = db.Region()
    for instance in blocks:
        if instance.cell_index in drawn:
            boxes.insert(instance.bbox())
    block_boxes[number] = (list(drawn), boxes.sized(um(0.42)))

# Every instance with a front-end layer or a pad opening keeps active
# and poly fill 1.2 um off its outline, which covers AFil.c, AFil.d and
# GFil.d/e to anything the cell holds, wells included. Active fill also
# keeps 5 um from the seal ring (Seal.b) and 11.2 um from the pad
# openings (Pad.d1R).
front_end = [layer(*spec) for spec in [(1, 0), (1, 20), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0),
                                        (28, 0), (31, 0), (32, 0), (41, 0), (44, 0), (46, 21)]]
device_cells = {cell.cell_index() for cell in layout.each_cell()
                if cell.cell_index() != top.cell_index() and any(not cell.bbox(index).empty() for index in front_end)}
devices = db.Region()
for instance in top.each_inst():
    if instance.cell_index in device_cells:
        devices.insert(instance.bbox())
for index in front_end:
    devices.insert(top.shapes(index))
devices = devices.merged().sized(um(1.2)) + db.Region(top.begin_shapes_rec(layer(41, 0))).sized(um(11.2))
inside_devices = inside.sized(-um(5.0))

# ------------------------------------------------------------------
# Fill patterns
# ------------------------------------------------------------------

# A tile array is (width, height, pitch x, pitch y, margin): the tile's
# footprint, the pitch of the array and the margin that the next, smaller
# array keeps from it.
#
# Active squares of 4.4 um lie under poly squares of 4.8 um, 0.2 um
# of end cap over the active (GFil.j) and 0.8 um apart (GFil.c), so
# that one tile serves both densities. Both stay under the 5 um
# maximum width of AFil.a and GFil.a. The footprint is the poly square.
FRONT_END_CAP = 0.2
FRONT_END_ARRAYS = [(4.8, 4.8, 5.6, 5.6, 0.8), (2.4, 2.4, 3.2, 3.2, 0.8)]

# Metal squares on a 5 um pitch fill the open areas, and bars and
# squares of 1 um take up the narrow room between wires, all 0.42 um
# from each other (MFil.b). The first margin spans the whole gap of the
# square array, so that the open areas keep the array's density: 64%
# on Metal1 and Metal2, whose drawn density is low, and 36% above.
# Metal2 takes the room between its upright wires in rectangles cut to
# that room instead of bars, since the bars left windows over the logic
# at 25%.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
SMALL_ARRAYS = [(4.0, 1.0, 4.42, 1.42, 0.42), (1.0, 4.0, 1.42, 4.42, 0.42), (1.0, 1.0, 1.42, 1.42, 0.42)]


def metal_arrays(number):
    size = 4.0 if number in (8, 10) else 3.0
    first = [(size, size, 5.0, 5.0, 5.0 - size)]
    return first + ([] if number == 10 else SMALL_ARRAYS)


# ------------------------------------------------------------------
# Fill in stripes
# ------------------------------------------------------------------

STRIPE = 100.0
CELL = 5.0


def cut(box, half, step):
    """Boxes of step by step within box, each half a spacing inside its edges."""
    cells = db.Region()
    x = box.left
    while x < box.right:
        y = box.bottom
        while y < box.top:
            cells.insert(db.Box(x + um(half), y + um(half), min(x + um(step), box.right) - um(half),
                                min(y + um(step), box.top) - um(half)))
            y += um(step)
        x += um(step)
    return cells


def room_of(kind, box):
    """Room for one kind of fill within box, in pieces half a spacing
    inside each cut, so that fill keeps its spacing across the cuts."""
    near = box.enlarged(um(5.0), um(5.0))
    if kind == "FrontEnd":
        room = inside_devices & db.Region(box)
        room -= devices
        for spec in [(1, 23), (5, 23)]:
            room -= db.Region(top.begin_shapes_rec_touching(layer(*spec), near))
        return room & cut(box, 0.4, STRIPE)
    number = METALS[kind]
    drawn, boxes = block_boxes[number]
    room = inside & db.Region(box)
    wires = db.Region()
    for datatype in (0, 2):
        shapes = top.begin_shapes_rec_touching(layer(number, datatype), near)
        shapes.unselect_cells(drawn)
        wires.insert(shapes)
    wires.merged_semantics = False
    room -= wires.sized(um(0.42))
    room -= boxes
    room -= db.Region(top.begin_shapes_rec_touching(layer(26, 0), near)).sized(um(1.0))
    for spec in [(number, 23), (number, 24), (160, 0)]:
        room -= db.Region(top.begin_shapes_rec_touching(layer(*spec), near))
    return room & cut(box, 0.21, STRIPE)


def tiles(room, array, space):
    """Tiles of one array within room, and the room left over. The
    array's origin is chosen for each polygon of the room, and tiles of
    two polygons that come closer than the spacing are dropped."""
    width, height, pitch_x, pitch_y, margin = array
    scratch = db.Layout()
    scratch.dbu = dbu
    target = scratch.create_cell("target")
    tile = scratch.create_cell("tile")
    footprint = scratch.layer()
    tile.shapes(footprint).insert(db.DBox(0, 0, width, height))
    left_over = db.Region()
    target.fill_region(room, tile.cell_index(), db.DBox(0, 0, width, height).to_itype(dbu),
                       db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)), None,
                       left_over, db.Vector(um(margin), um(margin)), None)
    placed = db.Region()
    placed.insert(target.begin_shapes_rec(footprint))
    placed.merged_semantics = False
    grown = placed.sized(um(space / 2) - 1)
    grown.merged_semantics = False
    clashes = grown.merged(False, 2)
    if not clashes.is_empty():
        placed = placed.not_interacting(clashes.sized(um(space / 2)))
    return placed, left_over


def rectangles(room, box):
    """Rectangles cut to the room, one in each cell of a 5 um grid per
    round, at least 1 um wide (MFil.a1) and 0.42 um apart (MFil.b)."""
    room = room & cut(box, 0.21, CELL)
    found = db.Region()
    for _ in range(3):
        best = {}
        for mode in (db.Polygon.TD_vtrapezoids, db.Polygon.TD_htrapezoids):
            for polygon in room.decompose_trapezoids_to_region(mode).each():
                corner = polygon.bbox()
                if corner.width() < um(1.0) or corner.height() < um(1.0) or not polygon.is_box():
                    continue
                key = (corner.center().x // um(CELL), corner.center().y // um(CELL))
                if corner.area() > best.get(key, (0, None))[0]:
                    best[key] = (corner.area(), corner)
        if not best:
            break
        chosen = db.Region([db.Polygon(corner) for _, corner in best.values()])
        found += chosen
        room -= chosen.sized(um(0.42))
    return found


def fill_stripe(task):
    kind, left, right = task
    box = db.Box(left, die.bottom, right, die.top)
    room = room_of(kind, box)
    shapes = []
    if kind == "FrontEnd":
        cap = um(FRONT_END_CAP)
        for array in FRONT_END_ARRAYS:
            placed, room = tiles(room, array, 0.8)
            for polygon in placed.each():
                corner = polygon.bbox()
                shapes.append((5, corner))
                shapes.append((1, corner.enlarged(-cap, -cap)))
        return [(number, 22, str(corner)) for number, corner in shapes]
    number = METALS[kind]
    for array in metal_arrays(number):
        placed, room = tiles(room, array, 0.42)
        shapes += [polygon.bbox() for polygon in placed.each()]
    if number == 10:
        shapes += [polygon.bbox() for polygon in rectangles(room, box).each()]
    return [(number, 22, str(corner)) for corner in shapes]


# The metal fill is drawn on the routed layout and goes into the
# database before the final DEF, and the active and poly fill on the
# GDS written from that DEF
if layers not in ("metal", "front"):
    raise RuntimeError("layers must be metal or front, not %s" % layers)
kinds = ["FrontEnd"] if layers == "front" else list(METALS)
edges = list(range(die.left, die.right, um(STRIPE))) + [die.right]
tasks = [(kind, edges[at], edges[at + 1]) for kind in kinds for at in range(len(edges) - 1)]

# Stripes are dealt out to forked workers, which hand back their fill
# in files. A multiprocessing pool hung for good when a layout class
# raised in one of its workers, so the workers are plain forks with a
# time limit, and a worker that fails or overruns fails the fill.
FILL_LIMIT = 1200


def work(share, path):
    status = 0
    try:
        found = [fill_stripe(task) for task in share]
        with open(path, "wb") as output:
            pickle.dump(found, output)
    except BaseException:
        traceback.print_exc()
        status = 1
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


added = {}
with tempfile.TemporaryDirectory() as folder:
    workers = {}
    for at in range(int(threads)):
        path = os.path.join(folder, "stripes%d" % at)
        process = os.fork()
        if process == 0:
            work(tasks[at::int(threads)], path)
        workers[process] = path
    deadline = time.time() + FILL_LIMIT
    waiting = set(workers)
    while waiting:
        process, status = os.waitpid(-1, os.WNOHANG)
        if process == 0:
            if time.time() > deadline:
                for process in waiting:
                    os.kill(process, signal.SIGKILL)
                raise RuntimeError("fill workers still running after %d s" % FILL_LIMIT)
            time.sleep(1)
            continue
        waiting.discard(process)
        if status != 0:
            for process in waiting:
                os.kill(process, signal.SIGKILL)
            raise RuntimeError("a fill worker failed")
    for path in workers.values():
        with open(path, "rb") as found:
            for stripe in pickle.load(found):
                for number, datatype, corner in stripe:
                    top.shapes(layer(number, datatype)).insert(db.Box.from_s(corner))
                    added[(number, datatype)] = added.get((number, datatype), 0) + 1

for (number, datatype), count in sorted(added.items()):
    area = db.Region(top.shapes(layer(number, datatype))).area() * dbu * dbu * 1e-6
    print("fill %d/%d: %d shapes, %.3f mm2" % (number, datatype, count, area))

# Fill on the 5 nm drawing grid
grid = um(0.005)
for number, datatype in added:
    for shape in top.shapes(layer(number, datatype)).each():
        corner = shape.box
        if any(value % grid for value in (corner.left, corner.bottom, corner.right, corner.top)):
            raise RuntimeError("fill %d/%d off the 5 nm grid at %s" % (number, datatype, shape.dbbox()))

# Metal fill as boxes in um, with the kit's top metal fill
if layers == "front":
    layout.write(out_gds)
else:
    names = {number: name for name, number in METALS.items()} | {126: "TopMetal1", 134: "TopMetal2"}
    with open(out_boxes, "w") as output:
        for number, name in names.items():
            region = db.Region(top.shapes(layer(number, 22)))
            region.merged_semantics = False
            for polygon in region.decompose_trapezoids_to_region().each():
                if not polygon.is_box():
                    raise RuntimeError("fill %d/22 not rectangular at %s" % (number, polygon))
                corner = polygon.bbox().to_dtype(dbu)
                output.write("%s %.3f %.3f %.3f %.3f\n" % (name, corner.left, corner.bottom, corner.right, corner.top))
print("fill done in %.0f s" % (time.time() - started))
