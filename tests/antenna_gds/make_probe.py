"""Writes a one-gate layout for the GDS antenna check's own test.

The gate (0.13 x 1.0 um of poly over active) joins a Metal2 plate of 140 um2,
a ratio of about 1,078. The variants differ in its diode:

  none    no diode: the check must fail
  joined  an n diode joined on Metal1 at the gate's pad: it must pass
  late    the same diode joined only through Metal3, after the plate: the
          kit's own deck passes it, and the check must fail
  near    no diode and a plate of 27.3 um2, a ratio of about 211: it stands
          within 1.1 times the limit of 200, and the check must pass

Run with the Python that has the klayout module: make_probe.py OUT.gds VARIANT
"""
import sys

import klayout.db as db


def main(path, variant):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_probe")

    def box(layer, x1, y1, x2, y2, datatype=0):
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))

    activ, gatpoly, cont, metal1, via1, metal2, via2, metal3 = 1, 5, 6, 8, 19, 10, 29, 30
    box(activ, 0, 0, 1.0, 1.0)
    box(gatpoly, 0.435, -0.5, 0.565, 2.0)
    box(cont, 0.41, 1.5, 0.59, 1.68)
    box(metal1, 0.3, 1.4, 0.7, 1.8)
    box(via1, 0.4, 1.5, 0.59, 1.69)
    box(metal2, 0.0, 1.3, 39.0 if variant == "near" else 200.0, 2.0)
    if variant == "joined":
        box(activ, 2.0, 1.0, 3.0, 2.0)
        box(99, 1.9, 0.9, 3.1, 2.1, 31)
        box(cont, 2.4, 1.4, 2.58, 1.58)
        box(metal1, 0.3, 1.3, 2.7, 1.8)
    elif variant == "late":
        # the diode above the plate with its own stack up to Metal3, and the
        # gate's Via2, bridged on Metal3
        box(activ, 2.0, 3.0, 3.0, 4.0)
        box(99, 1.9, 2.9, 3.1, 4.1, 31)
        box(cont, 2.4, 3.4, 2.58, 3.58)
        box(metal1, 2.3, 3.3, 2.7, 3.7)
        box(via1, 2.4, 3.4, 2.59, 3.59)
        box(metal2, 2.3, 3.3, 2.7, 3.7)
        box(via2, 2.4, 3.4, 2.59, 3.59)
        box(via2, 0.4, 1.5, 0.59, 1.69)
        box(metal3, 0.3, 1.4, 2.7, 3.7)
    elif variant not in ("none", "near"):
        raise SystemExit(f"unknown variant {variant}")
    layout.write(path)


if __name__ == "__main__":
    main(*sys.argv[1:])
