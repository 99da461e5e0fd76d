#!/usr/bin/env bash
# Permute partition unit testbench in Verilator: four lane groups and the permute
# partition run forward and inverse NTT stages and the automorphism against a
# reference, with the network's clock gates checked at every edge, and the bench prints the
# bank-read to bank-write latency. Two more runs must fail: one sets the
# latency limit below the measured latency, one corrupts an expected element.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/permute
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
  "$root/rtl/vpu_automorph_control.sv"
  "$root/rtl/vpu_permute_network.sv"
  "$root/rtl/vpu_transpose_control.sv"
  "$root/rtl/vpu_store_skid.sv"
  "$root/rtl/vpu_permute.sv"
  "$root/tb/models/fakeram_256x64.sv"
  "$root/tb/models/fakeram_256x128.sv"
  "$root/tb/unit/vpu_permute_tb.sv"
)

verilator --binary --timing -j 4 -Wno-fatal --top-module vpu_permute_tb \
  -v "$cell_models" -Mdir "$build/obj" -o vpu_permute_tb "${sources[@]}" > "$build/compile.log" 2>&1 \
  || { cat "$build/compile.log"; exit 1; }

seed=${SEED:-1}

"$build/obj/vpu_permute_tb" +verilator+seed+"$seed" > "$build/run.log" 2>&1 \
  || { tail -n 20 "$build/run.log"; echo "permute bench: FAIL"; exit 1; }
grep -q '^PASS' "$build/run.log" || { tail -n 20 "$build/run.log"; echo "permute bench: no PASS line"; exit 1; }
grep -E '^(forward|inverse|automorphism|network gates|shuffle|PASS)' "$build/run.log"

# The limit check must catch a latency over its limit
if "$build/obj/vpu_permute_tb" +verilator+seed+"$seed" +limit_check=16 > "$build/limit_check.log" 2>&1 \
   && grep -q '^PASS' "$build/limit_check.log"; then
  echo "permute bench: a limit of 16 cycles passed, the latency check does not work"
  exit 1
fi
echo "limit check: a limit of 16 cycles fails as it must"

# The data check must catch one wrong element
if "$build/obj/vpu_permute_tb" +verilator+seed+"$seed" +corrupt_check > "$build/corrupt_check.log" 2>&1 \
   && grep -q '^PASS' "$build/corrupt_check.log"; then
  echo "permute bench: a corrupted expectation passed, the data check does not work"
  exit 1
fi
echo "corrupt check: a corrupted expectation fails as it must"
