#!/usr/bin/env python3
"""Write a small GDS that breaks the metal antenna rule, for the antenna check's self-test.

One n-channel gate, 2 um of GatPoly across 2 um of Activ, is joined through a
contact on field poly to a 30 x 30 um Metal1 plate, with no diffusion on the
net: a Metal1 ratio of about 3,500 against the kit's 200.
"""

import sys

import klayout.db as db

out, top = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell(top)


def box(layer, datatype, x1, y1, x2, y2):
    cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))


box(1, 0, 0.0, 0.0, 2.0, 2.0)        # Activ
box(5, 0, 0.935, -0.5, 1.065, 3.0)   # GatPoly across it, 0.13 um wide
box(5, 0, 0.7, 3.0, 1.3, 3.6)        # field poly under the contact
box(6, 0, 0.92, 3.22, 1.08, 3.38)    # Cont
box(8, 0, 0.0, 3.0, 30.0, 33.0)      # Metal1 plate over the contact
layout.write(out)
