"""Antenna check cases: an inverter with a long Metal1 wire on its input"""

import os
import sys

import klayout.db as db

output = sys.argv[1]
with_diode = len(sys.argv) > 2 and sys.argv[2] == "diode"

# read the kit's cells
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
cells = db.Layout()
cells.read(kit)

# place the inverter at the origin
layout = db.Layout()
layout.dbu = cells.dbu
top = layout.create_cell("antenna_case")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(cells.cell("sg13g2_inv_1"))
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))

# Draw 400 um of Metal1 from its input pin, about 450 times its gate area
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.DBox(-400.0, 1.55, 0.45, 1.82))

# put a diode on the wire 10 um from the inverter, joined on Metal1
if with_diode:
    diode = layout.create_cell("sg13g2_antennanp")
    diode.copy_tree(cells.cell("sg13g2_antennanp"))
    top.insert(db.CellInstArray(diode.cell_index(), db.Trans(db.Point.from_dpoint(db.DPoint(-10.0, 0.0) * (1 / layout.dbu)))))

layout.write(output)
print(f"antenna case: wrote {output}{' with a diode' if with_diode else ''}")
