#!/usr/bin/env bash
# Capture check of the clock gates' enables on the unit's routed netlists, simulated in Poppy.
#   tools/capture_check.sh [--hold-test-enable] [LAYOUT_DIR [OUT_DIR]]
# --hold-test-enable makes the bad input: every logic gate's SE is held at 1 through capture, and
# the check passes only if it then misses every fault.
set -u
cd "$(dirname "$0")/.."

prepare_options=()
report_options=()
if [[ "${1:-}" == "--hold-test-enable" ]]; then
  prepare_options=(--hold-test-enable)
  report_options=(--expect-missed)
  shift
fi
layouts=${1:-build}
out=${2:-build/checks/capture}
generator=scripts/capture_check/capture.py

python3 "$generator" prepare "$layouts" --out "$out" "${prepare_options[@]}" || exit 1

# The kit's models use UDPs and zero-delay specify blocks, so the netlists run without timing.
# --build-threads caps the compile too, which otherwise starts a thread for every core.
start=$SECONDS
rm -f "$out/sim.log"
timeout 1800 poppy sim -f "$out/files.f" --top capture_tb --timescale 1ns/1ps -nospecify \
  --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" --seed 1 > "$out/sim.log" 2>&1
status=$?
echo "Simulation: exit $status after $((SECONDS - start)) s, log $out/sim.log"

python3 "$generator" report --out "$out" --status "$status" "${report_options[@]}"
