#!/usr/bin/env bash
# THRESHOLD writes swept across the release of a short core reset

set -u

usage="usage: tests/sweep/release.sh [--fault PATCH] SOURCE (., build/meco/src or build/b/src)"
root=$(cd "$(dirname "$0")/../.." && pwd)
fault=""
while [ $# -gt 1 ]; do
  case "$1" in
    --fault) fault=${2:?$usage}; shift 2 ;;
    *) break ;;
  esac
done
source_dir=${1:?$usage}
source_dir=${source_dir%/}
name=rtl
[ "$source_dir" = . ] || name=$(echo "$source_dir" | tr '/' '_')
[ -n "$fault" ] && name=${name}_fault
work=${SWEEP_WORK:-$root/build/sweep}/release_$name
seconds=${SWEEP_SECONDS:-120}
seed=${SWEEP_SEED:-1}
widths=3
export SIM_THREADS=${SIM_THREADS:-2}

fail() {
  echo "release: FAIL $*"
  exit 1
}

# Find the simulator hooks
hooks=$root/tools/simulator.sh
[ -f "$hooks" ] || fail "missing $hooks"
source "$hooks"
simulator_found || fail "simulator not found"

# Copy the RTL and testbench of SOURCE, with the fault applied when one is given
cd "$root" || fail "cannot enter $root"
[ -d "$source_dir/rtl" ] && [ -d "$source_dir/tb" ] || fail "no rtl/ and tb/ under $source_dir"
[ "$source_dir" = . ] || [ -f "$source_dir/applied" ] || fail "$source_dir was never patched"
grep -q "\"release_sweep\"" "$source_dir/tb/utr_tb.sv" || fail "$source_dir/tb/utr_tb.sv has no release_sweep test"
rm -rf "$work"
mkdir -p "$work/src" || fail "cannot write $work"
cp -r "$source_dir/rtl" "$source_dir/tb" "$work/src/" || fail "cannot copy $source_dir"
if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail "missing $fault"
  patch -d "$work/src" -p1 -F0 --no-backup-if-mismatch < "$fault" > "$work/patch.log" 2>&1 \
    || fail "$fault does not apply to $source_dir (see $work/patch.log)"
fi
sed -e "s#^rtl/#$work/src/rtl/#" -e "s#^tb/#$work/src/tb/#" tb/utr_tb.f > "$work/utr_tb.f"
while read -r file; do
  [ -f "$file" ] || fail "missing $file"
done < <(grep -E '^[^-+/$].*\.s?v$' "$work/utr_tb.f")

# Run the sweep alone
log=$work/release.log
echo "release: $source_dir${fault:+ with $fault}, seed $seed, $SIM_THREADS threads, log $log"
start=$SECONDS
rtl_sim "$work/utr_tb.f" utr_tb "$seconds" "$seed" +test=release_sweep +seed=$seed > "$log"
status=$?
elapsed=$((SECONDS - start))
grep -E '^\[.*\] (ID|core_clk|release sweep)' "$log" | sed 's/^/release:   /'
landed=$(grep -c '^ERROR .*release sweep.*answered with csr_err, but the write landed' "$log")
other_errors=$(grep '^ERROR ' "$log" | grep -vc 'answered with csr_err, but the write landed')
done_widths=$(grep -c 'release sweep, width .* outcomes by offset: ' "$log")
grep '^ERROR ' "$log" | head -5 | sed 's/^/release:   /'
echo "release: $elapsed s, simulator exit $status, $done_widths of $widths widths swept, $landed refused writes that landed, $other_errors other errors"

# Judge the run
[ "$status" -eq 124 ] && fail "$name: time-out after $seconds s"
[ "$done_widths" -eq "$widths" ] || fail "$name: the sweep did not finish"
if [ -n "$fault" ]; then
  if tail -n 3 "$log" | grep -q '^BENCH FAIL' && [ "$landed" -gt 0 ] && [ "$other_errors" -eq 0 ]; then
    echo "release: PASS fault caught, refused writes land on $name"
    exit 0
  fi
  fail "$name: expected refused writes that land and nothing else"
fi
if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && [ "$landed" -eq 0 ] && [ "$other_errors" -eq 0 ]; then
  echo "release: PASS $name"
  exit 0
fi
fail "$name (see $log)"
