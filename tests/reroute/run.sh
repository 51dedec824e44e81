#!/usr/bin/env bash
# Net comparison of a rerouted layout with its base

set -u

usage="usage: tests/reroute/run.sh [--move-wire MICRONS | --drop-wire] --nets CHANGED --lef LEF [--lef LEF ...] BASE.def REROUTED.def"
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/checks}/reroute
fixed=Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1
allowed=Metal1,Via1,Metal2,Via2,Metal3
shift_microns=""
drop=0
nets=""
lefs=()
layouts=()

fail() {
  echo "reroute: FAIL $*"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --move-wire) shift_microns=${2:?$usage}; shift 2 ;;
    --drop-wire) drop=1; shift ;;
    --nets) nets=${2:?$usage}; shift 2 ;;
    --lef) lefs+=("${2:?$usage}"); shift 2 ;;
    -*) echo "$usage"; exit 1 ;;
    *) layouts+=("$1"); shift ;;
  esac
done
[ ${#layouts[@]} -eq 2 ] && [ -n "$nets" ] && [ ${#lefs[@]} -gt 0 ] || { echo "$usage"; exit 1; }
base=${layouts[0]}
rerouted=${layouts[1]}

# Check the inputs
for file in "$base" "$rerouted" "$nets" "${lefs[@]}" "$root/eco/compare_def.py"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot create $work"

# Move the first Metal4 wire of a held net east in a copy of the rerouted layout
if [ -n "$shift_microns" ]; then
  [[ "$shift_microns" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "not a number: $shift_microns"
  moved=$work/moved_wire.def
  echo "reroute: writing $moved with the first upright Metal4 wire of a held net moved east by $shift_microns um"
  awk -v shift="$shift_microns" -v list="$nets" '
    BEGIN { while ((getline line < list) > 0) { split(line, words); changed[words[1]] = 1 } }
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

# Drop the first Metal2 wire of a changed net that lost no pin, in a copy of the rerouted layout
if [ "$drop" -eq 1 ]; then
  dropped=$work/dropped_wire.def
  echo "reroute: writing $dropped without the first Metal2 wire of a changed net that lost no pin"
  awk -v list="$nets" '
    BEGIN {
      while ((getline line < list) > 0) {
        count = split(line, words)
        keeps = count > 1
        for (word = 2; word <= count; word++) if (substr(words[word], 1, 1) == "-") keeps = 0
        if (keeps) gaining[words[1]] = 1
      }
    }
    $1 == "NETS" { inside = 1 }
    $1 == "END" && $2 == "NETS" { inside = 0 }
    inside && $1 == "-" { net = $2 }
    inside && !done && (net in gaining) && $1 == "NEW" && $2 == "Metal2" && $3 == "(" && $7 == "(" && !/;/ {
      print "reroute: dropped from " net ": " $0 > "/dev/stderr"
      done = 1
      next
    }
    { print }
    END { exit done ? 0 : 1 }' "$rerouted" > "$dropped" 2> "$work/dropped_wire.txt"
  status=$?
  sed 's/  */ /g' "$work/dropped_wire.txt"
  [ "$status" -eq 0 ] || fail "no Metal2 wire of a changed net without lost pins found in $rerouted"
  rerouted=$dropped
fi

# Compare the nets
log=$work/compare.log
[ -n "$shift_microns" ] && log=$work/moved_wire.log
[ "$drop" -eq 1 ] && log=$work/dropped_wire.log
echo "reroute: comparing the nets of $rerouted with $base"
lef_options=()
for lef in "${lefs[@]}"; do
  lef_options+=(--lef "$lef")
done
timeout 600 python3 "$root/eco/compare_def.py" "$base" "$rerouted" "${lef_options[@]}" --changed "$nets" \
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

# Expect the dropped wire to show up as a shape removed away from any lost pin
if [ "$drop" -eq 1 ]; then
  if [ "$status" -eq 1 ] && [[ "$last" = "compare: FAIL "*"lose shapes away from their lost pins"* ]]; then
    echo "reroute: PASS fault caught, the dropped wire fails the comparison"
    exit 0
  fi
  echo "reroute: FAIL fault missed, expected a changed net to lose a shape away from its lost pins (see $log)"
  exit 1
fi

[ "$status" -eq 0 ] && [[ "$last" = "compare: PASS "* ]] && exit 0
[[ "$last" = "compare: FAIL "* ]] || fail "comparison ended with exit $status (see $log)"
exit 1
