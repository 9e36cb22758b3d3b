"""A copy of the top's GDS without the antenna diodes that the top places itself.

usage: bad_gds.py LAYOUT.gds OUTPUT.gds TOP

The diodes inside the partitions and the SRAMs stay, so the nets that the top's diodes protect,
those into the partitions among them, are left bare.
"""

import sys

import klayout.db as db

layout_path, output_path, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(layout_path)
top = layout.cell(top_name)
diode = layout.cell_by_name("sg13g2_antennanp")
removed = 0
for instance in list(top.each_inst()):
    if instance.cell_index == diode:
        instance.delete()
        removed += 1
if not removed:
    sys.exit(f"no sg13g2_antennanp in {top_name}")
layout.write(output_path)
print(f"{top_name}: {removed} antenna diodes removed")
