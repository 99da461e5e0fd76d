#!/usr/bin/env bash
# Edge trace of single and queued commands on vpu_top, held to the model's schedule
set -euo pipefail

cd "$(dirname "$0")/../.."
out=build/schedule_trace
mkdir -p "$out"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The kit's own model of the clock-gate cell
cell_models=${FLOW_HOME:?FLOW_HOME must name the flow that holds the ASAP7 platform}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module vpu_schedule_trace_tb --Mdir "$out/obj" -o vpu_schedule_trace_tb \
  $rtl $cell_models tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
  tb/unit/vpu_schedule_trace_tb.sv > "$out/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$out/build.log"; echo "run_schedule_trace: the bench does not build"; exit 1; }

# The bench writes events.log in its working folder
(cd "$out" && timeout 300 ./obj/vpu_schedule_trace_tb > trace.log 2>&1 && mv events.log events_single.log)
(cd "$out" && timeout 300 ./obj/vpu_schedule_trace_tb +which=seq > seq.log 2>&1 && mv events.log events_seq.log)
grep -q '^TRACE DONE$' "$out/trace.log" || { echo "run_schedule_trace: the single-command trace did not finish"; exit 1; }

python3 tests/bench/schedule_trace.py "$out"
