#!/usr/bin/env bash
# Hold buffer share, core utilization and cell count of a layout

set -u

usage="usage: tests/physical/run.sh [--hold-limit PCT] [--hold-prefix PREFIX] [--outline FILE] [--taps N]
       [--planned-cells N] [--size-tolerance PCT] [--utilization-tolerance POINTS]
       [--max-cells N] [--max-cell-area UM2] [--max-hold-cells N] LAYOUT.def"
root=$(cd "$(dirname "$0")/../.." && pwd)
hold_limit=6
hold_prefix=hold
outline=$root/flow/outline.mk
taps=""
planned=39000
size_tolerance=""
utilization_tolerance=""
max_cells=""
max_cell_area=""
max_hold_cells=""
layout=""

fail() {
  echo "physical: FAIL ${layout##*/}: $*"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --hold-limit) hold_limit=${2:?$usage}; shift 2 ;;
    --hold-prefix) hold_prefix=${2:?$usage}; shift 2 ;;
    --outline) outline=${2:?$usage}; shift 2 ;;
    --taps) taps=${2:?$usage}; shift 2 ;;
    --planned-cells) planned=${2:?$usage}; shift 2 ;;
    --size-tolerance) size_tolerance=${2:?$usage}; shift 2 ;;
    --utilization-tolerance) utilization_tolerance=${2:?$usage}; shift 2 ;;
    --max-cells) max_cells=${2:?$usage}; shift 2 ;;
    --max-cell-area) max_cell_area=${2:?$usage}; shift 2 ;;
    --max-hold-cells) max_hold_cells=${2:?$usage}; shift 2 ;;
    -*) echo "$usage"; exit 1 ;;
    *) [ -z "$layout" ] || { echo "$usage"; exit 1; }; layout=$1; shift ;;
  esac
done
[ -n "$layout" ] || { echo "$usage"; exit 1; }
for value in "$hold_limit" "$planned" $size_tolerance $utilization_tolerance $taps $max_cells $max_cell_area \
  $max_hold_cells; do
  [[ "$value" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "not a number: $value"
done

# Check the inputs
[ -f "$layout" ] || fail "missing $layout"
[ -f "$outline" ] || fail "missing outline $outline"
command -v openroad > /dev/null || fail "openroad not found"
lefs=$(cd "$root" && printf 'show:\n\t@echo $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(MACRO_LEFS)\n' |
  make -s --no-print-directory -f flow/kit.mk -f - show) || fail "cannot read flow/kit.mk"
for file in $lefs; do
  [ -f "$file" ] || fail "missing $file"
done

# Take TAPS from the RTL's default unless given
if [ -z "$taps" ]; then
  taps=$(sed -n 's/^ *parameter int TAPS = \([0-9]*\).*/\1/p' "$root/rtl/utr.sv" | head -n 1)
  [ -n "$taps" ] || fail "no TAPS default in rtl/utr.sv"
fi

# Measure
work=${BUILD_DIR:-$root/build/checks}/physical
mkdir -p "$work"
log=$work/$(basename "${layout%.*}").log
echo "physical: reading $layout with outline $outline"
PHYSICAL_LEFS="$lefs" PHYSICAL_DEF=$layout PHYSICAL_OUTLINE=$outline PHYSICAL_HOLD_PREFIX=$hold_prefix \
PHYSICAL_HOLD_LIMIT=$hold_limit PHYSICAL_PLANNED_CELLS=$planned PHYSICAL_SIZE_TOLERANCE=$size_tolerance \
PHYSICAL_TARGET_UTILIZATION=52 PHYSICAL_UTILIZATION_TOLERANCE=$utilization_tolerance PHYSICAL_TAPS=$taps \
PHYSICAL_MAX_CELLS=$max_cells PHYSICAL_MAX_CELL_AREA=$max_cell_area PHYSICAL_MAX_HOLD_CELLS=$max_hold_cells \
  timeout 900 openroad -no_init -threads 4 -exit "$root/tests/physical/figures.tcl" > "$log" 2>&1
status=$?
grep '^PHYSICAL:' "$log" | sed 's/^PHYSICAL: /physical: /'
[ "$status" -eq 124 ] && fail "time-out"
grep -q '^PHYSICAL: PASS$' "$log" && [ "$status" -eq 0 ] || {
  grep -q '^PHYSICAL: FAIL' "$log" || tail -n 5 "$log"
  fail "see $log"
}
echo "physical: PASS ${layout##*/}"
