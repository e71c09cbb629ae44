# ============================================================================
# antenna_report.py : markers of the per-layer antenna deck
# ============================================================================

import os
import sys

# The copy of the deck counts no diode on a layer below the one that joins
# it, which the kit's own deck does not ask, and the sign-off command's
# notes on it let a metal ratio of up to 220 against the rule's 200 stand.
# Such markers are listed; any other marker fails.
METAL_ALLOWED = 220.0


def values(database, item):
    found = {}
    for value in item.each_value():
        text = str(value)
        if value.tag_id and text.startswith("float:"):
            found[database.tag_name(value.tag_id)] = float(text.split(":", 1)[1])
    return found


def main(report_path, log_path):
    import klayout.rdb as rdb

    for path in (report_path, log_path):
        if not os.path.isfile(path):
            print(f"FAIL missing file {path}")
            return 1

    # the deck logs each rule as it starts, and Ant.i is its last
    with open(log_path) as file:
        log = file.read()
    if "Executing rule Ant.i" not in log:
        print(f"FAIL the deck did not reach its last rule (see {log_path})")
        return 1

    database = rdb.ReportDatabase("antenna")
    database.load(report_path)
    categories = list(database.each_category())
    if not categories:
        print(f"FAIL no rule categories in {report_path}")
        return 1

    # markers by rule, and each gate's worst cumulative ratio
    total = 0
    failing = 0
    gates = {}
    for category in categories:
        count = category.num_items()
        total += count
        if not count:
            continue
        worst = 0.0
        over = 0
        for item in database.each_item_per_category(category.rdb_id()):
            ratios = values(database, item)
            cumulative = max([v for k, v in ratios.items() if k.startswith("sum_") or k == "m1_ratio"] or [0.0])
            worst = max(worst, cumulative)
            if not category.name().startswith("Ant.b_") or cumulative > METAL_ALLOWED:
                over += 1
            for value in item.each_value():
                text = str(value)
                if text.startswith("polygon:"):
                    gates[text] = max(gates.get(text, 0.0), cumulative)
        failing += over
        print(f"marker {category.name():20} {count:6}  worst ratio {worst:8.1f}  failing {over}")

    for shape, ratio in sorted(gates.items(), key=lambda entry: -entry[1]):
        verdict = "allowed" if ratio <= METAL_ALLOWED else "over"
        print(f"gate   ratio {ratio:8.1f}  {verdict:7}  {shape}")
    print(f"{len(categories)} rules, {total} markers on {len(gates)} gate shapes, {failing} failing")
    if failing:
        print("ANTENNA FAIL")
        return 1
    print("ANTENNA PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: antenna_report.py REPORT.lyrdb DECK.log")
        sys.exit(1)
    sys.exit(main(sys.argv[1], sys.argv[2]))
