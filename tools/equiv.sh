#!/bin/bash
set -euo pipefail
[ $# -ge 6 ] || { echo "usage: equiv.sh TOP NETLIST STAGES WORK THREADS SOURCE..." >&2; exit 2; }
top=$1
netlist=$2
stages=$3
work=$4
threads=$5
shift 5
synth_tool=${SYNTH_TOOL:-gatesyn}
equiv_tool=${EQUIV_TOOL:-eqcheck}
budget=${EQUIV_BUDGET:-600}
removed_ports=(scan_out)
ignored_cells=(TAPCELL_ASAP7_75t_L)

[ -r "$netlist" ] || { echo "equivalence: netlist $netlist not found" >&2; exit 5; }
[ -r "$stages/ladder.txt" ] || { echo "equivalence: no synthesis stages in $stages" >&2; exit 5; }

# LIBRARIES
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    for group in AO OA SIMPLE; do
        libs+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
    done
done
# The released levels' three macros, or the list in SRAM_MACROS (the wide derivative's).
for macro in ${SRAM_MACROS:-fakeram_256x64 fakeram7_128x64 fakeram7_64x28}; do
    libs+=("$lib_dir/$macro.lib")
done

# FOLDERS
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real parent of the work folder, and the stages must lie under that parent too.
rm -rf "$work"
mkdir -p "$work"
root=$(realpath "$work/..")
work_rel=$(realpath --relative-to="$root" "$work")
stages_rel=$(realpath --relative-to="$root" "$stages")
case "$stages_rel" in
    ../* | /*) echo "equivalence: $stages is not under $root" >&2; exit 5 ;;
esac

# REFERENCE
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
port_args=()
for port in "${removed_ports[@]}"; do
    port_args+=(--remove-port "$port")
done
"$synth_tool" ref --top "$top" "${lib_args[@]}" "${port_args[@]}" --threads "$threads" \
    --findings "$work/findings.txt" -o "$work/reference.v" "$@" > "$work/reference.log" 2>&1 \
    || { cat "$work/reference.log"; exit 4; }

# NETLIST
# The RTL ties the scan outputs low, and the reference leaves them out, so a copy of the netlist keeps
# them as inner wires.
python3 - "$netlist" "$work/netlist.v" "${removed_ports[@]}" <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(");") + 2
header, body = text[:header_end], text[header_end:]
for port in ports:
    header, count = re.subn(r"(\(\s*|,\s*)\b%s\b\s*(,\s*)?" % re.escape(port),
                            lambda match: match.group(1) if match.group(2) else "", header, count=1)
    body, declared = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2",
                             body, count=1, flags=re.M)
    if count != 1 or declared != 1:
        sys.exit(f"port {port} not found in {source}")
header = re.sub(r",\s*\)", ")", header)
open(target, "w").write(header + body)
EOF

# JOB
quoted() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['$work_rel/reference.v', '$work_rel/reference.v.boxes']
  - ['$work_rel/netlist.v', '$work_rel/reference.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: $(quoted "${libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, fe_clk]
control_rule: off
constants: {scan_en: 0}
ignored_cells: $(quoted "${ignored_cells[@]}")
hints: ['$stages_rel']
threads: $threads
budget_wall_s: $budget
report_json: $work_rel/report.json
log_file: $work_rel/eqcheck.log
EOF

# PROOF
# Only exit 0 is a proof. A real difference can also end as 2 (no answer), so that fails too.
status=0
(cd "$root" && "$equiv_tool" --config "$work_rel/job.yaml") > "$work/eqcheck.out" 2>&1 || status=$?
verdict=$(grep -o "Verdict: .*" "$work/eqcheck.out" | tail -n 1 || true)
if [ "$status" -ne 0 ]; then
    tail -n 30 "$work/eqcheck.out"
fi
echo "equivalence: exit $status, ${verdict:-no verdict}"
exit "$status"
