import os
import re
import sys

import pya

gds_path = os.environ["HANDOFF_GDS"]
top_name = os.environ["HANDOFF_TOP"]
block_name = os.environ["HANDOFF_BLOCK"]
block_lef = os.environ["HANDOFF_BLOCK_LEF"]


def fail(message):
    print(f"GDS CHECK FAILED: {message}")
    sys.exit(1)


with open(block_lef) as handle:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.MULTILINE)
if not size:
    fail(f"{block_lef} gives no SIZE")
lef_width, lef_height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
layout.read(gds_path)
top_names = [cell.name for cell in layout.top_cells()]
if top_names != [top_name]:
    fail(f"{gds_path} has top cell(s) {' '.join(top_names) or 'none'}, not {top_name}")
top = layout.cell(top_name)
block = layout.cell(block_name)
if block is None:
    fail(f"{gds_path} has no cell {block_name}")

# PARTITION CELL
# The partition stands in the top's layout as an empty abstract until the
# GDS step merges its own GDS, which must then fill exactly its LEF outline.
placed = sum(1 for instance in top.each_inst() if instance.cell.name == block_name)
if placed == 0:
    fail(f"{top_name} places no {block_name}")
shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
children = block.child_instances()
if shapes == 0 or children == 0:
    fail(f"cell {block_name} in {gds_path} has {shapes} shapes and {children} cell instances")
box = block.dbbox()
if abs(box.left) > 0.005 or abs(box.bottom) > 0.005 or abs(box.width() - lef_width) > 0.005 \
        or abs(box.height() - lef_height) > 0.005:
    fail(f"cell {block_name} spans {box}, its LEF {lef_width} by {lef_height}")
print(f"GDS CHECK PASSED: {top_name} places {placed} {block_name}, whose cell holds {shapes} shapes "
      f"and {children} cell instances in {box.width():g} by {box.height():g} um")
