"""Writes the strict antenna check's failing case: one transistor gate whose
Metal1 plate (30 x 30 um, 900 um2 on a 0.065 um2 gate, a ratio near 13,800)
reaches an antenna diode only through Metal2. The kit's deck counts the net
as protected, whose limit is then 20,000; the strict check counts the plate
before the diode joins, against 200, and must fail on Ant.b_Metal1.

Run in KLayout: klayout -b -r make_case.py -rd out=OUT.gds
Layer numbers are the kit's (Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0,
Metal2 10/0, Via1 19/0, diode recognition 99/31).
"""
import pya as db

ly = db.Layout()
ly.dbu = 0.001
top = ly.create_cell("antenna_case")
L = {name: ly.layer(n, d) for name, (n, d) in {
    "activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0),
    "metal2": (10, 0), "via1": (19, 0), "diode": (99, 31)}.items()}


def box(layer, x1, y1, x2, y2):
    top.shapes(L[layer]).insert(db.DBox(x1, y1, x2, y2))


# transistor: 0.13 um poly across a 0.5 um active stripe
box("activ", 0.0, 0.0, 2.0, 0.5)
box("gatpoly", 0.935, -0.3, 1.065, 1.4)
# poly head with a contact, under the Metal1 plate
box("gatpoly", 0.8, 1.0, 1.2, 1.4)
box("cont", 0.92, 1.12, 1.08, 1.28)
box("metal1", 0.8, 1.0, 31.0, 31.0)
# antenna diode 2 x 2 um, its own Metal1 pad, joined to the plate on Metal2
box("activ", 40.0, 10.0, 42.0, 12.0)
box("diode", 40.0, 10.0, 42.0, 12.0)
box("cont", 40.92, 10.92, 41.08, 11.08)
box("metal1", 40.7, 10.7, 41.3, 11.3)
box("via1", 40.905, 10.905, 41.095, 11.095)
box("via1", 29.905, 10.905, 30.095, 11.095)
box("metal2", 29.7, 10.7, 41.3, 11.3)
ly.write(out)  # noqa: F821, set by klayout -rd
