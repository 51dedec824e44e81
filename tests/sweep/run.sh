#!/usr/bin/env bash
# Register answers swept across a core reset

set -u

usage="usage: tests/sweep/run.sh [--rule truthful|released] [--expect-rule-failure] SOURCE (., build/meco/src or build/b/src)"
root=$(cd "$(dirname "$0")/../.." && pwd)
rule=""
expect_failure=0
while [ $# -gt 1 ]; do
  case "$1" in
    --rule) rule=${2:?$usage}; shift 2 ;;
    --expect-rule-failure) expect_failure=1; shift ;;
    *) break ;;
  esac
done
source_dir=${1:?$usage}
source_dir=${source_dir%/}
name=rtl
[ "$source_dir" = . ] || name=$(echo "$source_dir" | tr '/' '_')
name=$name${rule:+_$rule}
work=${SWEEP_WORK:-$root/build/sweep}/run_$name
seconds=${SWEEP_SECONDS:-120}
seed=${SWEEP_SEED:-1}
export SIM_THREADS=${SIM_THREADS:-2}

fail() {
  echo "sweep: FAIL $*"
  exit 1
}

case "$rule" in
  "" | truthful | released) ;;
  *) fail "$usage" ;;
esac

# Find the simulator hooks
hooks=$root/tools/simulator.sh
[ -f "$hooks" ] || fail "missing $hooks"
source "$hooks"
simulator_found || fail "simulator not found"

# List the kit models from the testbench's list, and the RTL and testbench of SOURCE
cd "$root" || fail "cannot enter $root"
[ -d "$source_dir/rtl" ] && [ -d "$source_dir/tb" ] || fail "no rtl/ and tb/ under $source_dir"
[ "$source_dir" = . ] || [ -f "$source_dir/applied" ] || fail "$source_dir was never patched"
rm -rf "$work"
mkdir -p "$work" || fail "cannot write $work"
sed -e "s#^rtl/#$source_dir/rtl/#" -e "s#^tb/#$source_dir/tb/#" tb/utr_tb.f > "$work/utr_tb.f"
while read -r file; do
  [ -f "$file" ] || fail "missing $file"
done < <(grep -E '^[^-+/$].*\.s?v$' "$work/utr_tb.f")
grep -q "\"reset_sweep\"" "$source_dir/tb/utr_tb.sv" || fail "$source_dir/tb/utr_tb.sv has no reset_sweep test"

# Run the sweep alone
plusargs=(+test=reset_sweep +seed=$seed)
[ -n "$rule" ] && plusargs+=(+answer_rule=$rule)
log=$work/sweep.log
echo "sweep: $source_dir, seed $seed, ${rule:-rule from ID}, $SIM_THREADS threads, log $log"
start=$SECONDS
rtl_sim "$work/utr_tb.f" utr_tb "$seconds" "$seed" "${plusargs[@]}" > "$log"
status=$?
elapsed=$((SECONDS - start))
grep -E '^\[.*\] (answer rule|core_clk|.*(offsets|outcomes by offset))' "$log" | sed 's/^/sweep:   /'
rule_errors=$(grep -c '^ERROR .* answer rule' "$log")
other_errors=$(grep '^ERROR ' "$log" | grep -vc ' answer rule')
kinds=$(grep -c ' in flight at the reset: ' "$log")
grep '^ERROR ' "$log" | head -5 | sed 's/^/sweep:   /'
echo "sweep: $elapsed s, simulator exit $status, $kinds of 4 access kinds swept, $rule_errors rule failures, $other_errors other errors"

# Judge the run
[ "$status" -eq 124 ] && fail "$name: time-out after $seconds s"
[ "$kinds" -eq 4 ] || fail "$name: the sweep did not finish"
if [ "$expect_failure" -eq 1 ]; then
  if tail -n 3 "$log" | grep -q '^BENCH FAIL' && [ "$rule_errors" -gt 0 ] && [ "$other_errors" -eq 0 ]; then
    echo "sweep: PASS $name: the bench reports the rule's failure, as expected"
    exit 0
  fi
  fail "$name: expected failures of the ${rule:-chosen} answer rule and nothing else"
fi
if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && [ "$rule_errors" -eq 0 ] && [ "$other_errors" -eq 0 ]; then
  echo "sweep: PASS $name"
  exit 0
fi
fail "$name (see $log)"
