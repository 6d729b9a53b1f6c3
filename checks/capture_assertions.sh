#!/bin/sh
set -u
name=capture_assertions
here=$(dirname "$0")
usage="usage: capture_assertions.sh [--simulator HOOK] [--mutants FILE] [--test PLUSARG] --work DIR"

fail() {
    echo "FAIL $name - $*"
    exit 1
}

simulator="${SIMULATOR:-$here/../tools/simulate.sh}"
mutants="$here/capture_mutants.txt"
test="+test=single_frame"
work=""
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || { echo "$usage"; fail "cannot run: $1 needs a value"; }
    case "$1" in
        --simulator) simulator=$2 ;;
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

# Builds a copy of the RTL in $1 and runs the bench case on it; the log is $1/simulation.log.
simulate() {
    mkdir -p "$1/rtl"
    cp rtl/*.v "$1/rtl/"
    [ -z "$2" ] || sed -i "$2" "$1/$3"
    { ls "$1"/rtl/*.v rtl/macros/*.v; echo tb/sim_cells.v; echo "$here/sim_sram_gate_cell.v";
      echo tb/saimaa_demod_tb.sv; } >"$1/files.f"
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
    dir="$work/mutant$count"
    mkdir -p "$dir/rtl"
    cp rtl/*.v "$dir/rtl/"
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
