#!/bin/bash
# Reset fan-in check of the RTL
set -u

# Arguments: RTL folder, output folder
rtl=${1:-rtl}
out=${2:-build/reset_fanin}
here=$(dirname "$0")

# Check the inputs and tools
for command in yosys python3; do
    command -v $command > /dev/null || { echo "reset_fanin: $command is not installed"; echo "RESET FANIN FAIL"; exit 1; }
done
sources=$(ls $rtl/*.v 2>/dev/null | tr "\n" " ")
if [ -z "$sources" ]; then
    echo "reset_fanin: no Verilog in $rtl"
    echo "RESET FANIN FAIL"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# Flatten the design to its registers and logic
echo "reset_fanin: reading $(echo $sources | wc -w) files from $rtl"
yosys -q -l "$out/yosys.log" -p "
    read_verilog -DFUNCTIONAL $here/stubs.v $sources
    hierarchy -top sgc_top
    proc
    flatten
    opt_clean
    write_json $out/design.json
" 2> "$out/yosys.warnings" || { echo "reset_fanin: yosys failed, see $out/yosys.log"; echo "RESET FANIN FAIL"; exit 1; }

# List the registers whose fan-in another reset clears between clock edges
python3 $here/reset_fanin.py "$out/design.json" $here/allowed.txt "$out/report.txt"
