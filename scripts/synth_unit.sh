#!/bin/bash
# ============================================================================
# synth_unit.sh   One unit through the flow's yosys and ABC steps
# ============================================================================

# Usage: scripts/synth_unit.sh MODULE OUT_DIR [read_slang options, e.g. -G LANES=11]
# Writes OUT_DIR/netlist.v and OUT_DIR/yosys.log, then reports the worst
# slack at SS without wires through scripts/unit_slack.tcl.

set -euo pipefail

if [ $# -lt 2 ] || [ -z "${FLOW_HOME:-}" ]; then
    echo "SYNTH UNIT FAIL: usage synth_unit.sh MODULE OUT_DIR [options], with FLOW_HOME set"
    exit 1
fi
top=$1
out=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Libraries and sources, as in flow/config.mk
# ----------------------------------------------------------------------------

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
        libs+=("$nldm/asap7sc7p5t_$group")
    done
done
liberty_args=$(printf -- '-liberty %s ' "${libs[@]}")
dont_use='-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7_75t_*'
sources=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$out/abc.constr"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Same passes as the flow's synthesis script, with ABC run on this unit alone.
{
    for lib in "${libs[@]}"; do
        echo "read_liberty -overwrite -setattr liberty_cell -lib $lib"
    done
    echo "read_slang $(for f in $sources; do printf '%s ' "$root/$f"; done) --top $top $*"
    echo "hierarchy -check -top $top"
    echo "synth -flatten -run :fine -noabc -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v"
    echo "synth -top $top -run fine: -noabc -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v"
    echo "chformal -remove"
    echo "delete t:\$print"
    echo "rename -wire"
    echo "opt -purge"
    echo "techmap -map $FLOW_HOME/platforms/asap7/yoSys/cells_latch_L.v"
    echo "dfflibmap $liberty_args $dont_use"
    echo "opt"
    echo "setundef -zero"
    echo "abc -script $FLOW_HOME/scripts/abc_speed.script $liberty_args $dont_use -constr $out/abc.constr -D 943"
    echo "splitnets"
    echo "opt_clean -purge"
    echo "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L"
    echo "stat $liberty_args"
    echo "write_verilog -noattr -noexpr -nohex -nodec $out/netlist.v"
} > "$out/synth.ys"

yosys -q -l "$out/yosys.log" -s "$out/synth.ys" > /dev/null
grep "Chip area" "$out/yosys.log" | tail -1

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

cd "$root"
ICOV_NETLIST=$out/netlist.v ICOV_TOP=$top sta -no_init -no_splash -exit scripts/unit_slack.tcl
