#!/usr/bin/env bash
# Continuous integration steps

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
cores=8
logs=build/ci
results=build/flow/orfs/results/ihp-sg13g2/utr/b
placed=build/flow/placed_b.def
rm -rf "$logs"
mkdir -p "$logs" || exit 1

passed=0
failed=0
number=0
total=19
layout=pass
summary=()

# Run one step, showing its output as it comes, and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  number=$((number + 1))
  echo "ci: [$number/$total] $name"
  "$@" 2>&1 | tee "$logs/$name.log"
  local status=${PIPESTATUS[0]}
  record "$name" "$status" $((SECONDS - start))
  return "$status"
}

# Count a step that needs the layout as failed when the layout failed
after_layout() {
  if [ "$layout" = pass ]; then
    step "$@"
  else
    number=$((number + 1))
    echo "ci: [$number/$total] $1"
    echo "ci: $1 can't run without the placed layout"
    record "$1" 1 0
  fi
}

record() {
  local name=$1 status=$2 seconds=$3 verdict=PASS
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  echo "ci: $verdict $name after $seconds s"
  summary+=("$(printf '%-4s %6d s  %s' "$verdict" "$seconds" "$name")")
}

# Run the sign-off command, which must end PARTIAL with no failed check
# Rows on the pending list show as OPEN and keep the exit status at 0.
signoff_partial() {
  local log=$logs/$1.signoff
  local config=$2
  shift 2
  signoff run "$config" -j "${jobs:-$cores}" "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(tail -n 1 "$log")
  local failures
  failures=$(grep -c '^FAIL ' "$log")
  if [ "$status" -ne 0 ] || [ "$failures" -ne 0 ] || [[ "$verdict" != "SIGNOFF PARTIAL "* ]]; then
    echo "ci: sign-off exit $status with $failures failed checks"
    return 1
  fi
  echo "ci: sign-off PARTIAL with $(grep -c '^OPEN ' "$log") checks open on the pending list"
}

# Function sign-off with coverage and mutants on every RTL that a revision is built from: the
# release RTL, the patched copy that utr_meco and utr_node share, and utr_b's. The three run side
# by side on five threads each, and each step waits for its own.
start_function() {
  local name=$1
  shift
  rm -f "$logs/$name.status"
  ( jobs=5 "$@" > "$logs/$name.out" 2>&1; echo $? > "$logs/$name.status" ) &
}
wait_function() {
  local waited=0
  while [ ! -s "$logs/$1.status" ]; do
    if [ "$waited" -ge 3600 ]; then
      echo "ci: $1 gave no status within an hour"
      return 1
    fi
    sleep 5
    waited=$((waited + 5))
  done
  cat "$logs/$1.out"
  return "$(cat "$logs/$1.status")"
}
sources() {
  make --no-print-directory meco-src b-src
}
step sources sources
start_function function-signoff signoff_partial function signoff/utr.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
start_function node-function signoff_partial node signoff/utr_node.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci-node
start_function b-function signoff_partial b signoff/utr_b.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci-b
step function-signoff wait_function function-signoff
step node-function wait_function node-function
step b-function wait_function b-function
step model python3 model/utr_model.py
step model-cases python3 model/gen_cases.py --check
step taps tests/taps/run.sh

# The register answer sweep fails on utr_meco's RTL held to utr_b's rule
step sweep-fault make --no-print-directory sweep-fault

# The release sweep catches the request arm set by the core reset on a copy of the release RTL
step release-sweep-fault make --no-print-directory release-sweep-fault

# The workload's drift check fails on utr_b's bring-up not held to the plan
step workload-fault make --no-print-directory workload-fault

# Known control outputs after each reset, on the release RTL and on utr_b's
step xprop-rtl make --no-print-directory xprop-rtl
step xprop-b-rtl make --no-print-directory xprop-b-rtl

# utr_b's synthesis and flow through global placement. The placement flows of utr and utr_node
# run in make signoff, and make released holds their layouts.
step layout make --no-print-directory b-ci-layout || layout=fail
if [ "$layout" = pass ] && [ ! -f "$placed" ]; then
  echo "ci: $placed was not written"
  layout=fail
fi

# Equivalence and the early sign-off of the placed design
after_layout equivalence make --no-print-directory equiv-b
after_layout early-signoff signoff_partial early signoff/utr_b.toml --early "$placed" --out build/signoff/ci-early

# Floorplan, scan and physical targets of the placed design
after_layout layout-check make --no-print-directory b-check-layout B_CHECK_LAYOUT_DEF="$placed"
after_layout xprop-synth make --no-print-directory xprop-b-synth
after_layout scan-place make --no-print-directory scan-b-place CHECK_B_PLACED_DEF="$results/3_3_place_gp.def"
after_layout physical-place make --no-print-directory physical-b-place CHECK_B_PLACED_DEF="$results/3_3_place_gp.def"

# Summarize
echo "ci: steps"
printf 'ci:   %s\n' "${summary[@]}"
[ "$number" -eq "$total" ] || { echo "ci: $number of $total steps ran"; failed=$((failed + 1)); }
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
