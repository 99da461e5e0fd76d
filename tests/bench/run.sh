#!/usr/bin/env bash
# Builds the vpu_top testbench once and runs every bench run.
#
# Usage: tests/bench/run.sh [RUN_FILTER]
#
# Each run prints one line, and the last line is 'N passed, N failed'. The
# bench stops at its first $error under the sign-off runner, so we raise the
# simulator's error limit here to see every mismatch and the BENCH FAIL line.
#
# The last entry is a run with +corrupt_expect=1, which flips the first
# expected value that the bench checks. It counts as passed only when the
# bench then ends with BENCH FAIL and reports the mismatch on that value,
# which shows that a wrong expectation fails the bench.
set -u
cd "$(dirname "$0")/../.."

build=build/bench
period_ns=0.8
threads=4
filter=${1:-}

runs=(
  "+test=workload"
  "+test=stream_stress +seed=1"
  "+test=reset_traffic"
  "+test=reset_min"
  "+test=random_start +verilator+rand+reset+2"
  "+test=reset_crossing"
  "+test=ahb"
  "+test=bist_fault +sram_stuck=u_group3.u_bank1:77:13:1"
  "+test=bist_fault +sram_stuck=dut:200:41:0"
  "+test=automorph"
)
negative="+test=ahb +corrupt_expect=1"

# Sources: the RTL list of design.json, the SRAM models, then the bench
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench="tb/bench/vpu_bench_pkg.sv tb/bench/vpu_ahb_master.sv tb/bench/vpu_stream_source.sv tb/bench/vpu_stream_sink.sv tb/vpu_tb.sv"
models=$(ls tb/models/*.sv 2>/dev/null | tr '\n' ' ')
# The kit's own model of the clock-gate cell
models="$models ${FLOW_HOME:?FLOW_HOME must name the flow that holds the ASAP7 platform}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

mkdir -p "$build"
# shellcheck disable=SC2086
if [[ -x "$build/obj/bench" && -z "$(find $rtl $models $bench design.json -newer "$build/obj/bench")" ]]; then
  echo "the bench in $build is up to date"
elif ! echo "building the bench in $build" || ! verilator --cc --exe --main --timing --top-module vpu_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
    --Mdir "$build/obj" -o bench $rtl $models $bench > "$build/build.log" 2>&1 \
  || ! make -s -C "$build/obj" -f Vvpu_tb.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "the bench does not build; see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# The sign-off runner takes its runs from design.json, so say where the lists differ
listed=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"].get("plusargs", [])))')
if [[ "$listed" != "$(printf '%s\n' "${runs[@]}")" ]]; then
  echo "note: the runs listed in design.json differ from these"
fi

name_of() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9_.,=+-]/_/g'
}

[[ -z "$filter" ]] && rm -f "$build"/run.*.log
passed=0
failed=0
started=$(date +%s.%N)

run_one() {
  local plusargs=$1 log=$2
  local begin end
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/bench" +verilator+seed+1 $plusargs +verilator+error+limit+1000 \
    +period_ns=$period_ns > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(awk -v a="$begin" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
}

for plusargs in "${runs[@]}"; do
  name=$(name_of "$plusargs")
  [[ -n "$filter" && "$name" != *"$filter"* ]] && continue
  log="$build/run.$name.log"
  run_one "$plusargs" "$log"
  last=$(grep -v '^- \|^FIGURE \|^-Info' "$log" | grep -v '^\s*$' | tail -1)
  if [[ "$last" == "BENCH PASS" ]] && ! grep -q '%Error\|%Fatal\|BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS  $name  (${seconds} s)"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 '%Error\|%Fatal' "$log" | sed 's/^\[[0-9]*\] //' | cut -c1-160)
    echo "FAIL  $name  (${seconds} s)  ${reason:-$last}"
  fi
  grep '^FIGURE ' "$log" | sed 's/^/      /'
done

# A corrupted expectation must fail the bench on that value
if [[ -z "$filter" || "$(name_of "$negative")" == *"$filter"* ]]; then
  log="$build/run.corrupt_expect.log"
  run_one "$negative" "$log"
  marker=$(grep -n -m 1 '^corrupt_expect: flipped' "$log" | cut -d: -f1)
  flipped=$(grep -m 1 '^corrupt_expect: flipped' "$log" | sed 's/.*-> \(0x[0-9a-f]*\)).*/\1/')
  if [[ -n "$marker" ]] && tail -n +"$marker" "$log" | grep -m 1 '%Error' | grep -q "expected $flipped" \
      && grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS  $(name_of "$negative")  (fails as it must)"
  else
    failed=$((failed + 1))
    echo "FAIL  $(name_of "$negative")  the flipped expectation went unnoticed; see $log"
  fi
fi

total=$(awk -v a="$started" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
echo "runs took $total s"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
