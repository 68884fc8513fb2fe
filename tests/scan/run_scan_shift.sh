#!/bin/bash
# Scan shift simulation of a placed netlist
set -u

# Arguments: netlist, chain list of the stitching, output folder, and "break" to cut one chain on purpose
netlist=$1
chains=$2
out=$3
mode=${4:-normal}
here=$(dirname "$0")
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
for file in "$netlist" "$chains"; do
    [ -s "$file" ] || { echo "scan_shift: $file is missing or empty"; exit 1; }
done
for command in yosys iverilog vvp python3; do
    command -v $command > /dev/null || { echo "scan_shift: $command is not installed"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# Make cell models from the kit's Liberty
# The clock gate has no function there, so its model comes from this folder.
echo "scan_shift: writing cell models from the Liberty"
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || { cat "$out/cells.log"; exit 1; }
yosys -q -p "read_liberty -lib $platform/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib; read_liberty -lib $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -noattr -blackboxes $out/memories.v" \
    > "$out/memories.log" 2>&1 || { cat "$out/memories.log"; exit 1; }
if grep -q "^module sg13g2_slgcp_1\b" "$out/cells.v"; then
    echo "scan_shift: the Liberty now models the clock gate, so drop the model in $here"
    exit 1
fi

# List the chain lengths in chain order
awk '!/^#/ {printf "%x\n", $3}' "$chains" > "$out/lengths.hex"
if [ "$(wc -l < "$out/lengths.hex")" -ne 18 ]; then
    echo "scan_shift: $chains lists $(wc -l < "$out/lengths.hex") chains, expected 18"
    exit 1
fi

# Cut chain 3 at its first flop for the failure case
design=$netlist
if [ "$mode" = break ]; then
    first=$(awk '!/^#/ && $1 == 3 {print $4}' "$chains" | tr -d '\\')
    python3 - "$netlist" "$out/broken.v" "$first" <<'PYTHON' || exit 1
import re
import sys
source, target, name = sys.argv[1:]
text = open(source).read()
start = text.index("\\" + name + " ")
end = text.index(";", start)
cell = text[start:end]
cut, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", cell)
if count != 1:
    sys.exit(f"scan_shift: {name} has no scan input to cut")
open(target, "w").write(text[:start] + cut + text[end:])
print(f"scan_shift: chain 3 cut at the scan input of {name}")
PYTHON
    design=$out/broken.v
fi

# Build and run
echo "scan_shift: compiling $design"
iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb "$here/scan_shift_tb.v" "$here/sg13g2_slgcp_1.v" "$out/cells.v" "$out/memories.v" "$design" \
    > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; exit 1; }
echo "scan_shift: simulating"
vvp -n "$out/sim.vvp" +lengths="$out/lengths.hex" > "$out/sim.log" 2>&1
status=$?
grep -E "^scan_shift|^SCAN SHIFT" "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$out/sim.log"; then
    tail -5 "$out/sim.log" | grep -v "^scan_shift\|^SCAN SHIFT"
    exit 1
fi
cp "$out/sim.log" "$out/result.txt"
