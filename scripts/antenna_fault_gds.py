#!/usr/bin/env python3
"""A small GDS of four gates on the kit's layers, for the strict antenna count to fail on.

Each gate is 0.5 um2 of GatPoly over Activ, with a poly contact, a Metal1 pad of 1 um2 and a Metal2
wire 1 um wide. Cumulative ratios at Metal2, with no diode joined:
  A  298  no diode                                  over 1.1 times the limit of 200: fails
  B  208  no diode                                  within 1.1 times the limit: stands
  C  298  a diode that joins the wire only on Metal3 (the kit's own count passes it): fails
  D  298  a diode that joins the wire on Metal2     passes
so the count must report two gates over, at x = 1 and 21 um, and one standing, at x = 11 um.

usage: antenna_fault_gds.py OUT.gds   (with the klayout module, as $PYTHON_EXE has)
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fault")
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (
    layout.layer(number, 0) for number in (1, 5, 6, 8, 19, 10, 29, 30))


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


def gate(x, wire_length):
    box(ACTIV, x, 0, x + 2, 1)
    box(GATPOLY, x + 0.75, -0.5, x + 1.25, 3)
    box(CONT, x + 0.91, 2.2, x + 1.07, 2.36)
    box(METAL1, x + 0.5, 1.8, x + 1.5, 2.8)
    box(VIA1, x + 0.9, 2.2, x + 1.09, 2.39)
    box(METAL2, x + 0.5, 1.8, x + 1.5, 1.8 + wire_length)


def diode(x, y, joined_on):
    """An n-type Activ diode of 1 um2 beside the wire at height y, joined on Metal2 or Metal3."""
    box(ACTIV, x + 3, y, x + 4, y + 1)
    box(CONT, x + 3.42, y + 0.42, x + 3.58, y + 0.58)
    box(METAL1, x + 3, y, x + 4, y + 1)
    box(VIA1, x + 3.4, y + 0.4, x + 3.59, y + 0.59)
    if joined_on == "Metal2":
        box(METAL2, x + 1, y, x + 4, y + 1)
    else:
        box(METAL2, x + 3, y, x + 4, y + 1)
        box(VIA2, x + 3.4, y + 0.4, x + 3.59, y + 0.59)
        box(METAL3, x + 1, y, x + 4, y + 1)
        box(VIA2, x + 0.9, y + 0.4, x + 1.09, y + 0.59)


gate(0, 148)
gate(10, 103)
gate(20, 148)
diode(20, 100, "Metal3")
gate(30, 148)
diode(30, 100, "Metal2")
layout.write(sys.argv[1])
