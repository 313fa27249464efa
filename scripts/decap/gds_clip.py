# ====================================================================
# gds_clip.py  Windows of a GDS for a quick DRC run
# ====================================================================

# klayout -zz -r gds_clip.py -rd in_gds=FILE -rd top_name=TOP
#   -rd windows="x0,y0,x1,y1 ..." -rd out_gds=FILE   (microns)

import klayout.db as db

layout = db.Layout()
layout.read(in_gds)
top = layout.cell(top_name)

clips = []
for window in windows.split():
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    box = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
    clips.append(layout.clip(top.cell_index(), box))

# Every window goes side by side into one new top cell, at its own place
clipped = layout.create_cell(top_name + "_windows")
for index in clips:
    clipped.insert(db.CellInstArray(index, db.Trans()))

decaps = {}
for index in clips:
    for instance in layout.cell(index).each_inst():
        name = instance.cell.name.split("$")[0]
        if name.startswith("sg13g2_decap"):
            decaps[name] = decaps.get(name, 0) + instance.size()

options = db.SaveLayoutOptions()
options.select_cell(clipped.cell_index())
layout.write(out_gds, options)
print("GDS_CLIP %s: %d windows, %s" % (out_gds, len(clips),
      ", ".join("%s %d" % item for item in sorted(decaps.items())) or "no decap cells"))
