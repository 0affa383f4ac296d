import sys
import klayout.db as db

# gds and reference come from klayout -rd
size = None
for line in open(reference):
    words = line.replace("{", " ").replace("}", " ").split()
    if words and words[0] == "design":
        design = words[1]
    if words and words[0] == "size":
        size = (float(words[1]), float(words[2]))

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print(f"verdict FAIL top cells {tops}, not {design}")
    sys.exit(1)
box = layout.top_cell().dbbox()
found = (box.width(), box.height())
if abs(box.left) > 0.0005 or abs(box.bottom) > 0.0005 \
        or any(abs(a - b) > 0.0005 for a, b in zip(found, size)):
    print(f"verdict FAIL {design} spans {box}, the database outline is {size[0]} x {size[1]} um")
    sys.exit(1)
print(f"verdict ok top cell {design}, {found[0]:g} x {found[1]:g} um, {layout.cells()} cells")
