# ============================================================================
# handoff_antenna.py : antenna areas on the pins of jbs_top.lef
# ============================================================================

# write_abstract_lef leaves out antenna areas, so a chip-level antenna check
# on the abstract would take every input for a net without gates. Each
# signal pin gets the gate area and diffusion area that its net reaches in
# the block: the standard cells' from the kit's LEF, the partitions' from the
# gate areas that the antenna round gave the partition master.

import os
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["HANDOFF_ODB"])
block = database.getChip().getBlock()


def gate_area(mterm):
    model = mterm.getDefaultAntennaModel()
    return sum(area for area, layer in model.getGateArea()) if model else 0.0


def diff_area(mterm):
    return sum(area for area, layer in mterm.getDiffArea())


# Areas by pin
areas = {}
for bterm in block.getBTerms():
    if bterm.getSigType() != "SIGNAL":
        continue
    gates = 0.0
    diffusion = 0.0
    for iterm in bterm.getNet().getITerms():
        mterm = iterm.getMTerm()
        if mterm.getIoType() == "INPUT":
            gates += gate_area(mterm)
        diffusion += diff_area(mterm)
    areas[bterm.getName()] = (gates, diffusion)

inputs = [name for name in areas if block.findBTerm(name).getIoType() == "INPUT"]
with_gates = [name for name in inputs if areas[name][0] > 0.0]
if len(with_gates) < len(inputs) // 2:
    sys.exit(f"handoff_antenna: only {len(with_gates)} of {len(inputs)} inputs reach a gate")

# Lines after each signal pin's USE
path = os.environ["HANDOFF_LEF"]
lines = open(path).read().split("\n")
written = []
pin = None
annotated = 0
for line in lines:
    written.append(line)
    match = re.match(r"\s*PIN (\S+)$", line)
    if match:
        pin = match.group(1)
        continue
    if pin in areas and re.match(r"\s*USE SIGNAL ;", line):
        gates, diffusion = areas[pin]
        if diffusion > 0.0:
            written.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        if gates > 0.0:
            written.append("    ANTENNAMODEL OXIDE1 ;")
            written.append(f"      ANTENNAGATEAREA {gates:.4f} ;")
        annotated += 1
        pin = None

if annotated != len(areas):
    sys.exit(f"handoff_antenna: {annotated} of {len(areas)} signal pins found in {path}")
open(path, "w").write("\n".join(written))
print(f"handoff_antenna: {annotated} pins, {len(with_gates)} of {len(inputs)} inputs reach a gate")
