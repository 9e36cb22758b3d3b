"""A copy of a level's GDS with one fault for views_gds.py.

usage: views_bad_gds.py LAYOUT.gds OUTPUT.gds emptied|changed|empty [CELL]

emptied: the macro cell loses its shapes and subcells, as when a merge finds no GDS for it.
changed: one of its shapes is removed, as in a layout built with another version of it.
empty: the top cell gets an instance of a new cell without shapes.
"""

import sys

import klayout.db as db

layout_path, output_path, fault = sys.argv[1:4]
layout = db.Layout()
layout.read(layout_path)
if fault == "emptied":
    cell = layout.cell(sys.argv[4])
    cell.clear_shapes()
    cell.clear_insts()
elif fault == "changed":
    macro = layout.cell(sys.argv[4])
    shape = next(shape for index in [macro.cell_index()] + list(macro.called_cells())
                 for layer in layout.layer_indexes() for shape in layout.cell(index).shapes(layer).each()
                 if shape.is_box() or shape.is_polygon() or shape.is_path())
    shape.shapes().erase(shape)
else:
    top = layout.top_cell()
    planted = layout.create_cell("planted_empty_cell")
    top.insert(db.CellInstArray(planted.cell_index(), db.Trans()))
layout.write(output_path)
print(f"{fault} planted in {output_path}")
