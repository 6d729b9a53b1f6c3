#!/bin/sh
# Globbing stays off, so the Liberty patterns reach the timing checks, which expand them.
set -u -f
cd "$(dirname "$0")/.."

[ -n "${FLOW_HOME:-}" ] || { echo "FLOW_HOME is not set"; echo "0 passed, 1 failed"; exit 1; }
simulator="${SIMULATOR:-tools/simulate.sh}"
work=build/checks/selftest
rm -rf "$work"
mkdir -p "$work"

lef=$FLOW_HOME/platforms/asap7/lef
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
cells="--lef $lef/asap7_tech_1x_201209.lef --lef $lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $lef/asap7sc7p5t_28_R_1x_220121a.lef"
macros="--lef $lef/fakeram_256x64.lef --lef $lef/fakeram7_128x64.lef --lef $lef/fakeram7_64x28.lef"
tree=tests/checks/clock_tree
timing="--def $tree/tree.def $cells --lef $lef/fakeram7_64x28.lef --sdc $tree/tree.sdc
 --lib $lib/asap7sc7p5t_*_LVT_SS_*.lib* --lib $lib/fakeram7_64x28.lib"
floorplan=tests/checks/floorplan/good.def
passed=0
failed=0

# Runs a check and compares its last line with 'OUTCOME NAME ...'. The expected reason must stand in
# that line or in one of the check's own FAIL lines above it.
expect() {
    label=$1
    outcome=$2
    reason=$3
    shift 3
    log="$work/$(echo "$label" | tr ' /' '__').log"
    "$@" >"$log" 2>&1
    status=$?
    last=$(grep -E "^(PASS|FAIL) " "$log" | tail -n 1)
    case "$outcome" in
        PASS) [ "$status" -eq 0 ] ;;
        FAIL) [ "$status" -ne 0 ] ;;
    esac
    exit_ok=$?
    if [ "$exit_ok" -eq 0 ] && [ "${last%% *}" = "$outcome" ] \
        && grep -E "^(PASS|FAIL) " "$log" | grep -qF -- "$reason"; then
        echo "ok   $label: $last"
        passed=$((passed + 1))
    else
        echo "BAD  $label: exit $status, last line '$last', wanted $outcome with '$reason' (see $log)"
        failed=$((failed + 1))
    fi
}

# Writes a copy of a test input with one edit applied.
edit() {
    sed "$2" "$1" >"$3"
    if cmp -s "$1" "$3"; then
        echo "BAD  the edit '$2' changed nothing in $1"
        failed=$((failed + 1))
    fi
}

# INSERTION DELAY
# The bad SPEF gives the SRAM's clock branch 9 kohm and 40 fF.
expect "insertion_delay good" PASS "insertion_delay" \
    checks/insertion_delay.tcl $timing --spef $tree/good.spef
expect "insertion_delay slow SRAM branch" FAIL "insertion delay over 350 ps at ram0/clk" \
    checks/insertion_delay.tcl $timing --spef $tree/insertion_bad.spef
expect "insertion_delay without SPEF" FAIL "spef file not found" \
    checks/insertion_delay.tcl $timing --spef $tree/missing.spef

# CLOCK TRANSITION
# The bad SPEF loads the fe_clk leaf net with 30 fF behind 1.5 kohm.
expect "clock_transition good" PASS "clock_transition" \
    checks/clock_transition.tcl $timing --spef $tree/good.spef
expect "clock_transition heavy fe_clk leaf" FAIL "clock transition over 80 ps at flop2/CLK" \
    checks/clock_transition.tcl $timing --spef $tree/transition_bad.spef

# VT SHARE
expect "vt_share good" PASS "vt_share" checks/vt_share.py $floorplan
expect "vt_share three SLVT cells in ten" FAIL "SLVT share over 28 %" \
    checks/vt_share.py tests/checks/vt_share/slvt_heavy.v

# HOLD BUFFERS
expect "hold_buffers good" PASS "hold_buffers" checks/hold_buffers.py --def $floorplan $cells $macros
expect "hold_buffers four hold cells" FAIL "hold cells over 10 % of cell area" \
    checks/hold_buffers.py --def tests/checks/hold_buffers/hold_heavy.def $cells

# FLOORPLAN
# The test floorplan's own figures: a core of 129.6 x 102.6 um, the survivors between the bank rows with
# their east edge 103.58 um from the core's, and the corner-turn column's centre at 0.128202 of the width.
settings="--set target_utilization=0.50 --set aspect_ratio=1.25 --set core_margin=2.7 --set frozen_core=129.6,102.6
 --set macro_halo=2.0 --set macro_masters=fakeram_256x64,fakeram7_128x64,fakeram7_64x28
 --set macro_counts=fakeram_256x64,8,fakeram7_128x64,2,fakeram7_64x28,4 --set bank_master=fakeram_256x64 --set bank_edge=
 --set pin_channels=fakeram_256x64,10,fakeram7_128x64,8,fakeram7_64x28,8
 --set bank_pair_gap=6.0 --set survivor_site=band --set egress_strip=103.58 --set column_centre=0.128202
 --set north_window=0.25,0.35
 --set signal_layers=M2-M7 --set clock_layers=M4-M7 --set scan_core_chains=15 --set scan_fe_chain=15
 --set spare_prefix=spare_ --set spare_tile=40 --set spare_min_free=0.5"
expect "floorplan good" PASS "floorplan" checks/floorplan.py --def $floorplan $cells $macros $settings
expect "floorplan halo setting" FAIL "macro halo: macro_halo = 1.0" \
    checks/floorplan.py --def $floorplan $cells $macros $settings --set macro_halo=1.0
# The same floorplan held to another level's figures: the utilization, core and column position of the
# compact's settings.
expect "floorplan held to other figures" FAIL "floorplan 50.4 die, utilization, macro positions" \
    checks/floorplan.py --def $floorplan $cells $macros $settings --set target_utilization=0.60 \
    --set frozen_core=165.834,132.84 --set column_centre=0.14
edit $floorplan 's/^\(- u_corner_turn.u_ram_a0.u_macro fakeram7_64x28 + FIXED\) ( 12000 4000 )/\1 ( 17000 4000 )/' \
    "$work/column.def"
expect "floorplan corner-turn macro moved" FAIL "corner-turn column at" \
    checks/floorplan.py --def "$work/column.def" $cells $macros $settings
# Bank 0 turned by 90 degrees.
edit $floorplan 's/^\(- u_deinterleaver.u_bank0.u_macro .*\) FN ;$/\1 E ;/' "$work/turned.def"
expect "floorplan turned macro" FAIL "u_deinterleaver.u_bank0.u_macro E" \
    checks/floorplan.py --def "$work/turned.def" $cells $macros $settings
# Bank 1 moved west onto the pin channel of bank 0.
edit $floorplan 's/^\(- u_deinterleaver.u_bank1.u_macro fakeram_256x64 + FIXED\) ( 62720 60000 )/\1 ( 58720 60000 )/' \
    "$work/channel.def"
expect "floorplan pin channel" FAIL "u_deinterleaver.u_bank0.u_macro (east: u_deinterleaver.u_bank1.u_macro)" \
    checks/floorplan.py --def "$work/channel.def" $cells $macros $settings
# Bank 0's clock gate moved to the die's east edge, 129 um from its SRAM's clock pin.
edit $floorplan 's/^\(- u_deinterleaver.u_bank0.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED\) ( 56708 101790 )/\1 ( 130000 50000 )/' \
    "$work/far_gate.def"
expect "floorplan SRAM gate far away" FAIL "u_deinterleaver.u_bank0.u_clock_gate.u_icg 129.0 um from u_deinterleaver.u_bank0.u_macro/clk" \
    checks/floorplan.py --def "$work/far_gate.def" $cells $macros $settings
# A hold buffer placed 1.7 um below bank 0.
edit $floorplan 's/^\(- hold1 .*\) ( [0-9]* [0-9]* ) N ;$/\1 ( 46008 58320 ) N ;/' "$work/halo.def"
expect "floorplan cell in halo" FAIL "hold1 near u_deinterleaver.u_bank0.u_macro" \
    checks/floorplan.py --def "$work/halo.def" $cells $macros $settings
# in_valid moved to the east edge.
edit $floorplan '/^- in_valid /,/;/s/PLACED ( 0 52000 ) E/PLACED ( 135000 52000 ) W/' "$work/pin_side.def"
expect "floorplan pin side" FAIL "in_valid (east, not west)" \
    checks/floorplan.py --def "$work/pin_side.def" $cells $macros $settings
# A signal net routed on M8.
edit $floorplan 's/^\(- c0_h .*\) ;$/\1 + ROUTED M8 ( 46000 51570 ) ( 47000 * ) ;/' "$work/layer.def"
expect "floorplan signal on M8" FAIL "signal nets above M7: 1 (c0_h)" \
    checks/floorplan.py --def "$work/layer.def" $cells $macros $settings
# Chain 15 ends on a first synchronizer stage.
edit $floorplan 's/u_rptr_sync\.sync_q/u_rptr_sync.meta_q_second/' "$work/meta_tail.def"
expect "floorplan chain ends on meta_q" FAIL "chain 15 ends on u_ingress_fifo.u_rptr_sync.meta_q_second[0]" \
    checks/floorplan.py --def "$work/meta_tail.def" $cells $macros $settings
# Chain 5 cut at its flop's scan input.
edit $floorplan 's/^- scan_in\[5\] ( PIN scan_in\[5\] ) ( .* SI ) ;$/- scan_in[5] ( PIN scan_in[5] ) ;/' "$work/cut.def"
expect "floorplan cut chain" FAIL "chain 5 ends at net scan_in[5]" \
    checks/floorplan.py --def "$work/cut.def" $cells $macros $settings

# Settings that count eight 256x64 banks where the floorplan holds them, but read and channel a class
# that it does not hold.
expect "floorplan macro counts from the settings" FAIL "8/4 fakeram_256x64" \
    checks/floorplan.py --def $floorplan $cells $macros $settings --set macro_counts=fakeram_256x64,4,fakeram7_128x64,2,fakeram7_64x28,4
expect "floorplan macro classes disagree" FAIL "macro classes: macro_masters, macro_counts and pin_channels name" \
    checks/floorplan.py --def $floorplan $cells $macros $settings --set macro_masters=fakeram_256x128,fakeram7_128x64,fakeram7_64x28

# WIDE DERIVATIVE'S FLOORPLAN
# The wide derivative's ten macros and their clock gates as laid out, with supply pins and a pin on each
# side: the four 256x128 banks on the south edge, each pair 8 um apart about its channel.
wide=tests/checks/floorplan/wide.def
wide_macros="--lef $lef/fakeram_256x128.lef --lef $lef/fakeram7_128x64.lef --lef $lef/fakeram7_64x28.lef"
wide_settings="--set target_utilization=0.30 --set aspect_ratio=1.25 --set core_margin=2.7 --set frozen_core=165.834,132.84
 --set macro_halo=2.0 --set macro_masters=fakeram_256x128,fakeram7_128x64,fakeram7_64x28
 --set macro_counts=fakeram_256x128,4,fakeram7_128x64,2,fakeram7_64x28,4 --set bank_master=fakeram_256x128
 --set bank_edge=south --set pin_channels=fakeram_256x128,8,fakeram7_128x64,8,fakeram7_64x28,8
 --set bank_pair_gap=4.0 --set survivor_site=east --set egress_strip=12.0 --set column_centre=0.14
 --set north_window=0.16,0.22 --set signal_layers=M2-M7 --set clock_layers=M5-M6 --set scan_core_chains=15
 --set scan_fe_chain=15 --set spare_prefix=spare_ --set spare_tile=20 --set spare_min_free=0.2"
expect "floorplan wide good" PASS "floorplan" \
    checks/floorplan.py --def $wide $cells $wide_macros $wide_settings --no-scan
# Bank 0 mirrored top to bottom, so that its clock pin, not its read pins, faces the band.
edit $wide 's/^\(- u_deinterleaver.u_macro0.u_macro fakeram_256x128 + FIXED ( 42930 3240 )\) S ;$/\1 FN ;/' \
    "$work/wide_flipped.def"
expect "floorplan wide bank flipped" FAIL "bank 0 has its clock pin, not its read pins, at the band end" \
    checks/floorplan.py --def "$work/wide_flipped.def" $cells $wide_macros $wide_settings --no-scan
# Bank 1 moved 2 um east, which widens its pair's channel.
edit $wide 's/^\(- u_deinterleaver.u_macro1.u_macro fakeram_256x128 + FIXED\) ( 67662 3240 )/\1 ( 69662 3240 )/' \
    "$work/wide_channel.def"
expect "floorplan wide channel" FAIL "banks 0 and 1 10.01 um apart, not the channel's 8" \
    checks/floorplan.py --def "$work/wide_channel.def" $cells $wide_macros $wide_settings --no-scan
# The wide floorplan held to the released levels' eight 256x64 banks in two rows.
expect "floorplan wide held to the released macros" FAIL "0/8 fakeram_256x64" \
    checks/floorplan.py --def $wide $cells $wide_macros $wide_settings --no-scan \
    --set macro_masters=fakeram_256x64,fakeram7_128x64,fakeram7_64x28 --set bank_master=fakeram_256x64 --set bank_edge= \
    --set macro_counts=fakeram_256x64,8,fakeram7_128x64,2,fakeram7_64x28,4 \
    --set pin_channels=fakeram_256x64,8,fakeram7_128x64,8,fakeram7_64x28,8

# SPARE CELLS
# The test floorplan has one group, in tile 1,0 of 40 um tiles. Its two rows fill under 1 % of a tile, so
# a share of 0.5 % calls for a group in five tiles that have none.
expect "floorplan tiles without a group" FAIL "tile 2,0 (1 % free rows) holds 0 spare gates" \
    checks/floorplan.py --def $floorplan $cells $macros $settings --set spare_min_free=0.005
edit $floorplan 's/^\(- spare_0_0_xor2 \)XOR2x1_ASAP7_75t_L/\1XOR2x1_ASAP7_75t_SL/' "$work/spare_slvt.def"
expect "floorplan SLVT spare" FAIL "spare_0_0_xor2 is SLVT" \
    checks/floorplan.py --def "$work/spare_slvt.def" $cells --lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef $macros $settings
edit $floorplan 's/^\(- spare_0_0_buf .*\) ( [0-9]* [0-9]* ) N ;$/\1 ( 46008 58320 ) N ;/' "$work/spare_halo.def"
expect "floorplan spare in a halo" FAIL "spare_0_0_buf in a halo or pin channel" \
    checks/floorplan.py --def "$work/spare_halo.def" $cells $macros $settings
edit $floorplan 's/ ( spare_0_0_nand2 B )//' "$work/spare_open.def"
expect "floorplan untied spare input" FAIL "spare_0_0_nand2/B (input) is not on a spare tie cell" \
    checks/floorplan.py --def "$work/spare_open.def" $cells $macros $settings
edit $floorplan 's/^\(- c0_h ( hold1 Y )\)/\1 ( spare_0_0_inv0 Y )/' "$work/spare_loaded.def"
expect "floorplan loaded spare output" FAIL "spare_0_0_inv0/Y drives 1 loads" \
    checks/floorplan.py --def "$work/spare_loaded.def" $cells $macros $settings
expect "floorplan spare in use with tied inputs" FAIL "spare_0_0_inv0/Y drives 1 loads, with every input tied" \
    checks/floorplan.py --def "$work/spare_loaded.def" $cells $macros $settings --spares-in-use
edit $floorplan 's/ ( spare_0_0_inv0 A )//; s/^- cfg_enable ( tie_enable L )/- cfg_enable ( spare_0_0_inv0 Y )/; s/^\(- c0_q0 ( u_egress.out_data_q\\\[0\\\] QN )\)/\1 ( spare_0_0_inv0 A )/' \
    "$work/spare_used.def"
expect "floorplan spare in use" PASS "floorplan" \
    checks/floorplan.py --def "$work/spare_used.def" $cells $macros $settings --spares-in-use
edit $floorplan 's/ ( spare_0_0_flop SE )//; s/^\(- scan_en ( PIN scan_en )\)/\1 ( spare_0_0_flop SE )/' "$work/spare_flop.def"
expect "floorplan spare flop on scan_en" FAIL "spare_0_0_flop/SE (flop pin) is not on a spare tie cell" \
    checks/floorplan.py --def "$work/spare_flop.def" $cells $macros $settings

# SCAN SHIFT
# The clock gate of chain 1 gets its test enable tied low, so its flops never shift.
scan=tests/checks/scan/good.v
edit $scan '/u_cfg_gate.u_icg/s/\.SE(scan_en)/.SE(1'"'"'b0)/' "$work/gate_closed.v"
expect "scan_shift good" PASS "scan_shift 16/16" \
    checks/scan_shift.sh --simulator "$simulator" --netlist $scan $cells --work "$work/scan_good"
expect "scan_shift closed clock gate" FAIL "pattern lost on chain 1" \
    checks/scan_shift.sh --simulator "$simulator" --netlist "$work/gate_closed.v" $cells --work "$work/scan_bad"

# X PROPAGATION
expect "xprop status without reset" FAIL "are X or Z after reset" \
    checks/xprop.sh --simulator "$simulator" --work "$work/xprop_bad" --source tests/checks/xprop/unreset_status.v
expect "xprop design description without reset" FAIL "are X or Z after reset" \
    checks/xprop.sh --simulator "$simulator" --work "$work/xprop_bad_design" --design tests/checks/xprop/unreset_status.json

# CAPTURE ASSERTIONS
expect "capture assertions unmoved capture" FAIL "0 of 1 moved captures caught" \
    checks/capture_assertions.sh --simulator "$simulator" --work "$work/capture_bad" --mutants tests/checks/capture/unmoved.txt
expect "capture assertions unmoved wide capture" FAIL "0 of 1 moved captures caught" \
    checks/capture_assertions.sh --simulator "$simulator" --work "$work/capture_bad_wide" \
    --design designs/saimaa_demod_wide.json --mutants tests/checks/capture/unmoved_wide.txt

# HAND-OFF VIEWS
# The committed base views are the good set; each bad set is a copy with one view changed.
views_copy() {
    rm -rf "$work/$1"
    mkdir -p "$work/$1"
    cp -R views/base/. "$work/$1/"
}
expect "views good" PASS "views" checks/views.py --settings flow/settings.tcl --views views/base
# The compact's committed views against its own settings, and against the base's alone, whose die they
# do not have.
expect "views compact" PASS "views" \
    checks/views.py --settings flow/settings.tcl --settings flow/compact.tcl --views views/compact
expect "views compact held to the base's die" FAIL "lef size: 171.234 x 138.24 um, plan 185.166 x 149.31" \
    checks/views.py --settings flow/settings.tcl --views views/compact
# in_valid's pin taken from M4 to M5 on the west edge.
views_copy views_layer
edit views/base/saimaa_demod.lef '/PIN in_valid/,/END in_valid/s/LAYER M4 ;/LAYER M5 ;/' \
    "$work/views_layer/saimaa_demod.lef"
expect "views pin layer" FAIL "in_valid (M5 at 0," checks/views.py --settings flow/settings.tcl --views "$work/views_layer"
# The SS model handed off as the FF one.
views_copy views_corners
cp views/base/saimaa_demod_ss.lib "$work/views_corners/saimaa_demod_ff.lib"
expect "views FF not faster" FAIL "ff faster than ss" checks/views.py --settings flow/settings.tcl --views "$work/views_corners"
# out_valid's output budget raised from 555 to 1000 ps, past what its clock-to-output leaves.
views_copy views_budget
edit views/base/saimaa_demod_func.sdc '/get_ports {out_valid}/s/^set_output_delay 555.0000 /set_output_delay 1000.0000 /' \
    "$work/views_budget/saimaa_demod_func.sdc"
expect "views output budget" FAIL "egress ou ss" checks/views.py --settings flow/settings.tcl --views "$work/views_budget"
# The TT model missing.
views_copy views_missing
rm "$work/views_missing/saimaa_demod_tt.lib"
expect "views missing corner" FAIL "saimaa_demod_tt.lib" checks/views.py --settings flow/settings.tcl --views "$work/views_missing"
# in_valid's pin moved two tracks north along its edge, against the base's abstract that a grade must
# keep; the edge and layer checks pass it.
views_copy views_moved
edit views/base/saimaa_demod.lef '/PIN in_valid/,/END in_valid/s/RECT  0 100.032 0.084 100.056 ;/RECT  0 100.128 0.084 100.152 ;/' \
    "$work/views_moved/saimaa_demod.lef"
expect "views pin moved" FAIL "pins differ from views/base/saimaa_demod.lef: in_valid" \
    checks/views.py --settings flow/settings.tcl --views "$work/views_moved" --pins-as views/base/saimaa_demod.lef

# GRADE DESIGN DESCRIPTION
grade="--base design.json --limits signoff/saimaa_demod_fast.limits.toml"
expect "grade design good" PASS "grade_design" \
    checks/grade_design.py $grade --grade designs/saimaa_demod_fast.json
# The grade's description loses an RTL file.
edit designs/saimaa_demod_fast.json '/"rtl\/egress.v",/d' "$work/grade_files.json"
expect "grade design file list" FAIL "'files' differs from the base's" \
    checks/grade_design.py $grade --grade "$work/grade_files.json"
# The grade's core_clk target left at the base's period.
edit designs/saimaa_demod_fast.json 's/"target_ns": 1.0$/"target_ns": 1.111/' "$work/grade_target.json"
expect "grade design target" FAIL "core_clk target_ns 1.111 is not the limits' 1 ns" \
    checks/grade_design.py $grade --grade "$work/grade_target.json"

# DRC COVERAGE
# A die of 4 x 3 windows holds 100 um of signal wire. The first draw checks windows with 42 um of it and
# the second adds 27 um. The window files are in the GDS2 text form, which reads as GDS does.
coverage=tests/checks/drc_coverage
draws="$coverage/draw_a $coverage/draw_b"
draw_copy() {
    rm -rf "$work/$1"
    mkdir -p "$work/$1"
    cp -R "$coverage/$2/." "$work/$1/"
}
expect "drc_coverage good" PASS "69.00%" \
    checks/drc_coverage.py --def $coverage/tiny.def $draws --target 0.65
printf 'column_b\nedge_e\n' >"$work/coverage_nets_good.txt"
expect "drc_coverage nets in checked windows" PASS "69.00%" \
    checks/drc_coverage.py --def $coverage/tiny.def $draws --nets "$work/coverage_nets_good.txt"
expect "drc_coverage under target" FAIL "under the target 90.00%" \
    checks/drc_coverage.py --def $coverage/tiny.def $draws --target 0.90
# via_f is a via alone in window (3,2), which neither draw checked.
printf 'column_b\nvia_f\n' >"$work/coverage_nets.txt"
expect "drc_coverage net in unchecked window" FAIL "window (3,2) unchecked, holds via_f" \
    checks/drc_coverage.py --def $coverage/tiny.def $draws --nets "$work/coverage_nets.txt"
# Window 1 of the second draw cut short after its header.
draw_copy coverage_cut draw_b
edit $coverage/draw_b/drc/window1.gds '/^BGNSTR/,$d' "$work/coverage_cut/drc/window1.gds"
expect "drc_coverage unreadable window" FAIL "window1.gds cannot be read" \
    checks/drc_coverage.py --def $coverage/tiny.def $coverage/draw_a "$work/coverage_cut"
# The deck stopped on window 2 of the second draw.
draw_copy coverage_stopped draw_b
edit $coverage/draw_b/drc/window2.log 's/DECK FINISHED/stopped/' "$work/coverage_stopped/drc/window2.log"
expect "drc_coverage deck stopped" FAIL "the deck stopped on window2.gds" \
    checks/drc_coverage.py --def $coverage/tiny.def $coverage/draw_a "$work/coverage_stopped"
# Window 0 of the first draw moved 5 um east, across the edge of two windows.
draw_copy coverage_moved draw_a
edit $coverage/draw_a/drc/window0.gds \
    's/^\(XY \)\{0,1\}80400:/\1100400:/; s/^\(XY \)\{0,1\}81200:/\1101200:/
     s/^\(XY \)\{0,1\}118800:/\1138800:/; s/^\(XY \)\{0,1\}119600:/\1139600:/' \
    "$work/coverage_moved/drc/window0.gds"
expect "drc_coverage window off the grid" FAIL "window0.gds: its 5 shapes fit no window" \
    checks/drc_coverage.py --def $coverage/tiny.def "$work/coverage_moved" $coverage/draw_b
# The DEF given is not the one that the draws checked: feed_a ends 1 um further east.
edit $coverage/tiny.def 's/( 2000 5000 ) ( 18000 \* )/( 2000 5000 ) ( 19000 * )/' "$work/coverage_other.def"
expect "drc_coverage other layout" FAIL "$work/coverage_other.def is not the tests/checks/drc_coverage/tiny.def that the draw checked" \
    checks/drc_coverage.py --def "$work/coverage_other.def" $draws

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
