# Bad input for check_integration.py: an M7 wire of the block in the notch
import klayout.db as db

bounds = top.dbbox()
wire = db.DBox(bounds.right - 20.0, bounds.top - 40.0, bounds.right - 19.968, bounds.top - 10.0)
top.shapes(layout.layer(70, 0)).insert(wire.to_itype(layout.dbu))
