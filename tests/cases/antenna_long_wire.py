#!/usr/bin/env python3
"""Bad input of the GDS antenna check: one gate of 0.5 um2 whose poly is joined, through a
contact, to 150 um2 of Metal1 with no diode or driver on the net (ratio 300 against the
limit of 200). With --diode, a contacted n-diffusion of 0.36 um2 is joined to the wire's far
end on Metal1, which protects the gate, and the check must pass. Writes the GDS named on the
command line; the top cell is escalante."""
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0)}


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("escalante")

    def box(name, x1, y1, x2, y2):
        layer = layout.layer(*LAYERS[name])
        top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    box("Activ", 0.0, 0.0, 2.0, 1.0)      # device area, no contacts on it
    box("GatPoly", 0.75, -0.5, 1.25, 2.5)  # gate 0.5 x 1.0 um over the active area
    box("GatPoly", 0.6, 2.0, 1.4, 2.8)     # landing pad on field oxide
    box("Cont", 0.84, 2.24, 1.16, 2.56)
    box("Metal1", 0.7, 2.1, 1.3, 2.7)
    box("Metal1", 0.8, 2.1, 300.8, 2.6)    # 300 x 0.5 um wire
    if "--diode" in sys.argv[2:]:
        box("Activ", 300.0, 2.05, 300.6, 2.65)
        box("Cont", 300.14, 2.19, 300.46, 2.51)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
