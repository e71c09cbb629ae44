# ============================================================================
# handoff_bad_views.py : hand-off views with one planted fault each
# ============================================================================

import argparse
import json
import os
import re
import shutil

import klayout.db as db

PIN = "stat_tlast"
ARC_PIN = "in0_tlast"
INVERTER = "sg13g2_inv_1"


def text(path):
    with open(path) as file:
        return file.read()


def write(path, content):
    with open(path, "w") as file:
        file.write(content)


# The group that opens at start, up to its closing brace and line end
def group_end(content, start):
    depth = 0
    for index in range(content.index("{", start), len(content)):
        depth += {"{": 1, "}": -1}.get(content[index], 0)
        if depth == 0:
            return content.index("\n", index) + 1
    raise ValueError("unbalanced group")


def without_group(content, opening):
    start = content.index(opening)
    start = content.rindex("\n", 0, start) + 1
    return content[:start] + content[group_end(content, start):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    arguments = parser.parse_args()
    modes = arguments.modes.split()
    slow, typical, fast = arguments.corners.split()

    views = os.path.join(arguments.out, "views")
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(views)
    source = os.path.abspath(arguments.views)
    for name in ["jbs_part.v", "jbs_top.sdc", "jbs_part.sdc"] + [f"{level}_{corner}.spef" for level in ("jbs_top", "jbs_part")
                                                                 for corner in (slow, typical, fast)]:
        os.symlink(os.path.join(source, name), os.path.join(views, name))
    notes = []

    # LEF: one pin renamed
    lef = text(os.path.join(source, "jbs_top.lef"))
    lef, count = re.subn(rf"^(  (?:PIN|END) ){re.escape(PIN)}$", rf"\g<1>{PIN}_renamed", lef, flags=re.M)
    assert count == 2, "pin not found in the LEF"
    write(os.path.join(views, "jbs_top.lef"), lef)
    notes.append(f"LEF: pin {PIN} renamed {PIN}_renamed")

    # Liberty: one pin dropped at the slow corner, one arc at the typical
    # one, and no view at the fast corner
    liberty = text(os.path.join(source, f"jbs_top_{slow}.lib"))
    write(os.path.join(views, f"jbs_top_{slow}.lib"), without_group(liberty, f'pin("{PIN}") {{'))
    notes.append(f"Liberty at {slow}: pin {PIN} dropped")

    liberty = text(os.path.join(source, f"jbs_top_{typical}.lib"))
    start = liberty.index(f'pin("{ARC_PIN}") {{')
    end = group_end(liberty, start)
    write(os.path.join(views, f"jbs_top_{typical}.lib"),
          liberty[:start] + without_group(liberty[start:end], "timing() {") + liberty[end:])
    notes.append(f"Liberty at {typical}: first timing group of {ARC_PIN} dropped")
    notes.append(f"Liberty at {fast}: missing")

    # GDS: the first Metal2 shape of the top cell moved 1 um east
    layout = db.Layout()
    layout.read(os.path.join(source, "jbs_top.gds"))
    top = layout.cell("jbs_top")
    shape = next(iter(top.shapes(layout.layer(10, 0)).each()))
    before = str(shape)
    shape.transform(db.Trans(db.Vector(round(1.0 / layout.dbu), 0)))
    layout.write(os.path.join(views, "jbs_top.gds"))
    notes.append(f"GDS: Metal2 shape {before} of jbs_top moved to {shape}")

    # Netlist: the inputs of the first and last logic inverters swapped
    netlist = text(os.path.join(source, "jbs_top.v"))
    found = [match for match in re.finditer(rf"^ {INVERTER} (\S+) +\((.*?)\);", netlist, flags=re.M | re.S)
             if not match.group(1).startswith("clkload") and ".A(" in match.group(2)]
    chosen = (found[0], found[-1])
    pins = [re.search(r"\.A\(([^()]*)\)", match.group(2)) for match in chosen]
    spans = [(match.start(2) + pin.start(1), match.start(2) + pin.end(1)) for match, pin in zip(chosen, pins)]
    nets = [pin.group(1) for pin in pins]
    assert nets[0] != nets[1]
    netlist = (netlist[:spans[0][0]] + nets[1] + netlist[spans[0][1]:spans[1][0]] + nets[0]
               + netlist[spans[1][1]:])
    write(os.path.join(views, "jbs_top.v"), netlist)
    notes.append(f"netlist: inputs of {chosen[0].group(1)} ({nets[0].strip()}) and {chosen[1].group(1)} "
                 f"({nets[1].strip()}) swapped")

    # Sign-off report: one slack figure changed and one removed
    report = json.load(open(arguments.report))
    report["figures"][f"setup_slack_func_{typical}_ns"] += 1.0
    del report["figures"][f"hold_slack_shift_{slow}_ns"]
    write(os.path.join(arguments.out, "report.json"), json.dumps(report, indent=1))
    notes.append(f"report: setup_slack_func_{typical}_ns 1 ns higher, hold_slack_shift_{slow}_ns removed")

    # Items that must fail beside those that fail on the views themselves.
    # A pin on another net leaves its load without parasitics, so the
    # annotation item may fail with the connections item, marked "also".
    expected = ["lef/pins/absent", "lef/pins/extra", f"lib/{slow}/pins/absent", f"lib/{typical}/arcs",
                f"lib/{fast}/run", "gds/compare"]
    for mode in modes:
        for corner in (slow, typical, fast):
            expected += [f"timing/{mode}/{corner}/spef/top/connections", f"timing/{mode}/{corner}/annotation also"]
    expected += [f"timing/func/{typical}/setup", f"timing/shift/{slow}/hold"]

    lines = ["# Generated by tests/cases/handoff_bad_views.py: items that must fail, or may (also)"]
    lines += [f"# {note}" for note in notes] + sorted(expected)
    write(os.path.join(arguments.out, "expected"), "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
