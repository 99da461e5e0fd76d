#!/usr/bin/env bash
# Lane group unit testbench in Verilator: one lane group in each of its four
# positions runs stream loads, the pointwise operations, store reads and the
# transpose drains against a reference, with back-to-back and isolated records,
# and checks at every edge which clock gates pass it. A second run corrupts one
# expected word and must fail, which shows that the checks can catch a bad result.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/lane_group
mkdir -p "$build"

# The kit's own model of the clock-gate cell
cell_models=${FLOW_HOME:?FLOW_HOME must name the flow that holds the ASAP7 platform}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sources=(
  "$root/rtl/vpu_pkg.sv"
  "$root/rtl/vpu_lane_pkg.sv"
  "$root/rtl/vpu_mod_add.sv"
  "$root/rtl/vpu_mod_sub.sv"
  "$root/rtl/vpu_mod_half.sv"
  "$root/rtl/vpu_carry_save_mul.sv"
  "$root/rtl/vpu_clock_gate.sv"
  "$root/rtl/vpu_mont_mul.sv"
  "$root/rtl/vpu_lane.sv"
  "$root/rtl/vpu_sram_256x64.sv"
  "$root/rtl/vpu_sram_256x128.sv"
  "$root/rtl/vpu_mem_collar.sv"
  "$root/rtl/vpu_group_read_control.sv"
  "$root/rtl/vpu_group_write_control.sv"
  "$root/rtl/vpu_lane_group.sv"
  "$root/tb/models/fakeram_256x64.sv"
  "$root/tb/models/fakeram_256x128.sv"
  "$root/tb/unit/vpu_lane_group_tb.sv"
)

verilator --binary --timing -j 4 -Wno-fatal --top-module vpu_lane_group_tb \
  -v "$cell_models" -Mdir "$build/obj" -o vpu_lane_group_tb "${sources[@]}" > "$build/compile.log" 2>&1 \
  || { cat "$build/compile.log"; exit 1; }

seed=${SEED:-1}

"$build/obj/vpu_lane_group_tb" +verilator+seed+"$seed" > "$build/run.log" 2>&1 \
  || { tail -n 20 "$build/run.log"; echo "lane group bench: FAIL"; exit 1; }
grep -q '^PASS' "$build/run.log" || { tail -n 20 "$build/run.log"; echo "lane group bench: no PASS line"; exit 1; }
grep -E '^(group|clock gates|PASS)' "$build/run.log"

# The checks must catch one wrong word
if "$build/obj/vpu_lane_group_tb" +verilator+seed+"$seed" +corrupt_check > "$build/corrupt_check.log" 2>&1 \
   && grep -q '^PASS' "$build/corrupt_check.log"; then
  echo "lane group bench: a corrupted expectation passed, the checks do not work"
  exit 1
fi
echo "corrupt check: a corrupted expectation fails as it must"
