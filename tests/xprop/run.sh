#!/usr/bin/env bash
# Four-state reset check of the control outputs

set -u

usage="usage: tests/xprop/run.sh rtl|NETLIST.v|LAYOUT.def [NAME]"
root=$(cd "$(dirname "$0")/../.." && pwd)
design=${1:?$usage}
name=${2:-$([ "$design" = rtl ] && echo rtl || basename "${design%.*}")}
work=${BUILD_DIR:-$root/build/checks}/xprop/$name
seconds=${XPROP_SECONDS:-1800}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
bench=$root/tests/xprop/tb_xprop.sv

fail() {
  echo "xprop: FAIL $name: $*"
  exit 1
}

# Find the simulator hooks
hooks=$root/tools/simulator.sh
[ -f "$hooks" ] || fail "missing $hooks"
source "$hooks"
simulator_found || fail "simulator not found"

# Collect the design, the kit's cell models and the SRAM models
rm -rf "$work"
mkdir -p "$work"
if [ "$design" = rtl ]; then
  sources=($(cd "$root" && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${XPROP_DESIGN:-design.json}")) \
    || fail "cannot read ${XPROP_DESIGN:-design.json}"
  sources=("${sources[@]/#/$root/}")
else
  [[ "$design" = /* ]] || design=$root/$design
  [ -f "$design" ] || fail "missing $design"
  sources=("$design")
fi

# Write the netlist of a layout
if [[ "$design" = *.def ]]; then
  command -v openroad > /dev/null || fail "openroad not found"
  lefs=$(cd "$root" && printf 'show:\n\t@echo $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(MACRO_LEFS)\n' |
    make -s --no-print-directory -f flow/kit.mk -f - show) || fail "cannot read flow/kit.mk"
  echo "xprop: writing the netlist of $design"
  NETLIST_LEFS="$lefs" NETLIST_DEF=$design NETLIST_OUT=$work/netlist.v timeout 600 \
    openroad -no_init -threads 4 -exit "$root/tests/xprop/netlist.tcl" > "$work/netlist.log" 2>&1 \
    || { tail -n 5 "$work/netlist.log"; fail "no netlist written from $design"; }
  sources=("$work/netlist.v")
fi
models=("$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
libraries=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
for file in "$bench" "${sources[@]}" "${models[@]}" "${libraries[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# Write the file list
list=$work/files.f
{
  echo "+define+FUNCTIONAL"
  printf '%s\n' "$bench" "${sources[@]}" "${models[@]}"
  printf -- '-v %s\n' "${libraries[@]}"
} > "$list"
echo "xprop: $name, $((${#sources[@]})) design files, log in $work/sim.log"

# Simulate, showing the harness's lines as they come
echo "xprop: simulating (at most $seconds s)"
start=$SECONDS
four_state_sim "$list" tb_xprop "$seconds" 1 | tee "$work/sim.log" | grep --line-buffered '^tb_xprop:'
status=${PIPESTATUS[0]}
echo "xprop: simulator exit $status after $((SECONDS - start)) s"
[ "$status" -eq 124 ] && fail "time-out after $seconds s"
[ "$status" -ne 0 ] && { tail -n 20 "$work/sim.log" | grep -v '^tb_xprop:'; fail "simulator exit $status"; }

# Read every line of the harness, and every phase's summary
phases=0
verdict=""
while IFS= read -r line; do
  case "$line" in
    "tb_xprop: PASS") verdict=pass ;;
    "tb_xprop: FAIL "*) verdict=fail ;;
    "tb_xprop: traffic: "* | "tb_xprop: unknown at "* | "tb_xprop: note: "* | *" handshakes not answered (not judged here)") ;;
    "tb_xprop: "*" at "*" ps") ;;
    *)
      if [[ "$line" =~ ^tb_xprop:\ .*:\ [0-9]+\ checks,\ [0-9]+\ unknown$ ]]; then
        phases=$((phases + 1))
      else
        fail "unparsed line: $line"
      fi
      ;;
  esac
done < <(grep '^tb_xprop:' "$work/sim.log")

[ "$phases" -eq 5 ] || fail "$phases of 5 phase summaries"
[ "$verdict" = pass ] || fail "unknown control outputs (see $work/sim.log)"
echo "xprop: PASS $name"
