#!/usr/bin/env bash
# Hold buffer share, core utilization, cell count and spare clusters of a layout

set -u

usage="usage: tests/physical/run.sh [--hold-limit PCT] [--hold-prefix PREFIX] [--outline FILE] [--taps N]
       [--planned-cells N] [--target-utilization PCT] [--size-tolerance PCT] [--utilization-tolerance POINTS]
       [--max-cells N] [--max-cell-area UM2] [--max-hold-cells N] [--spares auto|base|metal-only]
       [--spare-mix CELL:N,...] [--max-spare-distance UM] [--max-spare-area-pct PCT]
       [--drop-cluster NN|worst|all] LAYOUT.def"
root=$(cd "$(dirname "$0")/../.." && pwd)
hold_limit=6
hold_prefix=hold
outline=$root/flow/outline.mk
taps=""
planned=36165
target_utilization=52
size_tolerance=""
utilization_tolerance=""
max_cells=""
max_cell_area=""
max_hold_cells=""
spares=auto
spare_mix=nand2_1:2,nor2_1:2,and2_1:2,or2_1:2,inv_1:2,buf_2:1,mux2_1:1,xor2_1:1,a21oi_1:1,o21ai_1:1,sdfrbpq_1:1,antennanp:2
max_spare_distance=200
max_spare_area_pct=3
drop=""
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
    --target-utilization) target_utilization=${2:?$usage}; shift 2 ;;
    --size-tolerance) size_tolerance=${2:?$usage}; shift 2 ;;
    --utilization-tolerance) utilization_tolerance=${2:?$usage}; shift 2 ;;
    --max-cells) max_cells=${2:?$usage}; shift 2 ;;
    --max-cell-area) max_cell_area=${2:?$usage}; shift 2 ;;
    --max-hold-cells) max_hold_cells=${2:?$usage}; shift 2 ;;
    --spares) spares=${2:?$usage}; shift 2 ;;
    --spare-mix) spare_mix=${2:?$usage}; shift 2 ;;
    --max-spare-distance) max_spare_distance=${2:?$usage}; shift 2 ;;
    --max-spare-area-pct) max_spare_area_pct=${2:?$usage}; shift 2 ;;
    --drop-cluster) drop=${2:?$usage}; shift 2 ;;
    -*) echo "$usage"; exit 1 ;;
    *) [ -z "$layout" ] || { echo "$usage"; exit 1; }; layout=$1; shift ;;
  esac
done
[ -n "$layout" ] || { echo "$usage"; exit 1; }
for value in "$hold_limit" "$planned" "$target_utilization" $size_tolerance $utilization_tolerance $taps $max_cells $max_cell_area \
  $max_hold_cells "$max_spare_distance" "$max_spare_area_pct"; do
  [[ "$value" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "not a number: $value"
done
[[ "$spares" =~ ^(auto|base|metal-only)$ ]] || fail "unknown spares mode $spares"
[[ "$spare_mix" =~ ^[a-z0-9_]+:[0-9]+(,[a-z0-9_]+:[0-9]+)*$ ]] || fail "spare mix $spare_mix is not CELL:N,..."
if [ -n "$drop" ]; then
  [[ "$drop" =~ ^([0-9]{2,}|worst|all)$ ]] || fail "--drop-cluster takes a cluster number, worst or all, not $drop"
  [ "$spares" = base ] || fail "--drop-cluster needs --spares base"
fi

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

work=${BUILD_DIR:-$root/build/checks}/physical
mkdir -p "$work" || fail "cannot create $work"

# Take spare clusters out of a copy of the layout, which the check must then fail
if [ -n "$drop" ]; then
  command -v python3 > /dev/null || fail "python3 not found"
  copy=$work/$(basename "${layout%.*}")_without_$drop.def
  case "$drop" in
    worst) dropped="the spare cluster whose loss moves logic farthest from the rest" ;;
    all) dropped="every spare cluster" ;;
    *) dropped="spare cluster c$drop" ;;
  esac
  echo "physical: writing $copy without $dropped"
  timeout 600 python3 "$root/tests/physical/drop_cluster.py" --lefs "$lefs" --cluster "$drop" "$layout" "$copy" ||
    fail "cannot write $copy"
  layout=$copy
fi

# Measure
log=$work/$(basename "${layout%.*}").log
echo "physical: reading $layout with outline $outline"
PHYSICAL_LEFS="$lefs" PHYSICAL_DEF=$layout PHYSICAL_OUTLINE=$outline PHYSICAL_HOLD_PREFIX=$hold_prefix \
PHYSICAL_HOLD_LIMIT=$hold_limit PHYSICAL_PLANNED_CELLS=$planned PHYSICAL_SIZE_TOLERANCE=$size_tolerance \
PHYSICAL_TARGET_UTILIZATION=$target_utilization PHYSICAL_UTILIZATION_TOLERANCE=$utilization_tolerance PHYSICAL_TAPS=$taps \
PHYSICAL_MAX_CELLS=$max_cells PHYSICAL_MAX_CELL_AREA=$max_cell_area PHYSICAL_MAX_HOLD_CELLS=$max_hold_cells \
PHYSICAL_SPARES=$spares PHYSICAL_SPARE_MIX=$spare_mix PHYSICAL_MAX_SPARE_DISTANCE=$max_spare_distance \
PHYSICAL_MAX_SPARE_AREA_PCT=$max_spare_area_pct \
  timeout 900 openroad -no_init -threads 4 -exit "$root/tests/physical/figures.tcl" > "$log" 2>&1
status=$?
grep '^PHYSICAL:' "$log" | sed 's/^PHYSICAL: /physical: /'
[ "$status" -eq 124 ] && fail "time-out"

# Expect exactly the failure that the missing clusters cause
if [ -n "$drop" ]; then
  expected='^PHYSICAL: FAIL logic cell .* from its nearest complete spare cluster '
  [ "$drop" = all ] && expected='^PHYSICAL: FAIL no spare-cluster cells '
  if [ "$status" -eq 1 ] && grep -q "$expected" "$log" && grep -q '^PHYSICAL: FAIL 1 figures$' "$log"; then
    echo "physical: PASS fault caught, the layout without $dropped fails the check"
    exit 0
  fi
  echo "physical: FAIL fault missed, expected one failure matching '$expected' (see $log)"
  exit 1
fi

grep -q '^PHYSICAL: PASS$' "$log" && [ "$status" -eq 0 ] || {
  grep -q '^PHYSICAL: FAIL' "$log" || tail -n 5 "$log"
  fail "see $log"
}
echo "physical: PASS ${layout##*/}"
