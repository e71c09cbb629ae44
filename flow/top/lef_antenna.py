# ============================================================================
# lef_antenna.py : antenna areas on the pins of a LEF abstract
# ============================================================================

# write_abstract_lef leaves out antenna areas, so the level above would take
# every input for a net without gates and every output for a net without a
# driver. Each signal pin gets the gate area and diffusion area that its net
# reaches in the block (ANTENNA_ODB): the standard cells' from the kit's LEF,
# a partition's from the areas that its own abstract carries. This serves
# the partition's abstract, read by the top's router, and the top's hand-off
# abstract.

import os
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ANTENNA_ODB"])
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
    sys.exit(f"lef_antenna: only {len(with_gates)} of {len(inputs)} inputs reach a gate")

# Lines after each signal pin's USE
path = os.environ["ANTENNA_LEF"]
lines = open(path).read().split("\n")
if any("ANTENNA" in line for line in lines):
    sys.exit(f"lef_antenna: {path} already has antenna areas")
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

# Every signal pin of the database must be found, and no other
lef_pins = sum(1 for line in lines if re.match(r"\s*USE SIGNAL ;", line))
if annotated != len(areas) or lef_pins != len(areas):
    sys.exit(f"lef_antenna: {annotated} of {len(areas)} signal pins found in {path}, which has {lef_pins}")
open(path, "w").write("\n".join(written))
print(f"lef_antenna: {annotated} pins, {len(with_gates)} of {len(inputs)} inputs reach a gate")
