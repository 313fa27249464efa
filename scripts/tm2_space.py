# ====================================================================
# tm2_space.py  TopMetal2 space beside wide lines
# ====================================================================
"""Finds TopMetal2 spaces under 5.0 um over a parallel run of more than
50 um where at least one side is a line wider than 5.0 um (the kit's
recommended rule TM2.bR). The kit's deck reports this rule where a
narrow line is beside a wide one, but nothing between two wide lines.
This check measures from the edges of the wide parts to every edge of
the layer, so it finds both cases. Exit 0 with no marker, 1 with
markers, 2 when the layout can't be read."""

import argparse
import sys

import klayout.db as db

SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
TOPMETAL2 = (134, 0)


# ------------------------------------------------------------------
# Control layout
# ------------------------------------------------------------------

def draw_control(path):
    """Two 12 um lines 4 um apart over 2 mm, two 4 um lines 4 um apart
    and a 12 um line 6 um from another: one marker."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("control")
    layer = layout.layer(*TOPMETAL2)
    for box in [(0, 0, 2000, 12), (0, 16, 2000, 28),
                (0, 100, 2000, 104), (0, 108, 2000, 112),
                (0, 200, 2000, 212), (0, 218, 2000, 230)]:
        top.shapes(layer).insert(db.DBox(*box))
    layout.write(path)


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

def markers(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"no cell {top_name} in {path}")
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        raise ValueError(f"no TopMetal2 drawing layer in {path}")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        raise ValueError(f"TopMetal2 of {top_name} is empty")

    # Opening by just over half the width keeps what is wider than 5.0 um
    half = int(round(WIDE_UM / 2 / layout.dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges() & metal.edges()

    # Each pair is found from both sides
    found = wide_edges.separation_check(metal.edges(), int(round(SPACE_UM / layout.dbu)), False,
                                        db.Metrics.Euclidian, None, int(round(RUN_UM / layout.dbu)) + 1, None)
    kept = {}
    for pair in found.each():
        kept.setdefault(pair.bbox().to_s(), pair)
    kept = sorted(kept.values(), key=lambda pair: (pair.bbox().center().y, pair.bbox().center().x))
    return layout, len(metal), len(wide), kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", default="wantage_pex")
    parser.add_argument("--draw-control", metavar="GDS")
    args = parser.parse_args()

    if args.draw_control:
        draw_control(args.draw_control)
        return 0
    if not args.gds:
        parser.error("a GDS file is needed")

    try:
        layout, shapes, wide, kept = markers(args.gds, args.top)
    except Exception as problem:
        print(f"TM2_SPACE ERROR {problem}")
        return 2

    print(f"read {args.gds}, cell {args.top}: {shapes} TopMetal2 polygons, {wide} wide parts")
    for pair in kept:
        box = pair.bbox().to_dtype(layout.dbu)
        print(f"TM2.bR space {pair.distance() * layout.dbu:.2f} um over "
              f"{min(pair.first.length(), pair.second.length()) * layout.dbu:.2f} um "
              f"at ({box.center().x:.2f}, {box.center().y:.2f})")
    verdict = "PASS" if not kept else "FAIL"
    print(f"TM2_SPACE {verdict} {len(kept)} markers")
    return 0 if not kept else 1


if __name__ == "__main__":
    sys.exit(main())
