# Scan stitching by placement: chains 0 to 7 hold the core domain, balanced, and chain 8 the fabric domain
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_tails.tcl
load_stage 3_1_place.odb
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour order from a start point
proc order {flops start} {
    set left [lmap inst $flops { list $inst {*}[centre $inst] }]
    lassign $start x y
    set chain {}
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend chain $inst
        set left [lreplace $left $best $best]
    }
    return $chain
}

# Scan flops by domain
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_root $inst] $inst
    }
}
dict for {clock flops} $domains {
    puts "$clock: [llength $flops] scan flops"
}

# Core flops in eight strips from west to east, fabric flops in one
set core [lsort -integer -index 1 [lmap inst [dict get $domains clk] { list $inst [lindex [centre $inst] 0] }]]
set core_chains [expr {$scan_chains - 1}]
set groups {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core] / $core_chains - 1}]
    lappend groups [lmap entry [lrange $core $first $last] { lindex $entry 0 }]
}
lappend groups [dict get $domains hclk]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $q connect $net
    }
    return $net
}

set chain 0
foreach flops $groups {
    set scan_in [$block findBTerm scan_in\[$chain\]]
    set start [list [[$scan_in getBBox] xMin] [[$scan_in getBBox] yMin]]
    set ordered [order $flops $start]

    # The chain ends on the last flop that is no synchronizer's first stage
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $ordered $index]]} break
    }
    if {$index < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    set tail [lindex $ordered $index]
    set ordered [concat [lreplace $ordered $index $index] [list $tail]]

    # Scan data from the port, then from flop to flop
    set net [port_net $block scan_in\[$chain\]]
    foreach inst $ordered {
        [$inst findITerm SCD] connect $net
        set net [output_net $block $inst]
    }

    # The last flop replaces the tie on the scan output
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![llength $loads]} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    puts "chain $chain: [llength $ordered] flops, [clock_root $tail], ends on [$tail getName]"
    incr chain
}

save_stage 3_2_stitch.odb
