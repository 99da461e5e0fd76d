#!/usr/bin/env bash
# Functional SRAM path check of one level: check_sram_paths.sh [--sdc FILE] [--out DIR] LEVEL DEF [SPEF]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

sdc=""
out=""
while [ $# -gt 0 ]; do
  case $1 in
    --sdc) sdc=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 [--sdc FILE] [--out DIR] LEVEL DEF [SPEF]" >&2
  exit 2
fi
level=$1
def=$2
spef=${3:-}
sdc=${sdc:-$root/flow/constraints/$level.sdc}
out=${out:-$root/build/checks/$level}

for file in "$def" "$sdc" $spef; do
  if [ ! -f "$file" ]; then
    echo "SRAM paths $level: FAIL, $file does not exist"
    exit 1
  fi
done
mkdir -p "$out"
log=$out/sram_paths.log
before=$(stat -c '%s %y' "$def" $spef)

LEVEL=$level DEF_FILE=$(realpath "$def") SDC_FILE=$(realpath "$sdc") SPEF_FILE=${spef:+$(realpath "$spef")} \
  REPORT_FILE=$out/sram_paths.txt PLATFORM_DIR=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7 \
  openroad -no_init -no_splash -threads 4 -exit "$root/scripts/check_sram_paths.tcl" > "$log" 2>&1
status=$?

# A run that ends without its result line failed, whatever its exit status
line=$(grep '^SRAM paths ' "$log" | tail -n 1)
if [ -z "$line" ]; then
  reason=$(grep -m 1 -E '^(Error|\[ERROR)' "$log")
  echo "SRAM paths $level: FAIL, OpenROAD stopped with exit $status: ${reason:-no error message, see $log}"
  exit 1
fi
if [ "$(stat -c '%s %y' "$def" $spef)" != "$before" ]; then
  echo "SRAM paths $level: FAIL, $def ${spef:+or $spef }changed during the run"
  exit 1
fi
echo "$line"
[ $status -eq 0 ] && [[ $line == *" PASS" ]]
