#!/usr/bin/env bash
# Command and limb stream ports of vpu_top around a core reset, in Verilator.
# Two more runs must fail: one expects the ports low one edge too soon, and one
# forces the port flops back onto the top's registered reset, the wiring in
# which cmd_ready was still high at the edge that clears the command queue.
set -euo pipefail

cd "$(dirname "$0")/../.."
out=build/unit/reset_ports
mkdir -p "$out"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The kit's own model of the clock-gate cell
cell_models=${FLOW_HOME:?FLOW_HOME must name the flow that holds the ASAP7 platform}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module vpu_reset_ports_tb --Mdir "$out/obj" -o vpu_reset_ports_tb \
  $rtl $cell_models tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
  tb/unit/vpu_reset_ports_tb.sv > "$out/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$out/build.log"; echo "run_reset_ports: the bench does not build"; exit 1; }

failures=0

# Name, plusargs, whether the run must pass
run() {
  local name=$1 args=$2 expect=$3
  local log="$out/$name.log"
  local verdict=fail
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/vpu_reset_ports_tb" +verilator+rand+reset+2 +verilator+seed+1 $args > "$log" 2>&1 || true
  if [ "$(tail -n 5 "$log" | grep -c '^BENCH PASS$')" = 1 ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=pass
  fi
  if [ "$verdict" = "$expect" ]; then
    printf '%-16s %-5s ok   %s\n' "$name" "$verdict" "$(grep -m1 -E '^(ERROR|commands taken)' "$log" || true)"
  else
    printf '%-16s %-5s MISMATCH (expected %s)\n' "$name" "$verdict" "$expect"
    grep -m 5 -E '^(ERROR|BENCH)' "$log" || tail -n 5 "$log"
    failures=$((failures + 1))
  fi
}

run ports        ""                   pass
run early        "+early"             fail
run late_reset   "+late_port_reset"   fail

if [ "$failures" -ne 0 ]; then
  echo "run_reset_ports: $failures mismatches"
  exit 1
fi
grep -E '^(commands|limb_in|limb_out)' "$out/ports.log"
echo "run_reset_ports: all runs as expected"
