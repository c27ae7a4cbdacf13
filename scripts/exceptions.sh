#!/usr/bin/env bash
# Timing exception coverage
set -u -o pipefail
cd "$(dirname "$0")/.."
build=build/exceptions
mkdir -p "$build"
rm -f "$build"/*.rc

# pick the database: the one named, else the final database of the run that sign-off names
database="${1:-$(python3 -c '
import tomllib
config = tomllib.load(open("signoff/ime.toml", "rb"))
print(config["files"]["odb"].replace("$run", config["vars"]["run"]))
')}"
echo "exceptions: database $database"
echo "exceptions: constraints ${IME_SDC:-constraints/ime.sdc}"

# take the crossings that sign-off declares
# The handshake registers and held buses come from the crossing entries, and the reset ports from the entry
# whose scheme is reset.
crossings="$(python3 -c '
import tomllib
config = tomllib.load(open("signoff/ime.toml", "rb"))
schemes = {"synchroniser": [], "qualified": [], "reset": []}
for crossing in config.get("crossing", []):
    if crossing["scheme"] in schemes:
        schemes[crossing["scheme"]] += crossing["from"]
for scheme, names in schemes.items():
    print(scheme, " ".join(sorted(set(names))))
')" || { echo "FAIL: cannot read the crossings of signoff/ime.toml"; exit 1; }
export IME_SYNCHRONIZERS="$(awk '$1 == "synchroniser" { $1 = ""; print }' <<< "$crossings")"
export IME_QUALIFIED="$(awk '$1 == "qualified" { $1 = ""; print }' <<< "$crossings")"
export IME_RESET_PORTS="$(awk '$1 == "reset" { $1 = ""; print }' <<< "$crossings")"
echo "exceptions: handshake registers$IME_SYNCHRONIZERS"
echo "exceptions: held buses$IME_QUALIFIED"
echo "exceptions: reset ports$IME_RESET_PORTS"

# run each mode in a session of its own
export IME_ODB="$database" IME_OUT="$build" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
for mode in func shift; do
  echo "exceptions: mode $mode"
  {
    IME_MODE=$mode openroad -exit -no_init -threads 1 scripts/exceptions.tcl > "$build/$mode.log" 2>&1
    echo $? > "$build/$mode.rc"
  } &
done
wait

# gather the results
# A session fails if it printed a failure, stopped early or never reached its count of endpoints.
failed=0
for mode in func shift; do
  log="$build/$mode.log"
  grep -E '^(PASS|FAIL|REPORT|exception |  )' "$log"
  status="$(cat "$build/$mode.rc" 2>/dev/null)"
  if grep -q '^FAIL' "$log"; then
    failed=1
  elif [ "$status" != 0 ] || ! grep -q '^REPORT' "$log"; then
    grep -m 3 -E '^(Error|\[ERROR)' "$log"
    echo "FAIL $mode: the session stopped with status ${status:-none}, see $log"
    failed=1
  fi
done
if [ $failed -eq 0 ]; then
  echo "EXCEPTIONS PASS"
else
  echo "EXCEPTIONS FAIL"
fi
exit $failed
