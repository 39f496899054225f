#!/usr/bin/env bash
# Scan shift through every chain, on the stitched netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

odb=${1:?usage: run_scan_shift.sh ODB CHAIN_TABLE [--fault]}
chains=${2:?usage: run_scan_shift.sh ODB CHAIN_TABLE [--fault]}
mode=${3:-}
out=build/tests/scan_shift
mkdir -p "$out"

# Write the netlist of the stitched database
echo "scan_shift: writing the netlist of $odb"
cat > "$out/write_netlist.tcl" <<TCL
read_db $odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/bpe_scan.v
TCL
openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || {
  tail -20 "$out/write_netlist.log"
  exit 1
}

# Build cell models from the kit's behavioural files
python3 tests/scan_shift/cell_models.py --kit "$FLOW_HOME/platforms/asap7/verilog/stdcell" --out "$out/cells.v"

# Damage one chain length to show that the check fails
table=$chains
if [ "$mode" = "--fault" ]; then
  table=$out/chains_fault.txt
  awk '$1 == "chain" && $2 == 3 { $6 = $6 + 1 } { print }' "$chains" > "$table"
  echo "scan_shift: chain 3 length moved by one in $table"
fi

echo "scan_shift: compiling with Icarus"
iverilog -g2012 -o "$out/scan_shift.vvp" -s bpe_scan_shift_tb \
  "$out/cells.v" rtl/models/fakeregfile_128x64.sv "$out/bpe_scan.v" tests/scan_shift/bpe_scan_shift_tb.sv \
  > "$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log"
  exit 1
}

echo "scan_shift: simulating"
vvp -n "$out/scan_shift.vvp" +chains="$table" | tee "$out/run.log"
grep -q "^SCAN-SHIFT PASS" "$out/run.log"
