#!/bin/bash
# Equivalence proofs of sign-off mutants
set -u

# Arguments: work folder, proof table, and optionally the names of the proofs to run
# The prover refuses a path through a link, so the work folder must be a real path.
work=$1
table=$2
shift 2
only=" $* "
root=$(pwd)
platform=${FLOW_HOME}/platforms/ihp-sg13g2
lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
patches=$(dirname "$table")
failed=0
count=0

# Write a job and run it; print the outcome
prove() {
    local dir=$1 name=$2 golden=$3 candidate=$4 top=$5
    {
        echo "input_paths:"
        echo "  - ['$golden', '$golden.boxes']"
        echo "  - ['$candidate', '$golden.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: ['$lib']"
        echo "clock: ['clk']"
        echo "mode: reset"
        echo "reset: {rst_n: 0}"
        echo "reset_cycles: 4"
        echo "unset_registers: coupled"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock_gates: as_enables"
        echo "report_json: '$name.json'"
        echo "log_file: '$name.log'"
        echo "threads: 4"
        echo "budget_wall_s: 600"
    } > "$dir/$name.yaml"
    (cd "$dir" && eqcheck --config "$name.yaml" > "$name.run.log" 2>&1)
    local status=$?
    local outcomes=("equivalent" "differs" "no-answer" "candidate-refused" "job-refused" "not-run")
    echo "${outcomes[$status]:-failed-$status}"
}

mkdir -p "$work"
while read -r name expected top files; do
    case "$name" in ''|'#'*) continue ;; esac
    [ "$only" = "  " ] || [[ "$only" == *" $name "* ]] || continue
    count=$((count + 1))
    dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir/mutant" "$dir/ref" "$dir/own" "$dir/net"
    read -r -a sources <<< "$files"
    start=$SECONDS
    echo "mutant $name ($top): proving, expected $expected"

    # Copy the sources and apply the mutant
    for file in "${sources[@]}"; do
        mkdir -p "$dir/mutant/$(dirname "$file")"
        cp "$root/$file" "$dir/mutant/$file"
    done
    patch_file=$patches/$name.patch
    if ! patch -s -p1 -d "$dir/mutant" < "$patch_file" > "$dir/patch.log" 2>&1; then
        echo "mutant $name: $patch_file does not apply"
        failed=$((failed + 1))
        continue
    fi
    mutated=("${sources[@]/#/$dir/mutant/}")
    original=("${sources[@]/#/$root/}")

    # Write references of the original and the mutant, and synthesize the mutant
    if ! gatesyn ref --top "$top" --lib "$lib" -o "$dir/ref/$top.v" "${original[@]}" > "$dir/ref.log" 2>&1 ||
       ! gatesyn ref --top "$top" --lib "$lib" -o "$dir/own/$top.v" "${mutated[@]}" > "$dir/own.log" 2>&1 ||
       ! gatesyn --top "$top" --lib "$lib" --same-polarity --threads 4 -o "$dir/net/$top.v" "${mutated[@]}" \
            > "$dir/net.log" 2>&1; then
        echo "mutant $name: synthesis failed, see $dir"
        failed=$((failed + 1))
        continue
    fi

    # Prove the netlist equal to the mutant, then compare the mutant with the original
    netlist=$(prove "$dir" netlist own/$top.v net/$top.v "$top")
    outcome=$(prove "$dir" mutant ref/$top.v net/$top.v "$top")
    verdict=pass
    if [ "$netlist" != equivalent ] || [ "$outcome" != "$expected" ]; then
        verdict=FAIL
        failed=$((failed + 1))
    fi
    echo "mutant $name ($top): netlist against the mutant $netlist, mutant against the original $outcome" \
         "(expected $expected): $verdict in $((SECONDS - start)) s"
done < "$table"

echo "mutant proofs: $((count - failed)) passed, $failed failed"
[ $failed -eq 0 ] && [ $count -gt 0 ]
