#!/usr/bin/env bash
# BIST controller and collar unit testbench, with the macros' gated clocks checked edge by edge
set -euo pipefail

cd "$(dirname "$0")/../.."
out=build/unit/mbist
mkdir -p "$out"

# The kit's own model of the clock-gate cell
cell_models=${FLOW_HOME:?FLOW_HOME must name the flow that holds the ASAP7 platform}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module vpu_mbist_tb --Mdir "$out/obj" -v "$cell_models" \
  rtl/vpu_bist_pkg.sv rtl/vpu_mbist.sv rtl/vpu_clock_gate.sv rtl/vpu_mem_collar.sv \
  rtl/vpu_sram_256x64.sv rtl/vpu_sram_256x128.sv \
  tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
  tb/unit/vpu_mbist_tb.sv > "$out/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$out/build.log"; echo "run_mbist: the bench does not build"; exit 1; }

failures=0
start=0

# Name, plusargs, whether the run must pass
run() {
  local name=$1 args=$2 expect=$3 faults=$4
  local log="$out/$name.log"
  local verdict=fail
  # Every run starts from its own random state of every flop and memory
  start=$((start + 1))
  # shellcheck disable=SC2086
  "$out/obj/Vvpu_mbist_tb" +verilator+rand+reset+2 +verilator+seed+"$start" $args > "$log" 2>&1 || true
  if [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS$')" = 1 ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=pass
  fi
  local matched
  matched=$(grep -c '^SRAM fault:' "$log" || true)
  if [ "$verdict" = "$expect" ] && [ "$matched" = "$faults" ]; then
    printf '%-24s %-5s ok\n' "$name" "$verdict"
  else
    printf '%-24s %-5s MISMATCH (expected %s, %s faulty macros of %s)\n' "$name" "$verdict" "$expect" "$matched" "$faults"
    failures=$((failures + 1))
  fi
}

run clean          "+test=clean"                                                   pass 0
run stuck_bank     "+test=stuck +sram_stuck=u_group[2].u_bank[3]:17:5:1 +expect_flag=15" pass 1
run stuck_twiddle  "+test=stuck +sram_stuck=u_group[1].u_twiddle[1]:0:63:0 +expect_flag=11" pass 1
run stuck_xpose    "+test=stuck +sram_stuck=u_xpose[1]:200:100:0 +expect_flag=25"      pass 1
run stuck_corner   "+test=stuck +sram_stuck=u_group[0].u_bank[0]:255:0:1 +expect_flag=0" pass 1
run control        "+test=control"                                                 pass 0
run control_stuck  "+test=control +sram_stuck=u_xpose[3]:128:127:1 +expect_flag=27"   pass 1
run wrong_flag     "+test=stuck +sram_stuck=u_group[3].u_bank[2]:9:33:0 +expect_flag=19 +corrupt=1" fail 1
run missed_fault   "+test=clean +sram_stuck=u_group[3].u_bank[2]:9:33:0"            fail 1

# Gate enable faults, each of which must fail the clock edge check: name, plusargs, the stuck
# value and the macros whose gate is stuck (a flag number or all). Stuck at 0, March C- must flag
# exactly those macros. Stuck at 1, March C- and the functional reads still pass, and only the
# macro's clock edges change.
gate_run() {
  local name=$1 args=$2 stuck=$3 which=$4
  local log="$out/$name.log"
  local macros flagged edged problem="" summary
  start=$((start + 1))
  # shellcheck disable=SC2086
  "$out/obj/Vvpu_mbist_tb" +verilator+rand+reset+2 +verilator+seed+"$start" $args \
    +gate_stuck="$which" +stuck_at="$stuck" > "$log" 2>&1 || true
  if [ "$which" = all ]; then
    macros=$(seq -s, 0 27)
  else
    macros=$which
  fi
  flagged=$(grep '^March C- flags:' "$log" | sed 's/^March C- flags: //' | sort -u | paste -sd' ' || true)
  edged=$(grep '^clock edges of macro' "$log" | sed 's/^clock edges of macro \([0-9]*\):.*/\1/' | paste -sd, || true)
  if [ "$(tail -n 20 "$log" | grep -c '^BENCH FAIL')" != 1 ] || grep -q '^BENCH PASS' "$log"; then
    problem="the run did not fail"
  elif [ "$edged" != "$macros" ]; then
    problem="clock edges wrong on macros ${edged:-none}, expected $macros"
  elif [ "$stuck" = 0 ] && [ "$flagged" != "$macros" ]; then
    problem="March C- flagged ${flagged:-nothing}, expected $macros"
  elif [ "$stuck" = 1 ] && { [ "$flagged" != none ] || ! grep -q '^data checks: 0 errors$' "$log"; }; then
    problem="a data check failed ($(grep -m1 '^data checks' "$log"), March C- flags ${flagged:-missing})"
  fi
  if [ -n "$problem" ]; then
    printf '%-24s MISMATCH (%s)\n' "$name" "$problem"
    failures=$((failures + 1))
    return
  fi
  local where="macro $macros" total
  [ "$which" = all ] && where="every macro"
  if [ "$stuck" = 0 ]; then
    total=$(grep '^clock edges of macro' "$log" | sed 's/.* \([0-9]*\) lost .*/\1/' | awk '{ sum += $1 } END { print sum + 0 }' || true)
    summary="March C- flags $where, $total clock edges lost"
  else
    total=$(grep '^clock edges of macro' "$log" | sed 's/.*: \([0-9]*\) extra .*/\1/' | awk '{ sum += $1 } END { print sum + 0 }' || true)
    summary="March C- and functional reads pass, $total extra clock edges on $where, a power fault only"
  fi
  printf '%-24s fail  ok   %s\n' "$name" "$summary"
}

gate_run gates_open       "+test=clean" 1 all
gate_run gates_closed     "+test=clean" 0 all

# One macro's gate enable stuck, each of the 28 in turn
for macro in $(seq 0 27); do
  gate_run "gate${macro}_stuck_at_0" "+test=stuck +expect_flag=$macro" 0 "$macro"
done
for macro in $(seq 0 27); do
  gate_run "gate${macro}_stuck_at_1" "+test=clean" 1 "$macro"
done

# BIST reads that never reach one macro. With the gate closed the macro returns the output of its
# last access, so March C- may not flag it; the request check must fail the run.
lost_reads_run() {
  local name=$1 macro=$2
  local log="$out/$name.log"
  start=$((start + 1))
  "$out/obj/Vvpu_mbist_tb" +verilator+rand+reset+2 +verilator+seed+"$start" +test=clean +reads_lost="$macro" \
    > "$log" 2>&1 || true
  local flagged
  flagged=$(grep '^March C- flags:' "$log" | sed 's/^March C- flags: //' | sort -u | paste -sd' ' || true)
  local problem=""
  if [ "$(tail -n 20 "$log" | grep -c '^BENCH FAIL')" != 1 ]; then
    problem="the run did not fail"
  elif ! grep -q "^REQUEST ERROR .*: macro $macro " "$log"; then
    problem="no request error on macro $macro"
  elif grep '^REQUEST ERROR' "$log" | grep -qv ": macro $macro "; then
    problem="request errors on other macros"
  fi
  if [ -n "$problem" ]; then
    printf '%-24s MISMATCH (%s)\n' "$name" "$problem"
    failures=$((failures + 1))
    return
  fi
  printf '%-24s fail  ok   request check fails on macro %s; March C- flags %s\n' "$name" "$macro" "${flagged:-nothing}"
}
lost_reads_run reads_lost_bank 5
lost_reads_run reads_lost_xpose 26

grep -h '^FIGURE' "$out/clean.log" || true
grep -h '^clock edges:' "$out/clean.log" || true
if [ "$failures" -ne 0 ]; then
  echo "run_mbist: $failures mismatches"
  exit 1
fi
echo "run_mbist: all runs as expected"
