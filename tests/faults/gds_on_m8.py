"""deliberate test bug: a strap on M8 (80/0 in the kit's map) is added to the
final GDS, so check_gds_layers must fail. Run with $PYTHON_EXE."""

import klayout.db as db

GDS = "build/flow/6_final.gds"

layout = db.Layout()
layout.read(GDS)
top = layout.top_cells()[0]
m8 = layout.layer(80, 0)
top.shapes(m8).insert(db.DBox(10.0, 10.0, 10.4, 60.0))
layout.write(GDS)
print(f"fault: one M8 shape added to {top.name}")
