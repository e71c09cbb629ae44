# ============================================================================
# antenna_strip_diodes.py : top GDS without its antenna diodes
# ============================================================================

# Writes the bad input of make antenna-check-bad: every sg13g2_antennanp
# placed in the top cell is removed, so that the nets they protect break
# the antenna rules.

import sys

import klayout.db as db


def main(source, target, cell_name):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(cell_name)
    diode = layout.cell("sg13g2_antennanp")
    if top is None or diode is None:
        print(f"FAIL no cell {cell_name} or sg13g2_antennanp in {source}")
        return 1
    removed = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == diode.cell_index():
            instance.delete()
            removed += 1
    if removed == 0:
        print(f"FAIL no diode placed in {cell_name}")
        return 1
    layout.write(target)
    print(f"removed {removed} diodes from {cell_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
