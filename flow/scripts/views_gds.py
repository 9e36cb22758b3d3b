"""The hand-off GDS of a level: its routed layout, with every macro's own GDS in it.

usage: views_gds.py LAYOUT.gds OUTPUT.gds REPORT SOURCE.gds...
"""

import shutil
import sys

import klayout.db as db


def own(layout, cell):
    """The cell's own shapes, merged, by layer, and its instances as a set."""
    shapes = {}
    for layer in layout.layer_indexes():
        if not cell.shapes(layer).is_empty():
            shapes[layout.get_info(layer).to_s()] = db.Region(cell.shapes(layer)).merged()
    instances = {(layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.na, instance.nb,
                  str(instance.da), str(instance.db)) for instance in cell.each_inst()}
    return shapes, instances


def flat(layout, cell):
    """The cell's shapes, flattened, by layer."""
    found = {}
    for layer in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(layer))
        if not region.is_empty():
            found[layout.get_info(layer).to_s()] = region
    return found


def alike(first, second):
    return first.keys() == second.keys() and all((first[name] ^ second[name]).is_empty() for name in first)


# The flow's merge adds the shapes and subcells of like-named cells of the two SRAMs together,
# which doubles them without changing the geometry, so cells are compared by geometry: like-named
# cells one by one, and flat where their subcells differ.
def same(layout, cell, original, source, known):
    if cell.name in known:
        return known[cell.name]
    shapes, instances = own(layout, cell)
    source_shapes, source_instances = own(original, source)
    result = alike(shapes, source_shapes) and instances == source_instances and all(
        original.cell(name) is not None and same(layout, layout.cell(name), original, original.cell(name), known)
        for name in {instance[0] for instance in instances})
    if not result:
        result = alike(flat(layout, cell), flat(original, source))
    known[cell.name] = result
    return result


def empty_cells(layout):
    """Cells that are instantiated and hold no shape anywhere below them."""
    return sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty() and cell.parent_cells())


layout_path, output_path, report_path = sys.argv[1:4]
sources = sys.argv[4:]

layout = db.Layout()
layout.read(layout_path)
lines = []
merge = []
stale = []
allowed = set()

# each macro against its source
#
# A macro cell with the geometry of its source is kept, and a missing or empty one is read in. One
# that differs fails, since the level was then built with another version of the macro.
for source in sources:
    original = db.Layout()
    original.read(source)
    top = original.top_cell()
    allowed.update(empty_cells(original))
    held = layout.cell(top.name)
    if held is None or held.bbox().empty():
        lines.append(f"{top.name}: {'missing' if held is None else 'empty'}, merged from {source}")
        merge.append(source)
    elif not same(layout, held, original, top, {}):
        lines.append(f"{top.name}: differs from {source}, so the layout was built with another version of it")
        stale.append(top.name)
    else:
        lines.append(f"{top.name}: held as in {source}")

if merge:
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for source in merge:
        layout.read(source, options)
    layout.write(output_path)
else:
    shutil.copyfile(layout_path, output_path)

# empty cell references in what was written, but for cells that are empty in their source too
written = layout if merge else db.Layout()
if not merge:
    written.read(output_path)
tops = [cell.name for cell in written.top_cells()]
empty = empty_cells(written)
unexpected = [name for name in empty if name not in allowed]
lines.append(f"top cells: {' '.join(tops)}")
lines.append(f"cells: {written.cells()}")
lines.append(f"empty cells, also empty in their source: {len(empty) - len(unexpected)} {' '.join(sorted(set(empty) - set(unexpected)))}".rstrip())
lines.append(f"empty cells: {len(unexpected)} {' '.join(unexpected)}".rstrip())

with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
if unexpected or stale or len(tops) != 1:
    sys.exit(1)
