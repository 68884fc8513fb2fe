#!/bin/bash
# Four-state simulation after reset
set -u

# Arguments: a netlist or "rtl", output folder, and "break" to take the reset off ahb_hreadyout on purpose
design=$1
out=$2
mode=${3:-normal}
here=$(dirname "$0")
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
memories=$kit/sg13g2_sram/verilog
limit=${FOUR_STATE_TIMEOUT:-3600}
plusargs=${FOUR_STATE_ARGS:-}

# Check the inputs and the simulator command
if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "four_state: FOUR_STATE_SIM names no simulator (run through make)"
    echo "FOUR STATE FAIL no simulator"
    exit 1
fi
if [ "$design" = rtl ]; then
    sources=$(ls ${FOUR_STATE_RTL:-rtl}/*.v 2>/dev/null)
else
    sources=$design
fi
for file in $sources $here/four_state_tb.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
        $memories/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $memories/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
        $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    if [ ! -s "$file" ]; then
        echo "four_state: $file is missing or empty"
        echo "FOUR STATE FAIL missing input"
        exit 1
    fi
done
if [ -z "$sources" ]; then
    echo "four_state: no design sources"
    echo "FOUR STATE FAIL missing input"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# Take the reset off the ahb_hreadyout register for the failure case
if [ "$mode" = break ]; then
    if [ "$design" = rtl ]; then
        mkdir -p "$out/rtl"
        cp $sources "$out/rtl/"
        python3 - "$out/rtl/sgc_regs_ahb.v" <<'PYTHON' || exit 1
import re
import sys
path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"(if \(!rst_n\) begin\n\s*bus_state\s*<= BUS_IDLE;\n)\s*ahb_hreadyout <= 1'b1;\n", r"\1", text)
if count != 1:
    sys.exit("four_state: no reset of ahb_hreadyout found to remove")
open(path, "w").write(text)
print("four_state: reset of ahb_hreadyout removed from the RTL copy")
PYTHON
        sources=$(ls "$out"/rtl/*.v)
    else
        python3 - "$design" "$out/broken.v" <<'PYTHON' || exit 1
import re
import sys
source, target = sys.argv[1:]
text = open(source).read()
match = re.search(r"\\u_regs\.u_ahb\.ahb_hreadyout\$\S*\s*\(", text)
if not match:
    sys.exit("four_state: no ahb_hreadyout register found")
end = text.index(";", match.start())
cell, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", text[match.start():end])
if count != 1:
    sys.exit("four_state: the ahb_hreadyout register has no reset pin")
open(target, "w").write(text[:match.start()] + cell + text[end:])
print("four_state: reset of the ahb_hreadyout register tied off in a netlist copy")
PYTHON
        sources=$out/broken.v
    fi
fi

# List the sources
{
    echo "$here/four_state_tb.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$cells/sg13g2_udp.v"
    echo "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$memories/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
    echo "$memories/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    for file in $sources; do
        echo "$file"
    done
} > "$out/files.f"

# Compile and run
echo "four_state: simulating $design ($mode), at most $limit s"
start=$(date +%s)
timeout "$limit" $FOUR_STATE_SIM "$out/files.f" $plusargs > "$out/sim.log" 2>&1 &
simulation=$!
tail -n +1 -f "$out/sim.log" --pid=$simulation | grep --line-buffered -E "^(four_state|FOUR STATE)"
wait $simulation
status=$?
echo "four_state: simulator exit $status after $(( $(date +%s) - start )) s"

# Verdict
if [ $status -eq 124 ]; then
    echo "FOUR STATE FAIL time-out after $limit s"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^FOUR STATE PASS" "$out/sim.log" || grep -q "^FOUR STATE FAIL" "$out/sim.log"; then
    grep -v -E "^(four_state|FOUR STATE)" "$out/sim.log" | tail -15
    grep -q "^FOUR STATE" "$out/sim.log" || echo "FOUR STATE FAIL the simulation ended without a verdict"
    exit 1
fi
cp "$out/sim.log" "$out/result.txt"
