#!/usr/bin/env bash
# Power grid comparison of the ECO with the base layout

set -u

usage="usage: tests/grid/run.sh [--move-strap MICRONS] BASE.def ECO.def"
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/checks}/grid
shift_microns=""
layouts=()

fail() {
  echo "grid: FAIL $*"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --move-strap) shift_microns=${2:?$usage}; shift 2 ;;
    -*) echo "$usage"; exit 1 ;;
    *) layouts+=("$1"); shift ;;
  esac
done
[ ${#layouts[@]} -eq 2 ] || { echo "$usage"; exit 1; }
base=${layouts[0]}
eco=${layouts[1]}

# Check the inputs
for file in "$base" "$eco" "$root/tests/grid/compare.py"; do
  [ -f "$file" ] || fail "missing $file"
done
command -v python3 > /dev/null || fail "python3 not found"
mkdir -p "$work" || fail "cannot create $work"

# Move one core Metal5 strap north in a copy of the ECO layout
if [ -n "$shift_microns" ]; then
  [[ "$shift_microns" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "not a number: $shift_microns"
  moved=$work/moved_strap.def
  echo "grid: writing $moved with the first 1.2 um Metal5 strap moved north by $shift_microns um"
  awk -v shift="$shift_microns" '
    $1 == "UNITS" && $2 == "DISTANCE" { step = int(shift * $4 + 0.5) }
    $1 == "SPECIALNETS" { inside = 1 }
    $1 == "END" && $2 == "SPECIALNETS" { inside = 0 }
    inside && !done && $1 == "NEW" && $2 == "Metal5" && $3 == "1200" && $6 == "STRIPE" &&
        $7 == "(" && $11 == "(" {
      print "grid: strap before " $0 > "/dev/stderr"
      $9 = sprintf("%d", $9 + step)
      $13 = sprintf("%d", $13 + step)
      print "grid: strap after  " $0 > "/dev/stderr"
      $0 = "      " $0
      done = 1
    }
    { print }
    END { exit done ? 0 : 1 }' "$eco" > "$moved" 2> "$work/moved_strap.txt"
  status=$?
  sed 's/  */ /g' "$work/moved_strap.txt"
  [ "$status" -eq 0 ] || fail "no 1.2 um Metal5 strap found in $eco"
  eco=$moved
fi

# Compare the special wiring
log=$work/compare.log
[ -n "$shift_microns" ] && log=$work/moved_strap.log
echo "grid: comparing the supply nets of $eco with $base"
timeout 600 python3 "$root/tests/grid/compare.py" "$base" "$eco" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "time-out"
last=$(tail -n 1 "$log")

# Expect the moved strap to show up as exactly one removed and one added Metal5 wire
if [ -n "$shift_microns" ]; then
  removed=$(grep -c '^grid:   removed [^ ]* Metal5 STRIPE width 1.2 ' "$log")
  added=$(grep -c '^grid:   added [^ ]* Metal5 STRIPE width 1.2 ' "$log")
  if [ "$status" -eq 1 ] && [ "$last" = "grid: FAIL 2 differences in the supply grid" ] &&
     [ "$removed" -eq 1 ] && [ "$added" -eq 1 ]; then
    echo "grid: PASS fault caught, the moved strap fails the comparison"
    exit 0
  fi
  echo "grid: FAIL fault missed, expected one removed and one added Metal5 strap (see $log)"
  exit 1
fi

[ "$status" -eq 0 ] && [[ "$last" = "grid: PASS "* ]] && exit 0
[[ "$last" = "grid: FAIL "* ]] || fail "comparison ended with exit $status (see $log)"
exit 1
