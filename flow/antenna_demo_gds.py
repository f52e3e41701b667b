# A bad input for the strict antenna check: one sg13g2_inv_1 whose input A carries a 100 x 99 um Metal1 plate
# and no diode, a ratio of about 40,000 against the kit's 200 (Ant.b_Metal1).
# Usage: $PYTHON_EXE flow/antenna_demo_gds.py OUT.gds   (top cell antenna_demo)
import os
import sys
import klayout.db as db

out = sys.argv[1]
cells = db.Layout()
cells.read(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds"))
layout = db.Layout()
layout.dbu = cells.dbu
top = layout.create_cell("antenna_demo")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(cells.cell("sg13g2_inv_1"))
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
metal1 = layout.layer(8, 0)
# Pin A's Metal1 lies at x 0.31 to 0.625, y 1.52 to 1.85 (the cell's LEF): a strip from it to the plate
top.shapes(metal1).insert(db.DBox(-1.0, 1.60, 0.45, 1.80))
top.shapes(metal1).insert(db.DBox(-101.0, -48.0, -1.0, 51.0))
layout.write(out)
print(f"antenna_demo_gds: wrote {out}")
