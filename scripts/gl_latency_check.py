#!/usr/bin/env python3
# ============================================================================
# gl_latency_check.py : gate-level latencies against RTL and limits
# ============================================================================

import argparse
import re
import sys

# Limits of the interface specification, section 5.9
FIGURES = [
    ("playout_latency_cycles", 12),
    ("ref_latency_cycles", 4),
    ("ref_latency_spread_cycles", 0),
]

# command-line arguments
parser = argparse.ArgumentParser()
parser.add_argument("rtl_log")
parser.add_argument("gate_log")
parser.add_argument("--table", help="file for the result table")
args = parser.parse_args()

failures = []


# one run's status and figures
def read_run(path, label):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        failures.append(f"{label}: {error}")
        return {}
    status = re.findall(r"^exit status (\d+)$", text, flags=re.M)
    if not status:
        failures.append(f"{label}: the run left no exit status")
    elif status[-1] == "124":
        failures.append(f"{label}: the run timed out")
    elif status[-1] != "0":
        failures.append(f"{label}: the simulator exited with status {status[-1]}")
    for line in re.findall(r"^BENCH FAIL.*$", text, flags=re.M):
        failures.append(f"{label}: {line}")
    if not re.search(r"^BENCH PASS$", text, flags=re.M):
        failures.append(f"{label}: no BENCH PASS")
    figures = {}
    for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, flags=re.M):
        figures[name] = value
    return figures


rtl = read_run(args.rtl_log, "RTL")
gate = read_run(args.gate_log, "gate level")

# gate level against RTL, limits
rows = [f"{'Figure':<28}{'RTL':>6}{'Gate level':>12}{'Limit':>8}"]
for name, limit in FIGURES:
    rtl_value = rtl.get(name)
    gate_value = gate.get(name)
    rows.append(f"{name:<28}{rtl_value or '--':>6}{gate_value or '--':>12}{limit:>8}")
    if rtl_value is None:
        failures.append(f"RTL: no FIGURE {name}")
    if gate_value is None:
        failures.append(f"gate level: no FIGURE {name}")
        continue
    if rtl_value is not None and int(gate_value) != int(rtl_value):
        failures.append(f"{name}: gate level {gate_value}, RTL {rtl_value}")
    if int(gate_value) > limit:
        failures.append(f"{name}: gate level {gate_value} exceeds {limit}")

# table and verdict
print("\n".join(rows))
if args.table:
    with open(args.table, "w") as handle:
        handle.write("\n".join(rows) + "\n")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("PASS gate-level latencies equal the RTL's and meet the limits")
