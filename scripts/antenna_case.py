#!/usr/bin/env python3
"""Antenna test layout: two inverters on long Metal3 wires, each with a diode."""

import argparse
import os

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
VIA3 = (49, 0)
METAL4 = (50, 0)

# Pin centres from the kit's LEF (sg13g2_inv_1 A, sg13g2_antennanp A)
INVERTER_PIN = (0.47, 1.685)
DIODE_PIN = (0.505, 1.9)
WIRE_UM = 400.0


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def stack(cell, layout, x, y, top):
    """Vias and landing pads from Metal1 up to the given metal at a point."""
    levels = [(VIA1, METAL2), (VIA2, METAL3), (VIA3, METAL4)]
    box(cell, layout, METAL1, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    for via, metal in levels[:top]:
        box(cell, layout, via, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(cell, layout, metal, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    args = parser.parse_args()

    library = db.Layout()
    library.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell("antenna_case")
    masters = {}
    for name in ("sg13g2_inv_1", "sg13g2_antennanp"):
        cell = layout.create_cell(name)
        cell.copy_tree(library.cell(name))
        masters[name] = cell.cell_index()

    # Row 0: the diode joins the wire only through Metal4, so the gate
    # carries the whole Metal3 wire on its own (one violation on Metal3).
    # Row 1: the diode sits beside the pin on Metal2 (no violation).
    for row, diode_layer in ((0, 4), (1, 2)):
        y = row * 20.0
        top.insert(db.DCellInstArray(masters["sg13g2_inv_1"], db.DTrans(0, y)))
        pin_x, pin_y = INVERTER_PIN[0], INVERTER_PIN[1] + y
        stack(top, layout, pin_x, pin_y, 2)
        box(top, layout, METAL3, pin_x - 0.1, pin_y - 0.1, pin_x + WIRE_UM, pin_y + 0.1)
        if diode_layer == 4:
            diode_x = pin_x + WIRE_UM + 5.0
            top.insert(db.DCellInstArray(masters["sg13g2_antennanp"], db.DTrans(diode_x - DIODE_PIN[0], y + INVERTER_PIN[1] - DIODE_PIN[1])))
            stack(top, layout, diode_x, pin_y, 3)
            stack(top, layout, pin_x + WIRE_UM - 0.1, pin_y, 3)
            box(top, layout, METAL4, pin_x + WIRE_UM - 0.3, pin_y - 0.2, diode_x + 0.2, pin_y + 0.2)
        else:
            diode_x = pin_x + 3.0
            top.insert(db.DCellInstArray(masters["sg13g2_antennanp"], db.DTrans(diode_x - DIODE_PIN[0], y + INVERTER_PIN[1] - DIODE_PIN[1])))
            stack(top, layout, diode_x, pin_y, 1)
            box(top, layout, METAL2, pin_x - 0.2, pin_y - 0.2, diode_x + 0.2, pin_y + 0.2)

    layout.write(args.output)


if __name__ == "__main__":
    main()
