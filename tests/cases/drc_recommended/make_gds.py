"""Write the bad and good inputs of the TopMetal2 wide-line space check.

Each GDS holds one top cell, crake_mer, of TopMetal2 lines (layer 134/0), in
groups 100 um apart:

bad:  two 10 um lines 100 um long, 3 um apart (the core ring's VDD and VSS
      lines at the spacing that broke the kit's rule TM2.bR), and a 10 um line
      beside a 4 um line, 3 um apart over 100 um. Two markers, at (50.00, 11.50)
      and (50.00, 111.50).
good: two 10 um lines 5 um apart over 100 um (the rule's value), two 4 um
      lines 3 um apart over 100 um (neither is wide), and two 10 um lines 3 um
      apart over 40 um (the run is short). No marker.

    python3 make_gds.py OUT_DIR    # writes OUT_DIR/tm2_br_bad.gds and tm2_br_good.gds
"""
import os
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)

# (first width, space, second width, run) per group, in um
BAD = [(10.0, 3.0, 10.0, 100.0), (10.0, 3.0, 4.0, 100.0)]
GOOD = [(10.0, 5.0, 10.0, 100.0), (4.0, 3.0, 4.0, 100.0), (10.0, 3.0, 10.0, 40.0)]


def write(path, groups):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("crake_mer")
    shapes = top.shapes(layout.layer(*TOPMETAL2))
    for index, (first, space, second, run) in enumerate(groups):
        y0 = 100.0 * index
        shapes.insert(kdb.DBox(0.0, y0, run, y0 + first))
        shapes.insert(kdb.DBox(0.0, y0 + first + space, run, y0 + first + space + second))
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "tm2_br_bad.gds"), BAD)
    write(os.path.join(out, "tm2_br_good.gds"), GOOD)


if __name__ == "__main__":
    main()
