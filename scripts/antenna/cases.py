# ============================================================================
# cases.py
# Antenna check cases: one gate on a long wire
# ============================================================================

# Writes two layouts from the kit's cells to the folder given: bad.gds, an
# inverter whose input takes 600 um of Metal2 with no diode (about 500
# against the limit of 200), and good.gds, the same with an antenna diode
# joined to the input on Metal2.

import os
import sys

import klayout.db as db

cells_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
out_dir = sys.argv[1]

METAL1 = (8, 0)
VIA1   = (19, 0)
METAL2 = (10, 0)


def build(with_diode):
    layout = db.Layout()
    layout.read(cells_gds)
    top = layout.create_cell("antenna_case")
    um = lambda value: int(round(value / layout.dbu))
    metal1 = layout.layer(*METAL1)
    via1 = layout.layer(*VIA1)
    metal2 = layout.layer(*METAL2)

    # Inverter at the origin, its input pin at (0.47, 1.685)
    inverter = layout.cell("sg13g2_inv_1")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    points = [(0.47, 1.685)]

    # Diode one cell to the right, its pin at (0.505, 1.9) in the cell
    if with_diode:
        diode = layout.cell("sg13g2_antennanp")
        top.insert(db.CellInstArray(diode.cell_index(), db.Trans(um(2.88), 0)))
        points.append((2.88 + 0.505, 1.9))

    # Via1 on each pin and a Metal2 strap along them
    for x, y in points:
        top.shapes(via1).insert(db.Box(um(x - 0.095), um(y - 0.095), um(x + 0.095), um(y + 0.095)))
        top.shapes(metal2).insert(db.Box(um(x - 0.15), um(y - 0.15), um(x + 0.15), um(y + 0.15)))
    top.shapes(metal2).insert(db.Box(um(0.32), um(1.6), um(points[-1][0] + 0.15), um(1.99)))

    # The long wire
    top.shapes(metal2).insert(db.Box(um(0.37), um(1.99), um(0.57), um(601.99)))

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(os.path.join(out_dir, "good.gds" if with_diode else "bad.gds"), options)


os.makedirs(out_dir, exist_ok=True)
build(False)
build(True)
