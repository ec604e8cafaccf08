"""Layout of the hand-off read-back cases: the block of handoff_block.lef with its pin labels and one fill square on the given layer."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("handoff_block")

# Outline, pins and labels on the sky130 layers (prBoundary, met2 and met3)
top.shapes(layout.layer(235, 4)).insert(db.DBox(0, 0, 20, 10))
pins = [("clk_bx", 69, db.DBox(9.93, 9.5, 10.07, 10)),
        ("data_in", 70, db.DBox(0, 4.7, 0.8, 5.3)),
        ("data_out", 70, db.DBox(19.2, 4.7, 20, 5.3))]
for name, layer, box in pins:
    top.shapes(layout.layer(layer, 16)).insert(box)
    top.shapes(layout.layer(layer, 5)).insert(db.DText(name, box.center().x, box.center().y))

# Fill in a cell of its own, as KLayout streams it from a DEF
fill = layout.create_cell("handoff_block_DEF_FILL")
layer, datatype = (int(number) for number in sys.argv[2].split("/"))
fill.shapes(layout.layer(layer, datatype)).insert(db.DBox(5, 2, 7, 4))
top.insert(db.CellInstArray(fill.cell_index(), db.Trans()))

layout.write(sys.argv[1])
