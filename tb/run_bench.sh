#!/usr/bin/env bash
# Testbench build and runs
set -u
cd "$(dirname "$0")/.."
# let IME_BENCH_BUILD name another build folder, so that two benches can build side by side
build=${IME_BENCH_BUILD:-build/tb}
mkdir -p "$build"

# read the design's sources, clock period and runs
if [ -f design.json ]; then
  mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
else
  design_files=(rtl/*_pkg.sv $(ls rtl/*.sv 2>/dev/null | grep -v '_pkg\.sv$'))
  period=0.9042
  runs=()
fi
# let IME_RTL="FILE ..." stand in for the design's sources
if [ -n "${IME_RTL:-}" ]; then
  read -r -a design_files <<< "$IME_RTL"
fi
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload" "+test=carriers" "+test=zero_noise" "+test=equal_interference" "+test=saturation"
        "+test=errors" "+test=switch" "+test=stalls" "+test=reset_compute" "+test=reset_config"
        "+test=reset_both +verilator+rand+reset+2")
fi
# let IME_BENCH_TOP=ime_gate_tb build the clock gate check, which sees inside the design, around the bench
top=${IME_BENCH_TOP:-ime_tb}
bench_files=(tb/ime_tb.sv)
if [ "$top" != ime_tb ]; then
  bench_files+=("tb/$top.sv")
fi

models=()
for model in tb/models/*.v tb/models/*.sv; do
  [ -f "$model" ] && models+=("$model")
done

# build
echo "bench: building $top with Verilator (${#design_files[@]} design files, ${#models[@]} models)"
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --x-initial unique --x-assign unique --top-module "$top" --build-jobs 2 \
     --Mdir "$build/obj" -o "$top" -Irtl \
     "${design_files[@]}" "${models[@]}" "${bench_files[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "bench: build failed, see $build/build.log"
  exit 1
fi
echo "bench: built in $(( $(date +%s) - start )) s"

# Run each plusargs set from the repository root, as sign-off does; arguments pick runs by part of their name.
failed=0
total_start=$(date +%s%3N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ $# -gt 0 ]; then
    wanted=0
    for pattern in "$@"; do
      case "$name" in *"$pattern"*) wanted=1 ;; esac
    done
    [ $wanted -eq 1 ] || continue
  fi
  log="$build/run.$(echo "$name" | tr '=,+/' '___-').log"
  echo "bench: run $name"
  run_start=$(date +%s%3N)
  "$build/obj/$top" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1
  code=$?
  milliseconds=$(( $(date +%s%3N) - run_start ))

  # pass a run whose own last line is BENCH PASS and which printed no failure
  last=$(grep -v -E '^- (Verilator|S i m|.*: Verilog )|^FIGURE ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  grep -E '^(FIGURE|gates:) ' "$log" | sed 's/^/      /'
  if [ "$last" = "BENCH PASS" ] && [ $code -eq 0 ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    printf 'bench: PASS %s (%d ms)\n' "$name" "$milliseconds"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal' "$log" || echo "$last")
    listed=""
    while read -r key _; do
      [[ -n "$key" && "ime:bench:$name" == $key ]] && listed=" (listed in signoff/pending)"
    done < <(cat signoff/pending 2>/dev/null)
    printf 'bench: FAIL %s (%d ms)%s: %s\n' "$name" "$milliseconds" "$listed" "$reason"
  fi
done
printf 'bench: %d failed, %d ms of runs in all\n' "$failed" "$(( $(date +%s%3N) - total_start ))"
[ $failed -eq 0 ]
