#!/bin/sh
set -u
name=xprop
here=$(dirname "$0")
usage="usage: xprop.sh [--simulator HOOK] --work DIR [--design JSON | --source FILE...]"

fail() {
    echo "FAIL $name - $*"
    exit 1
}

simulator="${SIMULATOR:-$here/../tools/simulate.sh}"
work=""
design=""
sources=""
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || { echo "$usage"; fail "cannot run: $1 needs a value"; }
    case "$1" in
        --simulator) simulator=$2 ;;
        --work) work=$2 ;;
        --design) design=$2 ;;
        --source) sources="$sources $2" ;;
        *) echo "$usage"; fail "cannot run: unknown argument $1" ;;
    esac
    shift 2
done
[ -n "$work" ] || { echo "$usage"; fail "cannot run: --work missing"; }
[ -x "$simulator" ] || fail "cannot run: simulator hook $simulator not found"

# The released levels' RTL is every file in rtl/, a derivative's the file list of its design description.
if [ -n "$design" ]; then
    [ -z "$sources" ] || fail "cannot run: --design and --source together"
    [ -r "$design" ] || fail "cannot run: design description $design not found"
    rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
        fail "cannot run: no file list in $design"
    [ -n "$rtl" ] || fail "cannot run: no file list in $design"
    sources="$rtl $(ls rtl/macros/*.v 2>/dev/null) tb/sim_cells.v $here/sim_sram_gate_cell.v"
fi
[ -n "$sources" ] || sources="$(ls rtl/*.v rtl/macros/*.v 2>/dev/null) tb/sim_cells.v $here/sim_sram_gate_cell.v"

# SOURCES
rm -rf "$work"
mkdir -p "$work"
for source in $sources; do
    [ -r "$source" ] || fail "cannot run: source $source not found"
    echo "$source" >>"$work/files.f"
done
grep -q "module saimaa_demod\b" $sources || fail "cannot run: no source defines saimaa_demod"
echo "$here/xprop_tb.v" >>"$work/files.f"

# SIMULATION
# The simulator's exit status and the bench's summary line must both be there.
$simulator "$work/files.f" xprop_tb >"$work/simulation.log" 2>&1
status=$?
summary=$(grep "^XPROP samples" "$work/simulation.log")
grep "^xprop_tb:" "$work/simulation.log"
[ -n "$summary" ] || fail "cannot run: no summary from the simulation, see $work/simulation.log"
echo "$summary"
unknown=$(echo "$summary" | awk '{print $5}')
if [ "$unknown" != 0 ]; then
    echo "FAIL $name $unknown samples of in_ready, out_valid, out_last or out_status are X or Z after reset"
    exit 1
fi
[ "$status" -eq 0 ] || fail "cannot run: the simulator exited with $status, see $work/simulation.log"
echo "PASS $name $unknown"
