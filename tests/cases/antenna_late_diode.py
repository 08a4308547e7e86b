#!/usr/bin/env python3
"""Writes a small GDS whose antenna diode joins only on Metal2.

An inverter's input carries 100 um2 of Metal1 (ratio about 400 against its
gate), and the only diode on the net is reached through Via1 and Metal2.
The kit's antenna deck counts the net as protected, while the stricter
check must flag it at Metal1. Generated here, never committed as GDS.
"""

import os
import sys

import klayout.db as db

out = sys.argv[1]
cells = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds")

layout = db.Layout()
layout.read(cells)
layout.dbu = 0.001
top = layout.create_cell("antenna_late_diode")
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)


def um(*values):
    return [round(value / layout.dbu) for value in values]


# Inverter at the origin, diode 20 um to its east
top.insert(db.CellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.Trans(0, 0)))
top.insert(db.CellInstArray(layout.cell("sg13g2_antennanp").cell_index(), db.Trans(*um(20, 0))))

# Long Metal1 wire on the inverter's input pin
top.shapes(metal1).insert(db.Box(*um(-200.0, 1.52, 0.625, 1.85)))

# Diode reached only through Via1 and Metal2
top.shapes(via1).insert(db.Box(*um(-199.8, 1.59, -199.61, 1.78)))
top.shapes(via1).insert(db.Box(*um(20.6, 0.75, 20.79, 0.94)))
top.shapes(metal2).insert(db.Box(*um(-200.0, 0.6, 20.9, 1.9)))

# Only the cells in use are kept
keep = {top.cell_index()} | set(top.called_cells())
for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]:
    layout.delete_cell(index)
layout.write(out)
print(f"wrote {out}")
