#!/usr/bin/env python3
"""Writes the bad input of the metal-gap check's self-test: a GDS of one cell,
metal_gaps_case, with gaps under 18 nm planted at short edges on M1 to M3 and
gaps of 18 nm and more beside them, on the kit's database unit of 0.25 nm.

    metal_gaps_case.py OUT.gds

Prints each layer with the number of gaps planted under 18 nm; the self-test
of flow/checks/metal_gaps.py compares its markers with these counts. The GDS
is written at test time and is not kept in the repository.
"""

import sys

import pya

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}


def main():
    layout = pya.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("metal_gaps_case")
    index = {name: layout.layer(*pair) for name, pair in LAYERS.items()}

    def box(layer, x1, y1, x2, y2):
        """A rectangle, corners in nm."""
        cell.shapes(index[layer]).insert(pya.DBox(x1 / 1e3, y1 / 1e3, x2 / 1e3, y2 / 1e3))

    # M3 (vertical wires 18 nm wide), planted: two line ends facing each
    # other 10 nm apart, and a line end 14 nm from the side of a via's
    # landing pad (18 x 36 nm) on the next track
    box("M3", 0, 0, 18, 500)
    box("M3", 0, 510, 18, 1000)
    box("M3", 2000, 0, 2018, 500)
    box("M3", 2032, 200, 2068, 218)
    # M3, kept: two long wires 18 nm apart side by side, and two line ends
    # 31 nm apart
    box("M3", 4000, 0, 4018, 1000)
    box("M3", 4036, 0, 4054, 1000)
    box("M3", 6000, 0, 6018, 500)
    box("M3", 6000, 531, 6018, 1000)

    # M2 (horizontal wires), planted: two line ends 12 nm apart
    box("M2", 0, 3000, 500, 3018)
    box("M2", 512, 3000, 1000, 3018)
    # M2, kept: line ends 20 nm apart
    box("M2", 2000, 3000, 2500, 3018)
    box("M2", 2520, 3000, 3000, 3018)

    # M1, planted: two corners 10 nm apart in x and in y (14.1 nm)
    box("M1", 0, 6000, 18, 6100)
    box("M1", 28, 6110, 46, 6210)
    # M1, kept: two wires 18 nm apart
    box("M1", 2000, 6000, 2018, 6500)
    box("M1", 2036, 6000, 2054, 6500)

    layout.write(sys.argv[1])
    print("M1 1")
    print("M2 1")
    print("M3 2")


if __name__ == "__main__":
    main()
