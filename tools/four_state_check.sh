#!/usr/bin/env bash
# Four-state reset check of vpu_top: no control output is X or Z once the
# resets have reached it. Runs the bench's +test=xcheck in Poppy.
set -u
cd "$(dirname "$0")/.."

build=build/bench/poppy
mkdir -p "$build"
python3 - "$build/files.f" <<'PY'
import glob
import json
import os
import sys

files = json.load(open("design.json"))["files"] + sorted(glob.glob("tb/models/*.sv"))
# The kit's own model of the clock-gate cell
files += [os.environ["FLOW_HOME"] + "/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"]
files += ["tb/bench/vpu_bench_pkg.sv", "tb/bench/vpu_ahb_master.sv", "tb/bench/vpu_stream_source.sv",
          "tb/bench/vpu_stream_sink.sv", "tb/vpu_tb.sv"]
open(sys.argv[1], "w").write("\n".join(files) + "\n")
PY

log="$build/xcheck.log"
timeout 600 poppy sim -f "$build/files.f" --top vpu_tb --seed 1 --threads 4 \
  +test=xcheck +period_ns=0.8 > "$log" 2>&1
status=$?
last=$(grep -v '^\s*$' "$log" | tail -1)
if [[ $status -eq 0 && "$last" == "BENCH PASS" ]]; then
  echo "PASS  xcheck (four states)"
  echo "1 passed, 0 failed"
  exit 0
fi
grep -m 3 'ERROR\|Error' "$log"
echo "FAIL  xcheck (four states), exit $status; see $log"
echo "0 passed, 1 failed"
exit 1
