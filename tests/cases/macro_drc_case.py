"""Layouts for make macro-drc-test (scripts/macro_drc.py)

Writes three GDS files into the folder given, each with the kit's 32x256
SRAM (read from $PDK_ROOT at run time) placed at (10, 10) um in a top cell:
- good.gds: the macro alone;
- bad_via.gds: a via3 0.1 um from the macro's own via3 at (5.53, 4.85) um
  in its power ring's corner, on the ring's met3 and met4, where via3.2
  wants 0.2 um; signoff's black-box view of the macro has no via there;
- bad_pin.gds: a met3 pin shape (datatype 16, no drawn met3) 0.16 um below
  the macro's outer met3 ring, where m3.2 wants 0.3 um.
"""

import os
import sys

import klayout.db as db

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
ORIGIN = (10.0, 10.0)


def build(path, extra):
    source = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_sram_macros/gds",
                          MACRO + ".gds")
    layout = db.Layout()
    layout.read(source)
    macro = layout.cell(MACRO)
    if macro is None:
        sys.exit("macro_drc_case: %s has no cell %s" % (source, MACRO))
    top = layout.create_cell("macro_drc_case")
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DVector(*ORIGIN))))
    for layer, datatype, (x1, y1, x2, y2) in extra:
        box = db.DBox(ORIGIN[0] + x1, ORIGIN[1] + y1, ORIGIN[0] + x2, ORIGIN[1] + y2)
        top.shapes(layout.layer(layer, datatype)).insert(box)
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    build(os.path.join(folder, "good.gds"), [])
    build(os.path.join(folder, "bad_via.gds"), [(70, 44, (5.83, 4.85, 6.03, 5.05))])
    build(os.path.join(folder, "bad_pin.gds"), [(70, 16, (3.0, -0.5, 5.0, 1.2))])
    print("macro_drc_case: good.gds, bad_via.gds and bad_pin.gds in " + folder)


if __name__ == "__main__":
    main()
