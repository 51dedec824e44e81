#!/usr/bin/env bash
# Resampled burst check at TAPS 6, 9 and 10

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/taps}
jobs=${JOBS:-4}
cases=${CASES_DIR:-$root/tests/cases}
taps_values=${TAPS_VALUES:-"6 9 10"}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog

# Collect the design sources in the order design.json gives
# UTR_SOURCES replaces the RTL and every model with a list of its own.
libraries=()
if [ -n "${UTR_SOURCES:-}" ]; then
  sources=($UTR_SOURCES)
else
  sources=($(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
  sources=("${sources[@]/#/$root/}"
           "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v
           "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v
           "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v
           "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
           "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
  libraries=(-v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v")
fi

# Check the inputs before building anything
missing=0
for file in "${sources[@]}" "${libraries[@]/#-v/}" "$root/tests/taps/tb_taps.sv"; do
  [ -z "$file" ] && continue
  if [ ! -f "$file" ]; then
    echo "taps: missing $file"
    missing=1
  fi
done
if [ -z "${UTR_SOURCES:-}" ] && [ ! -f "$root/rtl/utr.sv" ]; then
  echo "taps: missing $root/rtl/utr.sv"
  missing=1
fi
if ! command -v verilator > /dev/null; then
  echo "taps: verilator not found"
  missing=1
fi

passed=0
failed=0
for taps in $taps_values; do
  case_file=$cases/resample_taps$taps.txt
  coef_file=$cases/coef_taps$taps.hex
  work=$build/taps$taps
  log=$work/run.log

  if [ "$missing" -ne 0 ] || [ ! -f "$case_file" ] || [ ! -f "$coef_file" ]; then
    echo "FAIL TAPS $taps: inputs missing"
    failed=$((failed + 1))
    continue
  fi

  # Elaborate at this TAPS
  echo "taps: building TAPS $taps in $work"
  rm -rf "$work"
  mkdir -p "$work"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ps/1ps --top-module tb_taps -GTAPS="$taps" -DFUNCTIONAL \
      --x-assign unique --x-initial unique -j "$jobs" --Mdir "$work/obj" \
      "$root/tests/taps/tb_taps.sv" "${sources[@]}" "${libraries[@]}" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "FAIL TAPS $taps: does not elaborate (see $work/build.log)"
    failed=$((failed + 1))
    continue
  fi

  # Run the burst
  echo "taps: running TAPS $taps"
  "$work/obj/Vtb_taps" +case="$case_file" +coef="$coef_file" \
      +verilator+rand+reset+2 +verilator+seed+1 > "$log" 2>&1
  status=$?
  grep '^tb_taps:' "$log"
  if [ "$status" -eq 0 ] && grep -q "^tb_taps: PASS TAPS $taps\$" "$log"; then
    echo "PASS TAPS $taps"
    passed=$((passed + 1))
  else
    tail -n 5 "$log" | grep -v '^tb_taps:'
    echo "FAIL TAPS $taps: simulation exit $status (see $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
