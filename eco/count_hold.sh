#!/usr/bin/env bash
# Clamp count hold of ECO 1
# Runs the patched ime_accum of build/eco1/src, or of the copy that IME_COUNT_SRC names, until the count tops
# out, and shows that it holds there.
# An optional argument names a patch to apply to a copy of the patched RTL first.
set -u
cd "$(dirname "$0")/.."
build=${IME_COUNT_BUILD:-build/eco1_tb_count}
fault=${1:-}
src=${IME_COUNT_SRC:-build/eco1/src}

# copy the patched RTL
if [ ! -f "$src/rtl/ime_accum.sv" ]; then
  echo "count: no patched copy in $src, run make eco1-src or make eco2-src first"
  exit 1
fi
rm -rf "$build"
mkdir -p "$build"
cp -r "$src/rtl" "$build/rtl"
if [ -n "$fault" ]; then
  echo "count: applying $fault"
  patch -s -p1 -d "$build" < "$fault" || exit 1
fi

# build
echo "count: building with Verilator"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
     --top-module count_hold_tb --Mdir "$build/obj" -o count_hold_tb --build-jobs 2 \
     "$build/rtl/ime_clock_gate.sv" "$build/rtl/ime_accum.sv" tb/models/ICGx1_ASAP7_75t_L.sv \
     eco/count_hold_tb.sv > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "count: build failed, see $build/build.log"
  exit 1
fi

# run
"$build/obj/count_hold_tb" | tee "$build/run.log" | grep -v '^- '
tail -n 5 "$build/run.log" | grep -q "^COUNT PASS$"
