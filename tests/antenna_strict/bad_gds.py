"""Writes a small GDS that breaks the antenna rules: one transistor gate with no
diode, joined by a contact to a Metal1 wire 500 um long (a metal to gate area
ratio of about 1,150, where the rule allows 200). Run by klayout -b -r with
-rd out=FILE."""
import pya as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
layers = {name: layout.layer(number, 0) for name, number in
          (("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8))}

def box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))

box("Activ", 0.0, 0.0, 1.0, 1.0)
box("GatPoly", 0.435, -0.3, 0.565, 1.5)
box("GatPoly", 0.3, 1.3, 0.7, 1.7)
box("Cont", 0.42, 1.42, 0.58, 1.58)
box("Metal1", 0.3, 1.35, 500.0, 1.65)
layout.write(out)  # noqa: F821, given by -rd
