"""Writes the small layout that the drc-sram check's cases are read against: python3 make_layout.py OUT.gds"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
metal4 = layout.layer(40, 0)

# SRAM cells stay empty, as in the flow's GDS
root_table = layout.create_cell("fakeram_256x64")
level2_table = layout.create_cell("fakeram7_128x64")

# partition: a root-table SRAM, a mirrored level-2 SRAM and one M4 wire between them
partition = layout.create_cell("small_partition")
partition.insert(db.DCellInstArray(root_table.cell_index(), db.DTrans(db.DTrans.R0, db.DVector(5.0, 2.0))))
partition.insert(db.DCellInstArray(level2_table.cell_index(), db.DTrans(db.DTrans.M90, db.DVector(56.72, 2.0))))
partition.shapes(metal4).insert(db.DBox(22.0, 10.0, 38.0, 10.072))

# top: one partition as placed, one turned by 180 degrees
top = layout.create_cell("small_top")
top.insert(db.DCellInstArray(partition.cell_index(), db.DTrans(db.DTrans.R0, db.DVector(10.0, 5.0))))
top.insert(db.DCellInstArray(partition.cell_index(), db.DTrans(db.DTrans.R180, db.DVector(170.0, 55.0))))

layout.write(sys.argv[1])
