#!/usr/bin/env bash
# Sequential equivalence of the RLS engine against a copy with one mutation applied.
# Usage: formal/mutant_equiv.sh MUTATION WORK [SECONDS]
# Exit 0 only when ABC proves the miter; a counterexample, an undecided run or a
# crash exits 1. The bounded search gives up after 40 frames.
set -euo pipefail

mutation=$1
work=$2
seconds=${3:-1200}
cd "$(dirname "$0")/.."
rm -rf "$work"
mkdir -p "$work"

python3 formal/mutate.py "$mutation" --out "$work/rtl"
mutated=$(ls "$work/rtl")

# One flattened engine for each side
for side in gold gate; do
    multiplier=rtl/bge_rls_multiplier.sv
    engine=rtl/bge_rls_engine.sv
    if [ "$side" = gate ]; then
        case "$mutated" in
            bge_rls_multiplier.sv) multiplier=$work/rtl/$mutated ;;
            bge_rls_engine.sv) engine=$work/rtl/$mutated ;;
            *) echo "no engine file to replace: $mutated"; exit 1 ;;
        esac
    fi
    cat > "$work/$side.ys" <<YS
read_slang rtl/bge_rls_pkg.sv rtl/bge_clock_gate.sv rtl/bge_sram_1p64x64.sv rtl/bge_rls_seed_table.sv $multiplier rtl/bge_rls_microcode.sv $engine formal/cells.sv --top bge_rls_engine
hierarchy -top bge_rls_engine
proc
flatten
memory_map
opt -fast
dffunmap
opt_clean
write_rtlil $work/${side}_raw.il
YS
    yosys -q -l "$work/$side.log" "$work/$side.ys" > /dev/null
    python3 formal/gate_to_enable.py "$work/${side}_raw.il" "$work/$side.il"
done

# Miter, every flop of both sides starting at zero, then AIGER
cat > "$work/miter.ys" <<YS
read_rtlil $work/gold.il
rename bge_rls_engine gold
design -stash gold
read_rtlil $work/gate.il
rename bge_rls_engine gate
design -copy-from gold -as gold gold
miter -equiv -flatten -ignore_gold_x gold gate miter
hierarchy -top miter
chformal -remove
opt -fast
dffunmap
techmap -map +/dff2ff.v
techmap
setundef -zero -init
setundef -undriven -anyseq
opt_clean
abc -g AND
opt_clean
stat
write_aiger -zinit $work/miter.aig
YS
yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1

# A bounded search from the all-zero start first, so that a mutant with a short
# counterexample is reported as such and not left undecided
timeout 600 yosys-abc -c "read_aiger $work/miter.aig; strash; bmc3 -F 40 -v; write_cex -n $work/cex.txt" \
    > "$work/bmc.log" 2>&1 || true
if grep -q "was asserted in frame" "$work/bmc.log"; then
    grep "was asserted in frame" "$work/bmc.log"
    echo "NOT EQUIVALENT: $mutation changes an output of bge_rls_engine (counterexample in $work/cex.txt)"
    exit 1
fi

# Register correspondence over eight frames, then the full sequential prover
timeout "$seconds" yosys-abc -c "read_aiger $work/miter.aig; print_stats; strash; scorr -v -F 8; print_stats; dprove -v" \
    > "$work/abc.log" 2>&1 || true
tail -5 "$work/abc.log"
if grep -q "Networks are equivalent" "$work/abc.log"; then
    echo "PROVED: $mutation leaves every output of bge_rls_engine unchanged"
    exit 0
fi
echo "NOT PROVED: $mutation (see $work/abc.log)"
exit 1
