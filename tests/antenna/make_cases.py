# Layouts with known antenna faults for scripts/antenna_gds.sh
# Run as: klayout -b -r make_cases.py -rd out=FOLDER
# Each layout holds the kit's sg13g2_inv_1 and a metal plate of 100 um2 on
# its input A (gate area 0.2418 um2, a ratio of about 410 against a limit
# of 200), read from the kit's cell library at run time:
#   plate_m1.gds    plate on Metal1, no diode: must fail
#   diode_m1.gds    the same plate joins an sg13g2_antennanp on Metal1: must pass
#   diode_m3.gds    plate on Metal2; the diode joins the net only through
#                   Metal3, so Metal2 is unprotected: must fail here,
#                   though the kit's own deck passes it
#   ratio_209.gds   Metal1 plate of 50 um2, no diode, a ratio of about 209:
#                   over 200, at most 220, so it stands and passes
#   ratio_230.gds   Metal1 plate of 55 um2, a ratio of about 230: must fail
import os
import pya

out = out  # noqa: F821 (set by -rd)
library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def build(name, plate_layer, diode, plate_height=10.0):
    layout = pya.Layout()
    layout.dbu = 0.001
    layout.read(library)
    top = layout.create_cell(name)
    for cell in ("sg13g2_inv_1", "sg13g2_antennanp"):
        if layout.cell_by_name(cell) is None:
            raise RuntimeError(f"no {cell} in {library}")
    inv = layout.cell_by_name("sg13g2_inv_1")
    top.insert(pya.CellInstArray(inv, pya.Trans(0, 0)))

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(pya.DBox(x1, y1, x2, y2))

    # Input A of sg13g2_inv_1 spans x 0.31..0.625, y 1.52..1.85 on Metal1.
    # The plate lies west of the cell, clear of its output and rails: a
    # bar from A to x -1 and 10 um wide beyond it.
    if plate_layer == METAL1:
        box(METAL1, -1.0, 1.52, 0.625, 1.85)
    else:
        box(VIA1, 0.37, 1.59, 0.56, 1.78)
        box(METAL2, -1.0, 1.52, 0.625, 1.85)
    box(plate_layer, -11.0, 1.85 - plate_height, -1.0, 1.85)
    if diode:
        # sg13g2_antennanp at x -20 um: its pin A spans x -19.62..-19.37,
        # y 1.13..2.68 on Metal1.
        antenna = layout.cell_by_name("sg13g2_antennanp")
        top.insert(pya.CellInstArray(antenna, pya.Trans(pya.Point(-20000, 0))))
        if plate_layer == METAL1:
            box(METAL1, -19.62, 1.52, -11.0, 1.85)
        else:
            # Diode up to Metal3, then Metal3 across to the plate
            box(VIA1, -19.59, 1.59, -19.40, 1.78)
            box(METAL2, -19.62, 1.52, -19.30, 1.85)
            box(VIA2, -19.59, 1.59, -19.40, 1.78)
            box(METAL3, -19.62, 1.52, -9.0, 1.85)
            box(VIA2, -9.5, 1.59, -9.31, 1.78)
    # Keep the cells that the top uses, drop the rest of the library.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(os.path.join(out, name + ".gds"))


os.makedirs(out, exist_ok=True)
build("plate_m1", METAL1, diode=False)
build("diode_m1", METAL1, diode=True)
build("diode_m3", METAL2, diode=True)
build("ratio_209", METAL1, diode=False, plate_height=5.0)
build("ratio_230", METAL1, diode=False, plate_height=5.5)
