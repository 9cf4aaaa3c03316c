# Tiny GDS with one M8 box inside a placed cell, for the gds-layers check

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("m8_box_top")
cell = layout.create_cell("m8_box_cell")

# Kit numbers: M1 19/0, M7 70/0, M8 80/0
top.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 2.0, 0.018))
top.shapes(layout.layer(70, 0)).insert(db.DBox(0, 0, 0.544, 4.0))
cell.shapes(layout.layer(80, 0)).insert(db.DBox(0, 0, 1.0, 0.064))
top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(1.0, 1.0)))

layout.write(sys.argv[1])
