#!/usr/bin/env bash
# Timing models against flat timing
set -u -o pipefail
cd "$(dirname "$0")/.."

# take the hand-off folder, the netlist and the output folder
handoff="${1:-build/handoff}"
netlist="${2:-$handoff/ime.v}"
out="${IME_MODEL_OUT:-build/model_check}"
echo "model_check: views $handoff"
echo "model_check: netlist $netlist"
mkdir -p "$out"
rm -f "$out"/*.rc "$out"/*.log "$out"/flat_*.tcl

# time each corner flat and then from its model, one session each, the two corners side by side
export IME_HANDOFF="$handoff" IME_NETLIST="$netlist" IME_OUT="$out" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
for corner in SS FF; do
  echo "model_check: timing $corner"
  {
    for view in flat model; do
      IME_VIEW=$view IME_CORNER=$corner sta -no_splash -threads 1 -exit scripts/model_check.tcl \
        > "$out/$view.$corner.log" 2>&1
      echo $? > "$out/$view.$corner.rc"
      [ "$view" = flat ] && [ "$(cat "$out/$view.$corner.rc")" != 0 ] && break
    done
  } &
done
wait

# gather the results
# A session fails if it printed a failure, warned while reading the SPEF or stopped before its report line.
failed=0
for corner in SS FF; do
  for view in flat model; do
    log="$out/$view.$corner.log"
    if [ ! -f "$log" ]; then
      echo "FAIL $corner $view: the session did not run"
      failed=1
      continue
    fi
    grep -E '^(PASS|FAIL|REPORT) |^  |^model_check: (SS|FF) slack' "$log"
    if grep -q '^FAIL' "$log"; then
      failed=1
    elif grep -qE '^Warning( [0-9]+)?: .*\.spef' "$log"; then
      grep -m 3 -E '^Warning( [0-9]+)?: .*\.spef' "$log"
      echo "FAIL $corner $view: the parasitics do not match the netlist, see $log"
      failed=1
    elif [ "$(cat "$out/$view.$corner.rc" 2>/dev/null)" != 0 ] || ! grep -q "^REPORT $corner $view " "$log"; then
      grep -m 3 -E '^(Error|\[ERROR)' "$log"
      echo "FAIL $corner $view: the session stopped with status $(cat "$out/$view.$corner.rc" 2>/dev/null), see $log"
      failed=1
    fi
  done
done
if [ $failed -eq 0 ]; then
  echo "MODEL CHECK PASS"
else
  echo "MODEL CHECK FAIL"
fi
exit $failed
