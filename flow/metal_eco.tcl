# Metal-only ECO on a routed database: spare cells are wired into the logic by the edits in EDITS, and only the
# nets that changed are routed again. No cell is added, moved or resized, so the base layers stay as they were.
#   RESULTS=in ODB=6_final.odb EDITS=edits.tcl OUT=out openroad -exit flow/metal_eco.tcl
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage $::env(ODB)
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
estimate_parasitics -placement

# Spare cells of a kind whose outputs are still open, nearest first to a point (um)
proc free_spares {kind x y} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_g\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {$used} continue
        lassign [$inst getLocation] left bottom
        lappend found [list $inst [expr {hypot([microns $left] - $x, [microns $bottom] - $y)}]]
    }
    return [lmap entry [lsort -real -index 1 $found] { lindex $entry 0 }]
}

# A spare cell leaves its group's ties: dont_touch is lifted from it and from the tie nets that it leaves. Pins in keep
# stay on their tie, for a constant input.
set touched [dict create]
set taken {}
set joined {}
proc take_spare {inst {keep {}}} {
    global touched taken
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin eq "CLK" || $pin in $keep} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch 1
        dict set touched [$net getName] 1
    }
    lappend taken $inst
    puts "spare cell taken: [$inst getName]"
}

# The first free spare of a kind in a group
proc group_spare {group kind} {
    set prefix [format "spare_g%02d_%s" [scan $group %d] $kind]
    foreach inst [free_spares $kind 0 0] {
        if {[string match ${prefix}_* [$inst getName]]} {
            return $inst
        }
    }
    error "no free $kind in group $group"
}

# An existing net that an edit taps, checked against the cell that drives it in the start's netlist
set tapped {}
proc tapped_net {name master} {
    global tapped
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1 || [[[lindex $drivers 0] getInst] getMaster] ne [[ord::get_db] findMaster $master]} {
        error "net $name is not driven by one $master"
    }
    lappend tapped $net
    return $net
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc connect {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# The clock port that a clock pin's net comes from, through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            foreach pin {A CLK} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

# Functional registers nearest first to an instance
proc nearest_registers {inst} {
    lassign [$inst getLocation] x0 y0
    set found {}
    foreach other [[ord::get_db_block] getInsts] {
        if {[string match spare_g* [$other getName]] || ![string match sg13g2_sdf* [[$other getMaster] getName]]} continue
        lassign [$other getLocation] x y
        lappend found [list $other [expr {abs($x - $x0) + abs($y - $y0)}]]
    }
    return [lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }]
}

proc net_loads {net} {
    return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
}

# A pin's net from the nearest functional register on clk whose net is driven by a gate, not a tie, and has room for
# one more load under the Liberty's fanout limit of 8
proc neighbour_net {inst pin} {
    foreach other [nearest_registers $inst] {
        if {[clock_root [$other findITerm CLK]] ne "clk"} continue
        set net [[$other findITerm $pin] getNet]
        if {$net eq "NULL" || [net_loads $net] >= 8} continue
        set driver [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $driver] != 1 || [string match sg13g2_tie* [[[[lindex $driver 0] getInst] getMaster] getName]]} continue
        puts "[$inst getName]/$pin joins [$net getName], the $pin net of [$other getName]"
        return $net
    }
    error "no register near [$inst getName] with a $pin net to share"
}

# A spare flip-flop joins the core chain of the nearest clk register ahead of it: it takes that register's scan data
# and scan enable, and its output becomes the register's scan data
proc join_chain {flop} {
    foreach other [nearest_registers $flop] {
        if {[clock_root [$other findITerm CLK]] ne "clk"} continue
        set data [[$other findITerm SCD] getNet]
        set enable [[$other findITerm SCE] getNet]
        if {$data eq "NULL" || $enable eq "NULL" || [net_loads $enable] >= 8} continue
        set tie [lmap iterm [$data getITerms] { expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]} }]
        if {[string match sg13g2_tie* $tie]} continue
        set output [[$flop findITerm Q] getNet]
        connect $flop SCD $data
        connect $flop SCE $enable
        connect $other SCD $output
        puts "[$flop getName] joins the chain ahead of [$other getName] (scan data [$data getName], enable [$enable getName])"
        lappend ::joined [list [$flop getName] [$other getName]]
        return $other
    }
    error "no chain register near [$flop getName]"
}

# An inverter pair on a net, from the group nearest its driver: the driver feeds the first inverter and the second
# drives every old load
proc insert_inverter_pair {net_name} {
    global touched
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    lassign [$driver getAvgXY] found x y
    set inverters [lrange [free_spares inv [microns $x] [microns $y]] 0 1]
    if {[llength $inverters] != 2} {
        error "no two free spare inverters"
    }
    lassign $inverters first second
    foreach inst $inverters {
        take_spare $inst
    }
    set middle [odb::dbNet_create $block ${net_name}_eco_pair]
    set output [odb::dbNet_create $block ${net_name}_eco_out]
    connect $first A $net
    connect $first Y $middle
    connect $second A $middle
    connect $second Y $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    dict set touched [$output getName] 1
    puts "inverter pair [$first getName] [$second getName] on $net_name: [llength $loads] loads moved behind it"
}

# The edits run inside an incremental global route, so that every other net keeps its wires
set cells_before [llength [$block getInsts]]
global_route -start_incremental
source $::env(EDITS)
if {[llength [$block getInsts]] != $cells_before} {
    error "the edits added or removed cells"
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets routed again: [dict size $touched] ([join [dict keys $touched] {, }])"
global_route -end_incremental -congestion_report_file $::env(OUT)/congestion.rpt
detailed_route -output_drc $::env(OUT)/drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $::env(OUT)/antennas.rpt
if {![design_is_routed]} {
    error "nets left unrouted"
}

# Spare cells used and existing nets tapped
set report [open $::env(OUT)/metal_eco.rpt w]
puts $report "cell                        kind        x (um)    y (um)"
foreach inst $taken {
    lassign [$inst getLocation] x y
    regexp {^spare_g[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
    puts $report [format "%-27s %-9s %9.2f %9.2f" [$inst getName] $kind [microns $x] [microns $y]]
}
puts $report ""
puts $report "tapped net        driver"
foreach net $tapped {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            puts $report [format "%-17s %s (%s)" [$net getName] [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
        }
    }
}
puts $report ""
foreach entry $joined {
    puts $report "chain join: [join $entry { ahead of }]"
}
puts $report ""
puts $report "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $report "  $name"
}
close $report

# Views for sign-off and the stream
set base $::env(OUT)/6_final
write_db $base.odb
write_def $base.def
write_verilog $base.v
write_sdc -no_timestamp $base.sdc
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The release's layout: parasitics at each corner, scaled as sign-off scales them, and the flow's reports on them
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef_stable $base.spef
    dict for {corner scale} $corner_rc_scale {
        adjust_rc -cc_factor $scale -gndc_factor $scale
        write_spef_stable ${base}_$corner.spef
        read_spef -corner $corner ${base}_$corner.spef
    }
    report_stage 6_final
    report_flow_targets 6_final
    report_corners 6_final
    report_stall 6_final
    report_clock_gates 6_final
    if {[info procs report_edit_paths] ne ""} {
        report_edit_paths $::env(OUT)/metal_eco_paths.rpt
    }
}
