import sys

import klayout.db as db

gds_file, reference_file = sys.argv[1], sys.argv[2]
design = "oatmeal_vqa"

outline = None
with open(reference_file) as reference:
    for line in reference:
        if line.startswith("outline "):
            values = line.split("{", 1)[1].rsplit("}", 1)[0].split()
            outline = [float(value) for value in values]
if not outline or len(outline) < 8:
    sys.exit(f"views check gds: FAIL no outline in {reference_file}")

layout = db.Layout()
layout.read(gds_file)
failures = []

# one top cell, named as the design
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    failures.append(f"top cells {tops}, expected [{design!r}]")
top = layout.cell(design)
if top is None:
    sys.exit(f"views check gds: FAIL no cell {design} in {gds_file}")

# everything inside the outline's bounding box, and nothing drawn in the notch
points = [db.Point(round(x / layout.dbu), round(y / layout.dbu)) for x, y in zip(outline[0::2], outline[1::2])]
die = db.Region(db.Polygon(points))
notch = db.Region(die.bbox()) - die
if not top.bbox().inside(die.bbox()):
    failures.append(f"cell extent {top.dbbox()} exceeds the outline's {die.bbox().to_dtype(layout.dbu)}")
intruders = 0
for area in notch.each():
    probe = db.Region(area)
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec_overlapping(layer, area.bbox())
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                drawn = db.Region(shape.polygon.transformed(shapes.trans()))
                if not (drawn & probe).is_empty():
                    intruders += 1
            shapes.next()
if intruders:
    failures.append(f"{intruders} shapes in the notch")

if failures:
    sys.exit("views check gds: FAIL " + ", ".join(failures))
print(f"views check gds: PASS top cell {design}, extent {top.dbbox()}, notch empty")
