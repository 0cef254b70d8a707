#!/usr/bin/env bash
# ============================================================================
# reset_check.sh   Four-state reset simulation of a gate netlist
# ============================================================================

set -uo pipefail

usage="usage: reset_check.sh [--fault] NETLIST OUT_DIR"
fault=0
if [[ ${1:-} == --fault ]]; then
    fault=1
    shift
fi
netlist=${1:?$usage}
out=${2:?$usage}
root=$(cd "$(dirname "$0")/.." && pwd)
start=$(date +%s)

fail() {
    echo "RESET CHECK FAIL: $*"
    exit 1
}

step() {
    echo "reset check: $1 ($(( $(date +%s) - start )) s)"
}

[[ -r $netlist ]] || fail "missing input $netlist"
mkdir -p "$out"
rm -f "$out"/reset.vvp "$out"/reset.log

python3 "$root/scripts/cell_models.py" "$out/asap7_cells.v" || fail "cell models"
models=("$out/asap7_cells.v" "$root"/tb/models/*.sv)
step "cell models"

# The fault removes the reset of the egress valid flop in a copy.
if [[ $fault -eq 1 ]]; then
    python3 "$root/scripts/reset_fault.py" "$netlist" "$out/icov_fault.v" --models "${models[@]}" \
        || fail "fault injection"
    netlist=$out/icov_fault.v
fi

iverilog -g2012 -o "$out/reset.vvp" -s reset_tb \
    "${models[@]}" "$netlist" "$root/tb/reset_tb.sv" > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; fail "compile of $netlist"; }
step "compiled $netlist"

vvp -n "$out/reset.vvp" > "$out/reset.log" 2>&1
grep -v "\$finish" "$out/reset.log"
step "simulated"
grep -q "^RESET CHECK PASS$" "$out/reset.log" || fail "see $out/reset.log"
echo "RESET CHECK PASS in $(( $(date +%s) - start )) s"
