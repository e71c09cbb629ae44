# ============================================================================
# handoff_liberty.py : supply pins of a timing view as pg_pin
# ============================================================================

import re
import sys

path, volts = sys.argv[1], float(sys.argv[2])
with open(path) as handle:
    text = handle.read()

# supplies written as plain inputs
supplies = {"VDD": ("primary_power", volts), "VSS": ("primary_ground", 0.0)}
for name, (kind, _) in supplies.items():
    pattern = re.compile(r'( *)pin\("%s"\) \{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n\s*\}' % name)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"handoff_liberty: {len(found)} plain pins {name} in {path}, expected 1")
    text = pattern.sub(lambda m: f'{m.group(1)}pg_pin("{name}") {{\n{m.group(1)}  voltage_name : {name};\n'
                                 f'{m.group(1)}  pg_type : {kind};\n{m.group(1)}}}', text)

# voltage map after the library's opening line
opening = re.search(r'^library *\([^)]*\) *\{\n', text, re.M)
if opening is None:
    sys.exit(f"handoff_liberty: no library group in {path}")
maps = "".join(f"  voltage_map({name}, {value:.2f});\n" for name, (_, value) in supplies.items())
text = text[:opening.end()] + maps + text[opening.end():]

with open(path, "w") as handle:
    handle.write(text)
print(f"handoff_liberty: VDD and VSS of {path} written as pg_pin at {volts:.2f} V")
