#!/usr/bin/env bash
# Metal-only change: spare mapping and routing, with spares the router can't reach set aside

set -u
pnr=$1
results=$2
avoid=${MECO_AVOID:-}

# laypnr's detailed router stops with DRT-0073 when a pin has no access point; such a spare is
# set aside and the next nearest of its master taken, up to eight times
for attempt in 1 2 3 4 5 6 7 8; do
  echo "meco: attempt $attempt, spares set aside: ${avoid:-none}"
  MECO_AVOID="$avoid" $pnr eco/meco.tcl > "$results/meco.log" 2>&1 || { tail -20 "$results/meco.log"; exit 1; }
  grep "^MECO" "$results/meco.log"
  ECO_PATCHED_DEF=$results/6_0_patched.def ECO_CHANGED_NETS=$results/changed_nets.txt \
    ECO_OUT_DEF=$results/6_final.def.new ECO_WORK=$results/route ECO_BASE_DEF=$MECO_START_DEF \
    $pnr eco/route_changed.tcl > "$results/route.log" 2>&1
  status=$?
  grep "^ECO\|^cut\|^splice\|^compare" "$results/route.log"
  if [ $status -eq 0 ] && tail -1 "$results/route.log" | grep -q "^ECO: PASS"; then
    echo "meco: routed, spares set aside: ${avoid:-none}"
    echo "$avoid" > "$results/avoid.txt"
    exit 0
  fi
  blocked=$(sed -n 's/.*\[ERROR DRT-0073\] No access point for \([^/ ]*\)\/.*/\1/p' "$results/route.log" | sort -u)
  if [ -z "$blocked" ]; then
    tail -5 "$results/route.log"
    exit 1
  fi
  avoid=$(echo $avoid $blocked)
done
echo "meco: FAIL no routable spares after eight attempts"
exit 1
