#!/usr/bin/env bash
# Continuous integration steps

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
cores=8
logs=build/ci
results=build/flow/orfs/results/ihp-sg13g2/utr/base
placed=build/flow/placed.def
node_results=build/flow/orfs/results/ihp-sg13g2/utr/node
node_placed=build/flow/placed_node.def
rm -rf "$logs"
mkdir -p "$logs" || exit 1

passed=0
failed=0
number=0
total=18
layout=pass
node_layout=pass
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
  signoff run "$config" -j "$cores" "$@" 2>&1 | tee "$log"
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

# Function sign-off and the model
step function-signoff signoff_partial function signoff/utr.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Function sign-off of the node derivative, with coverage and mutants on the patched copy of the
# RTL and testbench that utr_meco shares
node_function() {
  make --no-print-directory meco-src || return 1
  signoff_partial node signoff/utr_node.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-node
}
step node-function node_function
step model python3 model/utr_model.py
step model-cases python3 model/gen_cases.py --check
step taps tests/taps/run.sh

# Synthesis and the flow through global placement
step layout make --no-print-directory ci-layout || layout=fail
if [ "$layout" = pass ] && [ ! -f "$placed" ]; then
  echo "ci: $placed was not written"
  layout=fail
fi

# Equivalence and the early sign-off of the placed design
after_layout equivalence make --no-print-directory equiv
after_layout early-signoff signoff_partial early signoff/utr.toml --early "$placed" --out build/signoff/ci-early

# Floorplan and scan targets
after_layout layout-check make --no-print-directory check-layout CHECK_LAYOUT_DEF="$placed"

# Own checks that need no routed layout
step xprop-rtl make --no-print-directory xprop-rtl
after_layout xprop-synth make --no-print-directory xprop-synth
after_layout scan-place make --no-print-directory scan-place CHECK_PLACED_DEF="$results/3_3_place_gp.def"
after_layout physical-place make --no-print-directory physical-place CHECK_PLACED_DEF="$results/3_3_place_gp.def"

# The node derivative through global placement, its early sign-off and its floorplan checks
step node-layout make --no-print-directory node-ci-layout || node_layout=fail
if [ "$node_layout" = pass ] && [ ! -f "$node_placed" ]; then
  echo "ci: $node_placed was not written"
  node_layout=fail
fi
after_node_layout() {
  if [ "$node_layout" = pass ]; then
    step "$@"
  else
    number=$((number + 1))
    echo "ci: [$number/$total] $1"
    echo "ci: $1 can't run without the node's placed layout"
    record "$1" 1 0
  fi
}
after_node_layout node-early-signoff signoff_partial node-early signoff/utr_node.toml --early "$node_placed" \
  --out build/signoff/ci-node-early
after_node_layout node-layout-check make --no-print-directory node-check-layout NODE_CHECK_LAYOUT_DEF="$node_placed"
after_node_layout node-physical-place make --no-print-directory physical-node-place \
  CHECK_NODE_PLACED_DEF="$node_results/3_3_place_gp.def"

# The node's clock tree and global route, with no clock net round a macro over twice its span
after_node_layout node-clock-spans make --no-print-directory node-clock-spans-global

# Summarize
echo "ci: steps"
printf 'ci:   %s\n' "${summary[@]}"
[ "$number" -eq "$total" ] || { echo "ci: $number of $total steps ran"; failed=$((failed + 1)); }
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
