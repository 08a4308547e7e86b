#!/usr/bin/env python3
"""Writes a small GDS with a Metal1 wire narrower than the kit allows.

The wire is 0.10 um wide against Metal1's least width of 0.16 um, so the
kit's DRC deck must report it. Generated here, never committed as GDS.
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drc_narrow_metal")
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.Box(0, 0, 100, 5000))
top.shapes(metal1).insert(db.Box(2000, 0, 3000, 5000))
layout.write(sys.argv[1])
