#!/bin/sh
set -u
name=scan_shift
here=$(dirname "$0")
usage="usage: scan_shift.sh [--simulator HOOK] --netlist FILE --lef FILE... [--model FILE...] --work DIR [--top NAME]
 [--cell-models DIR]"

fail() {
    echo "FAIL $name - $*"
    exit 1
}

simulator="${SIMULATOR:-$here/../tools/simulate.sh}"
netlist=""
work=""
top=""
cell_models="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell"
lef_args=""
models=""
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || { echo "$usage"; fail "cannot run: $1 needs a value"; }
    case "$1" in
        --simulator) simulator=$2 ;;
        --netlist) netlist=$2 ;;
        --work) work=$2 ;;
        --top) top=$2 ;;
        --cell-models) cell_models=$2 ;;
        --lef) lef_args="$lef_args --lef $2" ;;
        --model) models="$models $2" ;;
        *) echo "$usage"; fail "cannot run: unknown argument $1" ;;
    esac
    shift 2
done
[ -n "$netlist" ] && [ -n "$work" ] && [ -n "$lef_args" ] || { echo "$usage"; fail "cannot run: arguments missing"; }
[ -r "$netlist" ] || fail "cannot run: netlist $netlist not found"
for model in $models; do
    [ -r "$model" ] || fail "cannot run: model $model not found"
done
[ -x "$simulator" ] || fail "cannot run: simulator hook $simulator not found"

# CHAINS AND STIMULUS
rm -rf "$work"
mkdir -p "$work"
python3 "$here/scan_shift.py" prepare --netlist "$netlist" $lef_args --models "$cell_models" --work "$work" \
    ${top:+--top "$top"} || exit 1
. "$work/shift.env"

# SIMULATION
{
    echo "+define+DUT=$top"
    echo "+define+SHIFT_CYCLES=$cycles"
    cat "$work/cells.f"
    for model in $models; do
        echo "$model"
    done
    echo "$netlist"
    echo "$here/scan_shift_tb.v"
} >"$work/files.f"
$simulator "$work/files.f" scan_shift_tb +stimulus="$work/stimulus.txt" +observed="$work/observed.txt" \
    >"$work/simulation.log" 2>&1 || fail "cannot run: the simulation failed, see $work/simulation.log"

python3 "$here/scan_shift.py" judge --work "$work"
