# SCAN CHAINS
# Orders a list of {inst x y} up the west half of their spread and back down the east half, so that a
# chain starts and ends near the south edge where its ports are.
proc order_up_and_down {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    concat $up $down
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Detaches an output port from the constant that drives it, and removes the tie cell left without loads.
proc free_output_port {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        odb::dbNet_destroy $net
    }
}

proc register_name {inst} { lindex [split [$inst getName] "\$"] 0 }

# Puts the second stage of each synchronizer right behind its first stage, so that in every mode the
# first stage drives the second stage and nothing else.
proc keep_pairs_together {flops} {
    foreach {first second} $::scan_pairs {
        set position {}
        set index 0
        foreach flop $flops {
            dict set position [register_name [lindex $flop 0]] $index
            incr index
        }
        set moves {}
        dict for {name index} $position {
            if {[string first $first $name] < 0} continue
            set partner [string map [list $first $second] $name]
            if {[dict exists $position $partner]} { lappend moves [list $name $partner] }
        }
        foreach move $moves {
            lassign $move name partner
            set names [lmap flop $flops { register_name [lindex $flop 0] }]
            set from [lsearch -exact $names $partner]
            set flop [lindex $flops $from]
            set flops [lreplace $flops $from $from]
            set names [lreplace $names $from $from]
            set to [expr {[lsearch -exact $names $name] + 1}]
            set flops [linsert $flops $to $flop]
        }
    }
    return $flops
}

# Links the flops of one chain from scan_in[chain] to scan_out[chain]. The last flop may not be the first
# stage of a synchronizer, because the port would then read a metastable value.
proc stitch_chain {block chain flops} {
    set flops [keep_pairs_together $flops]
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set name [register_name [lindex $flops $index 0]]
        set barred 0
        foreach {first second} $::scan_pairs { if {[string first $first $name] >= 0} { set barred 1 } }
        if {!$barred} break
    }
    if {$index < 0} { error "chain $chain has no flop that may end it" }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $flops {
        set inst [lindex $flop 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $block $inst QN]
    }
    free_output_port $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
}

# Chains 0 to 14 share the core_clk flops in vertical stripes of equal count, west to east, matched to
# their ports in the same order; chain 15 holds the fe_clk flops alone.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core {}
    set front {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
        set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
        lassign [$inst getLocation] x y
        set flop [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        switch -- $clocks {
            core_clk { lappend core $flop }
            fe_clk { lappend front $flop }
            default { error "scan flop [$inst getName] is clocked by '$clocks'" }
        }
    }

    set ports {}
    for {set chain 0} {$chain < $::scan_core_chains} {incr chain} {
        lappend ports [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]]
    }
    set ports [lsort -integer -index 1 $ports]
    set core [lsort -real -index 1 $core]
    set count [llength $core]
    for {set stripe 0} {$stripe < $::scan_core_chains} {incr stripe} {
        set first [expr {$stripe * $count / $::scan_core_chains}]
        set next [expr {($stripe + 1) * $count / $::scan_core_chains}]
        set chain [lindex $ports $stripe 0]
        stitch_chain $block $chain [order_up_and_down [lrange $core $first [expr {$next - 1}]]]
        puts "scan chain $chain: [expr {$next - $first}] core_clk flops"
    }
    stitch_chain $block $::scan_fe_chain [order_up_and_down $front]
    puts "scan chain $::scan_fe_chain: [llength $front] fe_clk flops"
}
