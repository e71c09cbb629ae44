# ============================================================================
# handoff_gds.py : jbs_top.gds against the signed-off layout
# ============================================================================

import hashlib
import json
import os
import subprocess
import sys

import klayout.db as db

part = os.environ["CHECK_PART"]
failures = 0


def verdict(item, passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {part}/{item}  {text}", flush=True)
    failures += not passed


def need(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"missing file {path}")
    return path


try:
    view = need(os.environ["CHECK_GDS"])
    signed = need(os.environ["CHECK_SIGNED_GDS"])
    report = json.load(open(need(os.environ["CHECK_REPORT"])))

    digest = hashlib.sha256(open(signed, "rb").read()).hexdigest()
    names = [name for name, value in report["inputs"].items() if value == digest]
    verdict("signed", bool(names), f"{signed} is sign-off's input {names[0]}" if names
            else f"{signed} is none of sign-off's inputs")

    layout = db.Layout()
    layout.read(view)
    tops = [cell.name for cell in layout.top_cells()]
    verdict("top", tops == ["jbs_top"], f"top cells {' '.join(tops) or 'none'}, "
            f"{layout.cells()} cells, {layout.layers()} layers, database unit {layout.dbu} um")

    # strmcmp exits non-zero on any difference in cells, instances, shapes,
    # layers or properties; the first differences go to the log
    command = [os.environ.get("CHECK_STRMCMP", "strmcmp"), "--max-count=20", view, signed]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith("ERROR")] or lines
    verdict("compare", result.returncode == 0 and not lines,
            f"strmcmp exit {result.returncode}, " + (f"first {errors[0]}" if errors else "no differences"))

except Exception as error:
    verdict("run", False, str(error) or type(error).__name__)
    sys.exit(1)

sys.exit(1 if failures else 0)
