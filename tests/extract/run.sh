#!/usr/bin/env bash
# RC networks of the changed nets of a metal-only revision

set -u

usage="usage: tests/extract/run.sh [--drop-via] --nets CHANGED --rules RULES --lef LEF [--lef LEF ...] LAYOUT.def"
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/checks}/extract
threads=${NUM_CORES:-4}
drop=0
nets=""
rules=""
lefs=()
layouts=()

fail() {
  echo "extract: FAIL $*"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --drop-via) drop=1; shift ;;
    --nets) nets=${2:?$usage}; shift 2 ;;
    --rules) rules=${2:?$usage}; shift 2 ;;
    --lef) lefs+=("${2:?$usage}"); shift 2 ;;
    -*) echo "$usage"; exit 1 ;;
    *) layouts+=("$1"); shift ;;
  esac
done
[ ${#layouts[@]} -eq 1 ] && [ -n "$nets" ] && [ -n "$rules" ] && [ ${#lefs[@]} -gt 0 ] || { echo "$usage"; exit 1; }
layout=${layouts[0]}

# Check the inputs
command -v openroad > /dev/null || fail "no openroad on PATH"
for file in "$layout" "$nets" "$rules" "${lefs[@]}" "$root/eco/extract_changed.tcl" "$root/eco/spef_trees.py"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot create $work"
name=changed
[ "$drop" -eq 1 ] && name=dropped_via

# Drop the last Via1 cut of the first changed net with two or more, in a copy of the layout
if [ "$drop" -eq 1 ]; then
  dropped=$work/dropped_via.def
  echo "extract: writing $dropped without the last Via1 cut of the first changed net that has two or more"
  target=$(python3 - "$layout" "$nets" "$dropped" <<'PYTHON'
import re
import sys

layout, nets, out = sys.argv[1:]
changed = [line.split()[0] for line in open(nets, encoding="utf-8") if line.split()]
cut = re.compile(r"\) Via1_\w+( ;)?$")
lines = open(layout, encoding="utf-8").readlines()
starts = {}
inside = False
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["NETS"]:
        inside = True
    elif words[:2] == ["END", "NETS"]:
        break
    elif inside and words[:1] == ["-"]:
        starts[words[1]] = number
for name in changed:
    if name not in starts:
        continue
    end = starts[name]
    while not lines[end].rstrip().endswith(";"):
        end += 1
    body = lines[starts[name] + 1:end + 1]
    wiring = [index for index, line in enumerate(body)
              if line.split()[:1] == ["NEW"] or line.split()[:2] == ["+", "ROUTED"]]
    cuts = [index for index in wiring if cut.search(body[index].rstrip())]
    if len(cuts) < 2 or len(cuts) == len(wiring):
        continue
    kept = [line for index, line in enumerate(body) if index != cuts[-1]]
    kept = [line.rstrip().rstrip(";").rstrip() + "\n" for line in kept]
    paths = [index for index, line in enumerate(kept)
             if line.split()[:1] == ["NEW"] or line.split()[:2] == ["+", "ROUTED"]]
    if kept[paths[0]].split()[0] == "NEW":
        kept[paths[0]] = kept[paths[0]].replace("NEW", "+ ROUTED", 1)
    kept[-1] = kept[-1].rstrip("\n") + " ;\n"
    lines[starts[name] + 1:end + 1] = kept
    open(out, "w", encoding="utf-8").writelines(lines)
    print(f"{name} {body[cuts[-1]].split('(')[1].split(')')[0].strip()}")
    break
PYTHON
)
  [ -n "$target" ] || fail "no changed net with two Via1 cuts and other wires in $layout"
  echo "extract: dropped the Via1 cut of ${target%% *} at ( ${target#* } )"
  target=${target%% *}
  layout=$dropped
fi

# Extract the changed nets
echo "extract: extracting the changed nets of $layout"
log=$work/$name.log
ECO_LEFS="${lefs[*]}" ECO_DEF=$layout ECO_CHANGED_NETS=$nets ECO_RULES=$rules ECO_PINS=$work/$name.pins \
ECO_SPEF=$work/$name.spef timeout 900 openroad -no_init -threads "$threads" -exit "$root/eco/extract_changed.tcl" \
  > "$log" 2>&1
status=$?
grep "^EXTRACT" "$log"
[ "$status" -eq 124 ] && fail "time-out"
[ "$status" -eq 0 ] || fail "extraction ended with exit $status (see $log)"

# Check the trees
python3 "$root/eco/spef_trees.py" "$work/$name.spef" "$work/$name.pins" | tee "$work/$name.trees"
status=${PIPESTATUS[0]}
last=$(tail -n 1 "$work/$name.trees")

# Expect the net without the via to fall apart
if [ "$drop" -eq 1 ]; then
  if [ "$status" -eq 1 ] && grep -q "^trees:   $target: " "$work/$name.trees" && [[ "$last" = "trees: FAIL "* ]]; then
    echo "extract: PASS fault caught, $target without the via is split"
    exit 0
  fi
  echo "extract: FAIL fault missed, expected $target to be split (see $work/$name.trees)"
  exit 1
fi

[ "$status" -eq 0 ] && [[ "$last" = "trees: PASS "* ]] && exit 0
[[ "$last" = "trees: FAIL "* ]] || fail "tree check ended with exit $status"
exit 1
