# Move the fill that KLayout's DEF reader puts in cell <top>_DEF_FILL into the top cell itself, where
# sign-off takes shapes that no instance of the database accounts for (fill, in the design's top cell).
# Usage: $PYTHON_EXE flow/flatten_fill.py GDS   (rewrites GDS in place; fails if it holds no fill cell)
import sys
import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
fill_name = top.name + "_DEF_FILL"
fill = layout.cell(fill_name)
if fill is None:
    sys.exit(f"flatten_fill: {path} has no cell {fill_name}")
instances = [inst for inst in top.each_inst() if inst.cell_index == fill.cell_index()]
if len(instances) != 1:
    sys.exit(f"flatten_fill: {fill_name} is placed {len(instances)} times in {top.name}, once expected")
shapes = sum(fill.shapes(layer).size() for layer in layout.layer_indexes())
instances[0].flatten()
layout.delete_cell(fill.cell_index())
moved = sum(top.shapes(layer).size() for layer in layout.layer_indexes()
            if layout.get_info(layer).datatype == 22)
if moved != shapes:
    sys.exit(f"flatten_fill: {shapes} fill shapes, {moved} on datatype 22 of {top.name} after flattening")
layout.write(path)
print(f"flatten_fill: {shapes} fill shapes moved into {top.name}")
