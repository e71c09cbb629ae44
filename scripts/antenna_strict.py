# ============================================================================
# antenna_strict.py : summary of a strict antenna report
# ============================================================================

# Reads the KLayout report of the strict antenna deck (flow/signoff.mk,
# antenna-strict) and prints each marker with its rule, its gate's box and
# its net's highest ratio. Exits 1 on any marker, 2 on a report that is
# missing or names no category, since a deck that ran to its end lists every
# rule it checked.
#
# Usage: python antenna_strict.py REPORT LABEL

import os
import sys

import klayout.db  # noqa: F401, binds the geometry types of report values
import klayout.rdb as rdb

path, label = sys.argv[1], sys.argv[2]
if not os.path.isfile(path):
    print(f"antenna_strict: {label}: no report {path}")
    sys.exit(2)
report = rdb.ReportDatabase("")
report.load(path)

categories = list(report.each_category())
if not categories:
    print(f"antenna_strict: {label}: report {path} names no category")
    sys.exit(2)

names = {category.rdb_id(): category.name() for category in categories}
cells = {cell.rdb_id(): cell.name() for cell in report.each_cell()}

# Each marker is a gate's polygon with the net's ratios as values; the line
# gives the rule, the gate's box and the highest ratio among the values
markers = 0
for item in report.each_item():
    markers += 1
    box = "?"
    ratios = []
    for value in item.each_value():
        if value.is_polygon():
            box = str(value.polygon().bbox())
        elif value.is_box():
            box = str(value.box())
        elif value.is_float():
            ratios.append(value.float())
    if markers <= 200:
        top = f"{max(ratios):.1f}" if ratios else "?"
        print(f"antenna_strict: {label}: {names.get(item.category_id(), '?')} in "
              f"{cells.get(item.cell_id(), '?')}, gate {box}, ratio up to {top}")
print(f"antenna_strict: {label}: {markers} markers in {len(categories)} categories")
sys.exit(1 if markers else 0)
