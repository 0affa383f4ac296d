# Writes the self-test layouts of the strict antenna check, run by KLayout:
#   klayout -b -r cases.py -rd cells=KIT_CELL_GDS -rd out=FOLDER
# Each is an sg13g2_inv_1 whose input A carries 0.5 x 200 um of Metal3
# (100 um2 over a gate area of 0.24 um2, a ratio of about 410 against the
# limit of 200):
#   bare.gds    no diode on the net: must fail
#   low.gds     an sg13g2_antennanp joined to the pin by Metal1: must pass
#   high.gds    the diode joined to the Metal3 wire only through Metal4, so
#               that it is not yet joined when Metal3 is made: must fail
# The kit's cells are read from its GDS at run time and not copied.
import os
import pya

cells_gds = cells  # noqa: F821 (set by -rd)
out_dir = out  # noqa: F821

M1, V1, M2, V2, M3, V3, M4 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(pya.DBox(x1, y1, x2, y2))


def via_stack(cell, layout, x, y, layers):
    # a 0.19 um cut of each given via with 0.4 um pads of the metals round it
    for metal in layers["metals"]:
        box(cell, layout, metal, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    for via in layers["vias"]:
        box(cell, layout, via, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def make(kind):
    layout = pya.Layout()
    layout.dbu = 0.001
    kit = pya.Layout()
    kit.read(cells_gds)
    top = layout.create_cell("antenna_case")
    for name, x in (("sg13g2_inv_1", 0.0), ("sg13g2_antennanp", -3.0 if kind == "low" else 300.0)):
        if name == "sg13g2_antennanp" and kind == "bare":
            continue
        source = kit.cell(name)
        if source is None:
            raise SystemExit("no cell %s in %s" % (name, cells_gds))
        target = layout.create_cell(name)
        target.copy_tree(source)
        top.insert(pya.DCellInstArray(target.cell_index(), pya.DTrans(x, 0.0)))

    # inverter input A: Metal1 0.31..0.625 x 1.52..1.85; up to Metal3 at (0.47, 1.685)
    via_stack(top, layout, 0.47, 1.685, {"metals": [M1, M2, M3], "vias": [V1, V2]})
    box(top, layout, M3, 0.27, 1.45, 200.27, 1.95)

    if kind == "low":
        # antennanp at x = -3: its pin A has Metal1 at 0.38..0.98 x 2.08..2.68
        box(top, layout, M1, -2.62, 1.52, 0.625, 1.85)
        box(top, layout, M1, -2.62, 1.52, -2.02, 2.68)
    elif kind == "high":
        # antennanp at x = 300: pin A to its own Metal3 island, then Metal4 to the wire's end
        via_stack(top, layout, 300.68, 2.38, {"metals": [M1, M2, M3], "vias": [V1, V2]})
        box(top, layout, M3, 300.48, 2.18, 300.88, 2.58)
        via_stack(top, layout, 300.68, 2.38, {"metals": [M3, M4], "vias": [V3]})
        via_stack(top, layout, 200.0, 1.7, {"metals": [M3, M4], "vias": [V3]})
        box(top, layout, M4, 199.8, 1.5, 300.88, 2.58)
    layout.write(os.path.join(out_dir, kind + ".gds"))


for kind in ("bare", "low", "high"):
    make(kind)
