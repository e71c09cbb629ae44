# ============================================================================
# check_tm2_spacing.py : TopMetal2 spacing beside wide lines
# ============================================================================

import argparse
import os
import sys

# limits in um
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


# TopMetal2 layer from the map
def topmetal2_layer(map_path):
    with open(map_path) as file:
        for line in file:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    raise LookupError(f"no TopMetal2 NET layer in {map_path}")


def check(gds_path, cell_name, map_path):
    import klayout.db as db

    for path in (gds_path, map_path):
        if not os.path.isfile(path):
            raise FileNotFoundError(f"missing file {path}")
    layer, datatype = topmetal2_layer(map_path)

    layout = db.Layout()
    layout.read(gds_path)
    cell = layout.cell(cell_name)
    if cell is None:
        raise LookupError(f"no cell {cell_name} in {gds_path}")
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise LookupError(f"no TopMetal2 layer {layer}/{datatype} in {gds_path}")

    # merged TopMetal2 shapes
    metal = db.Region(cell.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        raise LookupError(f"no TopMetal2 shapes under {cell_name}")

    # An opening by half the limit removes every part that is 5 um wide or
    # narrower, which leaves the lines wider than the limit.
    def dbu(um):
        return int(round(um / layout.dbu))

    half = dbu(WIDE_UM / 2)
    wide = metal.sized(-half).sized(half) & metal

    # Shielding is off, because a wide line shields its neighbour behind its
    # own copy in the wide layer, which hides every pair of wide lines. The
    # projection metric keeps a marker to the parallel run alone, and one
    # database unit more makes the run longer than the limit.
    pairs = metal.separation_check(wide, dbu(SPACE_UM), metrics=db.Metrics.Projection, shielded=False,
                                   min_projection=dbu(RUN_UM) + 1)

    # Each pair is found from both sides when both lines are wide.
    markers = pairs.polygons()
    markers.merge()

    print(f"TopMetal2 {layer}/{datatype} under {cell_name} in {gds_path}")
    print(f"  {metal.count()} shapes, {wide.count()} wider than {WIDE_UM} um")

    # violations, space and run
    violations = []
    for marker in markers.each():
        box = marker.bbox()
        found = [pair for pair in pairs.each() if box.contains(pair.bbox().center())]
        space = min(pair.distance() for pair in found) * layout.dbu
        run = max(max(pair.first.length(), pair.second.length()) for pair in found) * layout.dbu
        violations.append((box.left * layout.dbu, box.bottom * layout.dbu,
                           box.right * layout.dbu, box.top * layout.dbu, space, run))
    for left, bottom, right, top, space, run in sorted(violations):
        print(f"violation ({left:.3f}, {bottom:.3f}) - ({right:.3f}, {top:.3f}) um: "
              f"space {space:.3f} um over {run:.3f} um")
    print(f"{len(violations)} violations of space {SPACE_UM} um beside lines wider than "
          f"{WIDE_UM} um over runs longer than {RUN_UM} um")
    return len(violations)


def main():
    pdk_root = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside wide lines")
    parser.add_argument("gds")
    parser.add_argument("cell")
    parser.add_argument("--map", default=os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout",
                                                      "tech", "sg13g2.map"))
    arguments = parser.parse_args()
    try:
        violations = check(arguments.gds, arguments.cell, arguments.map)
    except Exception as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
