# ============================================================================
# handoff_lef.py : jbs_top.lef read back against the final database
# ============================================================================

import hashlib
import json
import os
import sys
import tempfile

import odb

part = os.environ["CHECK_PART"]
failures = 0


def verdict(item, passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {part}/{item}  {text}", flush=True)
    failures += not passed


def named(names):
    names = sorted(names)
    return f" ({', '.join(names[:3] + (['...'] if len(names) > 3 else []))})" if names else ""


def need(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"missing file {path}")
    return path


# The readers log through the tool's own streams, so the file descriptors
# are redirected to catch their warnings
def captured(function, *arguments):
    sys.stdout.flush()
    saved = [os.dup(1), os.dup(2)]
    with tempfile.TemporaryFile() as file:
        os.dup2(file.fileno(), 1)
        os.dup2(file.fileno(), 2)
        try:
            result = function(*arguments)
        finally:
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            for descriptor in saved:
                os.close(descriptor)
        file.seek(0)
        text = file.read().decode(errors="replace")
    print(text, end="")
    return result, text


def messages(text):
    return [line for line in text.splitlines() if "[WARNING" in line or "[ERROR" in line]


def boxes(pins, scale):
    found = set()
    for pin in pins:
        for box in pin.getGeometry() if isinstance(pin, odb.dbMPin) else pin.getBoxes():
            layer = box.getTechLayer()
            found.add((layer.getName() if layer else "-",
                       *(round(value * scale) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))))
    return found


try:
    # ========================================================================
    # Final database
    # ========================================================================

    odb_path = need(os.environ["CHECK_ODB"])
    report = json.load(open(need(os.environ["CHECK_REPORT"])))
    digest = hashlib.sha256(open(odb_path, "rb").read()).hexdigest()
    signed = [name for name, value in report["inputs"].items() if value == digest]
    verdict("database", bool(signed), f"{odb_path} is sign-off's input {signed[0]}" if signed
            else f"{odb_path} is none of sign-off's inputs")

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    block_units = block.getDbUnitsPerMicron()

    # ========================================================================
    # Abstract, over the kit's technology LEF
    # ========================================================================

    abstract = odb.dbDatabase.create()
    _, tech_text = captured(odb.read_lef, abstract, need(os.environ["CHECK_TECH_LEF"]))
    library, lef_text = captured(odb.read_lef, abstract, need(os.environ["CHECK_LEF"]))
    found = messages(tech_text + lef_text)
    verdict("read", library is not None and not found, f"{len(found)} messages from the LEF reader{named(found)}")
    if library is None:
        raise RuntimeError("the LEF reader made no library")

    masters = [master.getName() for master in library.getMasters()]
    master = library.findMaster("jbs_top")
    verdict("macro", master is not None and masters == ["jbs_top"] and master.getType() == "BLOCK",
            f"macros {' '.join(masters)}, class {master.getType() if master else '-'}")
    if master is None:
        raise RuntimeError("no macro jbs_top")

    # Every length in microns
    lef_units = library.getDbUnitsPerMicron()
    size = (master.getWidth() / lef_units, master.getHeight() / lef_units)
    extent = (die.dx() / block_units, die.dy() / block_units)
    verdict("size", size == extent,
            f"{size[0]:.3f} x {size[1]:.3f} um in the LEF, die {extent[0]:.3f} x {extent[1]:.3f} um")

    # ------------------------------------------------------------------------
    # pins
    # ------------------------------------------------------------------------

    pins = {term.getName(): term for term in master.getMTerms()}
    ports = {term.getName(): term for term in block.getBTerms()}
    absent = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    changed = {name for name in set(pins) & set(ports)
               if (pins[name].getIoType(), pins[name].getSigType()) != (ports[name].getIoType(), ports[name].getSigType())}
    verdict("pins/absent", not absent, f"{len(absent)} of {len(ports)} ports without a pin{named(absent)}")
    verdict("pins/extra", not extra, f"{len(extra)} of {len(pins)} pins without a port{named(extra)}")
    verdict("pins/direction", not changed, f"{len(changed)} pins of another direction or use than the port{named(changed)}")

    signals = [name for name in pins if pins[name].getSigType() == "SIGNAL"]
    bare = {name for name in pins if not boxes(pins[name].getMPins(), 1)}
    verdict("shapes", not bare, f"{len(bare)} of {len(pins)} pins without a shape{named(bare)}")

    # Shapes in nanometres, from the die's corner
    moved = set()
    for name in signals:
        if name not in ports:
            continue
        lef_shapes = boxes(pins[name].getMPins(), 1000 / lef_units)
        left, bottom = (round(value * 1000 / block_units) for value in (die.xMin(), die.yMin()))
        block_shapes = {(layer, x0 - left, y0 - bottom, x1 - left, y1 - bottom)
                        for layer, x0, y0, x1, y1 in boxes(ports[name].getBPins(), 1000 / block_units)}
        if lef_shapes != block_shapes:
            moved.add(name)
    verdict("places", not moved, f"{len(moved)} of {len(signals)} signal pins with other shapes than the database's{named(moved)}")

except Exception as error:
    verdict("run", False, str(error) or type(error).__name__)
    sys.exit(1)

sys.exit(1 if failures else 0)
