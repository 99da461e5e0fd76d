#!/usr/bin/env bash
# Lane unit testbench in Verilator. The second run corrupts one expected value on
# purpose (+corrupt_check) and must fail, which shows that the checks can catch a bad output.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/lane
mkdir -p "$build"

sources=(
  "$root/rtl/vpu_lane_pkg.sv"
  "$root/rtl/vpu_mod_add.sv"
  "$root/rtl/vpu_mod_sub.sv"
  "$root/rtl/vpu_mod_half.sv"
  "$root/rtl/vpu_carry_save_mul.sv"
  "$root/rtl/vpu_mont_mul.sv"
  "$root/rtl/vpu_lane.sv"
  "$root/tb/unit/vpu_lane_tb.sv"
)

verilator --binary --timing -j 4 -Wno-fatal --top-module vpu_lane_tb \
  -Mdir "$build/obj" -o vpu_lane_tb "${sources[@]}" > "$build/compile.log" 2>&1 \
  || { cat "$build/compile.log"; exit 1; }

seed=${SEED:-1}

"$build/obj/vpu_lane_tb" +verilator+seed+"$seed" > "$build/run.log" 2>&1 \
  || { tail -n 20 "$build/run.log"; echo "lane bench: FAIL"; exit 1; }
grep -q '^PASS' "$build/run.log" || { tail -n 20 "$build/run.log"; echo "lane bench: no PASS line"; exit 1; }
grep -E '^(latency probe|mode|PASS)' "$build/run.log"

if "$build/obj/vpu_lane_tb" +verilator+seed+"$seed" +corrupt_check=5000 > "$build/corrupt.log" 2>&1; then
  tail -n 20 "$build/corrupt.log"
  echo "lane bench: the corrupted expectation was not caught"
  exit 1
fi
grep -q 'mismatch at check 5000' "$build/corrupt.log" \
  || { tail -n 20 "$build/corrupt.log"; echo "lane bench: failed, but not at the corrupted check"; exit 1; }
echo "corrupted expectation caught: $(grep -m1 'mismatch at check 5000' "$build/corrupt.log")"
echo "lane bench: PASS"
