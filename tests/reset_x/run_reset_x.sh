#!/usr/bin/env bash
# Four-state reset run in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."

design=${DESIGN_JSON:-design.json}
out=build/tests/reset_x/$(basename "$(dirname "$(realpath "$design")")")
mkdir -p "$out"
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")

# Compile the RTL with the bench
echo "reset_x: compiling $design with Icarus"
iverilog -g2012 -o "$out/reset_x.vvp" -s bpe_reset_x_tb $files tests/reset_x/bpe_reset_x_tb.sv 2>"$out/compile.log" || {
  cat "$out/compile.log"
  exit 1
}

# Run and judge by the closing line
echo "reset_x: simulating $*"
vvp -n "$out/reset_x.vvp" "$@" | tee "$out/run.log"
grep -q "^RESET-X PASS" "$out/run.log" || exit 1
