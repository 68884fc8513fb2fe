#!/bin/bash
# Equivalence proofs from the RTL to the placed netlist
set -u

# Arguments: work folder, engine count, netlist with its units, placed netlist, RTL sources
# The prover refuses a path through a link, so the work folder must be a real path.
work=$1
engines=$2
units_netlist=$3
placed_netlist=$4
shift 4
rtl=("$@")
platform=${FLOW_HOME}/platforms/ihp-sg13g2
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$platform/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib")
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
lib_list=$(printf "'%s', " "${libs[@]}")
lib_list="[${lib_list%, }]"
units=(sgc_vin sgc_lstore sgc_cgen sgc_rsmp sgc_match sgc_est sgc_regs sgc_fsbus sgc_clkrst)
failed=0

# Write a job and run it in its own folder
prove() {
    local name=$1 dir=$2 golden=$3 candidate=$4 top=$5 clocks=$6 extra=$7
    {
        echo "input_paths:"
        echo "  - $golden"
        echo "  - $candidate"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: $lib_list"
        echo "clock: $clocks"
        echo "control_rule: off"
        echo "clock_gates: as_enables"
        echo "report_json: 'report.json'"
        echo "log_file: 'eqcheck.log'"
        echo "threads: 4"
        echo "budget_wall_s: 900"
        printf "%b" "$extra"
    } > "$dir/job.yaml"
    local start=$SECONDS
    (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1)
    local status=$?
    local outcomes=("proved" "differs" "has no answer" "refuses the candidate" "refuses the job" "could not run")
    local outcome=${outcomes[$status]:-"ended with $status"}
    echo "equivalence: $name $outcome in $((SECONDS - start)) s"
    [ $status -eq 0 ] || failed=$((failed + 1))
}

# Clock inputs of a module in a netlist
clocks_of() {
    awk -v top="$2" '$1 == "module" && $2 ~ "^"top"\\(" {on = 1} on && $1 == "input" {print $NF} on && $1 == "endmodule" {exit}' "$1" |
        tr -d ';' | grep -E '(^|_)clk$' | sort -u | sed "s/.*/'&'/" | paste -sd, | sed 's/^/[/; s/$/]/'
}

# Reset inputs of a module, held low
resets_of() {
    awk -v top="$2" '$1 == "module" && $2 ~ "^"top"\\(" {on = 1} on && $1 == "input" {print $NF} on && $1 == "endmodule" {exit}' "$1" |
        tr -d ';' | grep -E '(^|_)rst_n$' | sort -u | sed 's/.*/&: 0/' | paste -sd, | sed 's/,/, /g; s/^/{/; s/$/}/'
}

rm -rf "$work"
mkdir -p "$work"

# Prove each unit against its RTL
# With the top's wiring and the placed netlist against the synthesized one, these prove the placed
# netlist equal to the RTL.
for unit in "${units[@]}"; do
    dir=$work/$unit
    mkdir -p "$dir/ref" "$dir/net"
    parameter=()
    [ "$unit" = sgc_match ] && parameter=(-G "N_ENGINES=$engines")
    gatesyn ref --top "$unit" "${lib_flags[@]}" "${parameter[@]}" -o "$dir/ref/$unit.v" "${rtl[@]}" > "$dir/ref.log" 2>&1 ||
        { echo "equivalence: no reference of $unit"; failed=$((failed + 1)); continue; }
    cp "$units_netlist" "$dir/net/units.v"
    extra="mode: replace\nreset: $(resets_of "$units_netlist" "$unit")\nreset_cycles: 4\ngolden_x: free\ncoarse_cells: true\n"
    grep -q '\bscan_en\b' "$dir/ref/$unit.v" && extra+="constants: {scan_en: 0}\n"
    prove "$unit" "$dir" "['ref/$unit.v', 'ref/$unit.v.boxes']" "['net/units.v', 'ref/$unit.v.boxes']" "$unit" \
        "$(clocks_of "$units_netlist" "$unit")" "$extra"
done

# Prove the top's wiring, with the units as boxes
dir=$work/sgc_top
mkdir -p "$dir/ref" "$dir/net"
boxes=()
for unit in "${units[@]}"; do
    boxes+=(--blackbox "$unit")
done
gatesyn ref --top sgc_top "${lib_flags[@]}" -G "N_ENGINES=$engines" "${boxes[@]}" --remove-port scan_out \
    -o "$dir/ref/sgc_top.v" "${rtl[@]}" > "$dir/ref.log" 2>&1 || { echo "equivalence: no reference of sgc_top"; failed=$((failed + 1)); }
awk '$1 == "module" && $2 ~ /^sgc_top\(/ {on = 1} on {print} on && $1 == "endmodule" {exit}' "$units_netlist" > "$dir/net/top.v"
python3 "$(dirname "$0")/remove_ports.py" "$dir/net/top.v" "$dir/net/sgc_top.v" scan_out > /dev/null
rm "$dir/net/top.v"
prove sgc_top "$dir" "['ref/sgc_top.v', 'ref/sgc_top.v.boxes']" "['net/sgc_top.v', 'ref/sgc_top.v.boxes']" sgc_top \
    "['core_clk', 'ahb_clk', 'fs_clk']" \
    "mode: replace\nreset: {core_rst_n: 0, ahb_rst_n: 0, fs_rst_n: 0}\nreset_cycles: 4\ngolden_x: free\ncoarse_cells: true\nconstants: {scan_en: 0}\n"

# Prove the placed netlist against the synthesized one
dir=$work/layout
mkdir -p "$dir/synth" "$dir/net"
python3 "$(dirname "$0")/remove_ports.py" "$units_netlist" "$dir/synth/sgc_top.v" scan_out > /dev/null
python3 "$(dirname "$0")/remove_ports.py" "$placed_netlist" "$dir/net/sgc_top.v" scan_out > /dev/null
prove layout "$dir" "'synth/sgc_top.v'" "'net/sgc_top.v'" sgc_top "['core_clk', 'ahb_clk', 'fs_clk']" \
    "registers: paired\nconstants: {scan_en: 0}\n"

echo "equivalence: $failed of $(( ${#units[@]} + 2 )) proofs failed"
[ $failed -eq 0 ]
