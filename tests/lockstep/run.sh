#!/usr/bin/env bash
# Lockstep comparison of two RTL versions

set -u

usage="usage: tests/lockstep/run.sh [--fault read|beat] lock|releases|b"
root=$(cd "$(dirname "$0")/../.." && pwd)
fault=""
if [ "${1:-}" = --fault ]; then
  fault=${2:?$usage}
  shift 2
fi
pair=${1:?$usage}
name=$pair${fault:+-fault-$fault}
work=${BUILD_DIR:-$root/build/lockstep}/$name
seconds=${LOCKSTEP_SECONDS:-600}
seeds=${LOCKSTEP_SEEDS:-1 2 3 4}
release=${RELEASE_1_0:-215e81a}
b_release=${RELEASE_1_6:-6a0256e}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
wrapper=$root/tests/lockstep/utr_lockstep.sv
own_bench=$root/tests/lockstep/lockstep_tb.sv

fail() {
  echo "lockstep: FAIL $name: $*"
  exit 1
}

case "$pair/$fault" in
  lock/ | releases/ | lock/read | lock/beat | b/ | b/read | b/beat) ;;
  *) fail "$usage" ;;
esac

# Find the simulator hooks
hooks=$root/tools/simulator.sh
[ -f "$hooks" ] || fail "missing $hooks"
source "$hooks"
simulator_found || fail "simulator not found"

# Read the design's files and the testbench runs
design=design.json
bench_dir=$root/tb
if [ "$pair" = b ]; then
  design=design_b.json
  bench_dir=$root/build/b/src/tb
fi
files=($(cd "$root" && python3 -c "import json; print(' '.join(f.split('/')[-1] for f in json.load(open('$design'))['files']))")) \
  || fail "cannot read $design"
mapfile -t bench_runs < <(cd "$root" && python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))") \
  || fail "cannot read $design"
[ "${#files[@]}" -gt 0 ] && [ "${#bench_runs[@]}" -gt 0 ] || fail "no files or runs in design.json"

# Collect version A and version B
rm -rf "$work"
mkdir -p "$work/a" "$work/b" || fail "cannot write $work"
case "$pair" in
  lock)
    rule=lock
    a_source="rtl/ (release)"
    b_source="build/meco/src/rtl (patched)"
    [ -f "$root/build/meco/src/applied" ] || fail "missing the patched RTL, run make meco-src"
    for file in "${files[@]}"; do
      cp "$root/rtl/$file" "$work/a/$file" || fail "missing rtl/$file"
      cp "$root/build/meco/src/rtl/$file" "$work/b/$file" || fail "missing build/meco/src/rtl/$file"
    done
    ;;
  releases)
    rule=none
    a_source="release 1.0 ($release)"
    b_source="rtl/ (release 1.1)"
    for file in "${files[@]}"; do
      git -C "$root" show "$release:rtl/$file" > "$work/a/$file" || fail "missing $release:rtl/$file"
      cp "$root/rtl/$file" "$work/b/$file" || fail "missing rtl/$file"
    done
    ;;
  b)
    # Release 1.6's utr_b RTL is its own patch applied to the patched copy of the metal-only revision,
    # whose sources have not changed since
    rule=none
    a_source="utr_b of release 1.6 ($b_release)"
    b_source="build/b/src/rtl (utr_b)"
    [ -f "$root/build/meco/src/applied" ] || fail "missing the patched RTL, run make meco-src"
    [ -f "$root/build/b/src/applied" ] || fail "missing utr_b's RTL, run make b-src"
    cp -r "$root/build/meco/src/rtl" "$work/a/rtl" && cp -r "$root/build/meco/src/tb" "$work/a/tb" \
      || fail "cannot copy the patched RTL"
    git -C "$root" show "$b_release:eco/utr_b.patch" > "$work/a/utr_b.patch" || fail "missing $b_release:eco/utr_b.patch"
    (cd "$work/a" && patch -s -p1 -F0 < utr_b.patch) || fail "release 1.6's utr_b patch does not apply"
    for file in "${files[@]}"; do
      cp "$work/a/rtl/$file" "$work/a/$file" || fail "missing $file in release 1.6's utr_b"
      cp "$root/build/b/src/rtl/$file" "$work/b/$file" || fail "missing build/b/src/rtl/$file"
    done
    rm -rf "$work/a/rtl" "$work/a/tb" "$work/a/utr_b.patch"
    ;;
esac

# Plant an unrelated change in B: bit 2 of a CTRL read, or bit 0 of dmd_i on channel 2 beats
plant() {
  local file=$1 from=$2 to=$3
  grep -qF -- "$from" "$file" || fail "cannot plant the fault, no match in $(basename "$file")"
  python3 - "$file" "$from" "$to" <<'EOF' || fail "cannot plant the fault"
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
assert text.count(old) == 1
open(path, "w").write(text.replace(old, new))
EOF
  echo "lockstep: fault planted in B's $(basename "$file"): $to"
}
case "$fault" in
  read) plant "$work/b/utr_csr.sv" "{22'd0, cfg_track_k, 1'b0, cfg_shift, 3'd0, cfg_enable}" \
                                  "{22'd0, cfg_track_k, 1'b0, cfg_shift, 3'd4, cfg_enable}"
        expected="register port read 0x001" ;;
  beat) plant "$work/b/utr_output.sv" "assign dmd_i       = port_beat[11:0];" \
                                     "assign dmd_i       = port_beat[11:0] ^ {11'd0, port_beat[30:29] == 2'd2};"
        expected="demodulator port" ;;
esac

# Give each version's modules a prefix of its own
for side in a b; do
  names=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$work/$side"/*.sv | paste -sd '|')
  [ -n "$names" ] || fail "no modules in version ${side^^}"
  sed -i -E "s/\b($names)\b/${side}_\1/g" "$work/$side"/*.sv
done

# Write the file lists
models=("$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v)
libraries=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
for file in "${models[@]}" "${libraries[@]}" "$wrapper" "$own_bench" "$bench_dir/utr_tb_pkg.sv" "$bench_dir/utr_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
{
  echo "+notimingchecks"
  printf -- '-v %s\n' "${libraries[@]}"
  printf '%s\n' "${models[@]}"
  for side in a b; do printf "$work/$side/%s\n" "${files[@]}"; done
  echo "$wrapper"
} > "$work/design.f"
{ echo "-f $work/design.f"; echo "$bench_dir/utr_tb_pkg.sv"; echo "$bench_dir/utr_tb.sv"; } > "$work/utr_tb.f"
{ echo "-f $work/design.f"; echo "$own_bench"; } > "$work/lockstep_tb.f"

# The testbench's runs and the random register traffic, or two short runs for a fault
jobs=()
if [ -n "$fault" ]; then
  jobs=("traffic|+seed=1" "bench|+test=registers")
else
  for run in "${bench_runs[@]}"; do jobs+=("bench|$run"); done
  for seed in $seeds; do jobs+=("traffic|+seed=$seed"); done
fi
echo "lockstep: $name, A is $a_source, B is $b_source, rule $rule, ${#jobs[@]} runs, logs in $work"

classes=(refused id_version register_read table_read tainted_burst displaced unexplained)
declare -A episodes=() class_edges=()
for class in "${classes[@]}"; do episodes[$class]=0; class_edges[$class]=0; done
total_edges=0
total_cycles=0
total_refused=0
matched=0
tainted=0
passed=0
failed=0
caught=0
number=0

for job in "${jobs[@]}"; do
  number=$((number + 1))
  kind=${job%%|*}
  plusargs=${job#*|}
  label=$kind${plusargs// /}
  label=${label//+/_}
  log=$work/run$number$label.log
  top=utr_tb
  [ "$kind" = traffic ] && top=lockstep_tb
  echo "lockstep: [$number/${#jobs[@]}] $kind $plusargs"

  # Simulate, showing the comparison's verdicts as they come
  start=$SECONDS
  rtl_sim "$work/$top.f" "$top" "$seconds" 1 +lockstep_rule=$rule $plusargs ${LOCKSTEP_PLUSARGS:-} \
    | tee "$log" | grep --line-buffered -E '^lockstep: (allowed|FAIL|further)'
  status=${PIPESTATUS[0]}
  elapsed=$((SECONDS - start))

  # Read every line of the comparison
  verdict=""
  problems=()
  run_edges=0
  run_cycles=0
  run_refused=0
  declare -A run_episodes=()
  while IFS= read -r line; do
    case "$line" in
      "lockstep: comparing "* | "lockstep: allowed "* | "lockstep: FAIL at "* | "lockstep: further "* | \
      "lockstep: refused write #"* | "lockstep: trace "*) ;;
      "lockstep: RESULT PASS") verdict=pass ;;
      "lockstep: RESULT FAIL "*) verdict=fail ;;
      *)
        if [[ "$line" =~ ^lockstep:\ edges\ ([0-9]+),\ core\ cycles\ ([0-9]+),\ bursts\ matched\ ([0-9]+),\ tainted\ ([0-9]+), ]]; then
          run_edges=${BASH_REMATCH[1]}
          run_cycles=${BASH_REMATCH[2]}
          matched=$((matched + BASH_REMATCH[3]))
          tainted=$((tainted + BASH_REMATCH[4]))
        elif [[ "$line" =~ ^lockstep:\ class\ ([a-z_]+):\ ([0-9]+)\ episodes,\ ([0-9]+)\ edges$ ]]; then
          run_episodes[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
          episodes[${BASH_REMATCH[1]}]=$((${episodes[${BASH_REMATCH[1]}]:-0} + BASH_REMATCH[2]))
          class_edges[${BASH_REMATCH[1]}]=$((${class_edges[${BASH_REMATCH[1]}]:-0} + BASH_REMATCH[3]))
        elif [[ "$line" =~ ^lockstep:\ refused\ writes\ ([0-9]+), ]]; then
          run_refused=${BASH_REMATCH[1]}
        else
          problems+=("unparsed line: $line")
        fi
        ;;
    esac
  done < <(grep '^lockstep:' "$log")
  total_edges=$((total_edges + run_edges))
  total_cycles=$((total_cycles + run_cycles))
  total_refused=$((total_refused + run_refused))

  # Check the bench's own verdict
  [ "$status" -eq 124 ] && problems+=("time-out after $seconds s")
  [ -z "$verdict" ] && problems+=("no result line")
  [ "$run_edges" -gt 0 ] || problems+=("no edges compared")
  if [ "$kind" = bench ]; then
    grep -q '^BENCH PASS$' "$log" || problems+=("the testbench did not pass on A")
  else
    grep -q '^lockstep_tb: done' "$log" || problems+=("the traffic bench did not finish")
  fi
  if [ "$verdict" = pass ] && [ "$status" -ne 0 ]; then
    problems+=("simulator exit $status")
  fi

  summary=""
  for class in "${classes[@]}"; do
    [ "${run_episodes[$class]:-0}" -gt 0 ] && summary+=" $class ${run_episodes[$class]},"
  done
  summary=${summary%,}
  unset run_episodes
  echo "lockstep: [$number/${#jobs[@]}] $elapsed s, $run_edges edges, $run_cycles core cycles," \
       "$run_refused refused writes, differences:${summary:- none}"

  if [ -n "$fault" ]; then
    # A fault counts as caught only when the run failed on the planted port and on nothing else
    others=$(grep '^lockstep: FAIL at ' "$log" | grep -vcF "$expected")
    if [ "$verdict" = fail ] && grep -q "^lockstep: FAIL at .*$expected" "$log" && [ "$others" -eq 0 ] \
       && [ "${#problems[@]}" -eq 0 ]; then
      echo "lockstep: [$number/${#jobs[@]}] fault caught at the $expected"
      caught=$((caught + 1))
    else
      printf 'lockstep:   %s\n' "${problems[@]}"
      echo "lockstep: [$number/${#jobs[@]}] fault not caught as expected (verdict ${verdict:-none}, see $log)"
      failed=$((failed + 1))
    fi
    continue
  fi

  [ "$verdict" = fail ] && problems+=("unexplained differences")
  if [ "${#problems[@]}" -eq 0 ]; then
    passed=$((passed + 1))
  else
    [ "${#problems[@]}" -gt 0 ] && printf 'lockstep:   %s\n' "${problems[@]}"
    echo "lockstep: [$number/${#jobs[@]}] FAIL (see $log)"
    failed=$((failed + 1))
  fi
done

# Summarize
echo "lockstep: summary of $name: ${#jobs[@]} runs, $total_edges edges, $total_cycles core cycles compared"
for class in "${classes[@]}"; do
  printf 'lockstep:   %-14s %8d episodes %10d edges\n' "$class" "${episodes[$class]}" "${class_edges[$class]}"
done
echo "lockstep:   refused writes $total_refused, bursts matched $matched, tainted bursts $tainted"
if [ -n "$fault" ]; then
  echo "lockstep: fault $fault caught in $caught of ${#jobs[@]} runs"
  [ "$caught" -eq "${#jobs[@]}" ] && { echo "lockstep: PASS $name"; exit 0; }
  echo "lockstep: FAIL $name"
  exit 1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#jobs[@]}" ]
