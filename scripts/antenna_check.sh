#!/usr/bin/env bash
# ============================================================================
# antenna_check.sh : kit antenna deck with diodes judged per layer
# ============================================================================
set -euo pipefail

gds=$1
cell=$2
out=$(realpath -m "$3")
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
python=${PYTHON_EXE:-python3}

for file in "$gds" "$deck"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing file $file"
    exit 1
  fi
done
mkdir -p "$out"

# The kit's deck clears a net of the gate rules once a diode joins it on
# any layer, so a gate that a partition drives through long top-level wires
# passes even when its diode is joined only above them. The copy counts a
# layer's ratio only where no diode is joined up to that layer, and keeps
# the limits of the kit's rule file.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$(dirname "$deck")'|" \
    "$deck" > "$out/antenna.drc"
changed=$(diff "$deck" "$out/antenna.drc" | grep -c '^>' || true)
if [ "$changed" -ne 4 ]; then
  echo "FAIL the per-layer copy of the antenna deck changed $changed lines, expected 4"
  exit 1
fi

rm -f "$out/antenna.lyrdb"
if ! klayout -b -r "$out/antenna.drc" -rd input="$(realpath "$gds")" -rd topcell="$cell" \
     -rd report="$out/antenna.lyrdb" -rd threads="${ANTENNA_THREADS:-4}" > "$out/antenna.log" 2>&1; then
  echo "FAIL klayout stopped (see $out/antenna.log)"
  exit 1
fi
"$python" "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" "$out/antenna.log"
