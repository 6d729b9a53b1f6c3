#!/bin/sh
set -u
name=capture_assertions
here=$(dirname "$0")
usage="usage: capture_assertions.sh [--simulator HOOK] [--design JSON] [--mutants FILE] [--test PLUSARG] --work DIR"

fail() {
    echo "FAIL $name - $*"
    exit 1
}

simulator="${SIMULATOR:-$here/../tools/simulate.sh}"
mutants="$here/capture_mutants.txt"
test="+test=single_frame"
design=""
work=""
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || { echo "$usage"; fail "cannot run: $1 needs a value"; }
    case "$1" in
        --simulator) simulator=$2 ;;
        --design) design=$2 ;;
        --mutants) mutants=$2 ;;
        --test) test=$2 ;;
        --work) work=$2 ;;
        *) echo "$usage"; fail "cannot run: unknown argument $1" ;;
    esac
    shift 2
done
[ -n "$work" ] || { echo "$usage"; fail "cannot run: --work missing"; }
[ -x "$simulator" ] || fail "cannot run: simulator hook $simulator not found"
[ -r "$mutants" ] || fail "cannot run: mutant list $mutants not found"
rm -rf "$work"
mkdir -p "$work"

# RTL FILES
# The released levels' RTL is every file in rtl/, a derivative's the file list of its design description.
if [ -n "$design" ]; then
    [ -r "$design" ] || fail "cannot run: design description $design not found"
    sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
        fail "cannot run: no file list in $design"
else
    sources=$(ls rtl/*.v)
fi
[ -n "$sources" ] || fail "cannot run: no RTL files"
for rtl_file in $sources; do
    [ -r "$rtl_file" ] || fail "cannot run: RTL file $rtl_file not found"
done

# Builds a copy of the RTL in $1 and runs the bench case on it; the log is $1/simulation.log.
simulate() {
    for rtl_file in $sources; do
        mkdir -p "$1/$(dirname "$rtl_file")"
        cp "$rtl_file" "$1/$rtl_file"
    done
    [ -z "$2" ] || sed -i "$2" "$1/$3"
    { for rtl_file in $sources; do echo "$1/$rtl_file"; done; ls rtl/macros/*.v; echo tb/sim_cells.v;
      echo "$here/sim_sram_gate_cell.v"; echo tb/saimaa_demod_tb.sv; } >"$1/files.f"
    "$simulator" "$1/files.f" saimaa_demod_tb "$test" >"$1/simulation.log" 2>&1
}

# UNCHANGED RTL
# The case must pass as it stands, or a failure below would prove nothing.
simulate "$work/unchanged" "" ""
status=$?
grep -q "^BENCH PASS" "$work/unchanged/simulation.log" && [ $status -eq 0 ] ||
    fail "cannot run: $test fails on the unchanged RTL, see $work/unchanged/simulation.log"

# MOVED CAPTURES
# A moved capture is caught when the simulation fails and names the line of its assertion.
count=0
caught=0
tab=$(printf '\t')
while IFS="$tab" read -r source edit assertion; do
    case "$source" in ''|'#'*) continue ;; esac
    [ -n "$edit" ] && [ -n "$assertion" ] || fail "cannot run: unparsed line for $source in $mutants"
    count=$((count + 1))
    echo "$sources" | grep -qxF -- "$source" || fail "cannot run: $source of mutant $count is not an RTL file of the level"
    dir="$work/mutant$count"
    mkdir -p "$dir"
    sed "$edit" "$source" >"$dir/edited"
    cmp -s "$source" "$dir/edited" && fail "cannot run: the edit of mutant $count changes nothing in $source"
    line=$(grep -nF -- "$assertion" "$dir/edited" | cut -d: -f1)
    [ "$(echo "$line" | wc -w)" -eq 1 ] ||
        fail "cannot run: the assertion of mutant $count is not found exactly once in $source"
    simulate "$dir" "$edit" "$source"
    status=$?
    file=$(basename "$source")
    if [ $status -ne 0 ] && grep -q "$file:$line\b" "$dir/simulation.log"; then
        caught=$((caught + 1))
        echo "caught  mutant $count, $file:$line"
    else
        echo "FAIL $name mutant $count in $file: the assertion at line $line did not fail (exit $status), see $dir/simulation.log"
    fi
done <"$mutants"
[ $count -gt 0 ] || fail "cannot run: no mutant in $mutants"
[ $caught -eq $count ] || fail "$caught of $count moved captures caught"
echo "PASS $name $caught of $count moved captures caught"
