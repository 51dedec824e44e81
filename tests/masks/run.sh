#!/usr/bin/env bash
# Mask comparison of a revised GDS with its base

set -u

usage="usage: tests/masks/run.sh [--plant LAYER/DATATYPE] [--fixed LAYERS] BASE.gds REVISED.gds"
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/checks}/masks
python=${PYTHON_EXE:-python3}
plant=""
fixed=""
layouts=()

fail() {
  echo "masks: FAIL $*"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --plant) plant=${2:?$usage}; shift 2 ;;
    --fixed) fixed=${2:?$usage}; shift 2 ;;
    -*) echo "$usage"; exit 1 ;;
    *) layouts+=("$1"); shift ;;
  esac
done
[ ${#layouts[@]} -eq 2 ] || { echo "$usage"; exit 1; }
base=${layouts[0]}
revised=${layouts[1]}

# Check the inputs
for file in "$base" "$revised" "$root/tests/masks/compare.py"; do
  [ -f "$file" ] || fail "missing $file"
done
"$python" -c "import klayout.db" 2> /dev/null || fail "$python has no klayout module"
mkdir -p "$work" || fail "cannot create $work"

# Plant one 2 um square in the middle of a copy of the revised layout
if [ -n "$plant" ]; then
  [[ "$plant" =~ ^[0-9]+/[0-9]+$ ]] || fail "not a layer/datatype: $plant"
  planted=$work/planted.gds
  echo "masks: writing $planted with a 2 um square on $plant"
  "$python" - "$revised" "$planted" "$plant" <<'PLANT' || fail "cannot plant a shape in $revised"
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layer, datatype = (int(part) for part in sys.argv[3].split("/"))
top = layout.top_cell()
middle = top.bbox().center()
size = int(1.0 / layout.dbu)
top.shapes(layout.layer(layer, datatype)).insert(db.Box(middle.x - size, middle.y - size, middle.x + size, middle.y + size))
layout.write(sys.argv[2])
print(f"masks: planted at ({middle.x * layout.dbu:.3f} {middle.y * layout.dbu:.3f}) um in {top.name}")
PLANT
  revised=$planted
fi

# Compare the layouts layer by layer
log=$work/compare.log
[ -n "$plant" ] && log=$work/planted.log
echo "masks: comparing $revised with $base"
timeout 900 "$python" "$root/tests/masks/compare.py" "$base" "$revised" --fixed "$fixed" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "time-out"
last=$(tail -n 1 "$log")

# Expect the planted square to fail the comparison on its own layer
if [ -n "$plant" ]; then
  if [ "$status" -eq 1 ] && [[ "$last" = "masks: FAIL "*" fixed layers changed: "* ]] &&
     grep -q "^masks: *$plant .* 1 .*FIXED$" "$log"; then
    echo "masks: PASS fault caught, the planted shape on $plant fails the comparison"
    exit 0
  fi
  echo "masks: FAIL fault missed, expected the fixed layer $plant to fail (see $log)"
  exit 1
fi

[ "$status" -eq 0 ] && [[ "$last" = "masks: PASS "* ]] && exit 0
[[ "$last" = "masks: FAIL "* ]] || fail "comparison ended with exit $status (see $log)"
exit 1
