#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh   Scan shift simulation of a stitched layout database
# ============================================================================

set -uo pipefail

usage="usage: scan_shift.sh [--full] [--fault skip|gate] ODB OUT_DIR"
full=0
fault=
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --full)  full=1; shift ;;
        --fault) fault=${2:?$usage}; shift 2 ;;
        *)       echo "$usage"; exit 2 ;;
    esac
done
odb=${1:?$usage}
out=${2:?$usage}
root=$(cd "$(dirname "$0")/.." && pwd)
start=$(date +%s)

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

step() {
    echo "scan shift: $1 ($(( $(date +%s) - start )) s)"
}

[[ -r $odb ]] || fail "missing input $odb"
mkdir -p "$out"
rm -f "$out"/chains.vh "$out"/chains.txt "$out"/scan.vvp "$out"/scan.log

# ----------------------------------------------------------------------------
# Cell models and netlist
# ----------------------------------------------------------------------------

python3 "$root/scripts/cell_models.py" "$out/asap7_cells.v" || fail "cell models"
models=("$out/asap7_cells.v" "$root"/tb/models/*.sv)
step "cell models"

ICOV_ODB=$odb ICOV_NETLIST=$out/icov.v \
    openroad -no_init -no_splash -exit "$root/scripts/scan_netlist.tcl" > "$out/netlist.log" 2>&1 \
    || { tail -5 "$out/netlist.log"; fail "netlist from $odb"; }
grep -q "^Scan netlist: .* instances" "$out/netlist.log" || fail "netlist from $odb"
netlist=$out/icov.v
step "netlist written from $odb"

if [[ -n $fault ]]; then
    python3 "$root/scripts/scan_chains.py" "$netlist" --models "${models[@]}" --out "$out" \
        --inject "$fault" --fault-netlist "$out/icov_$fault.v" || fail "fault injection"
    netlist=$out/icov_$fault.v
fi

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The shift cone simulates in a quarter of the time of the whole netlist.
cone=()
if [[ $full -eq 0 ]]; then
    cone=(--cone "$out/icov_cone.v")
fi
python3 "$root/scripts/scan_chains.py" "$netlist" --models "${models[@]}" --out "$out" "${cone[@]}" \
    || fail "chain trace of $netlist"
if [[ $full -eq 0 ]]; then
    netlist=$out/icov_cone.v
fi
step "chains traced"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$out/scan.vvp" -s scan_shift_tb -I "$out" \
    "${models[@]}" "$netlist" "$root/tb/scan_shift_tb.sv" > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; fail "compile"; }
step "compiled"

vvp -n "$out/scan.vvp" > "$out/scan.log" 2>&1
grep -v "^VCD\|\$finish" "$out/scan.log"
step "simulated"
grep -q "^SCAN SHIFT PASS$" "$out/scan.log" || fail "see $out/scan.log"
echo "SCAN SHIFT PASS in $(( $(date +%s) - start )) s"
