#!/usr/bin/env bash
# Targets that sign-off does not measure
set -u -o pipefail
cd "$(dirname "$0")/.."
build=build/targets
mkdir -p "$build"
rm -f "$build"/*.rc

# pick the databases: the final one named, else sign-off's, and the floorplan beside it
final="${1:-$(python3 -c 'import tomllib; print(tomllib.load(open("signoff/ime.toml", "rb"))["files"]["odb"])')}"
floorplan="${2:-$(dirname "$final")/2_floorplan.odb}"
named_spef="${3:-}"
echo "targets: final database $final"
echo "targets: floorplan database $floorplan"

# pick the parasitics of each corner: the file named, else sign-off's if it is newer than the database, else
# the flow's
declare -A spef
for corner in SS FF; do
  if [ -n "$named_spef" ]; then
    spef[$corner]="$named_spef"
  elif [ "build/signoff/ime/parasitics/$corner.spef" -nt "$final" ]; then
    spef[$corner]="build/signoff/ime/parasitics/$corner.spef"
  else
    spef[$corner]="${final%.odb}.spef"
  fi
  echo "targets: $corner parasitics ${spef[$corner]}"
done

# run the area targets and each corner and mode in sessions of their own, three at a time
export IME_FINAL_ODB="$final" IME_FLOORPLAN_ODB="$floorplan"
{ openroad -exit -no_init -threads 1 scripts/targets.tcl > "$build/area.log" 2>&1; echo $? > "$build/area.rc"; } &
runs=(area)
for mode in func shift; do
  for corner in SS FF; do
    while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
      wait -n
    done
    echo "targets: timing $mode at $corner"
    out="$build/$mode.$corner"
    mkdir -p "$out"
    {
      IME_MODE=$mode IME_CORNER=$corner IME_OUT="$out" IME_SPEF="${spef[$corner]}" \
        openroad -exit -no_init -threads 1 scripts/clock_targets.tcl > "$out.log" 2>&1
      echo $? > "$out.rc"
    } &
    runs+=("$mode.$corner")
  done
done
wait

# gather the results
# A session that stopped early fails as a whole, whatever it printed.
failed=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  grep -E '^(PASS|FAIL|REPORT) ' "$log"
  if grep -q 'STA-1650' "$log"; then
    grep -m 3 'STA-1650' "$log"
    echo "FAIL $run: the parasitics name nets that the database does not have, see $log"
    failed=1
  fi
  if [ "$(cat "$build/$run.rc" 2>/dev/null)" != 0 ]; then
    grep -m 3 -E '^(Error|\[ERROR)' "$log"
    echo "FAIL $run: the session stopped with status $(cat "$build/$run.rc" 2>/dev/null), see $log"
    failed=1
  fi
done
if [ $failed -eq 0 ]; then
  echo "TARGETS PASS"
else
  echo "TARGETS FAIL"
fi
exit $failed
