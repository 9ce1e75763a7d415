"""Copies the pin shapes of a GDS from the pin datatype to the drawing datatype."""

import argparse

import klayout.db as db

# sky130 metal layers and their pin datatype; drawing is datatype 20
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72, "li1": 67}
PIN = 16
DRAWING = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        shapes = top.shapes(pin)
        for shape in shapes.each():
            top.shapes(drawing).insert(shape)
            copied += 1
    layout.write(args.target)
    print(f"{copied} pin shapes of {top.name} copied to datatype {DRAWING}")
    if copied == 0:
        raise SystemExit("no pin shapes found")


if __name__ == "__main__":
    main()
