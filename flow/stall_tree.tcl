# Stall tree
# shot_out_ready reaches every pipeline enable in the cycle that it arrives. Left to design-rule repair, its net grew
# as a chain of buffers that ran from the east pins to the far west of the core and back (release 1.5: 2.7 to 3.0 ns
# of buffers before the enables at slow), and the placer left its inverter in the north-west corner. Here its
# inverters move to the input buffer at the pin, and each polarity gets a trunk of buffers along the channel's centre
# line, westwards from the pin. Each trunk node drives a small tree of its own, at most 8 loads a buffer, over the
# enables nearest to it. Repair may then resize the branches but leaves the trunk and its nets as placed.
set stall_port [[ord::get_db_block] findBTerm shot_out_ready]
set stall_root [$stall_port getNet]

proc stall_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc stall_pin {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
        error "stall tree: no single pin for [[$iterm getInst] getName]"
    }
    return $pin
}

proc stall_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Input buffer at the pin
set stall_driver ""
foreach iterm [stall_loads $stall_root] {
    set stall_driver [$iterm getInst]
}
if {[llength [stall_loads $stall_root]] != 1 || ![string match sg13g2_buf_* [[$stall_driver getMaster] getName]]} {
    error "stall tree: shot_out_ready should drive only its input buffer"
}
lassign [$stall_driver getLocation] stall_x stall_y
set stall_net [stall_output $stall_driver]

# Inverters beside the input buffer
set stall_nets [list $stall_net]
set stall_inverters {}
foreach iterm [stall_loads $stall_net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {$stall_x - [um 10]}] $stall_y
        lappend stall_nets [stall_output $inst]
        lappend stall_inverters [$inst getName]
    }
}

# Sinks split at the median of their longer side until each group fits one buffer
proc stall_groups {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -real -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [stall_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [stall_groups [lrange $sorted $half end] $limit]
}

# A buffer at the middle of each group, level by level, until a few drivers are left for the trunk node
proc stall_levels {sinks} {
    global stall_leaf_buffer stall_branch_buffer stall_fanout stall_trees
    set level 0
    while {[llength $sinks] > $stall_fanout - 2 || $level == 0} {
        incr level
        set drivers {}
        foreach group [stall_groups $sinks $stall_fanout] {
            set xs [lmap sink $group { lindex $sink 1 }]
            set ys [lmap sink $group { lindex $sink 2 }]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set cell [expr {$level == 1 ? $stall_leaf_buffer : $stall_branch_buffer}]
            set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap sink $group { lindex $sink 0 }] \
                -buffer_name stall_${stall_trees}_$level -net_name stall_${stall_trees}_${level}_net -location [list $x $y]]
            lappend drivers [list [get_pins [[sta::sta_to_db_inst $buffer] getName]/A] $x $y]
        }
        set sinks $drivers
    }
    return $sinks
}

proc build_stall_tree {net driver_x} {
    global stall_trunk_pitch stall_trunk_y stall_trunk_buffer stall_branch_buffer stall_trees
    incr stall_trees
    set sinks {}
    foreach iterm [stall_loads $net] {
        set inst [$iterm getInst]
        if {[$inst getName] in $::stall_inverters} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        lappend sinks [list $iterm [microns $x] [microns $y]]
    }

    # Sinks by trunk node
    set nodes {}
    foreach sink $sinks {
        lassign $sink iterm x y
        set node [expr {max(0, round(($driver_x - $x) / $stall_trunk_pitch))}]
        dict lappend nodes $node [list [stall_pin $iterm] $x $y]
    }
    set last [tcl::mathfunc::max {*}[dict keys $nodes]]

    # Trunk nodes from the far end back to the pin, each driving the next and its own branches
    set downstream {}
    for {set node $last} {$node >= 0} {incr node -1} {
        set loads $downstream
        if {[dict exists $nodes $node]} {
            foreach driver [stall_levels [dict get $nodes $node]] {
                lappend loads [lindex $driver 0]
            }
        }
        if {$node == 0} {
            set x [expr {$driver_x - 20.0}]
        } else {
            set x [expr {$driver_x - $node * $stall_trunk_pitch}]
        }
        set name stall_trunk_${stall_trees}_$node
        set buffer [insert_buffer -buffer_cell $stall_trunk_buffer -load_pins $loads -buffer_name $name \
            -net_name ${name}_net -location [list $x $stall_trunk_y]]
        set inst [sta::sta_to_db_inst $buffer]
        lappend ::stall_trunk $inst
        set downstream [list [get_pins [$inst getName]/A]]
        puts [format "stall tree %d node %d at x %.0f: %d loads" $stall_trees $node $x [llength $loads]]
    }
}

set stall_trees 0
set stall_trunk {}
foreach net $stall_nets {
    build_stall_tree $net [microns $stall_x]
}
foreach inst $stall_trunk {
    $inst setDoNotTouch 1
    [stall_output $inst] setDoNotTouch 1
}
