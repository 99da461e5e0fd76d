#!/usr/bin/env bash
# AHB-Lite slave, register crossing and reset control unit testbench
set -euo pipefail

cd "$(dirname "$0")/../.."
out=build/unit/ahb
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module vpu_ahb_tb --Mdir "$out/obj" \
  rtl/vpu_bist_pkg.sv rtl/vpu_sync.sv rtl/vpu_reset_sync.sv rtl/vpu_reset_ctrl.sv \
  rtl/vpu_ahb_slave.sv rtl/vpu_reg_crossing.sv rtl/vpu_regs.sv rtl/vpu_mbist.sv \
  tb/unit/vpu_ahb_tb.sv > "$out/build.log" 2>&1

failures=0
start=0

# Name, plusargs, whether the run must pass
run() {
  local name=$1 args=$2 expect=$3
  local log="$out/$name.log"
  local verdict=fail
  # Every run starts from its own random state of every flop and memory
  start=$((start + 1))
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/Vvpu_ahb_tb" +verilator+rand+reset+2 +verilator+seed+"$start" $args > "$log" 2>&1 || true
  if [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS$')" = 1 ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=pass
  fi
  if [ "$verdict" = "$expect" ]; then
    printf '%-22s %-5s ok   %s\n' "$name" "$verdict" "$(grep -m1 ' transfers:' "$log" || true)"
  else
    printf '%-22s %-5s MISMATCH (expected %s)\n' "$name" "$verdict" "$expect"
    failures=$((failures + 1))
  fi
}

run registers_1        "+test=registers +seed=1"        pass
run registers_2        "+test=registers +seed=2"        pass
run bist               "+test=bist +seed=1"             pass
run fabric_reset_1     "+test=fabric_reset +seed=1"     pass
run fabric_reset_2     "+test=fabric_reset +seed=2"     pass
run core_reset_1       "+test=core_reset +seed=1"       pass
run core_reset_2       "+test=core_reset +seed=2"       pass
run both_resets        "+test=both_resets +seed=3"      pass
run short_core_reset   "+test=short_core_reset +seed=1" pass
run reset_control      "+test=reset_control +seed=1"    pass
run random_1           "+test=random +seed=1"           pass
run random_2           "+test=random +seed=2"           pass
run random_3           "+test=random +seed=3"           pass
run random_4           "+test=random +seed=4"           pass
run wrong_id           "+test=registers +seed=1 +corrupt=1" fail

if [ "$failures" -ne 0 ]; then
  echo "run_ahb: $failures mismatches"
  exit 1
fi
echo "run_ahb: all runs as expected"
