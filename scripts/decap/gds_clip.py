# ====================================================================
# gds_clip.py  Windows of a GDS for a quick DRC run
# ====================================================================

import klayout.db as db

layout = db.Layout()
layout.read(in_gds)
top = layout.cell(top_name)

# Windows in microns as x0,y0,x1,y1, apart by spaces
clips = []
for window in windows.split():
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    box = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
    clips.append(layout.clip(top.cell_index(), box))

# Each window keeps its place under one new top cell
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
