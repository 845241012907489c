#!/usr/bin/env python3
"""Long wires on bare gates for the strict antenna check"""

import argparse

import klayout.db as db

# Kit layers (layer, datatype) as the antenna deck reads them
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
DIODE_RECOGNITION = (99, 31)

# The deck counts GatPoly over Activ as gate, here 0.2 x 0.5 um, and any Activ outside GatPoly and pSD
# as a diode. Each 100 um Metal1 wire of 0.5 um gives a ratio of 500 against the limit of 200.
GATE_LENGTH = 0.2
GATE_WIDTH = 0.5
WIRE_LENGTH = 100.0
WIRE_WIDTH = 0.5
ROW_PITCH = 10.0

# Ant.b_Metal1 to Ant.b_TopMetal2, once for each of the two gates
STRICT_VIOLATIONS = 14
KIT_VIOLATIONS = 7


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def gate_with_wire(cell, layout, y):
    # draw the transistor, its poly run out onto field oxide to a contact
    box(cell, layout, ACTIV, -0.5, y, 0.5 + GATE_LENGTH, y + GATE_WIDTH)
    box(cell, layout, GATPOLY, 0, y - 0.2, GATE_LENGTH, y + GATE_WIDTH + 0.6)
    box(cell, layout, GATPOLY, -0.1, y + GATE_WIDTH + 0.6, GATE_LENGTH + 0.1, y + GATE_WIDTH + 1.0)
    contact_y = y + GATE_WIDTH + 0.72
    box(cell, layout, CONT, 0.02, contact_y, 0.18, contact_y + 0.16)

    # run the Metal1 wire from the contact to the right
    box(cell, layout, METAL1, -0.05, contact_y - 0.17, WIRE_LENGTH, contact_y + WIRE_WIDTH - 0.17)
    return contact_y - 0.17


def via1(cell, layout, x, y):
    box(cell, layout, VIA1, x + 0.155, y + 0.155, x + 0.345, y + 0.345)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--top", default="antenna_case")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(args.top)

    # first gate: no diode at all, with a Metal2 wire on top of the Metal1 one
    wire_y = gate_with_wire(cell, layout, 0)
    via1(cell, layout, WIRE_LENGTH - WIRE_WIDTH, wire_y)
    box(cell, layout, METAL2, WIRE_LENGTH - WIRE_WIDTH, wire_y, 2 * WIRE_LENGTH, wire_y + WIRE_WIDTH)

    # Join the second gate's wire to a 1 um2 diode only through a Metal2 jumper. The kit's deck then
    # takes the net as protected and passes it, and the stricter deck must still flag it.
    wire_y = gate_with_wire(cell, layout, ROW_PITCH)
    jumper_end = WIRE_LENGTH + 2.0
    via1(cell, layout, WIRE_LENGTH - WIRE_WIDTH, wire_y)
    box(cell, layout, METAL2, WIRE_LENGTH - WIRE_WIDTH, wire_y, jumper_end, wire_y + WIRE_WIDTH)
    via1(cell, layout, jumper_end - WIRE_WIDTH, wire_y)
    box(cell, layout, METAL1, jumper_end - WIRE_WIDTH, wire_y - 1.5, jumper_end, wire_y + WIRE_WIDTH)
    diode_left = jumper_end - 0.75
    box(cell, layout, ACTIV, diode_left, wire_y - 2.5, diode_left + 1.0, wire_y - 1.5)
    box(cell, layout, DIODE_RECOGNITION, diode_left, wire_y - 2.5, diode_left + 1.0, wire_y - 1.5)
    box(cell, layout, CONT, diode_left + 0.42, wire_y - 1.9, diode_left + 0.58, wire_y - 1.74)
    box(cell, layout, METAL1, diode_left + 0.25, wire_y - 2.0, jumper_end, wire_y - 1.4)

    layout.write(args.output)
    print(f"antenna_long_wire: {args.top} written to {args.output}, "
          f"{STRICT_VIOLATIONS} violations expected from the stricter deck, {KIT_VIOLATIONS} from the kit's")


if __name__ == "__main__":
    main()
