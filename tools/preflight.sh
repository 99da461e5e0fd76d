#!/usr/bin/env bash
# Everything that make signoff runs, looked for before its first step
set -uo pipefail

commands=(make git gzip patch sha256sum realpath timeout python3 gatesyn laypnr poppy eqcheck signoff openroad sta verilator yosys)
modules=(pytest numpy tkinter tomllib klayout.db)
missing=()

for command in "${commands[@]}"; do
  command -v "$command" > /dev/null 2>&1 || missing+=("command $command")
done

for module in "${modules[@]}"; do
  "${PYTHON:-python3}" -c "import $module" > /dev/null 2>&1 || missing+=("Python module $module")
done

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  missing+=("the kit under \$FLOW_HOME/platforms/asap7")
fi

if [ ${#missing[@]} -gt 0 ]; then
  printf 'make signoff: missing %s\n' "${missing[@]}"
  echo "make signoff: install what is missing first (README, Build and test) FAIL"
  exit 1
fi
echo "make signoff: every command and module found"
