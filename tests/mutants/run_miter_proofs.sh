#!/bin/bash
# Miter proofs of sign-off mutants
set -u

# Arguments: work folder, proof table, and optionally the names of the proofs to run
# Each proof builds a miter of the original and the mutated design with Yosys, from a start of zeros with the
# reset free, and runs ABC's property-directed reachability on it, which proves that no input sequence ever
# makes the two differ, or finds one that does.
work=$1
table=$2
shift 2
only=" $* "
root=$(pwd)
patches=$(dirname "$table")
limit=${MITER_PROOF_SECONDS:-900}
failed=0
count=0

mkdir -p "$work"
while read -r name expected top files; do
    case "$name" in ''|'#'*) continue ;; esac
    [ "$only" = "  " ] || [[ "$only" == *" $name "* ]] || continue
    count=$((count + 1))
    dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir/mutant"
    read -r -a sources <<< "$files"
    start=$SECONDS
    echo "mutant $name ($top): proving, expected $expected"

    # Copy the sources and apply the mutant
    for file in "${sources[@]}"; do
        mkdir -p "$dir/mutant/$(dirname "$file")"
        cp "$root/$file" "$dir/mutant/$file"
    done
    if ! patch -s -p1 -d "$dir/mutant" < "$patches/$name.patch" > "$dir/patch.log" 2>&1; then
        echo "mutant $name: $patches/$name.patch does not apply"
        failed=$((failed + 1))
        continue
    fi
    original=("${sources[@]/#/$root/}")
    mutated=("${sources[@]/#/$dir/mutant/}")

    # Build the miter
    {
        echo "read_verilog ${original[*]}"
        echo "hierarchy -top $top"
        echo "proc; flatten; memory; opt_clean"
        echo "rename $top gold"
        echo "design -stash gold"
        echo "read_verilog ${mutated[*]}"
        echo "hierarchy -top $top"
        echo "proc; flatten; memory; opt_clean"
        echo "rename $top gate"
        echo "design -stash gate"
        echo "design -copy-from gold -as gold gold"
        echo "design -copy-from gate -as gate gate"
        echo "miter -equiv -flatten -ignore_gold_x gold gate miter"
        echo "hierarchy -top miter"
        echo "async2sync"
        echo "setundef -undriven -zero"
        echo "setundef -init -zero"
        echo "techmap; opt -fast; dffunmap; aigmap"
        echo "write_aiger -zinit $dir/miter.aig"
    } > "$dir/miter.ys"
    if ! yosys -q -l "$dir/miter.log" "$dir/miter.ys" > /dev/null 2>&1 || [ ! -s "$dir/miter.aig" ]; then
        echo "mutant $name: no miter, see $dir/miter.log"
        failed=$((failed + 1))
        continue
    fi

    # Merge the registers that stay equal, then search for an invariant or a counterexample
    timeout $((limit + 60)) yosys-abc -c "read_aiger $dir/miter.aig; strash; &get; &scorr; &put; pdr -T $limit" \
        > "$dir/pdr.log" 2>&1
    if grep -q "Property proved" "$dir/pdr.log"; then
        outcome=equivalent
    elif grep -q "was asserted in frame" "$dir/pdr.log"; then
        outcome=differs
    else
        outcome=no-answer
    fi
    verdict=pass
    if [ "$outcome" != "$expected" ]; then
        verdict=FAIL
        failed=$((failed + 1))
    fi
    echo "mutant $name ($top): against the original $outcome (expected $expected): $verdict in $((SECONDS - start)) s"
    grep -E "^Invariant|^Output .* was asserted" "$dir/pdr.log" | sed 's/^/    /'
done < "$table"

echo "miter proofs: $((count - failed)) passed, $failed failed"
[ $failed -eq 0 ] && [ $count -gt 0 ]
