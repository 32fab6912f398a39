import os

import pya

# A top that places the partition's empty abstract cell, as a GDS step that
# found no partition GDS would leave it.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lmr_top")
block = layout.create_cell("lmr_part")
top.shapes(layout.layer(8, 0)).insert(pya.Box(0, 0, 8264640, 1735020))
top.insert(pya.CellInstArray(block.cell_index(), pya.Trans(pya.Point(11520, 362880))))
layout.write(os.environ["CASE_GDS"])
