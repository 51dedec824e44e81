#!/usr/bin/env bash
# Net comparison of a rerouted layout with its base

set -u

usage="usage: tests/reroute/run.sh [--move-wire MICRONS] --nets CHANGED --lef TECH.lef BASE.def REROUTED.def"
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/checks}/reroute
fixed=Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1
allowed=Metal1,Via1,Metal2,Via2,Metal3
shift_microns=""
nets=""
lef=""
layouts=()

fail() {
  echo "reroute: FAIL $*"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --move-wire) shift_microns=${2:?$usage}; shift 2 ;;
    --nets) nets=${2:?$usage}; shift 2 ;;
    --lef) lef=${2:?$usage}; shift 2 ;;
    -*) echo "$usage"; exit 1 ;;
    *) layouts+=("$1"); shift ;;
  esac
done
[ ${#layouts[@]} -eq 2 ] && [ -n "$nets" ] && [ -n "$lef" ] || { echo "$usage"; exit 1; }
base=${layouts[0]}
rerouted=${layouts[1]}

# Check the inputs
for file in "$base" "$rerouted" "$nets" "$lef" "$root/eco/compare_def.py"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot create $work"

# Move the first Metal4 wire of a held net east in a copy of the rerouted layout
if [ -n "$shift_microns" ]; then
  [[ "$shift_microns" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "not a number: $shift_microns"
  moved=$work/moved_wire.def
  echo "reroute: writing $moved with the first upright Metal4 wire of a held net moved east by $shift_microns um"
  awk -v shift="$shift_microns" -v list="$nets" '
    BEGIN { while ((getline name < list) > 0) changed[name] = 1 }
    $1 == "UNITS" && $2 == "DISTANCE" { step = int(shift * $4 + 0.5) }
    $1 == "NETS" { inside = 1 }
    $1 == "END" && $2 == "NETS" { inside = 0 }
    inside && $1 == "-" { net = $2 }
    inside && !done && !(net in changed) && ($1 == "NEW" || $2 == "ROUTED") {
      first = ($1 == "NEW") ? 2 : 3
      if ($first == "Metal4" && $(first + 1) == "(" && $(first + 5) == "(" && $(first + 6) == "*") {
        print "reroute: wire before " $0 > "/dev/stderr"
        $(first + 2) = sprintf("%d", $(first + 2) + step)
        print "reroute: wire after  " $0 > "/dev/stderr"
        print "reroute: net " net > "/dev/stderr"
        $0 = "      " $0
        done = 1
      }
    }
    { print }
    END { exit done ? 0 : 1 }' "$rerouted" > "$moved" 2> "$work/moved_wire.txt"
  status=$?
  sed 's/  */ /g' "$work/moved_wire.txt"
  [ "$status" -eq 0 ] || fail "no upright Metal4 wire of a held net found in $rerouted"
  rerouted=$moved
fi

# Compare the nets
log=$work/compare.log
[ -n "$shift_microns" ] && log=$work/moved_wire.log
echo "reroute: comparing the nets of $rerouted with $base"
timeout 600 python3 "$root/eco/compare_def.py" "$base" "$rerouted" --lef "$lef" --changed "$nets" \
  --allowed "$allowed" --fixed-layers "$fixed" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "time-out"
last=$(tail -n 1 "$log")

# Expect the moved wire to show up as a held net that differs on Metal4
if [ -n "$shift_microns" ]; then
  if [ "$status" -eq 1 ] && [[ "$last" = "compare: FAIL "*"held nets differ"*"fixed layers Metal4" ]]; then
    echo "reroute: PASS fault caught, the moved wire fails the comparison"
    exit 0
  fi
  echo "reroute: FAIL fault missed, expected a held net to differ on Metal4 (see $log)"
  exit 1
fi

[ "$status" -eq 0 ] && [[ "$last" = "compare: PASS "* ]] && exit 0
[[ "$last" = "compare: FAIL "* ]] || fail "comparison ended with exit $status (see $log)"
exit 1
