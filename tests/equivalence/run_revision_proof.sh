#!/bin/bash
# Revision byte against release 1.1
set -u

# Arguments: work folder, and optionally a folder that holds sgc_regs_ahb.v and sgc_revision.v in place of rtl/
# Release 1.1 read ID as one constant. The proof matches sgc_regs_ahb to that release register for register,
# with the tie cells taken from the kit's Liberty, so it holds from any state that the two share.
here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel 2>/dev/null)
work=${1:-$root/build/equivalence/revision}
sources=${2:-$root/rtl}
release=${RELEASE_COMMIT:-fafe599}
liberty=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

fail() {
    echo "revision proof: $1"
    echo "REVISION PROOF FAIL"
    exit 1
}

# Check the inputs and the prover
[ -n "$root" ] || fail "no git checkout around $here"
for file in "$sources/sgc_regs_ahb.v" "$sources/sgc_revision.v" "$liberty"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
command -v yosys > /dev/null || fail "no yosys on PATH"
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# Take the release's register file from git
echo "revision proof: reading sgc_regs_ahb of release 1.1 at $release"
git -C "$root" show "$release:rtl/sgc_regs_ahb.v" > "$work/release_sgc_regs_ahb.v" 2> "$work/git.log" ||
    fail "git has no rtl/sgc_regs_ahb.v at $release"

# Write the proof
cat > "$work/proof.ys" << EOF
read_slang --top sgc_regs_ahb $work/release_sgc_regs_ahb.v
hierarchy -top sgc_regs_ahb
rename sgc_regs_ahb gold
design -stash gold
read_liberty -ignore_miss_func $liberty
read_slang --top sgc_regs_ahb $sources/sgc_regs_ahb.v $sources/sgc_revision.v
hierarchy -top sgc_regs_ahb
select -assert-count 8 t:sg13g2_tiehi t:sg13g2_tielo
flatten
rename sgc_regs_ahb gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
async2sync
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
EOF

# Run it
echo "revision proof: proving $sources/sgc_regs_ahb.v with its eight tie cells against it"
start=$SECONDS
yosys -q -l "$work/proof.log" "$work/proof.ys" > /dev/null 2>&1
status=$?
counts=$(sed -n 's/^ *Of those cells \([0-9]*\) are proven and \([0-9]*\) are unproven.*/\1 \2/p' "$work/proof.log" | tail -1)
read -r proven unproven <<< "${counts:-0 0}"
grep -E "^ *Unproven \\\$equiv|^ERROR" "$work/proof.log" | head -10 | sed 's/^ */    /'

# Pass only on a full proof
if [ $status -ne 0 ] || [ "$unproven" -ne 0 ] || [ "$proven" -eq 0 ] ||
        ! grep -q "Equivalence successfully proven" "$work/proof.log"; then
    echo "revision proof: $proven proven, $unproven unproven, yosys exit $status, see $work/proof.log"
    echo "REVISION PROOF FAIL"
    exit 1
fi
echo "revision proof: $proven of $proven equivalences proven in $((SECONDS - start)) s"
echo "REVISION PROOF PASS sgc_regs_ahb equals release 1.1 ($release), $proven equivalences, $(yosys -V | cut -d' ' -f1-2)"
