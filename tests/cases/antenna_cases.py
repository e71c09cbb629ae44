# ============================================================================
# antenna_cases.py : small layouts for the strict antenna check
# ============================================================================

# Writes two layouts, made at run time from the kit's standard-cell GDS
# (read from $PDK_ROOT, not copied): an sg13g2_inv_1 whose input A carries
# 200 x 0.5 um of Metal3 through Metal1 and Metal2 stubs, a cumulative ratio
# of about 414 against the gate's 0.2418 um2, with no diode (bad.gds), and
# the same with an sg13g2_antennanp joined to the stub on Metal1 (good.gds).
# The strict check must report the first and pass the second.
#
# Usage: python antenna_cases.py OUT_DIR

import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
out = sys.argv[1]
os.makedirs(out, exist_ok=True)

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def case(name, with_diode):
    layout = db.Layout()
    layout.read(kit)
    top = layout.create_cell("antenna_case")
    inverter = layout.cell("sg13g2_inv_1")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    shapes = {key: top.shapes(layout.layer(*key)) for key in (METAL1, VIA1, METAL2, VIA2, METAL3)}

    # A's Metal1 pin is (310,1520;625,1850) in nm: a via stack on it
    shapes[VIA1].insert(db.Box(370, 1590, 560, 1780))
    shapes[METAL2].insert(db.Box(300, 1500, 1000, 1870))
    shapes[VIA2].insert(db.Box(700, 1590, 890, 1780))
    shapes[METAL3].insert(db.Box(600, 1435, 200600, 1935))

    if with_diode:
        # The diode's A pin holds (380,1130;630,2410); the diode stands to the
        # left of the inverter, its pin joined to A's stub by Metal2
        diode = layout.cell("sg13g2_antennanp")
        top.insert(db.CellInstArray(diode.cell_index(), db.Trans(-2880, 0)))
        shapes[VIA1].insert(db.Box(-2880 + 410, 1590, -2880 + 600, 1780))
        shapes[METAL2].insert(db.Box(-2880 + 300, 1500, 1000, 1870))

    # Keep only the case and the cells it uses
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    path = os.path.join(out, name)
    layout.write(path)
    print(f"antenna_cases: {path}")


case("bad.gds", False)
case("good.gds", True)
