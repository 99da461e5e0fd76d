#!/usr/bin/env bash
# Property proofs that mutants 106 and 110 of the top's mutant run leave the
# sequencer's behaviour unchanged under the specified operation. The last job
# lets test_mode toggle during a short reset and must fail.
set -uo pipefail

cd "$(dirname "$0")"
out=../../../build/formal_survivors
mkdir -p "$out"

failures=0
check() {
  local job=$1 expect=$2 verdict=FAIL
  if sby -f -d "$out/$job" "$job.sby" > "$out/$job.log" 2>&1; then
    verdict=PASS
  fi
  if [ "$verdict" = "$expect" ] && grep -q "DONE (${expect}" "$out/$job.log"; then
    echo "$job: $verdict, as expected"
  else
    echo "$job: $verdict, expected $expect (log $out/$job.log)"
    failures=$((failures + 1))
  fi
}

check k106 PASS
check i110_func PASS
check i110_spec PASS
check i110_free FAIL

[ "$failures" -eq 0 ]
