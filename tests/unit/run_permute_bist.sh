#!/usr/bin/env bash
# Permute partition BIST select testbench in Verilator, clean runs and three bad inputs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/permute_bist
mkdir -p "$build"

# The kit's own model of the clock-gate cell
cell_models=${FLOW_HOME:?FLOW_HOME must name the flow that holds the ASAP7 platform}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sources=(
  "$root/rtl/vpu_pkg.sv"
  "$root/rtl/vpu_clock_gate.sv"
  "$root/rtl/vpu_sram_256x64.sv"
  "$root/rtl/vpu_sram_256x128.sv"
  "$root/rtl/vpu_mem_collar.sv"
  "$root/rtl/vpu_automorph_control.sv"
  "$root/rtl/vpu_permute_network.sv"
  "$root/rtl/vpu_transpose_control.sv"
  "$root/rtl/vpu_store_skid.sv"
  "$root/rtl/vpu_permute.sv"
  "$root/tb/models/fakeram_256x64.sv"
  "$root/tb/models/fakeram_256x128.sv"
  "$root/tb/vpu_permute_bist_tb.sv"
)

verilator --binary --timing -j 4 -Wno-fatal --top-module vpu_permute_bist_tb \
  -v "$cell_models" -Mdir "$build/obj" -o vpu_permute_bist_tb "${sources[@]}" > "$build/compile.log" 2>&1 \
  || { cat "$build/compile.log"; exit 1; }

# A run passes only when the bench's last line is BENCH PASS. The simulator's
# own closing lines start with "- " and are skipped.
run() {
  local name=$1
  shift
  "$build/obj/vpu_permute_bist_tb" "$@" +period_ns=0.8 > "$build/$name.log" 2>&1 || return 1
  [ "$(grep -v '^- ' "$build/$name.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$build/$name.log"
}

for plusargs in "+seed=1" "+seed=2 +verilator+rand+reset+2" "+seed=3"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  # shellcheck disable=SC2086
  run "$name" $plusargs || { tail -n 20 "$build/$name.log"; echo "permute BIST bench $plusargs: FAIL"; exit 1; }
  grep -E '^(drain |vpu_permute_bist_tb:)' "$build/$name.log"
done

# The flag check must catch a selected read of the wrong background
if run flag_check +seed=1 +flag_check; then
  echo "permute BIST bench: a selected read of the wrong background passed, the flag check does not work"
  exit 1
fi
echo "flag check: a selected read of the wrong background fails as it must"

# The read check must catch selected reads during a drain in BIST mode
if run read_check +seed=1 +read_check || ! grep -q 'so the macro was read' "$build/read_check.log"; then
  echo "permute BIST bench: selected reads during a drain passed, the read check does not work"
  exit 1
fi
echo "read check: selected reads during a drain fail as they must"

# The data check must catch one wrong bit
if run corrupt_check +seed=1 +corrupt_check; then
  echo "permute BIST bench: a corrupted expectation passed, the data check does not work"
  exit 1
fi
echo "corrupt check: a corrupted expectation fails as it must"
