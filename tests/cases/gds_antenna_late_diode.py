# =============================================================================
# gds_antenna_late_diode.py : a gate whose diode joins only on Metal4
# =============================================================================
# Run as a KLayout macro: klayout -b -r THIS -rd out=FILE.gds
# The gate's 0.26 um2 sees 80 um2 of Metal3 before Metal4 reaches the diode,
# so the ratio on Metal3 is 309 against 200. The kit's own deck passes it.

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("gds_antenna_late_diode")


def draw(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(*layer)).insert(pya.DBox(x1, y1, x2, y2))


ACTIV, GATPOLY, CONT = (1, 0), (5, 0), (6, 0)
METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)

# Transistor and its gate contact
draw(ACTIV, 0.0, 0.0, 1.0, 2.0)
draw(GATPOLY, 0.40, -0.30, 0.53, 3.00)
draw(CONT, 0.385, 2.50, 0.545, 2.66)

# Stack to a long Metal3 wire
for layer in (METAL1, METAL2):
    draw(layer, 0.30, 2.40, 0.70, 2.80)
for layer in (VIA1, VIA2):
    draw(layer, 0.40, 2.50, 0.60, 2.70)
draw(METAL3, 0.30, 2.40, 200.30, 2.80)

# Metal4 jumper down to a 1 um2 diode
draw(VIA3, 200.00, 2.50, 200.20, 2.70)
draw(METAL4, 199.90, 2.40, 200.30, 10.80)
for layer in (METAL3, METAL2, METAL1):
    draw(layer, 199.90, 10.40, 200.30, 10.80)
for layer in (VIA3, VIA2, VIA1):
    draw(layer, 200.00, 10.50, 200.20, 10.70)
draw(CONT, 200.02, 10.52, 200.18, 10.68)
draw(ACTIV, 199.60, 10.10, 200.60, 11.10)

layout.write(out)
