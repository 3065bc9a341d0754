#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_strict_cases.py    Small layouts for the self-test of the GDS antenna check
# ----------------------------------------------------------------------------
#
# Writes three GDS files, each with one sg13g2_inv_1 from the kit's cell
# library and a Metal1 wire of 0.33 x 200 um on its input (66 um2 against a
# gate area of 0.2418 um2, a ratio of about 273 against the limit of 200):
#   bare.gds    the wire alone                          -> a marker
#   diode.gds   an sg13g2_antennanp joined by the wire  -> no marker
#   short.gds   a wire of 0.33 x 20 um, no diode        -> no marker
# The cells are read from the kit at run time; nothing of the kit is kept.

import argparse
from pathlib import Path

import klayout.db as db

METAL1 = (8, 0)


def build(cells_gds: Path, out: Path, length: float, diode: bool) -> None:
    library = db.Layout()
    library.read(str(cells_gds))
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell("antenna_case")
    for name, x in (("sg13g2_inv_1", 0.0), ("sg13g2_antennanp", -20.0)):
        if name == "sg13g2_antennanp" and not diode:
            continue
        source = library.cell(name)
        if source is None:
            raise SystemExit(f"FAIL  no cell {name} in {cells_gds}")
        target = layout.create_cell(name)
        target.copy_tree(source)
        top.insert(db.DCellInstArray(target.cell_index(), db.DTrans(x, 0.0)))
    metal1 = layout.layer(*METAL1)
    # From the input pin of the inverter (0.31 to 0.625, 1.52 to 1.85) to the left
    top.shapes(metal1).insert(db.DBox(0.625 - length, 1.52, 0.625, 1.85))
    out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(out))
    print(f"written: {out}")


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", type=Path, required=True, help="the kit's standard-cell GDS")
    parser.add_argument("--out", type=Path, required=True, help="folder of the three layouts")
    arguments = parser.parse_args()
    build(arguments.cells, arguments.out / "bare.gds", 200.0, False)
    build(arguments.cells, arguments.out / "diode.gds", 200.0, True)
    build(arguments.cells, arguments.out / "short.gds", 20.0, False)


if __name__ == "__main__":
    main()
