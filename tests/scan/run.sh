#!/usr/bin/env bash
# Scan shift check of every chain

set -u

usage="usage: tests/scan/run.sh NETLIST.v|LAYOUT.def [NAME]"
root=$(cd "$(dirname "$0")/../.." && pwd)
layout=${1:?$usage}
[[ "$layout" = /* ]] || layout=$root/$layout
name=${2:-$(basename "${layout%.*}")}
work=${BUILD_DIR:-$root/build/checks}/scan/$name
jobs=${JOBS:-4}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
chains=8

fail() {
  echo "scan: FAIL $name: $*"
  exit 1
}

# Check the inputs and tools
[ -f "$layout" ] || fail "missing $layout"
for tool in openroad yosys verilator make; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
models=("$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
for file in "${models[@]}" "$root/tests/scan/tb_scan.sv" "$root/tests/scan/sg13g2_slgcp_1.v" \
    "$root/tests/scan/chains.tcl" "$root/flow/kit.mk"; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

# Take the LEFs and the typical Liberty from the flow's kit settings
kit=$(cd "$root" && printf 'show:\n\t@echo $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(MACRO_LEFS) "|" $(CELL_TYP_LIB)\n' |
  make -s --no-print-directory -f flow/kit.mk -f - show) || fail "cannot read flow/kit.mk"
lefs=${kit%%|*}
liberty=$(echo ${kit##*|})
for file in $lefs $liberty; do
  [ -f "$file" ] || fail "missing $file"
done

# Trace the chains, and write a netlist when given a layout
echo "scan: tracing the chains of $layout"
netlist=$layout
if [[ "$layout" = *.def ]]; then
  netlist=$work/netlist.v
  export SCAN_NETLIST=$netlist
fi
SCAN_LEFS="$lefs" SCAN_LAYOUT=$layout timeout 600 openroad -no_init -threads "$jobs" -exit \
  "$root/tests/scan/chains.tcl" > "$work/chains.log" 2>&1 || { tail -n 5 "$work/chains.log"; fail "tracer exit $?"; }
unset SCAN_NETLIST
[ -f "$netlist" ] || fail "no netlist written"

declare -a traced invert
problems=0
inputs=""
while read -r kind index length rest; do
  case "$kind" in
    CHAIN)
      read -r inversions first last <<< "$rest"
      traced[$index]=$length
      invert[$index]=$inversions
      echo "scan: chain $index traced, $length flops, $inversions inverters, from $first to $last"
      ;;
    BROKEN)
      traced[$index]=-1
      echo "scan: chain $index broken: $rest"
      problems=$((problems + 1))
      ;;
    CHAINS:)
      [ "$index $length" = "$chains scan" ] && inputs=$index
      ;;
  esac
done < <(grep '^CHAIN \|^BROKEN \|^CHAINS: [0-9]* scan inputs$' "$work/chains.log")
[ "$inputs" = "$chains" ] || fail "expected $chains scan inputs (see $work/chains.log)"

# Read the flow's chain report beside the layout, or the one named by SCAN_REPORT
report=${SCAN_REPORT:-}
if [ -z "$report" ] && [[ "$layout" = */results/* ]]; then
  report=$(dirname "${layout/\/results\//\/reports\/}")/scan_chains.rpt
  [ -f "$report" ] || report=""
fi
declare -a expected
for ((n = 0; n < chains; n++)); do
  expected[$n]=${traced[$n]:--1}
done
if [ -n "$report" ]; then
  [ -f "$report" ] || fail "missing $report"
  echo "scan: lengths from $report"
  for ((n = 0; n < chains; n++)); do
    expected[$n]=-1
  done
  while IFS= read -r line; do
    [[ "$line" =~ ^chain\ ([0-9]+)\ +([a-z_]+)\ +([0-9]+)\ flops\ from\ .*\ to\ .*$ ]] || fail "unparsed report line: $line"
    n=${BASH_REMATCH[1]}
    expected[$n]=${BASH_REMATCH[3]}
    if [ "${traced[$n]:--1}" -ne "${expected[$n]}" ]; then
      echo "scan: chain $n has ${expected[$n]} flops in the report and ${traced[$n]:--1} traced"
      problems=$((problems + 1))
    fi
  done < "$report"
else
  echo "scan: no chain report, lengths as traced"
fi

# Shift long enough for the longest chain to show the whole pattern
longest=0
for ((n = 0; n < chains; n++)); do
  [ "${expected[$n]}" -gt "$longest" ] && longest=${expected[$n]}
done
shifts=$((longest + 64 + 16))
[ "$longest" -eq 0 ] && shifts=16384

# Build cell models from the Liberty; the clock gate has no function there and comes from its own model
echo "scan: building cell models from $(basename "$liberty")"
timeout 600 yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $liberty; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "cell models not built (see $work/cells.log)"
grep -q '^module sg13g2_slgcp_1\b' "$work/cells.v" && fail "the Liberty now models sg13g2_slgcp_1: drop the own model"

# Compile the netlist
echo "scan: compiling $(basename "$netlist")"
start=$SECONDS
plusargs=(+shifts=$shifts)
for ((n = 0; n < chains; n++)); do
  plusargs+=(+length$n=${expected[$n]} +invert$n=${invert[$n]:-0})
done
timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module tb_scan -DFUNCTIONAL --x-assign unique --x-initial unique -j "$jobs" --Mdir "$work/obj" \
    "$root/tests/scan/tb_scan.sv" "$netlist" "$work/cells.v" "$root/tests/scan/sg13g2_slgcp_1.v" "${models[@]}" \
    > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "netlist does not compile (see $work/build.log)"; }
echo "scan: compiled in $((SECONDS - start)) s"

# Shift
echo "scan: shifting $shifts cycles"
timeout 600 "$work/obj/Vtb_scan" "${plusargs[@]}" +verilator+rand+reset+2 +verilator+seed+1 2>&1 |
  tee "$work/sim.log" | grep --line-buffered '^tb_scan:'
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulation exit $status"

# Read every line of the harness
judged=0
verdict=""
while IFS= read -r line; do
  case "$line" in
    "tb_scan: PASS") verdict=pass ;;
    "tb_scan: FAIL "*) verdict=fail ;;
    "tb_scan: shifting "* | "tb_scan: "[0-9]*" shifts") ;;
    "tb_scan: chain "*) judged=$((judged + 1)) ;;
    *) fail "unparsed line: $line" ;;
  esac
done < <(grep '^tb_scan:' "$work/sim.log")

[ "$judged" -eq "$chains" ] || fail "$judged of $chains chains judged"
[ "$verdict" = pass ] || fail "chains do not shift (see $work/sim.log)"
[ "$problems" -eq 0 ] || fail "$problems chain problems in the trace or report"
echo "scan: PASS $name, $chains chains"
