# ============================================================================
# antenna_cases.py  Gates on long wires for the antenna check
# ============================================================================
# Gates on 1 um wide Metal2 wires: at 75 um (ratio 303) one bare, one with a
# diode that only Metal3 joins to the wire and one with a diode on its own
# Metal1, and at 51 um (ratio 207) one bare.
# Run as klayout -zz -r antenna_cases.py -rd out=OUT.gds

import pya as db

ACTIV, GATPOLY, CONT = (1, 0), (5, 0), (6, 0)
METAL1, VIA1, METAL2 = (8, 0), (19, 0), (10, 0)
VIA2, METAL3 = (29, 0), (30, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def gate_on_wire(cell, layout, x, length=75.0):
    # 0.5 x 0.5 um gate, poly pad with a contact, Metal1 pad, wire on Metal2
    box(cell, layout, ACTIV, x, 0.0, x + 0.5, 1.5)
    box(cell, layout, GATPOLY, x - 0.3, 0.5, x + 0.7, 1.0)
    box(cell, layout, GATPOLY, x - 1.2, 0.3, x - 0.2, 1.2)
    box(cell, layout, CONT, x - 0.8, 0.66, x - 0.64, 0.82)
    box(cell, layout, METAL1, x - 1.0, 0.4, x - 0.4, 1.1)
    box(cell, layout, VIA1, x - 0.8, 0.66, x - 0.61, 0.85)
    box(cell, layout, METAL2, x - 1.0, 0.4, x - 0.4, 1.1)
    box(cell, layout, METAL2, x - 1.0, 1.0, x, 1.0 + length)


def diode(cell, layout, x, y):
    # 1 x 1 um n+ diffusion with a contact
    box(cell, layout, ACTIV, x, y, x + 1.0, y + 1.0)
    box(cell, layout, CONT, x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    box(cell, layout, METAL1, x + 0.2, y + 0.2, x + 0.8, y + 0.8)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_cases")

    # bare
    gate_on_wire(top, layout, 0.0)

    # late: diode, Metal1, Via1, Metal2 island, Via2, Metal3 to the wire
    gate_on_wire(top, layout, 20.0)
    diode(top, layout, 23.0, -3.0)
    box(top, layout, VIA1, 23.4, -2.6, 23.6, -2.4)
    box(top, layout, METAL2, 23.2, -2.8, 23.8, -2.2)
    box(top, layout, VIA2, 23.4, -2.6, 23.6, -2.4)
    box(top, layout, METAL3, 18.8, -2.8, 23.8, -2.2)
    box(top, layout, METAL3, 18.8, -2.8, 19.6, 5.0)
    box(top, layout, VIA2, 19.1, 4.5, 19.3, 4.7)

    # early: diode on the gate's Metal1 pad
    gate_on_wire(top, layout, 40.0)
    diode(top, layout, 37.0, -3.0)
    box(top, layout, METAL1, 37.2, -2.8, 39.6, -2.2)
    box(top, layout, METAL1, 39.0, -2.8, 39.6, 1.1)

    # standing: bare, ratio 207
    gate_on_wire(top, layout, 60.0, 51.0)

    layout.write(out)


main()
