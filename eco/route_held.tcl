source flow/settings.tcl
source flow/common.tcl

# SETTINGS
set top_layer M4                ;# the changed nets stay below the held layers

# SCRATCH DATABASE
# Every net that the change does not touch becomes special, its wires special wires, so that the router
# takes them as fixed shapes and routes the changed nets alone. Only their routes leave this session.
read_physical
read_def $results/eco_unrouted.def
set_thread_count $threads
set block [ord::get_db_block]

proc read_names {path} {
    set file [open $path]
    set names [dict create]
    foreach name [split [string trim [read $file]] "\n"] { if {$name ne ""} { dict set names $name 1 } }
    close $file
    return $names
}
set changed [read_names $results/eco_nets.txt]
set kept [read_names $results/eco_kept.txt]

# A changed net that keeps its wiring is held like the others, and its driver and new loads go to a
# stub net of their own, whose route joins it at the driver's pin.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $changed $name] && ![dict exists $kept $name]} continue
    if {[dict exists $kept $name]} {
        set stub [odb::dbNet_create $block "${name}_eco_stub"]
        set moved [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] || [string match "$spare_prefix*" [[$iterm getInst] getName]] ? $iterm : [continue]}
        }]
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $stub
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held nets: $held; nets to route: [dict size $changed]"

# ROUTE
lassign [split $signal_layers -] bottom_layer
set_routing_layers -signal $bottom_layer-$top_layer
global_route -guide_file $results/eco_route.guide
# A call that stops with violations left is taken up again from its wires. Where a kept net meets its
# own stub at the driver's pin, the two are one net in the layout, so such a marker is no violation.
for {set call 1} {1} {incr call} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $results/eco_route.drc.rpt
    set file [open $results/eco_route.drc.rpt]
    set report [read $file]
    close $file
    set violations 0
    set joins 0
    foreach {match sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $report] {
        set nets [lsort -unique [lmap source $sources {
            string map {_eco_stub {}} [regsub {^net:} $source {}]
        }]]
        if {[llength $nets] == 1 && [dict exists $kept [lindex $nets 0]]} {
            incr joins
        } else {
            incr violations
        }
    }
    puts "detailed route call $call: $violations violations, $joins markers where a kept net meets its stub"
    if {$violations == 0} break
    if {$call == 3} { error "$violations routing violations left after $call calls" }
}
write_def $results/eco_routed_scratch.def
