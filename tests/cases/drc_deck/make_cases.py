"""Generator of the DRC deck's test layouts in this folder (bad_m4.gds, good_m4.gds); rerun it to remake them.

bad_m4.gds: one M4 rectangle 216 x 96 nm, as the slice's SRAM rail vias drew their M4 part before the fix: its
height is four times the 24 nm minimum width, which rule M4.W.3 forbids (two markers, one on each end).
good_m4.gds: the same rectangle 72 nm tall (three times the minimum), as the vias draw it now: no marker.
"""

from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent


def write(name, height_um):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("m4_case")
    top.shapes(layout.layer(40, 0)).insert(db.DBox(1.0, 1.0, 1.216, 1.0 + height_um))
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(str(HERE / name), options)


if __name__ == "__main__":
    write("bad_m4.gds", 0.096)
    write("good_m4.gds", 0.072)
